"""Bit-exact model of the demodulator engine, one function per unit."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from gen_sincos import quarter_table  # noqa: E402

# carrier map and training
REF_SIGN = 0x5A
TRAIN = 0x17
TRAIN_I = 0xA5C396F03C5A0FE1
TRAIN_Q = 0x3E7DA419C28B5F06
REF_FREQ = (-57, -49, -41, -33, 33, 41, 49, 57)
BURST_LEN = 270
NFFT = 256
N_DATA = 64
WORDS_PER_SYMBOL = 21

# 64-QAM Gray code, level to bits (first bit in bit 2)
GRAY_BITS = {-7: 0b111, -5: 0b110, -3: 0b100, -1: 0b101, 1: 0b001, 3: 0b000, 5: 0b010, 7: 0b011}
GRAY_LEVEL = {bits: level for level, bits in GRAY_BITS.items()}

CORDIC_ANGLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

MODE_OFF = 0
MODE_ACQUIRE = 1
MODE_TRACK = 2

# register map
REG_ID = 0x000
REG_CTRL = 0x001
REG_LOOP_GAIN = 0x002
REG_SMOOTH = 0x003
REG_ACQ_THRESH = 0x004
REG_GATE_CFG = 0x005
REG_LS_CMD = 0x008
REG_LS_DATA_LO = 0x009
REG_LS_DATA_HI = 0x00A
REG_CNT_ACCEPTED = 0x010
REG_CNT_DROPPED = 0x011
REG_CNT_SYMBOLS = 0x012
REG_CNT_FOUND = 0x013
REG_CNT_TLIM = 0x014
REG_STATUS = 0x015
ID_VALUE = 0xA15E0100

REGISTER_RESET = {
    REG_CTRL: 0x1,
    REG_LOOP_GAIN: 0x280,
    REG_SMOOTH: 0x31,
    REG_ACQ_THRESH: 0x02000,
    REG_GATE_CFG: 0x100,
    REG_LS_CMD: 0,
    REG_LS_DATA_LO: 0,
    REG_LS_DATA_HI: 0,
}
REGISTER_MASK = {
    REG_CTRL: 0x1,
    REG_LOOP_GAIN: 0xFFF,
    REG_SMOOTH: 0xFF,
    REG_ACQ_THRESH: 0xFFFFF,
    REG_GATE_CFG: 0x11F,
    REG_LS_CMD: 0x1FF,
    REG_LS_DATA_LO: 0xFFFFFFFF,
    REG_LS_DATA_HI: 0xFFFFFFFF,
}
COUNTERS = (REG_CNT_ACCEPTED, REG_CNT_DROPPED, REG_CNT_SYMBOLS, REG_CNT_FOUND, REG_CNT_TLIM)


# rounding and saturation

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return min(max(x, low), high)


def satu(x, n):
    return min(max(x, 0), (1 << n) - 1)


def signed(x, n):
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


# sample words

def unpack_sample(word):
    return (signed(word >> 16, 16), signed(word, 16))


def pack_sample(x):
    return ((x[0] & 0xFFFF) << 16) | (x[1] & 0xFFFF)


# carrier map

def ref_sign(r):
    return -1 if (REF_SIGN >> r) & 1 else 1


def training_bit(c):
    return -1 if (TRAIN >> c) & 1 else 1


def training_pattern(d):
    p_i = -1 if (TRAIN_I >> d) & 1 else 1
    p_q = -1 if (TRAIN_Q >> d) & 1 else 1
    return (p_i, p_q)


def data_freq(d):
    return d - 32 if d < 32 else d - 31


def data_bin(d):
    return data_freq(d) % NFFT


def history_pattern(c):
    return sum(((TRAIN >> ((c - j) % 8)) & 1) << j for j in range(8))


# sine table and rotation

QUARTER = quarter_table()


def sin1024(i):
    i %= 1024
    if i < 256:
        return QUARTER[i]
    if i < 512:
        return QUARTER[512 - i]
    if i < 768:
        return -QUARTER[i - 512]
    return -QUARTER[1024 - i]


def cos1024(i):
    return sin1024((i + 256) % 1024)


SIN = [sin1024(i) for i in range(1024)]
COS = [cos1024(i) for i in range(1024)]


def rot(x, p):
    index = (p & 0xFFFF) >> 6
    c = COS[index]
    s = SIN[index]
    return (sat(rnd(x[0] * c + x[1] * s, 15), 16), sat(rnd(x[1] * c - x[0] * s, 15), 16))


# FRONT

def rotator(samples, theta, f):
    return [rot(x, theta + j * f) for j, x in enumerate(samples)]


def farrow(r0, r1, r2, r3, mu):
    d2 = r3 - r2 - r1 + r0
    d1 = -r3 + 3 * r2 - r1 - r0
    p = rnd(d2 * mu, 8) + d1
    return sat(r1 + rnd(p * mu, 9), 16)


def interpolator(r, t):
    t_int = t >> 8
    mu = t & 255
    start = 7 + t_int
    out = []
    for i in range(NFFT):
        n = start + i
        y_i = farrow(r[n - 1][0], r[n][0], r[n + 1][0], r[n + 2][0], mu)
        y_q = farrow(r[n - 1][1], r[n][1], r[n + 1][1], r[n + 2][1], mu)
        out.append((y_i, y_q))
    return out


# FFT

def bitrev8(j):
    return int(f"{j:08b}"[::-1], 2)


def fft256(samples, trial=None):
    if trial is None:
        x = list(samples)
    else:
        x = [rot(samples[n], trial * 64 * n) for n in range(NFFT)]

    for s in range(8):
        h = 128 >> s
        for i in range(NFFT):
            if i & h:
                continue
            u = x[i]
            v = x[i + h]
            e = (i & (h - 1)) << s
            x[i] = (rnd(u[0] + v[0], 1), rnd(u[1] + v[1], 1))
            d_i = u[0] - v[0]
            d_q = u[1] - v[1]
            c = COS[4 * e]
            sn = SIN[4 * e]
            x[i + h] = (sat(rnd(d_i * c + d_q * sn, 16), 16), sat(rnd(d_q * c - d_i * sn, 16), 16))

    return [x[bitrev8(k)] for k in range(NFFT)]


# TRACK

def power(y):
    return rnd(y[0] * y[0] + y[1] * y[1], 10)


def acquisition(passes, threshold):
    best = None
    for q in range(4):
        for m in range(-4, 4):
            energy = 0
            for k in REF_FREQ:
                energy += power(passes[q][(k + m) % NFFT])
            if best is None or energy > best[0]:
                best = (energy, q, m)
    energy, q, m = best
    return energy >= threshold, q, m, energy


def cordic(x):
    x_i, x_q = x
    z = 0
    if x_i < 0:
        x_i, x_q = -x_i, -x_q
        z = 0x8000
    for i in range(12):
        if x_q >= 0:
            x_i, x_q = x_i + (x_q >> i), x_q - (x_i >> i)
            z += CORDIC_ANGLE[i]
        else:
            x_i, x_q = x_i - (x_q >> i), x_q + (x_i >> i)
            z -= CORDIC_ANGLE[i]
    return z & 0xFFFF


def aligned_references(bins):
    refs = [bins[k % NFFT] for k in REF_FREQ]
    d_sum = sum(ref_sign(r) * refs[r][0] for r in range(8))
    dbit = 1 if d_sum >= 0 else -1
    return dbit, [(ref_sign(r) * dbit * refs[r][0], ref_sign(r) * dbit * refs[r][1]) for r in range(8)]


def phase_fit(bins):
    dbit, aligned = aligned_references(bins)
    total = (sum(y[0] for y in aligned), sum(y[1] for y in aligned))
    a = cordic(total)

    b_sum = sum(REF_FREQ[r] * signed(cordic(aligned[r]) - a, 16) for r in range(8))
    b = sat(rnd(b_sum * 249, 22), 16)
    return dbit, signed(a, 16), b, b_sum


# weights of the six differences in the slope's share of c_4 - c_3, times 16
STEP_WEIGHTS = (23, 28, 15, 15, 28, 23)


def timing_fit(bins):
    _, aligned = aligned_references(bins)
    phases = [cordic(y) for y in aligned]

    # neighbours on one side, 8 bins apart
    delta = [signed(phases[r + 1] - phases[r], 16) for r in (0, 1, 2, 4, 5, 6)]
    wsum = sum(delta)
    spread = max(delta) - min(delta)

    # The sides are 66 bins apart, so a timing 32 samples off turns the step between them by a
    # quarter turn while every 8-bin difference turns by a whole one.
    y = sum(w * d for w, d in zip(STEP_WEIGHTS, delta))
    step = signed(phases[4] - phases[3] - rnd(y, 4), 16)
    return wsum, spread, rnd(wsum * 85, 12), step


def side_step(step):
    return not -12288 <= step <= 12287


# empty bins two to four bins from a reference carrier, data bins left out
NULL_FREQ = tuple(sorted({k + m for k in REF_FREQ for m in (-4, -3, -2, 2, 3)} - set(range(-32, 33))))


# The bins next to a reference carrier are left out, because a residual carrier offset of up to
# an eighth of a bin puts most of its own leakage there.
def leakage(bins):
    eref = sum(power(bins[k % NFFT]) for k in REF_FREQ)
    enull = sum(power(bins[k % NFFT]) for k in NULL_FREQ)
    return 64 * enull >= 3 * eref, eref, enull


# CHEST

def measurement(y, d):
    p_i, p_q = training_pattern(d)
    return (sat(rnd(y[0] * p_i + y[1] * p_q, 1), 16), sat(rnd(y[1] * p_i - y[0] * p_q, 1), 16))


def channel_estimate(bins, c, stored, est_shift):
    update = []
    for w in range(8):
        d = 8 * w + c
        m = measurement(bins[data_bin(d)], d)
        for j in range(8):
            if stored is None:
                update.append(m)
            elif j == c:
                h = stored[d]
                update.append((h[0] + ((m[0] - h[0]) >> est_shift), h[1] + ((m[1] - h[1]) >> est_shift)))
            else:
                update.append(stored[8 * w + j])

    padded = [update[0]] + update + [update[-1]]
    average = []
    for d in range(N_DATA):
        left, centre, right = padded[d], padded[d + 1], padded[d + 2]
        average.append((rnd(left[0] + 2 * centre[0] + right[0], 2), rnd(left[1] + 2 * centre[1] + right[1], 2)))
    return update, average


# DEMAP

def weight(u):
    u = max(u, 1)
    e = u.bit_length() - 1
    m = (u << (15 - e)) >> 10
    return round(2 ** 18 / m), e


def soft_bits(y, g_est, u):
    z_i = rnd(y[0] * g_est[0] + y[1] * g_est[1], 6)
    z_q = rnd(y[1] * g_est[0] - y[0] * g_est[1], 6)
    g = rnd(g_est[0] ** 2 + g_est[1] ** 2, 6)
    w, e = weight(u)
    llrs = []
    for z in (z_i, z_q):
        l0 = z
        l1 = g - abs(l0)
        l2 = (g >> 1) - abs(l1)
        for value in (l0, l1, l2):
            # Clamp at -127, not -128, because the decoder negates each soft bit.
            llrs.append(max(sat(rnd(sat(value, 20) * w, e + 12), 8), -127))
    return llrs


def demapper(bins, average, c, stored, var_shift):
    variance = []
    llrs = []
    for w in range(8):
        d = 8 * w + c
        m = measurement(bins[data_bin(d)], d)
        e_i = m[0] - average[d][0]
        e_q = m[1] - average[d][1]
        group = satu(rnd(e_i ** 2 + e_q ** 2, 2), 16)

        for j in range(8):
            sub = 8 * w + j
            if stored is None:
                variance.append(group)
            elif j == c:
                v = stored[sub]
                variance.append(v + ((group - v) >> var_shift))
            else:
                variance.append(stored[sub])

            if j != c:
                u = group if stored is None else stored[sub]
                llrs.extend(soft_bits(bins[data_bin(sub)], average[sub], u))
    return variance, llrs


# output packer

def pack_llrs(llrs):
    words = []
    for n in range(0, len(llrs), 16):
        word = 0
        for k, value in enumerate(llrs[n:n + 16]):
            word |= (value & 0xFF) << (8 * k)
        words.append(word)
    return words


# loop-state word

class LoopState:
    FIELDS = ("mode", "est_valid", "var_valid", "sync", "cnt", "hist", "tlim", "acq", "strike", "t", "f", "theta")

    def __init__(self, **fields):
        for name in self.FIELDS:
            setattr(self, name, fields.get(name, 0))

    @classmethod
    def from_word(cls, word):
        return cls(mode=(word >> 62) & 3,
                   est_valid=(word >> 61) & 1,
                   var_valid=(word >> 60) & 1,
                   sync=(word >> 59) & 1,
                   cnt=(word >> 56) & 7,
                   hist=(word >> 48) & 0xFF,
                   tlim=(word >> 47) & 1,
                   acq=(word >> 45) & 3,
                   strike=(word >> 44) & 1,
                   t=signed(word >> 32, 12),
                   f=signed(word >> 16, 16),
                   theta=word & 0xFFFF)

    def word(self):
        return ((self.mode & 3) << 62 | (self.est_valid & 1) << 61 | (self.var_valid & 1) << 60
                | (self.sync & 1) << 59 | (self.cnt & 7) << 56 | (self.hist & 0xFF) << 48
                | (self.tlim & 1) << 47 | (self.acq & 3) << 45 | (self.strike & 1) << 44 | (self.t & 0xFFF) << 32
                | (self.f & 0xFFFF) << 16 | (self.theta & 0xFFFF))


CLEAR_WORD = LoopState(mode=MODE_ACQUIRE).word()


# engine

class Engine:
    def __init__(self):
        self.estimates = {}
        self.variances = {}
        self.outputs = []
        self.trace = []
        self.reset_dsp()

    def reset_dsp(self):
        self.registers = dict(REGISTER_RESET)
        for address in COUNTERS:
            self.registers[address] = 0
        self.loop_state = [CLEAR_WORD] * 128
        self.framing = []

    # register ring

    def ring_write(self, address, data):
        if address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]
        if address == REG_LS_CMD:
            stream = data & 0x7F
            if (data >> 8) & 1:
                high = self.registers[REG_LS_DATA_HI]
                low = self.registers[REG_LS_DATA_LO]
                self.loop_state[stream] = (high << 32) | low
            else:
                word = self.loop_state[stream]
                self.registers[REG_LS_DATA_LO] = word & 0xFFFFFFFF
                self.registers[REG_LS_DATA_HI] = word >> 32

    def ring_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        return self.registers[address] & 0xFFFFFFFF

    def settings(self):
        gain = self.registers[REG_LOOP_GAIN]
        smooth = self.registers[REG_SMOOTH]
        return {"kp": gain & 15, "ki": (gain >> 4) & 15, "kt": (gain >> 8) & 15,
                "est_shift": smooth & 15, "var_shift": (smooth >> 4) & 15,
                "acq_thresh": self.registers[REG_ACQ_THRESH]}

    def count(self, address):
        self.registers[address] = (self.registers[address] + 1) & 0xFFFFFFFF

    # sample link

    def sample(self, data, tag, last):
        self.framing.append((tag, data))
        if not last:
            return
        words = self.framing
        self.framing = []
        if len(words) != BURST_LEN or any(word_tag != words[0][0] for word_tag, _ in words):
            self.count(REG_CNT_DROPPED)
            return
        self.count(REG_CNT_ACCEPTED)
        self.burst(words[0][0], [unpack_sample(data) for _, data in words])

    def burst(self, tag, samples):
        state = LoopState.from_word(self.loop_state[tag])
        settings = self.settings()
        if state.mode == MODE_ACQUIRE:
            self.acquire(tag, state, samples, settings)
        elif state.mode == MODE_TRACK:
            self.track(tag, state, samples, settings)

    def front(self, state, samples):
        return interpolator(rotator(samples, state.theta, state.f), state.t)

    def acquire(self, tag, state, samples, settings):
        window = self.front(state, samples)
        passes = [fft256(window, q) for q in range(4)]
        found, q, m, energy = acquisition(passes, settings["acq_thresh"])

        # A stream left with no timing keeps its word until the host has moved its bursts and cleared it.
        held = found and state.tlim == 1
        found = found and not held
        self.trace.append({"tag": tag, "mode": MODE_ACQUIRE, "found": found, "held": held, "q": q, "m": m,
                           "energy": energy})
        if found:
            self.loop_state[tag] = LoopState(mode=MODE_TRACK, acq=2, f=(4 * m + q) * 64).word()
            self.count(REG_CNT_FOUND)

    def track(self, tag, state, samples, settings):
        bins = fft256(self.front(state, samples))
        dbit, a, b, b_sum = phase_fit(bins)
        if state.acq == 2:
            self.timing_pass(tag, state, bins, dbit, a, b, b_sum)
            return

        # A timing 32 samples off puts part of the next symbol in the window, which leaks into the
        # empty bins and shows a side step. An echo inside the prefix moves the phases as well but
        # leaks nothing, so the phase tests count only in a pass with leakage. Every pass from the
        # phase pass until sync also checks the spread at a sixteenth of a turn, and the second
        # high pass ends in no timing, because one noisy pass alone can be high. In tracking two
        # side steps in a row send the stream back to a timing pass.
        wsum, spread, bw, step = timing_fit(bins)
        leak, eref, enull = leakage(bins)
        check = {"step": step, "leak": leak, "eref": eref, "enull": enull}
        high = leak and side_step(step)
        if state.acq in (1, 3):
            check = {"wsum": wsum, "spread": spread, "bw": bw, **check}
            high = leak and (spread >= 4096 or side_step(step))
            if high and state.strike and not state.sync:
                new = LoopState(mode=MODE_ACQUIRE, tlim=1)
                self.count(REG_CNT_TLIM)
                self.trace.append({"tag": tag, "mode": MODE_TRACK, "acq": state.acq, "a": a, "b": b, "b_sum": b_sum,
                                   "dbit": dbit, **check, "symbol": None, "before": state, "after": new})
                self.loop_state[tag] = new.word()
                return

        # loop filter
        new = LoopState(**{name: getattr(state, name) for name in LoopState.FIELDS})
        if state.acq == 1:
            new.theta = (state.theta + 270 * state.f + a) & 0xFFFF
        else:
            new.theta = (state.theta + 270 * state.f + (a >> settings["kp"])) & 0xFFFF
            new.f = sat(state.f + (a >> settings["ki"]), 16)
        timing = state.t - (b >> settings["kt"])
        if timing < -1536 or timing > 1535:
            new.tlim = 1
            self.count(REG_CNT_TLIM)
        new.t = min(max(timing, -1536), 1535)

        # training-word sync
        new.hist = ((state.hist << 1) | (dbit < 0)) & 0xFF
        symbol = None
        if state.sync:
            symbol = state.cnt
        else:
            for c in range(8):
                if new.hist in (history_pattern(c), history_pattern(c) ^ 0xFF):
                    symbol = c
                    new.sync = 1
        if symbol is not None:
            new.cnt = (symbol + 1) % 8

        # check passes until sync
        if state.acq in (1, 3):
            if new.sync:
                new.acq = 0
                new.strike = 0
            else:
                new.acq = 3
                new.strike = state.strike | high
        restart = state.acq == 0 and high and state.strike
        if state.acq == 0:
            new.acq = 2 if restart else 0
            new.strike = int(high and not state.strike)

        self.trace.append({"tag": tag, "mode": MODE_TRACK, "acq": state.acq, "a": a, "b": b, "b_sum": b_sum,
                           "dbit": dbit, **check, "symbol": symbol, "before": state, "after": new})

        if symbol is not None:
            self.emit(tag, symbol, bins, state, settings)
            new.var_valid = state.var_valid | state.est_valid
            new.est_valid = 1

        # Estimates and variances made on an alias must not be reused, so the stream synchronizes afresh.
        if restart:
            new.sync = new.cnt = new.hist = 0
            new.est_valid = new.var_valid = 0
        self.loop_state[tag] = new.word()

    def timing_pass(self, tag, state, bins, dbit, a, b, b_sum):
        wsum, spread, bw, step = timing_fit(bins)
        new = LoopState(**{name: getattr(state, name) for name in LoopState.FIELDS})

        # A spread of a quarter turn or more means the differences do not share one slope, with or
        # without leakage. A step near a quarter turn below zero means the body lies 32 samples
        # later than the slope says, and any other side step is taken as no timing, so every move
        # of a walk is later or small. A slope that clamps earlier anyway still clamps, because the
        # next symbol in a window more than 6 samples late can show a side step. A window 15 to 26
        # samples before the body leaks too little, but its slope alone clamps earlier, which no
        # right cut with an echo does, so there a late step counts without leakage.
        leak, eref, enull = leakage(bins)
        late = (leak or state.t - bw < -1536) and -24576 <= step <= -12289
        if spread >= 16384 or (leak and side_step(step) and not late and state.t - bw >= -1536):
            new = LoopState(mode=MODE_ACQUIRE, tlim=1)
            self.count(REG_CNT_TLIM)
        else:
            timing = state.t - (bw - 8192 if late else bw)
            if timing < -1536 or timing > 1535:
                new.tlim = 1
                new.acq = 2
                self.count(REG_CNT_TLIM)
            else:
                new.acq = 1
            new.strike = 0
            new.t = min(max(timing, -1536), 1535)
            new.theta = (state.theta + 270 * state.f) & 0xFFFF
            if state.sync:
                new.cnt = (state.cnt + 1) % 8

        self.trace.append({"tag": tag, "mode": MODE_TRACK, "acq": state.acq, "a": a, "b": b, "b_sum": b_sum,
                           "dbit": dbit, "wsum": wsum, "spread": spread, "bw": bw, "step": step, "leak": leak,
                           "eref": eref, "enull": enull, "symbol": None, "before": state, "after": new})
        self.loop_state[tag] = new.word()

    def emit(self, tag, c, bins, state, settings):
        stored = self.estimates.get(tag) if state.est_valid else None
        update, average = channel_estimate(bins, c, stored, settings["est_shift"])
        self.estimates[tag] = update

        stored = self.variances.get(tag) if state.var_valid else None
        variance, llrs = demapper(bins, average, c, stored, settings["var_shift"])
        self.variances[tag] = variance

        words = pack_llrs(llrs)
        for n, word in enumerate(words):
            self.outputs.append((n == len(words) - 1, tag, word))
        self.count(REG_CNT_SYMBOLS)
