#!/usr/bin/env python3
"""Reads the hand-off views back as the SoC would, against the final database."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "check_views.tcl"
SESSION_SECONDS = 3600

# Pin table of the Salalah-PC specification, section Pins
EDGES = {
    "west": (r"bf_data\[\d+\]|bf_valid|bf_start", 130),
    "east": (r"out_data\[\d+\]|out_valid|out_first|out_last|out_ready", 68),
    "north": (r"ahb_\w+(\[\d+\])?|irq|clk|hclk|rst_n|hresetn", 92),
    "south": (r"scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", 18),
}

# East pins in bus order, as flow/scripts/pins.tcl lines them up
EAST_ORDER = ([f"out_data[{bit}]" for bit in range(32)]
              + ["out_valid", "out_first", "out_ready", "out_last"]
              + [f"out_data[{bit}]" for bit in range(32, 64)])

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"

# Interfaces for the summary, in the order of the SDC
INTERFACES = [
    ("beamformer input", r"bf_data\[\d+\]|bf_valid|bf_start"),
    ("out_ready", r"out_ready"),
    ("stream output", r"out_data\[\d+\]|out_valid|out_first|out_last"),
    ("AHB input", r"ahb_h(sel|write|ready|addr\[\d+\]|trans\[\d+\]|size\[\d+\]|wdata\[\d+\])|hresetn"),
    ("AHB output", r"ahb_h(readyout|resp|rdata\[\d+\])|irq"),
    ("scan input", r"scan_in\[\d+\]|scan_en|test_mode"),
    ("scan output", r"scan_out\[\d+\]"),
    ("core reset", r"rst_n"),
    ("clock", r"clk|hclk"),
]

# rst_n is asynchronous. The SDC bounds it with set_max_delay
# -ignore_clock_latency, while write_timing_model still counts the clock
# latency into its setup arc, so the two cannot agree and the arc is shown
# but not judged. The SoC must not time rst_n from this arc.
NOT_JUDGED = {"rst_n": "asynchronous, bounded by set_max_delay -ignore_clock_latency in the SDC"}


def interface(name):
    for label, pattern in INTERFACES:
        if re.fullmatch(pattern, name):
            return label
    return "other"


class Problems:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"FAIL  {text}")


# LEF

def read_lef(path, problems):
    lef = {"macro": None, "class": None, "size": None, "pins": {}, "obstructions": defaultdict(list)}
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        if key == "MACRO":
            lef["macro"] = words[1]
        elif key == "CLASS" and section is None:
            lef["class"] = words[1]
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            section = "pin"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            rect = tuple(round(float(value), 4) for value in values[:4])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                lef["obstructions"][layer].append(rect)
        elif key == "POLYGON":
            problems.add(f"LEF line {number}: polygon, which this check does not read")
        elif key == "END":
            if section == "pin" and len(words) > 1 and words[1] == pin["name"]:
                lef["pins"][pin["name"]] = pin
                section = None
            elif section == "obs" and len(words) == 1:
                section = None
    return lef


def covers(outer, inner, slack=0.0005):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|(\\\n)|([^\s(){}:;,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    line = 1
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"Liberty line {line}: cannot read '{text[position:position + 30]}'")
            return tokens
        start_line = line + text.count("\n", position, match.start(match.lastindex))
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        value = string[1:-1] if string else (punctuation or word)
        tokens.append((value, start_line, bool(string)))


def parse_liberty(path, problems):
    """Groups as dicts: type, arguments, attributes, groups."""
    tokens = liberty_tokens(Path(path).read_text())
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"type": kind, "arguments": arguments, "attributes": {}, "groups": []}
        while True:
            name, line, _ = tokens[position]
            if name == "}":
                position += 1
                return node
            position += 1
            following = tokens[position][0]
            if following == ":":
                position += 1
                values = []
                while tokens[position][0] != ";" and tokens[position][1] == line:
                    values.append(tokens[position][0])
                    position += 1
                if tokens[position][0] == ";":
                    position += 1
                else:
                    problems.add(f"{Path(path).name} line {line}: attribute {name} has no semicolon")
                node["attributes"][name] = " ".join(values)
            elif following == "(":
                position += 1
                values = []
                while tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        values.append(tokens[position][0])
                    position += 1
                position += 1
                if tokens[position][0] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if tokens[position][0] == ";":
                        position += 1
                    node["attributes"].setdefault(name, []).append(values)
            else:
                raise ValueError(f"{Path(path).name} line {line}: unexpected '{following}' after {name}")

    name, _, _ = tokens[0]
    if name != "library" or tokens[1][0] != "(":
        raise ValueError(f"{Path(path).name} does not start with a library group")
    end = [index for index, token in enumerate(tokens) if token[0] == "{"][0]
    arguments = [token[0] for token in tokens[2:end - 1] if token[0] != ","]
    position = end + 1
    return group("library", arguments)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def liberty_pins(cell):
    pins = {}
    for node in cell["groups"]:
        members = [node] if node["type"] == "pin" else [child for child in node["groups"] if child["type"] == "pin"]
        for pin in members:
            arcs = []
            for timing in pin["groups"]:
                if timing["type"] != "timing":
                    continue
                tables = {}
                for table in timing["groups"]:
                    values = numbers(table["attributes"]["values"][0][0])
                    index = numbers(table["attributes"]["index_1"][0][0]) if "index_1" in table["attributes"] else None
                    tables[table["type"]] = (index, values)
                arcs.append({"related": timing["attributes"].get("related_pin"),
                             "type": timing["attributes"].get("timing_type"),
                             "tables": tables})
            pins[pin["arguments"][0]] = {"direction": pin["attributes"].get("direction"),
                                         "clock": pin["attributes"].get("clock") == "true",
                                         "capacitance": pin["attributes"].get("capacitance"),
                                         "arcs": arcs}
    return pins


def at_load(table, load):
    index, values = table
    if index is None:
        return values[0]
    for position in range(1, len(index)):
        if load <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            return values[position - 1] + (load - low) / (high - low) * (values[position] - values[position - 1])


def library_nominal(paths):
    nominal = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            head = handle.read(20000)
        for name in ("nom_voltage", "nom_temperature"):
            match = re.search(rf"{name}\s*:\s*([-\d.]+)", head)
            if match:
                nominal.setdefault(name, float(match.group(1)))
        if len(nominal) == 2:
            return nominal
    return nominal


# Tool sessions

def session(tool, settings, work, name, problems):
    output = work / f"{name}.tsv"
    log = work / f"{name}.log"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_OUTPUT=str(output), **settings)
    if tool == "openroad":
        command = ["openroad", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    print(f"Running {tool} ({name}), log in {log}", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        problems.add(f"{name}: {tool} did not end within {SESSION_SECONDS} s")
        return None
    rows = [line.rstrip("\n").split("\t") for line in open(output)] if output.exists() else []
    if result.returncode or not rows or rows[-1] != ["end"]:
        tail = "".join(open(log).readlines()[-5:])
        problems.add(f"{name}: {tool} failed (exit {result.returncode}), last lines:\n{tail}")
        return None
    return rows[:-1]


def number(text):
    value = float(text)
    return None if abs(value) > 1e20 else value


def read_database(rows):
    data = {"die": None, "bterms": defaultdict(lambda: {"direction": None, "type": None, "shapes": []}),
            "macros": [], "special": defaultdict(list), "clocks": {}, "loads": {},
            "inputs": defaultdict(dict), "constants": {}, "outputs": defaultdict(dict), "latency": {}}
    for row in rows:
        kind = row[0]
        if kind == "die":
            data["die"] = tuple(float(value) for value in row[1:5])
        elif kind == "bterm":
            bterm = data["bterms"][row[1]]
            bterm["direction"], bterm["type"] = row[2], row[3]
            bterm["shapes"].append((row[4], tuple(round(float(value), 4) for value in row[5:9])))
        elif kind == "macro":
            data["macros"].append((row[1], row[2], tuple(float(value) for value in row[3:7])))
        elif kind == "special":
            data["special"][(row[1], row[2])].append(tuple(round(float(value), 4) for value in row[3:7]))
        elif kind == "clock":
            data["clocks"][row[1]] = float(row[2])
        elif kind == "load":
            data["loads"][row[1]] = float(row[2])
        elif kind == "input":
            name, clock, derate = row[1], row[2], row[3]
            if clock == "-":
                data["constants"][name] = row[4] if len(row) > 4 else "X"
                continue
            period = data["clocks"][clock]
            slacks = [number(value) for value in row[4:8]]
            data["inputs"][name].setdefault(clock, {})[derate] = {
                "setup rise": None if slacks[0] is None else period - slacks[0],
                "setup fall": None if slacks[1] is None else period - slacks[1],
                "hold rise": None if slacks[2] is None else -slacks[2],
                "hold fall": None if slacks[3] is None else -slacks[3],
            }
        elif kind == "output":
            name, derate = row[1], row[2]
            text = row[3] if len(row) > 3 else ""
            for clock, edge, rise_min, rise_max, fall_min, fall_max in re.findall(
                    r"\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)", text):
                data["outputs"][name].setdefault((clock, edge), {})[derate] = {
                    "rise": (number(rise_min), number(rise_max)), "fall": (number(fall_min), number(fall_max))}
        elif kind == "latency":
            derate, text = row[1], row[2].replace("|", "\n")
            for block in re.split(r"^Clock ", text, flags=re.M)[1:]:
                clock = block.split()[0]
                entry = {}
                for edge in ("rise", "fall"):
                    part = block.split(f"{edge} -> {edge}", 1)
                    match = re.search(r"^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$", part[1] if len(part) > 1 else "", re.M)
                    if match:
                        entry[edge] = (float(match.group(1)), float(match.group(2)))
                data["latency"].setdefault(derate, {})[clock] = entry
    return data


def spef_ports(path):
    ports = {}
    names = {}
    section = None
    design = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
                continue
            elif words[0] in ("*D_NET", "*R_NET"):
                break
            elif re.match(r"\*[A-Z_]+$", words[0]):
                section = None
            if section == "*NAME_MAP" and len(words) >= 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = words[1]
    return design, ports


# Comparisons

def check_lef(lef, database, design, layers, problems):
    die = database["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["macro"] != design:
        problems.add(f"LEF: macro {lef['macro']}, not {design}")
    if lef["class"] != "BLOCK":
        problems.add(f"LEF: class {lef['class']}, not BLOCK")
    if lef["size"] is None or abs(lef["size"][0] - width) > 0.001 or abs(lef["size"][1] - height) > 0.001:
        problems.add(f"LEF: size {lef['size']}, database outline {width:g} x {height:g}")

    # Signal pins against the database and the pin table
    signal_bterms = {name: bterm for name, bterm in database["bterms"].items() if bterm["type"] not in ("POWER", "GROUND")}
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal_bterms) - set(signal_pins)):
        problems.add(f"LEF: no pin {name}, which the database has")
    for name in sorted(set(signal_pins) - set(signal_bterms)):
        problems.add(f"LEF: pin {name} is not a port of the database")
    macro_boxes = {master: box for master, _, box in database["macros"]}
    west_floor = macro_boxes["fakeram7_64x256"][3] + 2.0 if "fakeram7_64x256" in macro_boxes else None
    south_floor = macro_boxes["fakeram_256x128"][2] + 10.0 if "fakeram_256x128" in macro_boxes else None
    if west_floor is None or south_floor is None:
        problems.add("database: history SRAM or spectrum store not found, so the pin regions cannot be checked")
    counts = defaultdict(int)
    east = []
    for name in sorted(set(signal_pins) & set(signal_bterms)):
        pin, bterm = signal_pins[name], signal_bterms[name]
        if pin["direction"] != bterm["direction"]:
            problems.add(f"LEF: pin {name} is {pin['direction']}, the database port {bterm['direction']}")
        if sorted(pin["shapes"]) != sorted(bterm["shapes"]):
            problems.add(f"LEF: pin {name} shapes {pin['shapes']} differ from the database's {bterm['shapes']}")
        edges = [edge for edge, (pattern, _) in EDGES.items() if re.fullmatch(pattern, name)]
        if len(edges) != 1:
            problems.add(f"LEF: pin {name} is in no edge of the pin table")
            continue
        edge = edges[0]
        counts[edge] += 1
        layer = layers["horizontal"] if edge in ("west", "east") else layers["vertical"]
        for shape_layer, rect in pin["shapes"]:
            touches = {"west": rect[0] <= die[0] + 0.0005, "east": rect[2] >= die[2] - 0.0005,
                       "south": rect[1] <= die[1] + 0.0005, "north": rect[3] >= die[3] - 0.0005}[edge]
            if not touches:
                problems.add(f"LEF: pin {name} at {rect} is not on the {edge} edge")
            if shape_layer != layer:
                problems.add(f"LEF: pin {name} is on {shape_layer}, the {edge} edge's pins on {layer}")
            if edge == "west" and west_floor is not None and rect[1] < west_floor - 0.0005:
                problems.add(f"LEF: pin {name} at y = {rect[1]} lies below the history SRAM's keep-out ({west_floor:g})")
            if edge == "south" and south_floor is not None and rect[0] < south_floor - 0.0005:
                problems.add(f"LEF: pin {name} at x = {rect[0]} lies west of {south_floor:g}, beside the spectrum store")
            if edge == "east":
                east.append((rect[1], name))
    for edge, (_, expected) in EDGES.items():
        if counts[edge] != expected:
            problems.add(f"LEF: {counts[edge]} pins on the {edge} edge, the pin table has {expected}")
    order = [name for _, name in sorted(east)]
    if order not in (EAST_ORDER, EAST_ORDER[::-1]):
        problems.add("LEF: the east pins are not in bus order")

    # Supply pins on the top layer, and the mesh covered
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None:
            problems.add(f"LEF: no supply pin {name}")
            continue
        if pin["use"] != use:
            problems.add(f"LEF: pin {name} is USE {pin['use']}, not {use}")
        off_layer = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
        if off_layer or not pin["shapes"]:
            problems.add(f"LEF: supply pin {name} has shapes on {off_layer or 'no layer'}, only {SUPPLY_LAYER} is expected")
        straps = database["special"].get((name, SUPPLY_LAYER), [])
        pin_rects = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
        missing = [rect for rect in straps if not any(covers(outer, rect) for outer in pin_rects)]
        if not straps:
            problems.add(f"database: no {name} strap on {SUPPLY_LAYER}")
        if missing:
            problems.add(f"LEF: {len(missing)} of {len(straps)} {SUPPLY_LAYER} straps of {name} are not in its pin")

    outline = (die[0], die[1], die[2], die[3])
    for layer in BLOCKED_LAYERS:
        if not any(covers(rect, outline) for rect in lef["obstructions"].get(layer, [])):
            problems.add(f"LEF: {layer} is not blocked over the whole outline")
    supply_shapes = defaultdict(list)
    for name, pin in lef["pins"].items():
        for layer, rect in pin["shapes"]:
            supply_shapes[layer].append(rect)
    for (net, layer), rects in sorted(database["special"].items()):
        if layer == SUPPLY_LAYER and net in ("VDD", "VSS"):
            continue
        cover = lef["obstructions"].get(layer, []) + supply_shapes.get(layer, [])
        missing = [rect for rect in rects if not any(covers(outer, rect) for outer in cover)]
        if missing:
            problems.add(f"LEF: {len(missing)} of {len(rects)} {net} shapes on {layer} are neither blocked nor pin, e.g. {missing[0]}")
    summary = []
    for layer in BLOCKED_LAYERS + ["M8", "M9"]:
        blocked = len(lef["obstructions"].get(layer, []))
        pins = len(supply_shapes.get(layer, []))
        mesh = sum(len(rects) for (net, shape_layer), rects in database["special"].items() if shape_layer == layer)
        summary.append((layer, blocked, pins, mesh))
        if blocked + pins == 0:
            problems.add(f"LEF: nothing on {layer}")
    return signal_pins, summary


def check_liberty(corner, library, lef, lef_pins, database, design, nominal, tolerance, problems):
    rows = []
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["arguments"] != [design]:
        problems.add(f"{corner} Liberty: cells {[cell['arguments'] for cell in cells]}, expected one {design}")
        return rows
    for name, value in nominal.items():
        model = library["attributes"].get(name)
        if model is None or abs(float(model) - value) > 1e-6:
            problems.add(f"{corner} Liberty: {name} {model}, the corner's libraries {value:g}")
    supplies = {group["arguments"][0]: group["attributes"].get("pg_type")
                for group in cells[0]["groups"] if group["type"] == "pg_pin"}
    expected = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[pin["use"]]
                for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if supplies != expected:
        problems.add(f"{corner} Liberty: supply pins {supplies}, the LEF's {expected}")
    pins = liberty_pins(cells[0])
    for name in sorted(set(lef_pins) - set(pins)):
        problems.add(f"{corner} Liberty: no pin {name}, which the LEF has")
    for name in sorted(set(pins) - set(lef_pins)):
        problems.add(f"{corner} Liberty: pin {name} is not in the LEF")
    for name in sorted(set(pins) & set(lef_pins)):
        if pins[name]["direction"].upper() != lef_pins[name]["direction"]:
            problems.add(f"{corner} Liberty: pin {name} is {pins[name]['direction']}, the LEF {lef_pins[name]['direction']}")

    def compare(port, clock, arc, model, reference, signoff, optimism_sign, judged=True):
        difference = None if model is None or reference is None else model - reference
        gap = None if model is None or signoff is None else optimism_sign * (signoff - model)
        judged = judged and port not in NOT_JUDGED
        rows.append({"corner": corner, "port": port, "clock": clock, "arc": arc, "model": model,
                     "database": reference, "difference": difference, "signoff": signoff,
                     "optimism": gap, "judged": judged})
        if not judged:
            return
        if model is None:
            problems.add(f"{corner} Liberty: no {arc} arc of {port} to {clock}, the database has {reference:.2f} ps")
        elif reference is None:
            problems.add(f"{corner} Liberty: {arc} arc of {port} to {clock} ({model:.2f} ps), which the database does not time")
        elif abs(difference) > max(tolerance[0], tolerance[1] / 100 * abs(reference)):
            problems.add(f"{corner} Liberty: {arc} of {port} to {clock} is {model:.2f} ps, the database {reference:.2f} ps")

    clocks = database["clocks"]
    for name in sorted(pins):
        pin = pins[name]
        arcs = pin["arcs"]
        seen = set()
        if name in clocks:
            if not pin["clock"]:
                problems.add(f"{corner} Liberty: {name} is not marked as a clock")
            for derate_key in ("none", "signoff"):
                if name not in database["latency"].get(derate_key, {}):
                    problems.add(f"database: no clock latency of {name} ({derate_key})")
            latency = database["latency"].get("none", {}).get(name, {})
            signoff = database["latency"].get("signoff", {}).get(name, {})
            for kind, position, sign in (("min_clock_tree_path", 0, -1), ("max_clock_tree_path", 1, 1)):
                found = [arc for arc in arcs if arc["type"] == kind]
                for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    model = found[0]["tables"][table][1][0] if found and table in found[0]["tables"] else None
                    reference = latency[edge][position] if edge in latency else None
                    signoff_value = signoff[edge][position] if edge in signoff else None
                    compare(name, name, f"insertion {kind[:3]} {edge}", model, reference, signoff_value, sign)
                seen.add(kind)
        elif pin["direction"] == "input":
            expected = database["inputs"].get(name, {})
            for clock, values in expected.items():
                for check in ("setup", "hold"):
                    found = [arc for arc in arcs if arc["related"] == clock and arc["type"] == f"{check}_rising"]
                    for edge in ("rise", "fall"):
                        table = f"{edge}_constraint"
                        model = found[0]["tables"][table][1][0] if found and table in found[0]["tables"] else None
                        compare(name, clock, f"{check} {edge}", model, values["none"][f"{check} {edge}"],
                                values["signoff"][f"{check} {edge}"], 1)
                    seen.add((clock, f"{check}_rising"))
            if not expected and name not in database["constants"]:
                problems.add(f"database: input {name} has no clock and no constant value")
        elif pin["direction"] == "output":
            load = database["loads"].get(name)
            if load is None:
                problems.add(f"database: no set_load on {name} in the SDC")
                load = 0.0
            for (clock, edge_mark), values in database["outputs"].get(name, {}).items():
                kind = "rising_edge" if edge_mark == "^" else "falling_edge"
                found = [arc for arc in arcs if arc["related"] == clock and arc["type"] == kind]
                for edge in ("rise", "fall"):
                    table = found[0]["tables"].get(f"cell_{edge}") if found else None
                    model = at_load(table, load) if table else None
                    compare(name, clock, f"clock-to-output {edge}", model, values["none"][edge][1],
                            values["signoff"][edge][1], 1)
                    compare(name, clock, f"clock-to-output min {edge}", model, values["none"][edge][0],
                            values["signoff"][edge][0], -1, judged=False)
                seen.add((clock, kind))
        for arc in arcs:
            key = arc["type"] if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path") else (arc["related"], arc["type"])
            if key not in seen:
                problems.add(f"{corner} Liberty: {name} has a {arc['type']} arc to {arc['related']}, which the database does not time")
    return rows


def format_value(value):
    return "-" if value is None else f"{value:.2f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--slow-libraries", required=True)
    parser.add_argument("--fast-libraries", required=True)
    parser.add_argument("--horizontal-layer", required=True)
    parser.add_argument("--vertical-layer", required=True)
    parser.add_argument("--design", default="salalah_pc")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-percent", type=float, default=0.5)
    arguments = parser.parse_args()

    problems = Problems()
    design = arguments.design
    views = arguments.views
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    corners = [("SS", "slow", arguments.slow_libraries.split()), ("FF", "fast", arguments.fast_libraries.split())]
    modes = arguments.modes.split()
    layers = {"horizontal": arguments.horizontal_layer, "vertical": arguments.vertical_layer}
    tolerance = (arguments.tolerance_ps, arguments.tolerance_percent)

    files = {"lef": views / f"{design}.lef", "netlist": views / f"{design}.v"}
    for corner, rc, _ in corners:
        files[f"lib {corner}"] = views / f"{design}_{corner.lower()}.lib"
        files[f"spef {rc}"] = views / f"{design}_{rc}.spef"
    for mode in modes:
        files[f"sdc {mode}"] = views / f"{design}_{mode}.sdc"
    for label, path in files.items():
        if not path.is_file() or path.stat().st_size == 0:
            problems.add(f"view {path} is missing or empty")
    if not Path(arguments.database).is_file():
        problems.add(f"database {arguments.database} is missing")
    if problems.items:
        print(f"CHECK VIEWS FAIL: {len(problems.items)} problems")
        return 1

    # Database, one corner a session
    databases = {}
    for corner, rc, libraries in corners:
        rows = session("openroad", {"CHECK_STEP": "database", "CHECK_DATABASE": arguments.database,
                                    "CHECK_LIBRARIES": " ".join(libraries), "CHECK_SPEF": str(files[f"spef {rc}"]),
                                    "CHECK_SDC": arguments.sdc}, work, f"database_{rc}", problems)
        if rows is not None:
            databases[corner] = read_database(rows)
    if len(databases) != len(corners):
        print(f"CHECK VIEWS FAIL: {len(problems.items)} problems")
        return 1

    # LEF
    lef = read_lef(files["lef"], problems)
    lef_pins, layer_summary = check_lef(lef, databases["SS"], design, layers, problems)

    # Liberty, each against its own corner
    timing_rows = []
    for corner, rc, libraries in corners:
        try:
            library = parse_liberty(files[f"lib {corner}"], problems)
        except (ValueError, IndexError, KeyError) as error:
            problems.add(f"{corner} Liberty: cannot be read ({error})")
            continue
        nominal = library_nominal(libraries)
        if len(nominal) != 2:
            problems.add(f"{corner}: no nominal voltage and temperature in the corner's libraries")
        timing_rows += check_liberty(corner, library, lef, lef_pins, databases[corner], design, nominal, tolerance,
                                     problems)

    # Netlist, SPEF and each mode's SDC in sta
    notes = []
    expected_ports = {name: pin["direction"].lower() for name, pin in lef_pins.items()}
    mode_rows = []
    for position, mode in enumerate(modes):
        corner, rc, libraries = corners[position % len(corners)]
        rows = session("sta", {"CHECK_STEP": "netlist", "CHECK_NETLIST": str(files["netlist"]), "CHECK_DESIGN": design,
                               "CHECK_LIBRARIES": " ".join(libraries), "CHECK_SPEF": str(files[f"spef {rc}"]),
                               "CHECK_MODE": mode, "CHECK_MODE_SDC": str(files[f"sdc {mode}"])},
                       work, f"netlist_{mode}", problems)
        if rows is None:
            continue
        ports = {row[1]: row[2] for row in rows if row[0] == "port"}
        for name in sorted(set(expected_ports) - set(ports)):
            problems.add(f"netlist: no port {name}, which the LEF has")
        for name in sorted(set(ports) - set(expected_ports)):
            problems.add(f"netlist: port {name} is not in the LEF")
        for name in sorted(set(ports) & set(expected_ports)):
            if ports[name] != expected_ports[name]:
                problems.add(f"netlist: port {name} is {ports[name]}, the LEF {expected_ports[name]}")
        annotation = [row[1] for row in rows if row[0] == "annotation"]
        text = annotation[0].replace("|", " ") if annotation else ""
        counts = dict((kind, int(count)) for count, kind in
                      re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text))
        drivers = {row[1]: int(row[2]) for row in rows if row[0] == "unannotated"}
        loaded = sorted(name for name, loads in drivers.items() if loads)
        if len(counts) != 2 or len(drivers) != counts["unannotated"]:
            problems.add(f"netlist with {rc} SPEF: annotation report not understood: '{text[:200]}'")
        elif counts["partially unannotated"] or loaded:
            problems.add(f"netlist with {rc} SPEF: {counts['partially unannotated']} drivers partly without parasitics,"
                         f" {len(loaded)} loaded drivers without any ({', '.join(loaded[:5])})")
        unloaded = sorted(name for name, loads in drivers.items() if not loads)
        if unloaded:
            notes.append(f"netlist with {rc} SPEF: {len(unloaded)} drivers without loads have no parasitics"
                         f" ({', '.join(unloaded[:4])}{', ...' if len(unloaded) > 4 else ''})")
        clocks = {row[1]: float(row[2]) for row in rows if row[0] == "clock"}
        for clock in databases["SS"]["clocks"]:
            if clock not in clocks:
                problems.add(f"{mode} SDC: no clock {clock}")
        worst = [row for row in rows if row[0] == "worst"]
        mode_rows.append((mode, rc, ", ".join(f"{name} {period:g} ps" for name, period in sorted(clocks.items())),
                          worst[0][2].split()[-1] if worst else "-", worst[0][3].split()[-1] if worst else "-"))

    for corner, rc, _ in corners:
        spef_design, ports = spef_ports(files[f"spef {rc}"])
        if spef_design != design:
            problems.add(f"{rc} SPEF: design {spef_design}, not {design}")
        directions = {"I": "input", "O": "output", "B": "inout"}
        for name in sorted(set(expected_ports) - set(ports)):
            problems.add(f"{rc} SPEF: no port {name}, which the LEF has")
        for name in sorted(set(ports) - set(expected_ports)):
            problems.add(f"{rc} SPEF: port {name} is not in the LEF")
        for name in sorted(set(ports) & set(expected_ports)):
            if directions.get(ports[name]) != expected_ports[name]:
                problems.add(f"{rc} SPEF: port {name} is {ports[name]}, the LEF {expected_ports[name]}")

    # Tables
    full = [(row["corner"], row["port"], row["clock"], row["arc"], format_value(row["model"]),
             format_value(row["database"]), format_value(row["difference"]), format_value(row["signoff"]),
             format_value(row["optimism"]), "" if row["judged"] else "not judged")
            for row in timing_rows]
    headers = ("corner", "port", "clock", "arc", "model", "database", "difference", "sign-off derates",
               "model optimism", "")
    (work / "timing_differences.txt").write_text(table(headers, full) + "\n")

    print()
    print("LEF layers: obstruction and supply pin shapes, and the database's mesh shapes on M8 and M9")
    print(table(("layer", "obstructions", "supply pin shapes", "mesh shapes"), layer_summary))

    summary = []
    groups = defaultdict(list)
    for row in timing_rows:
        groups[(row["corner"], interface(row["port"]))].append(row)
    for (corner, label), rows in groups.items():
        compared = [row for row in rows if row["difference"] is not None and row["judged"]]
        worst = max(compared, key=lambda row: abs(row["difference"]), default=None)
        minimum = [row for row in rows if row["optimism"] is not None and row["arc"].startswith("clock-to-output min")]
        optimistic = [row for row in rows if row["optimism"] is not None and row not in minimum
                      and row["port"] not in NOT_JUDGED]
        worst_optimism = max(optimistic, key=lambda row: row["optimism"], default=None)
        worst_min = max(minimum, key=lambda row: row["optimism"], default=None)
        summary.append((corner, label, len(compared),
                        f"{worst['difference']:+.2f} ({worst['port']} {worst['arc']})" if worst else "-",
                        f"{worst_optimism['optimism']:+.2f} ({worst_optimism['port']} {worst_optimism['arc']})" if worst_optimism else "-",
                        f"{worst_min['optimism']:+.2f} ({worst_min['port']})" if worst_min else "-"))
    print()
    print(f"Timing models against the database (ps; judged within {tolerance[0]:g} ps or {tolerance[1]:g}%,"
          f" full table in {work / 'timing_differences.txt'})")
    print(table(("corner", "interface", "arcs", "worst model - database", "worst optimism against sign-off derates",
                 "latest minimum clock-to-output below the model"), summary))
    unjudged = sorted({row["port"] for row in timing_rows if row["port"] in NOT_JUDGED})
    for port in unjudged:
        print(f"not judged: {port}, {NOT_JUDGED[port]}")
    constants = sorted(set().union(*(database["constants"] for database in databases.values())))
    if constants:
        print("no arc in the database at either corner (unread or held by case analysis): " + ", ".join(constants))

    for note in notes:
        print(f"note: {note}")

    print()
    print("SDC of each mode on the netlist view")
    print(table(("mode", "SPEF", "clocks", "worst setup", "worst hold"), mode_rows))

    print()
    if problems.items:
        print(f"CHECK VIEWS FAIL: {len(problems.items)} problems")
        return 1
    print("CHECK VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
