#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys
import tomllib

NAME = "power-groups"
TOLERANCE_PCT = 0.5
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^clk(buf|load)_")
FILL_OR_TAP = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(text):
    print(f"{NAME}: {text}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


# INPUTS
def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    return figures


# B1's limits take these figures from the base's file by its include.
def read_fixed_figures(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
        while "power" not in limits and "include" in limits:
            with open(limits["include"], "rb") as handle:
                limits = tomllib.load(handle)
        fixed = limits["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"cannot read [power.macro_mw] of {path}: {error}")
    for cell, value in fixed.items():
        if not isinstance(value, (int, float)):
            fail(f"{path}: [power.macro_mw] {cell} is not a number")
    return fixed


def braced_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    return text[start:]


def table_values(block, kind):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", block)
    if not match:
        return None
    return [float(value) for value in match.group(1).split(",")]


# The clock pin energy of each macro comes from the Liberty that the power run
# read, so the share of clock edges below rests on the same tables.
def read_clock_energy(power_dir):
    energy = {}
    for path in sorted(glob.glob(os.path.join(power_dir, "*.lib"))):
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            continue
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            block = braced_block(text, pin.start())
            if not re.search(r"\bclock\s*:\s*true", block):
                continue
            try:
                rise = table_values(block, "rise_power")
                fall = table_values(block, "fall_power")
            except ValueError:
                fail(f"{path}: pin {pin.group(1)} has a power table that can't be read")
            if rise and fall:
                energy[cell.group(1)] = (max(rise), max(fall), os.path.basename(path))
            break
    return energy


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        at = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n"):
                fail(f"{path} line {number} has no line end, so the file is cut short: {line.strip()[:80]}")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line.strip()[:80]}")
            try:
                values = [float(fields[index]) for index in at[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power that is not a number: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: a power that is not finite")
            rows.append((fields[at[0]], fields[at[1]], *[value * 1e3 for value in values]))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


# GROUPS
class Group:
    def __init__(self):
        self.count = 0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, row):
        self.count += 1
        for index in range(4):
            self.power[index] += row[2 + index]


def clock_tree(leaf):
    if leaf.startswith("clkbuf_sram_"):
        return "SRAM leaf buffers"
    return re.sub(r"^clk(buf|load)_(leaf_)?(\d+_)*(_f_)?", "", leaf) + " tree"


# Flops outside every unit are the spare cells, named spare_N_CELL_M.
def flop_unit(instance):
    if "." in instance:
        return instance.split(".")[0]
    return "spares" if instance.startswith("spare_") else "top"


def split(rows, macro_cells):
    macros = []
    flops = {}
    clock = {}
    rest = Group()
    fill = Group()
    for row in rows:
        instance, cell = row[0], row[1]
        leaf = instance.rsplit(".", 1)[-1]
        if cell in macro_cells:
            macros.append(row)
        elif CLOCK_GATE.match(cell):
            clock.setdefault(f"gate {instance}", Group()).add(row)
        elif CLOCK_BUFFER.match(leaf):
            clock.setdefault(clock_tree(leaf), Group()).add(row)
        elif FLOP.match(cell):
            flops.setdefault(flop_unit(instance), Group()).add(row)
        else:
            rest.add(row)
            if FILL_OR_TAP.match(cell):
                fill.add(row)
    return macros, flops, clock, rest, fill


def total(groups):
    summed = Group()
    for group in groups:
        summed.count += group.count
        for index in range(4):
            summed.power[index] += group.power[index]
    return summed


# PRINTING
NUMBER = re.compile(r"^-?[\d.]+$")


def table(title, head, lines):
    columns = range(len(head))
    widths = [max(len(str(line[index])) for line in [head] + lines) for index in columns]
    numeric = [all(NUMBER.match(str(line[index])) or line[index] == "" for line in lines) for index in columns]
    print(title)
    for line in [head] + lines:
        cells = [str(value).rjust(widths[index]) if numeric[index] else str(value).ljust(widths[index])
                 for index, value in enumerate(line)]
        print("  " + "  ".join(cells).rstrip())
    print()


def mw(value):
    return f"{value:.3f}"


def power_columns(group):
    return [mw(value) for value in group.power]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir")
    parser.add_argument("--limits", default="signoff/rathlin_pdec.limits.toml")
    parser.add_argument("--no-cell-count", action="store_true",
                        help="for a run without the placement check, which gives no placed_cells")
    args = parser.parse_args()

    report_path = os.path.join(args.report_dir, "report.json")
    power_dir = os.path.join(args.report_dir, "power")
    if not os.path.isfile(report_path):
        fail(f"no file {report_path}")
    figures = read_figures(report_path)
    fixed_mw = read_fixed_figures(args.limits)
    energy = read_clock_energy(power_dir)
    rows = read_instances(os.path.join(power_dir, "instances.tsv"))
    needed = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "period_ns") + (() if args.no_cell_count else ("placed_cells",))
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{report_path} has no figure {', '.join(missing)}")

    macro_cells = set(fixed_mw) | set(energy)
    macros, flops, clock, rest, fill = split(rows, macro_cells)
    print(f"{NAME}: {args.report_dir}")
    print(f"{NAME}: {len(rows)} instances, {len(macros)} macros, limits {args.limits}")
    print()

    # fixed figures
    counts = {}
    for row in macros:
        counts[row[1]] = counts.get(row[1], 0) + 1
    fixed_lines = [[cell, counts[cell], f"{fixed_mw.get(cell, 0.0):.2f}", mw(counts[cell] * fixed_mw.get(cell, 0.0))]
                   for cell in sorted(counts)]
    fixed_sum = sum(count * fixed_mw.get(cell, 0.0) for cell, count in counts.items())
    fixed_lines.append(["fixed figures", len(macros), "", mw(fixed_sum)])
    table("FIXED MACRO FIGURES ([power.macro_mw] of the limits, mW)",
          ["cell", "macros", "each", "mW"], fixed_lines)

    # clock pin energy
    period = figures["period_ns"]
    free_running = {}
    energy_lines = []
    for cell in sorted(counts):
        if cell not in energy:
            fail(f"no Liberty with a clock pin for {cell} in {power_dir}")
        rise, fall, source = energy[cell]
        free_running[cell] = (rise + fall) / period
        energy_lines.append([cell, f"{rise:.3f}", f"{fall:.3f}", mw(free_running[cell]), f"power/{source}"])
    table(f"SRAM CLOCK PIN (Liberty internal power, pJ an edge; mW with every edge at {period:g} ns)",
          ["cell", "rise", "fall", "mW", "Liberty"], energy_lines)

    # macros
    macro_group = Group()
    macro_lines = []
    for row in sorted(macros, key=lambda row: (-row[2], row[0])):
        macro_group.add(row)
        edges = 100.0 * row[2] / free_running[row[1]]
        macro_lines.append([row[0], row[1], *[mw(value) for value in row[2:]], f"{edges:.1f}"])
    macro_lines.append([f"macros ({macro_group.count})", "", *power_columns(macro_group), ""])
    table("MACROS (Liberty power of each instance, mW; edges: internal power over the free-running figure, %)",
          ["instance", "cell", "internal", "switching", "leakage", "total", "edges"], macro_lines)

    # flops
    flop_group = total(flops.values())
    flop_lines = [[unit, group.count, *power_columns(group), f"{1e3 * group.power[3] / group.count:.2f}"]
                  for unit, group in sorted(flops.items(), key=lambda item: -item[1].power[3])]
    flop_lines.append(["flops", flop_group.count, *power_columns(flop_group), ""])
    table("FLOPS BY UNIT (mW; uW per flop)",
          ["unit", "flops", "internal", "switching", "leakage", "total", "uW each"], flop_lines)

    # clock tree and gates
    clock_group = total(clock.values())
    clock_lines = [[name, group.count, *power_columns(group)]
                   for name, group in sorted(clock.items(), key=lambda item: (item[0].startswith("gate"), -item[1].power[3]))]
    clock_lines.append(["clock", clock_group.count, *power_columns(clock_group)])
    table("CLOCK TREE BUFFERS AND CLOCK GATES (mW)",
          ["tree or gate", "cells", "internal", "switching", "leakage", "total"], clock_lines)

    # the rest
    table("COMBINATIONAL AND OTHER CELLS (mW)",
          ["group", "cells", "internal", "switching", "leakage", "total"],
          [["combinational", rest.count, *power_columns(rest)],
           ["of which fill and taps", fill.count, *power_columns(fill)]])

    # shares
    power_sum = fixed_sum + macro_group.power[3] + flop_group.power[3] + clock_group.power[3] + rest.power[3]
    shares = [
        (f"fixed macro figures ({len(macros)} macros)", fixed_sum),
        ("SRAM clock pins, other pins and leakage", macro_group.power[3]),
        (f"flops ({flop_group.count})", flop_group.power[3]),
        ("clock tree buffers and clock gates", clock_group.power[3]),
        ("combinational cells", rest.power[3]),
    ]
    share_lines = [[name, mw(value), f"{100.0 * value / power_sum:.1f}"] for name, value in shares]
    share_lines.append(["sum", mw(power_sum), "100.0"])
    table("SHARES (mW, % of the sum)", ["share", "mW", "%"], share_lines)

    # against the report
    everything = total([macro_group, flop_group, clock_group, rest])
    placed = len(rows) - fill.count - len(macros)
    checks = [
        ("fixed figures and macros", fixed_sum + macro_group.power[3], "macro_power_mw"),
        ("flops", flop_group.power[3], "sequential_power_mw"),
        ("clock tree and gates", clock_group.power[3], "clock_power_mw"),
        ("combinational", rest.power[3], "combinational_power_mw"),
        ("internal", everything.power[0], "internal_power_mw"),
        ("switching", everything.power[1], "switching_power_mw"),
        ("leakage", everything.power[2], "leakage_power_mw"),
        ("sum of the shares", power_sum, "power_mw"),
    ]
    failures = []
    check_lines = []
    for name, value, figure in checks:
        reported = figures[figure]
        off = 100.0 * abs(value - reported) / abs(reported) if reported else (0.0 if value == 0 else math.inf)
        verdict = "ok" if off <= TOLERANCE_PCT else "OFF"
        if verdict != "ok":
            failures.append(f"{name} {value:.3f} mW against {figure} {reported:.3f} mW ({off:.2f}%, at most {TOLERANCE_PCT}%)")
        check_lines.append([name, mw(value), figure, mw(reported), f"{off:.3f}", verdict])
    # Fill and taps draw nothing, so a table cut short at a line end keeps its
    # sums if it loses only those; the cell count catches it.
    if args.no_cell_count:
        check_lines.append(["cells, no fill, taps, macros", placed, "placed_cells", "-", "", "not compared"])
    else:
        cell_verdict = "ok" if placed == figures["placed_cells"] else "OFF"
        if cell_verdict != "ok":
            failures.append(f"{placed} cells other than fill, taps and macros against placed_cells {figures['placed_cells']}")
        check_lines.append(["cells, no fill, taps, macros", placed, "placed_cells", int(figures["placed_cells"]), "",
                            cell_verdict])
    table(f"AGAINST THE REPORT (mW; off in %, at most {TOLERANCE_PCT})",
          ["sum", "here", "figure", "report", "off %", ""], check_lines)

    for failure in failures:
        print(f"{NAME}: {failure}")
    if failures:
        print(f"{NAME}: FAIL")
        sys.exit(1)
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
