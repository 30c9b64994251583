#!/usr/bin/env python3
"""Crossing bench file list"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

REGISTER_FILE = "prs_register_file.sv"


def request_flop_input(path):
    """signal that the request flop takes at its D pin outside reset"""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    inputs = {match.group(1) for match in re.finditer(r"\brequest_seen\s*<=\s*(\w+)\s*;", text)}
    inputs = {name for name in inputs if not re.fullmatch(r"\d+", name)}
    if len(inputs) != 1:
        sys.exit(f"write_files.py: expected one data input of request_seen in {path}, found {sorted(inputs)}")
    return inputs.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of prs_top")
    parser.add_argument("--memory", required=True, help="model of the mask table SRAM")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True, help="folder for the file list")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # check that every input is there
    cells = [os.path.join(arguments.cells, name) for name in CELL_FILES]
    sources = [os.path.abspath(path) for path in arguments.rtl + [arguments.memory]]
    missing = [path for path in cells + sources if not os.path.isfile(path)]
    if missing:
        sys.exit(f"write_files.py: missing {' '.join(missing)}")

    # name the request flop's D pin as this RTL builds it
    register_files = [path for path in sources if os.path.basename(path) == REGISTER_FILE]
    if len(register_files) != 1:
        sys.exit(f"write_files.py: no single {REGISTER_FILE} among the RTL files")
    request = request_flop_input(register_files[0])
    with open(os.path.join(out, "crossings_request.svh"), "w") as header:
        header.write("// Request flop's D pin, found by tests/crossings/write_files.py\n")
        header.write(f"`define CROSSINGS_REQUEST dut.u_register_file.{request}\n")
        header.write(f"`define CROSSINGS_REQUEST_NAME \"dut.u_register_file.{request}\"\n")
    print(f"write_files.py: request_seen takes {request} at its D pin in {register_files[0]}")

    # list the cell models, RTL, SRAM model and bench
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write(f"+incdir+{out}\n")
        listing.write("\n".join(cells + sources + [os.path.join(HERE, "crossings_tb.sv")]) + "\n")
    print(f"write_files.py: wrote {os.path.join(out, 'files.f')} with {len(sources)} sources")


if __name__ == "__main__":
    main()
