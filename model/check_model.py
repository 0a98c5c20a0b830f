import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scar_model import ScarModel, neighbour_sites, run
from scar_solver import (ONE, PAIRS, fp_add, fp_from_float, fp_mul, fp_recip, fp_sub, fp_to_float, fp_to_q312,
                         int_to_fp, solve_channel, solve_trace, subtract_sample)

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


# EXACT REFERENCE
def exact_value(bits):
    sign = -1 if bits >> 31 else 1
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0:
        return Fraction(0)
    return sign * Fraction(fraction | 0x800000) * Fraction(2) ** (field - 150)


def exact_round(value):
    # Nearest-even FP32 of a rational by search over the two neighbouring candidates, flushing below 2**-126.
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    unit = Fraction(2) ** (exponent - 23)
    lower = (magnitude / unit).numerator // (magnitude / unit).denominator
    remainder = magnitude - lower * unit
    if remainder * 2 > unit or (remainder * 2 == unit and lower % 2 == 1):
        lower += 1
    rounded = lower * unit
    if rounded < Fraction(2) ** -126:
        return sign << 31
    if rounded >= Fraction(2) ** 128:
        return (sign << 31) | 0x7F800000
    return fp_from_float(float(-rounded if sign else rounded))


# CONVERSION
def check_conversion():
    chosen = [0, 1, -1, 255, 2 ** 24 + 1, 2 ** 24 + 3, -(2 ** 24 + 1), 2 ** 53 + 1, 2 ** 54 + 2 ** 30 + 1,
              -(2 ** 54 + 2 ** 30 + 1), 2 ** 55 - 1, -(2 ** 55), 3 * 2 ** 40 + 2 ** 16]
    for value in chosen:
        check(f"int_to_fp({value})", int_to_fp(value) == exact_round(Fraction(value)),
              f"{int_to_fp(value):08x} != {exact_round(Fraction(value)):08x}")
    # Rounding through a double is wrong for this value, so the conversion must stay exact.
    check("int_to_fp no double rounding", int_to_fp(2 ** 54 + 2 ** 30 + 1) == 0x5A800001)
    check("int_to_fp wraps 56 bits", int_to_fp(2 ** 56 - 1) == 0xBF800000)
    rng = np.random.default_rng(7)
    for _ in range(2000):
        value = int(rng.integers(-2 ** 55, 2 ** 55)) >> int(rng.integers(0, 50))
        check(f"int_to_fp random {value}", int_to_fp(value) == exact_round(Fraction(value)))


# FLUSH AND ROUNDING
def check_operations():
    tiny = 0x00800000
    check("subnormal product flushed", fp_mul(tiny, 0x3F000000) == 0)
    check("negative subnormal product flushed", fp_mul(tiny, 0xBF000000) == 0x80000000)
    check("product just below 2**-126 flushed", fp_mul(0x3F7FFFFF, tiny) == 0)
    check("subnormal difference flushed", fp_sub(0x00A00000, tiny) == 0)
    check("subnormal input is zero", fp_add(0x00000001, ONE) == ONE)
    check("subnormal input times large", fp_mul(0x00400000, 0x7E800000) == 0)
    check("equal difference is +0", fp_sub(ONE, ONE) == 0)
    check("overflow to infinity", fp_mul(0x7F000000, 0x40000000) == 0x7F800000)
    check("reciprocal of infinity", fp_recip(0x7F800000) == 0)
    check("reciprocal of zero", fp_recip(0) == 0x7F800000)
    check("reciprocal of three", fp_recip(0x40400000) == 0x3EAAAAAB)
    check("reciprocal of 2**126 is normal", fp_recip(0x7E800000) == 0x00800000)
    check("reciprocal of 2**127 flushed", fp_recip(0x7F000000) == 0)

    rng = np.random.default_rng(11)
    for _ in range(3000):
        a = (int(rng.integers(0, 2)) << 31) | (int(rng.integers(1, 255)) << 23) | int(rng.integers(0, 1 << 23))
        near = ((a >> 23) & 0xFF) + int(rng.integers(-30, 31))
        b = (int(rng.integers(0, 2)) << 31) | (min(254, max(1, near)) << 23) | int(rng.integers(0, 1 << 23))
        va, vb = exact_value(a), exact_value(b)
        check(f"mul {a:08x} {b:08x}", fp_mul(a, b) == exact_round(va * vb))
        check(f"add {a:08x} {b:08x}", fp_add(a, b) == exact_round(va + vb))
        check(f"sub {a:08x} {b:08x}", fp_sub(a, b) == exact_round(va - vb))
        check(f"recip {a:08x}", fp_recip(a) == exact_round(1 / va))

    # NumPy float32 agrees wherever its result is normal
    for _ in range(3000):
        a = int(rng.integers(0x00800000, 0x7F000000)) | (int(rng.integers(0, 2)) << 31)
        b = int(rng.integers(0x00800000, 0x7F000000)) | (int(rng.integers(0, 2)) << 31)
        fa = np.uint32(a).view(np.float32)
        fb = np.uint32(b).view(np.float32)
        with np.errstate(all="ignore"):
            for name, ours, theirs in (("mul", fp_mul(a, b), fa * fb), ("sub", fp_sub(a, b), fa - fb)):
                bits = int(np.float32(theirs).view(np.uint32))
                if (bits & 0x7F800000) != 0:
                    check(f"numpy {name} {a:08x} {b:08x}", ours == bits)

    check("q312 tie to even", fp_to_q312(fp_from_float(0.5 / 4096)) == 0)
    check("q312 tie to even odd", fp_to_q312(fp_from_float(1.5 / 4096)) == 2)
    check("q312 negative", fp_to_q312(fp_from_float(-1.25)) == -5120)
    check("q312 saturates high", fp_to_q312(fp_from_float(8.0)) == 32767)
    check("q312 saturates low", fp_to_q312(fp_from_float(-9.0)) == -32768)
    check("subtract rounding", subtract_sample(100, [4096] + [0] * 7, [2048] + [0] * 7) == -1948)
    check("subtract half up", subtract_sample(0, [1] + [0] * 7, [2048] + [0] * 7) == -1)
    check("subtract saturates", subtract_sample(-32768, [32767] + [0] * 7, [4096] + [0] * 7) == -32768)


# SOLVER AGAINST FLOAT64
def sums_from(samples, y, shift=0):
    gram = samples.T @ samples
    cross = samples.T @ y
    return [int(gram[i, j]) << shift for i, j in PAIRS] + [int(v) << shift for v in cross]


def check_solver():
    rng = np.random.default_rng(13)
    ties = 0
    for trial in range(300):
        rows = int(rng.integers(24, 64))
        samples = rng.integers(-6000, 6000, size=(rows, 8)).astype(np.int64)
        unused = set()
        if trial % 4 == 1:
            unused = set(rng.choice(8, size=int(rng.integers(1, 4)), replace=False).tolist())
            samples[:, sorted(unused)] = 0
        weights = rng.uniform(-1.5, 1.5, 8)
        y = np.clip(np.round(samples @ weights + rng.normal(0, 40, rows)), -32768, 32767).astype(np.int64)
        shift = int(rng.integers(0, 8))
        ridge = float(2.0 ** int(rng.integers(-4, 12)))
        sums = sums_from(samples, y, shift)
        coefs, fault = solve_channel(sums, fp_from_float(ridge))

        gram = (samples.T @ samples).astype(np.float64) * 2 ** shift + ridge * np.eye(8)
        cross = (samples.T @ y).astype(np.float64) * 2 ** shift
        for j in unused:
            gram[j, :] = 0
            gram[:, j] = 0
            gram[j, j] = 1.0
        reference = np.linalg.solve(gram, cross) * 4096
        check(f"solver no fault {trial}", not fault)
        for i in range(8):
            if i in unused:
                check(f"unused coefficient {trial}.{i}", coefs[i] == 0)
                continue
            error = abs(coefs[i] - reference[i])
            near_tie = abs(abs(reference[i] - np.floor(reference[i])) - 0.5) < 0.05
            ties += near_tie
            check(f"solver coefficient {trial}.{i}", error < 0.5 or (near_tie and error < 0.55),
                  f"{coefs[i]} vs {reference[i]:.4f}")

    # Fault: two equal neighbours whose diagonal sum is a power of two
    samples = np.zeros((4, 8), dtype=np.int64)
    samples[1, 0] = samples[1, 1] = 256
    coefs, fault = solve_channel(sums_from(samples, np.array([0, 100, 0, 0])), fp_from_float(2.0 ** -20))
    check("fault on zero pivot", fault and coefs == [0] * 8, f"{coefs} {fault}")

    # Every neighbour unused
    coefs, fault = solve_channel([0] * 44, ONE)
    check("all unused", coefs == [0] * 8 and not fault)

    # Saturation
    samples = rng.integers(-3000, 3000, size=(32, 8)).astype(np.int64)
    y = np.clip(samples[:, 0] * 12, -32768, 32767)
    coefs, fault = solve_channel(sums_from(samples, y), ONE)
    check("saturated coefficient", coefs[0] == 32767 and not fault, f"{coefs}")

    # Trace order: one reciprocal per pivot and the operation count of the stated order
    samples = rng.integers(-3000, 3000, size=(32, 8)).astype(np.int64)
    _, _, operations = solve_trace(sums_from(samples, samples[:, 3]), ONE)
    names = [operation[0] for operation in operations]
    check("trace reciprocals", names.count("recip") == 8)
    check("trace conversions", names.count("convert") == 44)
    check("trace multiplies", names.count("mul") == 28 + 84 + 28 + 8 + 28, f"{names.count('mul')}")
    check("trace subtractions", names.count("sub") == 84 + 28 + 28, f"{names.count('sub')}")
    return ties


# FRAME MODEL
def check_frame_model():
    rng = np.random.default_rng(17)
    setup = [(0x010, fp_from_float(64.0)), (0x014, 2), (0x100, 0x8 | 2), (0x104, 0x8 | 0)]
    for channel in range(128):
        setup.append((0x200 + 4 * channel, 0x80 | channel))
        setup.append((0x400 + 4 * channel, 0x80 | channel))
    setup.append((0x000, 1))
    frames = rng.integers(-2000, 2000, size=(6, 128)).astype(np.int64)
    markers = [(1, 0), (0, 1), (0, 0), (0, 0), (0, 0), (0, 0)]
    model = run(setup, frames, markers, [True] * 6, {1: 4})

    # Gram sums of channel 21 from its own neighbours
    sites = neighbour_sites(21)
    vectors = np.array([[0 if s is None else frames[f, s] for s in sites] for f in range(2)])
    own = frames[:2, 21]
    expected = sums_from(vectors[:1], own[:1], 2)
    expected = [a + b for a, b in zip(expected, sums_from(vectors[1:], own[1:], 0))]
    check("gram sums", [int(v) for v in model.banks[21]] == expected)
    check("corner unused", (model.refits[0].coefs[0][:4] == 0).all() and (model.refits[0].coefs[0][5] == 0))
    check("bypass before activation", all(np.array_equal(model.frames[f]["output"], frames[f]) for f in range(4)))
    check("set active at frame 4", model.frames[4]["epoch"] == 1 and model.frames[3]["epoch"] == 0)
    check("coef view", model.read(0x800 + 4 * 84) & 0xFFFF == int(model.refits[0].coefs[21][0]) & 0xFFFF)
    check("status after refit", model.read(0x004) & 0xFFF == 0x001 | (1 << 8) | (1 << 10))

    # Clearing ENABLE drops the sets and the refit of an open train
    model = run(setup, frames, markers, [True] * 6, {}, writes={1: [(0x000, 0)], 2: [(0x000, 1)]})
    check("disable discards train", not model.refits and all(
        np.array_equal(model.frames[f]["output"], frames[f]) for f in range(6)))

    # Clearing ENABLE after a refit has finished, before its set is active, cancels the activation
    model = run(setup, frames[:2], markers[:2], [True] * 2, {})
    model.finish_refit()
    before = model.read(0x004)
    model.write(0x000, 0)
    model.write(0x000, 1)
    for number in range(2, 4):
        model.process(model.receive(frames[number], 0, 0, True), lambda refit: True)
    after = model.read(0x004)
    check("disable cancels activation", after & 0x700 == before & 0x100, f"STATUS {before:#x} then {after:#x}")

    # A RIDGE write during a refit is left to the next refit
    large = fp_from_float(2.0 ** 40)
    model = run(setup, frames, markers, [True] * 6, {1: 4}, writes={2: [(0x010, large)]})
    reference = solve_channel([int(v) for v in model.banks[21]], fp_from_float(64.0))[0]
    check("ridge of the refit start", model.ridge == large and list(model.refits[0].coefs[21]) == list(reference))

    probe = ScarModel()
    check("ridge zero refused", not probe.write(0x010, 0))
    check("ridge subnormal refused", not probe.write(0x010, 0x00000010))
    check("ridge negative refused", not probe.write(0x010, 0xBF800000))
    check("ridge NaN refused", not probe.write(0x010, 0x7FC00000))
    check("window zero refused", not probe.write(0x014, 0))
    probe.write(0x000, 1)
    check("table refused while enabled", not probe.write(0x200, 0x80))


def main():
    check_conversion()
    check_operations()
    ties = check_solver()
    check_frame_model()
    print(f"solver coefficients near a rounding tie: {ties}")
    print(f"check_model: {results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
