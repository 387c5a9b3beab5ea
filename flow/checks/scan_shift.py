#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate-level che_node."""

import argparse
import glob
import os
import re
import subprocess
import sys

from cell_models import ModelError, instances, used_masters, write_cell_models

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHAINS = 16
RUN_SECONDS = 1800


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#"):
                continue
            chain, position, instance, _ = line.rstrip("\n").split("\t")
            if position != "-":
                chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", "")))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} describes chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, flops in chains.items():
        if [position for position, _ in flops] != list(range(len(flops))):
            fail(f"{path} gives chain {chain} positions out of order")
    return [[instance for _, instance in chains[k]] for k in range(CHAINS)]


def scan_flops(netlist):
    flops = {name for master, name in instances(netlist) if master.startswith("SDFH")}
    return flops


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scan_input(text, instance):
    """Span of the net on the SI pin of an instance in a netlist written by OpenROAD."""
    start = text.find(f" {verilog_name(instance)} (")
    if start < 0:
        fail(f"{instance} is not in the netlist")
    end = text.find(");", start)
    match = re.compile(r"\.SI\(\s*(\\\S+ |[^\s()]+)\s*\)").search(text, start, end + 2)
    if not match:
        fail(f"{instance} has no SI connection in the netlist")
    return match.span(1)


# Feed the middle flop from the net that feeds the flop ahead of it. The chain
# loses one stage, so what comes out is one cycle early and inverted.
def break_chain(netlist, chain, flops, work):
    middle = len(flops) // 2
    skipped = flops[middle - 1]
    target = flops[middle]
    with open(netlist) as source:
        text = source.read()
    skipped_start, skipped_end = scan_input(text, skipped)
    target_start, target_end = scan_input(text, target)
    text = text[:target_start] + text[skipped_start:skipped_end] + text[target_end:]
    broken = os.path.join(work, f"broken_chain{chain}.v")
    with open(broken, "w") as copy:
        copy.write(text)
    print(f"chain {chain} broken: {target} (position {middle}) takes SI from the net "
          f"{text[skipped_start:skipped_end].strip()} and bypasses {skipped}")
    return broken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level che_node netlist")
    parser.add_argument("chains", help="scan_chains.tsv written by flow/scan_stitch.tcl and rewritten by flow/scan_order.tcl")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--break", dest="broken_chain", type=int, metavar="CHAIN",
                        help="bypass one flop of CHAIN in a copy of the netlist; the check must then fail")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    lengths = [len(flops) for flops in chains]

    # Every scan flop of the netlist must sit in exactly one chain.
    listed = [instance for flops in chains for instance in flops]
    present = scan_flops(args.netlist)
    if len(set(listed)) != len(listed):
        fail(f"{args.chains} lists {len(listed) - len(set(listed))} flops twice")
    if set(listed) != present:
        fail(f"{len(present - set(listed))} scan flops of the netlist are in no chain, "
             f"and {len(set(listed) - present)} chain entries are not in the netlist")

    netlist = args.netlist
    if args.broken_chain is not None:
        if args.broken_chain not in range(CHAINS):
            fail(f"no chain {args.broken_chain} to break")
        netlist = break_chain(netlist, args.broken_chain, chains[args.broken_chain], args.work)

    try:
        models = write_cell_models(used_masters(netlist), args.work)
    except ModelError as error:
        fail(str(error))
    macro_models = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))

    # build
    build = [
        "verilator", "--binary", "--timing", "-j", str(args.threads),
        "--top-module", "scan_shift_tb", "--Mdir", os.path.join(args.work, "obj"),
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
        "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
        os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv"), netlist, models, *macro_models,
    ]
    with open(os.path.join(args.work, "build.log"), "w") as log:
        try:
            built = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode == 0
        except OSError as error:
            fail(f"verilator could not be started: {error}")
    if not built:
        fail(f"verilator build failed, see {args.work}/build.log")

    # shift
    plusargs = [f"+length{k}={length}" for k, length in enumerate(lengths)]
    try:
        run = subprocess.run([os.path.join(args.work, "obj", "Vscan_shift_tb"),
                              "+verilator+rand+reset+2", "+verilator+seed+7", *plusargs],
                             capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {RUN_SECONDS} s")
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)

    # The bench prints its verdict ahead of the simulator's report, and the
    # verdict must be the last line.
    verdicts = [line for line in run.stdout.splitlines() if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    for line in run.stdout.splitlines():
        if line.startswith("mismatch"):
            print(line)
    print(f"chain lengths {lengths}")
    if len(verdicts) != 1:
        print(run.stderr[-2000:], end="")
        fail("simulation ended without a verdict")
    if run.returncode != 0 and verdicts[0].startswith("SCAN PASS"):
        fail(f"simulation exited with status {run.returncode} after {verdicts[0]}")
    print(verdicts[0])
    sys.exit(0 if verdicts[0].startswith("SCAN PASS") else 1)


if __name__ == "__main__":
    main()
