#!/usr/bin/env python3
"""Write the binary32 compare vectors of tests/units from the reference model's fge and flt."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from norfork_model import fge, flt  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = os.path.join(ROOT, "tests", "units", "fp_ge_vectors.hex")
SEED = 20
SIGN = 0x80000000

# operand kinds, each also taken negated
SPECIALS = [
    0x00000000,  # zero
    0x00000001,  # least subnormal
    0x00400000,
    0x007FFFFF,  # greatest subnormal
    0x00800000,  # least normal
    0x00800001,
    0x3F7FFFFF,
    0x3F800000,  # 1.0
    0x3F800001,
    0x3FC00000,
    0x40000000,
    0x7F7FFFFF,  # greatest normal
    0x7F800000,  # infinity
    0x7F800001,  # signalling NaN
    0x7FC00000,  # the solver's NaN
    0x7FFFFFFF,
]


def is_nan(word):
    return (word & 0x7F800000) == 0x7F800000 and (word & 0x7FFFFF) != 0


def is_zero(word):
    return (word & 0x7F800000) == 0


def magnitude(word):
    return word & 0x7FFFFFFF


def special_pairs():
    values = SPECIALS + [word | SIGN for word in SPECIALS]
    return [(a, b) for a in values for b in values]


def with_signs(a, b):
    # the pair under all four sign combinations
    return [(a | sa, b | sb) for sa in (0, SIGN) for sb in (0, SIGN)]


def finite_magnitude(rng, exponents=(1, 254)):
    return (rng.randint(*exponents) << 23) | rng.getrandbits(23)


def last_bit_pairs(rng):
    # neighbours one unit in the last place apart, across exponent steps too
    pairs = []
    bases = [0x00800000, 0x00FFFFFF, 0x3F7FFFFF, 0x3FFFFFFF, 0x7F7FFFFE]
    bases += [finite_magnitude(rng) & ~1 for _ in range(40)]
    for base in bases:
        pairs += with_signs(base, base + 1)
        pairs += with_signs(base + 1, base)
    return pairs


def equal_pairs(rng):
    pairs = []
    for _ in range(100):
        word = finite_magnitude(rng)
        pairs += with_signs(word, word)
    return pairs


def exponent_pairs(rng):
    # same fraction, exponents apart by one or more
    pairs = []
    for _ in range(40):
        fraction = rng.getrandbits(23)
        low = rng.randint(1, 253)
        high = rng.randint(low + 1, 254) if rng.random() < 0.5 else low + 1
        pairs += with_signs(low << 23 | fraction, high << 23 | fraction)
        pairs += with_signs(high << 23 | fraction, low << 23 | fraction)
    return pairs


def bit_position_pairs(rng):
    # equal above bit k and apart at it, so that every level of the
    # comparator's tree decides some of them
    pairs = []
    for bit in range(31):
        below = (1 << bit) - 1
        for _ in range(3):
            word = finite_magnitude(rng) & ~((1 << (bit + 1)) - 1)
            high = word | (1 << bit) | (rng.getrandbits(32) & below)
            low = word | (rng.getrandbits(32) & below)
            if is_zero(low) or (high & 0x7F800000) == 0x7F800000:
                continue
            pairs += with_signs(low, high)
            pairs += with_signs(high, low)
    return pairs


def both_negative_pairs(rng):
    # the pivot floor's case: a and b negative and nonzero, |a| below, equal
    # to and above |b|
    pairs = []
    for _ in range(200):
        x = finite_magnitude(rng)
        y = finite_magnitude(rng)
        while y == x:
            y = finite_magnitude(rng)
        small, large = min(x, y), max(x, y)
        pairs += [(small | SIGN, large | SIGN), (x | SIGN, x | SIGN), (large | SIGN, small | SIGN)]
    for floor in (0x3A83126F, 0x358637BD, 0x3F800000, 0x00800000, 0x7F7FFFFF):
        pairs.append((floor | SIGN, floor | SIGN))
        for step in (1, 2, 0x100, 0x400000, 0x800000):
            if floor - step >= 0x00800000:
                pairs += [((floor - step) | SIGN, floor | SIGN), (floor | SIGN, (floor - step) | SIGN)]
    return pairs


def random_pairs(rng):
    pairs = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(1000)]
    for _ in range(500):
        # near pairs, where the raw bits decide late
        a = finite_magnitude(rng)
        b = max(0x00800000, min(0x7F7FFFFF, a + rng.randint(-1 << 12, 1 << 12)))
        pairs.append((a | rng.getrandbits(1) << 31, b | rng.getrandbits(1) << 31))
    return pairs


def vectors():
    rng = random.Random(SEED)
    pairs = special_pairs()
    pairs += equal_pairs(rng)
    pairs += last_bit_pairs(rng)
    pairs += exponent_pairs(rng)
    pairs += bit_position_pairs(rng)
    pairs += both_negative_pairs(rng)
    pairs += random_pairs(rng)

    rows = []
    for a, b in pairs:
        ge, lt = fge(a, b), flt(a, b)
        unordered = is_nan(a) or is_nan(b)
        if (ge, lt) != ((False, False) if unordered else (ge, not ge)):
            raise RuntimeError("model compare of %08x and %08x gives ge %d lt %d" % (a, b, ge, lt))
        rows.append((a, b, int(ge), int(lt)))
    return rows


def text(rows):
    lines = ["// binary32 compare vectors (count, then a b ge lt a line), written by model/gen_fp_ge_vectors.py"]
    lines.append("%08x" % len(rows))
    lines += ["%08x %08x %d %d" % row for row in rows]
    return "\n".join(lines) + "\n"


def summary(rows):
    negative = [row for row in rows if row[0] & SIGN and row[1] & SIGN
                and not is_zero(row[0]) and not is_zero(row[1]) and not is_nan(row[0]) and not is_nan(row[1])]
    below = sum(magnitude(a) < magnitude(b) for a, b, _, _ in negative)
    equal = sum(magnitude(a) == magnitude(b) for a, b, _, _ in negative)
    above = len(negative) - below - equal
    unordered = sum(is_nan(a) or is_nan(b) for a, b, _, _ in rows)
    zeros = sum(is_zero(a) or is_zero(b) for a, b, _, _ in rows)
    return ("%d vectors, ge %d, lt %d, unordered %d, with a zero or subnormal %d, "
            "both negative %d (|a| < |b| %d, equal %d, greater %d)"
            % (len(rows), sum(row[2] for row in rows), sum(row[3] for row in rows), unordered, zeros,
               len(negative), below, equal, above))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="rebuild in memory and fail when the file differs")
    parser.add_argument("--output", default=VECTORS, help="vector file, %(default)s by default")
    args = parser.parse_args()

    rows = vectors()
    content = text(rows)
    print(summary(rows))
    if args.check:
        try:
            with open(args.output) as handle:
                current = handle.read()
        except OSError as error:
            print("%s cannot be read: %s" % (args.output, error))
            return 1
        if current != content:
            old = current.split("\n")
            new = content.split("\n")
            line = next((n for n, (x, y) in enumerate(zip(old, new)) if x != y), min(len(old), len(new)))
            print("%s differs from the generator from line %d" % (args.output, line + 1))
            return 1
        print("%s matches the generator" % args.output)
        return 0

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(content)
    print("wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
