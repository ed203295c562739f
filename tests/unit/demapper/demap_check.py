#!/usr/bin/env python3
"""Stimulus and expected words for the demapper and out_packer testbench.

Only the DEMAP arithmetic of the specification (variance, soft bits) and the
LLR packing are modelled here.
"""

import argparse
import os
import random

TRAIN_I = 0xA5C396F03C5A0FE1
TRAIN_Q = 0x3E7DA419C28B5F06


def rnd(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def satu(x, n):
    return max(0, min((1 << n) - 1, x))


def pattern(d):
    p_i = -1 if (TRAIN_I >> d) & 1 else 1
    p_q = -1 if (TRAIN_Q >> d) & 1 else 1
    return p_i, p_q


def measurement(y, d):
    p_i, p_q = pattern(d)
    return (sat(rnd(y[0] * p_i + y[1] * p_q, 1), 16), sat(rnd(y[1] * p_i - y[0] * p_q, 1), 16))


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
        l1 = g - abs(z)
        l2 = (g >> 1) - abs(l1)
        for level in (z, l1, l2):
            llrs.append(sat(rnd(sat(level, 20) * w, e + 12), 8))
    return llrs


def demap_symbol(y, g, c, var_valid, var_shift, stored):
    """One symbol: y and g are 64 complex values, stored the stream's 64
    variances. Returns the new variances and the 56 groups of six LLRs."""
    variance = list(stored)
    groups = []
    for w in range(8):
        d = 8 * w + c
        m = measurement(y[d], d)
        e_i = m[0] - g[d][0]
        e_q = m[1] - g[d][1]
        energy = satu(rnd(e_i ** 2 + e_q ** 2, 2), 16)
        for j in range(8):
            sub = 8 * w + j
            v = stored[sub]
            if j == c:
                variance[sub] = (v + ((energy - v) >> var_shift)) if var_valid else energy
            else:
                variance[sub] = v if var_valid else energy
                groups.append(soft_bits(y[sub], g[sub], v if var_valid else energy))
    return variance, groups


def pack(groups):
    llrs = [value for group in groups for value in group]
    words = []
    for n in range(0, len(llrs), 16):
        word = 0
        for k, value in enumerate(llrs[n:n + 16]):
            word |= (value & 0xFF) << (8 * k)
        words.append(word)
    return words


def sample_word(x):
    return ((x[0] & 0xFFFF) << 16) | (x[1] & 0xFFFF)


def random_symbol(rng, style):
    """Received values and averaged estimates of the 64 data subcarriers."""
    levels = (-7, -5, -3, -1, 1, 3, 5, 7)
    if style == "full":
        y = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]
        g = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]
        return y, g
    if style == "edge":
        corner = (-32768, 32767, 0, -1, 1)
        y = [(rng.choice(corner), rng.choice(corner)) for _ in range(64)]
        g = [(rng.choice(corner), rng.choice(corner)) for _ in range(64)]
        return y, g
    gain = rng.choice((300, 1200, 3000, 6000))
    noise = rng.choice((0, 20, 200, 2000, 9000))
    y = []
    g = []
    for _ in range(64):
        h = (rng.randint(-gain, gain), rng.randint(-gain, gain))
        s = (rng.choice(levels), rng.choice(levels))
        y_i = (h[0] * s[0] - h[1] * s[1]) // 4 + rng.randint(-noise, noise)
        y_q = (h[0] * s[1] + h[1] * s[0]) // 4 + rng.randint(-noise, noise)
        y.append((sat(y_i, 16), sat(y_q, 16)))
        g.append((sat(h[0] + rng.randint(-noise // 4, noise // 4), 16), sat(h[1] + rng.randint(-noise // 4, noise // 4), 16)))
    return y, g


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", type=int, default=40)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Tags 2, 4 and 6 share table 0 and 3 and 5 share table 1, so symbols of
    # different streams follow each other on one table.
    streams = [2, 4, 3, 6, 5]
    stored = {tag: [0] * 64 for tag in streams}
    seen = set()

    words = []
    expect_llr = []
    expect_sb = []
    for number in range(args.symbols):
        tag = streams[number % len(streams)] if number < 2 * len(streams) else rng.choice(streams)
        var_valid = 1 if tag in seen else 0
        if tag in seen and rng.random() < 0.1:
            var_valid = 0
        seen.add(tag)
        c = rng.randrange(8)
        var_shift = rng.randrange(16)
        style = rng.choice(("model", "model", "model", "full", "edge"))
        y, g = random_symbol(rng, style)

        stored[tag], groups = demap_symbol(y, g, c, var_valid, var_shift, stored[tag])

        for w in range(8):
            y_bits = 0
            g_bits = 0
            for j in range(8):
                y_bits |= sample_word(y[8 * w + j]) << (32 * j)
                g_bits |= sample_word(g[8 * w + j]) << (32 * j)
            last = 1 if w == 7 else 0
            fields = (last << 530) | (var_shift << 526) | (tag << 519) | (var_valid << 518)
            fields |= (c << 515) | (w << 512) | (g_bits << 256) | y_bits
            words.append(fields)

        for n, group in enumerate(groups):
            data = 0
            for k, value in enumerate(group):
                data |= (value & 0xFF) << (8 * k)
            last = 1 if n == len(groups) - 1 else 0
            expect_llr.append((last << 55) | (tag << 48) | data)

        packed = pack(groups)
        for n, word in enumerate(packed):
            last = 1 if n == len(packed) - 1 else 0
            expect_sb.append((last << 135) | (tag << 128) | word)

    os.makedirs(args.out, exist_ok=True)
    for name, entries, digits in (("words.hex", words, 133), ("llr.hex", expect_llr, 14), ("sb.hex", expect_sb, 34)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(f"{len(entries):0{digits}x}\n")
            for entry in entries:
                handle.write(f"{entry:0{digits}x}\n")


if __name__ == "__main__":
    main()
