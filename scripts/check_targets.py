#!/usr/bin/env python3
"""Floorplan and scan targets of Wentletrap-PRS"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[1]
TILE_RESULTS = PROJECT / "build/flow/prs_tile/results/asap7/prs_tile/base"

# targets of the specification
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
CHAINS_PER_TILE = 18
CHAIN_SPREAD = 0.10
CHAIN_LIMIT = 500
SLVT_SHARE = 0.28
CHANNEL_LIMIT = 10.0
PIN_CORNER_KEEPOUT = 1.0
TILE_ORIENT = {"north": "R0", "south": "MX"}

# Tile pins along the spine edge, west to east: header, then configuration,
# test and clock, then mask, then vector.
PIN_GROUPS = [
    ("header", ["hdr_*"]),
    ("configuration, test and clock", ["cfg_*", "test_mode", "scan_en", "scan_in*", "scan_out*", "clk", "rst_n"]),
    ("mask", ["mask_*"]),
    ("vector", ["vec_*"]),
]

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "CORE ENDCAP"}

# edge normals under each orientation, as 2x2 matrices
ORIENTATIONS = {
    "R0": ((1, 0), (0, 1)), "N": ((1, 0), (0, 1)),
    "R90": ((0, -1), (1, 0)), "W": ((0, -1), (1, 0)),
    "R180": ((-1, 0), (0, -1)), "S": ((-1, 0), (0, -1)),
    "R270": ((0, 1), (-1, 0)), "E": ((0, 1), (-1, 0)),
    "MX": ((1, 0), (0, -1)), "FS": ((1, 0), (0, -1)),
    "MY": ((-1, 0), (0, 1)), "FN": ((-1, 0), (0, 1)),
    "MXR90": ((0, 1), (1, 0)), "FE": ((0, 1), (1, 0)),
    "MYR90": ((0, -1), (-1, 0)), "FW": ((0, -1), (-1, 0)),
}
NORMALS = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = []
        self.skipped = 0

    def judge(self, name, ok, detail):
        if ok:
            self.passed += 1
            print(f"check_targets: PASS {name}: {detail}")
        else:
            self.failed.append(name)
            print(f"check_targets: FAIL {name}: {detail}")

    def skip(self, name, reason):
        self.skipped += 1
        print(f"check_targets: SKIP {name}: {reason}")


# LEF and DEF reading

def read_lef(paths):
    """Size, class and pin directions of every macro"""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}, "shapes": defaultdict(list)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin:
                macro["shapes"][pin].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = Path(path).read_text()
    design = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        sys.exit(f"check_targets.py: no DIEAREA in {path}")
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))

    sections = def_sections(text)
    for statement in sections.get("COMPONENTS", "").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"cell": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                component["status"] = word
                component["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        design["components"][words[1].replace("\\", "")] = component

    for statement in sections.get("PINS", "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"use": "SIGNAL", "direction": None, "layers": [], "location": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"][words[1].replace("\\", "")] = pin

    for statement in sections.get("NETS", "").split(";"):
        words = statement.split("+")[0].split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
        design["nets"][words[1].replace("\\", "")] = [
            (instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in connections]

    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", sections.get("SPECIALNETS", "")):
        design["special_layers"].add(layer)
    return design


def read_make_settings(config, names, overrides=()):
    """Values of make variables as the settings file gives them"""
    printer = "print-%:\n\t@echo '$*=$($*)'\n"
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as rules:
        rules.write(printer)
    try:
        command = ["make", "--no-print-directory", "-s", "-f", str(config), "-f", rules.name, *overrides,
                   *[f"print-{name}" for name in names]]
        result = subprocess.run(command, capture_output=True, text=True, cwd=PROJECT)
    finally:
        os.unlink(rules.name)
    if result.returncode:
        sys.exit(f"check_targets.py: make could not read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


def layer_number(layer):
    match = re.fullmatch(r"[Mm](?:etal)?(\d+)", layer)
    return int(match.group(1)) if match else None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def turned(orient, normal):
    matrix = ORIENTATIONS[orient]
    return (matrix[0][0] * normal[0] + matrix[0][1] * normal[1],
            matrix[1][0] * normal[0] + matrix[1][1] * normal[1])


def side_of(normal):
    return next(side for side, vector in NORMALS.items() if vector == normal)


# tile checks

def core_box(design, row_height):
    if not design["rows"]:
        return design["die"]
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[4] for row in design["rows"])
    y1 = max(row[1] + (row[3] - 1) * row[5] for row in design["rows"])
    return x0, y0, x1, y1 + row_height


def logic_cells(design, macros, results):
    unknown = sorted({component["cell"] for component in design["components"].values()} - set(macros))
    if unknown:
        results.judge("cell views", False, f"no LEF for {', '.join(unknown[:5])}")
        return None
    return {name: component for name, component in design["components"].items()
            if macros[component["cell"]]["class"] not in PHYSICAL_CLASSES
            and not macros[component["cell"]]["class"].startswith("BLOCK")}


def check_size(design, macros, cells, results):
    row_height = min(macros[component["cell"]]["size"][1] for component in cells.values())
    x0, y0, x1, y1 = core_box(design, row_height)
    core_area = (x1 - x0) * (y1 - y0)
    area = sum(macros[component["cell"]]["size"][0] * macros[component["cell"]]["size"][1]
               for component in cells.values())
    utilization = area / core_area if core_area else 0.0
    results.judge("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.1f} % of a {core_area:.1f} um2 core, target {100 * UTILIZATION:.0f} % "
                  f"within {100 * UTILIZATION_TOLERANCE:.0f} points")

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    results.judge("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, width over height {aspect:.3f}, "
                  f"target {ASPECT:g} within {100 * ASPECT_TOLERANCE:.1f} %")

    # keep-outs: cells inside the core, pins clear of the corners
    outside = []
    for name, component in design["components"].items():
        if component["location"] is None:
            outside.append(f"{name} (unplaced)")
            continue
        width, height = macros[component["cell"]]["size"]
        cx, cy = component["location"]
        if cx < x0 - 1e-6 or cy < y0 - 1e-6 or cx + width > x1 + 1e-6 or cy + height > y1 + 1e-6:
            outside.append(name)
    results.judge("cells inside the core", not outside,
                  f"{len(outside)} cells outside {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}"
                  + (f", such as {outside[0]}" if outside else ""))

    margins = (x0 - die_x0, y0 - die_y0, die_x1 - x1, die_y1 - y1)
    corner_pins = []
    for name, pin in design["pins"].items():
        if pin["use"] == "SIGNAL" and pin["location"]:
            px, py = pin["location"]
            if min(px - die_x0, die_x1 - px) < PIN_CORNER_KEEPOUT and min(py - die_y0, die_y1 - py) < PIN_CORNER_KEEPOUT:
                corner_pins.append(name)
    results.judge("corner keep-outs", min(margins) > 0 and not corner_pins,
                  f"core {min(margins):.3f} um or more inside the die, {len(corner_pins)} pins within "
                  f"{PIN_CORNER_KEEPOUT:g} um of a die corner" + (f", such as {corner_pins[0]}" if corner_pins else ""))


def pin_side(design, location):
    x0, y0, x1, y1 = design["die"]
    distances = {"west": location[0] - x0, "east": x1 - location[0],
                 "south": location[1] - y0, "north": y1 - location[1]}
    return min(distances, key=distances.get)


def check_pins(design, results, spine_side="south"):
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK", "SCAN", "RESET")}
    unplaced = [name for name, pin in signals.items() if pin["location"] is None]
    wrong_side = [name for name, pin in signals.items()
                  if pin["location"] and pin_side(design, pin["location"]) != spine_side]
    results.judge("pins on the spine edge", signals and not unplaced and not wrong_side,
                  f"{len(signals) - len(wrong_side) - len(unplaced)} of {len(signals)} signal pins on the {spine_side} edge"
                  + (f", {wrong_side[0]} on the {pin_side(design, signals[wrong_side[0]]['location'])} edge"
                     if wrong_side else "")
                  + (f", {unplaced[0]} unplaced" if unplaced else ""))

    # group order from west to east
    spans = []
    strays = []
    for name, pin in signals.items():
        if not any(matches(name, patterns) for _, patterns in PIN_GROUPS):
            strays.append(name)
    for group, patterns in PIN_GROUPS:
        places = [pin["location"][0] for name, pin in signals.items()
                  if pin["location"] and matches(name, patterns)]
        spans.append((group, min(places) if places else None, max(places) if places else None))
    problems = [f"no {group} pins" for group, first, _ in spans if first is None]
    for (group, _, last), (next_group, first, _) in zip(spans, spans[1:]):
        if last is not None and first is not None and last >= first:
            problems.append(f"{group} pins reach x {last:.2f}, past the first {next_group} pin at {first:.2f}")
    problems += [f"{name} is in no group" for name in strays[:3]]
    results.judge("pin order", not problems,
                  "; ".join(problems) if problems else
                  ", ".join(f"{group} {first:.1f} to {last:.1f}" for group, first, last in spans))


def check_layers(design, settings, limits, results):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    flow_top = settings.get("MAX_ROUTING_LAYER", "")
    results.judge("routing layer setting", flow_top == top, f"MAX_ROUTING_LAYER {flow_top or 'unset'}, target {top}")

    high = sorted({layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                   for layer in pin["layers"] if (layer_number(layer) or 0) > layer_number(top)})
    results.judge("signal pin layers", not high, f"pins above {top}: {', '.join(high)}" if high
                  else f"every signal pin on {top} or below")

    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wrong = sorted({layer for pin in supply_pins.values() for layer in pin["layers"] if layer != supply})
    results.judge("supply pin layer", supply_pins and not wrong and all(pin["layers"] for pin in supply_pins.values()),
                  f"{len(supply_pins)} supply pins" + (f", shapes on {', '.join(wrong)}" if wrong else f" on {supply}"))

    grid_high = sorted(layer for layer in design["special_layers"]
                       if (layer_number(layer) or 0) > layer_number(supply))
    results.judge("supply grid layers", not grid_high,
                  f"grid wires above {supply}: {', '.join(grid_high)}" if grid_high else f"grid up to {supply}")


def check_slvt(cells, results):
    flavours = defaultdict(int)
    for component in cells.values():
        match = re.search(r"_([A-Z]+)$", component["cell"])
        flavours[match.group(1) if match else "other"] += 1
    total = sum(flavours.values())
    share = flavours.get("SL", 0) / total if total else 0.0
    results.judge("SLVT share", total and share <= SLVT_SHARE,
                  f"{flavours.get('SL', 0)} of {total} cells ({100 * share:.1f} %), limit {100 * SLVT_SHARE:.0f} %")


def check_chains(design, macros, results, chain_count):
    cell_of = {name: component["cell"] for name, component in design["components"].items()}
    scan_cells = {name for name, cell in cell_of.items() if "SI" in macros[cell]["pins"]}
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def direction(instance, pin):
        return macros[cell_of[instance]]["pins"].get(pin, {}).get("direction", "INPUT")

    def repeater_output(instance):
        pins = macros[cell_of[instance]]["pins"]
        inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL"]
        if len(inputs) == 1 and len(outputs) == 1 and instance not in scan_cells:
            return outputs[0]
        return None

    def lockup_output(instance):
        cell = cell_of[instance]
        return "Q" if cell.startswith("DLL") and "Q" in macros[cell]["pins"] else None

    # the next scan element behind a net, through buffers, inverters and lockup latches
    def follow(net, seen):
        queue = [net]
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        return ("port", pin)
                    continue
                if instance in scan_cells and pin == "SI":
                    return ("cell", instance)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    continue
                output = lockup_output(instance) if pin == "D" else None
                output = output or repeater_output(instance)
                if output and (instance, output) in net_of:
                    queue.append(net_of[(instance, output)])
        return None

    inputs = sorted((name for name in design["pins"] if name.startswith("scan_in")),
                    key=lambda name: [int(part) for part in re.findall(r"\d+", name)] or [0])
    chains = {}
    broken = []
    for port in inputs:
        net = net_of.get(("PIN", port))
        length = 0
        seen = set()
        visited = set()
        end = follow(net, seen) if net else None
        while end and end[0] == "cell" and end[1] not in visited:
            visited.add(end[1])
            length += 1
            output = "QN" if ("QN" in macros[cell_of[end[1]]]["pins"]) else "Q"
            next_net = net_of.get((end[1], output))
            end = follow(next_net, seen) if next_net else None
        if length:
            chains[port] = length
            if not end or end[0] != "port":
                broken.append(port)

    if not chains:
        results.skip("scan chains", f"not stitched: no scan_in port reaches a scan flop ({len(scan_cells)} scan flops)")
        return
    lengths = list(chains.values())
    longest, shortest = max(lengths), min(lengths)
    stitched = sum(lengths)
    results.judge("scan chain count", len(chains) == chain_count and not broken,
                  f"{len(chains)} chains, target {chain_count}"
                  + (f", {len(broken)} end on no scan_out, such as {broken[0]}" if broken else ""))
    results.judge("scan chain length", longest < CHAIN_LIMIT and longest <= (1 + CHAIN_SPREAD) * shortest,
                  f"{shortest} to {longest} flops, limit {CHAIN_LIMIT} and {100 * CHAIN_SPREAD:.0f} % spread")
    results.judge("scan flops on chains", stitched == len(scan_cells),
                  f"{stitched} of {len(scan_cells)} scan flops")


def check_tile(args, results):
    print(f"check_targets: tile {args.def_file}")
    design = read_def(args.def_file)
    macros = read_lef(args.lef)
    settings = read_make_settings(args.config, ["MAX_ROUTING_LAYER"])
    limits = tomllib.loads(Path(args.limits).read_text())

    cells = logic_cells(design, macros, results)
    if cells is None:
        return
    check_size(design, macros, cells, results)
    check_pins(design, results)
    check_layers(design, settings, limits, results)
    check_slvt(cells, results)
    check_chains(design, macros, results, args.chains)


# top checks, from its settings

def read_floorplan(path):
    plan = {"tile": {}}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"dict set ::prs_floorplan (\w+)(?: (\d+))? \{?([^}]*)\}?$", line.strip())
        if not match:
            continue
        key, index, value = match.groups()
        words = value.split()
        if key == "tile":
            plan["tile"][int(index)] = (float(words[0]), float(words[1]), words[2])
        else:
            plan[key] = [float(word) if re.fullmatch(r"-?[\d.]+", word) else word for word in words]
    return plan


def pin_edge(macro):
    """Edge of a macro that holds its signal pins"""
    width, height = macro["size"]
    edges = defaultdict(int)
    for pin, shapes in macro["shapes"].items():
        if macro["pins"][pin]["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in shapes:
            distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            edges[min(distances, key=distances.get)] += 1
    return max(edges, key=edges.get) if edges else None


def overlap(first, second, gap=0.0):
    return (first[0] < second[2] + gap and second[0] < first[2] + gap
            and first[1] < second[3] + gap and second[1] < first[3] + gap)


def check_top(args, results):
    print(f"check_targets: top settings {args.top_config}")
    tile = read_def(args.tile_def)
    tile_width = tile["die"][2] - tile["die"][0]
    tile_height = tile["die"][3] - tile["die"][1]
    tile_pins = [pin["location"] for pin in tile["pins"].values() if pin["use"] == "SIGNAL" and pin["location"]]
    tile_edge = max(NORMALS, key=lambda side: sum(pin_side(tile, location) == side for location in tile_pins))
    limits = tomllib.loads(Path(args.top_limits).read_text())

    with tempfile.TemporaryDirectory() as folder:
        # The floorplan places regions by the tile's pins, so give it the
        # tile's own abstract when one exists, else one of the placed size
        views_lef = Path(os.environ.get("TILE_VIEWS", "")) / "prs_tile.lef"
        if os.environ.get("TILE_VIEWS") and views_lef.exists():
            tile_lef = views_lef
        else:
            tile_lef = Path(folder) / "prs_tile.lef"
            tile_lef.write_text(f"MACRO prs_tile\n  CLASS BLOCK ;\n  SIZE {tile_width:.3f} BY {tile_height:.3f} ;\nEND prs_tile\n")
        settings = read_make_settings(
            args.top_config,
            ["MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V", "MACRO_PLACE_HALO", "SRAM_LEF", "PDN_TCL",
             "TOP_FLOORPLAN_TCL"],
            [f"TILE_LEF={tile_lef}", f"TOP_FLOORPLAN_DIR={folder}/floorplan", f"FLOW_HOME={os.environ.get('FLOW_HOME', '')}"])
        plan_file = Path(args.floorplan) if args.floorplan else Path(settings["TOP_FLOORPLAN_TCL"])
        if not plan_file.exists():
            results.judge("top floorplan", False, f"no floorplan at {plan_file}")
            return
        plan = read_floorplan(plan_file)
    sram_lef = args.sram_lef or settings["SRAM_LEF"]
    sram = read_lef([sram_lef])["fakeram7_64x256"]

    # orientation and facing of every macro
    spine = plan["spine"]
    problems = []
    boxes = []
    for index in range(8):
        if index not in plan["tile"]:
            problems.append(f"tile {index} has no place")
            continue
        x, y, orient = plan["tile"][index]
        row = "north" if y >= spine[3] - 1e-6 else "south" if y + tile_height <= spine[1] + 1e-6 else "spine"
        want = TILE_ORIENT.get(row)
        if orient != want:
            problems.append(f"tile {index} in the {row} row is {orient}, not {want}")
        facing = side_of(turned(orient, NORMALS[tile_edge])) if orient in ORIENTATIONS else "?"
        toward = "south" if row == "north" else "north"
        if facing != toward:
            problems.append(f"tile {index} pins face {facing}")
        width, height = (tile_height, tile_width) if orient in ("R90", "R270", "MXR90", "MYR90") else (tile_width, tile_height)
        boxes.append((f"tile {index}", (x, y, x + width, y + height)))
    results.judge("tile orientation", not problems,
                  "; ".join(problems) if problems else f"tiles 0 to 3 {TILE_ORIENT['north']} north of the spine, "
                  f"4 to 7 {TILE_ORIENT['south']} south, pins facing the spine")

    sram_x, sram_y, sram_orient = plan["sram"]
    sram_width, sram_height = sram["size"]
    if sram_orient in ("R90", "R270", "MXR90", "MYR90"):
        sram_width, sram_height = sram_height, sram_width
    sram_box = (sram_x, sram_y, sram_x + sram_width, sram_y + sram_height)
    # Above or below the spine its pins face across, inside the spine's band
    # they face along it, towards the spine's middle.
    if sram_box[1] >= spine[3] - 1e-6:
        place, toward = "north of the spine", "south"
    elif sram_box[3] <= spine[1] + 1e-6:
        place, toward = "south of the spine", "north"
    else:
        east_half = (sram_box[0] + sram_box[2]) / 2 > (spine[0] + spine[2]) / 2
        place, toward = "in the spine", "west" if east_half else "east"
    own_edge = pin_edge(sram)
    facing = side_of(turned(sram_orient, NORMALS[own_edge])) if own_edge and sram_orient in ORIENTATIONS else "?"
    results.judge("SRAM orientation", facing == toward,
                  f"SRAM {place} in {sram_orient}, its {own_edge} pin edge faces {facing}"
                  + ("" if facing == toward else f", away from the spine, which lies {toward}"))
    boxes.append(("SRAM", sram_box))

    # keep-outs: halos, channels, macros inside the core and apart
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "").split()] or [0.0]
    channel = 0.0
    for row in (range(0, 4), range(4, 8)):
        places = sorted(box for name, box in boxes if name.startswith("tile") and int(name.split()[1]) in row)
        for west, east in zip(places, places[1:]):
            channel = max(channel, east[0] - west[2])
    core = plan["core"]
    clashes = [f"{name} leaves the core" for name, box in boxes
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    for position, (name, box) in enumerate(boxes):
        for other, other_box in boxes[position + 1:]:
            if overlap(box, other_box, min(halo) - 1e-6):
                clashes.append(f"{name} and {other} closer than the {min(halo):g} um halo")
    results.judge("macro keep-outs", min(halo) > 0 and channel <= CHANNEL_LIMIT and not clashes,
                  "; ".join(clashes) if clashes else
                  f"halo {' '.join(f'{value:g}' for value in halo)} um, channel {channel:g} um "
                  f"(at most {CHANNEL_LIMIT:g}), macros inside the core and apart")

    # routing layers
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    pin_layers = (settings.get("IO_PLACER_H", "") + " " + settings.get("IO_PLACER_V", "")).split()
    high = [layer for layer in pin_layers if (layer_number(layer) or 0) > layer_number(top)]
    results.judge("top routing layers", settings.get("MAX_ROUTING_LAYER") == top and not high,
                  f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER') or 'unset'}, pin layers {' '.join(pin_layers)}, "
                  f"target {top}")
    grid = Path(args.top_pdn or settings["PDN_TCL"]).read_text()
    stripes = re.findall(r"add_pdn_stripe\b[^\n]*-layer\s+(\S+)", grid)
    highest = max(stripes, key=lambda layer: layer_number(layer) or 0) if stripes else "none"
    results.judge("top supply layer", highest == supply, f"highest grid straps on {highest}, target {supply}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(TILE_RESULTS / "3_place.odb.def"),
                        help="placed tile DEF")
    parser.add_argument("--lef", nargs="+", help="technology and cell LEF files of the tile")
    parser.add_argument("--config", default=str(PROJECT / "flow/prs_tile/config.mk"))
    parser.add_argument("--limits", default=str(PROJECT / "signoff/prs_tile.limits.toml"))
    parser.add_argument("--chains", type=int, default=CHAINS_PER_TILE)
    parser.add_argument("--top-config", default=str(PROJECT / "flow/prs_top/config.mk"))
    parser.add_argument("--top-limits", default=str(PROJECT / "signoff/prs_top.limits.toml"))
    parser.add_argument("--floorplan", help="the top's floorplan.tcl; derived from its settings if not given")
    parser.add_argument("--sram-lef")
    parser.add_argument("--top-pdn")
    parser.add_argument("--tile-def", help="tile DEF whose size the top uses; --def if not given")
    parser.add_argument("--only", choices=["tile", "top"])
    args = parser.parse_args()

    if not args.lef:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        args.lef = sorted(str(path) for path in platform.glob("asap7sc7p5t_28_*_1x_*.lef"))
    args.tile_def = args.tile_def or args.def_file

    results = Results()
    for level, check in (("tile", check_tile), ("top", check_top)):
        if args.only in (None, level):
            if not Path(args.def_file if level == "tile" else args.tile_def).exists():
                results.judge(level, False, f"no placed tile DEF at {args.def_file}")
                continue
            check(args, results)

    if results.failed:
        print(f"check_targets: failed: {', '.join(results.failed)}")
    print(f"check_targets: {results.passed} passed, {len(results.failed)} failed, {results.skipped} skipped")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
