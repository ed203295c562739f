#!/usr/bin/env python3
"""TRACK arithmetic from the specification, and the acq_track unit test vectors."""
import argparse
import math
import os
import random

REF_SIGN = 0x5A
TRAIN = 0x17
REF_FREQ = [-57, -49, -41, -33, 33, 41, 49, 57]
CORDIC_ANGLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
MODE_ACQUIRE = 1
MODE_TRACK = 2
LS_CLEAR_WORD = MODE_ACQUIRE << 62
LS_NO_TIMING_WORD = LS_CLEAR_WORD | 1 << 47
ACQ_PHASE = 1
ACQ_TIMING = 2
ACQ_CHECK = 3
T_MIN = -1536
T_MAX = 1535
STEP_WEIGHTS = (23, 28, 15, 15, 28, 23)

# empty bins two to four bins from a reference carrier, and the data carriers among k_r - 4 .. k_r + 3
DATA_NEAR = (29, 30, 31, -31, -30)
NULL_FREQ = [k + m for k in REF_FREQ for m in (-4, -3, -2, 2, 3) if k + m not in DATA_NEAR]
NEXT_FREQ = [k + m for k in REF_FREQ for m in (-1, 1)]
assert len(NULL_FREQ) == 35

# side steps at the bounds of their ranges, with the rounding residue that puts them next to the other
# range
BOUND_RESIDUE = {12287: 15, 12288: 1, -12288: 1, -12289: 15, -24576: 1, -24577: 15}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def ref_sign(r):
    return -1 if (REF_SIGN >> r) & 1 else 1


def train_window(c):
    return sum(((TRAIN >> ((c - j) % 8)) & 1) << j for j in range(8))


def cordic(x, y):
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000
    for i, angle in enumerate(CORDIC_ANGLE):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            z += angle
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= angle
    return z & 0xFFFF


# loop-state word

def unpack(word):
    return {
        "mode": (word >> 62) & 3,
        "est_valid": (word >> 61) & 1,
        "var_valid": (word >> 60) & 1,
        "sync": (word >> 59) & 1,
        "cnt": (word >> 56) & 7,
        "hist": (word >> 48) & 0xFF,
        "tlim": (word >> 47) & 1,
        "acq": (word >> 45) & 3,
        "strike": (word >> 44) & 1,
        "t": signed(word >> 32, 12),
        "f": signed(word >> 16, 16),
        "theta": word & 0xFFFF,
    }


def pack(fields):
    word = fields["mode"] << 62
    word |= fields["est_valid"] << 61
    word |= fields["var_valid"] << 60
    word |= fields["sync"] << 59
    word |= fields["cnt"] << 56
    word |= fields["hist"] << 48
    word |= fields["tlim"] << 47
    word |= fields["acq"] << 45
    word |= fields["strike"] << 44
    word |= (fields["t"] & 0xFFF) << 32
    word |= (fields["f"] & 0xFFFF) << 16
    word |= fields["theta"] & 0xFFFF
    return word


def settings_value(kp, ki, kt, est_shift, var_shift, thresh):
    return (kp << 36) | (ki << 32) | (kt << 28) | (est_shift << 24) | (var_shift << 20) | thresh


# TRACK steps

def side_step(phases):
    """The step between the two sides beyond a line through all eight phases, and its sum Y."""
    delta = [signed(phases[r + 1] - phases[r], 16) for r in (0, 1, 2, 4, 5, 6)]
    y = sum(w * d for w, d in zip(STEP_WEIGHTS, delta))
    return y, signed(phases[4] - phases[3] - rnd(y, 4), 16)


def step_residue(phases):
    """D is 16 (c_4 - c_3) - Y + 7 shifted down by 4, and this is what the shift drops. CORDIC phases
    are all odd, so it is odd too, and 1 or 15 puts D next to the next value down or up."""
    return (16 * (phases[4] - phases[3]) - side_step(phases)[0] + 7) % 16


def power(value):
    return rnd(value[0] ** 2 + value[1] ** 2, 10)


def leakage(bins):
    """Returns (leak, enull, eref)."""
    reference = sum(power(bins[k % 256]) for k in REF_FREQ)
    null = sum(power(bins[k % 256]) for k in NULL_FREQ)
    return 64 * null >= 3 * reference, null, reference


def acquire(trial_bins, thresh, word):
    """trial_bins[q][k] is bin k of trial pass q. Returns (word, found, E)."""
    best = None
    table = {}
    for q in range(4):
        for m in range(-4, 4):
            energy = 0
            for k in REF_FREQ:
                value = trial_bins[q][(k + m) % 256]
                energy += rnd(value[0] ** 2 + value[1] ** 2, 10)
            table[(q, m)] = energy
            if best is None or energy > best[0]:
                best = (energy, q, m)
    energy, q, m = best
    # a stream left without timing is held until the host clears its word
    if energy >= thresh and not unpack(word)["tlim"]:
        fields = unpack(0)
        fields["mode"] = MODE_TRACK
        fields["acq"] = ACQ_TIMING
        fields["f"] = (4 * m + q) * 64
        return pack(fields), True, table
    return word, False, table


def track(word, kp, ki, kt, bins):
    """One tracking pass. bins[k] is bin k. Returns a dict of results."""
    ls = unpack(word)
    ref = [bins[k % 256] for k in REF_FREQ]

    d = sum(ref_sign(r) * ref[r][0] for r in range(8))
    dbit = 1 if d >= 0 else -1
    rotated = [(ref_sign(r) * dbit * ref[r][0], ref_sign(r) * dbit * ref[r][1]) for r in range(8)]
    s_i = sum(v[0] for v in rotated)
    s_q = sum(v[1] for v in rotated)
    a = cordic(s_i, s_q)
    phases = [cordic(*rotated[r]) for r in range(8)]
    phi = [signed(phases[r] - a, 16) for r in range(8)]
    bsum = sum(REF_FREQ[r] * phi[r] for r in range(8))
    b = sat(rnd(bsum * 249, 22), 16)

    # neighbour differences on one side, for the timing pass and the alias check
    delta = [signed(phases[r + 1] - phases[r], 16) for r in (0, 1, 2, 4, 5, 6)]
    wsum = sum(delta)
    spread = max(delta) - min(delta)
    bw = rnd(wsum * 85, 12)

    y, step = side_step(phases)
    side = not -12288 <= step <= 12287
    late = -24576 <= step <= -12289

    # side and late are the phase fit's own flags, and they count only in a pass that leaks
    leak, null, reference = leakage(bins)
    counted = leak and side
    counted_late = late and (leak or ls["t"] - bw < T_MIN)

    timing_pass = ls["acq"] == ACQ_TIMING
    phase_pass = ls["acq"] == ACQ_PHASE
    checking = ls["acq"] in (ACQ_PHASE, ACQ_CHECK)
    high = leak and (spread >= 4096 or side)
    fit = {"a": a, "b": b & 0xFFFF, "bw": bw & 0x1FFF, "incoherent": int(spread >= 16384),
           "scattered": int(spread >= 4096), "side": int(side), "late": int(late), "wsum": wsum,
           "spread": spread, "step": step, "y": y, "dbit": dbit, "leak": int(leak), "null": null,
           "reference": reference, "high": high}

    # no timing: a quarter turn, or an early side step unless the slope alone clamps earlier, in the timing
    # pass, or a second high pass before sync
    early = counted and not late and ls["t"] - bw >= T_MIN
    if (timing_pass and (spread >= 16384 or early)) or (checking and high and ls["strike"] and not ls["sync"]):
        return dict(fit, word=LS_NO_TIMING_WORD, emit=False, cnt=0, est_valid=ls["est_valid"],
                    var_valid=ls["var_valid"], clamp=True, lost=True)

    a_signed = signed(a, 16)
    if timing_pass:
        theta = (ls["theta"] + 270 * ls["f"]) & 0xFFFF
        f = ls["f"]
        t = ls["t"] - (bw - 8192 if counted_late else bw)
    elif phase_pass:
        theta = (ls["theta"] + 270 * ls["f"] + a_signed) & 0xFFFF
        f = ls["f"]
        t = ls["t"] - (b >> kt)
    else:
        theta = (ls["theta"] + 270 * ls["f"] + (a_signed >> kp)) & 0xFFFF
        f = sat(ls["f"] + (a_signed >> ki), 16)
        t = ls["t"] - (b >> kt)
    clamp = t < T_MIN or t > T_MAX
    t = min(max(t, T_MIN), T_MAX)

    if timing_pass:
        new = dict(ls)
        new["theta"] = theta
        new["t"] = t
        new["tlim"] = ls["tlim"] | int(clamp)
        new["acq"] = ACQ_TIMING if clamp else ACQ_PHASE
        new["strike"] = 0
        new["cnt"] = (ls["cnt"] + ls["sync"]) % 8
        return dict(fit, word=pack(new), emit=False, cnt=0, est_valid=ls["est_valid"],
                    var_valid=ls["var_valid"], clamp=clamp, lost=False)

    hist = ((ls["hist"] << 1) | (dbit < 0)) & 0xFF
    if ls["sync"]:
        emit = True
        c = ls["cnt"]
    else:
        matches = [c for c in range(8) if hist in (train_window(c), train_window(c) ^ 0xFF)]
        emit = bool(matches)
        c = matches[0] if matches else 0

    new = dict(ls)
    new["theta"] = theta
    new["f"] = f
    new["t"] = t
    new["tlim"] = ls["tlim"] | int(clamp)
    new["hist"] = hist
    new["sync"] = int(emit)
    if checking:
        new["acq"] = 0 if emit else ACQ_CHECK
        new["strike"] = 0 if emit else ls["strike"] | int(high)
    else:
        new["acq"] = ACQ_TIMING if counted and ls["strike"] else 0
        new["strike"] = int(counted and not ls["strike"])
    if emit:
        new["cnt"] = (c + 1) % 8
        new["est_valid"] = 1
        new["var_valid"] = ls["var_valid"] | ls["est_valid"]
    if not checking and counted and ls["strike"]:
        new.update(hist=0, sync=0, cnt=0, est_valid=0, var_valid=0)
    return dict(fit, word=pack(new), emit=emit, cnt=c if emit else 0, est_valid=ls["est_valid"],
                var_valid=ls["var_valid"], clamp=clamp, lost=False)


# test vectors

class Vectors:
    def __init__(self, rng):
        self.rng = rng
        self.headers = []
        self.bins = []
        self.expects = []

    def add_pass(self, tag, word, settings, trial, bins, expect):
        # cycles in random order, bin k always on lane 2 * k[7] + k[0]
        order = list(range(0, 128, 2))
        self.rng.shuffle(order)
        for k in order:
            lanes = [k, k + 1, k + 128, k + 129]
            line = 0
            for lane, index in enumerate(lanes):
                value_i, value_q = bins[index]
                data = ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)
                line |= index << (128 + 8 * lane)
                line |= data << (32 * lane)
            self.bins.append(line)
        info = (tag << 104) | (word << 40) | settings
        self.headers.append((trial << 111) | info)
        self.expects.append(expect)

    def write(self, folder):
        def dump(name, entries, digits):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(f"{len(entries):0{digits}x}\n")
                for entry in entries:
                    handle.write(f"{entry:0{digits}x}\n")
        dump("headers.hex", self.headers, 29)
        dump("bins.hex", self.bins, 40)
        dump("expect.hex", self.expects, 32)


def expect_word(word=0, write=False, go=False, emit=False, cnt=0, est_valid=0, var_valid=0,
                found=False, clamp=False, a=0, b=0, check_phase=False, bw=0, incoherent=0, scattered=0,
                side=0, late=0, leak=0):
    value = word
    value |= int(write) << 64
    value |= int(go) << 65
    value |= int(emit) << 66
    value |= cnt << 67
    value |= est_valid << 70
    value |= var_valid << 71
    value |= int(found) << 72
    value |= int(clamp) << 73
    value |= a << 74
    value |= b << 90
    value |= int(check_phase) << 106
    value |= bw << 107
    value |= incoherent << 120
    value |= scattered << 121
    value |= side << 122
    value |= late << 123
    value |= leak << 124
    return value


def noise_bins(rng, level):
    return [(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(256)]


def clip(value):
    return sat(int(round(value)), 16)


def reference_bins(rng, amplitude, offset, slope, bit, noise):
    """Bins with the reference carriers at a phase offset and slope (phase units)."""
    bins = noise_bins(rng, noise)
    for r, k in enumerate(REF_FREQ):
        angle = 2 * math.pi * (offset + slope * k) / 65536
        gain = amplitude * ref_sign(r) * bit
        bins[k % 256] = (clip(gain * math.cos(angle) + rng.randint(-noise, noise)),
                         clip(gain * math.sin(angle) + rng.randint(-noise, noise)))
    return bins


def slope_bins(rng, sign):
    """Reference bins that give nearly the largest slope b (about 530) of the given sign."""
    bins = noise_bins(rng, 0)
    for r, k in enumerate(REF_FREQ):
        if abs(k) > 45:
            amplitude, phase = 2000, 32768 - 900
        else:
            amplitude, phase = 20000, 14500
        angle = 2 * math.pi * sign * (phase if k > 0 else -phase) / 65536
        gain = amplitude * ref_sign(r)
        bins[k % 256] = (clip(gain * math.cos(angle)), clip(gain * math.sin(angle)))
    return bins


def spread_bins(rng, target):
    """Clean reference bins whose neighbour differences spread by exactly target."""
    while True:
        offset = rng.randint(-20000, 20000)
        slope = rng.uniform(-200, 200)
        bins = reference_bins(rng, 20000, offset, slope, 1, 0)
        for step in range(-160, 160):
            angle = 2 * math.pi * (offset + slope * REF_FREQ[0] - target - step / 4) / 65536
            gain = 20000 * ref_sign(0)
            bins[REF_FREQ[0] % 256] = (clip(gain * math.cos(angle)), clip(gain * math.sin(angle)))
            if track(MODE_TRACK << 62, 0, 0, 0, bins)["spread"] == target:
                return bins


def step_bins(rng, target, slope=None, amplitude=20000, residue=None):
    """Clean reference bins with a side step of exactly target between the two sides. The search runs
    on the carriers' own CORDIC phases, nudging carrier 1. The training-bit decision turns every carrier
    by the same half turn, which leaves the step unchanged."""
    def point(angle):
        angle = 2 * math.pi * angle / 65536
        return clip(amplitude * math.cos(angle)), clip(amplitude * math.sin(angle))

    while True:
        offset = rng.randint(-32768, 32767)
        along = rng.uniform(-200, 200) if slope is None else slope
        angles = [offset + along * k + (target if k > 0 else -target) / 2 for k in REF_FREQ]
        points = [point(angle) for angle in angles]
        phases = [cordic(*p) for p in points]
        for nudge in range(-240, 240):
            points[1] = point(angles[1] + nudge / 2)
            phases[1] = cordic(*points[1])
            if side_step(phases)[1] != target or residue not in (None, step_residue(phases)):
                continue
            bins = noise_bins(rng, 0)
            for r, k in enumerate(REF_FREQ):
                bins[k % 256] = (ref_sign(r) * points[r][0], ref_sign(r) * points[r][1])
            if track(MODE_TRACK << 62, 0, 0, 0, bins)["step"] == target:
                return bins


def tie_bins(rng, sign):
    """Clean reference bins whose bw is a rounding tie, wsum * 85 = 2048 modulo 4096."""
    while True:
        bins = reference_bins(rng, 20000, rng.randint(-20000, 20000), sign * rng.uniform(1, 3000), 1, 0)
        result = track(MODE_TRACK << 62, 0, 0, 0, bins)
        if result["spread"] < 16384 and result["wsum"] * 85 % 4096 == 2048:
            return bins


def point(rng, amplitude):
    angle = rng.uniform(0, 2 * math.pi)
    return clip(amplitude * math.cos(angle)), clip(amplitude * math.sin(angle))


def loud_neighbours(rng, bins):
    """The data carriers near the reference carriers and the bins next to them at the carriers' level,
    enough to turn the leakage test if any of them counted."""
    level = math.sqrt(leakage(bins)[2] * 1024 / 8)
    for k in DATA_NEAR + tuple(NEXT_FREQ):
        bins[k % 256] = point(rng, level * rng.uniform(0.8, 1.2))


def set_leakage(rng, bins, leak):
    """The empty bins at about a seventh of the carriers' power each with leak, and at about a
    three-thousandth without."""
    level = math.sqrt(leakage(bins)[2] * 1024 / 8)
    scale = 0.35 if leak else 0.02
    for k in NULL_FREQ:
        bins[k % 256] = point(rng, level * scale * rng.uniform(0.5, 1.5))
    loud_neighbours(rng, bins)
    assert leakage(bins)[0] == leak, leakage(bins)
    return bins


def power_point(rng, p):
    """A bin of power p whose I**2 + Q**2 lies as near as it can to one end of the rounding interval of
    p, so that one unit more or less in I**2 + Q**2 would round to another power."""
    low = max(1024 * p - 512, 0)
    high = 1024 * p + 511
    goals = [list(range(low, low + 64)), list(range(high, high - 64, -1))]
    goals = goals[0] + goals[1] if rng.random() < 0.5 else goals[1] + goals[0]
    for goal in goals:
        first = min(math.isqrt(goal), 32767)
        for value_i in range(first, -1, -1):
            square_q = goal - value_i * value_i
            value_q = math.isqrt(square_q)
            if value_q > 32767:
                break
            if value_q * value_q == square_q:
                return (rng.choice([-1, 1]) * value_i, rng.choice([-1, 1]) * value_q)
    raise ValueError(p)


def fill_null(rng, bins, total):
    """The empty bins with powers summing to exactly total, each at an end of its rounding interval."""
    weights = [rng.uniform(0.2, 1.0) for _ in NULL_FREQ]
    shares = [int(total * w / sum(weights)) for w in weights]
    shares[-1] = total - sum(shares[:-1])
    for k, share in zip(NULL_FREQ, shares):
        bins[k % 256] = power_point(rng, share)
    loud_neighbours(rng, bins)
    assert leakage(bins)[1] == total
    return bins


def bound_bins(rng, bins, residue, offset):
    """bins with one reference carrier moved by a few units until eref is residue modulo 64, and the
    empty bins at N + offset, N being the least enull that leaks (64 N >= 3 eref)."""
    side = track(MODE_TRACK << 62, 0, 0, 0, bins)["side"]
    while True:
        trial = list(bins)
        r = rng.randrange(8)
        k = REF_FREQ[r] % 256
        trial[k] = (sat(trial[k][0] + rng.randint(-4, 4), 16), sat(trial[k][1] + rng.randint(-4, 4), 16))
        reference = leakage(trial)[2]
        if reference % 64 == residue and track(MODE_TRACK << 62, 0, 0, 0, trial)["side"] == side:
            break
    least = -(-3 * reference // 64)
    fill_null(rng, trial, least + offset)
    leak, null, reference = leakage(trial)
    assert leak == (offset >= 0) and 64 * null - 3 * reference == 64 * (least + offset) - 3 * reference
    return trial


def history_for(rng, bit_negative, match):
    """A hist that the next training bit turns into a match, or one that no next bit can."""
    patterns = [w for c in range(8) for w in (train_window(c), train_window(c) ^ 0xFF)]
    if match:
        choices = [h for h in range(256) if ((h << 1) | bit_negative) & 0xFF in patterns]
    else:
        choices = [h for h in range(256) if all(((h << 1) | bit) & 0xFF not in patterns for bit in (0, 1))]
    return rng.choice(choices)


def add_acquisition(vectors, rng, tag, word, thresh, energy_at, level, tie=False, full_scale=False):
    settings = settings_value(2, 6, 2, 2, 3, thresh)
    trial_bins = []
    for q in range(4):
        bins = noise_bins(rng, 40)
        if energy_at is not None and q == energy_at[0]:
            for k in REF_FREQ:
                bins[(k + energy_at[1]) % 256] = (rng.choice([-1, 1]) * level, rng.randint(-level, level))
                if full_scale:
                    bins[(k + energy_at[1]) % 256] = (-32768, -32768)
        trial_bins.append(bins)
    if tie:
        # the same energy at (0, m) and (3, 2): the earlier trial must win
        for k in REF_FREQ:
            trial_bins[3][(k + 2) % 256] = trial_bins[0][(k + energy_at[1]) % 256]
    result, found, table = acquire(trial_bins, thresh, word)
    if tie:
        assert table[(0, energy_at[1])] == table[(3, 2)]
    for q in range(4):
        last = q == 3
        expect = expect_word(result if last else 0, write=last, found=last and found)
        vectors.add_pass(tag, word, settings, q, trial_bins[q], expect)
    return result, found


def add_tracking(vectors, rng, tag, word, gains, bins, check_phase=True):
    kp, ki, kt = gains
    settings = settings_value(kp, ki, kt, rng.randint(0, 15), rng.randint(0, 15), 0x2000)
    result = track(word, kp, ki, kt, bins)
    expect = expect_word(result["word"], write=True, go=True, emit=result["emit"], cnt=result["cnt"],
                         est_valid=result["est_valid"], var_valid=result["var_valid"],
                         clamp=result["clamp"], a=result["a"], b=result["b"], check_phase=check_phase,
                         bw=result["bw"], incoherent=result["incoherent"], scattered=result["scattered"],
                         side=result["side"], late=result["late"], leak=result["leak"])
    vectors.add_pass(tag, word, settings, 0, bins, expect)
    return result


def check_fit(rng):
    """The fit recovers a known offset and slope from clean reference bins."""
    for _ in range(200):
        offset = rng.randint(-12000, 12000)
        slope = rng.uniform(-60, 60)
        bins = reference_bins(rng, 20000, offset, slope, rng.choice([-1, 1]), 0)
        result = track(LS_CLEAR_WORD | (2 << 62), 2, 6, 2, bins)
        assert abs(signed(result["a"] - offset, 16)) <= 16, (offset, result["a"])
        assert abs(signed(result["b"], 16) - slope) <= 1.5, (slope, signed(result["b"], 16))


def build(rng):
    vectors = Vectors(rng)

    # acquisition: found at a chosen (q, m), not found, and a tie
    for tag, q, m in [(3, 2, -3), (4, 0, 3), (5, 3, -4), (6, 1, 0)]:
        assert add_acquisition(vectors, rng, tag, LS_CLEAR_WORD, 0x2000, (q, m), 9000)[1]
    assert not add_acquisition(vectors, rng, 7, LS_CLEAR_WORD | 0x1234, 0xFFFFF, (1, 1), 5000)[1]
    add_acquisition(vectors, rng, 8, LS_CLEAR_WORD, 0x2000, (0, -1), 9000, tie=True)
    assert not add_acquisition(vectors, rng, 9, LS_CLEAR_WORD, 0x100, None, 0)[1]

    # threshold equal to the best energy and one above it, with every bin near a reference carrier
    # large, so that rounding and every term of the winning sum decide the outcome
    for tag in range(49, 57):
        trial_bins = []
        for q in range(4):
            bins = noise_bins(rng, 40)
            for k in REF_FREQ:
                for m in range(-4, 4):
                    bins[(k + m) % 256] = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
            trial_bins.append(bins)
        best = max(acquire(trial_bins, 0, 0)[2].values())
        thresh = best + tag % 2
        result, found, _ = acquire(trial_bins, thresh, LS_CLEAR_WORD)
        assert found == (tag % 2 == 0)
        settings = settings_value(2, 6, 2, 2, 3, thresh)
        for q in range(4):
            expect = expect_word(result if q == 3 else 0, write=q == 3, found=q == 3 and found)
            vectors.add_pass(tag, LS_CLEAR_WORD, settings, q, trial_bins[q], expect)

    # energies beyond 20 bits, up to 2**24 at full scale
    add_acquisition(vectors, rng, 40, LS_CLEAR_WORD, 0xFFFFF, (2, 1), 32767)
    add_acquisition(vectors, rng, 41, LS_CLEAR_WORD, 0xFFFFF, (3, -2), 0, full_scale=True)
    add_acquisition(vectors, rng, 42, LS_CLEAR_WORD, 0xFFFFF, (0, 3), 30000, tie=True)

    # tracking: a stream of symbols per tag, training bits from TRAIN, both polarities
    streams = []
    for tag in range(10, 16):
        fields = unpack(0)
        fields["mode"] = MODE_TRACK
        fields["f"] = rng.randint(-1024, 960)
        fields["theta"] = rng.randint(0, 0xFFFF)
        fields["t"] = rng.randint(-300, 300)
        streams.append({"tag": tag, "word": pack(fields), "start": rng.randint(0, 7),
                        "polarity": 1 if tag % 2 else -1, "symbol": 0})
    for _ in range(20):
        for stream in streams:
            c = (stream["start"] + stream["symbol"]) % 8
            bit = -1 if (TRAIN >> c) & 1 else 1
            bins = reference_bins(rng, rng.randint(3000, 20000), rng.randint(-3000, 3000),
                                  rng.uniform(-20, 20), bit * stream["polarity"], 200)
            gains = (rng.randint(0, 6), rng.randint(2, 10), rng.randint(0, 4))
            result = add_tracking(vectors, rng, stream["tag"], stream["word"], gains, bins)
            stream["word"] = result["word"]
            stream["symbol"] += 1
    for stream in streams:
        ls = unpack(stream["word"])
        assert ls["sync"] and ls["cnt"] == (stream["start"] + stream["symbol"]) % 8, stream

    # timing clamp at both ends, and a clamp on a word that already has tlim
    for tag, t, slope, tlim in [(20, 1500, -60, 0), (21, -1500, 60, 0), (22, 1535, -30, 1), (23, 0, 40, 0)]:
        fields = unpack(0)
        fields["mode"] = MODE_TRACK
        fields["t"] = t
        fields["tlim"] = tlim
        bins = reference_bins(rng, 15000, 1000, slope, 1, 0)
        add_tracking(vectors, rng, tag, pack(fields), (2, 6, 0), bins)

    # KT 0 with large slopes, from either end of the t field and of the clamp
    for tag, t, sign in [(43, -2048, 1), (44, 2047, -1), (45, -1536, 1), (46, 1535, -1), (47, 0, 1), (48, 0, -1)]:
        fields = unpack(0)
        fields["mode"] = MODE_TRACK
        fields["sync"] = 1
        fields["est_valid"] = tag % 2
        fields["t"] = t
        result = add_tracking(vectors, rng, tag, pack(fields), (0, 8, 0), slope_bins(rng, sign))
        assert signed(result["b"], 16) * sign > 500, result["b"]

    # timing passes: slopes up to a half turn between neighbours, t anywhere, and noise alone
    for tag in list(range(57, 64)) * 4:
        fields = unpack(rng.getrandbits(64))
        fields["mode"] = MODE_TRACK
        fields["acq"] = ACQ_TIMING
        fields["t"] = rng.randint(-1536, 1535)
        slope = rng.uniform(-4000, 4000) if tag % 3 else rng.uniform(-200, 200)
        if tag == 63:
            bins = noise_bins(rng, rng.choice([300, 32767]))
        else:
            bins = reference_bins(rng, rng.randint(3000, 20000), rng.randint(-30000, 30000), slope,
                                  rng.choice([-1, 1]), 200)
        gains = (rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 15))
        add_tracking(vectors, rng, tag, pack(fields), gains, bins)

    # spread on either side of a quarter turn (CORDIC phases share one parity, so spreads are even), and
    # every difference a half turn
    for tag, target in [(16, 16382), (17, 16384), (18, 16382), (19, 16384)]:
        fields = unpack(0)
        fields["mode"] = MODE_TRACK
        fields["acq"] = ACQ_TIMING
        fields["strike"] = 1
        fields["theta"] = rng.randint(0, 0xFFFF)
        fields["f"] = rng.randint(-2048, 2047)
        bins = set_leakage(rng, spread_bins(rng, target), tag % 2 == 1)
        result = add_tracking(vectors, rng, tag, pack(fields), (2, 6, 2), bins)
        assert result["incoherent"] == (target >= 16384) and result["lost"] >= result["incoherent"], result
        assert result["lost"] or unpack(result["word"])["strike"] == 0, result
    for tag, sign in [(18, 1), (19, -1)]:
        fields = unpack(0)
        fields["mode"] = MODE_TRACK
        fields["acq"] = ACQ_TIMING
        add_tracking(vectors, rng, tag, pack(fields), (2, 6, 2), tie_bins(rng, sign))
    for tag, sign in [(0, 1), (1, -1)]:
        bins = noise_bins(rng, 0)
        for r, k in enumerate(REF_FREQ):
            bins[k % 256] = (sign * 30000 * ref_sign(r) * (-1) ** r, 0)
        fields = unpack(0)
        fields["mode"] = MODE_TRACK
        fields["acq"] = ACQ_TIMING
        fields["strike"] = 1
        fields["t"] = -1536 if sign > 0 else 1535
        result = add_tracking(vectors, rng, tag, pack(fields), (2, 6, 2), bins)
        assert result["clamp"] and unpack(result["word"])["acq"] == ACQ_TIMING, result
        assert unpack(result["word"])["strike"] == 0, result

    # timing passes with the side step on either side of each bound and typical steps of the right timing
    # and of either alias: right, late (bw less 8192, which always clamps at the top) and early (no timing
    # unless the slope alone clamps earlier), all of it only with leakage
    targets = [12287, 12288, -12288, -12289, -24576, -24577, 32767, -32768, 0, 2500, -16384, -12000, 16384, 24000,
               9000, -10000]
    for number, target in enumerate(targets):
        bins = step_bins(rng, target, residue=BOUND_RESIDUE.get(target))
        for leak in (True, False):
            fields = unpack(rng.getrandbits(64))
            fields["mode"] = MODE_TRACK
            fields["acq"] = ACQ_TIMING
            fields["t"] = rng.randint(-1536, 1535)
            gains = (rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 15))
            result = add_tracking(vectors, rng, 40 + number, pack(fields), gains, set_leakage(rng, list(bins), leak))
            assert result["step"] == target and result["spread"] < 4096 and result["leak"] == leak, result
            bw = signed(result["bw"], 13)
            late = -24576 <= target <= -12289 and (leak or fields["t"] - bw < T_MIN)
            early = not -12288 <= target <= 12287 and not -24576 <= target <= -12289 and leak
            assert result["lost"] == (early and fields["t"] - bw >= T_MIN), result
            assert not late or (result["clamp"] and unpack(result["word"])["t"] == T_MAX), result
            if not result["lost"] and not late:
                assert unpack(result["word"])["t"] == min(max(fields["t"] - bw, T_MIN), T_MAX), result

    # an early side step where the slope alone clamps earlier: the pass clamps and finds no timing just
    # above the bound
    for number, (t, along, target) in enumerate([(-1536, 120, 16384), (-1400, 40, 20000), (-1536, -60, 14000)]):
        fields = unpack(0)
        fields["mode"] = MODE_TRACK
        fields["acq"] = ACQ_TIMING
        fields["t"] = t
        bins = set_leakage(rng, step_bins(rng, target, along), True)
        result = add_tracking(vectors, rng, 58 + number, pack(fields), (2, 6, 2), bins)
        assert result["side"] and not result["late"], result
        assert result["lost"] == (t - signed(result["bw"], 13) >= T_MIN), result
        if not result["lost"]:
            new = unpack(result["word"])
            assert result["clamp"] and new["t"] == T_MIN and new["acq"] == ACQ_TIMING, new

    # a late step on slopes near a half turn between neighbours, so that t - bw + 8192 reaches 14,000,
    # and from the ends of the t field
    for number, (t, along) in enumerate([(2047, -3750), (1535, -3750), (-1536, -3700), (-2048, 3700)]):
        fields = unpack(0)
        fields["mode"] = MODE_TRACK
        fields["acq"] = ACQ_TIMING
        fields["sync"] = number % 2
        fields["t"] = t
        bins = step_bins(rng, -16384 + rng.randint(-2000, 2000), along)
        result = add_tracking(vectors, rng, 54 + number, pack(fields), (2, 6, 2), set_leakage(rng, bins, True))
        assert result["late"] and not result["lost"] and abs(signed(result["bw"], 13)) > 3000, result
        new = unpack(result["word"])
        assert result["clamp"] and new["t"] == T_MAX and new["tlim"] and new["acq"] == ACQ_TIMING, new

        # without leakage the late step moves only a slope that alone clamps earlier
        result = add_tracking(vectors, rng, 54 + number, pack(fields), (2, 6, 2), set_leakage(rng, bins, False))
        new = unpack(result["word"])
        assert result["late"] and not result["lost"], result
        bw = signed(result["bw"], 13)
        step = bw - 8192 if fields["t"] - bw < T_MIN else bw
        assert new["t"] == min(max(fields["t"] - step, T_MIN), T_MAX), (result, new)

    # phase and check passes from random words
    for tag in list(range(57, 64)) * 2:
        fields = unpack(rng.getrandbits(64))
        fields["mode"] = MODE_TRACK
        fields["acq"] = rng.choice([ACQ_PHASE, ACQ_CHECK])
        bins = reference_bins(rng, rng.randint(3000, 20000), rng.randint(-32768, 32767), rng.uniform(-60, 60),
                              rng.choice([-1, 1]), 200)
        if rng.random() < 0.5:
            set_leakage(rng, bins, True)
        gains = (rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 15))
        add_tracking(vectors, rng, tag, pack(fields), gains, bins)

    # the alias check on either side of a sixteenth of a turn, with and without a strike, on passes that
    # match the training word and passes that cannot, before and after sync, high only with leakage
    checks = [(ACQ_PHASE, strike, target, False, 0) for strike in (0, 1) for target in (4094, 4096)]
    checks += [(ACQ_CHECK, strike, target, False, 0) for strike in (0, 1) for target in (4094, 4096)]
    checks += [(acq, strike, target, True, 0) for acq in (ACQ_PHASE, ACQ_CHECK) for strike in (0, 1)
               for target in (4094, 4096)]
    checks += [(ACQ_PHASE, 1, 4096, False, 1), (ACQ_CHECK, 1, 4096, False, 1), (ACQ_CHECK, 1, 4096, True, 1)]
    checks = [check + (leak,) for check in checks for leak in (True, False)]
    for number, (acq, strike, target, match, sync, leak) in enumerate(checks):
        tag = 20 + number % 40
        fields = unpack(rng.getrandbits(64))
        fields["mode"] = MODE_TRACK
        fields["acq"] = acq
        fields["strike"] = strike
        fields["sync"] = sync
        bins = set_leakage(rng, spread_bins(rng, target), leak)
        fields["hist"] = history_for(rng, int(track(pack(fields), 0, 0, 0, bins)["dbit"] < 0), match)
        gains = (rng.randint(0, 6), rng.randint(2, 10), rng.randint(0, 4))
        result = add_tracking(vectors, rng, tag, pack(fields), gains, bins)
        new = unpack(result["word"])
        high = target >= 4096 and leak
        assert result["scattered"] == (target >= 4096) and result["high"] == high, result
        if high and strike and not sync:
            assert result["lost"] and result["clamp"] and not result["emit"] and result["word"] == LS_NO_TIMING_WORD
        else:
            assert not result["lost"] and result["emit"] == (match or bool(sync)), (checks[number], result)
            assert new["acq"] == (0 if result["emit"] else ACQ_CHECK), (checks[number], new)
            assert new["strike"] == (0 if result["emit"] else strike | high), (checks[number], new)

    # the side step in phase and check passes, on either side of its bounds, with and without a strike,
    # before and after sync, on passes that match the training word and passes that cannot, with and
    # without leakage
    checks = [(acq, strike, target, match, 0) for acq in (ACQ_PHASE, ACQ_CHECK) for strike in (0, 1)
              for target in (12287, 12288, -12288, -12289, 16384, -16384) for match in (False, True)]
    checks += [(acq, strike, target, False, 1) for acq in (ACQ_PHASE, ACQ_CHECK) for strike in (0, 1)
               for target in (-12289, 16384)]
    for number, (acq, strike, target, match, sync) in enumerate(checks):
        bins = step_bins(rng, target, residue=BOUND_RESIDUE.get(target))
        for leak in (True, False):
            tag = (2 * number + leak) % 40
            fields = unpack(rng.getrandbits(64))
            fields["mode"] = MODE_TRACK
            fields["acq"] = acq
            fields["strike"] = strike
            fields["sync"] = sync
            bins = set_leakage(rng, list(bins), leak)
            fields["hist"] = history_for(rng, int(track(pack(fields), 0, 0, 0, bins)["dbit"] < 0), match)
            gains = (rng.randint(0, 6), rng.randint(2, 10), rng.randint(0, 4))
            result = add_tracking(vectors, rng, tag, pack(fields), gains, bins)
            new = unpack(result["word"])
            side = not -12288 <= target <= 12287
            assert result["side"] == side and not result["scattered"], result
            side = side and leak
            if side and strike and not sync:
                assert result["lost"] and not result["emit"] and result["word"] == LS_NO_TIMING_WORD, result
            else:
                assert not result["lost"] and result["emit"] == (match or bool(sync)), (checks[number], result)
                assert new["strike"] == (0 if result["emit"] else strike | side), (checks[number], new)

    # tracking passes (acq 0): side steps with leakage apart only strike, and two in a row drop sync and
    # the estimates and send the stream to a timing pass, which is late and clamps, then right, and the
    # phase pass and check passes lead back to tracking once the training word matches again. A side step
    # without leakage counts as none, with or without a strike.
    fields = unpack(0)
    fields["mode"] = MODE_TRACK
    fields["sync"] = 1
    fields["est_valid"] = 1
    fields["cnt"] = rng.randint(0, 7)
    fields["t"] = rng.randint(-300, 300)
    word = pack(fields)
    steps = [(0, True), (-16384, True), (0, True), (16384, True), (16384, False), (-16384, False), (3000, True),
             (-12000, True), (12288, True), (-16384, True), (-16384, True), (0, True)]
    for target, leak in steps:
        before = unpack(word)
        bins = set_leakage(rng, step_bins(rng, target, rng.uniform(5, 20)), leak)
        result = add_tracking(vectors, rng, 1, word, (2, 6, 2), bins)
        word = result["word"]
        new = unpack(word)
        side = not -12288 <= target <= 12287 and leak
        assert not result["lost"], result
        if before["acq"] == 0:
            assert result["emit"] == bool(before["sync"]), (target, before, new)
            assert new["strike"] == int(side and not before["strike"]), (target, before, new)
            assert new["acq"] == (ACQ_TIMING if side and before["strike"] else 0), (target, before, new)
            dropped = side and before["strike"]
            assert new["sync"] == int(not dropped) and new["est_valid"] == int(not dropped), (target, before, new)
            assert not dropped or (new["hist"] == 0 and new["cnt"] == 0 and new["var_valid"] == 0), new
        else:
            assert not result["emit"] and new["strike"] == 0, (target, before, new)
    assert unpack(word)["acq"] == ACQ_PHASE and not unpack(word)["sync"]

    # random tracking words with side steps, with and without a strike
    for number in range(16):
        fields = unpack(rng.getrandbits(64))
        fields["mode"] = MODE_TRACK
        fields["acq"] = 0
        fields["strike"] = number % 2
        target = rng.choice([rng.randint(-32768, -12289), rng.randint(12288, 32767), rng.randint(-12288, 12287)])
        gains = (rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 15))
        bins = set_leakage(rng, step_bins(rng, target), rng.random() < 0.5)
        add_tracking(vectors, rng, 2 + number, pack(fields), gains, bins)

    # a stream left without timing is not found again, whatever its energy
    for tag in (61, 62):
        word, found = add_acquisition(vectors, rng, tag, LS_NO_TIMING_WORD | rng.getrandbits(47), 0x2000,
                                      (rng.randint(0, 3), rng.randint(-4, 3)), 9000)
        assert not found

    # found, then the timing pass, the phase pass and check passes up to sync
    for tag in (2, 16, 17):
        word, found = add_acquisition(vectors, rng, tag, LS_CLEAR_WORD, 0x2000, (rng.randint(0, 3), rng.randint(-4, 3)),
                                      9000)
        assert found and unpack(word)["acq"] == ACQ_TIMING
        start = rng.randint(0, 7)
        for symbol in range(12):
            acq = unpack(word)["acq"]
            c = (start + symbol) % 8
            bit = -1 if (TRAIN >> c) & 1 else 1
            bins = reference_bins(rng, rng.randint(3000, 20000), rng.randint(-3000, 3000), rng.uniform(-300, 300),
                                  bit, 100)
            result = add_tracking(vectors, rng, tag, word, (2, 6, 2), bins)
            word = result["word"]
            following = {ACQ_TIMING: (ACQ_TIMING, ACQ_PHASE), ACQ_PHASE: (0, ACQ_CHECK), ACQ_CHECK: (0, ACQ_CHECK),
                         0: (0,)}[acq]
            assert not result["lost"] and unpack(word)["acq"] in following, (acq, unpack(word))
        ls = unpack(word)
        assert ls["sync"] and ls["acq"] == 0 and ls["strike"] == 0, ls

    # found, a high spread in the phase pass and again in the next check pass: no timing, and the stream
    # is not found again
    for tag in (18, 19):
        word, found = add_acquisition(vectors, rng, tag, LS_CLEAR_WORD, 0x2000, (rng.randint(0, 3), rng.randint(-4, 3)),
                                      9000)
        assert found
        bins = reference_bins(rng, 15000, rng.randint(-3000, 3000), rng.uniform(-100, 100), 1, 0)
        word = add_tracking(vectors, rng, tag, word, (2, 6, 2), bins)["word"]
        assert unpack(word)["acq"] == ACQ_PHASE
        for acq in (ACQ_PHASE, ACQ_CHECK):
            if tag == 19 and acq == ACQ_CHECK:
                # a low spread between the two keeps the strike
                bins = set_leakage(rng, spread_bins(rng, 4094), True)
                result = add_tracking(vectors, rng, tag, word, (2, 6, 2), bins)
                word = result["word"]
                assert unpack(word)["acq"] == ACQ_CHECK and unpack(word)["strike"] == 1, unpack(word)
            result = add_tracking(vectors, rng, tag, word, (2, 6, 2), set_leakage(rng, spread_bins(rng, 4096), True))
            word = result["word"]
        assert result["lost"] and word == LS_NO_TIMING_WORD, result
        word, found = add_acquisition(vectors, rng, tag, word, 0x2000, (rng.randint(0, 3), rng.randint(-4, 3)), 9000)
        assert not found and word == LS_NO_TIMING_WORD

    # the leakage bound: eref a multiple of 64 with enull at N - 1, N and N + 1 (64 N = 3 eref), and eref one
    # above or below a multiple of 64 with enull at N - 1 and N. Every empty bin lies at an end of its
    # rounding interval, and the data carriers and the bins next to the carriers are loud. Each bound
    # decides an early side step in a timing pass, a second side step on a tracking pass and a high check
    # pass with a strike.
    bounds = [(0, -1), (0, 0), (0, 1), (1, -1), (1, 0), (63, -1), (63, 0)]
    for number, (residue, offset) in enumerate(bounds):
        leak = offset >= 0
        for acq in (ACQ_TIMING, 0, ACQ_CHECK):
            fields = unpack(0)
            fields["mode"] = MODE_TRACK
            fields["acq"] = acq
            fields["strike"] = int(acq != ACQ_TIMING)
            fields["sync"] = int(acq == 0)
            fields["est_valid"] = int(acq == 0)
            fields["t"] = rng.randint(-200, 200)
            bins = bound_bins(rng, step_bins(rng, rng.choice([16384, 20000, -9000 - 16384]), rng.uniform(-20, 20)),
                              residue, offset)
            result = add_tracking(vectors, rng, 30 + number, pack(fields), (2, 6, 2), bins)
            new = unpack(result["word"])
            assert result["side"] and not result["late"] and result["leak"] == leak, result
            if acq == 0:
                assert not result["lost"] and new["acq"] == (ACQ_TIMING if leak else 0), (result, new)
                assert new["sync"] == int(not leak) and new["strike"] == 0, new
            else:
                assert result["lost"] == leak, result

    # extremes: full-scale bins, all-zero bins, random words
    extreme = [(-32768, -32768)] * 256
    add_tracking(vectors, rng, 24, (2 << 62) | rng.getrandbits(62), (15, 15, 15), extreme)
    add_tracking(vectors, rng, 25, (2 << 62) | rng.getrandbits(62), (0, 0, 0), [(0, 0)] * 256)
    mixed = [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(256)]
    add_tracking(vectors, rng, 26, (2 << 62) | rng.getrandbits(62), (0, 1, 0), mixed)
    for tag in range(27, 40):
        add_tracking(vectors, rng, tag, (2 << 62) | rng.getrandbits(62),
                     (rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 15)), noise_bins(rng, 32767))
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    check_fit(rng)
    vectors = build(rng)
    os.makedirs(args.folder, exist_ok=True)
    vectors.write(args.folder)
    print(f"{len(vectors.headers)} passes written to {args.folder}")


if __name__ == "__main__":
    main()
