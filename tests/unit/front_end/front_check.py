#!/usr/bin/env python3
"""Writes stimulus and expected symbol slots for the front_end unit testbench."""
import math
import random
import sys
from pathlib import Path

BURST = 270


def quarter_table():
    return [min(32767, round(32768 * math.sin(2 * math.pi * j / 1024))) for j in range(257)]


QS = quarter_table()


def sin1024(i):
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
    return (x + (1 << (s - 1))) >> s if s > 0 else x


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rot(x, p):
    i = (p & 0xFFFF) >> 6
    c = cos1024(i)
    s = sin1024(i)
    return (sat(rnd(x[0] * c + x[1] * s, 15), 16), sat(rnd(x[1] * c - x[0] * s, 15), 16))


def farrow(r, n, mu):
    d2 = r[n + 2] - r[n + 1] - r[n] + r[n - 1]
    d1 = -r[n + 2] + 3 * r[n + 1] - r[n] - r[n - 1]
    p = rnd(d2 * mu, 8) + d1
    return sat(r[n] + rnd(p * mu, 9), 16)


def symbol(words, ls):
    theta = ls & 0xFFFF
    f = signed(ls >> 16, 16)
    t = signed(ls >> 32, 12)
    t_int = t >> 8
    mu = t & 255
    rotated = [rot(x, theta + j * f) for j, x in enumerate(words)]
    w0 = 7 + t_int
    out = []
    for i in range(256):
        yi = farrow([v[0] for v in rotated], w0 + i, mu)
        yq = farrow([v[1] for v in rotated], w0 + i, mu)
        out.append(((yi & 0xFFFF) << 16) | (yq & 0xFFFF))
    return out


def ls_word(mode, theta, f, t):
    return (mode << 62) | ((t & 0xFFF) << 32) | ((f & 0xFFFF) << 16) | (theta & 0xFFFF)


def sample(rng):
    if rng.random() < 0.1:
        return (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def main(out_dir, seed):
    rng = random.Random(seed)
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    # per-stream loop state: tracked and acquiring streams, one off, one reserved
    ls = [0] * 128
    streams = {
        3: ls_word(2, 0x1234, 417, -300),
        17: ls_word(1, 0xFFC0, -1200, -512),
        64: ls_word(2, 0x8001, 31000, 1535),
        100: ls_word(2, 0x0000, -32768, -1536),
        127: ls_word(1, 0x7FFF, 64, 0),
        42: ls_word(2, 0xBEEF, 5, -1),
        5: ls_word(0, 0x1111, 100, 200),
        9: ls_word(3, 0x2222, 100, 200),
    }
    for tag, word in streams.items():
        ls[tag] = word

    # kind 0 delivered, 1 accepted without output, 2 dropped
    plan = [
        (3, "good"), (3, "good"), (17, "good"), (5, "good"), (64, "good"),
        (100, "short"), (100, "good"), (127, "good"), (9, "good"), (42, "long"),
        (42, "good"), (3, "change"), (17, "good"), (64, "good"), (127, "good"),
        (100, "good"), (42, "good"), (3, "good"), (17, "good"), (64, "good"),
    ]
    # bursts after the normal ones, for the reset runs
    for k in range(36):
        plan.append(([3, 17, 64, 100, 127, 42][k % 6], "good"))

    words = []
    records = []
    for tag, shape in plan:
        length = {"good": BURST, "short": 200, "long": 300, "change": BURST}[shape]
        data = [sample(rng) for _ in range(length)]
        tags = [tag] * length
        if shape == "change":
            for j in range(100, length):
                tags[j] = 17
        for j, x in enumerate(data):
            last = 1 if j == length - 1 else 0
            value = ((x[0] & 0xFFFF) << 16) | (x[1] & 0xFFFF)
            words.append((last << 39) | (tags[j] << 32) | value)
        mode = ls[tag] >> 62
        if shape != "good":
            records.append((2, tag, [0] * 256))
        elif mode in (1, 2):
            records.append((0, tag, symbol(data, ls[tag])))
        else:
            records.append((1, tag, [0] * 256))

    with open(out / "bursts.hex", "w") as f:
        f.write(f"{len(words):010x}\n")
        for w in words:
            f.write(f"{w:010x}\n")
    with open(out / "ls.hex", "w") as f:
        for w in ls:
            f.write(f"{w:016x}\n")
    with open(out / "expect.hex", "w") as f:
        f.write(f"{len(records):08x}\n")
        for kind, tag, samples in records:
            f.write(f"{(kind << 8) | tag:08x}\n")
            for v in samples:
                f.write(f"{v:08x}\n")
    print(f"{len(records)} bursts, {len(words)} words")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
