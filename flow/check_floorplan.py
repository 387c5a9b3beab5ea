# Floorplan and scan targets on the placed or routed block: openroad -python check_floorplan.py CONFIG FLOORPLAN_ODB PLACED_ODB

import os
import re
import sys

import odb

TARGET_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
TOP_ROUTING_LAYER = "M7"
M4_PITCH = 0.048
SITE_WIDTH = 0.054
PORT_REGISTER_DISTANCE = 10.0

PIN_EDGES = [
    ("w_", "west"),
    ("e_", "east"),
    ("s_", "south"),
    ("pil_", "north"),
    ("axi_", "north"),
    ("scan_", "north"),
]
NORTH_PORTS = {"core_clk", "ctl_clk", "rx_clk", "scan_clk", "core_rst_n", "ctl_rst_n", "rx_rst_n"}

# reset synchronizer flops, the only ones kept out of scan
RESET_SYNC_FLOP = re.compile(r"^u_\w+_rst\w*_sync\.async_q[12]")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL  {path} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def utilization(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        area += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    return 100.0 * area / (core.dx() * core.dy())


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-6


def is_flop(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", master.getName()) is not None


drivers = {}
from_port = {}


def driver(net):
    """The instance driving net, looked up once for each net."""
    key = net.getId()
    if key not in drivers:
        outputs = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
        drivers[key] = outputs[0] if outputs else None
    return drivers[key]


def driven_from_port(net, port_name, depth=0):
    """True when net is the port's net or a buffer tree below it."""
    if net is None or depth > 20:
        return False
    key = (net.getId(), port_name)
    if key not in from_port:
        found = any(bterm.getName() == port_name for bterm in net.getBTerms())
        inst = driver(net)
        if not found and inst is not None and re.match(r"^(BUF|HB)", inst.getMaster().getName()):
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
            found = bool(inputs) and driven_from_port(inputs[0].getNet(), port_name, depth + 1)
        from_port[key] = found
    return from_port[key]


def main():
    config_path, floorplan_path, placed_path = sys.argv[1:4]
    settings = read_settings(config_path)

    # flow settings
    check(settings.get("MAX_ROUTING_LAYER") == TOP_ROUTING_LAYER,
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, signal routing stops at {TOP_ROUTING_LAYER}")
    check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
          f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    check(float(settings.get("CORE_UTILIZATION", 0)) == TARGET_UTILIZATION,
          f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}")
    check(float(settings.get("CORE_ASPECT", 0)) == ASPECT, f"CORE_ASPECT is {settings.get('CORE_ASPECT')}")

    # utilization and outline at the floorplan, taps included
    _, floorplan = load(floorplan_path)
    start = utilization(floorplan)
    check(abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at floorplan {start:.2f}% (target {TARGET_UTILIZATION}%)")

    _, block = load(placed_path)
    core = block.getCoreArea()
    width, height = microns(block, core.dx()), microns(block, core.dy())
    check(abs(width / height - ASPECT) < 0.01, f"core {width:.2f} x {height:.2f} um, long west to east")
    print(f"info  utilization after placement {utilization(block):.2f}%")
    core_left, core_bottom, core_right, core_top = box_um(block, core)

    # macros: orientation, grids, edges and arrangement
    halo = float(settings["MACRO_HALO"])
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros[inst.getName()] = inst
    expected = {
        "u_pilot.u_macro": "fakeram_256x64",
        "u_work0.u_macro": "fakeram7_64x256",
        "u_work1.u_macro": "fakeram7_64x256",
        "u_bank0.u_macro": "fakeram_256x128",
        "u_bank1.u_macro": "fakeram_256x128",
        "u_bank2.u_macro": "fakeram_256x128",
        "u_bank3.u_macro": "fakeram_256x128",
    }
    check(sorted(macros) == sorted(expected), f"macros {sorted(macros)}")
    if sorted(macros) != sorted(expected):
        return
    boxes = {}
    orient = {}
    for name, inst in macros.items():
        check(inst.getMaster().getName() == expected[name], f"{name} is {inst.getMaster().getName()}")
        boxes[name] = box_um(block, inst.getBBox())
        orient[name] = inst.getOrient()
        check(orient[name] in ("R0", "MY"), f"{name} orientation {orient[name]} is R0 or MY")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
        x, y = boxes[name][0], boxes[name][1]
        check(on_grid(x - core_left, SITE_WIDTH) and on_grid(y, M4_PITCH),
              f"{name} at ({x:.3f}, {y:.3f}) on the site and M4 track grids")
        left, bottom, right, top = boxes[name]
        check(left >= core_left - 1e-6 and right <= core_right + 1e-6 and bottom >= core_bottom - 1e-6
              and top <= core_top + 1e-6, f"{name} inside the core")

    def pins_east(name):
        return orient[name] == "MY"

    def north(name):
        return core_top - boxes[name][3] < M4_PITCH + 1e-6

    def south(name):
        return boxes[name][1] - core_bottom < M4_PITCH + 1e-6

    work0, work1 = "u_work0.u_macro", "u_work1.u_macro"
    check(north(work0) and north(work1), "working buffers on the north edge")
    check(boxes[work0][2] < boxes[work1][0] and pins_east(work0) and not pins_east(work1),
          "working buffers face each other across the engine")
    middle = (core_left + core_right) / 2
    check(boxes[work0][2] <= middle <= boxes[work1][0], "working buffers at the middle")
    banks = [f"u_bank{i}.u_macro" for i in range(4)]
    check(all(south(b) for b in banks), "tap banks on the south edge")
    for first, second in ((banks[0], banks[1]), (banks[2], banks[3])):
        check(pins_east(first) and not pins_east(second) and boxes[first][2] < boxes[second][0],
              f"{first} (MY) and {second} (R0) face each other across one channel")
    check(boxes[banks[1]][2] < middle < boxes[banks[2]][0], "banks 0 and 1 at the west end, 2 and 3 at the east end")
    check(abs(boxes[banks[0]][0] - core_left) < 1e-6 and abs(boxes[banks[3]][2] - core_right) < SITE_WIDTH,
          "bank pairs flush with the west and east edges")
    pilot = "u_pilot.u_macro"
    check(north(pilot) and boxes[pilot][2] < boxes[work0][0], "pilot table on the north edge west of the working buffers")
    min_row = float(settings["MIN_ROW_WIDTH"])
    check(boxes[pilot][0] - core_left - halo >= min_row, "pilot table clear of the west corner")

    # keep-outs: no row and no cell inside a macro's halo
    for name, (left, bottom, right, top) in boxes.items():
        grown = (left - halo + 1e-3, bottom - halo + 1e-3, right + halo - 1e-3, top + halo - 1e-3)
        rows = [r for r in block.getRows() if overlaps(box_um(block, r.getBBox()), grown)]
        check(not rows, f"no row within {halo} um of {name}")
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_um(block, inst.getBBox())
        for left, bottom, right, top in boxes.values():
            if overlaps(cell, (left - halo + 1e-3, bottom - halo + 1e-3, right + halo - 1e-3, top + halo - 1e-3)):
                intruders += 1
    check(intruders == 0, f"{intruders} cells inside macro halos")

    # port registers beside the macro pins that they drive or sample
    near = 0
    far = []
    for macro in macros.values():
        for pin in macro.getITerms():
            net = pin.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            others = [it.getInst() for it in net.getITerms() if it.getInst().getName() != macro.getName()]
            if any(i.getMaster().isBlock() for i in others):
                continue
            flops = [i for i in others if i.getMaster().getName().startswith("SDF")]
            if len(flops) != 1:
                continue
            pin_box = box_um(block, pin.getBBox())
            flop_box = box_um(block, flops[0].getBBox())
            distance = abs((pin_box[0] + pin_box[2]) / 2 - (flop_box[0] + flop_box[2]) / 2) + \
                abs((pin_box[1] + pin_box[3]) / 2 - (flop_box[1] + flop_box[3]) / 2)
            if distance <= PORT_REGISTER_DISTANCE:
                near += 1
            else:
                far.append(flops[0].getName())
    check(near > 0 and not far,
          f"{near} macro port registers within {PORT_REGISTER_DISTANCE} um of their pins, {len(far)} further {far[:3]}")

    # pins by edge, all on M4 or M5
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = next((side for prefix, side in PIN_EDGES if name.startswith(prefix)), None)
        if name in NORTH_PORTS:
            edge = "north"
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                found = {
                    "west": shape.xMin() == die.xMin(),
                    "east": shape.xMax() == die.xMax(),
                    "south": shape.yMin() == die.yMin(),
                    "north": shape.yMax() == die.yMax(),
                }
                if edge is None or not found[edge] or layer not in ("M4", "M5"):
                    wrong.append(f"{name} ({layer})")
    check(not wrong, f"pins on their edges on M4 or M5 {wrong[:5]}")

    # scan flops and clock gates
    scan_en = block.findNet("scan_en")
    plain = []
    scan = 0
    tied = 0
    lockups = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_flop(master):
            continue
        if master.getName().startswith("SDF"):
            scan += 1
            se = inst.findITerm("SE").getNet()
            si = inst.findITerm("SI").getNet()
            if not driven_from_port(se, "scan_en"):
                plain.append(inst.getName() + " (SE)")
            source = driver(si) if si else None
            if source is not None and source.getMaster().getName().startswith("TIELO"):
                tied += 1
        elif master.getName().startswith("DLL") and inst.getName().startswith("scan_lockup_"):
            # lockup latches that scan stitching puts between two trees
            lockups += 1
        elif not RESET_SYNC_FLOP.match(inst.getName()):
            plain.append(inst.getName())
    check(scan_en is not None, "scan_en net present")
    check(not plain, f"every flop but the reset synchronizers is a scan flop on scan_en ({len(plain)} not: {plain[:5]})")
    print(f"info  {scan} scan flops, {scan - tied} stitched, {tied} with SI still tied low, {lockups} lockup latches")
    gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
    open_gates = [g for g in gates if driven_from_port(g.findITerm("SE").getNet(), "scan_en")]
    check(len(open_gates) == len(gates), f"{len(open_gates)} of {len(gates)} clock gates open on scan_en")

    # signal pins and wires stay below the top routing layer
    top_level = block.getTech().findLayer(TOP_ROUTING_LAYER).getRoutingLevel()
    high = [b.getName() for b in block.getBTerms() for p in b.getBPins() for s in p.getBoxes()
            if b.getSigType() not in ("POWER", "GROUND") and s.getTechLayer().getRoutingLevel() > top_level]
    check(not high, f"no signal pin above {TOP_ROUTING_LAYER}")

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


main()
