"""Population study of symbol timing from the clear word."""

import argparse
import math
import multiprocessing
import os
import sys
import time
from collections import Counter

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--quick", action="store_true", help="a few streams of every group")
parser.add_argument("--workers", type=int, default=6)
parser.add_argument("--model", default=os.path.dirname(os.path.abspath(__file__)),
                    help="folder of the demod.py to study")
parser.add_argument("--parts", default="cuts,range,search,echo,gain",
                    help="comma-separated subset of cuts, range, search, echo, gain")
args = parser.parse_args()

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.abspath(args.model))
import demod  # noqa: E402
import transmit  # noqa: E402
from demod import LoopState  # noqa: E402

TAG = 5
HOST_EVERY = 2
RANGE_BURSTS = 160
SKIP = 20
MEASURE = 8
SEARCH_BURSTS = 150
SEARCH_START = 7 + 106.95


class MovableStream(transmit.Stream):
    """Stream whose bursts are cut at sample k*270 + shift, so the host can move the cut."""

    shift = 0
    study_unit = transmit.QAM_UNIT
    study_reference = transmit.REF_LEVEL

    # Levels go through the module constants, which every stream of a worker sets for itself.
    def levels(self):
        transmit.QAM_UNIT = self.study_unit
        transmit.REF_LEVEL = self.study_reference

    def burst(self, k):
        self.levels()
        words = np.arange(demod.BURST_LEN)
        position = k * demod.BURST_LEN + words + self.shift
        m0 = int(np.floor((position[0] - self.start) / (demod.BURST_LEN + self.drift)))
        x = self.received(position, range(m0 - 1, m0 + 3))
        x *= np.exp(2j * np.pi * self.frequency * position / 65536)
        return self.sample_words(x, k)

    def nearest_symbol(self, k):
        position = k * demod.BURST_LEN + 7 + self.shift
        return int(np.round((position - self.start) / (demod.BURST_LEN + self.drift)))

    def body_offset(self, k):
        """Start of the nearest symbol body against burst word 7 of burst k, in samples."""
        position = k * demod.BURST_LEN + 7 + self.shift
        return self.symbol_start(self.nearest_symbol(k)) - position

    def bits(self, m):
        self.levels()
        return self.symbol(m)[1]


def send(engine, words):
    for j, word in enumerate(words):
        engine.sample(word, TAG, j == len(words) - 1)


def llrs_of(outputs):
    return np.array([demod.signed(word >> (8 * n), 8) for _, _, word in outputs for n in range(16)])


def host(engine, stream):
    """The host procedure of the Loop filter section; returns the move in samples."""
    state = LoopState.from_word(engine.loop_state[TAG])
    if not state.tlim:
        return 0
    if state.mode == demod.MODE_ACQUIRE:
        engine.loop_state[TAG] = demod.CLEAR_WORD
        move = 16
    else:
        move = state.t >> 8
        state.theta = (state.theta + move * state.f) & 0xFFFF
        state.t &= 255
        state.tlim = 0
        engine.loop_state[TAG] = state.word()
    stream.shift += move
    return move


def classify(t, offset):
    error = t / 256 - offset
    if abs(error) <= 1.5:
        return "right"
    n = round(error / 32)
    if n != 0 and abs(error - 32 * n) <= 2:
        return "alias"
    return "other"


def noise_snr(unit, sigma):
    """SNR on the data subcarriers that gives noise of sigma a component in the samples."""
    return 10 * math.log10(demod.NFFT * 42 * unit ** 2 / (2 * sigma ** 2))


def make_stream(fields):
    fields = dict(fields)
    stream = MovableStream(TAG, fields.pop("seed"), **{name: value for name, value in fields.items()
                                                       if name not in ("qam_unit", "ref_level")})
    stream.study_unit = fields.get("qam_unit", MovableStream.study_unit)
    stream.study_reference = fields.get("ref_level", MovableStream.study_reference)
    return stream


# right cuts until sync or no timing

def cut_run(fields):
    stream = make_stream(fields)
    engine = demod.Engine()
    found_at = None
    for k in range(40):
        send(engine, stream.burst(k))
        entry = engine.trace[-1]
        state = LoopState.from_word(engine.loop_state[TAG])
        if entry["mode"] == demod.MODE_ACQUIRE and entry["found"] and found_at is None:
            found_at = k
        if state.mode == demod.MODE_ACQUIRE and state.tlim:
            return {"outcome": "timing" if entry["acq"] == 2 else "check"}
        if state.mode == demod.MODE_TRACK and state.sync:
            return {"outcome": "sync", "passes": k - found_at}
    return {"outcome": "open"}


def cut_tasks(count_scale):
    tasks = []
    for group in ("random", "grid"):
        base = 50000 if group == "random" else 70000
        for snr, count in ((15, 100), (20, 200), (25, 100), (30, 100)):
            rng = np.random.default_rng([99, snr, 0 if group == "random" else 1, count])
            for n in range(max(1, count // count_scale)):
                if group == "random":
                    frequency = rng.uniform(-3.5, 3.5) * 256
                else:
                    frequency = int(rng.integers(-13, 13)) * 64 + rng.choice([-1, 1]) * 0.12 * 256
                fields = dict(seed=base + 1000 * snr + n, frequency=frequency, gain=rng.uniform(0.85, 1.15),
                              phase=rng.uniform(-np.pi, np.pi), tilt=0.15 * rng.choice([-1, 1]),
                              curve=0.1 * rng.choice([-1, 1]), start=7 + rng.uniform(-0.5, 0.5),
                              first_index=int(rng.integers(8)), snr_db=snr)
                tasks.append((("cuts", group, snr), fields))
    return tasks


def cut_table(results):
    print("Right cuts that found no timing before they synchronized (tilt 0.15, curvature 0.1 rad)")
    print(f"{'carrier offset':36s}" + "".join(f"{snr:>14d} dB" for snr in (15, 20, 25, 30)))
    for group, name in (("random", "random, -3.5 to 3.5 bins"), ("grid", "0.12 bin from the acquisition grid")):
        cells = []
        for snr in (15, 20, 25, 30):
            rows = results[("cuts", group, snr)]
            turned = sum(row["outcome"] != "sync" for row in rows)
            cells.append(f"{turned} of {len(rows)}")
        print(f"{name:36s}" + "".join(f"{cell:>17s}" for cell in cells))
    passes = [row["passes"] for key, rows in results.items() if key[0] == "cuts" for row in rows
              if row["outcome"] == "sync"]
    outcomes = Counter(row["outcome"] for key, rows in results.items() if key[0] == "cuts" for row in rows)
    print(f"outcomes {dict(outcomes)}; tracking passes from found to sync {min(passes)} to {max(passes)}, "
          f"median {int(np.median(passes))}")
    print()


# end state by body offset, with the host

def walk_run(fields, bursts, stop):
    stream = make_stream(fields)
    engine = demod.Engine()
    moves = []
    moved_at = []
    silent = []
    since = wrong = zeros = checked = 0
    first_good = None
    for k in range(bursts):
        before = len(engine.outputs)
        send(engine, stream.burst(k))
        emitted = engine.outputs[before:]
        if not emitted:
            silent.append(k)
        if emitted:
            since += 1
            llrs = llrs_of(emitted)
            bits = stream.bits(stream.nearest_symbol(k)).astype(bool)
            w = int(np.sum((llrs != 0) & ((llrs < 0) != bits)))
            z = int(np.sum(llrs == 0))
            if first_good is None and w < 0.05 * len(llrs) and z < 0.1 * len(llrs):
                first_good = k
            if since > SKIP:
                wrong += w
                zeros += z
                checked += len(llrs)
        if k % HOST_EVERY == HOST_EVERY - 1:
            move = host(engine, stream)
            if move:
                moves.append(move)
                moved_at.append(k)
                since = wrong = zeros = checked = 0
        if stop and since >= SKIP + MEASURE:
            break
    final = LoopState.from_word(engine.loop_state[TAG])
    offset = stream.body_offset(k)
    kind = classify(final.t, offset) if final.mode == demod.MODE_TRACK else f"mode{final.mode}"
    if kind == "alias" and (final.acq != 0 or final.tlim or not final.sync):
        kind = "walking"
    returns = sum(1 for entry in engine.trace if entry["mode"] == demod.MODE_TRACK and entry["acq"] == 0
                  and entry["after"].acq == 2)
    return {"bursts": k + 1, "mode": final.mode, "sync": final.sync, "t": final.t, "offset": offset,
            "kind": kind, "moves": moves, "since": since, "wrong": wrong, "zeros": zeros, "checked": checked,
            "first_good": first_good, "returns": returns, "moved_at": moved_at, "silent": silent}


def demodulated(row, bound):
    return (row["mode"] == demod.MODE_TRACK and row["sync"] and row["kind"] == "right"
            and row["since"] >= SKIP + MEASURE and row["wrong"] < bound * row["checked"])


def range_tasks(count_scale):
    offsets = list(range(-60, 61, 2)) + list(range(62, 111, 4))
    tasks = []
    for i, offset in enumerate(offsets):
        rng = np.random.default_rng([17, i])
        for n in range(50):
            snr = 30.0 if n < 40 else 20.0
            fields = dict(seed=30000 + 100 * i + n, frequency=rng.uniform(-3.5, 3.5) * 256,
                          gain=rng.uniform(0.85, 1.15), phase=rng.uniform(-np.pi, np.pi),
                          tilt=rng.uniform(-0.15, 0.15), curve=rng.uniform(-0.1, 0.1),
                          start=7 + offset + rng.uniform(-0.5, 0.5), first_index=int(rng.integers(8)),
                          snr_db=snr)
            if n % count_scale == 0 or (n >= 40 and (n - 40) % count_scale == 0):
                tasks.append((("range", offset, int(snr)), fields))
    return tasks


def median_largest(values):
    values = sorted(v for v in values if v is not None)
    if not values:
        return "-"
    return f"{values[len(values) // 2]} ({values[-1]})"


def range_table(results):
    print("End state by body offset (host after every second burst, up to 160 bursts)")
    print(f"{'body offset':>12s} {'n30':>4s} {'demod 30':>9s} {'n20':>4s} {'demod 20':>9s} {'alias':>6s} "
          f"{'acquire':>8s} {'moves':>9s} {'first good':>11s} {'returns':>8s} {'returns, right cut':>19s} "
          f"{'demod, 10% at 0':>16s}")
    groups = [(-14, 14), (16, 16), (18, 30), (32, 46), (48, 60), (62, 110), (-60, -16)]
    singles = sorted({key[1] for key in results if key[0] == "range"})
    for low, high in groups + [(offset, offset) for offset in singles]:
        rows30 = [row for key, rows in results.items() if key[0] == "range" and low <= key[1] <= high
                  and key[2] == 30 for row in rows]
        rows20 = [row for key, rows in results.items() if key[0] == "range" and low <= key[1] <= high
                  and key[2] == 20 for row in rows]
        every = rows30 + rows20
        if not every:
            continue
        d30 = sum(demodulated(row, 0.01) for row in rows30)
        d20 = sum(demodulated(row, 0.03) for row in rows20)
        zero = sum(row["zeros"] >= 0.1 * row["checked"] for row in rows30 if demodulated(row, 0.01))
        zero += sum(row["zeros"] >= 0.1 * row["checked"] for row in rows20 if demodulated(row, 0.03))
        alias = sum(row["kind"] == "alias" for row in every)
        acquire = sum(row["mode"] == demod.MODE_ACQUIRE for row in every)
        returns = sum(row["returns"] for row in every)
        right_returns = sum(row["returns"] for row in every if not row["moves"])
        label = f"{low}" if low == high else f"{low} to {high}"
        print(f"{label:>12s} {len(rows30):4d} {100 * d30 / max(1, len(rows30)):8.1f}% {len(rows20):4d} "
              f"{100 * d20 / max(1, len(rows20)):8.1f}% {100 * alias / len(every):5.1f}% {acquire:8d} "
              f"{median_largest(len(row['moves']) for row in every):>9s} "
              f"{median_largest(row['first_good'] for row in every):>11s} {returns:8d} {right_returns:19d} {zero:16d}")
    every = [row for key, rows in results.items() if key[0] == "range" and key[1] < -14 for row in rows]
    if every:
        short = sum(row["kind"] == "right" and row["since"] < SKIP + MEASURE for row in every)
        acquire = sum(row["mode"] == demod.MODE_ACQUIRE for row in every)
        print(f"-60 to -16: {acquire} of {len(every)} in acquisition after {RANGE_BURSTS} bursts, "
              f"{short} at the right timing with fewer than {SKIP + MEASURE} symbols since the last move")
    for key, rows in sorted(results.items()):
        for row in rows:
            if key[0] == "range" and (row["kind"] != "right" or (-14 <= key[1] <= 14 and len(row["moves"]) > 2)):
                print(f"    offset {key[1]} at {key[2]} dB, seed {row['seed']}: {row['kind']}, t {row['t']} "
                      f"body {row['offset']:.2f}, {len(row['moves'])} moves, {row['bursts']} bursts")
    print()


# cuts with each symbol's prefix at burst word 100

def search_tasks(count_scale):
    tasks = [(("search", "example"), dict(seed=35100, qam_unit=88.8, ref_level=20, frequency=-364.5,
                                          start=SEARCH_START, snr_db=noise_snr(88.8, 15)))]
    for set_index in (1, 2):
        rng = np.random.default_rng([35, set_index])
        for n in range(200):
            unit = rng.uniform(70, 95)
            fields = dict(seed=35000 + 1000 * set_index + n, qam_unit=unit, ref_level=20,
                          frequency=rng.uniform(-3.5, 3.5) * 256, phase=rng.uniform(-np.pi, np.pi),
                          first_index=int(rng.integers(8)), start=SEARCH_START, snr_db=noise_snr(unit, 15))
            if n % count_scale == 0:
                tasks.append((("search", f"set {set_index}"), dict(fields, index=n)))
    return tasks


def search_demodulated(row):
    return (row["mode"] == demod.MODE_TRACK and row["sync"] and row["kind"] == "right" and row["since"] > SKIP
            and row["wrong"] < 0.01 * row["checked"] and row["zeros"] < 0.1 * row["checked"])


def search_table(results):
    print(f"Prefix at burst word 100 (body {SEARCH_START - 7:.2f} samples after word 7, reference carriers at "
          f"20 units, noise 15 a component, {SEARCH_BURSTS} bursts)")
    for name in ("example", "set 1", "set 2"):
        rows = results.get(("search", name), [])
        if not rows:
            continue
        kinds = Counter(row["kind"] for row in rows)
        good = sum(search_demodulated(row) for row in rows)
        print(f"{name:8s} {len(rows):3d} streams: demodulated {good}, ended on an alias {kinds['alias']}, "
              f"in acquisition {kinds['mode1']}, other {len(rows) - good - kinds['alias'] - kinds['mode1']}; "
              f"host moves {median_largest(len(row['moves']) for row in rows)}, "
              f"first good symbol {median_largest(row['first_good'] for row in rows)}, "
              f"returns to a timing pass {sum(row['returns'] for row in rows)}")
        for row in rows:
            if name == "example" or row["kind"] != "right" or not search_demodulated(row):
                print(f"    stream {row.get('index', '-')}: {row['kind']}, mode {row['mode']} sync {row['sync']} "
                      f"t {row['t']} body {row['offset']:.2f}, moves {row['moves']}, first good {row['first_good']}, "
                      f"after the 20th symbol {row['wrong']} wrong and {row['zeros']} at 0 of {row['checked']}")
    print()


# right cuts with one echo inside the prefix

ECHO_SIZES = (0.1, 0.2, 0.3)


def echo_tasks(count_scale):
    tasks = []
    for size in ECHO_SIZES:
        for snr in (20, 30):
            rng = np.random.default_rng([36, int(100 * size), snr])
            for n in range(60):
                fields = dict(seed=60000 + 1000 * int(100 * size) + 100 * snr + n,
                              frequency=rng.uniform(-3.5, 3.5) * 256, gain=rng.uniform(0.85, 1.15),
                              phase=rng.uniform(-np.pi, np.pi), tilt=rng.uniform(-0.15, 0.15),
                              curve=rng.uniform(-0.1, 0.1), start=7 + rng.uniform(-0.5, 0.5),
                              first_index=int(rng.integers(8)), snr_db=snr,
                              echo=size * np.exp(1j * rng.uniform(-np.pi, np.pi)), delay=int(rng.integers(1, 14)))
                if n % count_scale == 0:
                    tasks.append((("echo", size, snr), fields))
    return tasks


def echo_table(results):
    print(f"Right cuts with one echo 1 to 13 samples late (host after every second burst, up to {RANGE_BURSTS} bursts)")
    print(f"{'echo':>5s} {'SNR':>4s} {'n':>4s} {'demod':>6s} {'walked':>7s} {'acquire':>8s} {'moves':>9s} "
          f"{'first good':>11s} {'returns':>8s}")
    for size in ECHO_SIZES:
        for snr in (20, 30):
            rows = results.get(("echo", size, snr), [])
            if not rows:
                continue
            good = sum(demodulated(row, 0.01 if snr == 30 else 0.03) for row in rows)
            walked = sum(bool(row["moves"]) for row in rows)
            acquire = sum(row["mode"] == demod.MODE_ACQUIRE for row in rows)
            print(f"{size:5.2f} {snr:4d} {len(rows):4d} {good:6d} {walked:7d} {acquire:8d} "
                  f"{median_largest(len(row['moves']) for row in rows):>9s} "
                  f"{median_largest(row['first_good'] for row in rows):>11s} {sum(row['returns'] for row in rows):8d}")
    for key, rows in sorted(results.items()):
        for row in rows:
            if key[0] == "echo" and (row["moves"] or not demodulated(row, 0.01 if key[2] == 30 else 0.03)):
                print(f"    echo {key[1]} at {key[2]} dB, seed {row['seed']}, delay {row['delay']}: {row['kind']}, "
                      f"t {row['t']} body {row['offset']:.2f}, moves {row['moves']}, {row['bursts']} bursts, "
                      f"{row['wrong']} wrong of {row['checked']}")
    print()


# synchronized right cuts whose channel gains an echo

GAIN_BURSTS = 150
GAIN_FROM = 40


def gain_tasks(count_scale):
    tasks = []
    rng = np.random.default_rng([40, 1])
    for n in range(60):
        fields = dict(seed=40000 + n, qam_unit=85, ref_level=20, frequency=rng.uniform(-3.5, 3.5) * 256,
                      phase=rng.uniform(-np.pi, np.pi), start=7 + rng.uniform(-0.5, 0.5),
                      first_index=int(rng.integers(8)), noise=15,
                      echo=rng.uniform(0.15, 0.35) * np.exp(1j * rng.uniform(-np.pi, np.pi)),
                      delay=int(rng.integers(1, 14)), echo_start=GAIN_FROM * demod.BURST_LEN)
        if n % count_scale == 0:
            tasks.append((("gain",), dict(fields, index=n)))
    return tasks


def held(row):
    """Synchronized before the echo, with no host move and a symbol from every burst after it."""
    return (not any(k >= GAIN_FROM - 1 for k in row["moved_at"])
            and not any(k >= GAIN_FROM - 1 for k in row["silent"]) and row["sync"])


def gain_table(results):
    rows = results.get(("gain",), [])
    if not rows:
        return
    print(f"Synchronized right cuts whose channel gains one echo of 0.15 to 0.35, 1 to 13 samples late, at "
          f"burst {GAIN_FROM} (QAM unit 85 LSB, reference carriers at 20 units, noise 15 a component, "
          f"{GAIN_BURSTS} bursts)")
    print(f"{'delay':>6s} {'n':>4s} {'held':>5s} {'demod':>6s} {'moves':>9s} {'returns':>8s}")
    for low, high in ((1, 4), (5, 8), (9, 13)):
        group = [row for row in rows if low <= row["delay"] <= high]
        print(f"{low:>2d} to {high:<2d} {len(group):4d} {sum(held(row) for row in group):5d} "
              f"{sum(search_demodulated(row) for row in group):6d} "
              f"{median_largest(len(row['moves']) for row in group):>9s} {sum(row['returns'] for row in group):8d}")
    print(f"all {len(rows)} streams: held {sum(held(row) for row in rows)}, "
          f"demodulated {sum(search_demodulated(row) for row in rows)}")
    for row in rows:
        if not held(row) or not search_demodulated(row):
            print(f"    stream {row['index']}, echo {row['size']:.2f} at {row['delay']}: {row['kind']}, "
                  f"mode {row['mode']} sync {row['sync']}, moves {row['moves']} at bursts {row['moved_at']}, "
                  f"{len([k for k in row['silent'] if k >= GAIN_FROM - 1])} bursts without a symbol after "
                  f"the echo, {row['wrong']} wrong and {row['zeros']} at 0 of {row['checked']}")
    print()


def work(task):
    key, fields = task
    fields = {name: value for name, value in fields.items() if name != "index"}
    if key[0] == "cuts":
        row = cut_run(fields)
    elif key[0] in ("range", "echo"):
        row = walk_run(fields, RANGE_BURSTS, stop=True)
    elif key[0] == "gain":
        row = walk_run(fields, GAIN_BURSTS, stop=False)
        row["size"] = abs(fields["echo"])
    else:
        row = walk_run(fields, SEARCH_BURSTS, stop=False)
    row["index"] = task[1].get("index")
    row["seed"] = fields["seed"]
    row["delay"] = fields.get("delay", 0)
    return key, row


def main():
    started = time.time()
    scale_cuts, scale_range, scale_search = (10, 10, 20) if args.quick else (1, 1, 1)
    parts = args.parts.split(",")
    tasks = []
    if "cuts" in parts:
        tasks += cut_tasks(scale_cuts)
    if "range" in parts:
        tasks += range_tasks(scale_range)
    if "search" in parts:
        tasks += search_tasks(scale_search)
    if "echo" in parts:
        tasks += echo_tasks(scale_range)
    if "gain" in parts:
        tasks += gain_tasks(scale_range)
    print(f"model {os.path.join(os.path.abspath(args.model), 'demod.py')}, {len(tasks)} streams, "
          f"{args.workers} workers")

    # longest walks first, to keep every worker busy to the end
    order = {"search": 0, "gain": 0, "range": 1, "echo": 2, "cuts": 3}
    tasks.sort(key=lambda task: (order[task[0][0]], -abs(task[0][1]) if task[0][0] == "range" else 0))
    results = {}
    with multiprocessing.Pool(args.workers) as pool:
        for key, row in pool.imap_unordered(work, tasks):
            results.setdefault(key, []).append(row)
    for rows in results.values():
        rows.sort(key=lambda row: -1 if row["index"] is None else row["index"])

    if "cuts" in parts:
        cut_table(results)
    if "range" in parts:
        range_table(results)
    if "search" in parts:
        search_table(results)
    if "echo" in parts:
        echo_table(results)
    if "gain" in parts:
        gain_table(results)
    print(f"run time {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
