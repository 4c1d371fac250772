#!/usr/bin/env python3
"""Toggle rate of every gated macro clock pin against the duty of its enable."""
import argparse
import re
import sys

# Clock pin and enable pin of each macro master
MASTERS = {
    "fakeregfile_64x64": (("rclk", "ren_in"), ("wclk", "wen_in")),
    "fakeregfile_128x64": (("rclk", "ren_in"), ("wclk", "wen_in")),
    "fakeram_256x64": (("clk", "ce_in"),),
}

# Class of a pin: master, clock pin and an instance on its path
CLASSES = (
    ("tag read", "fakeregfile_64x64", "rclk", None),
    ("tag write", "fakeregfile_64x64", "wclk", None),
    ("record", "fakeram_256x64", "clk", None),
    ("M2S queue read", "fakeregfile_128x64", "rclk", "u_m2s"),
    ("M2S queue write", "fakeregfile_128x64", "wclk", "u_m2s"),
    ("S2M queue read", "fakeregfile_128x64", "rclk", "u_s2m"),
    ("S2M queue write", "fakeregfile_128x64", "wclk", "u_s2m"),
)

MONITOR = """\
module macro_gate_monitor #(
  parameter string MASTER = "",
  parameter string PIN = "",
  parameter string ENABLE = ""
) (
  input wire pin,
  input wire enable
);

  bit counting = 1'b0;
  longint cycles = 0;
  longint enabled = 0;
  longint unknown = 0;
  longint edges = 0;

  // The gate's latch passes its enable while the clock is low, so the
  // enable is sampled at the falling edge, ahead of the edge it lets through.
  always @(negedge @CLOCK@) begin
    if (@RESET@ === 1'b1) begin
      counting = 1'b1;
    end
    if (counting) begin
      cycles++;
      if (enable === 1'b1) begin
        enabled++;
      end else if (enable !== 1'b0) begin
        unknown++;
      end
    end
  end

  always @(posedge pin) begin
    if (counting) begin
      edges++;
    end
  end

  final begin
    $display("MACRO_PIN %m %s %s %s cycles %0d enabled %0d unknown %0d edges %0d",
             MASTER, PIN, ENABLE, cycles, enabled, unknown, edges);
  end

endmodule
"""

LINE = re.compile(r"MACRO_PIN (\S+) (\S+) (\S+) (\S+) cycles (\d+) enabled (\d+) unknown (\d+) edges (\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")


def fail(text):
    print(f"FAIL macro-gates: {text}")
    sys.exit(1)


def write_monitor(arguments):
    text = MONITOR.replace("@CLOCK@", arguments.clock).replace("@RESET@", arguments.reset)
    for master, pins in MASTERS.items():
        text += "\n"
        for pin, enable in pins:
            text += (f'bind {master} macro_gate_monitor #(.MASTER("{master}"), .PIN("{pin}"), .ENABLE("{enable}"))'
                     f" u_{pin}_gate_monitor (.pin({pin}), .enable({enable}));\n")
    with open(arguments.monitor, "w") as handle:
        handle.write(text)


# Netlist instances by module, as (master, name)
def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        module = None
        with handle:
            for line in handle:
                found = MODULE.match(line)
                if found:
                    module = found.group(1)
                    modules.setdefault(module, [])
                    continue
                found = INSTANCE.match(line)
                if found and module:
                    modules[module].append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def expand(modules, module, prefix, found):
    for master, name in modules[module]:
        path = f"{prefix}{name}"
        if master in MASTERS:
            for pin, enable in MASTERS[master]:
                found.append((path, master, pin))
        elif master in modules:
            expand(modules, master, path + ".", found)


def write_expected(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    found = []
    expand(modules, arguments.top, "", found)
    if not found:
        fail(f"no instance of {', '.join(MASTERS)} under {arguments.top}")
    with open(arguments.expected, "w") as handle:
        for path, master, pin in found:
            handle.write(f"{path} {master} {pin}\n")
    print(f"{len(found)} macro clock pins in the netlists under {arguments.top}")


def classify(path, master, pin):
    parts = path.split(".")
    for name, class_master, class_pin, instance in CLASSES:
        if master == class_master and pin == class_pin and (instance is None or instance in parts):
            return name
    return None


def read_log(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    verdicts = [line.strip() for line in lines if re.match(r"\s*BENCH (PASS|FAIL)", line)]
    if not verdicts or not verdicts[-1].startswith("BENCH PASS"):
        fail(f"no BENCH PASS verdict in {path}")
    pins = {}
    for line in lines:
        if "MACRO_PIN" not in line:
            continue
        found = LINE.match(line.strip())
        if not found:
            fail(f"unparsed line in {path}: {line.strip()}")
        scope, master, pin, enable = found.group(1, 2, 3, 4)
        cycles, enabled, unknown, edges = (int(value) for value in found.group(5, 6, 7, 8))
        path_name = scope.rsplit(".", 1)[0]
        if (path_name, pin) in pins:
            fail(f"{path_name} {pin} reported twice")
        pins[(path_name, pin)] = dict(master=master, enable=enable, cycles=cycles, enabled=enabled,
                                      unknown=unknown, edges=edges)
    return pins


def match_expected(pins, expected_path):
    try:
        with open(expected_path) as handle:
            rows = [line.split() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {expected_path}: {error}")
    missing = []
    for row in rows:
        if len(row) != 3:
            fail(f"unparsed line in {expected_path}: {' '.join(row)}")
        path, master, pin = row
        hits = [key for key in pins if key[1] == pin and pins[key]["master"] == master
                and (key[0] == path or key[0].endswith("." + path))]
        if len(hits) != 1:
            missing.append(f"{path} {pin}")
    return len(rows), missing


def write_table(arguments):
    pins = read_log(arguments.log)
    problems = []
    if arguments.expected:
        expected_count, missing = match_expected(pins, arguments.expected)
        if expected_count != arguments.pins:
            problems.append(f"the netlists hold {expected_count} macro clock pins, not {arguments.pins}")
        for name in missing:
            problems.append(f"{name} not found in the run")
    if len(pins) != arguments.pins:
        problems.append(f"{len(pins)} pins reported, not {arguments.pins}")

    # One row a pin
    rows = []
    classes = {name: [] for name, _, _, _ in CLASSES}
    header = f"{'class':16} {'pin':64} {'cycles':>7} {'enabled':>7} {'edges':>7} {'duty':>7} {'rate':>7} {'gap':>8}"
    rows.append(header)
    for (path, pin), counts in sorted(pins.items()):
        name = classify(path, counts["master"], pin)
        cycles = counts["cycles"]
        duty = counts["enabled"] / cycles if cycles else 0.0
        rate = counts["edges"] / cycles if cycles else 0.0
        gap = rate - duty
        reason = None
        if name is None:
            reason = "no class"
        elif cycles == 0:
            reason = "no cycles counted"
        elif counts["unknown"]:
            reason = f"enable unknown in {counts['unknown']} cycles"
        elif abs(gap) > arguments.tolerance:
            reason = "above duty" if gap > 0 else "below duty"
        if name is not None:
            classes[name].append((duty, rate, reason is None))
        if reason:
            problems.append(f"{path}.{pin} {reason}")
        rows.append(f"{name or '-':16} {path + '.' + pin:64} {cycles:7d} {counts['enabled']:7d} "
                    f"{counts['edges']:7d} {duty:7.4f} {rate:7.4f} {gap:+8.5f} {'FAIL ' + reason if reason else 'pass'}")

    # Means by class
    rows.append("")
    rows.append(f"{'class':16} {'pins':>4} {'failed':>6} {'duty':>7} {'rate':>7}")
    for name, members in classes.items():
        if not members:
            problems.append(f"no {name} pin")
            rows.append(f"{name:16} {0:4d} {'-':>6} {'-':>7} {'-':>7}")
            continue
        duty = sum(member[0] for member in members) / len(members)
        rate = sum(member[1] for member in members) / len(members)
        failed = sum(1 for member in members if not member[2])
        rows.append(f"{name:16} {len(members):4d} {failed:6d} {duty:7.4f} {rate:7.4f}")

    rows.append("")
    if problems:
        for problem in problems[:10]:
            rows.append(f"  {problem}")
        if len(problems) > 10:
            rows.append(f"  and {len(problems) - 10} more")
        findings = "1 finding" if len(problems) == 1 else f"{len(problems)} findings"
        rows.append(f"FAIL macro-gates: {findings} over {len(pins)} pins read, tolerance {arguments.tolerance}")
    else:
        rows.append(f"pass macro-gates: {len(pins)} pins, every toggle rate within {arguments.tolerance} of its enable duty")
    text = "\n".join(rows) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    monitor = steps.add_parser("monitor")
    monitor.add_argument("monitor")
    monitor.add_argument("--clock", required=True)
    monitor.add_argument("--reset", required=True)

    expected = steps.add_parser("expected")
    expected.add_argument("expected")
    expected.add_argument("--top", required=True)
    expected.add_argument("netlist", nargs="+")

    table = steps.add_parser("table")
    table.add_argument("log")
    table.add_argument("--report", required=True)
    table.add_argument("--pins", type=int, required=True)
    table.add_argument("--tolerance", type=float, required=True)
    table.add_argument("--expected")

    arguments = parser.parse_args()
    if arguments.step == "monitor":
        write_monitor(arguments)
    elif arguments.step == "expected":
        write_expected(arguments)
    else:
        sys.exit(write_table(arguments))


if __name__ == "__main__":
    main()
