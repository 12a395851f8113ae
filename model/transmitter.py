import random

from line_code import (BLOCKS, CODEWORD_BITS, IDLE_BLOCK, MARKER_BLOCK, SUPERFRAME_BITS, fcs, fec_encode,
                       packet_blocks, scramble, superframe_data)

PAIR_BLOCKS = 2 * BLOCKS
WORD_BITS = 80


def frame_of(payload):
    return bytes(payload) + fcs(payload)


class BlockStream:
    """the block stream of one camera port, before striping"""

    def __init__(self):
        self.blocks = []
        self.packets = []
        self.markers = []

    def idle(self, count):
        self.blocks.extend([IDLE_BLOCK] * count)

    def idle_pairs(self, count):
        self.idle(count * PAIR_BLOCKS)

    def packet(self, payload):
        frame = frame_of(payload)
        first = len(self.blocks)
        self.blocks.extend(packet_blocks(frame))
        self.packets.append({"payload": bytes(payload), "first": first, "last": len(self.blocks) - 1})

    def extend(self, blocks):
        self.blocks.extend(blocks)

    def pad_to_pair(self):
        self.idle(-len(self.blocks) % PAIR_BLOCKS)

    def pairs(self):
        return len(self.blocks) // PAIR_BLOCKS

    def marker_slots(self, pair):
        base = pair * PAIR_BLOCKS
        return [m for m in range(1, BLOCKS)
                if self.blocks[base + 2 * m] == IDLE_BLOCK and self.blocks[base + 2 * m + 1] == IDLE_BLOCK]

    def add_marker(self, pair, slot):
        # same slot on both lanes, idle slots only, pairs at least two apart
        assert all(abs(pair - other) >= 2 for other, _ in self.markers)
        base = pair * PAIR_BLOCKS + 2 * slot
        assert self.blocks[base] == IDLE_BLOCK and self.blocks[base + 1] == IDLE_BLOCK
        self.blocks[base] = MARKER_BLOCK
        self.blocks[base + 1] = MARKER_BLOCK
        self.markers.append((pair, slot))

    def add_markers(self, rng, first_pair=0, last_pair=None):
        last_pair = self.pairs() - 1 if last_pair is None else last_pair
        pair = first_pair
        while pair <= last_pair:
            slots = self.marker_slots(pair)
            if slots:
                self.add_marker(pair, rng.choice(slots))
                pair += 2
            else:
                pair += 1

    def lane_blocks(self, lane):
        return self.blocks[lane::2]


class LaneTransmitter:
    def __init__(self, scrambler_history):
        self.history = scrambler_history

    def superframe(self, blocks):
        transcoded = []
        for block in blocks:
            line, self.history = scramble(block >> 2, self.history)
            transcoded.append((block & 1, line))
        return fec_encode(superframe_data(transcoded))

    def line(self, blocks):
        assert len(blocks) % BLOCKS == 0
        stream = 0
        for n in range(len(blocks) // BLOCKS):
            stream |= self.superframe(blocks[n * BLOCKS:(n + 1) * BLOCKS]) << (n * SUPERFRAME_BITS)
        return stream, len(blocks) // BLOCKS * SUPERFRAME_BITS


# errors, as sets of line bit positions in the lane stream

def codeword_burst(superframe, codeword, first_bit, pattern):
    """pattern bit i flips codeword bit first_bit + i"""
    positions = []
    for i in range(pattern.bit_length()):
        if (pattern >> i) & 1:
            j = first_bit + i
            assert 0 <= j < CODEWORD_BITS
            positions.append(superframe * SUPERFRAME_BITS + 4 * j + codeword)
    return positions


def line_burst(first_bit, pattern):
    return [first_bit + i for i in range(pattern.bit_length()) if (pattern >> i) & 1]


def random_pattern(rng, length):
    if length == 1:
        return 1
    return 1 | (1 << (length - 1)) | (rng.getrandbits(max(length - 2, 0)) << 1)


def apply_errors(stream, positions):
    for position in positions:
        stream ^= 1 << position
    return stream


# lane words with skew and valid gaps

def lane_words(stream, bits, lead_cycles=0, gaps=(), rng=None):
    rng = rng or random.Random(0)
    words = []
    data = stream.to_bytes((bits + 7) // 8 + 10, "little")
    gaps = sorted(gaps)
    for _ in range(lead_cycles):
        words.append((0, rng.getrandbits(WORD_BITS)))
    count = bits // WORD_BITS
    gap_index = 0
    for w in range(count):
        while gap_index < len(gaps) and gaps[gap_index] == w:
            words.append((0, rng.getrandbits(WORD_BITS)))
            gap_index += 1
        words.append((1, int.from_bytes(data[10 * w:10 * w + 10], "little")))
    return words


def hex_lines(words):
    return ["%d%020x" % (valid, word) for valid, word in words]
