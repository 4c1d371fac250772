#!/usr/bin/env python3
"""Compare the partitions' timing views with their netlists at the top.

Reads the runs of scripts/boundary_timing.tcl in FOLDER (MODE.CORNER.views and
MODE.CORNER.netlists for each mode and corner) and prints, per mode:

- the paths that touch no partition: endpoints compared and the largest
  difference, which must stay within 0.1 ps before anything else is read;
- every partition pin's worst setup slack at the slow corner and worst hold
  slack at the fast corner in both runs, as a table per class: count, worst
  gap and mean gap (gap = views' slack minus netlists' slack, so a positive
  gap is a view that reads better than the netlist);
- the clock arrival at each partition's clock pin in both runs.

Fails (exit 1) on a missing run, file, column or pin, on a pin timed in one run
and not in the other, or on top paths more than 0.1 ps apart. With --limit,
it also fails on any class whose worst gap is larger than the limit.
"""
import argparse
import csv
import sys

MODES = ("func", "shift")
TOP_TOLERANCE_PS = 0.1


def read_tsv(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if not rows:
        sys.exit(f"FAIL {path} has no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"FAIL unparsed number '{text}' in {where}")


def compare_top(folder, mode, corner):
    runs = {view: {row["endpoint"]: row for row in read_tsv(f"{folder}/{mode}.{corner}.{view}/top.tsv")}
            for view in ("views", "netlists")}
    column = "setup_ps" if corner == "slow" else "hold_ps"
    compared = 0
    worst = 0.0
    worst_name = ""
    for name, row in runs["views"].items():
        other = runs["netlists"].get(name)
        if other is None:
            sys.exit(f"FAIL {mode} {corner}: top endpoint {name} only in the views run")
        if (row[column] == "-") != (other[column] == "-"):
            sys.exit(f"FAIL {mode} {corner}: top endpoint {name} timed in one run only")
        if row[column] == "-":
            continue
        gap = abs(number(row[column], name) - number(other[column], name))
        compared += 1
        if gap > worst:
            worst, worst_name = gap, name
    missing = set(runs["netlists"]) - set(runs["views"])
    if missing:
        sys.exit(f"FAIL {mode} {corner}: {len(missing)} top endpoints only in the netlists run")
    return compared, worst, worst_name


def compare_ports(folder, mode, corner, check):
    runs = {view: {row["pin"]: row for row in read_tsv(f"{folder}/{mode}.{corner}.{view}/ports.tsv")}
            for view in ("views", "netlists")}
    if set(runs["views"]) != set(runs["netlists"]):
        sys.exit(f"FAIL {mode} {corner}: the two runs list different partition pins")
    classes = {}
    for name, row in runs["views"].items():
        other = runs["netlists"][name]
        slack, theirs = row[f"{check}_ps"], other[f"{check}_ps"]
        if slack == "-" and theirs == "-":
            classes.setdefault("untimed", []).append((0.0, name, None, None))
            continue
        if slack == "-" or theirs == "-":
            sys.exit(f"FAIL {mode} {corner}: {name} {check} timed in one run only")
        kind = row[f"class_{check}"]
        if kind != other[f"class_{check}"]:
            kind = f"{kind}/{other[f'class_{check}']}"
        if kind == "partition_to_partition_out":
            continue  # counted once, at the receiving pin
        view_slack = number(slack, name)
        net_slack = number(theirs, name)
        classes.setdefault(kind, []).append((view_slack - net_slack, name, view_slack, net_slack))
    return classes


def compare_clocks(folder, mode, corner):
    runs = {view: {row["pin"]: row for row in read_tsv(f"{folder}/{mode}.{corner}.{view}/clocks.tsv")}
            for view in ("views", "netlists")}
    lines = []
    for name, row in runs["views"].items():
        other = runs["netlists"].get(name)
        if other is None:
            sys.exit(f"FAIL {mode} {corner}: clock pin {name} only in the views run")
        lines.append((name, [number(row[key], name) for key in ("driver_early_ps", "driver_late_ps", "load_early_ps", "load_late_ps")],
                      [number(other[key], name) for key in ("driver_early_ps", "driver_late_ps", "load_early_ps", "load_late_ps")],
                      other["latest_load"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder")
    parser.add_argument("--limit", type=float, help="largest worst gap a class may have, in ps")
    parser.add_argument("--worst", type=int, default=3, help="pins listed per class")
    args = parser.parse_args()

    status = 0
    for mode in MODES:
        for corner in ("slow", "fast"):
            compared, worst, name = compare_top(args.folder, mode, corner)
            check = "setup" if corner == "slow" else "hold"
            print(f"{mode} {corner} top paths: {compared} endpoints, largest difference {worst:.3f} ps ({name or 'none'})")
            if compared == 0:
                print(f"FAIL {mode} {corner}: no top endpoint compared")
                status = 1
            if worst > TOP_TOLERANCE_PS:
                print(f"FAIL {mode} {corner}: top paths differ by {worst:.3f} ps, above {TOP_TOLERANCE_PS} ps")
                status = 1
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            classes = compare_ports(args.folder, mode, corner, check)
            print(f"{mode} {check} ({corner}): class, count, worst gap, mean gap, worst pin (views / netlists slack)")
            for kind in sorted(classes):
                rows = classes[kind]
                if kind == "untimed":
                    print(f"  {kind:34s} {len(rows):5d}")
                    continue
                rows.sort(key=lambda row: -abs(row[0]))
                mean = sum(row[0] for row in rows) / len(rows)
                gap, pin, view_slack, net_slack = rows[0]
                print(f"  {kind:34s} {len(rows):5d} {gap:+8.2f} {mean:+8.2f}  {pin} ({view_slack:.2f} / {net_slack:.2f})")
                for gap, pin, view_slack, net_slack in rows[1:args.worst]:
                    print(f"  {'':34s} {'':5s} {gap:+8.2f} {'':8s}  {pin} ({view_slack:.2f} / {net_slack:.2f})")
                if args.limit is not None and abs(rows[0][0]) > args.limit:
                    print(f"FAIL {mode} {check} {kind}: worst gap {rows[0][0]:+.2f} ps, above {args.limit} ps")
                    status = 1
        for corner in ("slow", "fast"):
            print(f"{mode} {corner} clock pins: driver early/late and pin or first load early/late, views | netlists")
            for name, views, netlists, load in compare_clocks(args.folder, mode, corner):
                print(f"  {name:14s} " + " ".join(f"{value:7.1f}" for value in views) + " | "
                      + " ".join(f"{value:7.1f}" for value in netlists) + f"  ({load})")
    return status


if __name__ == "__main__":
    sys.exit(main())
