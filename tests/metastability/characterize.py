#!/usr/bin/env python3
"""Synchronizer metastability"""

import argparse
import concurrent.futures
import gzip
import math
import os
import re
import subprocess
import sys
import threading
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(PDK_ROOT, "asap7")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

# Supply and temperature of each corner, as the kit's Liberty states them
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_FAMILIES = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]

PS = 1e-12
YEAR = 365.25 * 24 * 3600

# Arcs that an asynchronous event reaches: the pin that moves and its level
# before and after
ARCS = {
    "RESETN rise": ("RESETN", 0, 1),
    "D rise": ("D", 0, 1),
    "D fall": ("D", 1, 0),
}
# Levels of the pins held still
TIES = {"D": 1, "SETN": 1, "RESETN": 1, "SE": 0, "SI": 0}

# The synchronizers of prs_top. Each names its two stages, the clock period
# and the arc of the first stage that the asynchronous event reaches. The
# cells are those of the routed netlist of layout e13; --netlist reads them
# from another netlist instead.
CROSSINGS = [
    {
        "name": "core reset release",
        "first": r"u_core_reset_synchronizer\.g_at_edge\.stages\[0\]",
        "second": r"u_core_reset_synchronizer\.g_at_edge\.stages\[1\]",
        "period": 1000 * PS,
        "arc": "RESETN rise",
        "cells": ["DFFASRHQNx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R"],
    },
    {
        "name": "AXI reset release",
        "first": r"u_axi_reset_synchronizer\.g_at_once\.stages\[0\]",
        "second": r"u_axi_reset_synchronizer\.g_at_once\.stages\[1\]",
        "period": 2000 * PS,
        "arc": "RESETN rise",
        "cells": ["DFFASRHQNx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R",
                  "DFFASRHQNx1_ASAP7_75t_SL"],
    },
    {
        "name": "request drop",
        "first": r"u_register_file\.request_synchronized\b",
        "second": r"u_register_file\.request_seen\b",
        "period": 1000 * PS,
        "arc": "D fall",
        "cells": ["SDFHx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R",
                  "HB1xp67_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"],
    },
    {
        "name": "core reset assertion",
        "first": r"u_core_reset_synchronizer\.g_at_edge\.stages\[1\]",
        "second": r"u_core_reset_synchronizer\.g_at_edge\.stages\[2\]",
        "period": 1000 * PS,
        "arc": "D fall",
        "cells": ["DFFHQNx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_SL"],
    },
]

DECK = """* {title}
.include "{models}"
.include "{cells}"
.temp {temperature}
.options method=gear reltol={reltol}
vsupply vdd 0 pwl(0 0 20p {vdd})
vclock clk 0 pwl({clock})
vevent event 0 pwl({event})
xflop {ports} {cell}
cload qn 0 {load}f
.tran 0.1p {stop:.6g}p 0 {max_step}p uic
.control
run
meas tran q_before find v(qn) at={before:.6g}p
meas tran q_end find v(qn) at={end:.6g}p
meas tran last_cross when v(qn)={half} cross=last
meas tran clock_mid when v(clk)={half} rise=2
.endc
.end
"""


def say(message):
    print(f"metastability: {message}", flush=True)


def fail(message):
    print(f"metastability: FAIL, {message}", flush=True)
    sys.exit(1)


class CheckError(Exception):
    pass


STOP = threading.Event()


# Kit files

def cell_vt(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        raise CheckError(f"{cell} is not an ASAP7 7.5-track cell")
    return match.group(1)


def kit_netlist(vt):
    return os.path.join(KIT, "netlist", f"asap7sc7p5t_28_{vt}.sp")


def write_cell_netlist(cell, path):
    """copy one cell and its parasitic subcircuits out of the kit's netlist for ngspice"""
    source = kit_netlist(cell_vt(cell))
    if not os.path.isfile(source):
        raise CheckError(f"no cell netlist {source}")
    lines = []
    ports = None
    keep = False
    with open(source) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == [".subckt"]:
                name = fields[1]
                keep = name == cell or name.startswith(f"PM_{cell}%")
                if name == cell:
                    ports = fields[2:]
            if not keep:
                continue
            # Drop the layout coordinates and the drawn width, which the
            # compiled model does not take, and start device names with N.
            line = re.sub(r"\s\$[XY]=\S+", "", line)
            line = re.sub(r"\sW=\S+", "", line)
            if re.match(r"M\w", line):
                line = "N" + line
            if line.strip() == "+":
                continue
            lines.append(line.rstrip() + "\n")
            if fields[:1] == [".ends"]:
                keep = False
    if ports is None:
        raise CheckError(f"no subcircuit {cell} in {source}")
    if not any(line.startswith("NM") for line in lines):
        raise CheckError(f"no transistors read for {cell} from {source}")
    with open(path, "w") as handle:
        handle.writelines(lines)
    return ports


# One transient run

def clock_points(edge, slew, end):
    ramp = slew / 0.8
    first = 100.0
    fall = (first + edge) / 2
    points = [(0, 0), (first - ramp / 2, 0), (first + ramp / 2, 1), (fall - ramp / 2, 1),
              (fall + ramp / 2, 0), (edge - ramp / 2, 0), (edge + ramp / 2, 1), (end, 1)]
    return points


def pwl(points, vdd):
    return " ".join(f"{time_ps * 1e-12:.17g} {level * vdd:.6g}" for time_ps, level in points)


class Case:
    """one arc of one cell at one corner"""

    def __init__(self, cell, arc, corner, options):
        self.cell = cell
        self.arc = arc
        self.corner = corner
        self.options = options
        self.label = f"{corner} {cell.replace('_ASAP7_75t', '')} {arc}"
        self.folder = os.path.join(options.work, corner, f"{cell}_{arc.replace(' ', '_')}")
        self.runs = 0

    def prepare(self):
        os.makedirs(self.folder, exist_ok=True)
        vdd, _ = CORNERS[self.corner]
        models = os.path.join(KIT, "models", "ngspice", f"7nm_{self.corner}.pm")
        osdi = os.path.join(KIT, "models", "osdi", "bsimcmg.osdi")
        for path in (models, osdi):
            if not os.path.isfile(path):
                raise CheckError(f"missing kit file {path}")
        with open(os.path.join(self.folder, ".spiceinit"), "w") as handle:
            handle.write(f"set num_threads=1\nosdi {osdi}\n")
        self.cells_path = os.path.join(self.folder, "cell.sp")
        self.ports = write_cell_netlist(self.cell, self.cells_path)
        self.models = models
        self.vdd = vdd
        pin, before, after = ARCS[self.arc]
        if pin not in self.ports:
            raise CheckError(f"{self.cell} has no pin {pin}")
        self.pin = pin
        self.level_before = before
        self.level_after = after
        # QN holds the complement of the old D, or a one in reset.
        self.qn_before = 1 - before if pin == "D" else 1
        self.qn_after = 1 - self.qn_before

    def simulate(self, offset_ps):
        """run with the event's midpoint offset_ps ahead of the clock's; return (new value taken, time to the last QN crossing after the edge)"""
        options = self.options
        edge = 600.0
        end = edge + options.window
        event_time = edge - offset_ps
        ramp = options.data_slew / 0.8
        event = [(0, self.level_before), (event_time - ramp / 2, self.level_before),
                 (event_time + ramp / 2, self.level_after), (end, self.level_after)]
        ports = []
        for port in self.ports:
            if port == "VSS":
                ports.append("0")
            elif port == "VDD":
                ports.append("vdd")
            elif port == "CLK":
                ports.append("clk")
            elif port == "QN":
                ports.append("qn")
            elif port == self.pin:
                ports.append("event")
            elif port in TIES:
                ports.append("vdd" if TIES[port] else "0")
            else:
                raise CheckError(f"no tie for pin {port} of {self.cell}")
        deck = DECK.format(
            title=f"{self.label}, offset {offset_ps:.17g} ps", models=self.models, cells=self.cells_path,
            temperature=CORNERS[self.corner][1], reltol=options.reltol, vdd=self.vdd,
            clock=pwl(clock_points(edge, options.clock_slew, end), self.vdd),
            event=pwl(event, self.vdd), ports=" ".join(ports), cell=self.cell,
            load=options.load, stop=end, max_step=options.max_step, before=edge - options.clock_slew,
            end=end - 1, half=self.vdd / 2)
        if STOP.is_set():
            raise CheckError(f"{self.label}: stopped after a failure elsewhere")
        self.runs += 1
        deck_path = os.path.join(self.folder, "deck.sp")
        with open(deck_path, "w") as handle:
            handle.write(deck)
        environment = dict(os.environ, OMP_NUM_THREADS="1")
        try:
            result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=self.folder, env=environment,
                                    capture_output=True, text=True, timeout=options.timeout)
        except FileNotFoundError:
            raise CheckError("ngspice is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{self.label}: ngspice ran past {options.timeout} s at offset {offset_ps} ps")
        output = result.stdout + result.stderr
        with open(os.path.join(self.folder, "last.log"), "w") as handle:
            handle.write(output)
        # A measurement that finds no crossing reports an error of its own,
        # which is an answer here, not a failed run.
        errors = [line for line in output.splitlines()
                  if re.match(r"Error|.*simulation\(s\) aborted|.*Transient solution failed", line)
                  and "measure" not in line]
        if result.returncode != 0 or errors:
            raise CheckError(f"{self.label}: ngspice failed at offset {offset_ps} ps, log in "
                             f"{self.folder}/last.log")
        values = {name: float(value) for name, value in
                  re.findall(r"^(q_before|q_end|last_cross|clock_mid)\s*=\s*(\S+)", output, re.M)}
        for name in ("q_before", "q_end", "clock_mid"):
            if name not in values:
                raise CheckError(f"{self.label}: no {name} in the ngspice output at offset {offset_ps} ps")
        level = lambda value: value / self.vdd
        if abs(level(values["q_before"]) - self.qn_before) > 0.1:
            raise CheckError(f"{self.label}: QN is {values['q_before']:.3f} V before the edge, "
                             f"expected {self.qn_before * self.vdd:.2f} V")
        final = level(values["q_end"])
        if 0.1 < final < 0.9:
            raise CheckError(f"{self.label}: QN still at {values['q_end']:.3f} V at the end of the "
                             f"{options.window:.0f} ps window, offset {offset_ps:.17g} ps")
        taken = round(final) == self.qn_after
        delay = None
        if taken:
            if "last_cross" not in values:
                raise CheckError(f"{self.label}: QN took the new value without a crossing")
            delay = (values["last_cross"] - values["clock_mid"]) / PS
        return taken, delay


# Offset search and fit

def characterize(case):
    """bisect to the metastable offset, sweep toward it and fit the resolution"""
    options = case.options
    start = time.time()
    case.prepare()
    report = lambda message: say(f"{case.label}: {message}")

    # check the ends of the offset range
    early, late = options.offsets
    taken, nominal = case.simulate(early)
    if not taken:
        raise CheckError(f"{case.label}: the flop kept its old value with the event {early} ps ahead "
                         f"of the clock; the offset range holds no metastable point")
    taken_late, _ = case.simulate(late)
    if taken_late:
        raise CheckError(f"{case.label}: the offset sweep never went metastable: the flop took the "
                         f"new value at every offset from {early} to {late} ps")
    report(f"clock to QN {nominal:.2f} ps with the event {early} ps ahead")

    # bisect
    high, low = early, late
    step = 0
    while high - low > options.resolution and step < 80:
        middle = (high + low) / 2
        if middle in (high, low):
            break
        taken, delay = case.simulate(middle)
        step += 1
        if taken:
            high = middle
        else:
            low = middle
        if step % 10 == 0:
            report(f"bisection step {step}, window {high - low:.3g} ps at {high:.6f} ps"
                   + (f", clock to QN {delay:.1f} ps" if delay is not None else ""))
    metastable = (high + low) / 2
    width = high - low
    report(f"metastable offset {metastable:.6f} ps, bracket {width:.2g} ps after {step} steps")

    # sweep toward the metastable offset
    distances = []
    distance = options.sweep_start
    while distance >= options.floor_factor * width and distance >= options.resolution * options.floor_factor:
        distances.append(distance)
        distance /= 10 ** (1 / options.steps_per_decade)
    if len(distances) < options.min_points:
        raise CheckError(f"{case.label}: only {len(distances)} offsets fit between "
                         f"{options.sweep_start} ps and the bracket of {width:.2g} ps")
    # Stop where the flop first keeps its old value: the offset is then
    # below what the simulator's tolerances resolve.
    points = []
    for distance in distances:
        taken, delay = case.simulate(metastable + distance)
        if not taken:
            report(f"offset {distance:9.3g} ps ahead of it: old value kept, the simulator's floor")
            break
        points.append((distance, delay))
        report(f"offset {distance:9.3g} ps ahead of it: clock to QN {delay:8.2f} ps")

    # Fit the longest run whose slopes over a decade agree; single points
    # near the floor can miss by a few ps and are dropped.
    region = exponential_region(points, options.slope_tolerance, options.steps_per_decade)
    if len(region) < options.min_points:
        raise CheckError(f"{case.label}: {len(region)} points in the exponential region, at least "
                         f"{options.min_points} needed for the fit")
    tau, t0, residual, kept, dropped = fit_robust(region, options.max_residual)
    if len(kept) < options.min_points:
        raise CheckError(f"{case.label}: {len(kept)} points left in the fit, at least "
                         f"{options.min_points} needed")
    if tau <= 0:
        raise CheckError(f"{case.label}: the fit gave tau {tau:.3g} ps, not positive")
    if residual > options.max_residual:
        raise CheckError(f"{case.label}: the fit misses a point by {residual:.2f} ps, more than "
                         f"{options.max_residual} ps")
    # The window holds offsets on both sides of the metastable point, so it
    # is twice the one-sided distance that leaves the output late.
    window_zero = 2 * math.exp((t0 - nominal) / tau)
    report(f"tau {tau:.3f} ps, T0 {window_zero:.3g} ps from {len(kept)} points "
           f"({region[0][0]:.3g} to {region[-1][0]:.3g} ps, {len(dropped)} dropped), worst residual {residual:.2f} ps, "
           f"{case.runs} runs in {time.time() - start:.0f} s")
    return {
        "label": case.label, "cell": case.cell, "arc": case.arc, "corner": case.corner, "tau": tau,
        "t0": t0, "T0": window_zero, "nominal": nominal, "metastable": metastable, "width": width,
        "points": points, "fitted": len(kept), "residual": residual,
    }


def exponential_region(points, tolerance, span):
    """longest run of points whose slopes against ln(distance), each taken over span steps, lie within tolerance of their median"""
    slopes = [(later - earlier) / math.log(near / far)
              for (near, earlier), (far, later) in zip(points, points[span:])]
    best = (0, -1)
    for first in range(len(slopes)):
        for last in range(first + 1, len(slopes) + 1):
            run = sorted(slopes[first:last])
            median = run[len(run) // 2]
            if median <= 0 or any(abs(slope - median) > tolerance * median for slope in run):
                continue
            if last - first > best[1] - best[0]:
                best = (first, last)
    if best[1] < 0:
        return []
    return points[best[0]:best[1] - 1 + span + 1]


def fit_robust(points, max_residual):
    """fit, dropping the worst point while it misses by more than max_residual, at most a quarter of them"""
    kept = list(points)
    dropped = []
    while True:
        tau, t0, _ = fit_log(kept)
        misses = [abs(t0 - tau * math.log(distance) - delay) for distance, delay in kept]
        worst = max(range(len(kept)), key=lambda index: misses[index])
        if misses[worst] <= max_residual:
            return tau, t0, misses[worst], kept, dropped
        if len(dropped) + 1 > len(points) // 4:
            return tau, t0, misses[worst], kept, dropped
        dropped.append(kept.pop(worst))


def fit_log(points):
    """least squares of delay = t0 - tau * ln(distance)"""
    xs = [math.log(distance) for distance, _ in points]
    ys = [delay for _, delay in points]
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    spread = sum((x - mean_x) ** 2 for x in xs)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / spread
    intercept = mean_y - slope * mean_x
    residual = max(abs(intercept + slope * x - y) for x, y in zip(xs, ys))
    return -slope, intercept, residual


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or group.arguments[:1] == [argument])]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        # A simple attribute's value is one token; some cells omit the
        # semicolon after it.
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if tokens[end + 1:end + 2] == ["{"]:
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[token] = arguments
                position = end + 1
            continue
        raise CheckError(f"unparsed Liberty text at '{' '.join(tokens[position:position + 6])}'")
    return root


class Liberty:
    """cells of the flow's Liberty at one corner"""

    def __init__(self, corner):
        self.corner = corner
        self.cells = {}
        self.templates = {}
        self.files = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        vt = VT_NAMES[cell_vt(name)]
        for family in LIBERTY_FAMILIES:
            for path in self.library_files(family, vt):
                text = self.read(path)
                match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
                if not match:
                    continue
                depth = 0
                for index in range(match.end() - 1, len(text)):
                    if text[index] == "{":
                        depth += 1
                    elif text[index] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                cell = parse_liberty(text[match.start():index + 1]).groups[0]
                cell.source = path
                self.cells[name] = cell
                return cell
        raise CheckError(f"no Liberty for {name} at {self.corner} in {LIBERTY_DIR}")

    def library_files(self, family, vt):
        names = sorted(os.listdir(LIBERTY_DIR)) if os.path.isdir(LIBERTY_DIR) else []
        pattern = re.compile(rf"asap7sc7p5t_{family}_{vt}_{self.corner}_nldm_\d+\.lib(\.gz)?$")
        return [os.path.join(LIBERTY_DIR, name) for name in names if pattern.match(name)]

    def read(self, path):
        if path not in self.files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            self.files[path] = text
            header = text[:text.find("cell (")]
            for group in parse_liberty(header + "}").groups[0].find("lu_table_template"):
                self.templates[(path, group.arguments[0])] = group
        return self.files[path]

    def table(self, cell_name, table, x_value, y_value):
        """interpolate a table at (input or constrained transition, load or related transition)"""
        cell = self.cell(cell_name)
        template = self.templates.get((cell.source, table.arguments[0]))
        first = numbers(table.attributes.get("index_1") or template.attributes["index_1"])
        second = numbers(table.attributes.get("index_2") or template.attributes["index_2"])
        rows = [numbers([row]) for row in table.attributes["values"]]
        variables = template.attributes if template else {}
        if variables.get("variable_1") in ("total_output_net_capacitance", "related_pin_transition"):
            x_value, y_value = y_value, x_value
        return interpolate(first, second, rows, x_value, y_value)

    def pin(self, cell_name, pin_name):
        pins = self.cell(cell_name).find("pin", pin_name)
        if not pins:
            raise CheckError(f"{cell_name} has no pin {pin_name} in its Liberty")
        return pins[0]

    def capacitance(self, cell_name, pin_name):
        return float(self.pin(cell_name, pin_name).attributes["capacitance"])

    def delay(self, cell_name, output, related, input_slew, load):
        """worst delay and output transition of the arcs from related to output"""
        worst = None
        for timing in self.pin(cell_name, output).find("timing"):
            if timing.attributes.get("related_pin") != related:
                continue
            if timing.attributes.get("timing_type", "combinational") not in ("combinational", "rising_edge"):
                continue
            for kind, transition in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
                for table in timing.find(kind):
                    value = self.table(cell_name, table, input_slew, load)
                    slew = self.table(cell_name, timing.find(transition)[0], input_slew, load)
                    if worst is None or value > worst[0]:
                        worst = (value, slew)
        if worst is None:
            raise CheckError(f"{cell_name} has no arc from {related} to {output} in its Liberty")
        return worst

    def setup(self, cell_name, pin_name, data_slew, clock_slew):
        """worst setup or recovery time of pin_name against the rising clock"""
        worst = None
        for timing in self.pin(cell_name, pin_name).find("timing"):
            if timing.attributes.get("timing_type") not in ("setup_rising", "recovery_rising"):
                continue
            for kind in ("rise_constraint", "fall_constraint"):
                for table in timing.find(kind):
                    value = self.table(cell_name, table, data_slew, clock_slew)
                    worst = value if worst is None else max(worst, value)
        if worst is None:
            raise CheckError(f"{cell_name} has no setup check on {pin_name} in its Liberty")
        return worst


def numbers(items):
    return [float(value) for item in items for value in item.replace('"', "").split(",") if value.strip()]


def interpolate(first, second, rows, x_value, y_value):
    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, x_part = bracket(first, x_value)
    column, y_part = bracket(second, y_value)
    low = rows[row][column] * (1 - y_part) + rows[row][column + 1] * y_part
    high = rows[row + 1][column] * (1 - y_part) + rows[row + 1][column + 1] * y_part
    return low * (1 - x_part) + high * x_part


# Netlist

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}


def read_netlist(path):
    """instances of a flat Verilog netlist: name -> (cell, {pin: net})"""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    text = open(path).read()
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^)]*)\)", body)}
        if pins:
            instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise CheckError(f"no instances read from {path}")
    return instances


def net_loads(instances):
    """input pins on each net: net -> [(instance, cell, pin)]"""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, cell, pin))
    return loads


def trace_crossing(crossing, instances, loads):
    """cells of a crossing in a netlist: first stage, path gates, second stage"""
    def only(pattern):
        names = [name for name in instances if re.match(pattern, name) and
                 re.match(r"(DFF|SDF)", instances[name][0])]
        if len(names) != 1:
            raise CheckError(f"{crossing['name']}: {len(names)} flops match {pattern}")
        return names[0]

    first = only(crossing["first"])
    first_cell, first_pins = instances[first]
    second = only(crossing["second"])
    second_cell, second_pins = instances[second]
    # Walk forward from the first stage's QN, shortest path to the second's D.
    target = second_pins["D"]
    frontier = [(first_pins["QN"], [])]
    seen = set()
    while frontier:
        net, path = frontier.pop(0)
        if net == target:
            return [first_cell] + [cell for _, cell, _, _ in path] + [second_cell], path, first_pins["QN"]
        if net in seen or len(path) > 6:
            continue
        seen.add(net)
        for name, cell, pin in loads.get(net, []):
            if name == second:
                continue
            outputs = [(out, out_net) for out, out_net in instances[name][1].items() if out in OUTPUT_PINS]
            for out, out_net in outputs:
                frontier.append((out_net, path + [(name, cell, pin, out)]))
    raise CheckError(f"{crossing['name']}: no path from {first}/QN to {second}/D in the netlist")


def net_load(loads, net, liberty, wire):
    total = wire
    for _, cell, pin in loads.get(net, []):
        total += liberty.capacitance(cell, pin)
    return total


# Resolution time and MTBF

def resolution(crossing, cells, path, liberty, options, loads=None, first_net=None):
    """time left to the first stage past its clock to QN delay, in ps, and its parts"""
    first = cells[0]
    parts = {}
    if loads is not None and first_net is not None:
        load = net_load(loads, first_net, liberty, options.wire_load)
    else:
        load = liberty.capacitance(cells[1], "A") + options.wire_load if len(cells) > 1 else options.wire_load
    clock_to_q, slew = liberty.delay(first, "QN", "CLK", options.clock_slew, load)
    parts["clock to QN"] = clock_to_q
    gates = 0.0
    for index, cell in enumerate(cells[1:-1]):
        in_pin = path[index][2] if path else "A"
        out_pin = path[index][3] if path else "Y"
        next_cell = cells[index + 2]
        next_pin = path[index + 1][2] if path and index + 1 < len(path) else ("D" if index + 2 == len(cells) - 1 else "A")
        next_load = liberty.capacitance(next_cell, next_pin) + options.wire_load
        delay, slew = liberty.delay(cell, out_pin, in_pin, slew, next_load)
        gates += delay
    parts["gates"] = gates
    parts["setup"] = liberty.setup(cells[-1], "D", slew, options.clock_slew)
    parts["skew and wire"] = options.skew + options.uncertainty
    period = crossing["period"] / PS
    return period - sum(parts.values()), parts


def mtbf_years(tau, window_zero, resolution_ps, clock_hz, event_hz):
    exponent = resolution_ps / tau
    if exponent > 700:
        return math.inf
    return math.exp(exponent) / (window_zero * PS * clock_hz * event_hz) / YEAR


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="corner, repeatable (SS)")
    parser.add_argument("--work", default="build/metastability", help="folder for the decks and logs")
    parser.add_argument("--jobs", type=int, default=4, help="ngspice runs at once")
    parser.add_argument("--netlist", help="read the synchronizers' cells from this netlist")
    parser.add_argument("--offsets", type=float, nargs=2, default=[150.0, -150.0], metavar=("EARLY", "LATE"),
                        help="event offsets ahead of the clock in ps, one that loads and one that misses")
    parser.add_argument("--resolution", type=float, default=1e-6, help="bisection stops at this bracket, ps")
    parser.add_argument("--sweep-start", type=float, default=10.0, help="largest distance of the sweep, ps")
    parser.add_argument("--floor-factor", type=float, default=30.0,
                        help="smallest sweep distance as a multiple of the final bracket")
    parser.add_argument("--steps-per-decade", type=int, default=4, help="sweep offsets a decade")
    parser.add_argument("--slope-tolerance", type=float, default=0.08,
                        help="fit the longest run of points whose local tau agree within this fraction")
    parser.add_argument("--min-points", type=int, default=5, help="fewest points for the fit")
    parser.add_argument("--max-residual", type=float, default=2.0, help="largest fit residual, ps")
    parser.add_argument("--window", type=float, default=1000.0, help="time simulated after the edge, ps")
    parser.add_argument("--reltol", type=float, default=1e-6)
    parser.add_argument("--max-step", type=float, default=1.0, help="largest time step, ps")
    parser.add_argument("--timeout", type=float, default=300.0, help="limit of one ngspice run, s")
    parser.add_argument("--clock-slew", type=float, default=60.0, help="clock transition at the flops, ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="event transition, ps")
    parser.add_argument("--load", type=float, default=1.5, help="load on QN in the simulation, fF")
    parser.add_argument("--wire-load", type=float, default=1.0, help="wire capacitance of each net, fF")
    parser.add_argument("--skew", type=float, default=40.0, help="clock skew between the stages, ps")
    parser.add_argument("--uncertainty", type=float, default=30.0, help="setup uncertainty, ps")
    parser.add_argument("--event-rates", type=float, nargs=2, default=[1e6, 1.0], metavar=("WORST", "REAL"),
                        help="asynchronous events per second, pessimistic and realistic")
    arguments = parser.parse_args()
    corners = arguments.corner or ["SS"]
    arguments.work = os.path.abspath(arguments.work)
    arguments.offsets = tuple(arguments.offsets)

    try:
        # cells of each crossing
        instances = None
        loads = None
        traced = {}
        if arguments.netlist:
            say(f"reading {arguments.netlist}")
            instances = read_netlist(arguments.netlist)
            loads = net_loads(instances)
        for crossing in CROSSINGS:
            if instances is not None:
                cells, path, first_net = trace_crossing(crossing, instances, loads)
            else:
                cells, path, first_net = crossing["cells"], [], None
            traced[crossing["name"]] = (cells, path, first_net)
            say(f"{crossing['name']}: {' -> '.join(cell.replace('_ASAP7_75t', '') for cell in cells)}")
        if instances is None:
            say("cells as in the routed netlist of layout e13; --netlist reads them from another")

        # characterize every first-stage arc at every corner
        cases = []
        for corner in corners:
            for crossing in CROSSINGS:
                key = (traced[crossing["name"]][0][0], crossing["arc"], corner)
                if key not in [(case.cell, case.arc, case.corner) for case in cases]:
                    cases.append(Case(*key, arguments))
        say(f"{len(cases)} arcs at {', '.join(corners)}, {arguments.jobs} at once, work in {arguments.work}")
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pool.submit(characterize, case): case for case in cases}
            try:
                for future in concurrent.futures.as_completed(futures):
                    case = futures[future]
                    results[(case.cell, case.arc, case.corner)] = future.result()
            except CheckError:
                STOP.set()
                raise

        # table of the arcs
        say("cell and arc                        corner  tau (ps)  T0 (ps)    t0 (ps)  nominal (ps)  points")
        for case in cases:
            result = results[(case.cell, case.arc, case.corner)]
            say(f"{case.cell.replace('_ASAP7_75t', '') + ' ' + case.arc:34}  {case.corner:6}  "
                f"{result['tau']:8.3f}  {result['T0']:9.3g}  {result['t0']:8.2f}  {result['nominal']:12.2f}  "
                f"{result['fitted']:6}")

        # resolution time and MTBF at each corner
        worst, real = arguments.event_rates
        for corner in corners:
            liberty = Liberty(corner)
            say(f"resolution at {corner}: clock slew {arguments.clock_slew} ps, skew {arguments.skew} ps, "
                f"uncertainty {arguments.uncertainty} ps, wire {arguments.wire_load} fF a net")
            for crossing in CROSSINGS:
                cells, path, first_net = traced[crossing["name"]]
                result = results[(cells[0], crossing["arc"], corner)]
                time_left, parts = resolution(crossing, cells, path, liberty, arguments, loads, first_net)
                clock_hz = 1 / crossing["period"]
                # The simulated delay stands in for the Liberty's where it is
                # the longer, so that the window stays measured from it.
                lag = max(0.0, result["nominal"] - parts["clock to QN"])
                detail = ", ".join(f"{name} {value:.1f}" for name, value in parts.items())
                time_left -= lag
                # show how far a 20% longer tau, with T0 taken at the same t0, moves the figure
                slower = 1.2 * result["tau"]
                slower_window = 2 * math.exp((result["t0"] - result["nominal"]) / slower)
                say(f"{crossing['name']}: {detail}, simulated less Liberty delay {lag:.1f} ps -> t_r "
                    f"{time_left:.1f} ps; MTBF {mtbf_years(result['tau'], result['T0'], time_left, clock_hz, worst):.3g} "
                    f"years at {worst:g} events/s, "
                    f"{mtbf_years(result['tau'], result['T0'], time_left, clock_hz, real):.3g} at {real:g}; "
                    f"{mtbf_years(slower, slower_window, time_left, clock_hz, worst):.3g} at {worst:g} "
                    f"with tau {slower:.1f} ps")
    except CheckError as error:
        fail(str(error))
    say("PASS")


if __name__ == "__main__":
    main()
