#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : trellis unit vectors and expected LLRs
# ============================================================================
"""Writes stimulus and expected results for the trellis unit bench.

The expected values come from the project's reference model of the trellis.
Every record holds one job: the ISI taps, the training sequence code,
z[0..147], the 116 LLRs in output order and the 148 alpha words of the
forward pass, of which the bench compares the 116 that are stored.

The output file is generated; it belongs under build/, never in the tree.
"""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import trellis  # noqa: E402
from estimate import DATA, SYMBOLS, known_bits  # noqa: E402

OUTPUT_ORDER = sorted(DATA, reverse=True)

# The unit computes the 12-bit modulo metrics as specified for every input,
# including inputs whose metric spread leaves the modulo window, so the
# model's range check is switched off here.
trellis.CHECK = "off"


def reference(taps, tsc, z):
    record = {}
    llr = trellis.run(z, taps, tsc, record=record)
    if sorted(llr) != sorted(DATA):
        raise RuntimeError("model returned LLRs for %d symbols" % len(llr))
    return [llr[k] for k in OUTPUT_ORDER], record["alpha"]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def symbols(rng, tsc):
    bits = [rng.getrandbits(1) for _ in range(SYMBOLS)]
    for k, bit in known_bits(tsc).items():
        bits[k] = bit
    return [1 - 2 * b for b in bits]


def channel_case(rng, tsc, tap_scale, centre, noise):
    """Ungerboeck-style z from random symbols, so branch values stay in range."""
    taps = [rng.randint(-tap_scale, tap_scale) for _ in range(4)]
    a = symbols(rng, tsc)

    def sym(k):
        return a[k] if 0 <= k < SYMBOLS else 1

    z = []
    for k in range(SYMBOLS):
        value = centre * sym(k)
        for l in range(1, 5):
            value += taps[l - 1] * (sym(k - l) + sym(k + l))
        value += rng.randint(-noise, noise)
        z.append(clamp(value, -32768, 32767))
    return taps, z


def make_cases(rng, count):
    cases = []
    extremes = [
        ([0, 0, 0, 0], [0] * SYMBOLS),
        ([32767] * 4, [-32768] * SYMBOLS),
        ([-32768] * 4, [32767] * SYMBOLS),
        ([-32768] * 4, [-32768] * SYMBOLS),
        ([32767, -32768, 32767, -32768], [32767 if k % 2 else -32768 for k in range(SYMBOLS)]),
        ([0, 0, 0, 0], [127 if k % 3 else -128 for k in range(SYMBOLS)]),
        ([0, 0, 0, 0], [32767] * SYMBOLS),
        ([1, -1, 1, -1], [rng.choice([-128, -127, 126, 127, 128]) for _ in range(SYMBOLS)]),
    ]
    for index, (taps, z) in enumerate(extremes):
        cases.append((taps, index % 8, z))
    while len(cases) < count:
        tsc = rng.randrange(8)
        kind = rng.randrange(5)
        if kind == 0:
            taps, z = channel_case(rng, tsc, 40, 100, 60)
        elif kind == 1:
            taps, z = channel_case(rng, tsc, 400, 900, 500)
        elif kind == 2:
            taps = [rng.randint(-32768, 32767) for _ in range(4)]
            z = [rng.randint(-32768, 32767) for _ in range(SYMBOLS)]
        elif kind == 3:
            taps = [rng.randint(-150, 150) for _ in range(4)]
            z = [rng.randint(-400, 400) for _ in range(SYMBOLS)]
        else:
            taps, z = channel_case(rng, tsc, 20, 60, 200)
            taps = [rng.choice([t, 32767, -32768, 0]) for t in taps]
        cases.append((taps, tsc, z))
    return cases


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def word(value, bits):
    return value & ((1 << bits) - 1)


def write_vectors(path, cases):
    lines = ["%016x" % len(cases)]
    for taps, tsc, z in cases:
        llr, alpha = reference(taps, tsc, z)
        s_int = 0
        for l in range(4):
            s_int |= word(taps[l], 16) << (16 * l)
        lines.append("%016x" % s_int)
        lines.append("%016x" % tsc)
        lines.extend("%016x" % word(value, 16) for value in z)
        lines.extend("%016x" % word(value, 16) for value in llr)
        for metrics in alpha:
            packed = 0
            for s in range(16):
                packed |= metrics[s] << (12 * s)
            for part in range(3):
                lines.append("%016x" % ((packed >> (64 * part)) & ((1 << 64) - 1)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    write_vectors(args.out, make_cases(rng, args.cases))


if __name__ == "__main__":
    main()
