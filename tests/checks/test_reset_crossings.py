# Reset and request crossing bench on the RTL and on two old structures

import re
import shutil
import subprocess
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]

RESETS = ["dut.u_clock_divider.reset_n", "dut.u_register_file.reset_n"] + \
    [f"dut.u_tile_{index}.rst_n" for index in range(8)]


def run_bench(work, root=PROJECT):
    command = ["make", "--no-print-directory", "-C", str(PROJECT), "crossings-sim",
               f"CROSSINGS_ROOT={root}", f"CROSSINGS_WORK={work}"]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    print(result.stdout, result.stderr)
    return result


def misses(result):
    """changes away from a clk edge of each watched signal"""
    counts = {}
    for match in re.finditer(r"^crossings: (\S+) changed (\d+) times, (\d+) away from a clk edge$",
                             result.stdout, re.M):
        counts[match.group(1)] = int(match.group(3))
    return counts


def copy_rtl(folder, path, old, new):
    """RTL tree with one line of one file replaced"""
    shutil.copytree(PROJECT / "rtl", folder / "rtl")
    source = folder / path
    text = source.read_text()
    assert text.count(old) == 1, f"{path} no longer holds {old!r} once"
    source.write_text(text.replace(old, new))
    return folder


def test_committed_rtl_passes(tmp_path):
    result = run_bench(tmp_path / "work")
    assert result.returncode == 0
    assert "crossings: PASS, 100 falls of rst_n and 100 of s_axi_aresetn" in result.stdout
    counts = misses(result)
    assert counts == dict.fromkeys(RESETS + ["dut.u_register_file.request_synchronized"], 0)


def test_core_reset_asserting_at_once_fails(tmp_path):
    root = copy_rtl(tmp_path, "rtl/top/prs_top.sv", ".AssertAtEdge (1'b1)", ".AssertAtEdge (1'b0)")
    result = run_bench(tmp_path / "work", root)
    assert result.returncode != 0
    assert "crossings: FAIL" in result.stdout
    counts = misses(result)
    for name in RESETS:
        assert counts[name] > 0, f"{name} passed with the core reset asserting at once"
        assert f"crossings: {name} changed at " in result.stdout
    assert counts["dut.u_register_file.request_synchronized"] == 0


def test_request_taken_without_synchronizer_fails(tmp_path):
    root = copy_rtl(tmp_path, "rtl/top/prs_register_file.sv", "request_seen <= request_synchronized;",
                    "request_seen <= request;")
    result = run_bench(tmp_path / "work", root)
    assert result.returncode != 0
    assert "crossings: FAIL" in result.stdout
    counts = misses(result)
    assert counts["dut.u_register_file.request"] > 0
    assert "crossings: dut.u_register_file.request changed at " in result.stdout
    assert all(counts[name] == 0 for name in RESETS)
