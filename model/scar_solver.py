# Usage: solve_channel(sums44, ridge_bits) -> (coefs, fault); fp_mul, fp_sub, fp_add, fp_recip and int_to_fp
# take and return raw FP32 bit patterns, solve_trace() lists every operation of one channel in solver order.
# NaN results are 0x7FC00000 and only matter through the fault rules.

import struct

# FP32 CONSTANTS
SIGN = 0x80000000
POSITIVE_INFINITY = 0x7F800000
QUIET_NAN = 0x7FC00000
ONE = 0x3F800000
SUM_BITS = 56
ENTRIES = 44
NEIGHBOURS = 8

PAIRS = [(i, j) for i in range(NEIGHBOURS) for j in range(i, NEIGHBOURS)]


def pair_entry(i, j):
    if i > j:
        i, j = j, i
    return PAIRS.index((i, j))


# ENCODING
def fp_is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x007FFFFF) != 0


def fp_is_finite(a):
    return (a & 0x7F800000) != 0x7F800000


def fp_is_positive(a):
    return (a & SIGN) == 0 and (a & 0x7F800000) != 0 and fp_is_finite(a)


def decode(a):
    # Returns (sign, mantissa, exponent) with value = mantissa * 2**exponent; subnormals read as zero.
    sign = (a >> 31) & 1
    field = (a >> 23) & 0xFF
    fraction = a & 0x007FFFFF
    if field == 0:
        return sign, 0, 0
    return sign, fraction | 0x00800000, field - 150


def round_to_fp(sign, magnitude, exponent, sticky=False):
    # Rounds sign * (magnitude + sticky fraction) * 2**exponent to nearest even with 24 significant bits
    # and an unbounded exponent; a rounded result below 2**-126 is then flushed to zero of the same sign.
    if magnitude == 0 and not sticky:
        return sign << 31
    width = magnitude.bit_length()
    if width < 26:
        magnitude <<= 26 - width
        exponent -= 26 - width
        width = 26
    shift = width - 24
    mantissa = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (sticky or (mantissa & 1))):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        shift += 1
    field = exponent + shift + 150
    if field >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    if field <= 0:
        return sign << 31
    return (sign << 31) | (field << 23) | (mantissa & 0x007FFFFF)


def int_to_fp(value):
    value = sign_extend(value, SUM_BITS)
    if value < 0:
        return round_to_fp(1, -value, 0)
    return round_to_fp(0, value, 0)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fp_from_float(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def fp_to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]


# OPERATIONS
def fp_mul(a, b):
    if fp_is_nan(a) or fp_is_nan(b):
        return QUIET_NAN
    sign_a, mantissa_a, exponent_a = decode(a)
    sign_b, mantissa_b, exponent_b = decode(b)
    sign = sign_a ^ sign_b
    infinite_a = not fp_is_finite(a)
    infinite_b = not fp_is_finite(b)
    if infinite_a or infinite_b:
        if (infinite_a and mantissa_b == 0 and not infinite_b) or (infinite_b and mantissa_a == 0 and not infinite_a):
            return QUIET_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if mantissa_a == 0 or mantissa_b == 0:
        return sign << 31
    return round_to_fp(sign, mantissa_a * mantissa_b, exponent_a + exponent_b)


def fp_add(a, b):
    if fp_is_nan(a) or fp_is_nan(b):
        return QUIET_NAN
    sign_a, mantissa_a, exponent_a = decode(a)
    sign_b, mantissa_b, exponent_b = decode(b)
    infinite_a = not fp_is_finite(a)
    infinite_b = not fp_is_finite(b)
    if infinite_a and infinite_b:
        if sign_a != sign_b:
            return QUIET_NAN
        return a
    if infinite_a:
        return a
    if infinite_b:
        return b
    if mantissa_a == 0 and mantissa_b == 0:
        return (sign_a & sign_b) << 31
    if mantissa_a == 0:
        return b
    if mantissa_b == 0:
        return a
    base = min(exponent_a, exponent_b)
    total = (-1) ** sign_a * (mantissa_a << (exponent_a - base)) + (-1) ** sign_b * (mantissa_b << (exponent_b - base))
    if total == 0:
        return 0
    if total < 0:
        return round_to_fp(1, -total, base)
    return round_to_fp(0, total, base)


def fp_sub(a, b):
    return fp_add(a, b ^ SIGN)


def fp_recip(a):
    if fp_is_nan(a):
        return QUIET_NAN
    sign, mantissa, exponent = decode(a)
    if not fp_is_finite(a):
        return sign << 31
    if mantissa == 0:
        return (sign << 31) | POSITIVE_INFINITY
    quotient, remainder = divmod(1 << 50, mantissa)
    return round_to_fp(sign, quotient, -50 - exponent, remainder != 0)


def fp_to_q312(a):
    sign, mantissa, exponent = decode(a)
    exponent += 12
    if exponent >= 0:
        magnitude = mantissa << exponent
    else:
        magnitude = mantissa >> -exponent
        remainder = mantissa & ((1 << -exponent) - 1)
        half = 1 << (-exponent - 1)
        if remainder > half or (remainder == half and (magnitude & 1)):
            magnitude += 1
    value = -magnitude if sign else magnitude
    return max(-32768, min(32767, value))


# SOLVER
def solve_trace(sums44, ridge_bits):
    # Returns (coefs, fault, operations); each operation is (name, a, b, result) in solver order.
    operations = []

    def op(name, function, a, b=None):
        result = function(a) if b is None else function(a, b)
        operations.append((name, a, b, result))
        return result

    assert len(sums44) == ENTRIES
    sums = [sign_extend(s, SUM_BITS) for s in sums44]
    converted = [op("convert", int_to_fp, s) for s in sums]

    # Matrix set-up
    matrix = [[0] * NEIGHBOURS for _ in range(NEIGHBOURS)]
    for g, (i, j) in enumerate(PAIRS):
        if i == j:
            if sums[g] == 0:
                matrix[j][j] = ONE
            else:
                matrix[j][j] = op("add", fp_add, converted[g], ridge_bits)
        else:
            matrix[j][i] = converted[g]

    # Factorisation
    lower = [[0] * NEIGHBOURS for _ in range(NEIGHBOURS)]
    reciprocal = [0] * NEIGHBOURS
    fault = False
    for j in range(NEIGHBOURS):
        diagonal = matrix[j][j]
        if not fp_is_positive(diagonal):
            fault = True
            break
        reciprocal[j] = op("recip", fp_recip, diagonal)
        for i in range(j + 1, NEIGHBOURS):
            lower[i][j] = op("mul", fp_mul, matrix[i][j], reciprocal[j])
        for i in range(j + 1, NEIGHBOURS):
            for k in range(j + 1, i + 1):
                product = op("mul", fp_mul, lower[i][j], matrix[k][j])
                matrix[i][k] = op("sub", fp_sub, matrix[i][k], product)

    if fault:
        return [0] * NEIGHBOURS, True, operations

    # Forward substitution
    z = converted[36:44]
    for j in range(NEIGHBOURS):
        for i in range(j + 1, NEIGHBOURS):
            product = op("mul", fp_mul, lower[i][j], z[j])
            z[i] = op("sub", fp_sub, z[i], product)

    # Scaling
    w = [op("mul", fp_mul, z[j], reciprocal[j]) for j in range(NEIGHBOURS)]

    # Back substitution
    for j in range(NEIGHBOURS - 1, -1, -1):
        for i in range(j):
            product = op("mul", fp_mul, lower[j][i], w[j])
            w[i] = op("sub", fp_sub, w[i], product)

    if not all(fp_is_finite(value) for value in w):
        return [0] * NEIGHBOURS, True, operations
    return [fp_to_q312(value) for value in w], False, operations


def solve_channel(sums44, ridge_bits):
    coefs, fault, _ = solve_trace(sums44, ridge_bits)
    return coefs, fault


# SUBTRACTION
def subtract_sample(y, neighbours, coefs):
    accumulator = sum(c * x for c, x in zip(coefs, neighbours))
    correction = (accumulator + 2048) >> 12
    return max(-32768, min(32767, y - correction))
