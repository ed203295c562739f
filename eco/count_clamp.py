#!/usr/bin/env python3
"""Counts the soft bits at -128 and -127 in release 1.0's cases and in the patched copy's."""

import argparse
import os
import sys

WORDS_PER_SYMBOL = 21
LLRS_PER_WORD = 16
EXPECT_DIGITS = 34


def fail(message):
    sys.exit(f"count_clamp: error: {message}")


def read_expect(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as source:
        lines = [line.strip() for line in source if line.strip()]
    if not lines:
        fail(f"{path} is empty")

    try:
        count = int(lines[0], 16)
        words = [int(line, 16) for line in lines[1:]]
    except ValueError as error:
        fail(f"{path}: {error}")
    if count != len(words):
        fail(f"{path} announces {count} words and holds {len(words)}")
    for number, line in enumerate(lines[1:]):
        if len(line) != EXPECT_DIGITS or words[number] >> 136:
            fail(f"{path}: word {number} is not a 136-bit entry: {line}")

    # Every symbol must be 21 whole words of one tag with sb_last on the
    # 21st, so no word carries padding (pack_llrs fills a short word with 0).
    if len(words) % WORDS_PER_SYMBOL:
        fail(f"{path}: {len(words)} words are not whole symbols")
    for number, word in enumerate(words):
        last = word >> 135
        tag = (word >> 128) & 0x7F
        if last != (number % WORDS_PER_SYMBOL == WORDS_PER_SYMBOL - 1):
            fail(f"{path}: sb_last of word {number} does not close a 21-word symbol")
        if tag != (words[number - number % WORDS_PER_SYMBOL] >> 128) & 0x7F:
            fail(f"{path}: word {number} changes the tag inside a symbol")
    return words


def lanes(word):
    return [(word >> (8 * k)) & 0xFF for k in range(LLRS_PER_WORD)]


def count(words, code):
    return sum(lanes(word).count(code) for word in words)


def case_names(root):
    if not os.path.isdir(root):
        fail(f"{root} is not a folder")
    return sorted(name for name in os.listdir(root) if os.path.isdir(os.path.join(root, name)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", default="tests/cases", help="release 1.0's case folders")
    parser.add_argument("--patched", default="build/aisle_demod_eco/src/tests/cases",
                        help="the patched copy's case folders (eco/make_copy.sh)")
    arguments = parser.parse_args()

    names = case_names(arguments.released)
    if names != case_names(arguments.patched):
        fail(f"{arguments.released} and {arguments.patched} hold different case folders")

    header = ("case", "words", "LLRs", "1.0 at -128", "1.0 at -127", "1.1 at -128", "1.1 at -127", "other changes")
    rows = []
    total = [0] * 7
    for name in names:
        released = read_expect(os.path.join(arguments.released, name, "expect.hex"))
        patched = read_expect(os.path.join(arguments.patched, name, "expect.hex"))
        if len(released) != len(patched):
            fail(f"{name}: {len(released)} words in release 1.0 and {len(patched)} in 1.1")

        # Anything but 0x80 turning into 0x81 breaks the ECO's promise.
        other = 0
        for old, new in zip(released, patched):
            if old >> 128 != new >> 128:
                other += LLRS_PER_WORD
                continue
            other += sum(a != b and not (a == 0x80 and b == 0x81) for a, b in zip(lanes(old), lanes(new)))

        figures = [len(released), len(released) * LLRS_PER_WORD,
                   count(released, 0x80), count(released, 0x81),
                   count(patched, 0x80), count(patched, 0x81), other]
        total = [a + b for a, b in zip(total, figures)]
        rows.append((name, *figures))
    rows.append(("all", *total))

    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    print("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                    for column, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))

    released_minus_128, released_minus_127, patched_minus_128, patched_minus_127, other = total[2:]
    if patched_minus_128 or other or patched_minus_127 != released_minus_128 + released_minus_127:
        fail("the 1.1 cases differ from release 1.0's in more than -128 becoming -127")


if __name__ == "__main__":
    main()
