import os
import random
import sys
import unittest
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from line_code import (CODEWORD_BITS, CODEWORDS, DATA_BITS, MAX_BURST, PN, SUPERFRAME_BITS, burst_mask,  # noqa: E402
                       deinterleave, descramble, encode, fcs, interleave, locate, scramble, syndrome,
                       syndrome_reference)
from offset_analysis import deterministic, trappable_set  # noqa: E402
from receiver import Receiver, evaluate, passes  # noqa: E402
from transmitter import (BlockStream, LaneTransmitter, apply_errors, codeword_burst, lane_words,  # noqa: E402
                         line_burst, random_pattern)

TRAPPABLE = None


def trappable():
    global TRAPPABLE
    if TRAPPABLE is None:
        TRAPPABLE = trappable_set()
    return TRAPPABLE


def random_stream(rng, packets=30, lead_pairs=8, shortest=15, longest=300, gap=6):
    stream = BlockStream()
    stream.idle_pairs(lead_pairs)
    for _ in range(packets):
        stream.idle(rng.randint(0, gap))
        stream.packet(bytes(rng.getrandbits(8) for _ in range(rng.randint(shortest, longest) - 4)))
    stream.pad_to_pair()
    stream.idle_pairs(2)
    stream.add_markers(rng)
    return stream


def lanes_of(rng, stream, errors=((), ()), lead=(0, 0), gaps=((), ()), start_bits=(0, 0)):
    words = []
    for lane in (0, 1):
        line, bits = LaneTransmitter(rng.getrandbits(58)).line(stream.lane_blocks(lane))
        line = apply_errors(line, errors[lane]) >> start_bits[lane]
        words.append(lane_words(line, bits - start_bits[lane], lead[lane], gaps[lane], rng))
    return words


def sent(stream):
    return [(packet["payload"], False) for packet in stream.packets]


class LineCode(unittest.TestCase):
    def test_fcs_check_value(self):
        self.assertEqual(fcs(b"123456789"), (0xCBF43926).to_bytes(4, "little"))
        self.assertEqual(zlib.crc32(b"123456789" + fcs(b"123456789")), 0x2144DF1C)

    def test_pn_start(self):
        bits = [(PN >> j) & 1 for j in range(64)]
        self.assertEqual(bits[:39], [0] * 39)
        self.assertEqual(bits[39], 1)

    def test_encode_and_row_syndrome(self):
        rng = random.Random(1)
        for _ in range(20):
            codeword = encode(rng.getrandbits(DATA_BITS))
            self.assertEqual(syndrome(codeword), 0)
            damaged = codeword ^ rng.getrandbits(CODEWORD_BITS)
            self.assertEqual(syndrome(damaged), syndrome_reference(damaged))

    def test_interleave(self):
        rng = random.Random(2)
        superframe = rng.getrandbits(SUPERFRAME_BITS)
        codewords = deinterleave(superframe)
        self.assertEqual(interleave(codewords), superframe)
        for i in (0, 1, 2, 3, 4, 4321, SUPERFRAME_BITS - 1):
            self.assertEqual((superframe >> i) & 1, (codewords[i % 4] >> (i // 4)) & 1)

    def test_scrambler(self):
        rng = random.Random(3)
        payload = [rng.getrandbits(64) for _ in range(20)]
        history = rng.getrandbits(58)
        line = []
        for value in payload:
            scrambled, history = scramble(value, history)
            line.append(scrambled)
        history = rng.getrandbits(58)
        out = []
        for value in line:
            plain, history = descramble(value, history)
            out.append(plain)
        self.assertEqual(out[1:], payload[1:])
        bitwise = []
        y = [0] * 58
        for value in payload[:4]:
            word = 0
            for i in range(64):
                bit = ((value >> i) & 1) ^ y[-39] ^ y[-58]
                y.append(bit)
                word |= bit << i
            bitwise.append(word)
        history = 0
        for value, expected in zip(payload[:4], bitwise):
            scrambled, history = scramble(value, history)
            self.assertEqual(scrambled, expected)


class Bursts(unittest.TestCase):
    def check_burst(self, data, first, pattern):
        codeword = encode(data)
        damaged = codeword
        for i in range(pattern.bit_length()):
            if (pattern >> i) & 1:
                damaged ^= 1 << (first + i)
        correctable, position, trapped = locate(syndrome(damaged))
        self.assertTrue(correctable, (first, pattern))
        self.assertEqual(damaged ^ burst_mask(position, trapped), codeword, (first, pattern))

    def test_every_length_and_edge(self):
        rng = random.Random(4)
        data = rng.getrandbits(DATA_BITS)
        for length in range(1, MAX_BURST + 1):
            firsts = {0, 1, CODEWORD_BITS - length, CODEWORD_BITS - length - 1, DATA_BITS - length // 2,
                      DATA_BITS - length, DATA_BITS}
            firsts |= {32 * row - length // 2 for row in (1, 2, 33, 64, 65)}
            firsts |= {rng.randint(0, CODEWORD_BITS - length) for _ in range(4)}
            for first in sorted(f for f in firsts if 0 <= f <= CODEWORD_BITS - length):
                for _ in range(4):
                    self.check_burst(data, first, random_pattern(rng, length))

    def test_every_pattern_at_both_ends(self):
        data = random.Random(5).getrandbits(DATA_BITS)
        for pattern in range(1 << (MAX_BURST - 1), 1 << MAX_BURST):
            if pattern & 1:
                self.check_burst(data, 0, pattern)
                self.check_burst(data, CODEWORD_BITS - MAX_BURST, pattern)

    def test_trapped_bursts_are_distinct(self):
        # every burst of up to 11 bits inside the codeword has its own syndrome, so the first trap is the burst
        count = sum(1 << min(MAX_BURST - 1, CODEWORD_BITS - 1 - k) for k in range(CODEWORD_BITS))
        self.assertEqual(len(trappable()), count)

    def test_line_bursts_across_codewords_and_superframes(self):
        rng = random.Random(6)
        stream = random_stream(rng, packets=12)
        errors = ([], [])
        superframes = stream.pairs()
        for n in range(1, superframes - 1):
            start = n * SUPERFRAME_BITS + (rng.randint(0, 3) if n % 3 else SUPERFRAME_BITS - 20)
            errors[n % 2].extend(line_burst(start, random_pattern(rng, 4 * MAX_BURST)))
        words = lanes_of(rng, stream, errors)
        receiver = Receiver(*words)
        self.assertEqual(receiver.splice.packets, sent(stream))
        self.assertGreater(receiver.front_ends[0].corrected + receiver.front_ends[1].corrected, 0)

    def test_two_bursts_are_flagged(self):
        # the code holds many codewords of three short bursts, so about 2.5% of two-burst errors look
        # like one burst and are miscorrected; the packet's fcs then flags them
        rng = random.Random(7)
        codeword = encode(rng.getrandbits(DATA_BITS))
        trials = 3000
        flagged = 0
        for _ in range(trials):
            first = rng.randint(0, CODEWORD_BITS - 2 * MAX_BURST - 20)
            second = rng.randint(first + MAX_BURST + 1, CODEWORD_BITS - MAX_BURST)
            damaged = codeword
            for start in (first, second):
                damaged ^= random_pattern(rng, rng.randint(1, MAX_BURST)) << start
            flagged += not locate(syndrome(damaged))[0]
        self.assertGreater(flagged, 0.95 * trials)

    def test_two_bursts_fixed_cases(self):
        codeword = encode(random.Random(8).getrandbits(DATA_BITS))
        for first, second, pattern in ((0, 2101, 0b1), (0, 12, 0b11), (100, 1000, 0b11), (2070, 2085, 0b11),
                                       (31, 64, 0b10000000001), (5, 2000, 0b11), (40, 1500, 0b1)):
            damaged = codeword ^ (0b10000000101 << first) ^ (pattern << second)
            self.assertFalse(locate(syndrome(damaged))[0], (first, second))


class Receive(unittest.TestCase):
    def test_packets_return(self):
        for seed in range(3):
            rng = random.Random(10 + seed)
            stream = random_stream(rng)
            receiver = Receiver(*lanes_of(rng, stream, lead=(0, 30 * seed)))
            self.assertEqual(receiver.splice.packets, sent(stream))
            self.assertEqual(receiver.beats[0], (1, 1, 0, 0))

    def test_skew_both_ways_and_gaps(self):
        for lead, gaps in (((77, 0), ((400,), (900, 901))), ((0, 77), ((), (1200,))), ((40, 3), ((50, 51, 52), ()))):
            rng = random.Random(sum(lead))
            stream = random_stream(rng)
            receiver = Receiver(*lanes_of(rng, stream, lead=lead, gaps=gaps))
            self.assertEqual(receiver.splice.packets, sent(stream))

    def test_burst_in_every_codeword(self):
        rng = random.Random(20)
        stream = random_stream(rng)
        errors = ([], [])
        for lane in (0, 1):
            for n in range(stream.pairs()):
                for c in range(CODEWORDS):
                    length = rng.randint(1, MAX_BURST)
                    first = rng.randint(0, CODEWORD_BITS - length)
                    errors[lane].extend(codeword_burst(n, c, first, random_pattern(rng, length)))
        receiver = Receiver(*lanes_of(rng, stream, errors, lead=(0, 60)))
        self.assertEqual(receiver.splice.packets, sent(stream))
        self.assertEqual(receiver.front_ends[0].uncorrectable, 0)
        queued = sum(1 for _ in receiver.front_ends[0].queue)
        self.assertEqual(receiver.front_ends[0].corrected, 4 * queued)

    def test_uncorrectable_flags_packet_and_next_block(self):
        rng = random.Random(21)
        stream = BlockStream()
        stream.idle_pairs(8)
        stream.idle(5)
        stream.packet(bytes(rng.getrandbits(8) for _ in range(1200)))
        stream.pad_to_pair()
        stream.packet(bytes(rng.getrandbits(8) for _ in range(100)))
        stream.idle(3)
        stream.packet(bytes(rng.getrandbits(8) for _ in range(100)))
        stream.pad_to_pair()
        stream.idle_pairs(2)
        stream.add_markers(rng)
        errors = ([], codeword_burst(8, 2, 400, 0b101) + codeword_burst(8, 2, 900, 0b1001))
        receiver = Receiver(*lanes_of(rng, stream, errors))
        flags = [error for _, error in receiver.splice.packets]
        self.assertEqual(flags, [True, True, False])
        self.assertEqual(receiver.front_ends[1].uncorrectable, 1)

    def test_miscorrected_codeword_fails_fcs(self):
        rng = random.Random(23)
        stream = BlockStream()
        stream.idle_pairs(8)
        stream.idle(5)
        stream.packet(bytes(rng.getrandbits(8) for _ in range(1200)))
        stream.pad_to_pair()
        stream.idle_pairs(2)
        stream.add_markers(rng)
        codeword = encode(rng.getrandbits(DATA_BITS))
        while True:
            first = rng.randint(400, 600)
            second = rng.randint(700, 900)
            patterns = [random_pattern(rng, rng.randint(1, MAX_BURST)) for _ in range(2)]
            damaged = codeword ^ (patterns[0] << first) ^ (patterns[1] << second)
            spans = list(range(first, first + MAX_BURST)) + list(range(second, second + MAX_BURST))
            if locate(syndrome(damaged))[0] and all((4 * j + 2) % 65 for j in spans):
                break
        errors = ([], codeword_burst(8, 2, first, patterns[0]) + codeword_burst(8, 2, second, patterns[1]))
        receiver = Receiver(*lanes_of(rng, stream, errors))
        self.assertEqual([error for _, error in receiver.splice.packets], [True])
        self.assertEqual(receiver.front_ends[1].uncorrectable, 0)

    def test_minimum_packets(self):
        rng = random.Random(22)
        stream = random_stream(rng, packets=300, shortest=15, longest=15, gap=0)
        receiver = Receiver(*lanes_of(rng, stream))
        self.assertEqual(receiver.splice.packets, sent(stream))
        self.assertEqual(len(receiver.beats), 301)

    def test_hunt_rejects_early_candidates(self):
        for early in (1, 2, 3, 4, 8):
            rng = random.Random(30 + early)
            stream = random_stream(rng, packets=10, lead_pairs=2 * early + 10)
            start = SUPERFRAME_BITS - early
            receiver = Receiver(*lanes_of(rng, stream, start_bits=(start, start)))
            self.assertEqual(receiver.splice.packets, sent(stream))
            candidates = receiver.front_ends[0].candidates
            self.assertEqual([ok for _, ok in candidates[:early]], [False] * early)
            self.assertEqual(candidates[early][0] % SUPERFRAME_BITS, early)

    def test_markers_pair_the_right_superframes(self):
        # with markers every other pair, the superframe 28.6 cycles from the marker one carries none
        rng = random.Random(40)
        stream = random_stream(rng, packets=30)
        for lead in ((77, 0), (0, 77)):
            receiver = Receiver(*lanes_of(rng, stream, lead=lead))
            for time0, time1 in receiver.aligner.pairings:
                self.assertEqual(time1 - time0, lead[1] - lead[0])
            self.assertEqual(receiver.splice.packets, sent(stream))
            self.assertEqual(receiver.aligner.marker_alarms, 0)

    def test_pairing_window(self):
        # 600 ns and 8 cycles of valid gaps that hold back the later lane, and the window's edge
        rng = random.Random(43)
        stream = random_stream(rng, packets=10)
        cases = (((0, 77), ((), (100,) * 8), 85), ((77, 0), ((100,) * 8, ()), -85),
                 ((0, 86), ((), ()), 86), ((86, 0), ((), ()), -86))
        for lead, gaps, skew in cases:
            receiver = Receiver(*lanes_of(rng, stream, lead=lead, gaps=gaps))
            self.assertTrue(receiver.aligner.pairings, lead)
            for time0, time1 in receiver.aligner.pairings:
                self.assertEqual(time1 - time0, skew)
            self.assertEqual(receiver.splice.packets, sent(stream))
        for lead in ((0, 87), (87, 0)):
            receiver = Receiver(*lanes_of(rng, stream, lead=lead))
            self.assertEqual(receiver.aligner.pairings, [], lead)
            self.assertEqual(receiver.splice.packets, [], lead)

    def test_marker_mismatch_raises_alarm(self):
        rng = random.Random(41)
        stream = random_stream(rng, packets=20)
        pair, slot = stream.markers[-2]
        base = 256 * pair + 2 * slot
        stream.blocks[base + 1] = stream.blocks[base + 3]
        receiver = Receiver(*lanes_of(rng, stream))
        self.assertEqual(receiver.aligner.marker_alarms, 1)

    def test_slot0_marker_after_one_lane_discontinuity(self):
        # block 0 after a bad superframe is marked bad, so the pair after it is delivered uncompared
        for lane in (0, 1):
            rng = random.Random(44 + lane)
            stream = BlockStream()
            stream.idle_pairs(16)
            for _ in range(20):
                stream.idle(rng.randint(0, 6))
                stream.packet(bytes(rng.getrandbits(8) for _ in range(rng.randint(11, 296))))
            stream.pad_to_pair()
            stream.idle_pairs(2)
            for pair, slot in ((6, 3), (8, 3), (12, 0), (14, 3)):
                stream.add_marker(pair, slot)
            bad = codeword_burst(11, 2, 400, 0b101) + codeword_burst(11, 2, 900, 0b1001)
            errors = (bad, []) if lane == 0 else ([], bad)
            receiver = Receiver(*lanes_of(rng, stream, errors))
            self.assertEqual(receiver.front_ends[lane].uncorrectable, 1)
            self.assertEqual(receiver.aligner.marker_alarms, 0, lane)
            self.assertEqual(receiver.splice.packets, sent(stream), lane)


class OffBoundary(unittest.TestCase):
    def test_one_bit_off_never_passes(self):
        for offset in (-1, 1):
            rows = deterministic(offset, PN, trappable())
            self.assertTrue(any(passing == 0 for _, _, _, passing in rows), offset)

    def test_without_pn_one_bit_off_can_pass(self):
        rows = deterministic(1, 0, trappable())
        self.assertTrue(all(passing > 0 for _, _, _, passing in rows))

    def test_random_windows(self):
        rng = random.Random(50)
        stream = random_stream(rng, packets=40)
        line, bits = LaneTransmitter(rng.getrandbits(58)).line(stream.lane_blocks(0))
        for n in range(1, stream.pairs() - 1):
            base = n * SUPERFRAME_BITS
            self.assertTrue(passes(evaluate((line >> base) & ((1 << SUPERFRAME_BITS) - 1))))
            for offset in (-4, -3, -2, -1, 1, 2, 3, 4):
                window = (line >> (base + offset)) & ((1 << SUPERFRAME_BITS) - 1)
                self.assertFalse(passes(evaluate(window)), (n, offset))


if __name__ == "__main__":
    unittest.main(verbosity=1)
