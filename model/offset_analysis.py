import argparse
import multiprocessing
import random
import sys

sys.dont_write_bytecode = True

from line_code import (CODEWORD_BITS, CODEWORDS, DATA_BITS, MAX_BURST, PN, SUPERFRAME_BITS, SUPERFRAME_MASK,
                       data_block, deinterleave, encode, interleave, locate, syndrome, x_power)
from transmitter import LaneTransmitter, codeword_burst, random_pattern

OFFSETS = (-8, -4, -3, -2, -1, 1, 2, 3, 4, 8)


def trappable_set():
    """every syndrome that the locator traps to a burst inside the codeword"""
    powers = [x_power(n) for n in range(CODEWORD_BITS + MAX_BURST)]
    found = set()
    for k in range(CODEWORD_BITS):
        values = [powers[k]]
        for i in range(1, min(MAX_BURST, CODEWORD_BITS - k)):
            values += [v ^ powers[k + i] for v in values]
        found.update(values)
    return found


def window_syndromes(stream, offset, pn):
    window = (stream >> offset) & SUPERFRAME_MASK
    return [syndrome(cw ^ pn) for cw in deinterleave(window)]


def line_of(codewords_per_superframe, pn):
    stream = 0
    for n, codewords in enumerate(codewords_per_superframe):
        stream |= interleave([cw ^ pn for cw in codewords]) << (n * SUPERFRAME_BITS)
    return stream


def span_basis(vectors):
    basis = []
    for v in vectors:
        for b in basis:
            v = min(v, v ^ b)
        if v:
            basis.append(v)
    return basis


def coset(constant, basis):
    values = [constant]
    for b in basis:
        values += [v ^ b for v in values]
    return values


def deterministic(offset, pn, trappable):
    """error-free line: constant syndrome plus the span of the data-dependent part"""
    zero = [[0] * CODEWORDS for _ in range(3)]
    base = SUPERFRAME_BITS + offset
    constant = window_syndromes(line_of(zero, pn), base, pn)
    images = [[] for _ in range(CODEWORDS)]
    for n in range(3):
        for c in range(CODEWORDS):
            for j in range(DATA_BITS):
                codewords = [[0] * CODEWORDS for _ in range(3)]
                codewords[n][c] = encode(1 << j)
                linear = window_syndromes(line_of(codewords, 0), base, 0)
                for cw in range(CODEWORDS):
                    if linear[cw]:
                        images[cw].append(linear[cw])
    result = []
    for cw in range(CODEWORDS):
        basis = span_basis(images[cw])
        values = coset(constant[cw], basis)
        passing = sum(1 for v in values if v == 0 or v in trappable)
        result.append((constant[cw], len(basis), len(values), passing))
    return result


def random_line(rng, superframes, bursts):
    """random data blocks, as inside a long packet, with a correctable burst in every codeword"""
    lane = LaneTransmitter(rng.getrandbits(58))
    blocks = [data_block(rng.getrandbits(64).to_bytes(8, "little")) for _ in range(superframes * 128)]
    stream, _ = lane.line(blocks)
    if bursts:
        for n in range(superframes):
            for c in range(CODEWORDS):
                length = rng.randint(1, MAX_BURST)
                first = rng.randint(0, CODEWORD_BITS - length)
                for position in codeword_burst(n, c, first, random_pattern(rng, length)):
                    stream ^= 1 << position
    return stream


def random_line_without_pn(rng, superframes, bursts):
    # the same line with pn-2112 taken off every codeword, as a transmitter without it sends
    stream = random_line(rng, superframes, bursts)
    mask = interleave([PN] * CODEWORDS)
    for n in range(superframes):
        stream ^= mask << (n * SUPERFRAME_BITS)
    return stream


TRAPPABLE = set()


def share_trappable(trappable):
    global TRAPPABLE
    TRAPPABLE = trappable


def monte_carlo(arguments):
    seed, superframes, bursts, use_pn = arguments
    rng = random.Random(seed)
    pn = PN if use_pn else 0
    if use_pn:
        stream = random_line(rng, superframes, bursts)
    else:
        stream = random_line_without_pn(rng, superframes, bursts)
    counts = {offset: [0, [0] * CODEWORDS, 0] for offset in OFFSETS + (0,)}
    for n in range(1, superframes - 1):
        for offset in counts:
            syndromes = window_syndromes(stream, n * SUPERFRAME_BITS + offset, pn)
            ok = [s == 0 or s in TRAPPABLE for s in syndromes]
            entry = counts[offset]
            entry[0] += all(ok)
            for c in range(CODEWORDS):
                entry[1][c] += ok[c]
            entry[2] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--superframes", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--no-pn", action="store_true")
    parser.add_argument("--skip-random", action="store_true")
    options = parser.parse_args()
    use_pn = not options.no_pn
    pn = PN if use_pn else 0

    trappable = trappable_set()
    print("trappable syndromes %d of 2^32 (%.3e)" % (len(trappable), len(trappable) / 2 ** 32))

    # the set agrees with the locator
    for s in list(trappable)[:200]:
        assert locate(s)[0]

    print("\nerror-free line, pn %s: syndromes that each candidate codeword can take" % ("on" if use_pn else "off"))
    print("%7s %9s %11s %6s %8s %10s" % ("offset", "codeword", "constant", "dim", "values", "trappable"))
    never = {}
    for offset in OFFSETS:
        rows = deterministic(offset, pn, trappable)
        blocked = False
        for c, (constant, dimension, values, passing) in enumerate(rows):
            print("%+7d %9d %#11x %6d %8d %10d" % (offset, c, constant, dimension, values, passing))
            blocked |= passing == 0
        never[offset] = blocked
    print("\ncandidates that can never pass on an error-free line:",
          " ".join("%+d" % o for o in OFFSETS if never[o]) or "none")
    print("candidates that can pass:", " ".join("%+d" % o for o in OFFSETS if not never[o]) or "none")

    if options.skip_random:
        return
    # a fixed split keeps the result independent of the number of jobs
    chunks = 12
    per_chunk = options.superframes // chunks + 2
    for bursts in (False, True):
        work = [(options.seed * 1000 + n + (500 if bursts else 0), per_chunk, bursts, use_pn) for n in range(chunks)]
        with multiprocessing.Pool(options.jobs, initializer=share_trappable, initargs=(trappable,)) as pool:
            parts = pool.map(monte_carlo, work)
        total = {offset: [0, [0] * CODEWORDS, 0] for offset in OFFSETS + (0,)}
        for part in parts:
            for offset, (passed, per_codeword, windows) in part.items():
                total[offset][0] += passed
                total[offset][2] += windows
                for c in range(CODEWORDS):
                    total[offset][1][c] += per_codeword[c]
        print("\nrandom superframes, %s, pn %s" % ("a correctable burst in every codeword" if bursts else "error-free",
                                                  "on" if use_pn else "off"))
        print("%7s %9s %10s %s" % ("offset", "windows", "passed", "codewords correctable (0..3)"))
        for offset in (0,) + OFFSETS:
            passed, per_codeword, windows = total[offset]
            print("%+7d %9d %10d %s" % (offset, windows, passed, " ".join("%6d" % v for v in per_codeword)))


if __name__ == "__main__":
    sys.exit(main())
