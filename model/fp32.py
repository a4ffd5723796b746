from fractions import Fraction

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000
ONE = 0x3F800000


def is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x7FFFFF) != 0


def is_inf(a):
    return (a & 0x7FFFFFFF) == POS_INF


def is_finite(a):
    return (a & 0x7F800000) != 0x7F800000


def unpack(a):
    # subnormal inputs are read as zero of the same sign
    sign = a >> 31
    exponent = (a >> 23) & 0xFF
    fraction = a & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if exponent == 0:
        return "zero", sign, 0, 0
    return "finite", sign, fraction | 0x800000, exponent - 150


def round_pack(sign, mantissa, exponent, sticky=False):
    # value is mantissa * 2**exponent, plus a nonzero tail below the last bit
    # when sticky is set; the exponent is unbounded until the final range check
    if mantissa == 0:
        return sign << 31
    width = mantissa.bit_length()
    if width > 24:
        shift = width - 24
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or kept & 1)):
            kept += 1
        exponent += shift
        if kept == 1 << 24:
            kept >>= 1
            exponent += 1
    else:
        # a short mantissa is exact, so a sticky tail cannot occur here
        kept = mantissa << (24 - width)
        exponent -= 24 - width
    biased = exponent + 150
    if biased >= 0xFF:
        return (sign << 31) | POS_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fneg(a):
    return a ^ SIGN


def fabs(a):
    return a & 0x7FFFFFFF


def fadd(a, b):
    kind_a, sign_a, mant_a, exp_a = unpack(a)
    kind_b, sign_b, mant_b, exp_b = unpack(b)
    if kind_a == "nan" or kind_b == "nan":
        return NAN
    if kind_a == "inf" and kind_b == "inf":
        return (sign_a << 31) | POS_INF if sign_a == sign_b else NAN
    if kind_a == "inf":
        return (sign_a << 31) | POS_INF
    if kind_b == "inf":
        return (sign_b << 31) | POS_INF
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    if kind_a == "zero":
        return round_pack(sign_b, mant_b, exp_b)
    if kind_b == "zero":
        return round_pack(sign_a, mant_a, exp_a)
    exponent = min(exp_a, exp_b)
    total = (-1) ** sign_a * (mant_a << (exp_a - exponent)) \
        + (-1) ** sign_b * (mant_b << (exp_b - exponent))
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), exponent)


def fsub(a, b):
    return fadd(a, fneg(b))


def fmul(a, b):
    kind_a, sign_a, mant_a, exp_a = unpack(a)
    kind_b, sign_b, mant_b, exp_b = unpack(b)
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return NAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return NAN
        return (sign << 31) | POS_INF
    if kind_a == "zero" or kind_b == "zero":
        return sign << 31
    return round_pack(sign, mant_a * mant_b, exp_a + exp_b)


def frecip(a):
    kind, sign, mantissa, exponent = unpack(a)
    if kind == "nan":
        return NAN
    if kind == "inf":
        return sign << 31
    if kind == "zero":
        return (sign << 31) | POS_INF
    quotient, remainder = divmod(1 << 50, mantissa)
    return round_pack(sign, quotient, -50 - exponent, remainder != 0)


def fconv(n, e):
    if n == 0:
        return 0
    return round_pack(1 if n < 0 else 0, abs(n), -e)


def value(a):
    # exact value as a Fraction, or a float infinity; None for NaN
    kind, sign, mantissa, exponent = unpack(a)
    if kind == "nan":
        return None
    if kind == "inf":
        return float("-inf") if sign else float("inf")
    if kind == "zero":
        return Fraction(0)
    magnitude = Fraction(mantissa) * Fraction(2) ** exponent
    return -magnitude if sign else magnitude


def fge(a, b):
    x, y = value(a), value(b)
    if x is None or y is None:
        return False
    return x >= y


def flt(a, b):
    x, y = value(a), value(b)
    if x is None or y is None:
        return False
    return x < y


def qround(a):
    # nearest 16-bit integer, ties toward plus infinity
    kind, sign, mantissa, exponent = unpack(a)
    if kind == "nan":
        return 0
    if kind == "inf":
        return -32768 if sign else 32767
    if kind == "zero":
        return 0
    signed = -mantissa if sign else mantissa
    if exponent >= 0:
        result = signed << exponent
    else:
        result = (signed + (1 << (-exponent - 1))) >> -exponent
    return max(-32768, min(32767, result))


def from_float(x):
    import struct
    return struct.unpack("<I", struct.pack("<f", x))[0]


def to_float(a):
    import struct
    return struct.unpack("<f", struct.pack("<I", a))[0]


# self-check against numpy and exact fractions

def _reference_round(exact):
    # independent rounding of a Fraction: nearest even, unbounded exponent,
    # then the flush and overflow rules
    if exact == 0:
        return None
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    mantissa = round(scaled)
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    if exponent > 127:
        return (sign << 31) | POS_INF
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (mantissa & 0x7FFFFF)


def _reference_value(a):
    # independent decoding, subnormals read as zero
    exponent = (a >> 23) & 0xFF
    if exponent == 0xFF:
        if a & 0x7FFFFF:
            return None
        return float("-inf") if a >> 31 else float("inf")
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((a & 0x7FFFFF) + (1 << 23), 1 << 23) * Fraction(2) ** (exponent - 127)
    return -magnitude if a >> 31 else magnitude


def _special_values():
    values = [0x00000000, 0x80000000, POS_INF, NEG_INF, NAN, 0xFFC00000,
              0x7F800001, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000,
              0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF, ONE, 0xBF800000,
              0x3F800001, 0x3F7FFFFF, 0x33800000, 0x33800001, 0x34000000,
              0x3F000000, 0x40000000, 0x1F800000, 0x20000000, 0x5F800000,
              0x60000000, 0x00FFFFFF, 0x7E800000, 0x01000000]
    return values


def _check_pair(name, got, want, inputs, failures):
    if got != want:
        failures.append("%s(%s) = %08x, expected %08x"
                        % (name, ", ".join("%08x" % v for v in inputs), got, want))


def _expected_binary(name, a, b):
    # exact reference from fractions and the specification's rules
    x, y = _reference_value(a), _reference_value(b)
    if x is None or y is None:
        return 0x7FC00000
    sign_a, sign_b = a >> 31, b >> 31
    if name == "fadd":
        if isinstance(x, float) or isinstance(y, float):
            if isinstance(x, float) and isinstance(y, float) and x != y:
                return 0x7FC00000
            infinite = x if isinstance(x, float) else y
            return NEG_INF if infinite < 0 else POS_INF
        exact = x + y
        if exact == 0:
            if x == 0 and y == 0:
                return (a & b) & SIGN
            return 0
        return _reference_round(exact)
    if isinstance(x, float) or isinstance(y, float):
        if x == 0 or y == 0:
            return 0x7FC00000
        return POS_INF | ((sign_a ^ sign_b) << 31)
    exact = x * y
    if exact == 0:
        return (sign_a ^ sign_b) << 31
    return _reference_round(exact)


def self_check(samples=20000, seed=1, verbose=True):
    import numpy as np
    rng = np.random.default_rng(seed)
    failures = []

    # ordinary values against numpy float32
    exponents = rng.integers(97, 158, size=(samples, 2))
    fractions = rng.integers(0, 1 << 23, size=(samples, 2))
    signs = rng.integers(0, 2, size=(samples, 2))
    words = (signs << 31) | (exponents << 23) | fractions
    near = rng.integers(0, samples, size=samples // 4)
    words[near, 1] = (words[near, 0] ^ (1 << 31)) + rng.integers(-3, 4, size=near.size)
    words = words.astype(np.uint32)
    a32 = words[:, 0].view(np.float32)
    b32 = words[:, 1].view(np.float32)
    with np.errstate(all="ignore"):
        sums = (a32 + b32).view(np.uint32)
        products = (a32 * b32).view(np.uint32)
        differences = (a32 - b32).view(np.uint32)
        reciprocals = (np.float32(1.0) / a32).view(np.uint32)
    for index in range(samples):
        a, b = int(words[index, 0]), int(words[index, 1])
        for name, function, want in (("fadd", fadd, int(sums[index])),
                                     ("fmul", fmul, int(products[index])),
                                     ("frecip", lambda x, y: frecip(x), int(reciprocals[index]))):
            if (want & 0x7F800000) == 0 and want & 0x7FFFFF:
                continue
            _check_pair(name, function(a, b), want, (a, b), failures)
        want = int(differences[index])
        if (want & 0x7F800000) or not want & 0x7FFFFF:
            _check_pair("fsub", fsub(a, b), want, (a, b), failures)

    # special cases against the exact reference
    specials = _special_values()
    for a in specials:
        for b in specials:
            _check_pair("fadd", fadd(a, b), _expected_binary("fadd", a, b), (a, b), failures)
            _check_pair("fmul", fmul(a, b), _expected_binary("fmul", a, b), (a, b), failures)
            x, y = _reference_value(a), _reference_value(b)
            ordered = x is not None and y is not None
            if fge(a, b) != (ordered and x >= y) or flt(a, b) != (ordered and x < y):
                failures.append("compare(%08x, %08x)" % (a, b))

    # ties, underflow at the 2**-126 boundary and overflow
    tie_cases = [
        (ONE, 0x33800000, ONE),
        (0x3F800001, 0x33800000, 0x3F800002),
        (0x3F800001, 0xB3800000, 0x3F800000),
        (0x00800000, 0x80800000, 0x00000000),
        (0x00800001, 0x80800000, 0x00000000),
        (0x01000001, 0x80800000, 0x00800002),
        (0x7F7FFFFF, 0x73000000, POS_INF),
        (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    ]
    for a, b, want in tie_cases:
        _check_pair("fadd", fadd(a, b), want, (a, b), failures)
    product_cases = [
        (0x1F800000, 0x1F800000, 0x00000000),
        (0x20000000, 0x20000000, 0x00800000),
        (0x1FFFFFFF, 0x20000000, 0x00000000),
        (0x3F7FFFFF, 0x00800000, 0x00000000),
        (0x3F7FFFFE, 0x00800001, 0x00800000),
        (0x3FFFFFFF, 0x3FFFFFFF, 0x407FFFFE),
        (0x5F800000, 0x60000000, POS_INF),
        (0xDF800000, 0x60000000, NEG_INF),
    ]
    for a, b, want in product_cases:
        _check_pair("fmul", fmul(a, b), want, (a, b), failures)
    for a, want in ((0x00000000, POS_INF), (0x80000000, NEG_INF), (0x00000001, POS_INF),
                    (POS_INF, 0x00000000), (NEG_INF, 0x80000000), (0xFFC00001, 0x7FC00000),
                    (0x7F000000, 0x00000000), (0x7EFFFFFF, 0x00000000),
                    (0x7E800000, 0x00800000), (ONE, ONE), (0x40000000, 0x3F000000)):
        _check_pair("frecip", frecip(a), want, (a,), failures)

    # reciprocals checked with exact fractions on random inputs
    for index in range(samples // 4):
        a = int(words[index, 0])
        r = frecip(a)
        x = _reference_value(a)
        exact = 1 / x
        neighbours = [r - 1, r, r + 1]
        errors = [abs(_reference_value(n) - exact) for n in neighbours
                  if is_finite(n) and (n & 0x7F800000)]
        got = _reference_value(r)
        if abs(got * x - 1) > Fraction(1, 1 << 24) or abs(got - exact) != min(errors):
            failures.append("frecip(%08x) = %08x not nearest" % (a, r))
        elif abs(got - exact) == abs(_reference_value(r ^ 1) - exact) and r & 1:
            failures.append("frecip(%08x) = %08x tie not even" % (a, r))

    # integer conversion
    integers = [int(v) for v in rng.integers(-(1 << 50), 1 << 50, size=samples // 4)]
    integers += [0, 1, -1, (1 << 24) + 1, (1 << 25) + 3, -(1 << 24) - 1, (1 << 50) - 1, -(1 << 50)]
    for n in integers:
        for e in (0, 23, 38, 160, 170):
            want = _reference_round(Fraction(n, 1 << e)) if n else 0
            _check_pair("fconv", fconv(n, e), want, (n & 0xFFFFFFFFFFFFFF, e), failures)

    # 16-bit rounding
    for a, want in ((0x3F000000, 1), (0xBF000000, 0), (0x3FC00000, 2), (0xBFC00000, -1),
                    (0x40200000, 3), (0x3EFFFFFF, 0), (0x47000000, 32767), (0xC7000000, -32768),
                    (0xC7000080, -32768), (POS_INF, 32767), (NEG_INF, -32768), (NAN, 0),
                    (0x00000001, 0), (0x80000001, 0), (0x46FFFE00, 32767), (0xC2F70000, -123)):
        got = qround(a)
        if got != want:
            failures.append("qround(%08x) = %d, expected %d" % (a, got, want))
    for a in (int(v) for v in words[:samples // 4, 0]):
        x = _reference_value(a)
        want = max(-32768, min(32767, (x + Fraction(1, 2)).__floor__()))
        if qround(a) != want:
            failures.append("qround(%08x)" % a)

    if verbose:
        for line in failures[:20]:
            print(line)
        print("fp32 self-check: %d failures" % len(failures))
    return failures


if __name__ == "__main__":
    import sys
    sys.exit(1 if self_check() else 0)
