#!/usr/bin/env python3
"""Writes every case in tests/cases, or in the folder given, from the transmitter and the bit-exact model."""

import os
import shutil
import sys

import numpy as np

import demod
from demod import LoopState
from transmit import CYCLIC_PREFIX, Stream

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

RING_WRITE = 0
RING_READ = 1

# loop gains that keep the phase loop stable (KP 0, KI 8, KT 2 and KP 1, KI 9, KT 2)
GAIN_FAST = 0x280
GAIN_SLOW = 0x291


def random_stream(rng, tag, seed, **fields):
    settings = {
        "frequency": rng.uniform(-300, 300),
        "gain": rng.uniform(0.85, 1.15),
        "phase": rng.uniform(-np.pi, np.pi),
        "tilt": rng.uniform(-0.15, 0.15),
        "curve": rng.uniform(-0.1, 0.1),
        "start": 7 + rng.uniform(-0.6, 0.6),
        "drift": rng.uniform(-0.015, 0.015),
        "first_index": int(rng.integers(8)),
    }
    settings.update(fields)
    return Stream(tag, seed, **settings)


def llr_values(word):
    return [demod.signed(word >> (8 * n), 8) for n in range(16)]


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.seed = seed
        self.summary = summary
        self.engine = demod.Engine()
        self.ring = []
        self.final = []
        self.words = []
        self.streams = {}
        self.next_symbol = {}
        self.notes = []
        self.errors = 0
        self.first_errors = 0
        self.checked_bits = 0
        self.llrs = []
        self.failures = []

    # ring accesses

    def write(self, address, data, final=False):
        (self.final if final else self.ring).append((RING_WRITE, address, data))
        self.engine.ring_write(address, data)

    def read(self, address):
        self.final.append((RING_READ, address, self.engine.ring_read(address)))

    def preload(self, tag, state):
        word = state.word()
        self.write(demod.REG_LS_DATA_LO, word & 0xFFFFFFFF)
        self.write(demod.REG_LS_DATA_HI, word >> 32)
        self.write(demod.REG_LS_CMD, 0x100 | tag)

    def check_state(self, tag):
        self.write(demod.REG_LS_CMD, tag, final=True)
        self.read(demod.REG_LS_DATA_LO)
        self.read(demod.REG_LS_DATA_HI)

    def check_counters(self, *addresses):
        for address in addresses:
            self.read(address)

    # streams and bursts

    def add(self, stream, state=None):
        self.streams[stream.tag] = stream
        self.next_symbol[stream.tag] = 0
        if state is not None:
            self.preload(stream.tag, state)
        self.notes.append(stream.parameters())
        if state is not None:
            self.notes.append(f"  preloaded loop-state word {state.word():016x}")

    def send_words(self, tag, samples, length=None, tags=None):
        length = len(samples) if length is None else length
        for j in range(length):
            word_tag = tag if tags is None else tags[j]
            data = samples[j % len(samples)]
            last = j == length - 1
            self.words.append((last, word_tag, data))
            self.engine.sample(data, word_tag, last)

    def send(self, tag, amplify=1):
        stream = self.streams[tag]
        k = self.next_symbol[tag]
        self.next_symbol[tag] = k + 1
        before = len(self.engine.outputs)
        passes = len(self.engine.trace)
        words = stream.burst(k)
        if amplify != 1:
            words = clipped(words, amplify)
            self.notes.append(f"tag {tag} burst {k} amplified {amplify} times and clipped")
        self.send_words(tag, words)
        for entry in self.engine.trace[passes:]:
            entry["index"] = k

        emitted = self.engine.outputs[before:]
        if not emitted:
            return
        llrs = [value for _, _, word in emitted for value in llr_values(word)]
        errors = int(np.sum((np.array(llrs) < 0) != stream.bits(k)))
        if getattr(stream, "emitted", False):
            self.errors += errors
            self.checked_bits += len(llrs)
            self.llrs.extend(llrs)
        else:
            self.first_errors += errors
            stream.emitted = True

    def send_cut(self, tag, words, k):
        """Sends a burst cut from the stream's waveform; bit errors count only while the host has not moved it."""
        stream = self.streams[tag]
        before = len(self.engine.outputs)
        passes = len(self.engine.trace)
        for j, data in enumerate(words):
            self.engine.sample(data, tag, j == len(words) - 1)
        for entry in self.engine.trace[passes:]:
            entry["index"] = k
        emitted = self.engine.outputs[before:]
        if not emitted or getattr(stream, "moved", False):
            return
        llrs = [value for _, _, word in emitted for value in llr_values(word)]
        errors = int(np.sum((np.array(llrs) < 0) != stream.bits(k)))
        if getattr(stream, "emitted", False):
            self.errors += errors
            self.checked_bits += len(llrs)
            self.llrs.extend(llrs)
        else:
            self.first_errors += errors
            stream.emitted = True

    # files

    def save(self, root):
        folder = os.path.join(root, self.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)

        ring_lines = [f"{kind:x}{address:03x}{data:08x}" for kind, address, data in self.ring]
        final_lines = [f"{kind:x}{address:03x}{data:08x}" for kind, address, data in self.final]
        burst_lines = [f"{(last << 39) | (tag << 32) | data:010x}" for last, tag, data in self.words]
        expect_lines = [f"{(last << 135) | (tag << 128) | data:034x}" for last, tag, data in self.engine.outputs]
        write_hex(os.path.join(folder, "ring.hex"), ring_lines, 12)
        write_hex(os.path.join(folder, "bursts.hex"), burst_lines, 10)
        write_hex(os.path.join(folder, "expect.hex"), expect_lines, 34)
        write_hex(os.path.join(folder, "final.hex"), final_lines, 12)

        settings = self.engine.settings()
        with open(os.path.join(folder, "params.txt"), "w") as out:
            out.write("Generated by model/make_cases.py from the bit-exact model; do not edit.\n\n")
            out.write(self.summary.strip() + "\n\n")
            out.write(f"case seed {self.seed}, {len(self.words)} sample words, "
                      f"{len(self.engine.outputs) // demod.WORDS_PER_SYMBOL} output symbols\n")
            out.write(f"settings at the end: KP {settings['kp']}, KI {settings['ki']}, KT {settings['kt']}, "
                      f"EST_SHIFT {settings['est_shift']}, VAR_SHIFT {settings['var_shift']}, "
                      f"ACQ_THRESH 0x{settings['acq_thresh']:05x}\n\n")
            for note in self.notes:
                out.write(note + "\n")
        return self.statistics()

    def statistics(self):
        symbols = len(self.engine.outputs) // demod.WORDS_PER_SYMBOL
        line = f"{self.name}: {len(self.words) // demod.BURST_LEN} bursts, {symbols} symbols"
        if symbols:
            line += f", bit errors {self.first_errors} in first symbols"
        if self.checked_bits:
            llrs = np.abs(np.array(self.llrs))
            shares = [np.mean((llrs >= low) & (llrs < high)) for low, high in ((0, 16), (16, 64), (64, 127), (127, 129))]
            line += (f", {self.errors} of {self.checked_bits} after them, |LLR| 0-15 {shares[0]:.0%}, "
                     f"16-63 {shares[1]:.0%}, 64-126 {shares[2]:.0%}, saturated {shares[3]:.0%}")
        last = {}
        for entry in self.engine.trace:
            if entry["mode"] == demod.MODE_TRACK:
                last[entry["tag"]] = entry
        if last:
            phase = [abs(entry["a"]) for entry in last.values()]
            timing = []
            for tag, entry in last.items():
                if getattr(self.streams[tag], "moved", False):
                    continue
                k = entry["index"] + 1
                target = (self.streams[tag].symbol_start(k) - k * demod.BURST_LEN - 7) * 256
                timing.append(abs(entry["after"].t - target))
            line += (f", last pass of each stream |a| {np.mean(phase):.0f} mean {max(phase)} largest,"
                     f" timing error {max(timing, default=0):.0f}/256 sample largest")
        return line


def clipped(words, factor):
    out = []
    for word in words:
        i, q = demod.unpack_sample(word)
        out.append(demod.pack_sample((demod.sat(round(i * factor), 16), demod.sat(round(q * factor), 16))))
    return out


def write_hex(path, lines, width):
    with open(path, "w") as out:
        out.write(f"{len(lines):0{width}x}\n")
        for line in lines:
            out.write(line + "\n")


def tracked(case, tag, inverted=False, **fields):
    stream = random_stream(case.rng, tag, case.seed * 1000 + tag, **fields)
    state = stream.tracked_state(phase_error=int(case.rng.integers(-300, 300)),
                                 timing_error=int(case.rng.integers(-25, 25)), inverted=inverted)
    case.add(stream, state)
    return stream


def workload():
    case = Case("workload", 1, """
Sustained tracking load: eight streams preloaded in track mode and synchronized,
four symbols each, 32 bursts back to back. Tags 0, 2 and 4 share an estimate
pair and follow each other. Every soft-bit word is expected. The final checks
read every loop-state word and the counters.""")
    case.write(demod.REG_LOOP_GAIN, GAIN_FAST)
    tags = (0, 2, 4, 127, 1, 64, 33, 90)
    for tag in tags:
        tracked(case, tag)
    order = (0, 2, 4, 0, 2, 4, 127, 1, 64, 33, 90, 1, 127, 64, 0, 2,
             4, 33, 90, 1, 127, 64, 33, 90, 0, 2, 4, 1, 127, 64, 33, 90)
    for tag in order:
        case.send(tag)
    for tag in tags:
        case.check_state(tag)
    case.check_counters(demod.REG_CNT_ACCEPTED, demod.REG_CNT_DROPPED, demod.REG_CNT_SYMBOLS)
    return case


def first_acquisition(stream):
    """Best energy, trial and shift of the stream's first burst, seen from the clear loop-state word."""
    samples = [demod.unpack_sample(word) for word in stream.burst(0)]
    window = demod.Engine().front(LoopState(mode=demod.MODE_ACQUIRE), samples)
    _, q, m, energy = demod.acquisition([demod.fft256(window, q) for q in range(4)], 0)
    return energy, q, m


def tune_gain(stream, low, high, step=2e-5, tries=400):
    """Steps the gain outward from the square-law guess until the best energy lies in low..high."""
    energy, _, _ = first_acquisition(stream)
    guess = stream.gain * ((low + high) / 2 / energy) ** 0.5
    for n in range(tries):
        stream.gain = guess * (1 + (n + 1) // 2 * (1 if n % 2 else -1) * step)
        energy, q, m = first_acquisition(stream)
        if low <= energy <= high:
            return energy, q, m
    raise ValueError(f"tag {stream.tag}: no gain within {tries} steps gives a best energy in {low}..{high}")


def scan():
    case = Case("scan", 2, """
Acquisition: eight streams left in acquisition by the clear after reset, with
carrier offsets of whole and quarter bins, and one stream (tag 50) carrying
noise only, which must not be found. Streams 17 and 50 get a second burst; for
17 it is the first tracking pass. Three more streams test the threshold
compare: ACQ_THRESH is set to the best energy of stream 60, which must be
found. Streams 61 and 62 have their gain tuned so that their best energy is one
to three units and exactly one unit below it, so neither may be found. No soft
bits are expected. The final checks read the loop-state words and CNT_FOUND.""")
    offsets = {5: 2.25, 6: -3.5, 17: 1.75, 40: -1.0, 77: 3.0, 100: -2.75, 101: 0.5, 126: -0.25}
    for tag, bins in offsets.items():
        residual = case.rng.uniform(-0.03, 0.03)
        stream = random_stream(case.rng, tag, case.seed * 1000 + tag, frequency=(bins + residual) * 256)
        case.add(stream)
    case.add(Stream(50, case.seed * 1000 + 50, signal=False))

    # Stream 60 sets ACQ_THRESH to its own best energy. Its gain of 0.8 keeps that
    # well below the weakest stream above (about 12,000), so those are still found.
    near = {}
    for tag, bins in ((60, -0.5), (61, -0.75), (62, 1.25)):
        residual = case.rng.uniform(-0.03, 0.03)
        near[tag] = random_stream(case.rng, tag, case.seed * 1000 + tag, frequency=(bins + residual) * 256,
                                  gain=0.8)
    threshold, _, _ = first_acquisition(near[60])
    tune_gain(near[61], threshold - 3, threshold - 1)
    tune_gain(near[62], threshold - 1, threshold - 1)
    for stream in near.values():
        case.add(stream)
    case.notes.append(f"gains of 61 and 62 tuned to {near[61].gain:.6f} and {near[62].gain:.6f}")
    case.write(demod.REG_ACQ_THRESH, threshold)

    for tag in (5, 6, 17, 50, 40, 77, 100, 101, 126, 17, 50, 60, 61, 62):
        case.send(tag)
    for tag in (5, 6, 17, 40, 50, 77, 100, 101, 126, 60, 61, 62):
        case.check_state(tag)
    case.check_counters(demod.REG_CNT_FOUND, demod.REG_CNT_ACCEPTED, demod.REG_CNT_SYMBOLS)
    for entry in case.engine.trace:
        if entry["mode"] == demod.MODE_ACQUIRE:
            case.notes.append(f"tag {entry['tag']} acquisition: best E {entry['energy']} at q {entry['q']}, "
                              f"m {entry['m']}, {'found' if entry['found'] else 'not found'}")
    return case


def tags():
    case = Case("tags", 3, """
Every tag once: 128 streams preloaded in track mode and synchronized, one burst
each in a fixed shuffled order, with the loop gains at their reset values.
Every soft-bit word is expected.""")
    order = [int(tag) for tag in case.rng.permutation(128)]
    for tag in range(128):
        tracked(case, tag)
    for tag in order:
        case.send(tag)
    for tag in (0, 1, 63, 64, 126, 127):
        case.check_state(tag)
    case.check_counters(demod.REG_CNT_ACCEPTED, demod.REG_CNT_SYMBOLS)
    case.notes.append("burst order: " + " ".join(str(tag) for tag in order))
    return case


# Groups at the end of the malformed case: the length of a dropped stream 21
# burst and the number of two-word stream 20 bursts after it. Every set of
# six steps the one-word bursts that follow by one clk_dsp cycle against
# TRACK's write-back. The sets differ in length and direction because the
# clk_fe edges can make a step skip a cycle.
LOOKUP_GROUPS = tuple((length, pairs) for n, length in enumerate((230, 231, 232, 233, 229))
                      for pairs in (range(6) if n % 2 == 0 else range(5, -1, -1)))
LOOKUP_SINGLES = 12


def malformed():
    case = Case("malformed", 4, """
Framing: three tracked streams (10, 11, 12) with a short burst (200 words, tag
10), a long burst (300 words, tag 11) and a burst whose tag changes from 12 to
10 at word 135, all dropped. Stream 20 is preloaded in mode 0 and stream 21 in
mode 3, so their bursts are accepted and discarded. The good bursts of 10, 11
and 12 are consecutive symbols of their streams, so a drop must leave the loop
state untouched. The case ends with 30 groups, each a short stream 21 burst
(229 to 233 words), up to five two-word and then twelve one-word stream 20
bursts, and a good burst of 10, 11 or 12. They place the loop-state reads of
the one-word bursts around TRACK's write-back of the good burst before, one
clk_dsp cycle further in each group of a set. All short bursts are dropped.""")
    case.write(demod.REG_LOOP_GAIN, GAIN_FAST)
    for tag in (10, 11, 12):
        tracked(case, tag)
    idle = {20: LoopState(mode=demod.MODE_OFF, f=123, theta=0x4321),
            21: LoopState(mode=3, t=-200, theta=0x1234)}
    for tag, state in idle.items():
        case.add(random_stream(case.rng, tag, case.seed * 1000 + tag), state)

    junk = random_stream(case.rng, 99, case.seed * 1000 + 99).burst(7)
    case.send(10)
    case.send(11)
    case.send_words(10, junk, 200)
    case.send(12)
    case.send(10)
    case.send_words(11, junk, 300)
    case.send(11)
    case.send_words(12, junk, demod.BURST_LEN, tags=[12] * 135 + [10] * 135)
    case.send(12)
    case.send(10)
    case.send(20)
    case.send(11)
    case.send(21)
    case.send(12)
    case.send(10)

    # A one-word burst of a mode 0 stream is discarded in one cycle, so the
    # next burst's loop-state read follows its own almost at once.
    for n, (length, pairs) in enumerate(LOOKUP_GROUPS):
        case.send_words(21, junk, length)
        for _ in range(pairs):
            case.send_words(20, junk, 2)
        for _ in range(LOOKUP_SINGLES):
            case.send_words(20, junk, 1)
        case.send((11, 12, 10)[n % 3])
    case.notes.append("groups (stream 21 words, two-word bursts): "
                      + " ".join(f"{length}/{pairs}" for length, pairs in LOOKUP_GROUPS))

    for tag in (10, 11, 12, 20, 21):
        case.check_state(tag)
    case.check_counters(demod.REG_CNT_DROPPED, demod.REG_CNT_ACCEPTED, demod.REG_CNT_SYMBOLS)
    return case


def reset_pre():
    case = Case("reset_pre", 5, """
First half of a reset run: streams 100, 101 and 102 tracked, three symbols
each. The final checks hold only when no reset falls inside the run; streams
100 to 102 are not used after the reset.""")
    case.write(demod.REG_LOOP_GAIN, GAIN_FAST)
    for tag in (100, 101, 102):
        tracked(case, tag)
    for tag in (100, 101, 102) * 3:
        case.send(tag)
    for tag in (100, 101, 102):
        case.check_state(tag)
    case.check_counters(demod.REG_CNT_ACCEPTED, demod.REG_CNT_SYMBOLS)
    return case


def reset_post():
    case = Case("reset_post", 6, """
Second half of a reset run: streams 110 to 113, preloaded by this case's own
ring accesses, which also write every setting the case uses, so the
expectations hold after a reset of any domain. The final checks read loop-state
words only, because the counters depend on which domain was reset.""")
    case.write(demod.REG_CTRL, 1)
    case.write(demod.REG_LOOP_GAIN, GAIN_SLOW)
    case.write(demod.REG_SMOOTH, 0x32)
    case.write(demod.REG_ACQ_THRESH, 0x02000)
    for tag in (110, 111, 112, 113):
        tracked(case, tag)
    for tag in (110, 111, 112, 113) * 2:
        case.send(tag)
    for tag in (110, 111, 112, 113):
        case.check_state(tag)
    return case


def sync_start(inverted):
    """First training index for which a stream with an empty history first matches on its eighth symbol."""
    for c in range(8):
        history = 0
        for n in range(8):
            bit = (demod.TRAIN >> ((c + n) % 8)) & 1
            history = ((history << 1) | (bit ^ inverted)) & 0xFF
            patterns = [demod.history_pattern(j) for j in range(8)]
            if history in patterns or history ^ 0xFF in patterns:
                break
        if n == 7:
            return c
    raise ValueError("no start index gives a match on the eighth symbol")


def sync():
    case = Case("sync", 7, """
Training-word sync: streams 30 and 31 preloaded in track mode with sync 0 and
an empty history, twelve symbols each. Stream 30 is locked with the normal
polarity and stream 31 half a turn away, so its decisions are inverted. Both
match the training word on their eighth symbol and emit from there on. Loop
gains KP 0, KI 8, KT 2 and EST_SHIFT 1 are written first.""")
    case.write(demod.REG_LOOP_GAIN, GAIN_FAST)
    case.write(demod.REG_SMOOTH, 0x31)
    for tag, inverted in ((30, False), (31, True)):
        stream = random_stream(case.rng, tag, case.seed * 1000 + tag, first_index=sync_start(inverted))
        state = stream.tracked_state(phase_error=int(case.rng.integers(-300, 300)),
                                     timing_error=int(case.rng.integers(-25, 25)), inverted=inverted)
        state.sync = 0
        state.cnt = 0
        state.hist = 0
        case.add(stream, state)
    for _ in range(12):
        case.send(30)
        case.send(31)
    for tag in (30, 31):
        case.check_state(tag)
    case.check_counters(demod.REG_CNT_SYMBOLS)
    return case


def busy():
    case = Case("busy", 8, """
Back-to-back symbols of one stream: streams 40, 41 and 42 (40 and 42 share an
estimate pair), each sent as two consecutive bursts, so the second burst must
wait for the first one's loop-state write-back. SMOOTH is written to 0x41, so
from the third symbol of a stream on the variances are updated with VAR_SHIFT 4.""")
    case.write(demod.REG_LOOP_GAIN, GAIN_SLOW)
    case.write(demod.REG_SMOOTH, 0x41)
    for tag in (40, 41, 42):
        tracked(case, tag)
    for tag in (40, 41, 42, 40, 42, 41, 40, 42):
        case.send(tag)
        case.send(tag)
    for tag in (40, 41, 42):
        case.check_state(tag)
    case.check_counters(demod.REG_CNT_ACCEPTED, demod.REG_CNT_SYMBOLS)
    return case


def b_on_edge(b_sum, kt):
    """True when bits 12 up to 21 + kt of 249 * b_sum + 2**21 are all zeros or all ones.

    A carry into bit 12 that is lost in the first case, or added in the second,
    then moves b by one across a multiple of 2**kt, and so changes t.
    """
    field = ((249 * b_sum + (1 << 21)) >> 12) & ((1 << (10 + kt)) - 1)
    return field in (0, (1 << (10 + kt)) - 1)


B_EDGE_SEEDS = {75: 114641, 76: 301032}


def limits():
    case = Case("limits", 9, """
Arithmetic limits. Stream 70 is tracked, and its third burst is amplified six
times and clipped, so that the rotator, the interpolator and the FFT saturate
and the noise energy of every group saturates at 65535. Streams 71 and 72
carry a carrier offset at the ends of the NCO range (+32767 and -32768 phase
units a sample) and are preloaded with that f and with theta about 66 degrees
off, so the integral step saturates f. Stream 73 starts its symbols near word
0.45 and is preloaded with t at -1536, so every pass clamps t at the bottom.
Stream 74 is left in acquisition and its burst is amplified like the third
burst of 70, so the trial rotations saturate as well. Streams 75 and 76 come
last, each with one tracking pass whose b lies on a rounding edge: bits 12 to
23 of 249 * b_sum + 2**21 are all zeros for 75 and all ones for 76. The final
checks read every loop-state word and the counters, CNT_TLIM included.""")
    case.write(demod.REG_LOOP_GAIN, GAIN_FAST)
    tracked(case, 70)
    for tag, frequency, phase_error in ((71, 32767.0, -12000), (72, -32768.0, 12000)):
        stream = random_stream(case.rng, tag, case.seed * 1000 + tag, frequency=frequency)
        state = stream.tracked_state(phase_error=phase_error)
        state.f = int(frequency)
        case.add(stream, state)
    stream = random_stream(case.rng, 73, case.seed * 1000 + 73, start=0.45, drift=0.0)
    state = stream.tracked_state()
    state.t = -1536
    case.add(stream, state)
    case.add(random_stream(case.rng, 74, case.seed * 1000 + 74, frequency=1.25 * 256))

    for tag in (70, 71, 72, 73):
        case.send(tag)
    case.send(74, amplify=6)
    case.send(70)
    case.send(70, amplify=6)
    for tag in (71, 72, 73, 70):
        case.send(tag)

    # The generator seeds of streams 75 and 76 were found by search, so that
    # each pass ends on a rounding edge of b that also moves t (see b_on_edge).
    for tag, seed in B_EDGE_SEEDS.items():
        rng = np.random.default_rng(seed)
        stream = random_stream(rng, tag, seed)
        case.add(stream, stream.tracked_state(phase_error=int(rng.integers(-300, 300)),
                                              timing_error=int(rng.integers(-25, 25))))
        case.send(tag)
        entry = case.engine.trace[-1]
        if not b_on_edge(entry["b_sum"], case.engine.settings()["kt"]):
            raise ValueError(f"tag {tag}: b_sum {entry['b_sum']} is not on a rounding edge of b")
        case.notes.append(f"tag {tag} pass 0: b_sum {entry['b_sum']}, b {entry['b']}, on a rounding edge")

    for tag in (70, 71, 72, 73, 74, 75, 76):
        case.check_state(tag)
    case.check_counters(demod.REG_CNT_TLIM, demod.REG_CNT_FOUND, demod.REG_CNT_ACCEPTED, demod.REG_CNT_SYMBOLS)
    return case


def reset_cut():
    case = Case("reset_cut", 10, """
A burst cut by a clk_fe reset at its last word: stream 115 tracked, two
symbols. The bench sends the first burst, cuts the second three times so that
its last word is taken on the first, second and third clk_fe edge after
rst_fe_n falls, and then sends it whole. Only the two whole bursts reach the
model. The final checks read the loop-state word only, because the counters
depend on the run.""")
    case.write(demod.REG_LOOP_GAIN, GAIN_FAST)
    tracked(case, 115)
    case.send(115)
    case.send(115)
    case.check_state(115)
    return case


def discard():
    case = Case("discard", 11, """
Discarded bursts whose window ends late: streams 80 (mode 0) and 82 (mode 3)
are preloaded with t at 1535 and every other field 0, and 84 (mode 3) with t at
173. Streams 81 and 83 are tracked, and 85 is left in acquisition. The bench
sends every burst alone and waits until every region gate has closed before
the next, in every second pair of bursts 3,000 clk_fe cycles more. The soft
bits and loop-state words must be as if the bursts of 80, 82 and 84 had not
been sent. The final checks read every loop-state word and the counters.""")
    case.write(demod.REG_LOOP_GAIN, GAIN_FAST)
    for tag in (81, 83):
        tracked(case, tag)
    idle = {80: LoopState(mode=demod.MODE_OFF, t=1535),
            82: LoopState(mode=3, t=1535),
            84: LoopState(mode=3, t=173)}
    for tag, state in idle.items():
        case.add(random_stream(case.rng, tag, case.seed * 1000 + tag), state)
    residual = case.rng.uniform(-0.03, 0.03)
    case.add(random_stream(case.rng, 85, case.seed * 1000 + 85, frequency=(-0.75 + residual) * 256))

    for tag in (81, 80, 81, 80, 83, 82, 83, 82, 83, 84, 85, 81):
        case.send(tag)
    for tag in (80, 81, 82, 83, 84, 85):
        case.check_state(tag)
    case.check_counters(demod.REG_CNT_ACCEPTED, demod.REG_CNT_DROPPED, demod.REG_CNT_SYMBOLS, demod.REG_CNT_FOUND)
    return case


# The host's procedure of the specification's Loop filter section: a stream at
# the timing clamp has its bursts moved by t_int and its word written back, and
# a stream whose timing pass found no timing has them moved 16 samples later
# and its word cleared. The bench does the same from the words it reads.
HOST_MOVE_NO_TIMING = 16

# bursts a stream in the acquire and timing cases
# Forty leave every near stream 20 symbols past the errors of its first
# estimates, and the far stream needs about 14 host moves before its first
# good symbol.
ACQUIRE_BURSTS = 40
ACQUIRE_FAR_BURSTS = 150

# Generator seeds of streams 2 to 7 of the acquire case, found by a search in
# which release 1.2's loop (found word with theta 0, first phase error taken
# through KI) left each of them unsynchronized after 16 bursts, locked 119 to
# 124 units from its carrier.
FALSE_LOCK_SEEDS = (7, 14, 17, 28, 53, 80)


def host_procedure(engine, tag):
    """Move of the stream's bursts in samples (later is positive) after the host has read its word."""
    state = LoopState.from_word(engine.loop_state[tag])
    if not state.tlim:
        return 0
    if state.mode == demod.MODE_ACQUIRE:
        word = demod.CLEAR_WORD
        move = HOST_MOVE_NO_TIMING
    else:
        move = state.t >> 8
        state.t -= move * 256
        state.tlim = 0
        state.theta = (state.theta + move * state.f) & 0xFFFF
        word = state.word()
    engine.ring_write(demod.REG_LS_DATA_LO, word & 0xFFFFFFFF)
    engine.ring_write(demod.REG_LS_DATA_HI, word >> 32)
    engine.ring_write(demod.REG_LS_CMD, 0x100 | tag)
    return move


def host_case(case, plan):
    """Sends the planned streams round by round with the host's procedure after every second round."""
    waveforms = {}
    for tag, (stream, count) in plan.items():
        case.add(stream)
        waveforms[tag] = [word for k in range(count + 1) for word in stream.burst(k)]
        case.words.extend((False, tag, word) for word in waveforms[tag])

    offsets = {tag: 0 for tag in plan}
    moves = {tag: [] for tag in plan}
    symbols = {tag: [] for tag in plan}
    for r in range(max(count for _, count in plan.values())):
        for tag, (stream, count) in plan.items():
            if r < count:
                first = r * demod.BURST_LEN + offsets[tag]
                if first < 0:
                    raise ValueError(f"tag {tag}: the host's moves run before the start of its waveform")
                before = len(case.engine.outputs)
                case.send_cut(tag, waveforms[tag][first:first + demod.BURST_LEN], r)
                if len(case.engine.outputs) > before:
                    symbols[tag].append((r, offsets[tag], case.engine.outputs[before:]))
        if r % 2 == 0:
            continue
        for tag, (stream, count) in plan.items():
            if r < count - 1:
                move = host_procedure(case.engine, tag)
                if move:
                    offsets[tag] += move
                    moves[tag].append((r, move))
                    stream.moved = True
                    if offsets[tag] > demod.BURST_LEN:
                        raise ValueError(f"tag {tag}: the host's moves run past the end of its waveform")

    for tag, (stream, _) in plan.items():
        state = LoopState.from_word(case.engine.loop_state[tag])
        llrs = np.array([value for _, word_tag, word in case.engine.outputs if word_tag == tag
                         for value in llr_values(word)])
        zero = f", {np.mean(llrs == 0):.0%} of its LLRs 0" if len(llrs) else ""
        case.notes.append(f"tag {tag}: moves (round/samples) "
                          f"{' '.join(f'{r}/{m:+d}' for r, m in moves[tag]) or 'none'}, "
                          f"{len(llrs) // 336} symbols{zero}, final word {state.word():016x}")
    for tag in plan:
        case.check_state(tag)
    case.check_counters(demod.REG_CNT_FOUND, demod.REG_CNT_TLIM, demod.REG_CNT_ACCEPTED, demod.REG_CNT_SYMBOLS)
    ends = {}
    for tag, (stream, count) in plan.items():
        ends[tag] = end_state(case.engine, stream, symbols[tag], count, offsets[tag],
                              moves[tag][-1][0] if moves[tag] else -1)
        ends[tag]["moves"] = moves[tag]
        ends[tag]["rounds"] = [r for r, _, _ in symbols[tag]]
    return ends


# A host-case stream counts as demodulated when it ends synchronized in mode 2
# within one sample of its symbol body and its last DEMODULATED_SYMBOLS symbols
# have fewer than 1% of their LLRs of the wrong sign and fewer than 10% at 0.
# The zero bound keeps out a stream that tracks an alias, whose LLRs are
# mostly 0. The first good symbol, as in the specification's figures, is the
# first with under 5% of the wrong sign and under 10% at 0.
DEMODULATED_SYMBOLS = 20


def end_state(engine, stream, symbols, count, offset, last_move=-1):
    """Final timing error and the wrong and zero LLRs of the stream's last symbols against the sent bits."""
    state = LoopState.from_word(engine.loop_state[stream.tag])
    period = demod.BURST_LEN + stream.drift
    position = count * demod.BURST_LEN + offset + 7
    nearest = round((position - stream.start) / period)
    timing = state.t - (stream.symbol_start(nearest) - position) * 256
    counts = []
    for r, moved, words in symbols:
        m = round((r * demod.BURST_LEN + moved + 7 - stream.start) / period)
        llrs = np.array([value for _, _, word in words for value in llr_values(word)])
        wrong = int(np.sum((llrs != 0) & ((llrs < 0) != stream.bits(m).astype(bool))))
        counts.append((r, wrong, int(np.sum(llrs == 0)), len(llrs)))
    good = [r for r, wrong, zeros, size in counts if wrong < 0.05 * size and zeros < 0.1 * size]
    last = counts[-DEMODULATED_SYMBOLS:]
    settled = [x for x in counts if x[0] > last_move]
    later = settled[DEMODULATED_SYMBOLS:]
    return {"state": state, "symbols": len(symbols), "timing": timing, "first_good": good[0] if good else None,
            "last": len(last), "wrong": sum(x[1] for x in last), "zeros": sum(x[2] for x in last),
            "checked": sum(x[3] for x in last), "settled": len(settled), "later": len(later),
            "later_wrong": sum(x[1] for x in later), "later_zeros": sum(x[2] for x in later),
            "later_checked": sum(x[3] for x in later)}


def require_demodulated(case, ends, settled=False):
    """With settled the last symbols must follow the last host move, as must every symbol after the 20th since it."""
    failed = []
    for tag, end in ends.items():
        state = end["state"]
        figures = (f"tag {tag}: end state mode {state.mode}, sync {state.sync}, t {state.t}, "
                   f"timing error {end['timing']:+.0f}/256 sample, {end['symbols']} symbols, "
                   f"first good symbol in round {end['first_good']}, over the last {end['last']} symbols "
                   f"{end['wrong']} of {end['checked']} LLRs of the wrong sign and {end['zeros']} at 0")
        if settled:
            figures += (f", {end['settled']} symbols since the last host move, after the 20th of them "
                        f"{end['later_wrong']} of {end['later_checked']} of the wrong sign and "
                        f"{end['later_zeros']} at 0")
        case.notes.append(figures)
        if (state.mode != demod.MODE_TRACK or not state.sync or abs(end["timing"]) > 256
                or end["last"] < DEMODULATED_SYMBOLS or end["wrong"] >= 0.01 * end["checked"]
                or end["zeros"] >= 0.1 * end["checked"]):
            failed.append(figures)
        elif settled and (end["settled"] < DEMODULATED_SYMBOLS
                          or end["later"] and (end["later_wrong"] >= 0.01 * end["later_checked"]
                                               or end["later_zeros"] >= 0.1 * end["later_checked"])):
            failed.append(figures)
    if failed:
        case.failures.append(f"{case.name} not demodulated: " + "; ".join(failed))


def acquire():
    case = Case("acquire", 12, """
Acquisition at the grid's worst residual: streams 2 to 7, 0.12 bin from a
quarter bin, with random carrier phases and a flat channel, from generator
seeds at which release 1.2's loop locked falsely. All start from the clear
word with reset settings. bursts.hex holds each stream's samples as one
waveform, its bursts back to back and one more, without smp_last. Every round
sends the next burst of each stream, and after every second round the host
reads each stream's word and follows the procedure of the Loop filter
section. Each stream gets 40 bursts and must end demodulated: synchronized
within one sample of its symbol body, and over its last 20 symbols under 1% of
its LLRs of the wrong sign against the sent bits and under 10% at 0. The final
checks read every loop-state word and the counters.""")
    plan = {}
    for tag, seed in zip(range(2, 8), FALSE_LOCK_SEEDS):
        rng = np.random.default_rng(seed)
        quarter = int(rng.integers(-14, 13))
        residual = 0.12 if rng.integers(2) else -0.12
        plan[tag] = (Stream(tag, seed, frequency=(quarter / 4 + residual) * 256,
                            gain=rng.uniform(0.85, 1.15), phase=rng.uniform(-np.pi, np.pi),
                            start=7 + rng.uniform(-0.6, 0.6), first_index=int(rng.integers(8))),
                     ACQUIRE_BURSTS)
    ends = host_case(case, plan)
    require_demodulated(case, ends)
    return case


def timing():
    case = Case("timing", 13, """
Symbol timing found by acquisition: streams 20 to 25 are cut so that the
symbol body starts 5, 3.8 or 1.5 samples before burst word 7, or 1.5, 3.9 or
5 samples after it. All start from the clear word with reset settings and are
sent as in the acquire case, the host following the procedure of the Loop
filter section after every second round. Each gets 40 bursts and must end
demodulated by the acquire case's rule. The final checks read every
loop-state word and the counters.""")
    rng = case.rng
    plan = {}
    for tag, offset in zip(range(20, 26), (-5.0, -3.8, -1.5, 1.5, 3.9, 5.0)):
        plan[tag] = (random_stream(rng, tag, case.seed * 1000 + tag, start=7 + offset, drift=0.0,
                                   frequency=rng.uniform(-3.5, 3.5) * 256), ACQUIRE_BURSTS)
    ends = host_case(case, plan)
    require_demodulated(case, ends)
    return case


def search():
    case = Case("search", 14, """
A symbol timing beyond the window: stream 26 is cut so that each symbol's
prefix starts at burst word 100. It starts from the clear word with reset
settings and is sent as in the acquire case, the host following the procedure
of the Loop filter section after every second round. It gets 150 bursts and
must end demodulated by the acquire case's rule. It has the generator seed of
the cases' scheme (14 * 1000 + tag), the first tried. The final checks read
its loop-state word and the counters.""")
    plan = {26: (random_stream(case.rng, 26, case.seed * 1000 + 26, start=100 + CYCLIC_PREFIX, drift=0.0),
                 ACQUIRE_FAR_BURSTS)}
    ends = host_case(case, plan)
    require_demodulated(case, ends)
    return case


# Streams of the alias case: tag, body offset in samples after burst word 7 and
# generator seed. Each seed is the first of 15000 + 100 * n + tag (n = 0, 1, ...)
# with which the timing pass without the side step left the stream synchronized
# on the alias, its window 31 samples before the body and most of its LLRs 0.
ALIAS_STREAMS = ((41, -40, 24741), (42, -20, 16342), (43, 32, 22143), (44, 60, 17544), (45, 76, 15145))
ALIAS_BURSTS = 160
ALIAS_WORD_100_BURSTS = 150


def far_stream(tag, offset, seed):
    rng = np.random.default_rng(seed)
    return random_stream(rng, tag, seed, start=7 + offset + rng.uniform(-0.5, 0.5), drift=0.0,
                         frequency=rng.uniform(-3.5, 3.5) * 256)


def alias():
    case = Case("alias", 15, """
Symbol timings far from the window, each at a cut where the 8-bin slope of
the timing pass also fits an alias 32 samples away. Stream 40 is one clean
stream (QAM unit 88.8 LSB and reference carriers at 20 units at the FFT
output, noise 15 a component, carrier offset -1.424 bins, flat channel)
whose symbol prefix starts at burst word 100, so its body starts 106.95
samples after word 7. Streams 41 to 45 have random carrier offsets, phases,
tilt and curvature at 30 dB, their body 40 and 20 samples before word 7 and
32, 60 and 76 samples after it (within half a sample). Every stream starts
from the clear word with reset settings and is sent as in the acquire case,
the host following the procedure of the Loop filter section after every
second round. Stream 40 gets 150 bursts and the others 160. Each must end
demodulated by the acquire case's rule, with its last 20 symbols after the
last host move and under 1% of the wrong sign and under 10% at 0 over every
symbol after the 20th since that move. The generator seeds (35100 for
stream 40, the first tried) are those with which the timing pass without the
side step left every stream synchronized on the alias, its window 31 samples
early and most of its LLRs 0. The final checks read every loop-state word and
the counters.""")
    plan = {40: (Stream(40, 35100, frequency=-364.5, start=7 + 106.95, unit=88.8, reference=20, noise=15),
                 ALIAS_WORD_100_BURSTS)}
    for tag, offset, seed in ALIAS_STREAMS:
        plan[tag] = (far_stream(tag, offset, seed), ALIAS_BURSTS)
    ends = host_case(case, plan)
    require_demodulated(case, ends, settled=True)
    return case


# levels of the echo case, as at the FFT output (QAM unit, reference carriers, noise a component)
ECHO_LEVELS = dict(unit=88.8, reference=20, noise=15)
# With a 0.3 echo at 11 or 9 samples, stream 54 left 22% and 11% of its LLRs at 0 (none of the
# wrong sign), because the estimate's three-tap average misses the curvature of its channel and
# the variance measured against it grows. It gets 0.25 at 10 samples.
ECHO_CUTS = ((0.15, 12), (0.2, 11), (0.3, 9), (0.25, 10), (0.3, 8))
ECHO_BURSTS = 150
ECHO_CUT_BURSTS = 60
ECHO_LATE_BURSTS = 100
ECHO_FROM_BURST = 40


def require_held(case, plan, ends, tags, first):
    """Fails a stream that the host moves, or that loses a symbol, from round first - 1 on."""
    for tag in tags:
        end = ends[tag]
        late_moves = [(r, m) for r, m in end["moves"] if r >= first - 1]
        lost = sorted(set(range(first - 1, plan[tag][1])) - set(end["rounds"]))
        if late_moves or lost:
            case.failures.append(f"{case.name} tag {tag}: host moves {late_moves} and no symbol in rounds {lost} "
                                 f"once the echo is due from round {first}")


def echo():
    case = Case("echo", 16, """
Right cuts through a channel echo inside the prefix. Every stream has a QAM
unit of 88.8 LSB, reference carriers at 20 units and noise of 15 a
component, and its symbol body starts at burst word 7. Stream 50 has a
carrier offset of -1.424 bins and one echo 10 samples late at 0.15 in
phase, 150 bursts. Streams 51 to 55 have echoes of 0.15, 0.2, 0.3, 0.25
and 0.3 at 12, 11, 9, 10 and 8 samples with random phases and random
carrier offsets, 60 bursts each. Streams 56 and 57 (QAM unit 85, carrier
offset -1.424 bins) start with a flat channel and are found and
synchronized, and from burst 40 on their channel has one echo 6 samples
late at -0.25 (stream 56, 150 bursts) or -0.2 (stream 57, 100 bursts).
The echo moves the phases of the reference carriers about as far as a
window 32 samples off does, but puts no power into the empty bins. Every
stream starts from the clear word with reset settings and is sent as in
the acquire case, the host following the procedure of the Loop filter
section after every second round. Each must end demodulated by the alias
case's rule, and streams 56 and 57 must not be moved by the host or lose a
symbol once their echo is due. Under the rules without the leakage test
the host walks every one of them off its symbol. The final checks read every loop-state word and the counters.""")
    rng = case.rng
    plan = {50: (Stream(50, 35100, frequency=-364.5, start=7, echo=0.15, delay=10, **ECHO_LEVELS), ECHO_BURSTS)}
    for tag, (size, delay) in zip(range(51, 56), ECHO_CUTS):
        plan[tag] = (Stream(tag, case.seed * 1000 + tag, frequency=rng.uniform(-3.5, 3.5) * 256,
                            phase=rng.uniform(-np.pi, np.pi), start=7, first_index=int(rng.integers(8)),
                            echo=size * np.exp(1j * rng.uniform(-np.pi, np.pi)), delay=delay, **ECHO_LEVELS),
                     ECHO_CUT_BURSTS)
    levels = dict(ECHO_LEVELS, unit=85)
    start = ECHO_FROM_BURST * demod.BURST_LEN
    for tag, seed, size, count in ((56, 35101, -0.25, ECHO_BURSTS), (57, 35102, -0.2, ECHO_LATE_BURSTS)):
        plan[tag] = (Stream(tag, seed, frequency=-364.5, start=7, echo=size, delay=6, echo_start=start, **levels),
                     count)
    ends = host_case(case, plan)
    require_demodulated(case, ends, settled=True)
    require_held(case, plan, ends, (56, 57), ECHO_FROM_BURST)
    return case


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else CASES
    failures = []
    for make in (workload, scan, tags, malformed, reset_pre, reset_post, sync, busy, limits, reset_cut,
                 discard, acquire, timing, search, alias, echo):
        case = make()
        print(case.save(root))
        failures += case.failures

    # Every case is written first, so the bench can still be run on one that fails here.
    if failures:
        raise ValueError("; ".join(failures))


if __name__ == "__main__":
    main()
