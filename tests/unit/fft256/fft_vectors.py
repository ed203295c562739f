#!/usr/bin/env python3
"""Writes stimulus and expected bins for the fft256 unit testbench."""
import math
import os
import random
import sys


def quarter_table():
    return [min(32767, round(32768 * math.sin(2 * math.pi * j / 1024))) for j in range(257)]


QS = quarter_table()


def sin1024(i):
    i %= 1024
    if i < 256:
        return QS[i]
    if i < 512:
        return QS[512 - i]
    if i < 768:
        return -QS[i - 512]
    return -QS[1024 - i]


def cos1024(i):
    return sin1024((i + 256) % 1024)


def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat16(x):
    return max(-32768, min(32767, x))


def rot(x, p):
    i = p >> 6
    c = cos1024(i)
    s = sin1024(i)
    xi, xq = x
    return (sat16(rnd(xi * c + xq * s, 15)), sat16(rnd(xq * c - xi * s, 15)))


def bitrev8(j):
    return int(f"{j:08b}"[::-1], 2)


def fft(samples):
    x = list(samples)
    for s in range(8):
        h = 128 >> s
        for i in range(256):
            if i & h:
                continue
            u = x[i]
            v = x[i + h]
            e = (i & (h - 1)) << s
            c = cos1024(4 * e)
            sn = sin1024(4 * e)
            x[i] = (rnd(u[0] + v[0], 1), rnd(u[1] + v[1], 1))
            di = u[0] - v[0]
            dq = u[1] - v[1]
            x[i + h] = (sat16(rnd(di * c + dq * sn, 16)), sat16(rnd(dq * c - di * sn, 16)))
    bins = [None] * 256
    for j in range(256):
        bins[bitrev8(j)] = x[j]
    return bins


def trial_input(samples, q):
    return [rot(samples[n], (q * 64 * n) % 65536) for n in range(256)]


def word(x):
    return ((x[0] & 0xFFFF) << 16) | (x[1] & 0xFFFF)


def random_symbol(rng, scale):
    return [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(256)]


def tone_symbol(rng, freq, amplitude):
    phase = rng.random() * 2 * math.pi
    out = []
    for n in range(256):
        angle = 2 * math.pi * freq * n / 256 + phase
        out.append((sat16(round(amplitude * math.cos(angle))), sat16(round(amplitude * math.sin(angle)))))
    return out


def main(out_dir, seed):
    rng = random.Random(seed)

    # symbol list: (mode, samples)
    symbols = [
        (2, random_symbol(rng, 32768)),
        (1, random_symbol(rng, 32768)),
        (2, tone_symbol(rng, 37, 30000)),
        (1, tone_symbol(rng, -45.25, 32767)),
        (2, [(-32768, -32768)] * 256),
        (1, [(32767, -32768) if n % 2 else (-32768, 32767) for n in range(256)]),
        (2, random_symbol(rng, 2048)),
        (1, random_symbol(rng, 32768)),
        (2, random_symbol(rng, 32768)),
    ]

    stimulus = []
    expected = []
    for mode, samples in symbols:
        stimulus.append(f"{mode:x}")
        stimulus.extend(f"{word(x):08x}" for x in samples)
        trials = range(4) if mode == 1 else [None]
        for q in trials:
            source = samples if q is None else trial_input(samples, q)
            expected.extend(f"{word(y):08x}" for y in fft(source))

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "stimulus.hex"), "w") as f:
        f.write(f"{len(symbols):08x}\n")
        f.write("\n".join(stimulus) + "\n")
    with open(os.path.join(out_dir, "expected.hex"), "w") as f:
        f.write("\n".join(expected) + "\n")
    passes = sum(4 if mode == 1 else 1 for mode, _ in symbols)
    print(f"{len(symbols)} symbols, {passes} passes")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
