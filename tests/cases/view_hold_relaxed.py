#!/usr/bin/env python3
"""Copy a partition's timing view with one pin's hold constraints lowered.

usage: view_hold_relaxed.py LIB PIN PS OUT

Every value of the hold_rising tables of pin PIN is lowered by PS, so a top
timed with the copy reads that pin's hold PS better than its netlist.
"""
import re
import sys


def main():
    source, pin, delta, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    lines = open(source).read().split("\n")
    start = f'pin("{pin}")'
    inside = hold = False
    changed = 0
    for index, line in enumerate(lines):
        if line.strip().startswith(start):
            inside = True
        elif inside and (line.strip().startswith("pin(") or line.strip().startswith("bus(")):
            inside = False
        if inside and "timing_type" in line:
            hold = "hold_rising" in line
        if inside and hold and ("values(" in line or line.lstrip().startswith('"')):
            lines[index] = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group()) - delta:.2f}", line)
            changed += 1
    if changed == 0:
        sys.exit(f"no hold table of {pin} in {source}")
    open(target, "w").write("\n".join(lines))
    print(f"{pin}: {changed} lines of hold tables lowered by {delta} ps")


if __name__ == "__main__":
    main()
