RCA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = rca
export DESIGN_NICKNAME = rca

RCA_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(RCA_ROOT)/design.json"))["files"] if not f.startswith("rtl/macros/")))')
export VERILOG_FILES = $(addprefix $(RCA_ROOT)/,$(RCA_SOURCES))
RCA_SDC ?= constraints/rca_flow.sdc
export SDC_FILE = $(RCA_ROOT)/$(RCA_SDC)

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The SRAM views are typical only, so every corner reads the same Liberty.
RCA_MACROS = fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(RCA_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(RCA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(RCA_ROOT)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L

# FLOORPLAN
# Timing repair on the unplaced netlist ran over ten minutes without moving the
# worst slack, so the floorplan only strips the mapper's buffers.
export REMOVE_ABC_BUFFERS = 1

export FLOORPLAN_SIDE = 270.0
export DIE_AREA = 0 0 $(FLOORPLAN_SIDE) $(FLOORPLAN_SIDE)
# Two rows of margin keep the outer rails and their vias inside the die.
export CORE_AREA = 0.54 0.54 269.46 269.46
export UTILIZATION_TARGET = 53
export UTILIZATION_TOLERANCE = 1
export MACRO_HALO = 2
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PIN_ORDER_WEST = $(RCA_ROOT)/flow/pins/desc_order.txt
export PIN_ORDER_SOUTH = $(RCA_ROOT)/flow/pins/rec_order.txt
export PDN_TCL = $(RCA_ROOT)/flow/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(RCA_ROOT)/flow/layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# Timing-driven global placement reruns repair_design on the whole netlist at
# each of its iterations, which CI cannot afford at 90,000 cells. The resizer
# step after it repairs slew and capacitance once.
export GPL_TIMING_DRIVEN = 0
export SCAN_CHAINS = 16

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
