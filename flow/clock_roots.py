import os
import sys

import odb

CORE_ROOT_GROUP = "u_clock."
TRACE_ROOT_GROUP = "u_trc_mux."
CORNER_OFFSET = 2.0      # south-west of the notch corner, inside the L
PIN_OFFSET = 2.0         # north of the trc_clk pin


def fail(message):
    print(f"[ERROR CLOCK ROOTS] {message}")
    sys.exit(1)


def move_group(prefix, x, y):
    # The cells are only moved here. Detailed placement legalizes them beside
    # the spot, so the roots stay within a few microns of it.
    group = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
    if not group:
        fail(f"no instance under {prefix}")
    for inst in group:
        if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            fail(f"{inst.getName()} is fixed")
        inst.setLocation(int(round(x * units)), int(round(y * units)))
        inst.setPlacementStatus("PLACED")
    print(f"clock roots: {len(group)} cells of {prefix.rstrip('.')} at {x:.2f} {y:.2f}")


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FLOW_ODB"])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# CORE ROOT
# The notch's inner corner is about equally far from the L's three outer
# corners, and pll_a and pll_b enter there.
half = float(os.environ["FLOORPLAN_SIDE"]) / 2
move_group(CORE_ROOT_GROUP, half - CORNER_OFFSET, half - CORNER_OFFSET)

# TRACE ROOT
pin = block.findBTerm("trc_clk")
if pin is None or not pin.getBPins():
    fail("trc_clk has no pin")
box = pin.getBBox()
move_group(TRACE_ROOT_GROUP, (box.xMin() + box.xMax()) / 2 / units, box.yMax() / units + PIN_OFFSET)

odb.write_db(db, os.environ["FLOW_ODB"])
