#!/usr/bin/env python3
"""Flat timing summary over modes and corners."""

import argparse
import pathlib
import sys

SECTIONS = ("design", "reference", "parasitics", "setup", "hold", "registers", "crossings", "result")
COLUMNS = (
    ("setup_wns", "setup WNS"),
    ("setup_tns", "setup TNS"),
    ("hold_wns", "hold WNS"),
    ("hold_tns", "hold TNS"),
    ("registers_setup_worst", "reg setup"),
    ("registers_hold_worst", "reg hold"),
    ("crossing_setup_into_worst", "into tiles"),
    ("crossing_setup_out_of_worst", "out of tiles"),
    ("crossing_hold_into_worst", "hold into"),
    ("crossing_hold_out_of_worst", "hold out of"),
    ("spef_nets", "SPEF nets"),
    ("unannotated", "unannotated"),
    ("partial", "partial"),
)


def read_report(path):
    """Sections, figures, failures and the result line of one session's report."""
    sections, figures, reasons, result = [], {}, [], None
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("FAILED: "):
            reasons.append(line[len("FAILED: "):])
        if line.startswith("== "):
            current = line[3:].strip()
            sections.append(current)
        elif line.startswith("figure "):
            _, name, value = line.split(maxsplit=2)
            figures[name] = value
        elif current == "result" and line.strip():
            result = line.strip()
    return sections, figures, reasons, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=pathlib.Path, required=True, help="folder of MODE_CORNER.rpt")
    parser.add_argument("--runs", required=True, help="MODE_CORNER names, separated by spaces")
    parser.add_argument("--out", type=pathlib.Path, help="summary file")
    args = parser.parse_args()

    failures = []
    rows = []
    for run in args.runs.split():
        path = args.reports / f"{run}.rpt"
        print(f"flat_timing.py: reading {path}")
        if not path.exists():
            failures.append(f"{run}: no report")
            rows.append([run] + ["-"] * len(COLUMNS))
            continue
        sections, figures, reasons, result = read_report(path)
        missing = [name for name in SECTIONS if name not in sections]
        if missing:
            failures.append(f"{run}: sections missing: {', '.join(missing)}")
        if result != "passed":
            failures += [f"{run}: {reason}" for reason in reasons]
            if not reasons:
                failures.append(f"{run}: {result or 'no result, the session ended early'}")
        rows.append([run] + [figures.get(key, "-") for key, _ in COLUMNS])

    header = ["run"] + [label for _, label in COLUMNS]
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["Flat timing, slack in ps", ""]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    lines.append("")
    lines += [f"FAILED {failure}" for failure in failures] or [
        "passed: every loaded net annotated and every section written"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
