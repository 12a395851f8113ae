import zlib

SUPERFRAME_BITS = 8448
ROWS = 66
ROW_BITS = 128
CODEWORDS = 4
CODEWORD_BITS = 2112
DATA_BITS = 2080
PARITY_BITS = 32
BLOCKS = 128
BLOCK_BITS = 65
MAX_BURST = 11

GENERATOR = (1 << 32) | (1 << 23) | (1 << 21) | (1 << 11) | (1 << 2) | 1
MASK32 = (1 << 32) - 1
SUPERFRAME_MASK = (1 << SUPERFRAME_BITS) - 1
CODEWORD_MASK = (1 << CODEWORD_BITS) - 1

TYPE_START = 0x78
TYPE_IDLE = 0x1E
TYPE_MARKER = 0x4B
MARKER_BYTE1 = 0x5A
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
HEADER_DATA = 0b10
HEADER_CONTROL = 0b01


# gf(2) polynomials as ints, bit n = coefficient of x^n

def poly_mod(value, modulus=GENERATOR):
    degree = modulus.bit_length() - 1
    while value.bit_length() > degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def x_power(n):
    return poly_mod(1 << n)


def times_x_inverse(s):
    # g(0) = 1, so adding g clears bit 0 and the division by x is exact
    if s & 1:
        s ^= GENERATOR
    return s >> 1


REVERSE8 = [int(format(b, "08b")[::-1], 2) for b in range(256)]
TIMES_X32 = [[poly_mod(b << (32 + 8 * n)) for b in range(256)] for n in range(4)]


def times_x32(s):
    return (TIMES_X32[0][s & 0xFF] ^ TIMES_X32[1][(s >> 8) & 0xFF]
            ^ TIMES_X32[2][(s >> 16) & 0xFF] ^ TIMES_X32[3][s >> 24])


def reverse32(value):
    return ((REVERSE8[value & 0xFF] << 24) | (REVERSE8[(value >> 8) & 0xFF] << 16)
            | (REVERSE8[(value >> 16) & 0xFF] << 8) | REVERSE8[value >> 24])


# pn-2112, as ieee 802.3 clause 74

def pn2112():
    state = (1 << 58) - 1
    sequence = 0
    for j in range(CODEWORD_BITS):
        bit = ((state >> 57) ^ (state >> 38)) & 1
        sequence |= bit << j
        state = ((state << 1) | bit) & ((1 << 58) - 1)
    return sequence


PN = pn2112()


# codewords as ints with bit j = codeword bit j, the coefficient of x^(2111-j)

def syndrome(codeword, rows=ROWS):
    s = 0
    for row in range(rows):
        word = (codeword >> (32 * row)) & MASK32
        s = times_x32(s) ^ reverse32(word)
    return s


def parity(data):
    return reverse32(times_x32(syndrome(data, rows=DATA_BITS // 32)))


def encode(data):
    return data | (parity(data) << DATA_BITS)


def syndrome_reference(codeword):
    value = 0
    for j in range(CODEWORD_BITS):
        if (codeword >> j) & 1:
            value |= 1 << (CODEWORD_BITS - 1 - j)
    return poly_mod(value)


def locate(s):
    """error trapping: returns (correctable, position k, pattern)"""
    if s == 0:
        return True, 0, 0
    value = s
    for k in range(CODEWORD_BITS):
        if (value >> MAX_BURST) == 0 and (value & 1):
            degree = value.bit_length() - 1
            if k + degree <= CODEWORD_BITS - 1:
                return True, k, value
            return False, k, value
        value = times_x_inverse(value)
    return False, 0, 0


def burst_mask(position, pattern):
    mask = 0
    for i in range(MAX_BURST):
        if (pattern >> i) & 1:
            mask |= 1 << (CODEWORD_BITS - 1 - (position + i))
    return mask


# superframe bit i sits in codeword i mod 4 at bit i div 4

def _spread_masks(length):
    masks = []
    for stage in range(13):
        width = 1 << stage
        period = 4 * width
        unit = (1 << width) - 1
        mask = 0
        for start in range(0, length, period):
            mask |= unit << start
        masks.append(mask)
    return masks


SPREAD_MASKS = _spread_masks(SUPERFRAME_BITS + 64)


def compact4(value):
    value &= SPREAD_MASKS[0]
    for stage in range(1, 13):
        value = (value | (value >> (3 << (stage - 1)))) & SPREAD_MASKS[stage]
    return value


def spread4(value):
    for stage in range(12, 0, -1):
        value = (value | (value << (3 << (stage - 1)))) & SPREAD_MASKS[stage - 1]
    return value


def deinterleave(superframe):
    return [compact4(superframe >> c) & CODEWORD_MASK for c in range(CODEWORDS)]


def interleave(codewords):
    superframe = 0
    for c, codeword in enumerate(codewords):
        superframe |= spread4(codeword) << c
    return superframe & SUPERFRAME_MASK


# 66-bit blocks: bits 1:0 header, bits 65:2 payload, payload byte m = payload bits 8m+7:8m

def control_block(payload_bytes):
    return HEADER_CONTROL | (int.from_bytes(bytes(payload_bytes), "little") << 2)


def data_block(payload_bytes):
    return HEADER_DATA | (int.from_bytes(bytes(payload_bytes), "little") << 2)


def block_bytes(block):
    return (block >> 2).to_bytes(8, "little")


def is_control(block):
    return (block & 3) == HEADER_CONTROL


IDLE_BLOCK = control_block([TYPE_IDLE] + [0] * 7)
MARKER_BLOCK = control_block([TYPE_MARKER, MARKER_BYTE1] + [0] * 6)


def is_marker(block):
    # recognised by type and byte 1; the transmitter sends the other bytes as zero
    return is_control(block) and (block >> 2) & 0xFFFF == (MARKER_BYTE1 << 8) | TYPE_MARKER


def fcs(frame_body):
    return (zlib.crc32(bytes(frame_body)) & 0xFFFFFFFF).to_bytes(4, "little")


def fcs_good(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == bytes(frame[-4:])


def packet_blocks(frame):
    """start, data blocks, terminate for a frame (payload and fcs)"""
    blocks = [control_block([TYPE_START] + list(frame[:7]))]
    rest = frame[7:]
    while len(rest) >= 8:
        blocks.append(data_block(rest[:8]))
        rest = rest[8:]
    tail = list(rest)
    blocks.append(control_block([TERMINATE_TYPES[len(tail)]] + tail + [0] * (7 - len(tail))))
    return blocks


# self-synchronous scrambler x^58 + x^39 + 1, history bit u = y(i-58+u)

HISTORY_MASK = (1 << 58) - 1


def scramble(payload, history):
    low = payload & ((1 << 39) - 1)
    out_low = low ^ (history & ((1 << 39) - 1)) ^ ((history >> 19) & ((1 << 39) - 1))
    history = (history >> 39) | (out_low << 19)
    high = payload >> 39
    out_high = high ^ (history & ((1 << 25) - 1)) ^ ((history >> 19) & ((1 << 25) - 1))
    history = (history >> 25) | (out_high << 33)
    return out_low | (out_high << 39), history & HISTORY_MASK


def descramble(line, history):
    low = line & ((1 << 39) - 1)
    out_low = low ^ (history & ((1 << 39) - 1)) ^ ((history >> 19) & ((1 << 39) - 1))
    history = (history >> 39) | (low << 19)
    high = line >> 39
    out_high = high ^ (history & ((1 << 25) - 1)) ^ ((history >> 19) & ((1 << 25) - 1))
    history = (history >> 25) | (high << 33)
    return out_low | (out_high << 39), history & HISTORY_MASK


# superframe assembly

def superframe_data(transcoded):
    """128 (transcode bit, scrambled payload) pairs -> the 8,320 data bits"""
    value = 0
    for k, (transcode, payload) in enumerate(transcoded):
        value |= (transcode | (payload << 1)) << (BLOCK_BITS * k)
    return value


def fec_encode(data_bits):
    """data bits of a superframe -> line bits, with parity and pn-2112"""
    codewords = deinterleave(data_bits)
    line = [encode(cw & ((1 << DATA_BITS) - 1)) ^ PN for cw in codewords]
    return interleave(line)


def superframe_blocks(data_bits):
    blocks = []
    for k in range(BLOCKS):
        chunk = (data_bits >> (BLOCK_BITS * k)) & ((1 << BLOCK_BITS) - 1)
        blocks.append((chunk & 1, chunk >> 1))
    return blocks
