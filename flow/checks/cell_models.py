#!/usr/bin/env python3
"""Write simulation models of the ASAP7 cells that a netlist uses, from the kit's Liberty."""

import argparse
import glob
import os
import re
import subprocess
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_TAGS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class ModelError(Exception):
    pass


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def instances(netlist):
    """(master, instance name) of every cell instance in a flat netlist written by OpenROAD."""
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                yield match.group(1), match.group(2).lstrip("\\")


def used_masters(netlist):
    masters = {master for master, _ in instances(netlist)}
    return masters


def write_cell_models(masters, work):
    vts = sorted({m.rsplit("_", 1)[1] for m in masters if "_ASAP7_75t_" in m})
    libraries = []
    for vt in vts:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{VT_TAGS[vt]}_TT_nldm_*.lib*"))
            if not found:
                raise ModelError(f"no {group} {VT_TAGS[vt]} Liberty in {PLATFORM}")
            libraries.append(found[0])

    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {lib}\n" for lib in libraries)
    script += f"write_verilog -noattr {models}\n"
    with open(os.path.join(work, "cells.ys"), "w") as ys:
        ys.write(script)
    try:
        result = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")],
                                capture_output=True, text=True)
    except OSError as error:
        raise ModelError(f"yosys could not be started: {error}")
    if result.returncode != 0:
        raise ModelError(f"yosys could not read the cell Liberty:\n{result.stderr[-2000:]}")

    with open(models) as text:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", text.read(), re.M))

    # The integrated clock gate is a statetable, which read_liberty leaves out.
    extra = []
    for master in sorted(masters - defined):
        if master.startswith("ICG"):
            extra.append(
                f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                "  reg enable_latch;\n"
                "  always @* if (!CLK) enable_latch = ENA | SE;\n"
                "  assign GCLK = CLK & enable_latch;\n"
                "endmodule\n")
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            extra.append(f"module {master} ();\nendmodule\n")
    with open(models, "a") as text:
        text.write("".join(extra))
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("work", help="folder for cells.v")
    args = parser.parse_args()
    try:
        print(write_cell_models(used_masters(args.netlist), args.work))
    except (ModelError, OSError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
