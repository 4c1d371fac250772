#!/usr/bin/env python3
"""Compares two files of clock_arrivals.tcl: 100 um bands and percentiles."""
import collections
import statistics
import sys


def read(path):
    arrivals = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"clock_bands: {path}: cannot read: {line.strip()}")
            arrivals[fields[0]] = (float(fields[1]), float(fields[2]), float(fields[3]))
    if not arrivals:
        sys.exit(f"clock_bands: {path} holds no arrival")
    return arrivals


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


before = read(sys.argv[1])
after = read(sys.argv[2])
common = [pin for pin in before if pin in after]
if len(common) < 0.99 * max(len(before), len(after)):
    sys.exit(f"clock_bands: only {len(common)} registers in both files")

bands = collections.defaultdict(list)
for pin in common:
    x, y, early = before[pin]
    bands[(int(x // 100) * 100, int(y // 100) * 100)].append((early, after[pin][2]))
print("band (um)       registers  first (ps)  second (ps)  difference (ps)")
for (x, y), pairs in sorted(bands.items()):
    first = statistics.mean(pair[0] for pair in pairs)
    second = statistics.mean(pair[1] for pair in pairs)
    print(f"{x:4d} {y:4d}  {len(pairs):14d}  {first:10.1f}  {second:11.1f}  {second - first:+15.1f}")

differences = [after[pin][2] - before[pin][2] for pin in common]
print(f"{len(common)} registers, second minus first: p5 {percentile(differences, 0.05):+.1f}, "
      f"p50 {percentile(differences, 0.5):+.1f}, p95 {percentile(differences, 0.95):+.1f} ps")
for name, arrivals in (("first", before), ("second", after)):
    values = [arrivals[pin][2] for pin in common]
    print(f"{name} spread p5 to p95: {percentile(values, 0.05):.1f} to {percentile(values, 0.95):.1f} ps")
