import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import klayout.db as db

NAME = "read-views"
SCRIPTS = Path(__file__).resolve().parent
EDGES = ("west", "east", "south", "north")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, revision):
        self.revision = revision
        self.failures = 0

    def line(self, text):
        print(f"{NAME}: {self.revision}: {text}", flush=True)

    def fail(self, text):
        self.failures += 1
        self.line(f"FAIL {text}")


# LEF
# Only the statements that an abstract holds are known. Anything else stops
# the check, so that a view that is read wrongly can never pass.
def read_lef(path):
    macro = None
    inside = False
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        lines = list(enumerate(lef, 1))
    for number, raw in lines:
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]

        def bad():
            raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")

        if not inside:
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and words[-1] == ";":
                continue
            if words == ["UNITS"] or words == ["END", "UNITS"]:
                section = "units" if words == ["UNITS"] else None
                continue
            if section == "units" and words[:2] == ["DATABASE", "MICRONS"] and words[-1] == ";":
                continue
            if head == "MACRO" and len(words) == 2 and macro is None:
                inside = True
                macro = {"name": words[1], "pins": {}, "obs": {}, "size": None, "origin": (0.0, 0.0)}
                continue
            if words == ["END", "LIBRARY"]:
                break
            bad()
        elif pin is not None and section == "port":
            if head == "LAYER" and words[-1] == ";":
                layer = words[1]
            elif head == "RECT" and len(words) == 6 and layer:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words == ["END"]:
                section = None
            else:
                bad()
        elif pin is not None:
            if head == "DIRECTION" and len(words) == 3:
                pin["direction"] = words[1].lower()
            elif head == "USE" and len(words) == 3:
                pin["use"] = words[1].lower()
            elif head == "SHAPE" or head.startswith("ANTENNA"):
                pass
            elif words == ["PORT"]:
                section = "port"
                layer = None
            elif words == ["END", pin["name"]]:
                pin = None
            else:
                bad()
        elif section == "obs":
            if head == "LAYER" and words[-1] == ";":
                layer = words[1]
            elif head == "RECT" and len(words) == 6 and layer:
                macro["obs"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif words == ["END"]:
                section = None
            else:
                bad()
        else:
            if head in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and words[-1] == ";":
                pass
            elif head == "ORIGIN" and len(words) == 4:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif head == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "signal", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words == ["OBS"]:
                section = "obs"
                layer = None
            elif words == ["END", macro["name"]]:
                inside = False
            else:
                bad()
    if macro is None or macro["size"] is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro


# DEF
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ValueError(words[at:at + 4])
    return words[at + 1], words[at + 2]


def parse_pin(words, units, where):
    if words[0] != "-" or words[-1] != ";":
        raise Unreadable(f"{where}: unparsed pin: {' '.join(words[:6])}")
    pin = {"name": words[1], "direction": None, "use": "signal", "shapes": []}
    pending = []
    at = 2
    while at < len(words) - 1:
        if words[at] != "+":
            raise Unreadable(f"{where}: unparsed pin {pin['name']} at '{words[at]}'")
        key = words[at + 1]
        if key in ("NET", "DIRECTION", "USE"):
            value = words[at + 2]
            if key != "NET":
                pin[key.lower()] = value.lower()
            at += 3
        elif key in ("SPECIAL", "PORT"):
            at += 2
        elif key == "LAYER":
            layer = words[at + 2]
            at += 3
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            (x1, y1), (x2, y2) = point(words, at), point(words, at + 4)
            pending.append((layer, [int(x1), int(y1), int(x2), int(y2)]))
            at += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y = (int(value) for value in point(words, at + 2))
            turn = ORIENT[words[at + 6]]
            for layer, (x1, y1, x2, y2) in pending:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = sorted(px + x for px, _ in corners)
                ys = sorted(py + y for _, py in corners)
                pin["shapes"].append((layer, (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)))
            pending = []
            at += 7
        else:
            raise Unreadable(f"{where}: unparsed pin {pin['name']} at '+ {key}'")
    if pending or not pin["shapes"]:
        raise Unreadable(f"{where}: pin {pin['name']} has shapes without a place")
    return pin


def read_def(path):
    units = die = None
    pins = {}
    supply = {}
    section = None
    statement = []
    start = 0
    with open(path) as lines:
        for number, raw in enumerate(lines, 1):
            words = raw.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) == 5:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    (x1, y1), (x2, y2) = point(words, 1), point(words, 5)
                    die = (int(x1), int(y1), int(x2), int(y2))
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                    statement = []
                continue
            if words == ["END", section]:
                section = None
                continue
            if not statement:
                start = number
            statement += words
            if words[-1] != ";":
                continue
            where = f"{path}:{start}"
            try:
                if section == "PINS":
                    pin = parse_pin(statement, units, where)
                    pins[pin["name"]] = pin
                else:
                    read_special_wires(statement, units, supply, where)
            except (IndexError, KeyError, ValueError) as error:
                raise Unreadable(f"{where}: unparsed {section} statement ({error})")
            statement = []
    if units is None or die is None or not pins:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    return {"units": units, "die": tuple(value / units for value in die), "pins": pins, "supply": supply}


# Supply stripes: '+ ROUTED M8 1600 + SHAPE STRIPE ( x y ) ( * y )', then
# 'NEW' segments. Vias and zero-width pieces are left out; they lie on the
# stripes of the layers above and below.
def read_special_wires(words, units, supply, where):
    at = 0
    while at < len(words):
        if words[at] in ("ROUTED", "NEW", "FIXED", "COVER") and at + 2 < len(words) and words[at + 2].isdigit():
            layer, width = words[at + 1], int(words[at + 2])
            at += 3
            points = []
            last = (None, None)
            while at < len(words) and words[at] not in ("NEW", ";"):
                if words[at] == "(":
                    x, y = words[at + 1], words[at + 2]
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(last)
                    at += 4 if words[at + 3] == ")" else 5
                else:
                    at += 1
            if width == 0:
                continue
            half = width // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                elif x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    raise ValueError(f"diagonal {layer} wire")
                supply.setdefault(layer, []).append(tuple(value / units for value in box))
        else:
            at += 1


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    opener = __import__("gzip").open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read().replace("\\\n", " ")
    line = 1
    at = 0
    while at < len(text):
        found = TOKEN.match(text, at)
        if not found:
            raise Unreadable(f"{path}:{line}: unparsed text '{text[at:at + 20]}'")
        token = found.group()
        if not token.isspace() and not token.startswith("/*"):
            yield token, line
        line += token.count("\n")
        at = found.end()


def read_liberty(path):
    tokens = list(liberty_tokens(path))
    at = 0

    def group():
        nonlocal at
        kind, line = tokens[at]
        if tokens[at + 1][0] != "(":
            raise Unreadable(f"{path}:{line}: unparsed statement '{kind}'")
        args = []
        at += 2
        while tokens[at][0] != ")":
            if tokens[at][0] != ",":
                args.append(tokens[at][0].strip('"'))
            at += 1
        at += 1
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        if tokens[at][0] == ";":
            at += 1
            return node
        if tokens[at][0] != "{":
            raise Unreadable(f"{path}:{tokens[at][1]}: unparsed group '{kind}'")
        at += 1
        while tokens[at][0] != "}":
            name, line = tokens[at]
            if tokens[at + 1][0] == ":":
                values = []
                at += 2
                while tokens[at][0] != ";":
                    values.append(tokens[at][0].strip('"'))
                    at += 1
                    if tokens[at][1] != line and tokens[at][0] != ";":
                        raise Unreadable(f"{path}:{line}: attribute '{name}' has no ';'")
                node["attrs"][name] = " ".join(values)
                at += 1
            else:
                node["groups"].append(group())
        at += 1
        return node

    try:
        library = group()
    except IndexError:
        raise Unreadable(f"{path}: ends inside a group")
    if library["kind"] != "library" or at != len(tokens):
        raise Unreadable(f"{path}: not one library group")
    return library


def liberty_pins(library, cell_name):
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if [node["args"] for node in cells] != [[cell_name]]:
        raise Unreadable(f"expected exactly cell {cell_name}, found {[node['args'] for node in cells]}")
    types = {node["args"][0]: node["attrs"] for node in library["groups"] if node["kind"] == "type"}
    pins = {}

    def add(name, node, inherited):
        attrs = dict(inherited["attrs"])
        attrs.update(node["attrs"])
        arcs = inherited["arcs"] + [(arc["attrs"].get("related_pin", ""), arc["attrs"].get("timing_type", "combinational"))
                                    for arc in node["groups"] if arc["kind"] == "timing"]
        pins[name] = {"direction": attrs.get("direction"), "clock": attrs.get("clock") == "true", "arcs": arcs}

    for node in cells[0]["groups"]:
        if node["kind"] == "pin":
            add(node["args"][0], node, {"attrs": {}, "arcs": []})
        elif node["kind"] == "bus":
            name = node["args"][0]
            bus_type = types.get(node["attrs"].get("bus_type"))
            if bus_type is None:
                raise Unreadable(f"bus {name} has no type")
            inherited = {"attrs": node["attrs"], "arcs": []}
            inherited["arcs"] = [(arc["attrs"].get("related_pin", ""), arc["attrs"].get("timing_type", "combinational"))
                                 for arc in node["groups"] if arc["kind"] == "timing"]
            bits = {member["args"][0]: member for member in node["groups"] if member["kind"] == "pin"}
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            for bit in range(low, high + 1):
                member = bits.get(f"{name}[{bit}]", {"attrs": {}, "groups": []})
                add(f"{name}[{bit}]", member, inherited)
        elif node["kind"] in ("pg_pin", "leakage_power", "internal_power"):
            continue
    return pins


# BUDGETS
# From the constraint sources that go with the views: the clocks, and each
# port group's input and output delay against the mean arrival of its clock.
def read_budgets(sdc_path, found=None):
    found = found or {"clocks": {}, "budgets": [], "driver": None, "load": None, "skipped": [], "clock": None,
                      "derates": []}
    for number, line in enumerate(Path(sdc_path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if match := re.match(r"create_clock -name (\S+) -period (\S+)", line):
            found["clocks"].setdefault(match[1], {})["period"] = float(match[2])
        elif match := re.match(r"set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\S+)\]", line):
            found["clocks"].setdefault(match[3], {})[match[1]] = float(match[2])
        elif match := re.match(r"source \[file join \[file dirname \[info script\]\] (\S+)\]$", line):
            read_budgets(Path(sdc_path).parent / match[1], found)
        elif match := re.match(r"set outside \[at_mean_arrival (\S+)\]", line):
            found["clock"] = match[1]
        elif match := re.match(r"set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) "
                               r"\[get_ports (?:\{([^}]*)\}|([^\s\[\]]+))\]$", line):
            found["budgets"].append({"clock": found["clock"], "direction": "in" if match[1] == "input" else "out",
                                     "side": match[2], "value": float(match[3]),
                                     "patterns": (match[4] or match[5]).split(), "line": f"{sdc_path}:{number}"})
        elif words[0] in ("set_input_delay", "set_output_delay") and "$outside" in line:
            found["skipped"].append(f"{sdc_path}:{number}")
        elif match := re.match(r"set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]", line):
            found["driver"] = match[1]
        elif match := re.match(r"set_load (\S+) \[all_outputs\]", line):
            found["load"] = float(match[1])
        elif match := re.match(r"set_timing_derate -(early|late) (\S+) -(cell_delay|net_delay)$", line):
            found["derates"] += [match[1], match[2], match[3]]
    return found


def port_budget(name, direction, budgets):
    found = {}
    for budget in budgets:
        if budget["direction"] == direction and \
                any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in budget["patterns"]):
            found[budget["side"]] = budget
    return found


# ABSTRACT AGAINST THE ROUTED DEF
def to_region(rects, offset=(0.0, 0.0)):
    region = db.Region()
    for x1, y1, x2, y2 in rects:
        region.insert(db.Box(round((x1 + offset[0]) * 1000), round((y1 + offset[1]) * 1000),
                             round((x2 + offset[0]) * 1000), round((y2 + offset[1]) * 1000)))
    return region.merged()


def pin_edges(shapes, die):
    x1, y1, x2, y2 = die
    found = set()
    for _, (a, b, c, d) in shapes:
        if a <= x1 + 0.001:
            found.add("west")
        if c >= x2 - 0.001:
            found.add("east")
        if b <= y1 + 0.001:
            found.add("south")
        if d >= y2 - 0.001:
            found.add("north")
    return found


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_abstract(report, lef, routed, signal_layers):
    die = routed["die"]
    offset = (die[0] - lef["origin"][0], die[1] - lef["origin"][1])
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef["size"][0] - width) > 0.001 or abs(lef["size"][1] - height) > 0.001:
        report.fail(f"LEF size {lef['size'][0]} x {lef['size'][1]} against the DEF's die {width:.3f} x {height:.3f}")

    # PINS
    for name in sorted(set(routed["pins"]) - set(lef["pins"])):
        report.fail(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef["pins"]) - set(routed["pins"])):
        report.fail(f"pin {name} of the LEF is not in the DEF")
    by_edge = {}
    for name in sorted(set(routed["pins"]) & set(lef["pins"])):
        ours, theirs = lef["pins"][name], routed["pins"][name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                report.fail(f"pin {name}: {key} {ours[key]} in the LEF, {theirs[key]} in the DEF")
        layers = sorted({layer for layer, _ in theirs["shapes"]})
        if sorted({layer for layer, _ in ours["shapes"]}) != layers:
            report.fail(f"pin {name}: layers {sorted({layer for layer, _ in ours['shapes']})} in the LEF, {layers} in the DEF")
        for layer in layers:
            moved = to_region([box for each, box in ours["shapes"] if each == layer], offset) ^ \
                to_region([box for each, box in theirs["shapes"] if each == layer])
            if not moved.is_empty():
                box = moved.bbox()
                report.fail(f"pin {name}: {layer} shapes differ around ({box.left / 1000:.3f}, {box.bottom / 1000:.3f})")
        if theirs["use"] != "signal":
            continue
        edges = pin_edges(theirs["shapes"], die)
        lef_edges = pin_edges([(layer, (a + offset[0], b + offset[1], c + offset[0], d + offset[1]))
                               for layer, (a, b, c, d) in ours["shapes"]], die)
        if len(edges) != 1:
            report.fail(f"pin {name} touches {sorted(edges) or 'no edge'} of the die in the DEF")
        elif lef_edges != edges:
            report.fail(f"pin {name}: on {sorted(lef_edges) or 'no edge'} in the LEF, {sorted(edges)} in the DEF")
        else:
            group = by_edge.setdefault(next(iter(edges)), {}).setdefault(bus_name(name), {"bits": 0, "layers": set()})
            group["bits"] += 1
            group["layers"].update(layers)
    for edge in EDGES:
        for bus, group in sorted(by_edge.get(edge, {}).items()):
            report.line(f"pins {edge} {bus} {group['bits']} on {','.join(sorted(group['layers']))}")

    # OBSTRUCTIONS
    # The router may use any track of the signal layers, so each must be
    # obstructed over the whole block. Supply wires on every layer must lie
    # under an obstruction or a pin.
    area = width * height * 1e6
    whole = db.Region(db.Box(round(die[0] * 1000), round(die[1] * 1000), round(die[2] * 1000), round(die[3] * 1000)))
    for layer in sorted(set(lef["obs"]) | set(signal_layers) | set(routed["supply"]), key=lambda name: (len(name), name)):
        pins = [box for pin in lef["pins"].values() for each, box in pin["shapes"] if each == layer]
        covered = (to_region(lef["obs"].get(layer, []), offset) + to_region(pins, offset)).merged() & whole
        share = covered.area() / area
        report.line(f"obstruction {layer} {100 * share:.2f}% of the block, {len(lef['obs'].get(layer, []))} shapes")
        if layer in signal_layers and share < 0.99:
            report.fail(f"{layer} is obstructed over {100 * share:.2f}% of the block, not all of it")
        bare = to_region(routed["supply"].get(layer, [])) - covered
        if not bare.is_empty():
            box = bare.bbox()
            report.fail(f"{layer}: {bare.count()} supply wire pieces outside the abstract's obstructions, "
                        f"first near ({box.left / 1000:.3f}, {box.bottom / 1000:.3f})")


# TIMING SESSIONS
# Each job is (command, script, environment, log, closing line). They run
# side by side, one thread each.
def run_sessions(report, jobs):
    running = []
    for command, script, env, log, done in jobs:
        handle = open(log, "w")
        running.append((subprocess.Popen(command + [script], env={**os.environ, **env}, stdout=handle,
                                         stderr=subprocess.STDOUT), handle, command, script, log, done))
    results = []
    for process, handle, command, script, log, done in running:
        status = process.wait()
        handle.close()
        lines = Path(log).read_text().splitlines()
        if status != 0 or done not in lines:
            report.fail(f"{' '.join(command)} {script} ended with exit {status} and without '{done}' (see {log})")
            results.append(None)
            continue
        for line in lines:
            if re.match(r"(\[?ERROR|Error)", line):
                report.fail(f"{log}: {line}")
        results.append(lines)
    return results


def write_wrapper(path, top, cell, pins):
    buses = {}
    for name, pin in pins.items():
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (found[1], int(found[2])) if found else (name, None)
        buses.setdefault(base, {"direction": pin["direction"], "bits": []})["bits"].append(bit)
    lines = [f"module {top} ({', '.join(buses)});"]
    for base, bus in buses.items():
        width = "" if bus["bits"] == [None] else f"[{max(bus['bits'])}:{min(bus['bits'])}] "
        lines.append(f"  {bus['direction']} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  {cell} u_block (", f"    {connections}", "  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def parse_lines(report, lines, kinds):
    found = []
    for line in lines:
        words = line.split()
        if words and words[0] in kinds:
            if len(words) != kinds[words[0]]:
                report.fail(f"unparsed session line: {line}")
                continue
            found.append(words)
    return found


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of one revision's views")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--design", default="rathlin_pdec")
    parser.add_argument("--signoff-config", required=True, help="for the inputs that the block leaves unread")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--driver-libs", required=True, help="CORNER=LIB,... holding the chip's port driver")
    args = parser.parse_args()

    report = Report(args.revision)
    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split()
    design = args.design
    driver_libs = dict(item.split("=", 1) for item in args.driver_libs.split(","))

    needed = [f"{design}.lef", "6_final.def", "6_final.spef", "6_final.v", "6_final.gds", "6_final.odb",
              f"constraints/{design}_func.sdc", f"constraints/{design}_shift.sdc", f"constraints/{design}_common.sdc",
              f"{design}_func.sdc", f"{design}_shift.sdc"] + [f"{design}_{corner}.lib" for corner in corners]
    missing = [name for name in needed if not (views / name).is_file() or (views / name).stat().st_size == 0]
    for name in missing:
        report.fail(f"{views / name} is missing or empty")
    if missing:
        return finish(report)

    try:
        lef = read_lef(views / f"{design}.lef")
        routed = read_def(views / "6_final.def")
    except Unreadable as error:
        report.fail(str(error))
        return finish(report)
    report.line(f"LEF {len(lef['pins'])} pins, DEF {len(routed['pins'])} pins, die "
                f"{routed['die'][2] - routed['die'][0]:.3f} x {routed['die'][3] - routed['die'][1]:.3f} um")
    check_abstract(report, lef, routed, [f"M{level}" for level in range(1, 8)])

    # PORTS AND BUDGETS
    signals = {name: pin for name, pin in routed["pins"].items() if pin["use"] == "signal"}
    constraints = read_budgets(views / f"constraints/{design}_func.sdc")
    clocks, budgets, driver, load = (constraints[key] for key in ("clocks", "budgets", "driver", "load"))
    for line in constraints["skipped"]:
        report.line(f"not checked: port budget at {line}, not a plain port list")
    if sorted(clocks) != ["clk_core", "clk_reg"] or driver is None or load is None:
        report.fail(f"constraints give clocks {sorted(clocks)}, driver {driver}, load {load}")
        return finish(report)
    with open(args.signoff_config, "rb") as handle:
        config = tomllib.load(handle)
    unread = {name for allow in config.get("allow", []) if allow.get("what") == "unread_input" for name in allow["names"]}
    budgeted = {}
    for name, pin in signals.items():
        direction = "in" if pin["direction"] == "input" else "out"
        found = port_budget(name, direction, budgets)
        if "max" in found:
            budgeted[name] = {"direction": direction, "clock": found["max"]["clock"], "max": found["max"]["value"],
                              "min": found["min"]["value"] if "min" in found else 0.0,
                              "group": " ".join(found["max"]["patterns"])}
    report.line(f"{len(budgeted)} ports with a budget, {len(unread & set(budgeted))} of them unread by the block")
    ports_file = work / "ports.txt"
    ports_file.write_text("".join(f"{name} {port['clock']} {port['direction']}\n" for name, port in sorted(budgeted.items())))

    # LIBERTY, READ AS TEXT
    for corner in corners:
        path = views / f"{design}_{corner}.lib"
        try:
            pins = liberty_pins(read_liberty(path), design)
        except Unreadable as error:
            report.fail(f"{path}: {error}")
            continue
        for name in sorted(set(signals) - set(pins)):
            report.fail(f"{path.name}: port {name} is missing")
        for name in sorted(set(pins) - set(signals)):
            report.fail(f"{path.name}: pin {name} is not a port of the DEF")
        for name in sorted(set(pins) & set(signals)):
            if pins[name]["direction"] != signals[name]["direction"]:
                report.fail(f"{path.name}: {name} is {pins[name]['direction']}, {signals[name]['direction']} in the DEF")
        for clock in clocks:
            if clock not in pins or not pins[clock]["clock"]:
                report.fail(f"{path.name}: {clock} is not a clock pin")
        for name, port in sorted(budgeted.items()):
            if name not in pins or name in unread:
                continue
            kinds = {kind for related, kind in pins[name]["arcs"] if related == port["clock"]}
            wanted = {"setup_rising", "hold_rising"} if port["direction"] == "in" else {"rising_edge"}
            if not wanted <= kinds:
                report.fail(f"{path.name}: {name} lacks {sorted(wanted - kinds)} arcs from {port['clock']}")
        report.line(f"{path.name}: {len(pins)} pins, clocks {sorted(name for name, pin in pins.items() if pin['clock'])}")

    # ROUTED BLOCK, FLAT, AND THE MODEL IN A WRAPPER
    # One corner a session, as sign-off times the block.
    top = f"{design}_wrapper"
    write_wrapper(work / "wrapper.v", top, design, signals)
    jobs = []
    for corner in corners:
        jobs.append((["openroad", "-no_init", "-threads", "1", "-exit"], str(SCRIPTS / "read_views_flat.tcl"),
                     {"FLOW_DIR": args.flow_dir, "RESULTS_DIR": str(work), "REPORTS_DIR": str(work),
                      "READ_CORNER": corner, "READ_DEF": str(views / "6_final.def"),
                      "READ_SPEF": str(views / "6_final.spef"), "READ_SDC": str(views / f"constraints/{design}_func.sdc"),
                      "READ_PORTS": str(ports_file), "READ_CLOCK_PINS": " ".join(sorted(clocks))},
                     work / f"flat_{corner}.log", "flat: done"))
    for corner in corners:
        jobs.append((["sta", "-no_init", "-threads", "1", "-exit"], str(SCRIPTS / "read_views_model.tcl"),
                     {"READ_LIBS": f"{driver_libs[corner]} {views / f'{design}_{corner}.lib'}",
                      "READ_WRAPPER": str(work / "wrapper.v"), "READ_TOP": top, "READ_CELL": design,
                      "READ_CLOCK_PINS": " ".join(sorted(clocks)), "READ_PORTS": str(ports_file),
                      "READ_CLOCKS": " ".join(f"{name} {clock['period']}" for name, clock in sorted(clocks.items())),
                      "READ_DRIVER": driver, "READ_LOAD": str(load),
                      "READ_DERATES": " ".join(constraints["derates"])},
                     work / f"model_{corner}.log", "model: done"))
    results = run_sessions(report, jobs[:len(corners)]) + run_sessions(report, jobs[len(corners):])
    arrival = {}
    reference = {}
    flat = {}
    model = {}
    for lines in results[:len(corners)]:
        if lines is None:
            continue
        for _, clock, corner, mean, low, high, count in parse_lines(report, lines, {"arrival": 7}):
            arrival[(clock, corner)] = float(mean)
            report.line(f"clock {clock} {corner} insertion mean {float(mean):.1f} ps, "
                        f"{float(low):.1f} to {float(high):.1f} ps at {count} registers")
        for _, clock, corner, early, late in parse_lines(report, lines, {"reference": 5}):
            reference[(clock, corner)] = (float(early), float(late))
        for _, name, corner, side, slack in parse_lines(report, lines, {"slack": 5}):
            flat[(name, corner, side)] = number(slack)
    for corner, lines in zip(corners, results[len(corners):]):
        if lines is None:
            continue
        seen = {name: direction for _, name, direction in parse_lines(report, lines, {"pin": 3})}
        for name in sorted(set(signals) - set(seen)):
            report.fail(f"{corner} model in the wrapper: port {name} is missing")
        for name in sorted(set(seen) & set(signals)):
            if seen[name] != signals[name]["direction"]:
                report.fail(f"{corner} model in the wrapper: {name} is {seen[name]}")
        for _, clock, flag in parse_lines(report, lines, {"clock-pin": 3}):
            if flag != "1":
                report.fail(f"{corner} model in the wrapper: {clock} is not a register clock ({flag})")
        for _, name, side, slack in parse_lines(report, lines, {"arc": 4}):
            model[(name, corner, side)] = number(slack)

    # BUDGETS AGAINST THE MODEL AND THE FLAT BLOCK
    # A budget counts from the clock's arrival at the register nearest the
    # mean, late for setup and early for hold, as the timer takes it. The model's
    # arcs count from the clock pin, its own clock tree included. Setup is
    # judged at the slow and typical corners, hold at the fast and typical
    # ones. The model and the flat block may differ by 2% of the core period,
    # the tolerance that sign-off allows a recorded slack.
    tolerance = 0.02 * clocks["clk_core"]["period"]
    judged = {"max": ("slow", "typical"), "min": ("fast", "typical")}
    groups = {}
    apart = (0.0, "none")
    for name, port in sorted(budgeted.items()):
        clock = clocks[port["clock"]]
        for side, kept in judged.items():
            for corner in kept:
                if corner not in corners:
                    continue
                slack = model.get((name, corner, side))
                early, late = reference.get((port["clock"], corner), (None, None))
                if name in unread and slack is None:
                    continue
                if slack is None or early is None:
                    report.fail(f"{name} {corner} {side}: no model arc or no clock arrival")
                    continue
                if port["direction"] == "in":
                    left = slack - clock["setup"] - port["max"] - late if side == "max" else \
                        slack - clock["hold"] - port["min"] + early
                else:
                    left = slack - clock["setup"] - port["max"] + late if side == "max" else \
                        slack - clock["hold"] - port["min"] - early
                if left < 0:
                    report.fail(f"{name} {corner} {'setup' if side == 'max' else 'hold'}: the model leaves {left:.1f} ps "
                                f"within a budget of {port['max' if side == 'max' else 'min']:.0f} ps")
                block = flat.get((name, corner, side))
                if block is not None and abs(left - block) > abs(apart[0]):
                    apart = (left - block, f"{name} {corner} {side}")
                if block is None or abs(left - block) > tolerance:
                    report.fail(f"{name} {corner} {side}: {left:.1f} ps from the model, "
                                f"{'none' if block is None else f'{block:.1f} ps'} on the routed block")
                key = (port["group"], port["direction"], corner, side)
                if key not in groups or left < groups[key][0]:
                    groups[key] = (left, name, block, clock["period"] - port["max"] - clock["setup"])
    report.line(f"model against routed block: at most {apart[0]:+.1f} ps apart ({apart[1]}), "
                f"tolerance {tolerance:.0f} ps")
    for (group, direction, corner, side), (left, name, block, share) in sorted(groups.items()):
        used = f", uses {share - left:.1f} of {share:.0f} ps" if side == "max" else ""
        report.line(f"budget {direction} {group} {corner} {'setup' if side == 'max' else 'hold'} {left:.1f} ps at {name} "
                    f"(routed block {block if block is None else round(block, 1)} ps){used}")
    return finish(report)


def finish(report):
    print(f"{NAME}: {report.revision}: {report.failures} failed", flush=True)
    print(f"{NAME}: {'PASS' if report.failures == 0 else 'FAIL'}", flush=True)
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
