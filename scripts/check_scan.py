#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16
STEP_LIMIT = 16
PASS_THROUGH = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^SDF[HL]x")
VTS = ("R", "L", "SL")


def fail(text):
    print(f"check-scan: {text}")
    print("check-scan: FAIL")
    sys.exit(1)


# CELL MODELS
# The kit ships models for RVT only, with the same primitives repeated in
# every file. The run-time library takes each primitive once and every module
# under all three Vt suffixes. Flop outputs get 100 ps so that a flop behind
# a clock buffer or gate, which rises a step later in a zero-delay run, still
# takes the old value from its neighbour in the chain.
def write_models(kit_dir, own_models, path):
    own = set()
    for model in own_models:
        with open(model) as handle:
            own.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    primitives = {}
    modules = []
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        fail(f"no cell models in {kit_dir}")
    for name in files:
        with open(name) as handle:
            text = handle.read()
        for block in re.findall(r"^primitive\s.*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(block.split()[1], block)
        sequential = "_SEQ_" in os.path.basename(name)
        for block in re.findall(r"^module\s.*?^endmodule", text, re.M | re.S):
            if sequential:
                block = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #(0.1) (\2,", block, flags=re.M)
            modules.append(block)
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for vt in VTS:
            for block in modules:
                block = block.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
                name = block.split()[1].split("(")[0]
                if name not in own:
                    out.write("`celldefine\n" + block + "\n`endcelldefine\n")


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
    loads = {}
    instances = {}
    assigns = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if match:
            assigns[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        kind = cell.split("_ASAP7")[0]
        if not (FLOP.match(kind) or PASS_THROUGH.match(kind) or INVERTING.match(kind)):
            continue
        pins = {pin: net for pin, net in pin_pattern.findall(body) if net}
        instances[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((name, pin))
    return instances, loads, assigns


# CHAINS
# From a net, the chain goes on through buffers and inverters to exactly one
# flop's SI or to the chain's output.
def next_stop(net, instances, loads, out_net):
    found = []
    frontier = [(net, 0)]
    for _ in range(STEP_LIMIT):
        following = []
        for current, parity in frontier:
            if current == out_net:
                found.append(("out", parity))
            for name, pin in loads.get(current, []):
                kind, pins = instances[name]
                if pin == "SI" and FLOP.match(kind):
                    found.append((name, parity))
                elif pin == "A" and not FLOP.match(kind):
                    output = pins.get("Y")
                    if output:
                        following.append((output, parity ^ bool(INVERTING.match(kind))))
        frontier = following
        if not frontier:
            break
    return found


def trace(path):
    instances, loads, assigns = read_netlist(path)
    flops = sum(1 for kind, _ in instances.values() if FLOP.match(kind))
    chains = []
    seen = set()
    for index in range(CHAINS):
        out_net = assigns.get(f"scan_out[{index}]", f"scan_out[{index}]")
        net = f"scan_in[{index}]"
        length = 0
        inverts = 0
        while True:
            found = next_stop(net, instances, loads, out_net)
            if len(found) != 1:
                where = f"after {length} flops" if length else "at its input"
                fail(f"chain {index} reaches {len(found)} scan inputs or outputs {where} (net {net})")
            stop, parity = found[0]
            inverts ^= parity
            if stop == "out":
                break
            if stop in seen:
                fail(f"chain {index} meets {stop} a second time")
            seen.add(stop)
            length += 1
            inverts ^= 1
            net = instances[stop][1].get("QN")
            if net is None:
                fail(f"chain {index}: {stop} drives nothing")
        chains.append((length, inverts))
    if len(seen) != flops:
        fail(f"{flops - len(seen)} of {flops} scan flops are in no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", default="tb/scan_flush_tb.sv")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--chains-from", help="take the chains from this netlist instead")
    parser.add_argument("--timeout", type=int, default=110)
    args = parser.parse_args()

    for path in [args.netlist, args.bench] + args.models:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.work, exist_ok=True)

    chains = trace(args.chains_from or args.netlist)
    chain_file = os.path.join(args.work, "chains.hex")
    with open(chain_file, "w") as out:
        for length, inverts in chains:
            out.write(f"{inverts:01x}{length:04x}\n")
    print(f"check-scan: {sum(length for length, _ in chains)} flops in {CHAINS} chains")
    print("check-scan: lengths " + " ".join(f"{length}{'i' if inverts else ''}" for length, inverts in chains)
          + " (i: the chain inverts)")

    cells = os.path.join(args.work, "cells.v")
    write_models(args.kit_models, args.models, cells)
    command = shlex.split(args.simulator) + [args.bench, args.netlist, cells] + args.models + [
        "--top", "scan_flush_tb", f"+chains={chain_file}"]
    log = os.path.join(args.work, "sim.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("scan_flush:") and line not in ("scan_flush: PASS", "scan_flush: FAIL"):
            print("check-scan:" + line[len("scan_flush:"):])
    if result.returncode != 0 or "scan_flush: PASS" not in lines:
        fail(f"simulation exit {result.returncode}, see {log}")
    print("check-scan: PASS")


if __name__ == "__main__":
    main()
