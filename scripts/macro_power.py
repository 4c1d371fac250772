#!/usr/bin/env python3
"""Liberty power of the SRAM macros by class, from sign-off power tables.

usage: macro_power.py BANK_TSV PORT_TSV [BANK_TSV PORT_TSV]

Each TSV is a power/instances.tsv of a partition's sign-off run. With two
pairs, the first is the run before and the second the run after, and both
are printed side by side. Figures are per macro, in mW, at the typical
corner; the specification's 4 mW a macro is not in these tables.
"""
import csv
import sys

CLASSES = (
    ("tag", "fakeregfile_64x64", None),
    ("record", "fakeram_256x64", None),
    ("M2S queue", "fakeregfile_128x64", "u_m2s."),
    ("S2M queue", "fakeregfile_128x64", "u_s2m."),
)


def read_classes(path):
    sums = {name: [0.0, 0] for name, _, _ in CLASSES}
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"FAIL no power table in {path}")
    for row in rows:
        for name, master, part in CLASSES:
            if row["cell"] == master and (part is None or part in row["instance"]):
                sums[name][0] += float(row["total_w"]) * 1e3
                sums[name][1] += 1
    return sums


def main(paths):
    if len(paths) not in (2, 4):
        sys.exit(__doc__)
    runs = []
    for index in range(0, len(paths), 2):
        bank = read_classes(paths[index])
        port = read_classes(paths[index + 1])
        merged = {}
        for name, _, _ in CLASSES:
            total = bank[name][0] + port[name][0]
            count = bank[name][1] + port[name][1]
            if count == 0:
                sys.exit(f"FAIL no {name} macro in {paths[index]} or {paths[index + 1]}")
            merged[name] = (total / count, count)
        runs.append(merged)
    header = "class        macros  " + "  ".join(f"mW a macro ({'before' if i == 0 and len(runs) == 2 else 'after' if len(runs) == 2 else 'run'})" for i in range(len(runs)))
    print(header)
    for name, _, _ in CLASSES:
        figures = "  ".join(f"{run[name][0]:>22.3f}" for run in runs)
        print(f"{name:<12} {runs[0][name][1]:>6}  {figures}")


if __name__ == "__main__":
    main(sys.argv[1:])
