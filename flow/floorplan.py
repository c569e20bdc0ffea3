import math
import os
import re
import sys

import odb

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CHANNEL = 18.0           # between the two SRAMs of a pin-facing pair
FIFO_CHANNEL = 8.0
FIFO_Y = 8.64            # record pins and the egress flops run below the FIFO
PIN_LENGTH = 0.192
M4_PITCH = 0.048         # SRAM pins land on M4 tracks
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
NOTCH_PIN_STEP = 0.96


def fail(message):
    print(f"[ERROR FLOORPLAN] {message}")
    sys.exit(1)


def instance_paths(module):
    # Slang names every elaborated module after the instance path that it serves.
    path = os.path.join(os.environ["RESULTS_DIR"], "1_1_yosys_canonicalize.rtlil")
    pattern = re.compile(rf"^module \\{module}\$\w+\.(\S+)$")
    with open(path) as rtlil:
        found = [m.group(1) for m in map(pattern.match, rtlil) if m]
    if not found:
        fail(f"no instance of {module} in {path}")
    return found


def macros_under(module, master):
    paths = instance_paths(module)
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master
             and any(inst.getName().startswith(p + ".") for p in paths)]
    return sorted(found, key=lambda inst: inst.getName())


def dbu(um):
    return int(round(um * units))


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"macro {inst.getName()} {inst.getMaster().getName()} {orient} at {x:.3f} {y:.3f}")


def on_track(value, up):
    tracks = value / M4_PITCH
    return (math.ceil(tracks - 1e-6) if up else math.floor(tracks + 1e-6)) * M4_PITCH


def place_pairs(insts, x, y, width, channel):
    # Two pin-facing pairs: the left SRAM of each is mirrored so that both
    # pin columns face the channel between them.
    if len(insts) != 4:
        fail(f"expected four SRAMs, found {len(insts)}")
    gap = 2 * halo
    lefts = [x, x + 2 * width + channel + gap]
    for pair, left in enumerate(lefts):
        place_macro(insts[2 * pair], left, y, "MY")
        place_macro(insts[2 * pair + 1], left + width + channel, y, "R0")
    return 4 * width + 2 * channel + gap


def read_order(path):
    with open(path) as order:
        return [line.strip() for line in order if line.strip() and not line.startswith("#")]


def add_pin(name, layer, x1, y1, x2, y2):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"pin {name} is not a port of {block.getName()}")
    for old in bterm.getBPins():
        odb.dbBPin.destroy(old)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, dbu(x1), dbu(y1), dbu(x2), dbu(y2))
    bpin.setPlacementStatus("FIRM")


def spread(names, low, high, pitch, offset):
    # Even spacing over the span, each pin on a routing track.
    step = (high - low) / len(names)
    for index, name in enumerate(names):
        centre = low + (index + 0.5) * step
        yield name, offset + round((centre - offset) / pitch) * pitch


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FLOW_ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()

side = float(os.environ["FLOORPLAN_SIDE"])
half = side / 2
halo = float(os.environ["MACRO_HALO"])
die = block.getDieArea()
if (die.xMin(), die.yMin(), die.xMax(), die.yMax()) != (0, 0, dbu(side), dbu(side)):
    fail("DIE_AREA must be the square of side FLOORPLAN_SIDE")
core = block.getCoreArea()
low, high = core.xMin() / units, core.xMax() / units
if (core.yMin(), core.yMax()) != (core.xMin(), core.xMax()):
    fail("CORE_AREA must be a square")
if abs((half - low) / ROW_HEIGHT - round((half - low) / ROW_HEIGHT)) > 1e-6:
    fail("the notch must start on a row boundary")

# NOTCH
# The die stays the bounding square. Rows end at the notch, and a placement
# blockage and an obstruction on every routing layer keep it empty.
for row in list(block.getRows()):
    origin = row.getOrigin()
    if origin[1] < dbu(half):
        continue
    site = row.getSite()
    name, orient, direction, spacing = row.getName(), row.getOrient(), row.getDirection(), row.getSpacing()
    odb.dbRow.destroy(row)
    sites = int(round((half - origin[0] / units) / SITE_WIDTH))
    odb.dbRow.create(block, name, site, origin[0], origin[1], orient, direction, sites, spacing)

odb.dbBlockage.create(block, dbu(half), dbu(half), dbu(side), dbu(side))
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction.create(block, layer, dbu(half), dbu(half), dbu(side), dbu(side))

# MACROS
ram = "fakeram_256x128"
regfile = "fakeregfile_64x64"
ram_master = db.findMaster(ram)
ram_width = ram_master.getWidth() / units
ram_height = ram_master.getHeight() / units
regfile_width = db.findMaster(regfile).getWidth() / units

interval = macros_under("rca_interval_table", ram)
place_pairs(interval, low, on_track(high - ram_height, False), ram_width, CHANNEL)

command = macros_under("rca_command_table", ram)
command_span = 4 * ram_width + 2 * CHANNEL + 2 * halo
command_x = high - command_span
place_pairs(command, command_x, on_track(low, True), ram_width, CHANNEL)

fifo = macros_under("rca_record_fifo", regfile)
fifo_span = 4 * regfile_width + 2 * FIFO_CHANNEL + 2 * halo
fifo_x = round((command_x - fifo_span) / 2 / SITE_WIDTH) * SITE_WIDTH
place_pairs(fifo, fifo_x, FIFO_Y, regfile_width, FIFO_CHANNEL)

placed = {inst.getName() for inst in interval + command + fifo}
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.getName() not in placed:
        fail(f"macro {inst.getName()} belongs to no table")

# PINS
m4 = tech.findLayer("M4")
m5 = tech.findLayer("M5")
m4_width = m4.getWidth() / units
m5_width = m5.getWidth() / units
m4_pitch, m4_offset = M4_PITCH, M4_OFFSET
m5_pitch, m5_offset = M5_PITCH, M5_OFFSET

west = read_order(os.environ["PIN_ORDER_WEST"])
west_top = high - ram_height - halo
for name, y in spread(west, 0.0, west_top, m4_pitch, m4_offset):
    add_pin(name, m4, 0.0, y - m4_width / 2, PIN_LENGTH, y + m4_width / 2)

south = read_order(os.environ["PIN_ORDER_SOUTH"])
south_east = command_x - halo
for name, x in spread(south[::-1], 0.0, south_east, m5_pitch, m5_offset):
    add_pin(name, m5, x - m5_width / 2, 0.0, x + m5_width / 2, PIN_LENGTH)

# The PLL pins sit on the notch's lower edge and the rest on its left edge,
# all within a few microns of its inner corner.
notch_south = ["pll_a", "pll_b"]
notch_west = ["scan_clk", "rate_sel", "core_rst_n"]
for index, name in enumerate(notch_south):
    x = m5_offset + round((half + (index + 1) * NOTCH_PIN_STEP - m5_offset) / m5_pitch) * m5_pitch
    add_pin(name, m5, x - m5_width / 2, half - PIN_LENGTH, x + m5_width / 2, half)
for index, name in enumerate(notch_west):
    y = m4_offset + round((half + (index + 1) * NOTCH_PIN_STEP - m4_offset) / m4_pitch) * m4_pitch
    add_pin(name, m4, half - PIN_LENGTH, y - m4_width / 2, half, y + m4_width / 2)

listed = set(west) | set(south) | set(notch_south) | set(notch_west)
missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in listed]
if missing:
    fail(f"ports without a place: {' '.join(missing[:10])}")

odb.write_db(db, os.environ["FLOW_ODB"])
print(f"floorplan: side {side} um, notch from {half} um, {len(placed)} macros, {len(listed)} pins")
