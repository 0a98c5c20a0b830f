import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import scar_solver as model  # noqa: E402

SUM_LIMIT = 1 << 55
MASK56 = (1 << 56) - 1
PAIRS = model.PAIRS


# SUMS FROM SAMPLES
def sums_from_samples(rows, present, shift, repeat):
    # rows: list of (y, x1..x8); every product is shifted by the frame exponent and the window repeated.
    sums = [0] * 44
    for frame, (y, xs) in enumerate(rows):
        xs = [x if present[i] else 0 for i, x in enumerate(xs)]
        weight = 1 << shift[frame % len(shift)]
        for g, (i, j) in enumerate(PAIRS):
            sums[g] += xs[i] * xs[j] * weight
        for i in range(8):
            sums[36 + i] += xs[i] * y * weight
    return [s * repeat for s in sums]


def regression_channel(rng, amplitude, frames, repeat):
    present = [rng.random() < 0.8 for _ in range(8)]
    if rng.random() < 0.2:
        present = [rng.random() < 0.4 for _ in range(8)]
    weights = [rng.uniform(-1.5, 1.5) for _ in range(8)]
    rows = []
    for _ in range(frames):
        common = rng.randint(-amplitude, amplitude)
        xs = [max(-32768, min(32767, common + rng.randint(-amplitude // 8, amplitude // 8))) for _ in range(8)]
        y = sum(w * x for w, x in zip(weights, xs)) + rng.randint(-amplitude // 16, amplitude // 16)
        rows.append((max(-32768, min(32767, int(y))), xs))
    shift = [rng.randint(0, 7) for _ in range(rng.randint(1, 8))]
    return sums_from_samples(rows, present, shift, repeat)


def clip(sums):
    return [max(-SUM_LIMIT, min(SUM_LIMIT - 1, s)) for s in sums]


# CHANNEL KINDS
def random_channel(rng):
    kind = rng.random()
    if kind < 0.45:
        return regression_channel(rng, rng.choice([30, 300, 3000, 32767]), rng.randint(2, 40), rng.randint(1, 64))
    if kind < 0.55:
        # near the sum limit
        sums = regression_channel(rng, 32767, rng.randint(8, 40), 1)
        top = max(abs(s) for s in sums) or 1
        scale = (SUM_LIMIT - 1) // top
        return clip([s * scale for s in sums])
    if kind < 0.7:
        # symmetric positive matrix of small rank, often singular
        rank = rng.randint(1, 3)
        vectors = [[rng.randint(-1000, 1000) for _ in range(9)] for _ in range(rank)]
        rows = [(v[8], v[:8]) for v in vectors]
        return sums_from_samples(rows, [True] * 8, [0], rng.choice([1, 1 << 20]))
    if kind < 0.85:
        # raw 56-bit patterns, not a Gram matrix
        return [rng.randrange(-SUM_LIMIT, SUM_LIMIT) >> rng.randint(0, 55) for _ in range(44)]
    # sparse values
    sums = [0] * 44
    for _ in range(rng.randint(1, 12)):
        sums[rng.randrange(44)] = rng.choice([1, -1, 2, 3, SUM_LIMIT - 1, -SUM_LIMIT, 1 << 24, (1 << 24) + 1,
                                              (1 << 25) + 3, rng.randrange(-SUM_LIMIT, SUM_LIMIT)])
    return sums


def directed_channels():
    channels = []
    channels.append([0] * 44)
    one = [0] * 44
    one[0] = 1000
    one[36] = 3000
    channels.append(one)
    full = [0] * 44
    for g, (i, j) in enumerate(PAIRS):
        full[g] = SUM_LIMIT - 1 if i == j else -(SUM_LIMIT // 2)
    for i in range(8):
        full[36 + i] = -SUM_LIMIT
    channels.append(full)
    negative = [0] * 44
    negative[0] = -5
    negative[36] = 7
    channels.append(negative)
    odd = [0] * 44
    odd[1] = 12345
    odd[8] = 99
    odd[37] = -77
    channels.append(odd)
    large = [0] * 44
    large[0] = 1
    large[36] = SUM_LIMIT - 1
    channels.append(large)
    saturate = [0] * 44
    for j in range(8):
        saturate[PAIRS.index((j, j))] = 4096
        saturate[36 + j] = 4096 * (9 if j % 2 else -9)
    channels.append(saturate)
    return channels


# RECORDS
REFIT_RIDGE = 0x3F000000
RIDGES = [0x3F800000, 0x00800000, 0x4B000000, 0x3A83126F, 0x7F000000]


def record(sums, ridge):
    coefs, fault = model.solve_channel([s & MASK56 for s in sums], ridge)
    text = "%x" % (1 if fault else 0)
    text += "".join("%04x" % (c & 0xFFFF) for c in reversed(coefs))
    text += "".join("%014x" % (s & MASK56) for s in reversed(sums))
    text += "%08x" % ridge
    return text, fault


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/solver/lane_vectors.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1200)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    lines = []
    faults = 0
    # a refit of ordinary channels first, for the throughput figure
    for _ in range(128):
        sums = regression_channel(rng, rng.choice([300, 3000, 32767]), rng.randint(8, 64), rng.randint(1, 32))
        text, fault = record(sums, REFIT_RIDGE)
        lines.append(text)
        faults += fault
    for ridge in RIDGES:
        group = directed_channels() + [random_channel(rng) for _ in range(arguments.count // len(RIDGES))]
        for sums in group:
            text, fault = record(sums, ridge)
            lines.append(text)
            faults += fault
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d channels, %d faults, written to %s" % (len(lines), faults, arguments.out))


if __name__ == "__main__":
    main()
