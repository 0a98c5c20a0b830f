import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scar_model
from scar_model import (C2S_BASE, CHANNELS, COLUMNS, CTRL, EXP_BASE, IRQ_ENABLE, RIDGE, S2C_BASE, WINDOW_LEN,
                        frame_to_beats, run)
from scar_solver import fp_from_float

FRAME_PERIOD = 4267
PROCESSING = 1024
START_DELAY = 4
WAIT_DELAY = 4
SUM_READ_CYCLES = 44 * CHANNELS
TIMING_MARGIN = 16
# RIDGE written by the bench in the ridge case while its first refit runs (2^40)
RIDGE_WRITTEN = 0x53800000


# SCHEDULE
def processing_starts(times, kept, spread):
    # Start cycles of kept frames when each chained start takes `spread` cycles after the previous end.
    starts = {}
    previous_end = None
    for number, time in enumerate(times):
        if not kept[number]:
            continue
        start = time + START_DELAY
        if previous_end is not None:
            start = max(start, previous_end + spread)
        starts[number] = start
        previous_end = start + PROCESSING
    return starts


def kept_frames(times):
    # A frame is dropped when a completed frame still waits for the read side at its last beat.
    kept = []
    for number, time in enumerate(times):
        decisions = set()
        for spread in (0, WAIT_DELAY):
            starts = processing_starts(times[:number], kept, spread)
            waiting = [start for start in starts.values() if start > time]
            decisions.add(not waiting)
            for start in starts.values():
                if abs(start - time) < TIMING_MARGIN:
                    raise ValueError(f"frame {number} completes {start - time} cycles from a processing start")
        if len(decisions) != 1:
            raise ValueError(f"frame {number} is kept or dropped depending on the wait delay")
        kept.append(decisions.pop())
    return kept


def activation_candidates(times, kept, closing, gap):
    # Frames whose processing start can be the first after the refit of the train closed by `closing` finishes.
    early = processing_starts(times, kept, 0)
    late = processing_starts(times, kept, WAIT_DELAY)
    last_kept = max(number for number in early if number <= closing)
    earliest = early[last_kept] + PROCESSING + SUM_READ_CYCLES
    latest = late[last_kept] - START_DELAY + gap
    candidates = []
    for number in sorted(early):
        if number <= last_kept or late[number] <= earliest:
            continue
        candidates.append(number)
        if early[number] >= latest + START_DELAY:
            return candidates
    candidates.append(len(times))
    return candidates


def outcomes(case, lanes):
    gap = 51600 // lanes
    times = np.cumsum(case["timing"]).tolist()
    kept = case.get("kept") or kept_frames(times)
    leaves = []

    def explore(activation):
        model = run(case["setup"], case["frames"], case["markers"], kept, activation, lanes, case.get("writes"))
        open_refits = [refit for refit in model.refits if refit.number not in activation]
        if not open_refits:
            leaves.append((activation, model))
            return
        refit = open_refits[0]
        closing = refit.train.closing_frame
        if closing is None:
            closing = max(number for number, frame in enumerate(model.frames)
                          if frame["train"] is refit.train)
        for candidate in activation_candidates(times, kept, closing, gap):
            explore({**activation, refit.number: candidate})

    explore({})
    return kept, leaves


# OUTPUT FILES
def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def write_case(directory, name, case, lanes):
    kept, leaves = outcomes(case, lanes)
    frames = case["frames"]
    count = len(frames)
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)

    refits = {}
    for _, model in leaves:
        for refit in model.refits:
            if refit.number in refits:
                assert np.array_equal(refits[refit.number].coefs, refit.coefs), "refit differs between outcomes"
            else:
                refits[refit.number] = refit
    highest = max(refits, default=0)

    low = [None] * count
    high = [None] * count
    for _, model in leaves:
        for frame in model.frames:
            if frame["kept"]:
                number = frame["number"]
                low[number] = frame["epoch"] if low[number] is None else min(low[number], frame["epoch"])
                high[number] = frame["epoch"] if high[number] is None else max(high[number], frame["epoch"])

    # Expected beats under every set
    probe = scar_model.ScarModel(lanes)
    for address, data in case["setup"]:
        probe.write(address, data)
    for epoch in range(highest + 1):
        coefs = refits[epoch].coefs if epoch else np.zeros((CHANNELS, 8), dtype=np.int64)
        beats = []
        for number in range(count):
            if not kept[number]:
                continue
            vectors = probe.gather(np.asarray(frames[number], dtype=np.int64))
            correction = (np.sum(coefs * vectors[:, 1:], axis=1) + 2048) >> 12
            beats += frame_to_beats(np.clip(vectors[:, 0] - correction, -32768, 32767))
        write_hex(os.path.join(path, f"expect_{epoch}.hex"), beats, 32)
        if epoch:
            probe.sets[0] = coefs
            probe.set_valid = [True, False]
            probe.active_set = 0
            write_hex(os.path.join(path, f"coef_{epoch}.hex"), probe.coef_view(), 8)

    # Sensitivity of the bench's checks: refits whose coefficients differ in every channel, and frames whose
    # every channel the set of the first refit changes
    if "distinct_refits" in case:
        first, second = case["distinct_refits"]
        same = [channel for channel in range(CHANNELS)
                if np.array_equal(refits[first].coefs[channel], refits[second].coefs[channel])]
        assert not same, f"refits {first} and {second} give the same coefficients in channels {same}"
    for number in case.get("changed_frames", ()):
        vectors = probe.gather(np.asarray(frames[number], dtype=np.int64))
        correction = (np.sum(refits[1].coefs * vectors[:, 1:], axis=1) + 2048) >> 12
        cleaned = np.clip(vectors[:, 0] - correction, -32768, 32767)
        unchanged = np.flatnonzero(cleaned == vectors[:, 0]).tolist()
        assert not unchanged, f"frame {number} leaves channels {unchanged} unchanged under refit 1"

    # Consistency of the outcome models with the indexed files
    for _, model in leaves:
        outputs = iter(model.outputs)
        for number in range(count):
            if kept[number]:
                coefs = refits[model.frames[number]["epoch"]].coefs if model.frames[number]["epoch"] else 0
                vectors = probe.gather(np.asarray(frames[number], dtype=np.int64))
                expected = np.clip(vectors[:, 0] - ((np.sum(coefs * vectors[:, 1:], axis=1) + 2048) >> 12),
                                   -32768, 32767)
                assert np.array_equal(next(outputs), expected)

    setup = [((address & 0xFFF) << 32) | (data & 0xFFFFFFFF) for address, data in case["setup"]]
    write_hex(os.path.join(path, "setup.hex"), setup + [(1 << 44) - 1], 11)
    beats = []
    for samples in frames:
        beats += frame_to_beats(samples)
    write_hex(os.path.join(path, "frames.hex"), beats, 32)
    write_hex(os.path.join(path, "markers.hex"), [pulse | (end << 1) for pulse, end in case["markers"]], 1)
    write_hex(os.path.join(path, "timing.hex"), case["timing"], 8)

    flags_all = [model.status & 0x3F for _, model in leaves]
    must = flags_all[0]
    may = 0
    for flags in flags_all:
        must &= flags
        may |= flags
    dropped = {model.dropped for _, model in leaves}
    assert len(dropped) == 1
    meta = [count, sum(kept), highest, lanes, must, may, dropped.pop(),
            min(sum(refit.finished for refit in model.refits) for _, model in leaves)]
    for number in range(count):
        word = int(kept[number])
        if kept[number]:
            word |= (low[number] << 8) | (high[number] << 16)
        meta.append(word)
    for epoch in range(1, highest + 1):
        faults = refits[epoch].faults
        meta.append(int(bool(faults)) | (len(faults) << 8))
    write_hex(os.path.join(path, "meta.hex"), meta, 8)

    summary = ", ".join(f"{number}:{'' if kept[number] else 'dropped'}"
                        f"{'' if not kept[number] else f'{low[number]}..{high[number]}'}" for number in range(count))
    coef_values = np.concatenate([refits[e].coefs.ravel() for e in refits]) if refits else np.zeros(1)
    print(f"{name}: {count} frames, {sum(kept)} kept, {len(leaves)} outcomes, refits up to {highest}, "
          f"faults {[len(refits[e].faults) for e in sorted(refits)]}, "
          f"saturated {int(np.sum(np.abs(coef_values) >= 32767))}, nonzero {int(np.count_nonzero(coef_values))}, "
          f"flags must {must:#04x} may {may:#04x}, cycles {sum(case['timing'])}")
    print(f"  epochs {summary}")


# SIGNALS
def neural(rng, frames):
    background = rng.normal(0, 120, CHANNELS)
    drift = rng.normal(0, 6, CHANNELS)
    samples = np.zeros((frames, CHANNELS))
    for f in range(frames):
        samples[f] = background + drift * f + rng.normal(0, 25, CHANNELS)
        spikes = rng.random(CHANNELS) < 0.04
        samples[f, spikes] -= rng.uniform(150, 400, spikes.sum())
    return samples


def artifact_gains(rng, channel_site, centre):
    gains = np.zeros(CHANNELS)
    for channel in range(CHANNELS):
        site = channel_site[channel]
        if site is None:
            gains[channel] = rng.uniform(0.2, 0.5)
            continue
        row, column = divmod(site, COLUMNS)
        distance = np.hypot(row - centre[0], column - centre[1])
        gains[channel] = (0.35 + 1.0 / (1.0 + 0.25 * distance)) * rng.uniform(0.85, 1.15)
    return gains


def artifact(offsets, amplitude, decay):
    shape = np.zeros(len(offsets))
    for f, offset in enumerate(offsets):
        if offset is not None:
            shape[f] = amplitude * np.exp(-offset / decay) * (1 if offset % 2 == 0 else -0.6)
    return shape


def offsets_after(pulses, frames):
    offsets = []
    last = None
    for f in range(frames):
        if f in pulses:
            last = f
        offsets.append(None if last is None else f - last)
    return offsets


def to_samples(values):
    return np.clip(np.round(values), -32768, 32767).astype(np.int64)


def setup_writes(ridge, window, exponents, c2s, s2c):
    writes = [(RIDGE, ridge), (WINDOW_LEN, window)]
    for t, (enabled, shift) in enumerate(exponents):
        writes.append((EXP_BASE + 4 * t, (enabled << 3) | shift))
    for channel, site in enumerate(c2s):
        writes.append((C2S_BASE + 4 * channel, 0 if site is None else 0x80 | site))
    for site, channel in enumerate(s2c):
        writes.append((S2C_BASE + 4 * site, 0 if channel is None else 0x80 | channel))
    writes.append((IRQ_ENABLE, 0x01))
    writes.append((CTRL, 0x01))
    return writes


def permuted_tables(unplaced):
    c2s = [(37 * channel + 11) % CHANNELS for channel in range(CHANNELS)]
    c2s[unplaced] = None
    s2c = [None] * CHANNELS
    for channel, site in enumerate(c2s):
        if site is not None:
            s2c[site] = channel
    return c2s, s2c


def identity_tables():
    return list(range(CHANNELS)), list(range(CHANNELS))


def recording(rng, frames, pulses, c2s, amplitude=5200.0, decay=1.6, silent=()):
    base = neural(rng, frames)
    gains = artifact_gains(rng, c2s, (3.5, 6.0))
    shape = artifact(offsets_after(pulses, frames), amplitude, decay)
    values = base + np.outer(shape, gains)
    values[:, list(silent)] = 0
    return to_samples(values)


# CASES
def workload_case(lanes):
    rng = np.random.default_rng(101)
    c2s, s2c = permuted_tables(unplaced=5)
    frames = 10
    # One solver lane needs about eight frame periods, so the train closes with its first frame
    pulses = {0, 8}
    markers = [(int(f in pulses), int(f == 0)) for f in range(frames)]
    exponents = [(1, 3), (1, 0), (0, 0)] + [(1, 5)] + [(0, 0)] * 60
    return {
        "setup": setup_writes(fp_from_float(2.0 ** 20), 3, exponents, c2s, s2c),
        "frames": recording(rng, frames, pulses, c2s, silent=(77,)),
        "markers": markers,
        "timing": [0] + [FRAME_PERIOD] * (frames - 1),
    }


def gap_case(lanes):
    gap = 51600 // lanes
    rng = np.random.default_rng(202)
    c2s, s2c = permuted_tables(unplaced=90)
    short = 1500
    filler = gap // 2
    timing = [0, short, filler, gap - filler, short, filler, gap - 1 - filler, short, gap + 100]
    markers = [(1, 0), (0, 1), (0, 0), (1, 0), (0, 1), (0, 0), (1, 0), (0, 1), (0, 0)]
    pulses = {0, 3, 6}
    exponents = [(1, 2), (1, 1)] + [(0, 0)] * 62
    frames = recording(rng, len(timing), pulses, c2s, amplitude=4000.0)
    for train, scale in ((3, 1.3), (6, 0.7)):
        frames[train:train + 2] = to_samples(frames[train:train + 2] * scale)
    return {
        "setup": setup_writes(fp_from_float(2.0 ** 18), 2, exponents, c2s, s2c),
        "frames": frames,
        "markers": markers,
        "timing": timing,
    }


def short_gap_case(lanes):
    gap = 51600 // lanes
    rng = np.random.default_rng(303)
    c2s, s2c = identity_tables()
    timing = [0, FRAME_PERIOD, FRAME_PERIOD, FRAME_PERIOD, FRAME_PERIOD, gap + 100]
    markers = [(1, 0), (0, 1), (1, 0), (0, 0), (0, 1), (1, 0)]
    pulses = {0, 2, 5}
    exponents = [(1, 1), (1, 0), (1, 0)] + [(0, 0)] * 61
    return {
        "setup": setup_writes(fp_from_float(2.0 ** 19), 3, exponents, c2s, s2c),
        "frames": recording(rng, len(timing), pulses, c2s),
        "markers": markers,
        "timing": timing,
    }


def fault_case(lanes):
    gap = 51600 // lanes
    rng = np.random.default_rng(404)
    c2s, s2c = identity_tables()
    accumulated = 10
    frames = accumulated + 1
    timing = [0] + [1100] * (accumulated - 1) + [gap + 100]
    markers = [(int(f == 0), int(f == accumulated - 1)) for f in range(frames)]
    exponents = [(1, 0)] * 16 + [(0, 0)] * 48
    samples = to_samples(neural(rng, frames) * 4)
    # Channels 36 and 37 carry the same single sample 256, so that a neighbour pair with a diagonal sum of
    # exactly 2**16 leaves D = 0 for every channel next to both sites.
    samples[:accumulated, 36] = 0
    samples[:accumulated, 37] = 0
    samples[4, 36] = 256
    samples[4, 37] = 256
    return {
        "setup": setup_writes(fp_from_float(2.0 ** -20), 16, exponents, c2s, s2c),
        "frames": samples,
        "markers": markers,
        "timing": timing,
    }


def overrun_case(lanes):
    gap = 51600 // lanes
    rng = np.random.default_rng(505)
    c2s, s2c = identity_tables()
    timing = [0] + [300] * 11 + [gap + 2000]
    frames = len(timing)
    markers = [(int(f == 0), int(f == 5)) for f in range(frames)]
    exponents = [(1, 0)] * 8 + [(0, 0)] * 56
    return {
        "setup": setup_writes(fp_from_float(2.0 ** 18), 8, exponents, c2s, s2c),
        "frames": recording(rng, frames, {0}, c2s),
        "markers": markers,
        "timing": timing,
    }


def ridge_case(lanes):
    gap = 51600 // lanes
    rng = np.random.default_rng(606)
    c2s, s2c = identity_tables()
    timing = [0, 1100, 1100, gap + 100, FRAME_PERIOD, FRAME_PERIOD, 1100, 1100, gap + 100, FRAME_PERIOD]
    markers = [(1, 0), (0, 0), (0, 1), (0, 0), (0, 0), (1, 0), (0, 0), (0, 1), (0, 0), (0, 0)]
    exponents = [(1, 2), (1, 0), (1, 1)] + [(0, 0)] * 61
    frames = recording(rng, len(timing), {0, 5}, c2s)
    # The second train repeats the first, so that its refit differs only by the RIDGE written during the first
    frames[5:8] = frames[0:3]
    return {
        "setup": setup_writes(fp_from_float(2.0 ** 16), 3, exponents, c2s, s2c),
        "frames": frames,
        "markers": markers,
        "timing": timing,
        "writes": {3: [(RIDGE, RIDGE_WRITTEN)]},
        "distinct_refits": (1, 2),
    }


def bist_stall_case(lanes):
    gap = 51600 // lanes
    rng = np.random.default_rng(707)
    c2s, s2c = identity_tables()
    train = 8
    timing = [0] + [1100] * (train - 1) + [gap + 100, FRAME_PERIOD, 200]
    count = len(timing)
    markers = [(int(f == 0), int(f == train - 1)) for f in range(count)]
    exponents = [(1, t % 4) for t in range(train)] + [(0, 0)] * (64 - train)
    base = neural(rng, count)
    gains = artifact_gains(rng, c2s, (3.5, 6.0))
    shape = artifact(offsets_after({0}, count), 5200.0, 1.6)
    # A strong artifact without a marker in the frames after the train, so that the set changes every channel
    shape[train:] = [2600.0, -3400.0, 3000.0]
    return {
        "setup": setup_writes(fp_from_float(2.0 ** 16), train, exponents, c2s, s2c),
        "frames": to_samples(base + np.outer(shape, gains)),
        "markers": markers,
        "timing": timing,
        "changed_frames": (train + 1, train + 2),
    }


CASES = {
    "workload": workload_case,
    "gap": gap_case,
    "short_gap": short_gap_case,
    "fault": fault_case,
    "overrun": overrun_case,
    "ridge": ridge_case,
    "bist_stall": bist_stall_case,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                       "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        write_case(arguments.out, name, CASES[name](arguments.lanes), arguments.lanes)


if __name__ == "__main__":
    main()
