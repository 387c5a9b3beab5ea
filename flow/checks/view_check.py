#!/usr/bin/env python3
"""Abstract LEF and Liberty views against the routed block."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
CORNERS = ["ss", "tt", "ff"]

# Port arcs must agree within 1 ps or 1%, whichever is larger. On the r08
# block the setup and hold figures agree to 0.001 ps, since they come from the
# same path ends as the model. Clock-to-output is compared at the 4 fF that
# the SDC puts on every output. The view gives the block's own wire on a port
# as the pin's capacitance, and the top adds it to its load, so the table is
# read at 4 fF plus that. The table treats that wire as a lumped load where
# the SPEF gives it resistance, and reads up to 2.4 ps (0.66%) fast on the
# longest one (w_link_up at FF).
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.01
OUTPUT_LOAD_FF = 4.0
COORDINATE_UM = 0.0005


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def run_block(corner, layout, args):
    """One OpenROAD session on the routed block; returns its lines."""
    log = args.work / f"view_block_{corner}.log"
    environment = dict(os.environ, CHECK_CORNER=corner.upper(), CHECK_LAYOUT="1" if layout else "0",
                       CHECK_ODB=str(args.odb), CHECK_SPEF=str(args.spef), CHECK_SDC_DIR=str(args.sdc_dir))
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                                 str(CHECKS / "view_block.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    if status != 0 or "SCENE DONE" not in lines:
        fail(f"{corner} session on the block failed, see {log}")
    return lines


# LEF

LEF_LINE = re.compile(
    r"^(#.*|VERSION \S+ ;|BUSBITCHARS \"..\" ;|DIVIDERCHAR \".\" ;|UNITS|DATABASE MICRONS \d+ ;|END UNITS"
    r"|MACRO (?P<macro>\S+)|FOREIGN \S+ [-\d.]+ [-\d.]+ ;|CLASS BLOCK ;|ORIGIN [-\d.]+ [-\d.]+ ;"
    r"|SIZE (?P<width>[\d.]+) BY (?P<height>[\d.]+) ;"
    r"|PIN (?P<pin>\S+)|DIRECTION (?P<direction>\w+) ;|USE (?P<use>\w+) ;|PORT|OBS"
    r"|LAYER (?P<layer>\S+) ;|RECT +(?P<rect>[-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+) ;"
    r"|END(?: (?P<end>\S+))?|)$")


def read_lef(path):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        match = LEF_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        if match["width"]:
            size = (float(match["width"]), float(match["height"]))
        elif match["pin"]:
            pin = match["pin"]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
        elif match["direction"] and pin:
            pins[pin]["direction"] = match["direction"]
        elif match["use"] and pin:
            pins[pin]["use"] = match["use"]
        elif line in ("PORT", "OBS"):
            section = line
        elif match["layer"]:
            layer = match["layer"]
            if section == "OBS":
                obstructions.add(layer)
        elif match["rect"] and section == "PORT":
            pins[pin]["shapes"].add((layer, tuple(round(float(value), 3) for value in match["rect"].split())))
        elif line == "END":
            section = None
        elif match["end"] and match["end"] == pin:
            pin = None
    if size is None:
        fail(f"{path}: no SIZE")
    return size, pins, obstructions


def describe_pin(pin):
    shapes = sorted(pin["shapes"])
    first = "%s %g %g" % (shapes[0][0], shapes[0][1][0], shapes[0][1][1]) if shapes else "no shape"
    return f"{pin['direction']} {first}" + (f" +{len(shapes) - 1}" if len(shapes) > 1 else "")


def check_lef(path, block_lines):
    size, pins, obstructions = read_lef(path)
    block_size = None
    block_pins = {}
    occupied = set()
    for line in block_lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            block_size = (float(words[1]), float(words[2]))
        elif words[0] in ("PIN", "SUPPLY"):
            if words[0] == "PIN":
                name, direction, layer, *rect = words[1:]
            else:
                name, layer, *rect = words[1:]
                direction = "INOUT"
            entry = block_pins.setdefault(name, {"direction": direction, "shapes": set()})
            entry["shapes"].add((layer, tuple(round(float(value), 3) for value in rect)))
        elif words[0] == "OCCUPIED":
            occupied.add(words[1])
    if block_size is None:
        fail("no layout facts from the block session")

    problems = []
    print(f"{'item':<28} {'LEF':<34} {'block':<34} result")

    def row(item, lef, block, good):
        print(f"{item:<28} {lef:<34} {block:<34} {'ok' if good else 'MISMATCH'}")
        if not good:
            problems.append(item)

    row("size (um)", "%.3f x %.3f" % size, "%.3f x %.3f" % block_size,
        all(abs(a - b) <= COORDINATE_UM for a, b in zip(size, block_size)))
    row("pins", str(len(pins)), str(len(block_pins)), set(pins) == set(block_pins))
    for name in sorted(set(pins) ^ set(block_pins)):
        row(f"  pin {name}", "present" if name in pins else "missing",
            "present" if name in block_pins else "missing", False)
    layer_count = {}
    for name in sorted(set(pins) & set(block_pins)):
        lef_pin, block_pin = pins[name], block_pins[name]
        lef_layers = sorted({layer for layer, _ in lef_pin["shapes"]})
        block_layers = sorted({layer for layer, _ in block_pin["shapes"]})
        for layer in block_layers:
            layer_count[layer] = layer_count.get(layer, 0) + 1
        good = (lef_pin["direction"] == block_pin["direction"] and lef_layers == block_layers
                and lef_pin["shapes"] == block_pin["shapes"])
        if not good:
            row(f"  pin {name}", describe_pin(lef_pin), describe_pin(block_pin), False)
    row("pin layers, shapes", "", " ".join(f"{layer}:{count}" for layer, count in sorted(layer_count.items())),
        not any(item.startswith("  pin ") for item in problems))
    for name in ("VDD", "VSS"):
        row(f"supply pin {name}", pins.get(name, {}).get("use") or "missing",
            f"{len(block_pins.get(name, {}).get('shapes', ()))} straps",
            name in pins and name in block_pins and pins[name]["use"] in ("POWER", "GROUND"))
    row("obstruction layers", " ".join(sorted(obstructions)), " ".join(sorted(occupied)), obstructions == occupied)
    return problems


# Liberty

LIB_LINE = re.compile(
    r"^(?:/\*.*\*/"
    r"|(?P<group>\w+) ?\((?P<argument>[^)]*)\) ?\{"
    r"|\}"
    r"|(?P<attribute>\w+) *: *(?P<value>[^;]*?) *;"
    r"|(?P<complex>\w+) ?\((?P<values>[^)]*)\) *;"
    r"|)$")


def read_liberty(path):
    """{(port, kind, clock, rf): table}, clock pins, {port: capacitance}."""
    arcs = {}
    clock_pins = {}
    ports = {}
    stack = []
    pin = timing = table = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        match = LIB_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        if match["group"]:
            group, argument = match["group"], match["argument"].strip().strip('"')
            stack.append(group)
            if group == "pin":
                pin = argument
                ports[pin] = 0.0
            elif group == "timing":
                timing = {"tables": {}}
            elif timing is not None:
                table = {"name": group, "index": None, "values": None}
        elif line == "}":
            if not stack:
                fail(f"{path}:{number}: unbalanced brace")
            group = stack.pop()
            if group == "timing" and pin is not None:
                store_arc(path, pin, timing, arcs, clock_pins)
                timing = None
            elif group == "pin":
                pin = None
            elif timing is not None and table is not None:
                timing["tables"][table["name"]] = table
                table = None
        elif match["attribute"]:
            if timing is not None:
                timing[match["attribute"]] = match["value"].strip('"')
            elif pin is not None and match["attribute"] == "capacitance":
                ports[pin] = float(match["value"])
        elif match["complex"]:
            if table is not None and match["complex"] in ("index_1", "values"):
                table["index" if match["complex"] == "index_1" else "values"] = \
                    [float(value) for value in match["values"].strip('"').split(",")]
    if stack:
        fail(f"{path}: unclosed group {stack[-1]}")
    return arcs, clock_pins, ports


def store_arc(path, pin, timing, arcs, clock_pins):
    kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}.get(
        timing.get("timing_type"))
    if timing.get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"):
        clock_pins.setdefault(pin, set()).add(timing["timing_type"])
        return
    if kind is None:
        fail(f"{path}: pin {pin} has a timing group of type {timing.get('timing_type')}")
    names = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
             "clock_to_output": ("cell_rise", "cell_fall")}[kind]
    for rf, name in zip(("rise", "fall"), names):
        if name in timing["tables"]:
            table = timing["tables"][name]
            if table["values"] is None:
                fail(f"{path}: pin {pin} {name} has no values")
            arcs[(pin, kind, timing.get("related_pin"), rf)] = table


def table_value(table, load):
    values, index = table["values"], table["index"]
    if index is None:
        return values[0]
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if load <= high or position == len(index) - 2:
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    return values[0]


def check_liberty(path, corner, block_lines, block_ports):
    arcs, clock_pins, ports = read_liberty(path)
    block_arcs = {}
    tag = corner.upper()
    for line in block_lines:
        words = line.split()
        if words and words[0] == "ARC" and words[1] == tag:
            port, kind, clock, rf, value = words[2:]
            block_arcs[(port, kind, clock, rf)] = float(value)
    if not block_arcs:
        fail(f"no port timing from the {corner} block session")

    problems = []
    missing_ports = sorted(block_ports - set(ports))
    for port in missing_ports:
        problems.append(f"{corner} pin {port} missing")
    for port in sorted(set(clock_pins) | {"core_clk", "ctl_clk", "rx_clk"}):
        if clock_pins.get(port) != {"min_clock_tree_path", "max_clock_tree_path"}:
            problems.append(f"{corner} clock pin {port} without its clock tree paths")

    worst = {}
    rows = []
    for key in sorted(set(arcs) | set(block_arcs)):
        port, kind, clock, rf = key
        block = block_arcs.get(key)
        model = None
        if key in arcs:
            model = table_value(arcs[key], OUTPUT_LOAD_FF + ports.get(port, 0.0) if kind == "clock_to_output" else 0.0)
        if block is None or model is None:
            problems.append(f"{corner} {port} {kind} {clock} {rf}: {'no arc in the view' if model is None else 'no such path in the block'}")
            rows.append((port, kind, clock, rf, model, block, None, "MISSING"))
            continue
        difference = model - block
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block))
        good = abs(difference) <= limit
        if not good:
            problems.append(f"{corner} {port} {kind} {clock} {rf}: view {model:.2f} ps, block {block:.2f} ps")
        rows.append((port, kind, clock, rf, model, block, difference, "ok" if good else "MISS"))
        group = (kind, clock)
        count, largest, largest_row = worst.get(group, (0, -1.0, None))
        worst[group] = (count + 1, max(largest, abs(difference)),
                        rows[-1] if abs(difference) > largest else largest_row)

    print(f"\ncorner {tag}: {path.name}")
    print(f"{'arc':<16} {'clock':<9} {'arcs':>5} {'largest |view - block| ps':>26}  at")
    for (kind, clock), (count, largest, row) in sorted(worst.items()):
        print(f"{kind:<16} {clock:<9} {count:>5} {largest:>26.3f}  {row[0]} {row[3]}"
              f" (view {row[4]:.2f}, block {row[5]:.2f})")
    for row in rows:
        if row[-1] != "ok":
            model = "-" if row[4] is None else f"{row[4]:.2f}"
            block = "-" if row[5] is None else f"{row[5]:.2f}"
            print(f"  {row[-1]:<8} {row[0]:<22} {row[1]:<16} {row[2]:<9} {row[3]:<5} view {model:>9} block {block:>9}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder with che_node.lef and che_node_CORNER.lib")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc-dir", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    for path in [args.views / "che_node.lef", args.odb, args.spef, args.sdc_dir / "func.sdc"] + \
            [args.views / f"che_node_{corner}.lib" for corner in CORNERS]:
        if not path.exists():
            fail(f"no file {path}")

    problems = []
    block_ports = None
    for corner in CORNERS:
        lines = run_block(corner, corner == CORNERS[0], args)
        if block_ports is None:
            problems += check_lef(args.views / "che_node.lef", lines)
            block_ports = {line.split()[1] for line in lines if line.startswith("PIN ")}
        problems += check_liberty(args.views / f"che_node_{corner}.lib", corner, lines, block_ports)

    print()
    if problems:
        for problem in problems[:40]:
            print(f"  {problem}")
        fail(f"{len(problems)} differences between the views and the routed block")
    print(f"CHECK PASS LEF and Liberty at {', '.join(c.upper() for c in CORNERS)} match the routed block"
          f" within {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%}")


if __name__ == "__main__":
    main()
