# ECO ON THE ROUTED DATABASE
# `make eco` runs three passes and a threshold swap. The first pass (eco1)
# repairs the base route's final database with a clock step, two slow corner
# rounds, a fast corner round and one incremental route. The second (eco2)
# starts with a clock round, narrows the core trunk rule on M5 and M7 and
# repairs again. The third (eco3) starts by removing delay stages that the
# latest core pins pass, makes no other clock edit, and repairs again. The
# swap (flow/eco_vt.tcl) then writes the variant eco that sign-off reads.
# A pass times the nets that it adds or reroutes on placement estimates, and
# routed they differ, so each later pass works on the extraction of the
# previous pass's route. Every round loads one corner and the merged flow
# SDC, so no round is mode-specific.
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
# Port paths read up to 13 ps worse in the mode constraints than in the flow
# constraints, so they get a margin of their own.
ECO_PORT_MARGIN ?= 20
ECO_SLOW_HOLD_MARGIN ?= 10
ECO_FAST_HOLD_MARGIN ?= 5
# Port paths are padded with slow buffers, at most this many a port.
ECO_PORT_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_PORT_BUFFERS ?= 12
# What one such buffer costs at SS, and the setup slack at SS that a port
# path keeps. The setup margin covers the port paths' 13 ps with 12 ps to
# spare.
ECO_PORT_BUFFER_SS_DELAY ?= 35
ECO_PORT_SETUP_MARGIN ?= 25
# The hold repair runs in steps of this share of the instances, at most this
# many steps a round.
ECO_HOLD_STEP_PERCENT ?= 0.25
ECO_HOLD_STEPS ?= 30
ECO_SETUP ?= 1
# Slew margin (%) of the slow round's electrical repair. The route after the
# repair takes every scan enable net up again, and routed these nets come out
# up to 30% slower than the repair reads them.
ECO_SLEW_MARGIN ?= 30
# Setup margin of the slow round, above the 13 ps that port paths read
# better in the flow constraints
ECO_SETUP_MARGIN ?= 20
ECO_SETUP_ITERATIONS ?= 2000
# Clock goals in the flow SDC, whose arrivals carry the 5% derate and read
# within 1 ps of the clock check's, so a latest pin of 370 ps keeps 10 ps
# under the 380 ps limit and 70 ps of spread 10 ps under the skew limit.
ECO_CLOCK ?= 1
ECO_CLOCK_LATE ?= 370
ECO_CLOCK_SKEW ?= 70
ECO_CLOCK_SLEW ?= 55
# One delay buffer at SS, input to output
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
# when make runs the route again.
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
# The second pass starts with clock edits alone (flow/eco_clock_late.tcl).
# Its cells and nets are legalized and globally routed, and the pass's own
# repairs and route take them up.
ECO_CLOCK_ROUND ?= $(if $(filter $(ECO_SECOND_VARIANT),$(ECO_VARIANT)),1,0)

# DELAY STAGES
# The third pass starts by taking out delay stages that the latest pins pass
# (flow/eco_balance.tcl), and makes no other clock edit.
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
# The first round reads no wire on the nets that it adds or changes, so this
# round reads placement estimates of them (ECO_ANNOTATE) and repairs slew,
# capacitance, setup and hold at SS again. The clock tree stays as it is.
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
# module paths of the canonical RTLIL.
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
