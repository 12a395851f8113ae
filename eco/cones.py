"""Fan-in cones of the changed registers in the ECO's netlist, as Tcl data for eco/patch.tcl.

Registers, macros, clock gates and ports are the leaves, and registers keep their names in every
netlist. With --proof, the endpoints of the two syntheses are compared first, and the named registers must
be exactly those proved to differ, with no endpoint left unproved. A gate of a cone that computes what a
net of the start's final netlist computes from the same leaves, by structure, is not copied, and that net
is used instead.
"""

import argparse
import os
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

CELL_RE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)

BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")


def read_liberty(paths):
    """Output pins of each cell, and which cells are combinational."""
    outputs, combinational = {}, set()
    for path in paths:
        cell, pin, sequential = None, None, False
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    if cell and not sequential and cell.startswith("sg13g2_"):
                        combinational.add(cell)
                    cell, pin, sequential = found.group(1), None, False
                    outputs[cell] = set()
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)", line)
                if found and cell:
                    pin = found.group(2)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential = True
                if cell and re.search(r"clock_gating_integrated_cell", line):
                    sequential = True
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
        if cell and not sequential and cell.startswith("sg13g2_"):
            combinational.add(cell)
    return outputs, combinational


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs, combinational):
        with open(path) as text:
            source = text.read()
        module = source[source.index(");", source.index("module ")) + 2:]
        self.inputs, self.outputs = [], []
        for direction, _, msb, lsb, names in PORT_RE.findall(module):
            if direction == "inout":
                continue
            for name in names.split(","):
                name = name.strip()
                if not name or not re.fullmatch(r"[\w$]+", name):
                    continue
                bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.inputs = list(dict.fromkeys(self.inputs))
        self.outputs = list(dict.fromkeys(self.outputs))
        self.cells = {}
        self.driver = {}
        for cell_type, name, body in CELL_RE.findall(module):
            if cell_type in ("module", "input", "output", "wire", "endmodule", "assign", "inout"):
                continue
            if cell_type not in outputs:
                continue
            name = unescape(name)
            pins = {}
            for pin, net in CONNECTION_RE.findall(body):
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = unescape(net)
            self.cells[name] = (cell_type, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell_type]:
                    self.driver[net] = (name, pin)
        for port in self.inputs:
            self.driver.setdefault(port, ("", port))
        self.output_pins = outputs
        self.combinational = combinational

    def is_gate(self, name):
        return self.cells[name][0] in self.combinational

    def inputs_of(self, name):
        cell_type, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin.split("[")[0] not in self.output_pins[cell_type]}


class Signatures:
    """Structural signatures of nets, shared by every netlist so that equal cones get equal numbers."""

    def __init__(self):
        self.table = {}
        self.inverted = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = None
        if net in ("1'b0", "1'b1"):
            key = ("const", net)
        elif net not in netlist.driver:
            key = ("undriven", net)
        else:
            name, pin = netlist.driver[net]
            if name == "":
                key = ("port", pin)
            elif not netlist.is_gate(name):
                key = ("leaf", name, pin)
            else:
                cell_type = netlist.cells[name][0]
                inputs = netlist.inputs_of(name)
                if BUFFERS.fullmatch(cell_type):
                    memo[net] = self.of(netlist, next(iter(inputs.values())), memo)
                    return memo[net]
                base = re.sub(r"_\d+$", "", cell_type)
                children = tuple(sorted((pin, self.of(netlist, child, memo)) for pin, child in inputs.items()))
                if INVERTER.fullmatch(cell_type):
                    inner = self.inverted.get(children[0][1])
                    if inner is not None:
                        memo[net] = inner
                        return inner
                key = (base, pin) + children
        value = self.intern(key)
        if key[0] == "sg13g2_inv" and len(key) == 3:
            self.inverted.setdefault(value, key[2][1])
        memo[net] = value
        return value


def endpoints(netlist):
    """Every register, macro and clock gate input, and every output port, as {(instance, pin): net}."""
    found = {}
    for name, (cell_type, pins) in netlist.cells.items():
        if netlist.is_gate(name):
            continue
        for pin, net in netlist.inputs_of(name).items():
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[("", port)] = port
    return found


def write_cut(netlist, module, ends, leaves, out):
    """The cones of the endpoints as a combinational module whose inputs are the leaves."""
    cells, seen, stack, used = [], set(), list(ends.values()), set()
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1") or net not in netlist.driver:
            continue
        seen.add(net)
        name, pin = netlist.driver[net]
        if name == "" or not netlist.is_gate(name):
            used.add(net)
            continue
        cells.append(name)
        stack.extend(netlist.inputs_of(name).values())

    # internal names carry the module's name, so that only leaves and endpoints pair up
    def wire(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in used:
            return leaf_name(netlist, net)
        return f"\\{module}:{net} "

    outputs = [f"\\end:{name}/{pin} " for name, pin in ends]
    out.write(f"module {module} ({', '.join(sorted(leaves) + outputs)});\n")
    out.writelines(f"  input {leaf};\n" for leaf in sorted(leaves))
    out.writelines(f"  output {output};\n" for output in outputs)
    out.writelines(f"  wire {wire(net)};\n" for net in sorted(seen - used))
    for index, name in enumerate(cells):
        cell_type, pins = netlist.cells[name]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in pins.items())
        out.write(f"  {cell_type} {module}_{index} ({connections});\n")
    for output, net in zip(outputs, ends.values()):
        out.write(f"  assign {output} = {wire(net)};\n")
    out.write("endmodule\n")


def leaf_name(netlist, net):
    name, pin = netlist.driver[net]
    return "\\leaf:" + (f"{name}/{pin}" if name else pin) + " "


def cone_leaves(netlist, ends):
    found, seen, stack = set(), set(), list(ends.values())
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1") or net not in netlist.driver:
            continue
        seen.add(net)
        name, pin = netlist.driver[net]
        if name == "" or not netlist.is_gate(name):
            found.add(leaf_name(netlist, net))
        else:
            stack.extend(netlist.inputs_of(name).values())
    return found


def read_functions(path):
    """Boolean function of each combinational output pin, as a Python expression on 0 and 1."""
    functions, cell, pin = {}, None, None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)", line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(f"({expression}) & 1", f"{cell}/{pin}", "eval")
    return functions


def evaluate(netlist, functions, net, leaves, memo):
    """Value of a net of a cut for given leaf values; a leaf that is not given is taken as 0."""
    if net in memo:
        return memo[net]
    if net in ("1'b0", "1'b1"):
        return int(net[-1])
    if net not in netlist.driver:
        sys.exit(f"net {net} has no driver, so no counterexample can be replayed on it")
    name, pin = netlist.driver[net]
    if name == "" or not netlist.is_gate(name):
        value = leaves.get(leaf_name(netlist, net)[1:-1], 0)
    else:
        cell_type = netlist.cells[name][0]
        inputs = {input_pin: evaluate(netlist, functions, child, leaves, memo)
                  for input_pin, child in netlist.inputs_of(name).items()}
        value = eval(functions[(cell_type, pin)], {}, inputs)
    memo[net] = value
    return value


def compare_endpoints(start, eco, signatures, liberty, work, jobs, prover, budget):
    """Endpoints of the two syntheses by what was proved of them, with registers, macros and ports as cut
    points: equal by structure, proved equal, proved to differ (with a counterexample) or not proved either
    way. Endpoints whose cones differ in structure go to the equivalence check, and those that it finds to
    differ are taken out and the rest checked again, until it proves the rest equal."""
    start_ends, eco_ends = endpoints(start), endpoints(eco)
    if set(start_ends) != set(eco_ends):
        sys.exit(f"endpoints in only one netlist: {len(set(start_ends) ^ set(eco_ends))}")
    start_memo, eco_memo = {}, {}
    candidates = [end for end in sorted(eco_ends)
                  if signatures.of(eco, eco_ends[end], eco_memo) != signatures.of(start, start_ends[end], start_memo)]
    print(f"endpoints: {len(eco_ends)}, equal in structure: {len(eco_ends) - len(candidates)},"
          f" compared by function: {len(candidates)}")
    functions = read_functions(liberty)

    remaining, differ = list(candidates), {}
    for check in range(1, 11):
        folder = os.path.join(work, f"check{check}")
        os.makedirs(folder, exist_ok=True)
        start_cut = {end: start_ends[end] for end in remaining}
        eco_cut = {end: eco_ends[end] for end in remaining}
        leaves = cone_leaves(start, start_cut) | cone_leaves(eco, eco_cut)
        for netlist, module, cut in ((start, "start", start_cut), (eco, "eco", eco_cut)):
            with open(os.path.join(folder, f"{module}.v"), "w") as out:
                write_cut(netlist, module, cut, leaves, out)
        result = os.path.join(folder, "result.tsv")
        command = [sys.executable, prover, os.path.join(folder, "start.v"), os.path.join(folder, "eco.v"), result,
                   "--golden-top", "start", "--candidate-top", "eco", "--outputs", str(len(remaining)),
                   "--liberty", liberty, "--threads", str(jobs), "--budget", str(budget)]
        if subprocess.run(command).returncode != 0 or not os.path.exists(result):
            sys.exit(f"the equivalence check did not run, see {folder}")
        with open(result) as text:
            lines = [line.rstrip("\n").split("\t") for line in text if line.strip()]
        verdict = lines[0][1] if lines and lines[0][0] == "verdict" else None
        print(f"check {check}: {len(remaining)} endpoints, {verdict}")
        if verdict == "equal":
            return candidates, remaining, differ, len(eco_ends)
        if verdict == "undecided":
            open_ends = [line[1] for line in lines[1:]] or [f"{name}/{pin}" for name, pin in remaining]
            print(f"endpoints not proved either way: {len(open_ends)}")
            print("".join(f"  {name}\n" for name in open_ends), end="")
            sys.exit("endpoints were left undecided")
        if verdict != "differ":
            sys.exit(f"no verdict in {result}")

        # a difference counts only once its counterexample gives the two cuts different values here
        by_output = {f"end:{name}/{pin}": (name, pin) for name, pin in remaining}
        for line in lines[1:]:
            if line[0] != "differ" or line[1] not in by_output:
                sys.exit(f"unknown line in {result}: {' '.join(line)}")
            end = by_output[line[1]]
            example = dict(word.rsplit("=", 1) for word in line[2].split()) if len(line) > 2 else {}
            if any(value not in ("0", "1") for value in example.values()):
                sys.exit(f"the counterexample of {line[1]} is not binary: {line[2]}")
            example = {leaf: int(value) for leaf, value in example.items()}
            values = (evaluate(start, functions, start_ends[end], example, {}),
                      evaluate(eco, functions, eco_ends[end], example, {}))
            if values[0] == values[1]:
                sys.exit(f"the counterexample of {line[1]} gives {values[0]} in both cuts")
            differ[end] = (example, values)
        remaining = [end for end in remaining if end not in differ]
    sys.exit("the equivalence check found new differences ten times")


def counterexample(example):
    ones = sorted(re.sub(r"^leaf:|\$\w+/Q$", "", leaf) for leaf, value in example.items() if value)
    return f"{' '.join(ones)} = 1, the other leaves 0" if ones else "every leaf 0"


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;{}\"]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="start's synthesized netlist")
    parser.add_argument("--eco", required=True, help="ECO's synthesized netlist")
    parser.add_argument("--final", required=True, help="start's final netlist, written from its database")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty first, then the macros'")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--registers", nargs="+", required=True, help="the changed registers, by the RTL's names")
    parser.add_argument("--proof", help="folder in which to prove that only these registers changed")
    parser.add_argument("--jobs", type=int, default=8, help="threads of the equivalence check")
    parser.add_argument("--prover", default="tools/cut_equivalence.py",
                        help="equivalence check of two cuts, which writes what it proved of each output")
    parser.add_argument("--budget", type=int, default=600, help="seconds for each equivalence check")
    args = parser.parse_args()

    outputs, combinational = read_liberty(args.liberty)
    start = Netlist(args.start, outputs, combinational)
    eco = Netlist(args.eco, outputs, combinational)
    final = Netlist(args.final, outputs, combinational)
    signatures = Signatures()
    eco_memo, final_memo = {}, {}

    # the registers whose next state the change alters must be exactly those named
    if args.proof:
        compared, equal, differ, proof_count = compare_endpoints(start, eco, signatures, args.liberty[0], args.proof,
                                                                 args.jobs, args.prover, args.budget)
        print(f"endpoints proved equal by function: {len(equal)}")
        print(f"endpoints proved to differ: {len(differ)}")
        for (name, pin), (example, values) in sorted(differ.items()):
            print(f"  {name}/{pin}: start {values[0]}, ECO {values[1]} at {counterexample(example)}")
        found = sorted({name.split("$")[0] for name, pin in differ})
        if found != sorted(args.registers) or any(pin != "D" for name, pin in differ):
            sys.exit(f"the registers proved to differ are {' '.join(found)}, not {' '.join(sorted(args.registers))}")

    start_ends = endpoints(start)
    eco_ends = endpoints(eco)
    changed = []
    for register in args.registers:
        ends = [end for end in eco_ends if end[1] == "D" and end[0].split("$")[0] == register]
        if len(ends) != 1 or ends[0] not in start_ends or ends[0][0] not in final.cells:
            sys.exit(f"register {register} is not in every netlist, or not once")
        changed.append(ends[0])

    # nets of the final netlist by signature; a net driven by logic wins over a buffered copy of it
    reuse = {}
    for net, (name, pin) in final.driver.items():
        if name != "" and final.cells[name][0].startswith("sg13g2_tie"):
            continue
        value = signatures.of(final, net, final_memo)
        buffered = name == "" or BUFFERS.fullmatch(final.cells[name][0]) is not None
        rank = (buffered, name == "")
        if value not in reuse or rank < reuse[value][0]:
            reuse[value] = (rank, net)
    reuse = {value: net for value, (rank, net) in reuse.items()}

    # the changed cones, copied from the ECO netlist down to nets that the final netlist already has
    copied = {}
    new_nets = {}
    boundary = {}

    def net_for(net):
        value = signatures.of(eco, net, eco_memo)
        if value in reuse and net not in new_nets:
            boundary[net] = reuse[value]
            return ("start", reuse[value])
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
            name, pin = eco.driver[net]
            if name == "" or not eco.is_gate(name):
                sys.exit(f"cone net {net} reaches {name or 'port'}/{pin}, which the final netlist lacks")
            copy = f"{args.prefix}{name.strip('_')}"
            cell_type, pins = eco.cells[name]
            connections = []
            copied[copy] = (cell_type, connections, name)
            for cell_pin, cell_net in sorted(pins.items()):
                if cell_net == net:
                    connections.append((cell_pin, "new", new_nets[net]))
                else:
                    connections.append((cell_pin,) + net_for(cell_net))
        return ("new", new_nets[net])

    registers = []
    for name, pin in changed:
        kind, target = net_for(eco_ends[(name, pin)])
        old = final.cells[name][1].get(pin)
        registers.append((name, pin, kind, target, old))

    with open(args.output, "w") as out:
        out.write("set eco_registers {\n")
        for name, pin, kind, target, old in registers:
            out.write(f"  {tcl_word(name)} {pin} {kind} {tcl_word(target)}\n")
        out.write("}\nset eco_cells {\n")
        for copy, (cell_type, connections, source) in copied.items():
            words = " ".join(f"{pin} {kind} {tcl_word(net)}" for pin, kind, net in connections)
            out.write(f"  {tcl_word(copy)} {cell_type} {{{words}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        if args.proof:
            out.write(f"endpoints: {proof_count}, equal in structure: {proof_count - len(compared)},"
                      f" proved equal by function: {len(equal)}, proved to differ: {len(differ)},"
                      f" not proved either way: 0\n")
            for (name, pin), (example, values) in sorted(differ.items()):
                out.write(f"  {name}/{pin} differs: start {values[0]}, ECO {values[1]} at {counterexample(example)}\n")
        out.write(f"registers patched: {len(changed)}\n")
        for name, pin, kind, target, old in registers:
            out.write(f"  {name}/{pin}: start net {old}, new net {target}\n")
        out.write(f"cells copied from the ECO netlist: {len(copied)}\n")
        for copy, (cell_type, connections, source) in copied.items():
            out.write(f"  {copy} {cell_type} (ECO netlist {source})\n")
        out.write(f"start nets the cones connect to: {len(set(boundary.values()))}\n")
        for net, target in sorted(boundary.items(), key=lambda item: item[1]):
            out.write(f"  {target} (ECO netlist {net})\n")
    print(f"changed endpoints: {' '.join(f'{name}/{pin}' for name, pin in changed)}")
    print(f"cells to copy: {len(copied)}, start nets reused: {len(set(boundary.values()))}")


if __name__ == "__main__":
    main()
