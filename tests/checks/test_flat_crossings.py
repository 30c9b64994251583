# Crossings section of the flat timing script on a small stand-in design

import shutil
import subprocess
from pathlib import Path

import pytest

PROJECT = Path(__file__).resolve().parents[2]
HARNESS = Path(__file__).resolve().parent / "flat_crossings.tcl"
SCRIPT = PROJECT / "scripts/flat_timing.tcl"


def run_case(case):
    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is not installed"
    result = subprocess.run([tclsh, str(HARNESS), str(SCRIPT), case], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 0, "the harness did not run the section to its end"
    lines = result.stdout.splitlines()
    failures = [line.removeprefix("FAILED: ") for line in lines if line.startswith("FAILED: ")]
    figures = dict(line.split()[1:3] for line in lines if line.startswith("figure "))
    return failures, figures


def test_good_design_passes_with_the_worst_path_of_each_side():
    failures, figures = run_case("good")
    assert failures == []
    assert figures == {
        "crossing_setup_into_worst": "20.0",
        "crossing_setup_out_of_worst": "20.0",
        "crossing_hold_into_worst": "10.0",
        "crossing_hold_out_of_worst": "5.0",
    }


@pytest.mark.parametrize("case, reason", [
    ("low_path", "setup: the path through t1/u3/A has slack 20.0, below the pin's bound 25.0"),
    ("no_path", "setup: no path through t0/u2/A, whose slack is 29"),
    ("no_inner_net", "no net inside the tile pin t0/a"),
    ("no_loads", "no leaf load found into the tiles"),
])
def test_bad_design_fails(case, reason):
    failures, _ = run_case(case)
    assert reason in failures
