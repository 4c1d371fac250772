#!/usr/bin/env python3
"""Print two path reports side by side, cut to the lines that differ.

Lines are matched by their text with the numbers taken out, so a pin that
appears in both reports is shown once with both sets of figures.
"""
import difflib
import re
import sys

NUMBER = re.compile(r"-?\d+(\.\d+)?")


def lines(path):
    try:
        with open(path) as handle:
            text = [line.rstrip() for line in handle if line.strip() and not set(line.strip()) <= set("-")]
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if not any("slack" in line for line in text):
        sys.exit(f"FAIL {path} holds no slack line")
    return text


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: path_sides.py LEFT RIGHT LEFT_TITLE RIGHT_TITLE")
    left, right = lines(sys.argv[1]), lines(sys.argv[2])
    keys = [[NUMBER.sub("#", line).strip() for line in side] for side in (left, right)]
    width = max(len(line) for line in left + right)
    print(f"{sys.argv[3]:{width}s} | {sys.argv[4]}")
    matcher = difflib.SequenceMatcher(a=keys[0], b=keys[1], autojunk=False)
    for tag, a0, a1, b0, b1 in matcher.get_opcodes():
        if tag == "equal":
            for a, b in zip(range(a0, a1), range(b0, b1)):
                if left[a] != right[b]:
                    print(f"{left[a]:{width}s} | {right[b]}")
            continue
        for index in range(max(a1 - a0, b1 - b0)):
            a = left[a0 + index] if a0 + index < a1 else ""
            b = right[b0 + index] if b0 + index < b1 else ""
            print(f"{a:{width}s} | {b}")


if __name__ == "__main__":
    main()
