# ECO ON THE ROUTED DATABASE
# One pass (eco-pass) repairs the final database of FLOW_VARIANT on the
# parasitics that the final report extracted from it, and writes the flow
# variant ECO_VARIANT. Its first slow corner round edits the clock tree and
# repairs slew, capacitance, setup and hold at SS; a second slow round does
# so again with placement estimates of the nets that the first one changed;
# the fast corner round repairs hold at FF; one incremental route follows.
# Each round loads its own corner and the merged flow SDC, so no round is
# mode-specific.
# `make eco` runs two passes and a threshold swap. The nets that a pass adds
# or reroutes read estimates in that pass, and routed they differ: on run
# final-10 the first pass left FULL setup -39.5 ps, 3 pins over the slew limit
# and FF hold -1.8 ps on an SRAM write pin behind a rerouted clock leaf, none
# of which the pass itself had read. The second pass repairs the first one's
# routed database on its own extraction, with the clock tree as it is. The
# swap (flow/eco_vt.tcl) then speeds up what the second pass's route left
# short by threshold alone, which changes no wire, and writes ECO_VARIANT,
# whose results the sign-off configuration reads.
ECO_VARIANT ?= eco
ECO_FIRST_VARIANT ?= eco1
ECO_SECOND_VARIANT ?= eco2
ECO_SECOND_CLOCK ?= 0
ECO_THIRD_VARIANT ?= eco3
# Setup margin at SS of the swap, hold margin at FF that a swapped cell's
# output keeps, and the most swaps.
ECO_VT_MARGIN ?= 10
ECO_VT_HOLD_MARGIN ?= 5
ECO_VT_SWAPS ?= 200
# The extraction is the same at every corner.
ECO_SPEF ?= $(FLOW_RESULTS)/6_final.spef
# The port paths read 13 ps worse in sign-off's mode constraints than in the
# flow constraints (scan_in[8] at SS in run final-1), so they get a margin of
# their own. At FF a margin of 20 ps covered 19,961 register endpoints.
ECO_PORT_MARGIN ?= 20
ECO_SLOW_HOLD_MARGIN ?= 10
ECO_FAST_HOLD_MARGIN ?= 5
# Port paths are padded with slow buffers, at most this many a port.
ECO_PORT_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_PORT_BUFFERS ?= 12
# What one such buffer costs at SS (27.9 to 35.4 ps in run eco-3's sign-off),
# and the setup slack at SS that a port path keeps in the flow constraints.
# The flow constraints credit port paths with up to 13 ps of clock
# reconvergence pessimism that the mode constraints do not give
# (runs/sdc-compare-tree-1.rst), so the margin is that and 12 ps more.
ECO_PORT_BUFFER_SS_DELAY ?= 35
ECO_PORT_SETUP_MARGIN ?= 25
# The hold repair runs in steps of this share of the instances, at most this
# many steps a round. At FF on run final-1, 15 steps left 1,173 endpoints
# inside the margin.
ECO_HOLD_STEP_PERCENT ?= 0.25
ECO_HOLD_STEPS ?= 30
ECO_SETUP ?= 1
# Slew margin (%) of the slow round's electrical repair. The route after the
# repair takes every scan enable net up again, and on run final-9 eight split
# gates' scan enable pins then read up to 353.4 ps at SS in sign-off after a
# repair with a 15% margin (at most 272 ps), so the routed nets came out up
# to 30% slower than the repair had read.
ECO_SLEW_MARGIN ?= 30
# Setup margin of the slow round. On run final-9 the one FULL setup miss in
# sign-off (desc_tdata[250] into u_ingress, -2.4 ps) read +11.1 ps in the
# ECO's flow constraints, 13.5 ps better, as port paths read in run final-1.
ECO_SETUP_MARGIN ?= 20
ECO_SETUP_ITERATIONS ?= 2000
# The clock step works in the flow SDC. On run final-6 its arrivals read
# 61.5 ps later than the mode constraints that the clock check reads, but not
# on run final-7's flow constraints: there the latest core pin read 409.8 ps
# in the ECO and 393.6 ps (413.3 ps with the 5% derate) in the clock check
# after the route (run eco-3), so the target of 392 ps does not meet the
# limit of 380 ps. On final-7's extraction the core pins spread from 281.2 to
# 416.4 ps, and 63% of them lie between 320 and 350 ps: the tree itself
# spreads its bulk over about 70 ps, so the ECO's target of 90 ps pads the
# early tail and leaves the limit of 80 ps to the tree stage.
# Since run final-8 the global route step corrects the tree first, and the
# goals here follow eco-3's offset from the flow constraints to the clock
# check (409.8 ps against 413.3 ps with the derate): 370 ps leaves 6 ps under
# the limit of 380 ps, and 70 ps of spread 10 ps under the skew limit. The
# delay buffers aim at the earlier of the latest pin and that goal.
ECO_CLOCK ?= 1
ECO_CLOCK_LATE ?= 370
ECO_CLOCK_SKEW ?= 70
ECO_CLOCK_SLEW ?= 55
# One delay buffer in front of a leaf, at SS: the balance buffers of run
# final-7's tree read 17.9 ps from input to output.
ECO_CLOCK_PAD_DELAY ?= 18

# Windows, in um, around new and resized cells in which unchanged cells may
# move during legalization, tried in turn.
ECO_LEGAL_WINDOWS ?= 0 3 8
ECO_REROUTE_NEIGHBOURS ?= 0
ECO_REROUTE_SCAN_ENABLE ?= 1

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_PORT_MARGIN=$(ECO_PORT_MARGIN) ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_PORT_BUFFERS=$(ECO_PORT_BUFFERS) ECO_PORT_BUFFER_SS_DELAY=$(ECO_PORT_BUFFER_SS_DELAY) ECO_PORT_SETUP_MARGIN=$(ECO_PORT_SETUP_MARGIN) \
	ECO_HOLD_STEP_PERCENT=$(ECO_HOLD_STEP_PERCENT) ECO_HOLD_STEPS=$(ECO_HOLD_STEPS) ECO_LEGAL_WINDOWS='$(ECO_LEGAL_WINDOWS)' ECO_REROUTE_NEIGHBOURS=$(ECO_REROUTE_NEIGHBOURS) ECO_REROUTE_SCAN_ENABLE=$(ECO_REROUTE_SCAN_ENABLE) $(FLOW_ARGS)
ECO_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/rca/$(ECO_VARIANT)
# The sign-off run, the own checks and the hand-off read the ECO's output.
FINAL_RESULTS ?= $(ECO_RESULTS)
ECO_LOGS = $(abspath $(FLOW_WORK))/logs/asap7/rca/$(ECO_VARIANT)
ECO_ROUTE_ATTEMPTS ?= 6

# A route that stops with DRT-1231 starts again with the nets of the pins
# that it names taken up as well. The pins found on the same input are kept
# when make runs the route again. Run final-13's first pass stopped on two
# pins, after 6 and 15 minutes of routing.
define eco_route
	[ $(2).pins -nt $(1) ] || rm -f $(2).pins
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(3) \
	    ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_PINS=$(2).pins && break; \
	  grep -o 'DRT-1231\] Pin [^ ]*' $(ECO_LOGS)/$(3).log | cut -d' ' -f3 >> $(2).pins || exit 1; \
	done
	test -s $(2)
endef

.PHONY: eco eco-pass eco-vt
eco:
	$(MAKE) --no-print-directory eco-pass ECO_VARIANT=$(ECO_FIRST_VARIANT)
	$(MAKE) --no-print-directory eco-pass FLOW_VARIANT=$(ECO_FIRST_VARIANT) ECO_VARIANT=$(ECO_SECOND_VARIANT) \
	  ECO_CLOCK=$(ECO_SECOND_CLOCK)
	$(MAKE) --no-print-directory eco-pass FLOW_VARIANT=$(ECO_SECOND_VARIANT) ECO_VARIANT=$(ECO_THIRD_VARIANT) ECO_CLOCK=0
	$(MAKE) --no-print-directory eco-vt FLOW_VARIANT=$(ECO_THIRD_VARIANT) ECO_VARIANT=$(ECO_VARIANT)

eco-pass: $(ECO_RESULTS)/6_final.gds

eco-vt: $(ECO_RESULTS)/eco_vt.done

# CLOCK ROUND
# The second pass starts with a round of clock edits alone (flow/eco_clock_late.tcl):
# the standard clock step, then each cell on the path of a latest pin sized
# up one at a time and kept only where the tree comes closer to its goals.
# The first pass's clock step on run final-12's route undid its only pass of
# 29 larger cells, since its latest pin came later, and left the core tree at
# 386.9 ps and 91.1 ps of skew. The round's cells and nets are legalized and
# globally routed, and the pass's own repairs and route take them up.
ECO_CLOCK_ROUND ?= $(if $(filter $(ECO_SECOND_VARIANT),$(ECO_VARIANT)),1,0)

# DELAY STAGES
# The third pass starts by taking out delay stages that the latest pins pass
# (flow/eco_balance.tcl), and makes no other clock edit. On run final-13 the
# second pass's route left the south-east quarter, behind the tree stage's
# delay buffer at its head, at 312.4 to 387.7 ps and the rest of the tree at
# 300.4 to 369.0 ps.
ECO_BALANCE_ROUND ?= $(if $(filter $(ECO_THIRD_VARIANT),$(ECO_VARIANT)),1,0)
ECO_SOURCE = $(if $(filter 1,$(ECO_CLOCK_ROUND)),$(ECO_RESULTS)/eco_0_clock.odb,$(if $(filter 1,$(ECO_BALANCE_ROUND)),$(ECO_RESULTS)/eco_0_balance.odb,$(FLOW_RESULTS)/6_final.odb))

$(ECO_RESULTS)/eco_0_balance.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_SPEF) flow/eco_balance.tcl flow/clock_procs.tcl
	@mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco_balance.tcl RUN_LOG_NAME_STEM=eco_0_balance \
	  ECO_INPUT=$< ECO_SPEF=$(abspath $(ECO_SPEF)) ECO_OUTPUT=$@ \
	  ECO_CLOCK_LATE=$(ECO_CLOCK_LATE) ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW)
	test -s $@

$(ECO_RESULTS)/eco_0_clock.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_SPEF) flow/eco_clock_late.tcl flow/eco_clock.tcl flow/clock_procs.tcl
	@mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_late.tcl RUN_LOG_NAME_STEM=eco_0_clock \
	  ECO_INPUT=$< ECO_SPEF=$(abspath $(ECO_SPEF)) ECO_OUTPUT=$@ \
	  ECO_CLOCK_LATE=$(ECO_CLOCK_LATE) ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_PAD_DELAY=$(ECO_CLOCK_PAD_DELAY)
	test -s $@

# SLOW CORNER ROUND
$(ECO_RESULTS)/eco_1_grt.odb: $(ECO_SOURCE) $(ECO_SPEF) flow/eco.tcl flow/eco_clock.tcl flow/clock_procs.tcl \
		flow/eco_parasitics.tcl flow/eco_estimate.tcl flow/spef_merge.py
	@mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_1_repair \
	  ECO_INPUT=$< ECO_SPEF=$(abspath $(ECO_SPEF)) ECO_OUTPUT=$@ \
	  ECO_DESIGN=1 ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CLOCK=$(ECO_CLOCK) ECO_CLOCK_LATE=$(ECO_CLOCK_LATE) ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_PAD_DELAY=$(ECO_CLOCK_PAD_DELAY) ECO_SETUP=$(ECO_SETUP) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) ECO_HOLD_MARGIN=$(ECO_SLOW_HOLD_MARGIN)
	test -s $@

# SECOND SLOW ROUND
# The first round reads no wire on the nets that it adds or changes. On run
# final-10 its electrical repair added 257 buffers, and sign-off read FULL
# setup -39.5 ps through two of them and 341.1 ps of slew on a third, where
# the round had read none over. This round reads placement estimates of every
# net that the first one changed (ECO_ANNOTATE) and repairs slew,
# capacitance, setup and hold at SS again; the clock tree stays as it is.
$(ECO_RESULTS)/eco_1b_grt.odb: $(ECO_RESULTS)/eco_1_grt.odb
	$(ECO_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_1b_repair \
	  ECO_INPUT=$< ECO_SPEF=$(abspath $(ECO_SPEF)) ECO_OUTPUT=$@ \
	  ECO_DESIGN=1 ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CLOCK=0 ECO_SETUP=$(ECO_SETUP) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) ECO_HOLD_MARGIN=$(ECO_SLOW_HOLD_MARGIN) ECO_ANNOTATE=1
	test -s $@

# FAST CORNER ROUND
# The nets that the slow rounds left unrouted read placement estimates here.
$(ECO_RESULTS)/eco_2_grt.odb: $(ECO_RESULTS)/eco_1b_grt.odb
	$(ECO_ORFS) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_2_repair \
	  ECO_INPUT=$< ECO_SPEF=$(abspath $(ECO_SPEF)) ECO_OUTPUT=$@ \
	  ECO_DESIGN=0 ECO_CLOCK=0 ECO_SETUP=0 ECO_HOLD_MARGIN=$(ECO_FAST_HOLD_MARGIN) ECO_ANNOTATE=1
	test -s $@

# TRUNK RULE
# In the second pass the core trunk's rule takes the minimum width on M5 and
# M7 and its nets are routed again with the pass (flow/eco_trunk.tcl).
ECO_ROUTE_SOURCE = $(if $(filter 1,$(ECO_CLOCK_ROUND)),$(ECO_RESULTS)/eco_2t_grt.odb,$(ECO_RESULTS)/eco_2_grt.odb)

$(ECO_RESULTS)/eco_2t_grt.odb: $(ECO_RESULTS)/eco_2_grt.odb flow/eco_trunk.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_trunk.tcl RUN_LOG_NAME_STEM=eco_2t_trunk ECO_INPUT=$< ECO_OUTPUT=$@
	test -s $@

# ROUTE
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_ROUTE_SOURCE) flow/eco_route.tcl
	$(call eco_route,$<,$@,eco_3_route)
	cp $(ECO_RESULTS)/eco_2_grt.sdc $(ECO_RESULTS)/6_1_fill.sdc

# FINAL VIEWS
# The final report extracts the routed database again and writes the DEF,
# netlist and SPEF, and the GDS is merged from that DEF. Sign-off reads the
# synthesized netlist from the same folder, and the floorplan check the
# module paths of the canonical RTLIL (its run on eco-3 stopped without it).
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil $(FLOW_RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(ECO_ORFS) do-6_report do-gds

# THRESHOLD SWAP
# On FLOW_VARIANT's final database and extraction: the swaps at SS, then the
# hold check at FF that puts back any swap under its margin, then the final
# views of ECO_VARIANT.
$(ECO_RESULTS)/eco_vt.done: $(FLOW_RESULTS)/6_final.odb $(ECO_SPEF) flow/eco_vt.tcl
	@mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=eco_4_vt \
	  ECO_INPUT=$< ECO_SPEF=$(abspath $(ECO_SPEF)) ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_VT_SWAPS=$(ECO_VT_SWAPS)
	$(ECO_ORFS) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=eco_4_vt_hold \
	  ECO_INPUT=$(ECO_RESULTS)/6_1_fill.odb ECO_SPEF=$(abspath $(ECO_SPEF)) ECO_VT_CHECK=1 \
	  ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil $(FLOW_RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(ECO_ORFS) do-6_report do-gds
	touch $@
