#!/usr/bin/env python3
"""Stimulus and expected words for the chan_est unit testbench.

Only the CHEST arithmetic of the specification is modelled here: the
training measurement, the recursive update and the three-tap average.
"""

import argparse
import os
import random

TRAIN_I = 0xA5C396F03C5A0FE1
TRAIN_Q = 0x3E7DA419C28B5F06
MODE_ACQUIRE = 1
MODE_TRACK = 2


def data_bin(d):
    return 224 + d if d < 32 else d - 31


def sat16(x):
    return max(-32768, min(32767, x))


def split(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 65536 if i >= 32768 else i, q - 65536 if q >= 32768 else q)


def join(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def measure(y, d):
    yi, yq = split(y)
    pi = -1 if (TRAIN_I >> d) & 1 else 1
    pq = -1 if (TRAIN_Q >> d) & 1 else 1
    mi = sat16((yi * pi + yq * pq + 1) >> 1)
    mq = sat16((yq * pi - yi * pq + 1) >> 1)
    return mi, mq


def estimate(ys, old, cnt, est_valid, shift):
    new = []
    for w in range(8):
        d = 8 * w + cnt
        m = measure(ys[d], d)
        for j in range(8):
            if not est_valid:
                new.append(m)
            elif j == cnt:
                h = old[8 * w + j]
                new.append(tuple(h[a] + ((m[a] - h[a]) >> shift) for a in range(2)))
            else:
                new.append(old[8 * w + j])
    return new


def average(t):
    g = []
    for d in range(64):
        left = t[max(d - 1, 0)]
        right = t[min(d + 1, 63)]
        g.append(tuple((left[a] + 2 * t[d][a] + right[a] + 2) >> 2 for a in range(2)))
    return g


def random_word(rng):
    corner = [-32768, -32767, -1, 0, 1, 32766, 32767]
    def part():
        if rng.random() < 0.15:
            return rng.choice(corner)
        return rng.randint(-32768, 32767)
    return join(part(), part())


def fft_order(rng):
    """Bins of the 64 output cycles, in random cycle order, each on its lane."""
    pairs = list(range(0, 128, 2))
    rng.shuffle(pairs)
    return [[k, k + 1, k + 128, k + 129] for k in pairs]


def write_hex(path, width, entries):
    digits = (width + 3) // 4
    with open(path, "w") as f:
        f.write(f"{len(entries):0{digits}x}\n")
        for e in entries:
            f.write(f"{e:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=24)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Streams 0, 2 and 4 share pair 0 and come first, back to back.
    tags = [0, 2, 4, 0] + [rng.choice([0, 1, 2, 3, 4, 126, 127]) for _ in range(args.passes - 4)]
    banks = {}
    bins = []
    decisions = []
    words = []
    for n, tag in enumerate(tags):
        if n >= 4 and rng.random() < 0.15:
            tag_acq = rng.randrange(128)
            for cycle, lanes in enumerate(fft_order(rng)):
                bins.append((MODE_ACQUIRE, cycle == 0, cycle == 63, lanes, [random_word(rng) for _ in lanes]))

        values = {b: random_word(rng) for b in range(256)}
        for cycle, lanes in enumerate(fft_order(rng)):
            bins.append((MODE_TRACK, cycle == 0, cycle == 63, lanes, [values[b] for b in lanes]))
        ys = [values[data_bin(d)] for d in range(64)]

        emit = n < 4 or rng.random() < 0.85
        cnt = rng.randrange(8)
        est_valid = tag in banks and (n < 4 or rng.random() < 0.9)
        var_valid = rng.randrange(2)
        est_shift = rng.choice([0, 1, 2, 3, 15, rng.randrange(16)])
        var_shift = rng.randrange(16)
        decisions.append((emit, cnt, int(est_valid), var_valid, tag, est_shift, var_shift))
        if not emit:
            continue

        t = estimate(ys, banks.get(tag), cnt, est_valid, est_shift)
        banks[tag] = t
        g = average(t)
        for w in range(8):
            y_word = 0
            g_word = 0
            for j in range(8):
                y_word |= ys[8 * w + j] << (32 * j)
                g_word |= join(*g[8 * w + j]) << (32 * j)
            head = (int(w == 7) << 18) | (w << 15) | (cnt << 12) | (var_valid << 11) | (tag << 4) | var_shift
            words.append((head << 512) | (y_word << 256) | g_word)

    bin_entries = []
    for mode, first, last, lanes, data in bins:
        entry = (mode << 162) | (int(first) << 161) | (int(last) << 160)
        for lane in range(4):
            entry |= lanes[lane] << (128 + 8 * lane)
            entry |= data[lane] << (32 * lane)
        bin_entries.append(entry)
    go_entries = []
    for emit, cnt, est_valid, var_valid, tag, est_shift, var_shift in decisions:
        go_entries.append((emit << 20) | (cnt << 17) | (est_valid << 16) | (var_valid << 15)
                          | (tag << 8) | (est_shift << 4) | var_shift)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "bins.hex"), 164, bin_entries)
    write_hex(os.path.join(args.out, "go.hex"), 21, go_entries)
    write_hex(os.path.join(args.out, "expect.hex"), 531, words)
    print(f"{len(bin_entries) // 64} passes, {len(go_entries)} decisions, {len(words)} words")


if __name__ == "__main__":
    main()
