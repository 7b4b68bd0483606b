#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys


def fail(text):
    print(f"check-xreset: {text}")
    print("check-xreset: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source-dir", help="read the RTL files of design.json from this folder instead")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", default="tb/x_reset_tb.sv")
    parser.add_argument("--gate-monitor", default="scripts/x_reset_gates.sv")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=110)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        sources = design["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the file list from {args.design}: {error}")
    if args.source_dir:
        sources = [os.path.join(args.source_dir, os.path.basename(path)) for path in sources]
    for path in sources + args.models + [args.bench, args.gate_monitor]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    os.makedirs(args.work, exist_ok=True)
    log = os.path.join(args.work, "sim.log")
    command = shlex.split(args.simulator) + sources + args.models + [args.bench, args.gate_monitor, "--top", "x_reset_tb"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("x_reset:") and line not in ("x_reset: PASS", "x_reset: FAIL"):
            print("check-xreset:" + line[len("x_reset:"):])
    if result.returncode != 0 or "x_reset: PASS" not in lines:
        fail(f"simulation exit {result.returncode}, see {log}")

    # clock gate enables
    gates = 0
    gate_checks = 0
    gate_unknown = 0
    for line in lines:
        if not line.startswith("x_reset_gates:"):
            continue
        if not line.startswith("x_reset_gates: gate "):
            print("check-xreset:" + line[len("x_reset_gates:"):])
            continue
        match = re.fullmatch(r"x_reset_gates: gate (\S+), (\d+) checks, (\d+) unknown", line)
        if not match:
            fail(f"unreadable line '{line}'")
        gates += 1
        gate_checks += int(match.group(2))
        gate_unknown += int(match.group(3))
        if int(match.group(2)) == 0:
            fail(f"gate {match.group(1)} was never checked")
    print(f"check-xreset: {gates} clock gates, {gate_checks} enable samples, {gate_unknown} unknown")
    if gates == 0:
        fail("no clock gate was monitored")
    if gate_unknown:
        fail(f"{gate_unknown} unknown clock gate enables after the first core reset cycle")
    print("check-xreset: PASS")


if __name__ == "__main__":
    main()
