import numpy as np

from scar_solver import ONE, PAIRS, SUM_BITS, solve_channel

CHANNELS = 128
ROWS = 8
COLUMNS = 16
BEATS = 16
LANES = 8
WINDOW_LIMIT = 64
PULSE_LIMIT = 2048
SOLVED = {}
NEIGHBOUR_OFFSETS = [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)]

# STATUS bits
REFIT_DONE = 1 << 0
OVERRUN = 1 << 1
SHORT_GAP = 1 << 2
SOLVE_FAULT = 1 << 3
PULSE_LIMIT_FLAG = 1 << 4
FRAMING = 1 << 5

# Register offsets
CTRL = 0x000
STATUS = 0x004
IRQ_ENABLE = 0x008
CONFIG = 0x00C
RIDGE = 0x010
WINDOW_LEN = 0x014
REFIT_CYCLES = 0x018
EXP_BASE = 0x100
C2S_BASE = 0x200
S2C_BASE = 0x400
COEF_BASE = 0x800


def neighbour_sites(site):
    row, column = divmod(site, COLUMNS)
    sites = []
    for row_offset, column_offset in NEIGHBOUR_OFFSETS:
        r = row + row_offset
        c = column + column_offset
        sites.append(COLUMNS * r + c if 0 <= r < ROWS and 0 <= c < COLUMNS else None)
    return sites


def wrap(values, bits):
    mask = (1 << bits) - 1
    values = values & mask
    return np.where(values >> (bits - 1) != 0, values - (1 << bits), values)


def frame_to_beats(samples):
    beats = []
    for b in range(BEATS):
        word = 0
        for k in range(LANES):
            word |= (int(samples[LANES * b + k]) & 0xFFFF) << (16 * k)
        beats.append(word)
    return beats


class Train:
    def __init__(self, number):
        self.number = number
        self.pulses = 0
        self.closed = False
        self.closing_frame = None
        self.decision = None
        self.accumulated = 0
        self.refit_started = False


class Refit:
    def __init__(self, number, train, coefs, faults):
        self.number = number
        self.train = train
        self.coefs = coefs
        self.faults = faults
        self.target_set = None
        self.finished = False


class ScarModel:
    def __init__(self, lanes=3):
        self.lanes = lanes
        self.enable = 0
        self.irq_enable = 0
        self.irq_force = 0
        self.ridge = ONE
        self.window_len = WINDOW_LIMIT
        self.exp = [(0, 0)] * WINDOW_LIMIT
        self.c2s = [(0, 0)] * CHANNELS
        self.s2c = [(0, 0)] * CHANNELS
        self.status = 0
        self.dropped = 0

        self.sets = [np.zeros((CHANNELS, 8), dtype=np.int64), np.zeros((CHANNELS, 8), dtype=np.int64)]
        self.set_valid = [False, False]
        self.active_set = 0
        self.epoch = 0

        self.banks = np.zeros((CHANNELS, 44), dtype=np.int64)
        self.offset = WINDOW_LIMIT
        self.train = None
        self.trains = []
        self.refits = []
        self.running_refit = None
        self.frame_number = 0
        self.frames = []
        self.outputs = []

    # REGISTERS
    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.set_enable(data & 1)
            self.irq_force = (data >> 1) & 1
        elif address == STATUS:
            self.status &= ~(data & 0x3F)
            if data & OVERRUN:
                self.dropped = 0
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x3F
        elif address == RIDGE:
            if not ((data >> 31) == 0 and (data & 0x7F800000) not in (0, 0x7F800000)):
                return False
            self.ridge = data
        elif address == WINDOW_LEN:
            if not 1 <= data <= WINDOW_LIMIT:
                return False
            self.window_len = data
        elif EXP_BASE <= address < EXP_BASE + 4 * WINDOW_LIMIT:
            self.exp[(address - EXP_BASE) // 4] = ((data >> 3) & 1, data & 7)
        elif C2S_BASE <= address < C2S_BASE + 4 * CHANNELS:
            if self.enable:
                return False
            self.c2s[(address - C2S_BASE) // 4] = ((data >> 7) & 1, data & 0x7F)
        elif S2C_BASE <= address < S2C_BASE + 4 * CHANNELS:
            if self.enable:
                return False
            self.s2c[(address - S2C_BASE) // 4] = ((data >> 7) & 1, data & 0x7F)
        else:
            return False
        return True

    def set_enable(self, value):
        if value == self.enable:
            return
        self.enable = value
        self.set_valid = [False, False]
        if not value:
            self.train = None
            for train in self.trains:
                if not train.refit_started:
                    train.decision = False
            if self.running_refit is not None and not self.running_refit.finished:
                self.running_refit.finished = True
            self.running_refit = None
            # A finished set that still waits for activation is dropped, so ACTIVE_SET keeps its value
            for refit in self.refits:
                refit.target_set = None

    def read(self, address):
        address &= 0xFFC
        if address == CTRL:
            return self.enable | (self.irq_force << 1)
        if address == STATUS:
            return self.status_word()
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == CONFIG:
            return self.lanes
        if address == RIDGE:
            return self.ridge
        if address == WINDOW_LEN:
            return self.window_len
        if EXP_BASE <= address < EXP_BASE + 4 * WINDOW_LIMIT:
            enabled, shift = self.exp[(address - EXP_BASE) // 4]
            return (enabled << 3) | shift
        if C2S_BASE <= address < C2S_BASE + 4 * CHANNELS:
            valid, site = self.c2s[(address - C2S_BASE) // 4]
            return (valid << 7) | site
        if S2C_BASE <= address < S2C_BASE + 4 * CHANNELS:
            valid, channel = self.s2c[(address - S2C_BASE) // 4]
            return (valid << 7) | channel
        if COEF_BASE <= address < COEF_BASE + 16 * CHANNELS:
            return self.coef_view()[(address - COEF_BASE) // 4]
        return None

    def irq_level(self):
        return int(bool(self.status & self.irq_enable) or bool(self.irq_force))

    def status_word(self):
        word = self.status
        word |= self.active_set << 8
        word |= int(self.set_valid[0]) << 9
        word |= int(self.set_valid[1]) << 10
        word |= int(self.refit_busy()) << 11
        word |= min(self.dropped, 0xFFFF) << 16
        return word

    def refit_busy(self):
        return self.running_refit is not None and not self.running_refit.finished

    def coef_view(self):
        words = []
        coefs = self.active_coefs()
        for n in range(4 * CHANNELS):
            channel, pair = divmod(n, 4)
            low = int(coefs[channel, 2 * pair]) & 0xFFFF
            high = int(coefs[channel, 2 * pair + 1]) & 0xFFFF
            words.append(low | (high << 16))
        return words

    def active_coefs(self):
        if self.enable and self.set_valid[self.active_set]:
            return self.sets[self.active_set]
        return np.zeros((CHANNELS, 8), dtype=np.int64)

    # GATHER
    def neighbour_channels(self, channel):
        valid, site = self.c2s[channel]
        if not valid:
            return [None] * 8
        result = []
        for neighbour in neighbour_sites(site):
            if neighbour is None or not self.s2c[neighbour][0]:
                result.append(None)
            else:
                result.append(self.s2c[neighbour][1])
        return result

    def gather(self, samples):
        vectors = np.zeros((CHANNELS, 9), dtype=np.int64)
        vectors[:, 0] = samples
        for channel in range(CHANNELS):
            for i, neighbour in enumerate(self.neighbour_channels(channel)):
                if neighbour is not None:
                    vectors[channel, i + 1] = samples[neighbour]
        return vectors

    # RECEPTION
    def receive(self, samples, pulse, train_end, kept):
        frame = {"number": self.frame_number, "samples": np.asarray(samples, dtype=np.int64), "kept": kept,
                 "pulse": pulse, "train_end": train_end, "train": None, "candidate": False, "shift": 0}
        self.frame_number += 1

        if pulse:
            self.offset = 0
        else:
            self.offset = min(self.offset + 1, WINDOW_LIMIT)
        frame["offset"] = self.offset

        if self.enable and pulse:
            if self.train is None:
                self.train = Train(len(self.trains))
                self.trains.append(self.train)
            self.train.pulses += 1
            if self.train.pulses > PULSE_LIMIT:
                self.status |= PULSE_LIMIT_FLAG

        train = self.train if self.enable else None
        if train is not None:
            enabled, shift = self.exp[self.offset] if self.offset < WINDOW_LIMIT else (0, 0)
            frame["train"] = train
            frame["candidate"] = bool(self.offset < self.window_len and enabled and train.pulses <= PULSE_LIMIT)
            frame["shift"] = shift

        if not kept:
            self.dropped += 1
            self.status |= OVERRUN
            frame["candidate"] = False

        if train is not None and train_end:
            train.closed = True
            self.train = None
            if kept:
                train.closing_frame = frame["number"]
            else:
                self.start_refit(train)

        self.frames.append(frame)
        return frame

    # PROCESSING
    def process(self, frame, activate):
        for refit in self.refits:
            if refit.finished and refit.target_set is not None and activate(refit.number):
                self.active_set = refit.target_set
                self.epoch = refit.number
                refit.target_set = None

        if frame["candidate"] and self.enable:
            train = frame["train"]
            if train.decision is None:
                pending = any(not refit.finished for refit in self.refits)
                if pending:
                    train.decision = False
                    self.status |= SHORT_GAP
                else:
                    train.decision = True
            if train.decision:
                self.accumulate(frame, first=train.accumulated == 0)
                train.accumulated += 1

        vectors = self.gather(frame["samples"])
        coefs = self.active_coefs()
        accumulator = np.sum(coefs * vectors[:, 1:], axis=1)
        correction = (accumulator + 2048) >> 12
        cleaned = np.clip(vectors[:, 0] - correction, -32768, 32767)
        frame["epoch"] = self.epoch if self.enable and self.set_valid[self.active_set] else 0
        frame["output"] = cleaned
        self.outputs.append(cleaned)

        train = frame["train"]
        if train is not None and train.closing_frame == frame["number"]:
            self.start_refit(train)
        return cleaned

    def accumulate(self, frame, first):
        vectors = self.gather(frame["samples"])
        shift = frame["shift"]
        products = np.zeros((CHANNELS, 44), dtype=np.int64)
        for g, (i, j) in enumerate(PAIRS):
            products[:, g] = vectors[:, i + 1] * vectors[:, j + 1]
        for i in range(8):
            products[:, 36 + i] = vectors[:, i + 1] * vectors[:, 0]
        products = products << shift
        if first:
            self.banks = wrap(products, SUM_BITS)
        else:
            self.banks = wrap(self.banks + products, SUM_BITS)

    # REFIT
    def start_refit(self, train):
        if not self.enable or train.refit_started or train.accumulated == 0 or train.decision is not True:
            return
        train.refit_started = True
        key = (self.banks.tobytes(), self.ridge)
        if key not in SOLVED:
            coefs = np.zeros((CHANNELS, 8), dtype=np.int64)
            faults = []
            for channel in range(CHANNELS):
                sums = [int(v) for v in self.banks[channel]]
                channel_coefs, fault = solve_channel(sums, self.ridge)
                coefs[channel] = channel_coefs
                if fault:
                    faults.append(channel)
            SOLVED[key] = (coefs, faults)
        coefs, faults = SOLVED[key]
        refit = Refit(len(self.refits) + 1, train, coefs, faults)
        self.refits.append(refit)
        self.running_refit = refit
        self.set_valid[1 - self.active_set] = False

    def finish_refit(self):
        refit = self.running_refit
        if refit is None or refit.finished:
            return None
        target = 1 - self.active_set
        self.sets[target] = refit.coefs.copy()
        self.set_valid[target] = True
        refit.target_set = target
        refit.finished = True
        self.status |= REFIT_DONE
        if refit.faults:
            self.status |= SOLVE_FAULT
        return refit


def run(setup, frames, markers, kept, activation, lanes=3, writes=None):
    # activation[k] is the frame number whose processing start activates refit k (None: not within the case).
    # writes[f] lists register writes that take effect before frame f's last beat.
    model = ScarModel(lanes)
    for address, data in setup:
        model.write(address, data)

    for number in range(len(frames)):
        for address, data in (writes or {}).get(number, []):
            model.write(address, data)
        pulse, train_end = markers[number]
        frame = model.receive(frames[number], pulse, train_end, kept[number])
        if kept[number]:
            for refit in model.refits:
                if not refit.finished and activation.get(refit.number) is not None \
                        and activation[refit.number] <= number:
                    model.finish_refit()
            model.process(frame, lambda k: activation.get(k) is not None and activation[k] <= number)

    for refit in model.refits:
        if not refit.finished and activation.get(refit.number) is not None:
            model.finish_refit()
    return model
