#!/usr/bin/env python3
"""Writes the ring register map from the RTL and holds it to the register tables of the interface document."""

import argparse
import csv
import re
import sys
from pathlib import Path

REGISTER_WIDTH = 8


class MapError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_module(rtl, name):
    path = rtl / f"{name}.sv"
    if not path.exists():
        raise MapError(f"{path} is missing")
    return strip_comments(path.read_text())


def number(literal):
    """Value of a SystemVerilog literal such as 8'hD7, 2'b11, 1'b0 or 3."""
    literal = literal.replace("_", "").strip()
    match = re.fullmatch(r"(\d+)?'([bdh])([0-9a-fA-F]+)", literal)
    if match:
        return int(match.group(3), {"b": 2, "d": 10, "h": 16}[match.group(2)])
    if re.fullmatch(r"\d+", literal):
        return int(literal)
    raise MapError(f"not a constant: {literal}")


def literal_width(literal):
    match = re.fullmatch(r"(\d+)'[bdh][0-9a-fA-F_]+", literal.strip())
    if not match:
        raise MapError(f"no width in {literal}")
    return int(match.group(1))


def split_top(text, separator=","):
    """Splits on separators outside brackets and braces."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index].strip())
            start = index + 1
    parts.append(text[start:].strip())
    return parts


# package

def read_package(rtl):
    text = read_module(rtl, "demmin_pkg")
    constants = {}
    for name, value in re.findall(r"localparam\s+(?:int|logic\s*\[[^\]]+\])\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            constants[name] = number(value)
        except MapError:
            pass

    def width(range_text):
        total = 1
        for high, low in re.findall(r"\[([^:\]]+):([^\]]+)\]", range_text):
            high = eval(high, {}, dict(constants))
            low = eval(low, {}, dict(constants))
            total *= high - low + 1
        return total

    structs = {}
    for body, name in re.findall(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, re.S):
        fields = {}
        for range_text, field in re.findall(r"logic\s*((?:\[[^\]]+\])*)\s*(\w+)\s*;", body):
            fields[field] = width(range_text)
        structs[name] = fields

    defaults = {}
    for struct, name, body in re.findall(r"localparam\s+(\w+)\s+(\w+)\s*=\s*'\{(.*?)\}\s*;", text, re.S):
        defaults[name] = {field: number(value) for field, value in re.findall(r"(\w+)\s*:\s*([\w']+)", body)}
    return constants, structs, defaults


# register file

def read_register_file(rtl, constants, defaults):
    text = read_module(rtl, "register_file")

    # writable fields: address, data slice, reset
    writes = {}
    for block in re.split(r"\balways_ff\b", text)[1:]:
        block = block.split("always_comb")[0].split("assign")[0]
        reset = re.search(r"if\s*\(\s*!rst_n\s*\)\s*(\w+)\.(\w+)\s*<=\s*(\w+)\.(\w+)\s*;", block)
        write = re.search(r"access_write\s*&&\s*access_address\s*==\s*([\w']+)\s*\)\s*(\w+)\.(\w+)\s*<=\s*access_data\s*\[(\d+)(?::(\d+))?\]\s*;", block)
        if not reset or not write:
            raise MapError(f"register_file: a clocked block that is not a field write:\n{block.strip()}")
        field = write.group(3)
        if reset.group(2) != field or write.group(2) != reset.group(1):
            raise MapError(f"register_file: {field} is reset as {reset.group(1)}.{reset.group(2)}")
        high = int(write.group(4))
        low = int(write.group(5)) if write.group(5) else high
        default = defaults.get(reset.group(3), {})
        if field not in default:
            raise MapError(f"register_file: no reset value for {field} in {reset.group(3)}")
        writes[(number(write.group(1)), field)] = {"high": high, "low": low, "reset": default[field]}

    concats = {}
    for name, body in re.findall(r"assign\s+(\w+)\s*=\s*\{(.*?)\}\s*;", text, re.S):
        concats[name] = split_top(body)

    case = re.search(r"case\s*\(\s*access_address\s*\)(.*?)endcase", text, re.S)
    if not case:
        raise MapError("register_file: no read-back case on access_address")
    reads = {}
    for label, expression in re.findall(r"^\s*([\w']+)\s*:\s*read_data\s*=\s*([^;]+);", case.group(1), re.M):
        if label == "default":
            if number(expression) != 0:
                raise MapError("register_file: unmapped addresses do not read 0")
            continue
        reads[number(label)] = expression.strip()

    registers = {}
    for address, expression in sorted(reads.items()):
        registers[address] = read_fields(expression, concats, writes, address, constants)
    for address, field in writes:
        if address not in registers:
            raise MapError(f"register_file: {field} is written at 0x{address:02X}, which does not read back")
    return registers


def read_fields(expression, concats, writes, address, constants):
    """Parts of one register's read-back, from bit 0 up; a part's width is None where a struct field gives it."""
    if expression.startswith("{"):
        parts = split_top(expression[1:-1])
    elif expression in concats:
        parts = concats[expression]
    else:
        parts = [expression]

    fields = []
    for part in reversed(parts):
        if re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+", part):
            if number(part) != 0:
                raise MapError(f"0x{address:02X}: constant bits {part} are not zero")
            fields.append({"name": "", "width": literal_width(part), "access": "RO", "reset": 0, "source": "zero"})
            continue
        if part in constants:
            fields.append({"name": part.lower(), "width": REGISTER_WIDTH, "access": "RO",
                           "reset": constants[part], "source": "constant"})
            continue
        match = re.fullmatch(r"(\w+)(?:\.(\w+))?(?:\[(\d+)(?::(\d+))?\])?", part)
        if not match:
            raise MapError(f"0x{address:02X}: cannot read {part}")
        width = None
        if match.group(3) is not None:
            high = int(match.group(3))
            width = high - int(match.group(4) if match.group(4) is not None else high) + 1
        fields.append({"group": match.group(1), "field": match.group(2) or match.group(1), "index": match.group(3),
                       "slice_low": match.group(4), "width": width})
    return {"fields": fields, "writes": {field: bits for (where, field), bits in writes.items() if where == address}}


# clocks and sources in the top level

def resolve_clock(rtl, top_text, net):
    """The top-level clock port behind a net of demmin_rx, through the test clock roots."""
    assign = re.search(rf"assign\s+{net}\s*=\s*(\w+)\[(\d+)\]\s*;", top_text)
    if not assign:
        raise MapError(f"demmin_rx: {net} is not a clock root")
    root, index = assign.group(1), assign.group(2)
    instance = re.search(r"test_clocks\s+\w+\s*\((.*?)\);", top_text, re.S)
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", instance.group(1)))
    port = next((name for name, value in connections.items() if value == root), None)
    clocks = read_module(rtl, "test_clocks")
    mux = re.search(rf"clock_mux\s+\w+\s*\(\s*\.clk0\s*\(\s*(\w+)\s*\)[^;]*\.clk\s*\(\s*{port}\[{index}\]\s*\)\s*\)\s*;", clocks)
    if not port or not mux:
        raise MapError(f"demmin_rx: {root}[{index}] has no functional clock")
    return connections[mux.group(1)]


def instance_connections(top_text, module):
    match = re.search(rf"\b{module}\s+\w+\s*\((.*?)\);", top_text, re.S)
    if not match:
        raise MapError(f"demmin_rx: no instance of {module}")
    return dict(re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", match.group(1)))


def reset_value(text, name):
    """Reset value of a register assigned under !rst_n-like conditions, or None."""
    match = re.search(rf"if\s*\(\s*!\w*rst\w*\s*\)\s*{name}\s*<=\s*([^;]+);", text)
    if not match:
        return None
    value = match.group(1).strip()
    return 0 if value == "'0" else number(value)


def conjunction_at_reset(text, name):
    """Value at reset of a flag assigned as a conjunction, when one term decides it."""
    match = re.search(rf"assign\s+{name}\s*=\s*([^;]+);", text)
    if not match:
        return None
    for term in split_top(match.group(1).replace("&&", "\x00"), "\x00"):
        negated = term.startswith("!")
        value = reset_value(text, term.lstrip("!").strip())
        if value is not None and bool(value) == negated:
            return 0
    return None


def counter_names(rtl):
    """Source of each event counter, in counter order."""
    text = read_module(rtl, "event_counters")
    names = {}
    for index, source, bit in re.findall(r"assign\s+increment\[(\d+)\]\s*=\s*(?:\{[^,]+,\s*)?(\w+)(?:\[(\d+)\])?\}?\s*;", text):
        names[int(index)] = (source, bit or None)
    return names


def lane_name(field, index):
    """lane_enable[1] is lane1_enable and locked[0] is lane0_locked."""
    if index is None:
        return field
    if field.startswith("lane_"):
        return f"lane{index}_{field[5:]}"
    return f"lane{index}_{field}"


def build_map(rtl):
    constants, structs, defaults = read_package(rtl)
    registers = read_register_file(rtl, constants, defaults)
    top_text = read_module(rtl, "demmin_rx")
    status_sync = read_module(rtl, "status_sync")
    config_sync = read_module(rtl, "config_sync")

    register_file = instance_connections(top_text, "register_file")
    ring_domain = resolve_clock(rtl, top_text, register_file["clk"])
    status_link = instance_connections(top_text, "status_sync")
    if status_link["ring_status"] != register_file["status"]:
        raise MapError("register_file: status is not the ring side of status_sync")
    status_domain = resolve_clock(rtl, top_text, status_link["core_clk"])
    counters_link = instance_connections(top_text, "event_counters")
    counter_domain = resolve_clock(rtl, top_text, counters_link["clk"])
    status_reset = reset_value(status_sync, "ring_status")
    config_link = instance_connections(top_text, "config_sync")
    if config_link["core_ready"] != register_file["core_ready"]:
        raise MapError("register_file: core_ready is not the ring side of config_sync")
    copy_domain = resolve_clock(rtl, top_text, config_link["core_clk"])
    sources = counter_names(rtl)

    rows = []
    for address, register in sorted(registers.items()):
        fields = register["fields"]
        low = 0
        for field in fields:
            if "group" not in field:
                field["low"] = low
                low += field["width"]
                rows.append(row(address, field, ring_domain, ring_domain))
                continue
            group, name = field["group"], field["field"]
            if group == "ring_config":
                width = field["width"] or structs["config_t"][name]
                bits = register["writes"].get(name)
                if not bits or (bits["low"], bits["high"]) != (low, low + width - 1):
                    raise MapError(f"0x{address:02X}: {name} reads at bits {low + width - 1}:{low} but is not written there")
                for bit in range(width) if width > 1 else [None]:
                    rows.append(row(address, {"name": lane_name(name, bit), "low": low + (bit or 0),
                                              "width": 1 if bit is not None else width, "access": "RW",
                                              "reset": (bits["reset"] >> (bit or 0)) & ((1 << (1 if bit is not None else width)) - 1),
                                              "source": "configuration"}, ring_domain, copy_domain))
                low += width
            elif group == "status" and name == "counters":
                source, bit = sources[int(field["index"])]
                rows.append(row(address, {"name": lane_name(source, bit), "low": low, "width": REGISTER_WIDTH,
                                          "access": "RO", "reset": status_reset, "source": "counter"},
                                ring_domain, counter_domain))
                low += REGISTER_WIDTH
            elif group == "status":
                width = field["width"] or structs["status_t"][name]
                offset = int(field["slice_low"] if field["slice_low"] is not None else field["index"] or 0)
                if field["width"] is not None:
                    label = f"{name}[{offset + width - 1}:{offset}]" if width > 1 else f"{name}[{offset}]"
                    rows.append(row(address, {"name": label, "low": low, "width": width, "access": "RO",
                                              "reset": status_reset, "source": "snapshot"}, ring_domain, status_domain))
                else:
                    for bit in range(width) if width > 1 else [None]:
                        rows.append(row(address, {"name": lane_name(name, bit), "low": low + (bit or 0), "width": 1,
                                                  "access": "RO", "reset": status_reset, "source": "snapshot"},
                                        ring_domain, status_domain))
                low += width
            elif group == name == "core_ready":
                reset = conjunction_at_reset(config_sync, "core_ready")
                if reset is None:
                    raise MapError("config_sync: no reset value for core_ready")
                rows.append(row(address, {"name": name, "low": low, "width": 1, "access": "RO", "reset": reset,
                                          "source": "handshake"}, ring_domain, ring_domain))
                low += 1
            else:
                raise MapError(f"0x{address:02X}: unknown source {group}.{name}")
        if low != REGISTER_WIDTH:
            raise MapError(f"0x{address:02X}: fields cover {low} bits")
    return rows


def row(address, field, domain, source_domain):
    high = field["low"] + field["width"] - 1
    return {
        "address": address,
        "field": field["name"],
        "bits": f"{high}:{field['low']}" if high != field["low"] else str(high),
        "low": field["low"],
        "width": field["width"],
        "access": field["access"],
        "reset": field["reset"],
        "domain": domain,
        "source": field["source"],
        "origin": origin(field["source"], source_domain),
    }


def origin(source, source_domain):
    return {
        "zero": "constant",
        "constant": "constant",
        "configuration": f"register, copied to {source_domain}",
        "snapshot": f"snapshot of {source_domain} status",
        "counter": f"snapshot of {source_domain} counter",
        "handshake": "configuration handshake",
    }[source]


# the interface document

def rst_section(text, title):
    lines = text.splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            body = []
            for later in range(index + 2, len(lines)):
                if later + 1 < len(lines) and lines[later].strip() and re.fullmatch(r"-{3,}", lines[later + 1].strip()) \
                        and len(lines[later + 1].strip()) == len(lines[later].strip()):
                    break
                body.append(lines[later])
            return body
    raise MapError(f"no section {title}")


def rst_tables(lines):
    """Simple tables of a section, each a list of rows of cell texts."""
    tables, index = [], 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+", lines[index].strip()):
            index += 1
            continue
        border = lines[index]
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]

        def cells(line):
            padded = line.ljust(len(border))
            out = []
            for number_, (start, end) in enumerate(spans):
                stop = spans[number_ + 1][0] if number_ + 1 < len(spans) else len(padded)
                out.append(padded[start:stop].strip())
            return out

        heading = cells(lines[index + 1])
        index += 3
        rows = []
        while index < len(lines) and lines[index] != border:
            if lines[index].strip():
                values = cells(lines[index])
                if values[0] or not rows:
                    rows.append(values)
                else:
                    rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], values)]
            index += 1
        tables.append({"heading": heading, "rows": rows})
        index += 1
    return tables


def read_interface(path):
    section = rst_section(Path(path).read_text(), "Register map")
    tables = rst_tables(section)
    register_table = next((table for table in tables if table["heading"][:2] == ["Addr", "Name"]), None)
    status_table = next((table for table in tables if table["heading"][:2] == ["Bit", "STATUS"]), None)
    if not register_table or not status_table:
        raise MapError(f"{path}: Register map has no register table or no STATUS table")
    domain = re.search(r"live in the (\w+) domain", " ".join(section))
    registers = {}
    for address, name, access, reset, contents in register_table["rows"]:
        registers[int(address, 16)] = {"name": name, "access": access, "reset": int(reset, 16), "contents": contents}
    status = {}
    for bit, name, meaning in status_table["rows"]:
        status[int(bit)] = name
    return registers, status, domain.group(1) if domain else None


def check_interface(rows, path):
    registers, status, domain = read_interface(path)
    faults = []
    by_address = {}
    for entry in rows:
        by_address.setdefault(entry["address"], []).append(entry)

    for address in sorted(set(registers) | set(by_address)):
        where = f"0x{address:02X}"
        if address not in by_address:
            faults.append(f"{where} {registers[address]['name']}: in the document, not in the RTL")
            continue
        if address not in registers:
            faults.append(f"{where}: in the RTL, not in the document")
            continue
        documented = registers[address]
        fields = [entry for entry in by_address[address] if entry["field"]]
        name = documented["name"]
        access = "RW" if any(entry["access"] == "RW" for entry in fields) else "RO"
        reset = sum(entry["reset"] << entry["low"] for entry in by_address[address])
        if documented["access"] != access:
            faults.append(f"{where} {name}: access {documented['access']} in the document, {access} in the RTL")
        if documented["reset"] != reset:
            faults.append(f"{where} {name}: reset 0x{documented['reset']:02X} in the document, 0x{reset:02X} in the RTL")
        if domain and any(not entry["domain"].startswith(domain) for entry in by_address[address]):
            faults.append(f"{where} {name}: held in {by_address[address][0]['domain']}, the document says the {domain} domain")

        # fields, as each kind of register names them in the document
        contents = documented["contents"]
        prefix = name.split("_")[0].lower()
        kinds = {entry["source"].split()[0] for entry in fields}
        if kinds == {"configuration"}:
            named = {int(bit): field for bit, field in re.findall(r"bit (\d+) (\w+)", contents)}
            rtl = {entry["low"]: entry["field"] for entry in fields}
            # BIST_CONTROL's run is bist_run in the RTL
            for bit in sorted(set(named) | set(rtl)):
                if rtl.get(bit) not in (named.get(bit), f"{prefix}_{named.get(bit)}"):
                    faults.append(f"{where} {name}: bit {bit} is {named.get(bit)} in the document, {rtl.get(bit)} in the RTL")
            zero = re.search(r"bits (\d+):(\d+) read 0", contents)
            padding = [entry for entry in by_address[address] if not entry["field"]]
            if padding and (not zero or (int(zero.group(1)), int(zero.group(2))) != (padding[0]["low"] + padding[0]["width"] - 1, padding[0]["low"])):
                faults.append(f"{where} {name}: the document does not give bits {padding[0]['bits']} as reading 0")
        elif kinds == {"counter"}:
            source = fields[0]["field"]
            if name.lower() not in (source, source + "s"):
                faults.append(f"{where} {name}: counts {source} in the RTL")
        elif name == "STATUS":
            rtl = {entry["low"]: entry["field"] for entry in by_address[address]}
            for bit in sorted(set(status) | set(rtl)):
                if status.get(bit, None) != rtl.get(bit, None) and not (status.get(bit) == "" and rtl.get(bit) == ""):
                    faults.append(f"{where} STATUS: bit {bit} is '{status.get(bit)}' in the document, '{rtl.get(bit)}' in the RTL")
        elif kinds == {"snapshot"}:
            slice_ = re.search(r"bits (\d+):(\d+)", contents)
            label = fields[0]["field"]
            if not slice_ or f"[{slice_.group(1)}:{slice_.group(2)}]" not in label:
                faults.append(f"{where} {name}: '{contents}' in the document, {label} in the RTL")
        elif kinds == {"constant"}:
            pass
        else:
            faults.append(f"{where} {name}: no rule compares its fields")
    return faults


def field_name(entry):
    if entry["source"] == "counter":
        return "count"
    return entry["field"] or "(reads 0)"


def write_map(rows, names, path, sources):
    with open(path, "w", newline="") as handle:
        handle.write(f"# ring register map of demmin_rx, generated by scripts/register_map.py from {' '.join(sources)}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["address", "register", "field", "bits", "width", "access", "reset", "domain", "origin"])
        for entry in rows:
            writer.writerow([f"0x{entry['address']:02X}", names[entry["address"]], field_name(entry),
                             entry["bits"], entry["width"], entry["access"],
                             f"0x{entry['reset']:0{max(1, (entry['width'] + 3) // 4)}X}", entry["domain"], entry["origin"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", type=Path)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    try:
        rows = build_map(arguments.rtl)
        faults = check_interface(rows, arguments.interface)
    except (MapError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"register map: {arguments.rtl} and {arguments.interface} disagree, {len(faults)} faults listed")
        return 1

    if arguments.output:
        modules = ["demmin_pkg", "register_file", "event_counters", "status_sync", "config_sync", "test_clocks", "demmin_rx"]
        names = {address: register["name"] for address, register in read_interface(arguments.interface)[0].items()}
        write_map(rows, names, arguments.output, [f"{arguments.rtl}/{module}.sv" for module in modules])
    registers = sorted({entry["address"] for entry in rows})
    print(f"register map: {len(registers)} registers, {len(rows)} fields, agrees with {arguments.interface}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
