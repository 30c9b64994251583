#!/usr/bin/env python3
"""Hand-off package of the hardened levels."""

import argparse
import csv
import hashlib
import heapq
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TIMING_FILES = ("sta.tsv", "setup.rpt", "hold.rpt", "min_period.rpt", "min_pulse_width.rpt",
                "max_slew.rpt", "max_capacitance.rpt", "sta.log")
SMALL_REPORTS = ("min_period.rpt", "min_pulse_width.rpt", "max_slew.rpt", "max_capacitance.rpt")
VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
CHAIN_COLUMNS = ("chain", "scan_in", "scan_out", "flops", "phases", "lockup_latches")
WORST_POINTS = 10
CHUNK = 1 << 22

# The reports print slacks to 0.1 ps, the table of figures to 1 fs.
REPORT_ROUNDING_NS = 0.00006


def say(text):
    print(f"handoff: {text}", flush=True)


class Problems:
    def __init__(self):
        self.items = []

    def add(self, text):
        say(f"problem: {text}")
        self.items.append(text)


def relative(path):
    return os.path.relpath(os.path.abspath(path), os.getcwd())


def bus(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def bus_range(base, indices):
    indices = sorted(index for index in indices if index is not None)
    if not indices:
        return base
    if len(indices) == indices[-1] - indices[0] + 1:
        return f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{base}[{indices[0]}]"
    return f"{base}[{len(indices)} of {indices[-1]}:{indices[0]}]"


def ps(value_ns):
    return f"{float(value_ns) * 1000:+.1f}" if value_ns is not None else "-"


# command line: common options, then one group per level

def parse_arguments(argv):
    common = argparse.ArgumentParser(prog="handoff.py")
    common.add_argument("--out", required=True)
    common.add_argument("--run", required=True, help="name of the release run")
    common.add_argument("--corners", nargs="+", default=["SS", "FF"])
    common.add_argument("--shift-mode", default="shift",
                        help="mode that the power check of a shift folder must name")
    common.add_argument("--record", default="", help="folder for the manifests of a run record")
    level = argparse.ArgumentParser(prog="handoff.py --level")
    level.add_argument("--level", required=True)
    level.add_argument("--config", required=True)
    level.add_argument("--views", nargs="+", required=True)
    level.add_argument("--chain-map", required=True)
    level.add_argument("--signoff", required=True)
    level.add_argument("--shift", required=True)

    starts = [index for index, word in enumerate(argv) if word == "--level"]
    if not starts:
        common.error("give at least one --level")
    options = common.parse_args(argv[:starts[0]])
    bounds = starts + [len(argv)]
    options.levels = [level.parse_args(argv[begin:end]) for begin, end in zip(bounds, bounds[1:])]
    return options


# sources of the repository and the commit they stand at

class Repository:
    def __init__(self):
        self.commit = self.git("rev-parse", "--short", "HEAD") or "unknown"

    @staticmethod
    def git(*words):
        result = subprocess.run(["git", *words], capture_output=True, text=True)
        return result.stdout.strip() if result.returncode == 0 else ""

    def source(self, path):
        path = relative(path)
        if path.startswith("build/") or not self.git("ls-files", "--", path):
            return path
        modified = self.git("status", "--porcelain", "--", path)
        return f"{path} at {self.commit}" + (" modified" if modified else "")


# sign-off folders

def load_report(folder, problems):
    path = Path(folder) / "report.json"
    if not path.is_file():
        problems.add(f"{path} is missing: the sign-off run in {folder} did not finish or never ran")
        return None
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        problems.add(f"{path} cannot be read: {error}")
        return None
    keys = ("name", "verdict", "release", "checks", "figures", "inputs")
    missing = [key for key in keys if key not in report]
    if missing:
        problems.add(f"{path} has no {', '.join(missing)}")
        return None
    return report


def verdict_line(report):
    """The closing line of the run, as report.json records it."""
    by_status = defaultdict(list)
    for name, check in report["checks"].items():
        by_status[check.get("status", "unknown")].append(name)
    parts = [f"{len(by_status.pop('pass', []))} passed"]
    for status, label in (("fail", "failed"), ("n/a", "not applicable")):
        if by_status.get(status):
            parts.append(f"{label}: {', '.join(by_status.pop(status))}")
    parts += [f"{status}: {', '.join(names)}" for status, names in sorted(by_status.items())]
    if report.get("not_run"):
        parts.append(f"not run: {', '.join(report['not_run'])}")
    return f"SIGNOFF {report['verdict']} {report['name']}: " + "; ".join(parts)


def release_text(report):
    return f"(release bars: {'yes' if report['release'] else 'no'})"


def check_whole_run(level, folder, report, problems):
    if report["name"] != level:
        problems.add(f"{folder} is a run of {report['name']}, not of {level}")
    if report["verdict"] != "PASS":
        problems.add(f"{folder} says {verdict_line(report)}; the hand-off needs SIGNOFF PASS")


def check_shift_run(level, folder, report, shift_mode, problems):
    """A shift folder is a power and drop run: only those checks, each passed, on the shift workload."""
    if report["name"] != level:
        problems.add(f"{folder} is a run of {report['name']}, not of {level}")
    if report["verdict"] not in ("PASS", "PARTIAL"):
        problems.add(f"{folder} says {verdict_line(report)}")
    failed = [name for name, check in report["checks"].items() if check.get("status") == "fail"]
    if failed:
        problems.add(f"{folder}: failed checks {', '.join(failed)}")
    for name in ("power", "ir"):
        status = report["checks"].get(name, {}).get("status")
        if status != "pass":
            problems.add(f"{folder}: the {name} check is {status or 'missing'}, not passed")
    workload = power_workload(report)
    if workload is None:
        problems.add(f"{folder}: the power check names no workload, mode and corner")
    elif workload[1] != shift_mode:
        problems.add(f"{folder}: the power check ran mode {workload[1]}, not {shift_mode}")


def power_workload(report):
    for item in report["checks"].get("power", {}).get("items", []):
        match = re.search(r"on the run (.+?), mode (\S+), corner (\S+)", item.get("text", ""))
        if match:
            return match.groups()
    return None


def check_items(report, check, prefix):
    return [item for item in report["checks"].get(check, {}).get("items", [])
            if item.get("name", "").startswith(prefix)]


# copies, hashed as they are written

class Package:
    def __init__(self, root, repository):
        self.root = Path(root)
        self.repository = repository
        self.entries = []
        self.hashes = {}

    def add(self, target, source, signoff):
        target = self.root / target
        digest = hashlib.sha256()
        with open(target, "rb") as stream:
            for block in iter(lambda: stream.read(CHUNK), b""):
                digest.update(block)
        self.entries.append((target.relative_to(self.root).as_posix(), target.stat().st_size,
                             digest.hexdigest(), source, signoff))
        return digest.hexdigest()

    def copy(self, source, target, signoff, problems):
        if not Path(source).is_file():
            problems.add(f"{source} is missing")
            return None
        destination = self.root / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        digest = hashlib.sha256()
        with open(source, "rb") as reader, open(destination, "wb") as writer:
            for block in iter(lambda: reader.read(CHUNK), b""):
                digest.update(block)
                writer.write(block)
        shutil.copystat(source, destination)
        self.entries.append((Path(target).as_posix(), destination.stat().st_size, digest.hexdigest(),
                             self.repository.source(source), signoff))
        self.hashes[relative(source)] = digest.hexdigest()
        return digest.hexdigest()

    def write(self, target, text, source, signoff):
        destination = self.root / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        destination.write_text(text)
        return self.add(target, source, signoff)


# timing: summaries, port budgets and worst paths of one mode and corner

def read_sta_table(path):
    rows = defaultdict(list)
    with open(path, newline="") as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row:
                rows[row[0]].append(row[1:])
    return rows


def path_blocks(path):
    """Each path of a report_checks listing with its group and slack."""
    blocks, current = [], None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            blocks.append(current)
        elif current is not None:
            current.append(line)
    paths = []
    for lines in blocks:
        group = next((line.split(":", 1)[1].strip() for line in lines
                      if line.startswith("Path Group:")), None)
        slack = next((float(match.group(1)) for line in lines
                      if (match := re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line))), None)
        while lines and not lines[-1].strip():
            lines.pop()
        paths.append((group, slack, "\n".join(lines)))
    return paths


def endpoint_summary(rows):
    """Endpoint count, worst slack and misses for each kind of check."""
    kinds = defaultdict(list)
    for side, kind, _, value, *_ in rows["slack"]:
        kinds[(side, kind)].append(float(value))
    lines = [f"  {'check':<16}{'endpoints':>10}{'worst (ps)':>12}{'below 0':>9}"]
    for (side, kind), values in sorted(kinds.items()):
        lines.append(f"  {kind:<16}{len(values):>10}{ps(min(values)):>12}{sum(v < 0 for v in values):>9}")
    return lines


def port_budgets(rows):
    """Delays, drivers, loads and exceptions on the ports, each bus on one line where it shares them."""
    delays = {}
    for row in rows["sdc"]:
        command = row[0]
        if command not in ("set_input_delay", "set_output_delay"):
            continue
        words = " ".join(row[1:]).split()
        value = float(words[0])
        clock = next((words[i + 1].split(":", 1)[1] for i, word in enumerate(words) if word == "-clock"), "-")
        reference = "mean arrival" if "-reference_pin" in words else "clock source"
        limit = "min" if "-min" in words else "max"
        for port in (word.split(":", 1)[1] for word in words if word.startswith("ports:")):
            entry = delays.setdefault((command, port, clock), {"reference": reference})
            entry[limit] = value

    worst = defaultdict(dict)
    for side, _, is_output, value, endpoint, startpoint in (row[:6] for row in rows["slack"]):
        port = endpoint if is_output == "1" else startpoint
        if "/" in port:
            continue
        base, _ = bus(port)
        key = "setup" if side == "max" else "hold"
        worst[base][key] = min(worst[base].get(key, float("inf")), float(value))

    groups = defaultdict(list)
    for (command, port, clock), entry in delays.items():
        base, index = bus(port)
        direction = "in" if command == "set_input_delay" else "out"
        groups[(direction, base, clock, entry["reference"], entry.get("max"), entry.get("min"))].append(index)

    lines = [f"  {'ports':<28}{'dir':<5}{'clock':<13}{'against':<14}{'max (ps)':>10}{'min (ps)':>10}"
             f"{'setup (ps)':>12}{'hold (ps)':>11}"]
    for (direction, base, clock, reference, high, low), indices in sorted(groups.items()):
        slack = worst.get(base, {})
        lines.append(f"  {bus_range(base, indices):<28}{direction:<5}{clock:<13}{reference:<14}"
                     f"{ps(high):>10}{ps(low):>10}{ps(slack.get('setup')):>12}{ps(slack.get('hold')):>11}")

    lines += ["", "  The slacks are those of the endpoints whose worst path starts at the input or ends at",
              "  the output; '-' means that no endpoint's worst path starts at that input."]

    drivers = defaultdict(int)
    loads = defaultdict(int)
    exceptions = []
    for row in rows["sdc"]:
        if row[0] == "set_driving_cell":
            words = " ".join(row[1:]).split()
            cell = words[words.index("-lib_cell") + 1] if "-lib_cell" in words else "?"
            pin = words[words.index("-pin") + 1] if "-pin" in words else "?"
            drivers[f"{cell}/{pin}"] += sum(word.startswith("ports:") for word in words)
        elif row[0] == "set_load":
            words = " ".join(row[1:]).split()
            value = next(word for word in words if re.fullmatch(r"-?[\d.]+", word))
            loads[f"{float(value):g} fF"] += sum(word.startswith("ports:") for word in words)
        elif row[0] in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path") \
                and "ports:" in " ".join(row[1:]):
            exceptions.append("  " + " ".join(row))
    lines.append("")
    lines += [f"  driver {cell} on {count} inputs" for cell, count in sorted(drivers.items())]
    lines += [f"  load {value} on {count} outputs" for value, count in sorted(loads.items())]
    if exceptions:
        lines += ["", "  Exceptions on ports (ns):"] + exceptions
    return delays, lines


def timing_excerpt(level, folder, report, mode, corner, problems):
    base = Path(folder) / "timing" / mode / corner
    missing = [name for name in TIMING_FILES if not (base / name).is_file()]
    if missing:
        problems.add(f"{base}: missing {', '.join(missing)}")
        return None
    if "SCRIPT FINISHED" not in (base / "sta.log").read_text():
        problems.add(f"{base}/sta.log: the timing session did not finish")
        return None
    rows = read_sta_table(base / "sta.tsv")
    text = [f"{level} timing, mode {mode}, corner {corner}, from {base}", ""]

    # worst slacks, three ways
    worst = {side: float(values[0]) for side, *values in rows["worst"]}
    setup_paths = path_blocks(base / "setup.rpt")
    hold_paths = path_blocks(base / "hold.rpt")
    for name, paths in (("setup.rpt", setup_paths), ("hold.rpt", hold_paths)):
        if not paths or any(group is None or slack is None for group, slack, _ in paths):
            problems.add(f"{base}/{name}: no paths, or a path without its group or slack")
            return None
    if set(worst) != {"max", "min"}:
        problems.add(f"{base}/sta.tsv: no worst max and min slack lines")
        return None
    for side, paths, figure in (("max", setup_paths, f"setup_slack_{mode}_{corner}_ns"),
                                ("min", hold_paths, f"hold_slack_{mode}_{corner}_ns")):
        recorded = report["figures"].get(figure)
        listed = min(slack for _, slack, _ in paths)
        if recorded is None:
            problems.add(f"{folder}/report.json has no figure {figure}")
        elif abs(recorded - worst[side]) > 1e-6 or abs(listed - worst[side]) > REPORT_ROUNDING_NS:
            problems.add(f"{base}: worst {side} slack {worst[side]} ns in sta.tsv, {listed} ns in the"
                         f" listed paths and {recorded} ns in report.json disagree")

    # setup and hold summaries
    items = [item for item in check_items(report, "slack", "") if item["name"].endswith(f"/{mode}/{corner}")]
    if not items:
        problems.add(f"{folder}/report.json: the slack check has no items for {mode}/{corner}")
        return None
    text += ["Setup and hold", "",
             f"  worst setup {ps(worst['max'])} ps, worst hold {ps(worst['min'])} ps", ""]
    text += [f"  {item['name']:<28}{item['status']:<6}{item['text']}" for item in items]
    text += [""] + endpoint_summary(rows) + [""]
    for name in SMALL_REPORTS:
        body = (base / name).read_text().strip()
        text += [f"  {name}:"] + [f"    {line}" for line in body.splitlines()] + [""]

    # port budgets and skew at the port registers
    clocks = [f"  clock {name} {float(period) * 1000:g} ps" + (f", from {master}" if master else "")
              for name, period, master, *_ in rows["clock"]]
    references = [f"  {clock} reference {pin}, mean arrival {float(value) * 1000:.1f} ps"
                  for clock, pin, value in rows["reference"]]
    uncertainty = sorted({f"  uncertainty {row[1].lstrip('-')} {float(row[2]) * 1000:g} ps"
                          for row in rows["sdc"] if row[0] == "set_clock_uncertainty"})
    skew = [f"  {item['name']:<34}{item['status']:<6}{item['text']}"
            for item in check_items(report, "clocks", f"port_skew/{mode}/{corner}/")]
    delays, budget_lines = port_budgets(rows)
    if not delays:
        problems.add(f"{base}/sta.tsv: no input or output delays on any port")
        return None
    if not references:
        problems.add(f"{base}/sta.tsv: no reference of the port budgets")
        return None
    if not skew:
        problems.add(f"{folder}/report.json: the clocks check has no port_skew item for {mode}/{corner}")
        return None
    text += ["Port budgets", ""] + clocks + uncertainty + references + [""] + budget_lines + [""]
    text += ["  Skew at the port registers:"] + skew + [""]

    # worst path of each path group
    text += ["Worst paths", ""]
    for kind, paths in (("setup", setup_paths), ("hold", hold_paths)):
        chosen = {}
        for group, slack, body in paths:
            if group not in chosen or slack < chosen[group][0]:
                chosen[group] = (slack, body)
        for group, (slack, body) in sorted(chosen.items()):
            text += [f"-- {kind}, path group {group}: slack {slack:+.4f} ns", "", body, ""]
    return "\n".join(text) + "\n"


# static drop of one workload

def read_ir_log(path, problems):
    lines, inside = [], False
    for line in Path(path).read_text().splitlines():
        if line.startswith("########## IR report"):
            inside = True
        elif inside and line.startswith("######"):
            break
        elif inside:
            lines.append(line)
    fields = {}
    for line in lines:
        name, _, value = line.partition(":")
        fields[name.strip()] = value.strip()
    try:
        supply = float(fields["Supply voltage"].split()[0])
        drop = float(fields["Worstcase IR drop"].split()[0])
    except (KeyError, ValueError, IndexError):
        problems.add(f"{path}: no IR report with its supply voltage and worst drop")
        return None
    return lines, supply, drop


def worst_points(path, supply, problems):
    """The points of largest drop, one for each instance."""
    heap = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if tuple(header) != VOLTAGE_COLUMNS:
            problems.add(f"{path}: columns {header}, not {list(VOLTAGE_COLUMNS)}")
            return None
        for count, row in enumerate(reader):
            drop = abs(float(row[5]) - supply)
            entry = (drop, count, row)
            if len(heap) < 20 * WORST_POINTS:
                heapq.heappush(heap, entry)
            elif entry > heap[0]:
                heapq.heapreplace(heap, entry)
    points, seen = [], set()
    for drop, _, row in sorted(heap, reverse=True):
        if row[0] not in seen:
            seen.add(row[0])
            points.append((drop, row))
    return points[:WORST_POINTS]


def drop_excerpts(level, folder, report, workload, problems):
    """One text for each rail, with the power of the workload and the worst points."""
    base = Path(folder) / "ir"
    rails = [item["name"].split("/", 1)[1] for item in check_items(report, "ir", "drop/")]
    if not rails:
        problems.add(f"{folder}/report.json: the ir check has no drop items")
        return {}
    power_items = check_items(report, "power", "")
    figures = report["figures"]
    power = [f"  {name} {figures[name]:.3f} mW" for name in sorted(figures)
             if name.endswith("power_mw") and isinstance(figures[name], (int, float))]
    window = [f"  {name} {figures[name]:g}" for name in ("workload_ns", "workload_energy_nj")
              if name in figures]
    texts = {}
    for rail in rails:
        log, csv_path = base / f"{rail}.log", base / f"{rail}.voltage.csv"
        missing = [str(path) for path in (log, csv_path) if not path.is_file()]
        if missing:
            problems.add(f"missing {', '.join(missing)}")
            continue
        parsed = read_ir_log(log, problems)
        if parsed is None:
            continue
        summary, supply, drop = parsed
        points = worst_points(csv_path, supply, problems)
        if points is None:
            continue
        if not points or abs(points[0][0] - drop) > max(0.01 * drop, 5e-5):
            problems.add(f"{csv_path}: worst drop {points[0][0] if points else 'none'} V, against"
                         f" {drop} V in {log}")
            continue
        item = next(item for item in check_items(report, "ir", f"drop/{rail}"))
        text = [f"{level} static drop on {rail}, {workload} workload, from {folder}", "",
                "Power", ""] + [f"  {entry['name']:<12}{entry['status']:<6}{entry['text']}"
                                for entry in power_items] + power + window
        text += ["", "Drop", "", f"  {item['name']:<12}{item['status']:<6}{item['text']}", ""]
        text += [f"  {line}" for line in summary]
        text += ["", f"Worst points, one for each instance (of {csv_path.name})", "",
                 f"  {'instance':<40}{'terminal':<10}{'layer':<7}{'x (um)':>10}{'y (um)':>10}"
                 f"{'voltage (V)':>13}{'drop (mV)':>11}"]
        for point_drop, row in points:
            text.append(f"  {row[0]:<40}{row[1]:<10}{row[2]:<7}{float(row[3]):>10.3f}{float(row[4]):>10.3f}"
                        f"{float(row[5]):>13.6f}{point_drop * 1000:>11.3f}")
        texts[rail] = "\n".join(text) + "\n"
    return texts


# chain map

def read_chain_map(path, problems):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    header = lines[0].split("\t") if lines else []
    if any(column not in header for column in CHAIN_COLUMNS):
        problems.add(f"{path}: the header lacks one of {', '.join(CHAIN_COLUMNS)}")
        return None
    chains = [dict(zip(header, line.split("\t"))) for line in lines[1:]]
    if not chains:
        problems.add(f"{path}: no chains")
        return None
    flops = [int(chain["flops"]) for chain in chains]
    latches = sum(len(chain["lockup_latches"].split()) for chain in chains if chain["lockup_latches"] != "-")
    return f"{len(chains)} chains of {min(flops)} to {max(flops)} flops, {latches} lockup latches"


# one level

def hand_off_level(options, level, package, problems):
    name = level.level
    signoff_folders = {}
    say(f"{name}: sign-off folders {level.signoff} and {level.shift}")
    whole = load_report(level.signoff, problems)
    if whole:
        check_whole_run(name, level.signoff, whole, problems)
        signoff_folders[level.signoff] = whole
    shift = load_report(level.shift, problems)
    if shift:
        check_shift_run(name, level.shift, shift, options.shift_mode, problems)
        signoff_folders[level.shift] = shift
    whole_label = f"{level.signoff} {whole['verdict']}" if whole else f"{level.signoff} unread"
    shift_label = f"{level.shift} {shift['verdict']}" if shift else f"{level.shift} unread"

    say(f"{name}: {len(level.views)} view files")
    layout = {}
    for view in level.views:
        digest = package.copy(view, f"views/{Path(view).name}", whole_label, problems)
        if digest and Path(view).suffix in (".gds", ".def"):
            layout[relative(view)] = digest

    try:
        config = tomllib.loads(Path(level.config).read_text())
        modes = [(mode["name"], mode["sdc"]) for mode in config["mode"]]
    except (OSError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        problems.add(f"{level.config}: no modes with their constraint files ({error})")
        modes = []
    say(f"{name}: constraints of {', '.join(mode for mode, _ in modes) or 'no mode'}")
    for sdc in dict.fromkeys(file for _, files in modes for file in files):
        package.copy(sdc, f"constraints/{Path(sdc).name}", whole_label, problems)
    mode_table = "mode\tconstraints, in the order read\n" + "".join(
        f"{mode}\t{' '.join(Path(file).name for file in files)}\n" for mode, files in modes)
    package.write("constraints/modes.tsv", mode_table, level.config, whole_label)

    say(f"{name}: chain map {level.chain_map}")
    chains = None
    if package.copy(level.chain_map, f"scan/{Path(level.chain_map).name}", "-", problems):
        try:
            chains = read_chain_map(level.chain_map, problems)
        except (ValueError, KeyError) as error:
            problems.add(f"{level.chain_map}: cannot be parsed ({error!r})")

    timing = {}
    if whole:
        for mode, _ in modes:
            for corner in options.corners:
                say(f"{name}: timing {mode} {corner}")
                try:
                    text = timing_excerpt(name, level.signoff, whole, mode, corner, problems)
                except (ValueError, IndexError, KeyError) as error:
                    problems.add(f"{level.signoff}/timing/{mode}/{corner}: cannot be parsed ({error!r})")
                    text = None
                if text:
                    package.write(f"timing/{mode}_{corner}.txt", text,
                                  f"{level.signoff}/timing/{mode}/{corner}", whole_label)
                    timing[(mode, corner)] = (whole["figures"].get(f"setup_slack_{mode}_{corner}_ns"),
                                              whole["figures"].get(f"hold_slack_{mode}_{corner}_ns"))

    drops = {}
    for workload, folder, report, label in (("func", level.signoff, whole, whole_label),
                                            ("shift", level.shift, shift, shift_label)):
        if not report:
            continue
        say(f"{name}: drop of the {workload} workload")
        try:
            texts = drop_excerpts(name, folder, report, workload, problems)
        except (ValueError, IndexError, KeyError, StopIteration) as error:
            problems.add(f"{folder}/ir: cannot be parsed ({error!r})")
            texts = {}
        for rail, text in texts.items():
            package.write(f"ir/{workload}_{rail}.txt", text, f"{folder}/ir", label)
        rails = [(item["name"].split("/", 1)[1], item["text"]) for item in check_items(report, "ir", "drop/")]
        drops[workload] = (rails, report["figures"].get("power_mw"), power_workload(report))

    return {"name": name, "folders": signoff_folders, "layout": layout, "chains": chains,
            "timing": timing, "drops": drops, "whole": level.signoff, "shift": level.shift}


def check_inputs(results, packages, problems):
    """Every handed-off file that a sign-off run read must be the file it read."""
    handed = {}
    for package in packages:
        handed.update(package.hashes)
    for result in results:
        for folder, report in result["folders"].items():
            inputs = report["inputs"]
            for path, digest in inputs.items():
                if path in handed and handed[path] != digest:
                    problems.add(f"{path} has changed since {folder} read it")
            # A power and drop run reads the DEF and not the GDS.
            read = [path for path, digest in result["layout"].items() if digest in inputs.values()]
            whole = folder == result["whole"]
            if (whole and len(read) < len(result["layout"])) or not read:
                unread = sorted(set(result["layout"]) - set(read))
                problems.add(f"{', '.join(unread)}: not the layout that {folder} judged")


def write_manifest(package, result, options, repository):
    lines = [f"# Hand-off of {result['name']}, run {options.run}, commit {repository.commit}"]
    for folder, report in result["folders"].items():
        lines.append(f"# {folder}: {verdict_line(report)} {release_text(report)}")
    lines.append("path\tbytes\tsha256\trun\tsource\tsignoff")
    lines += [f"{path}\t{size}\t{digest}\t{options.run}\t{source}\t{signoff}"
              for path, size, digest, source, signoff in package.entries]
    path = package.root / "manifest.tsv"
    path.write_text("\n".join(lines) + "\n")
    return path


def summary_text(results, packages, options, repository):
    text = [f"Hand-off {options.run}, commit {repository.commit}", ""]
    for result, package in zip(results, packages):
        size = sum(entry[1] for entry in package.entries)
        text += [f"{result['name']}: {len(package.entries)} files, {size / 1e6:,.1f} MB, in {package.root}"]
        for folder, report in result["folders"].items():
            text.append(f"  {folder}: {verdict_line(report)} {release_text(report)}")
        heading = "".join(f"{'setup ' + corner:>11}{'hold ' + corner:>11}" for corner in options.corners)
        text += ["", f"  {'slack (ps)':<12}{heading}"]
        for mode in dict.fromkeys(mode for mode, _ in result["timing"]):
            text.append(f"  {mode:<12}" + "".join(
                f"{ps(result['timing'][(mode, c)][0]):>11}{ps(result['timing'][(mode, c)][1]):>11}"
                for c in options.corners))
        text.append("")
        for workload, (items, power, run) in result["drops"].items():
            where = f"{run[0]}, mode {run[1]}, corner {run[2]}" if run else "workload unknown"
            text.append(f"  {workload} workload ({where}): "
                        + (f"{power:.2f} mW" if power is not None else "no power figure"))
            text += [f"    {rail}: {item}" for rail, item in items]
        text += [f"  scan: {result['chains']}", ""]
    return "\n".join(text)


def main(argv):
    options = parse_arguments(argv)
    repository = Repository()
    problems = Problems()
    out = Path(options.out)
    sources = [Path(path).resolve() for level in options.levels
               for path in (level.signoff, level.shift, *level.views)]
    if any(out.resolve() == source or out.resolve() in source.parents for source in sources):
        say(f"{out} holds a source of the hand-off; give another --out")
        return 1
    say(f"run {options.run}, commit {repository.commit}, into {out}")

    (out / "summary.txt").unlink(missing_ok=True)
    results, packages = [], []
    for level in options.levels:
        root = out / level.level
        shutil.rmtree(root, ignore_errors=True)
        root.mkdir(parents=True)
        package = Package(root, repository)
        results.append(hand_off_level(options, level, package, problems))
        packages.append(package)

    say("sign-off inputs against the handed-off files")
    check_inputs(results, packages, problems)

    if problems.items:
        say(f"FAILED with {len(problems.items)} problems; no manifest or summary written:")
        for text in problems.items:
            print(f"  {text}")
        return 1

    manifests = [write_manifest(package, result, options, repository)
                 for package, result in zip(packages, results)]
    summary = summary_text(results, packages, options, repository)
    (out / "summary.txt").write_text(summary)
    if options.record:
        record = Path(options.record)
        record.mkdir(parents=True, exist_ok=True)
        for manifest, result in zip(manifests, results):
            shutil.copyfile(manifest, record / f"MANIFEST_{result['name']}.tsv")
        (record / "SUMMARY.txt").write_text(summary)
        say(f"manifests and summary copied to {record}")
    print(summary)
    say(f"PASS: {', '.join(str(path) for path in manifests)}, {out / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
