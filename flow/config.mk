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

export FLOORPLAN_SIDE = 259.2
export DIE_AREA = 0 0 $(FLOORPLAN_SIDE) $(FLOORPLAN_SIDE)
# Two rows of margin keep the outer rails and their vias inside the die.
export CORE_AREA = 0.54 0.54 258.66 258.66
export UTILIZATION_TARGET = 53
export UTILIZATION_TOLERANCE = 1
export MACRO_HALO = 2
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PIN_ORDER_WEST = $(RCA_ROOT)/flow/pins/desc_order.txt
export PIN_ORDER_SOUTH = $(RCA_ROOT)/flow/pins/rec_order.txt
export PDN_TCL = $(RCA_ROOT)/flow/pdn.tcl
export LAYER_PARASITICS_FILE = $(RCA_ROOT)/flow/wire_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# Timing-driven global placement reruns repair_design on the whole netlist at
# each of its iterations, which CI cannot afford at 90,000 cells. The resizer
# step after it repairs slew and capacitance once.
export GPL_TIMING_DRIVEN = 0
# Setup is repaired on the detailed placement at SS with ideal clocks, for all
# failing endpoints (percent), in about 4 minutes at 90,000 cells. On the
# placement of run final-4 it took the flow SDC from -304.8 to -63.2 ps (a
# scan shift path) and FULL to +13.7 ps.
export RCA_PLACE_REPAIR_TNS = 100
export SCAN_CHAINS = 16

# REPORTS
# With test_mode ahead of the clock roots and port delays taken from the mean
# clock arrival, the stock metrics' report_checks -from never ends.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The mux path from the PLL pins to the core root gets SLVT cells and a larger
# gate, 60 ps of the 100 ps that the mux may take.
export RCA_MUX_CELLS = u_clock.u_gate_a.u_cell ICGx2_ASAP7_75t_SL u_clock.u_gate_b.u_cell ICGx2_ASAP7_75t_SL \
	u_clock.u_root AO222x2_ASAP7_75t_SL
# Core clock gates are split to groups of at most 16 registers within 25 um
# (half perimeter), each an ICGx2 in SLVT driving its registers directly.
# At 15 um the tree step of run final-6 made 7,343 copies of 250 gates, its
# registers came out at 415 to 548 ps, the leaf padding took 7,789 leaves,
# and detailed placement failed on 292 cells (DPL-0036).
export RCA_GATE_SINKS = 16
export RCA_GATE_SPAN = 25
export RCA_GATE_CELL = ICGx2_ASAP7_75t_SL
# Gate size by load in register clock pins, the net's wire counted as one pin
# for every RCA_GATE_WIRE_PER_LOAD um of half perimeter.
export RCA_GATE_WIRE_PER_LOAD = 2.6
export RCA_GATE_LARGE_LOAD = 12
export RCA_GATE_LARGE_CELL = ICGx3_ASAP7_75t_SL
export RCA_GATE_LARGER_LOAD = 20
export RCA_GATE_LARGER_CELL = ICGx4_ASAP7_75t_SL
export RCA_GATE_CLUSTER_SIZE = 20
export RCA_GATE_CLUSTER_DIAMETER = 35
# BUFx12 in SLVT keeps the tree inside the 270 ps left after the mux, where LVT
# buffers came out near 300 ps.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Register leaf clusters of at most 30 sinks within 40 um keep each leaf
# net's wire delay to a few picoseconds.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
# After the tree is built, the leaf buffers behind the latest core registers
# are upsized, and leaves more than RCA_SKEW_WINDOW ahead of the latest get one
# more buffer, which keeps the skew under the 80 ps limit.
export RCA_LATE_WINDOW = 10
export RCA_LATE_BUFFER = BUFx16f_ASAP7_75t_SL
export RCA_SKEW_WINDOW = 72
# Upper core tree: one trunk from the core root to a tap in each quarter of
# the L, repeated every RCA_TRUNK_STEP um, with taps kept RCA_TRUNK_SRAM_MARGIN
# um clear of the SRAMs (clock_trunk.tcl).
export RCA_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export RCA_TRUNK_STEP = 120
export RCA_TRUNK_SRAM_MARGIN = 4
export PRE_CTS_TCL = $(RCA_ROOT)/flow/pre_cts.tcl
# The tap subtrees are balanced by delay buffers in front of their early
# branches (clock_balance.tcl, which then runs post_cts.tcl).
export RCA_DELAY_CELL = BUFx4f_ASAP7_75t_SL
export RCA_DELAY_STAGE = 14
export RCA_BALANCE_ROUNDS = 3
export RCA_BALANCE_DEPTH = 1
export RCA_BALANCE_MAX = 8
# SRAM clock-pin slew at SS on the estimate above which its buffer is upsized.
export RCA_CLOCK_PIN_SLEW = 45
export POST_CTS_TCL = $(RCA_ROOT)/flow/clock_balance.tcl
# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so timing is repaired in POST_CTS_TCL after the SDC is read
# again. The flow clears SDC_FILE before that step.
export SKIP_CTS_REPAIR_TIMING = 1
export RCA_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
# Setup margin (ps) of the second setup repair after the tree, which takes
# every failing endpoint. On run final-6 the endpoints within 50 ps of failing
# lost a median of 25.5 ps from the placement estimate to the sign-off
# extraction.
export RCA_CTS_SETUP_MARGIN = 25
# Hold is repaired in steps of at most 0.25% of the instances in buffers.
export RCA_HOLD_STEPS = 20
export RCA_HOLD_STEP_PERCENT = 0.25
# Extra hold uncertainty (ps) at the FIFO SRAMs' write clock pins in the hold step.
export RCA_FIFO_HOLD_EXTRA = 25
# Fanout limit for the electrical repairs after the tree and on the global route,
# and the slew margin (%) of the latter.
export RCA_MAX_FANOUT = 24
export RCA_GRT_SLEW_MARGIN = 30

# ROUTING
# M8 and M9 carry the power mesh alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(RCA_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RCA_ROOT)/flow/post_global_route.tcl
# The global route step loads both corners, where the generated clocks at the
# core root mix them, so its own repair stays off. Setup is repaired in a step
# of its own with the slow corner alone (grt_repair.tcl), with a margin (ps)
# that covered 90% of the critical endpoints' loss from the global-route
# estimate to the sign-off extraction on run final-6.
export SKIP_INCREMENTAL_REPAIR = 1
# Before that repair, the core tree is corrected on the global route's
# parasitics (grt_clock.tcl): tree nets whose slowest load is over
# RCA_GRT_CLOCK_NET_SLEW ps are split into groups of at most
# RCA_GRT_CLOCK_GROUP_LOADS loads within RCA_GRT_CLOCK_GROUP_SPAN um, delay
# buffers of the tree stage come out of branches later than
# RCA_GRT_CLOCK_LATE ps, and the ECO's clock step (eco_clock.tcl) runs with
# that goal, a skew goal of RCA_GRT_CLOCK_SKEW ps, a pin slew goal of
# RCA_GRT_CLOCK_PIN_SLEW ps and RCA_GRT_CLOCK_PAD_DELAY ps a delay buffer.
# On run final-7 the global route read each core pin 14 to 35 ps later than
# the extraction of the routed database (5% to 95%, median 26 ps): the latest
# pin 15 ps, the earliest 36 ps, so the spread grows by about 20 ps from the
# global route to the extraction, and the skew goal here is 60 ps for the
# 80 ps limit.
export RCA_GRT_CLOCK_LATE = 380
export RCA_GRT_CLOCK_SKEW = 60
export RCA_GRT_CLOCK_NET_SLEW = 100
export RCA_GRT_CLOCK_GROUP_LOADS = 4
export RCA_GRT_CLOCK_GROUP_SPAN = 30
export RCA_GRT_CLOCK_PIN_SLEW = 75
export RCA_GRT_CLOCK_PAD_DELAY = 18
export RCA_GRT_SETUP_MARGIN = 11

# FILL
# Plain fillers only. Decap cells added after routing can break spacing to
# the routed wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
