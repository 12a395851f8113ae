#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from line_code import (BLOCK_BITS, BLOCKS, CODEWORD_BITS, CODEWORDS, IDLE_BLOCK, MARKER_BLOCK, MAX_BURST,  # noqa: E402
                       SUPERFRAME_BITS, TERMINATE_TYPES, TYPE_MARKER, TYPE_START, control_block, data_block,
                       packet_blocks)
from receiver import Receiver, beat_line  # noqa: E402
from transmitter import (PAIR_BLOCKS, WORD_BITS, BlockStream, LaneTransmitter, apply_errors,  # noqa: E402
                         codeword_burst, frame_of, hex_lines, lane_words, line_burst, random_pattern)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FIRST_WORD_EDGE = 3
LEAD_PAIRS = 10

# the lanes stay disabled until the ring's configuration reaches the core, some 30 cycles after reset
QUIET_CYCLES = 100


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.stream = BlockStream()
        self.lead_cycles = [0, 0]
        self.gaps = [[], []]
        self.errors = [[], []]
        self.bad = []
        self.start_bits = [0, 0]
        self.info = {}
        self.outcomes = None

    def random_packets(self, count, shortest=15, longest=260, gap=8):
        for _ in range(count):
            self.stream.idle(self.rng.randint(0, gap))
            length = self.rng.randint(shortest, longest)
            self.stream.packet(bytes(self.rng.getrandbits(8) for _ in range(length - 4)))

    def finish_stream(self, trailing_pairs=2, markers=True, marker_from=0):
        self.stream.pad_to_pair()
        self.stream.idle_pairs(trailing_pairs)
        if markers:
            self.stream.add_markers(self.rng, first_pair=marker_from)

    def superframes(self):
        return self.stream.pairs()

    def build(self):
        words = []
        for lane in (0, 1):
            transmitter = LaneTransmitter(self.rng.getrandbits(58))
            line, bits = transmitter.line(self.stream.lane_blocks(lane))
            line = apply_errors(line, self.errors[lane]) >> self.start_bits[lane]
            bits -= self.start_bits[lane]
            lead = QUIET_CYCLES + self.lead_cycles[lane]
            words.append(lane_words(line, bits, lead, self.gaps[lane], self.rng))
        cycles = max(len(w) for w in words)
        for lane in (0, 1):
            words[lane] += [(0, 0)] * (cycles - len(words[lane]))
        self.words = words
        self.receiver = Receiver(*words)
        self.check()
        return self

    def expected_packets(self):
        tainted = set()
        for lane, superframe in self.bad:
            for m in range(BLOCKS + 1):
                tainted.add(lane + 2 * (BLOCKS * superframe + m))
        expected = []
        for packet in self.stream.packets:
            blocks = set(range(packet["first"], packet["last"] + 1))
            expected.append((packet["payload"], bool(blocks & tainted)))
        return expected

    def check(self):
        got = self.receiver.splice.packets
        if self.outcomes is not None:
            # outcomes written down from the splice rules, independent of the receiver
            assert len(got) == len(self.outcomes), (self.name, len(got), len(self.outcomes))
            for n, (packet, outcome) in enumerate(zip(got, self.outcomes)):
                assert packet == outcome, (self.name, n, packet, outcome)
            return
        expected = self.expected_packets()
        assert len(got) == len(expected), (self.name, len(got), len(expected))
        for n, ((data, error), (payload, flagged)) in enumerate(zip(got, expected)):
            assert error == flagged, (self.name, n, error, flagged)
            if not flagged:
                assert data == payload, (self.name, n)
        bad = sorted((sf.lane, sf.index) for fe in self.receiver.front_ends for sf in fe.queue if sf.bad)
        assert len(bad) == len(self.bad), (self.name, bad, self.bad)

    def write(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        for lane in (0, 1):
            with open(os.path.join(path, "lane%d.hex" % lane), "w") as handle:
                handle.write("\n".join(hex_lines(self.words[lane])) + "\n")
        beats = [beat_line(beat) for beat in self.receiver.beats]
        with open(os.path.join(path, "expected.hex"), "w") as handle:
            handle.write("\n".join(beats) + "\n")
        with open(os.path.join(path, "info.txt"), "w") as handle:
            handle.write(self.info_text())

    def info_text(self):
        receiver = self.receiver
        packets = receiver.splice.packets
        locks = [fe.lock_times[0] if fe.lock_times else None for fe in receiver.front_ends]
        pairing = receiver.aligner.pairings[0] if receiver.aligner.pairings else None
        skew = self.lead_cycles[1] - self.lead_cycles[0]
        lines = [
            ("case", self.name),
            ("summary", self.summary),
            ("made_by", "model/make_cases.py, from the reference model"),
            ("remake", "python3 model/make_cases.py (from the repository root; rewrites every case in tests/cases)"),
            ("check", "python3 model/demmin_model.py check tests/cases/%s" % self.name),
            ("first_line", "line 1 of each lane file is sampled at rising edge %d of core_clk after core_rst_n "
                           "rises (released before edge 1), the first cycle out of reset" % FIRST_WORD_EDGE),
            ("first_valid", "line %d, %d cycles after the first line; ring_rst_n must be released no later than "
                            "core_rst_n so that the lanes are enabled by then" % (QUIET_CYCLES + 1, QUIET_CYCLES)),
            ("cycles", len(self.words[0])),
            ("first_superframe", "the first valid word of each lane begins superframe 0 of that lane, except "
                                 "where hunt says otherwise; superframes are counted from it"),
            ("drain_cycles", "400 (with m_axis_tready high)"),
            ("skew_cycles", "%+d (lane 1 later when positive)" % skew),
            ("valid_gaps", "lane0 %s, lane1 %s" % (self.gap_text(0), self.gap_text(1))),
            ("superframes", "%d per lane in the files" % (len(self.words[0]) * WORD_BITS // SUPERFRAME_BITS)),
            ("markers", " ".join("%d:%d" % marker for marker in self.stream.markers)),
            ("lock", "lane0 at cycle %s, lane1 at cycle %s (end of the fourth good superframe)" % tuple(locks)),
            ("pairing", "marker superframes ending at cycles %s (lane0, lane1)" % (pairing,)),
            ("packets", len(packets)),
            ("error_packets", sum(1 for _, error in packets if error)),
            ("beats", len(receiver.beats)),
        ]
        lines += list(self.info.items())
        counters = receiver.counters()
        lines.append(("counters", ", ".join("%s %d" % item for item in counters.items())))
        lines.append(("counters_note", "the corrected and uncorrectable counts take every superframe after the "
                                       "fourth good one as queued"))
        return "".join("%s = %s\n" % (key, value) for key, value in lines)

    def gap_text(self, lane):
        if not self.gaps[lane]:
            return "none"
        return "before words " + " ".join(str(w) for w in self.gaps[lane])


def lock_and_packets():
    case = Case("lock_packets", 11, "idle with markers, then packets of 15 to 260 bytes, no errors, no skew")
    case.stream.idle_pairs(LEAD_PAIRS)
    case.random_packets(60)
    case.finish_stream()
    return case.build()


def every_codeword_burst(case, lane, superframes):
    """one correctable burst in each codeword; some superframes get one line burst of up to 44 bits"""
    rng = case.rng
    for n in range(superframes):
        if n % 5 == 3:
            length = rng.randint(1, 4 * MAX_BURST)
            first = rng.randint(0, SUPERFRAME_BITS - length)
            case.errors[lane] += line_burst(n * SUPERFRAME_BITS + first, random_pattern(rng, length))
            continue
        for c in range(CODEWORDS):
            length = rng.randint(1, MAX_BURST)
            choice = rng.random()
            if choice < 0.1:
                first = 0
            elif choice < 0.2:
                first = CODEWORD_BITS - length
            else:
                first = rng.randint(0, CODEWORD_BITS - length)
            case.errors[lane] += codeword_burst(n, c, first, random_pattern(rng, length))


def bursts_and_skew():
    case = Case("bursts_skew", 12, "a correctable burst in every codeword from the first superframe, lane 1 later "
                                   "by 70 cycles, one valid gap in each lane")
    case.stream.idle_pairs(LEAD_PAIRS)
    case.random_packets(40, longest=400)
    case.finish_stream()
    for lane in (0, 1):
        every_codeword_burst(case, lane, case.superframes())
    case.lead_cycles = [0, 70]
    case.gaps = [[1500], [2200]]
    case.info["bursts"] = "every codeword of every superframe, 1 to 11 bits; every fifth superframe one line " \
                          "burst of 1 to 44 bits instead"
    return case.build()


def uncorrectable_codeword():
    case = Case("uncorrectable", 13, "")
    case.stream.idle_pairs(LEAD_PAIRS)
    case.random_packets(12)
    case.stream.idle(-len(case.stream.blocks) % PAIR_BLOCKS + 5)
    bad_pair = len(case.stream.blocks) // PAIR_BLOCKS
    case.stream.packet(bytes(case.rng.getrandbits(8) for _ in range(1500)))
    case.stream.pad_to_pair()
    case.stream.packet(bytes(case.rng.getrandbits(8) for _ in range(300)))
    case.random_packets(20)
    case.finish_stream()

    # two bursts in codeword 2 of lane 1, inside data blocks 20 and 60 and clear of their transcode bits
    lane = 1
    for slot, length in ((20, 5), (60, 9)):
        first = (BLOCK_BITS * slot + 9) // 4
        assert all((4 * j + 2) % BLOCK_BITS != 0 for j in range(first, first + length))
        case.errors[lane] += codeword_burst(bad_pair, 2, first, random_pattern(case.rng, length))
    case.errors[lane] += codeword_burst(bad_pair, 0, 1000, 0b10110000011)
    case.errors[0] += codeword_burst(bad_pair, 1, 2101, 0b10000000001)
    case.bad = [(lane, bad_pair)]
    case.summary = "lane 1 superframe %d has two bursts in codeword 2; the packets in that pair and the packet " \
                   "holding lane 1 block 0 of the next pair leave with tuser" % bad_pair
    case.lead_cycles = [25, 0]
    case.info["bursts"] = "lane1 superframe %d: codeword 2 two bursts (5 and 9 bits, in blocks 20 and 60), " \
                          "codeword 0 one correctable burst; lane0 superframe %d codeword 1 one correctable burst " \
                          "at its last bits" % (bad_pair, bad_pair)
    case.info["uncorrectable"] = "lane1 superframe %d codeword 2" % bad_pair
    case.info["tainted_block"] = "lane1 block 0 of superframe %d, the second block of a good packet" % (bad_pair + 1)
    case.info["flagged_data"] = "packets with tuser carry the received bytes, descrambled, with no correction " \
                                "applied to the uncorrectable codeword"
    return case.build()


def minimum_packets():
    case = Case("min_packets", 14, "back-to-back packets of three blocks (15 bytes, 11 after the FCS), lane 0 "
                                   "later by 12 cycles")
    case.stream.idle_pairs(LEAD_PAIRS)
    while len(case.stream.blocks) < (LEAD_PAIRS + 14) * PAIR_BLOCKS:
        case.stream.packet(bytes(case.rng.getrandbits(8) for _ in range(11)))
    case.finish_stream()
    case.lead_cycles = [12, 0]
    return case.build()


def maximum_skew():
    case = Case("skew_markers", 15, "lane 0 later by 77 cycles (597 ns), markers every other pair; the superframe "
                                    "that ends 28.6 cycles from a marker superframe carries no marker")
    case.stream.idle_pairs(LEAD_PAIRS)
    case.random_packets(30)
    case.finish_stream()
    case.lead_cycles = [77, 0]
    return case.build()


def hunt_offset():
    case = Case("hunt_offset", 16, "lane 0 starts 3 bits and lane 1 1 bit before a superframe boundary, so the "
                                   "hunt rejects the early candidates before it locks")
    case.stream.idle_pairs(2 * LEAD_PAIRS + 3)
    case.random_packets(20)
    case.finish_stream()
    case.start_bits = [SUPERFRAME_BITS - 3, SUPERFRAME_BITS - 1]
    case.info["hunt"] = "candidates rejected before lock: lane0 3, lane1 1 (each candidate is one superframe " \
                        "or more)"
    return case.build()


class MalformedStream:
    """malformed block sequences, each with the packets and orphan beats that the splice rules give"""

    FILLS = ("idle", "control", "marker_type", "marker")

    def __init__(self, case):
        self.case = case
        self.rng = case.rng
        self.stream = case.stream
        self.outcomes = []
        self.counts = {}

    def random_bytes(self, count):
        return bytes(self.rng.getrandbits(8) for _ in range(count))

    def frame(self, shortest=15, longest=120):
        payload = self.random_bytes(self.rng.randint(shortest, longest) - 4)
        return payload, frame_of(payload)

    def fill_blocks(self, kind):
        if kind == "idle":
            return [IDLE_BLOCK]
        if kind == "control":
            return [control_block([self.rng.choice((0x2D, 0x33, 0x55, 0x66))] + list(self.random_bytes(7)))]
        if kind == "marker_type":
            # a marker's type with the wrong byte 1 is other control
            return [control_block([TYPE_MARKER, 0x00] + list(self.random_bytes(6)))]
        # a marker on both lanes in one slot, so the aligner sees the pair's first markers agree
        if len(self.stream.blocks) % 2:
            self.stream.idle(1)
        return [MARKER_BLOCK, MARKER_BLOCK]

    def note(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1

    def cut_short(self, ending):
        """a packet that ends before its terminate, at a start, a fill block or the end of the data"""
        _, frame = self.frame()
        blocks = packet_blocks(frame)
        kept = self.rng.randint(1, len(blocks) - 1)
        received = frame[:7 + 8 * (kept - 1)]
        self.stream.extend(blocks[:kept])
        self.outcomes.append((received[:-4], True))
        if ending == "start":
            payload, frame = self.frame()
            self.stream.extend(packet_blocks(frame))
            self.outcomes.append((payload, False))
        else:
            self.stream.extend(self.fill_blocks(ending))
            if self.rng.random() < 0.5:
                # the packet's remaining blocks follow as an orphan run, which its terminate ends
                self.stream.extend(blocks[kept:])
                self.outcomes.append((b"", True))
        self.note("ended by " + ending)

    def orphan_run(self):
        """data blocks outside a packet, ended by a fill block, a start or a terminate"""
        self.stream.extend([data_block(self.random_bytes(8)) for _ in range(self.rng.randint(1, 6))])
        ending = self.rng.choice(("idle", "control", "start", "terminate"))
        if ending == "start":
            payload, frame = self.frame()
            self.stream.extend(packet_blocks(frame))
            self.outcomes += [(b"", True), (payload, False)]
        elif ending == "terminate":
            count = self.rng.randint(0, 7)
            self.stream.extend([control_block([TERMINATE_TYPES[count]] + list(self.random_bytes(count))
                                              + [0] * (7 - count))])
            self.outcomes.append((b"", True))
        else:
            self.stream.extend(self.fill_blocks(ending))
            self.outcomes.append((b"", True))
        self.note("orphan run ended by " + ending)

    def lone_terminate(self):
        """a terminate outside a packet, after idle or straight after a good packet's terminate"""
        if self.rng.random() < 0.5:
            payload, frame = self.frame()
            self.stream.extend(packet_blocks(frame))
            self.outcomes.append((payload, False))
        count = self.rng.randint(0, 7)
        self.stream.extend([control_block([TERMINATE_TYPES[count]] + list(self.random_bytes(count))
                                          + [0] * (7 - count))])
        self.outcomes.append((b"", True))
        self.note("lone terminate")

    def too_short(self):
        """a start followed directly by a terminate"""
        count = self.rng.randint(0, 7)
        received = self.random_bytes(7 + count)
        self.stream.extend([control_block([TYPE_START] + list(received[:7])),
                            control_block([TERMINATE_TYPES[count]] + list(received[7:]) + [0] * (7 - count))])
        self.outcomes.append((received[:-4], True))
        self.note("start then terminate")

    def bad_check(self):
        """a whole packet whose FCS is wrong, or whose terminate carries bytes after the packet's end"""
        payload, frame = self.frame()
        blocks = packet_blocks(frame)
        tail = len(frame) - 7 - 8 * (len(blocks) - 2)
        if tail < 7 and self.rng.random() < 0.5:
            position = self.rng.randint(tail + 1, 7)
            blocks[-1] |= self.rng.randint(1, 255) << (2 + 8 * position)
            self.note("terminate byte after the end")
        else:
            blocks = packet_blocks(frame[:-1] + bytes([frame[-1] ^ (1 << self.rng.randint(0, 7))]))
            self.note("FCS wrong")
        self.stream.extend(blocks)
        self.outcomes.append((payload, True))

    def good(self):
        payload, frame = self.frame(longest=200)
        self.stream.extend(packet_blocks(frame))
        self.outcomes.append((payload, False))

    def add(self, count):
        endings = ("start",) + self.FILLS + ("data end",)
        for _ in range(count):
            # zero to three idle blocks turn each sequence through the four slots of a splice entry
            self.stream.idle(self.rng.randint(0, 3))
            choice = self.rng.randrange(7)
            if choice < 2:
                ending = self.rng.choice(endings)
                self.cut_short("idle" if ending == "data end" else ending)
            elif choice == 2:
                self.orphan_run()
            elif choice == 3:
                self.lone_terminate()
            elif choice == 4:
                self.too_short()
            elif choice == 5:
                self.bad_check()
            else:
                self.good()


def malformed_input():
    case = Case("malformed", 17, "")
    case.stream.idle_pairs(LEAD_PAIRS)
    case.stream.add_markers(case.rng, last_pair=LEAD_PAIRS - 1)
    malformed = MalformedStream(case)
    malformed.add(220)
    case.stream.pad_to_pair()
    case.stream.idle_pairs(2)
    case.outcomes = malformed.outcomes
    case.lead_cycles = [0, 30]
    case.summary = "malformed block sequences in every slot of a splice entry, lane 1 later by 30 cycles, " \
                   "markers in the idle lead only and, as malformed blocks, lane marker pairs inside packets"
    case.info["malformed"] = ", ".join("%s %d" % item for item in sorted(malformed.counts.items()))
    case.info["outcomes"] = "checked in model/make_cases.py against the splice rules, independent of the receiver"
    return case.build()


BUILDERS = [lock_and_packets, bursts_and_skew, uncorrectable_codeword, minimum_packets, maximum_skew, hunt_offset,
            malformed_input]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=CASES)
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()
    for builder in BUILDERS:
        case = builder()
        if options.names and case.name not in options.names:
            continue
        case.write(options.output)
        print("%s: %d cycles, %d beats, %d packets" % (case.name, len(case.words[0]), len(case.receiver.beats),
                                                      len(case.receiver.splice.packets)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
