#!/usr/bin/env python3
import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOTCH_PIN_REACH = 5.0
ROOT_REACH = 10.0
CHAIN_BALANCE = 0.10
CORE_CHAINS = 15
SLVT_LIMIT_PCT = 28.0

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="?", default="build/flow/results/asap7/rca/base/3_place.odb")
parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
parser.add_argument("--pins", default=os.path.join(ROOT, "flow/pins"))
parser.add_argument("--stage", choices=["placed", "final"], default="placed")
args = parser.parse_args()

failures = []


def check(ok, text):
    print(f"{'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def order(name):
    with open(os.path.join(args.pins, name)) as lines:
        return [line.strip() for line in lines if line.strip() and not line.startswith("#")]


def module_paths(module):
    path = os.path.join(os.path.dirname(args.odb), "1_1_yosys_canonicalize.rtlil")
    pattern = re.compile(rf"^module \\{module}\$\w+\.(\S+)$")
    with open(path) as rtlil:
        return [m.group(1) for m in map(pattern.match, rtlil) if m]


def um(value):
    return value / units


def corners(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(box, x1, y1, x2, y2):
    return box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1


config = settings(args.config)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
print(f"database {args.odb}")

# OUTLINE
side = float(config["FLOORPLAN_SIDE"])
half = side / 2
die = block.getDieArea()
core = block.getCoreArea()
check(um(die.dx()) == side and um(die.dy()) == side, f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, side {side} um")
notch = (half, half, side, side)
core_area = um(core.dx()) * um(core.dy()) - (um(core.xMax()) - half) * (um(core.yMax()) - half)

# UTILIZATION
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
# Fill cells are left out, so that the final database reads as the placed one.
cells = [inst for inst in insts if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
boxes = {inst.getName(): corners(inst) for inst in insts}
cell_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in cells)
macro_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in macros)
utilization = 100 * (cell_area + macro_area) / core_area
target = float(config["UTILIZATION_TARGET"])
tolerance = float(config["UTILIZATION_TOLERANCE"])
print(f"      {len(cells)} cells and taps, {cell_area:.0f} um2, {len(macros)} macros, {macro_area:.0f} um2, L core {core_area:.0f} um2")
# The target sizes the outline on the placed design. The tree, the split
# clock gates and the repairs add cells after that, so the final database
# gives the figure only.
if args.stage == "placed":
    check(abs(utilization - target) <= tolerance, f"utilization of the L {utilization:.1f}%, target {target:.0f} +- {tolerance:.0f}%")
else:
    print(f"note  utilization of the L {utilization:.1f}% after the tree and repairs, not judged (target {target:.0f}% at placement)")

# VT MIX
logic = [inst for inst in cells if inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_ANTENNACELL")]
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
slvt_pct = 100 * slvt / max(1, len(logic))
check(logic and slvt_pct <= SLVT_LIMIT_PCT, f"SLVT {slvt} of {len(logic)} cells, {slvt_pct:.1f}%, limit {SLVT_LIMIT_PCT:.0f}%")

# NOTCH
inside = [name for name, box in boxes.items() if overlaps(box, *(int(round(units * v)) for v in notch))]
check(not inside, f"{len(inside)} instances in the notch {' '.join(inside[:3])}")

# MACROS
halo = float(config["MACRO_HALO"])
for macro in macros:
    box = macro.getBBox()
    check(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{macro.getName()} fixed ({macro.getPlacementStatus()})")
    check(box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax()
          and box.yMax() <= core.yMax(), f"{macro.getName()} inside the core")
    bloated = [box.xMin() - units * halo, box.yMin() - units * halo, box.xMax() + units * halo, box.yMax() + units * halo]
    intruders = [c.getName() for c in cells if overlaps(boxes[c.getName()], *bloated)]
    check(not intruders, f"{macro.getName()} keep-out {halo} um clear of cells ({len(intruders)} inside)")
for first in macros:
    for second in macros:
        if first.getName() < second.getName():
            a, b = first.getBBox(), second.getBBox()
            gap = max(a.xMin() - b.xMax(), b.xMin() - a.xMax(), a.yMin() - b.yMax(), b.yMin() - a.yMax())
            if gap < units * 2 * halo - 1:
                check(False, f"{first.getName()} and {second.getName()} {um(gap):.2f} um apart")

plan = [("rca_interval_table", "north-west", lambda b: um(b.xMax()) <= half and um(b.yMin()) >= half),
        ("rca_command_table", "south-east", lambda b: um(b.xMin()) >= half and um(b.yMax()) <= half),
        ("rca_record_fifo", "south-west", lambda b: um(b.xMax()) <= half and um(b.yMax()) <= half)]
for module, quarter, where in plan:
    paths = module_paths(module)
    group = sorted((m for m in macros if any(m.getName().startswith(p + ".") for p in paths)),
                   key=lambda m: m.getBBox().xMin())
    orients = [m.getOrient() for m in group]
    check(orients == ["MY", "R0", "MY", "R0"], f"{module} orientations {' '.join(orients)}, pairs face each other")
    check(all(where(m.getBBox()) for m in group), f"{module} in the {quarter} quarter")
interval_top = max(m.getBBox().yMax() for m in macros)
command_right = max(m.getBBox().xMax() for m in macros)
check(um(core.yMax()) - um(interval_top) < 0.27, f"north macros flush with the core, {um(core.yMax() - interval_top):.3f} um")
check(command_right == core.xMax(), f"east macros flush with the core, {um(core.xMax() - command_right):.3f} um")

# PINS
def pin_box(name):
    bterm = block.findBTerm(name)
    pins = list(bterm.getBPins()) if bterm else []
    if not pins:
        return None
    return pins[0].getBBox()


west = order("desc_order.txt")
pins = [pin_box(n) for n in west]
check(all(b is not None and b.xMin() == die.xMin() for b in pins), f"{len(west)} pins on the west edge")
ys = [b.yMin() for b in pins if b is not None]
check(ys == sorted(ys) and len(set(ys)) == len(ys), "west pins in file order, south to north")

south = order("rec_order.txt")
pins = [pin_box(n) for n in south]
check(all(b is not None and b.yMin() == die.yMin() for b in pins), f"{len(south)} pins on the south edge")
xs = [b.xMin() for b in pins if b is not None]
check(xs == sorted(xs, reverse=True) and len(set(xs)) == len(xs), "south pins in file order, east to west")
check(max(xs) < min(m.getBBox().xMin() for m in macros if m.getBBox().xMin() >= units * half),
      "south pins west of the command table")

for name in ["pll_a", "pll_b", "scan_clk", "rate_sel", "core_rst_n"]:
    box = pin_box(name)
    if box is None:
        check(False, f"{name} placed")
        continue
    on_edge = um(box.xMax()) == half or um(box.yMax()) == half
    reach = max(abs(um(box.xMax()) - half), abs(um(box.yMax()) - half))
    check(on_edge and reach <= NOTCH_PIN_REACH, f"{name} on an inner edge, {reach:.2f} um from the notch corner")

# CLOCK ROOTS
def root_reach(name, x, y):
    inst = block.findInst(name)
    if inst is None:
        check(False, f"{name} present")
        return
    box = inst.getBBox()
    reach = max(abs(um(box.xMin()) - x), abs(um(box.yMin()) - y), abs(um(box.xMax()) - x), abs(um(box.yMax()) - y))
    check(reach <= ROOT_REACH, f"{name} {reach:.1f} um from its spot, limit {ROOT_REACH:.0f} um")


root_reach("u_clock.u_root", half, half)
trace_pin = pin_box("trc_clk")
root_reach("u_trc_mux.u_cell", um(trace_pin.xMin()), um(trace_pin.yMax()))

placed = {n for n in west + south} | {"pll_a", "pll_b", "scan_clk", "rate_sel", "core_rst_n"}
others = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND") and b.getName() not in placed]
check(not others, f"every signal port listed ({' '.join(others[:5])})")

# ROUTING LAYERS
layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
check(layers == ("M2", "M7"), f"routing layers {layers[0]} to {layers[1]}")

# SCAN CHAINS
def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


lengths = []
latches = 0
for index in range(CORE_CHAINS + 1):
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    length = 0
    while net is not None:
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            length += 1
            net = inst.findITerm("SI").getNet()
        elif master.startswith("DLL"):
            latches += 1
            net = inst.findITerm("D").getNet()
        elif len([t for t in inst.getITerms() if t.isInputSignal()]) == 1:
            net = next(t for t in inst.getITerms() if t.isInputSignal()).getNet()
        else:
            break
    start = net.getBTerms() if net is not None else []
    reached = any(b.getName() == f"scan_in[{index}]" for b in start)
    check(reached and length > 0, f"chain {index}: {length} flops from scan_in[{index}] to scan_out[{index}]")
    lengths.append(length)
core_lengths = lengths[:CORE_CHAINS]
spread = (max(core_lengths) - min(core_lengths)) / max(1, min(core_lengths))
check(min(core_lengths) > 0 and spread <= CHAIN_BALANCE, f"core chains {min(core_lengths)} to {max(core_lengths)} flops, within {100 * spread:.1f}%")
check(latches == 1, f"{latches} lockup latch in the chains")
flops = sum(1 for inst in cells if re.match(r"(SDF|DFF)", inst.getMaster().getName()))
check(sum(lengths) == flops, f"{sum(lengths)} of {flops} flops on a chain")

print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
