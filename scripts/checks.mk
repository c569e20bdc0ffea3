# OWN CHECKS
# NETLIST, SCAN_NETLIST or SCAN_ODB, RATE_NETLIST or RATE_ODB, and CTS_ODB choose
# the inputs. A FAULT name plants that fault, or shortens a reset, to see the
# check fail.
CHECKS_WORK ?= build/checks
CHECKS_THREADS ?= 3
CHECKS_PYTHON ?= python3
NETLIST ?=
FAULT ?=

.PHONY: xcheck scancheck ratecheck ratecheck-sdf clockcheck checks checks-routed

checks: xcheck scancheck ratecheck clockcheck

xcheck:
	$(CHECKS_PYTHON) scripts/reset_xsim.py --jobs $(CHECKS_THREADS) --work $(CHECKS_WORK)/xsim \
	  $(if $(NETLIST),--netlist $(NETLIST)) $(if $(FAULT),--fault $(FAULT))

scancheck:
	$(CHECKS_PYTHON) scripts/scan_shift.py --work $(CHECKS_WORK)/scan \
	  $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) $(if $(SCAN_ODB),--odb $(SCAN_ODB)) $(if $(FAULT),--fault $(FAULT))

# RATE CHANGE
# The zero-delay run takes RATE_NETLIST, or the netlist written from RATE_ODB.
# The delayed run writes the netlist and its SDF at RATE_CORNER from RATE_ODB,
# with the parasitics of RATE_SPEF (routed) or else estimated from the
# placement. RATE_SCALE stretches every clock for a netlist that misses setup,
# and RATE_PULSE_ONLY=1 switches with the link idle and sends no descriptors.
RATE_NETLIST ?=
RATE_ODB ?=
RATE_SPEF ?=
RATE_CORNER ?= SS
RATE_SCALE ?= 1.0
RATE_PULSE_ONLY ?=
RATE_ROUND_TRIPS ?= 20
RATE_BURST ?= 1000
RATE_ARGS = --work $(CHECKS_WORK)/rate --round-trips $(RATE_ROUND_TRIPS) --burst $(RATE_BURST) \
	$(if $(RATE_ODB),--odb $(RATE_ODB),$(if $(RATE_NETLIST),--netlist $(RATE_NETLIST))) \
	$(if $(RATE_SPEF),--spef $(RATE_SPEF)) $(if $(FAULT),--fault $(FAULT))

ratecheck:
	$(CHECKS_PYTHON) scripts/rate_switch.py $(RATE_ARGS)

ratecheck-sdf:
	@test -n "$(RATE_ODB)" || { echo "CHECK rate_sdf 0 1 FAIL"; echo "rate: the delayed run needs RATE_ODB="; exit 1; }
	$(CHECKS_PYTHON) scripts/rate_switch.py $(RATE_ARGS) --sdf written --corner $(RATE_CORNER) \
	  --period-scale $(RATE_SCALE) $(if $(RATE_PULSE_ONLY),--pulse-only)

# PULSE WIDTHS
# Static timing of the high and low phases at the core root, from each
# source's edges through the rise and fall arcs of the mux path, in FULL and
# HALF at SS and FF, one session each. PULSE_WHATIF=1 adds a table of the
# path's buffer, gate and root masters.
PULSE_ODB ?= $(ROUTED_ODB)
PULSE_SPEF ?= $(ROUTED_SPEF)
PULSE_WHATIF ?=

.PHONY: pulsecheck
pulsecheck:
	@mkdir -p $(CHECKS_WORK)/pulse
	@status=0; for mode in full half; do for corner in SS FF; do \
	  log=$(CHECKS_WORK)/pulse/$${mode}_$$corner.log; \
	  PULSE_MODE=$$mode PULSE_CORNER=$$corner PULSE_ODB=$(abspath $(PULSE_ODB)) PULSE_SPEF=$(abspath $(PULSE_SPEF)) \
	    PULSE_SDC=$(abspath constraints)/rca_$$mode.sdc PULSE_OUT=$(abspath $(CHECKS_WORK))/pulse/$${mode}_$$corner \
	    PULSE_WHATIF=$(PULSE_WHATIF) \
	    openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/pulse_width.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(CHECK|pulse:)' $$log; \
	  grep -q "^CHECK pulse_$${mode}_$${corner}_ps " $$log || { echo "CHECK pulse_$${mode}_$$corner 0 1 FAIL"; status=1; }; \
	done; done; exit $$status

# SUPPLY GRID PITCH
# OpenROAD's static drop on a placed database with the grid rebuilt at each
# M8 and M9 pitch of IR_PITCHES, the rest of flow/pdn.tcl unchanged. Cell
# power comes from default activities, so the figures compare grids; the
# sign-off drop is the sign-off run's.
IR_ODB ?= $(PLACED_ODB)
IR_PITCHES ?= 21.6 10.8

.PHONY: irgrid
irgrid:
	@mkdir -p $(CHECKS_WORK)/ir
	@for pitch in $(IR_PITCHES); do \
	  out=$(abspath $(CHECKS_WORK))/ir/pitch_$$pitch; \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/scripts/ir_grid.tcl RUN_LOG_NAME_STEM=ir_grid_$$pitch \
	    FLOW_ODB=$(abspath $(IR_ODB)) IR_PITCH=$$pitch IR_OUT=$$out > $(CHECKS_WORK)/ir/pitch_$$pitch.log 2>&1 || exit 1; \
	  python3 scripts/ir_grid_worst.py $$out || exit 1; \
	done

# CLOCK TREE
CTS_ODB ?= build/flow/results/asap7/rca/base/4_cts.odb
CLOCK_CONSTRAINTS ?= constraints
CTS_SPEF ?=

clockcheck:
	@mkdir -p $(CHECKS_WORK)/clock
	@status=0; for mode in full half; do \
	  log=$(CHECKS_WORK)/clock/$${mode}$(if $(FAULT),_$(FAULT)).log; \
	  CLOCK_MODE=$$mode CLOCK_ODB=$(abspath $(CTS_ODB)) CLOCK_SDC=$(abspath $(CLOCK_CONSTRAINTS))/rca_$$mode.sdc \
	    CLOCK_SPEF=$(CTS_SPEF) CLOCK_FAULT=$(FAULT) \
	    openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(CHECK|clock:)' $$log || { echo "CHECK clock_$$mode 0 1 FAIL"; status=1; }; \
	done; exit $$status

# ROUTED DATABASE
# Every own check on the final database, each run whatever the others gave.
# The four rate-change runs take up to 1.5 hours each and run side by side,
# each with its own log under CHECKS_WORK/routed, beside the other checks.
# The database is the one the hand-off takes, by default the sign-off
# configuration's results folder.
ROUTED_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
ROUTED_SPEF ?= $(HANDOFF_RESULTS)/6_final.spef
# The delayed run at SS compares records with every clock stretched by this
# factor, so that a database that misses FULL setup at SS can still be checked
# for state. Its pulses are measured at the real clocks in the run with the
# link idle.
ROUTED_RATE_SCALE ?= 1.25
# The zero-delay run sends the 1,000-descriptor bursts of the rate-change
# requirement. The delayed runs with traffic send 200, because with 1,000 a
# delayed run does not end within two hours.
ROUTED_SDF_BURST ?= 200

checks-routed:
	@mkdir -p $(CHECKS_WORK)/routed; status=0; runs=""; \
	for run in "zero" "sdf_FF RATE_SPEF=$(ROUTED_SPEF) RATE_CORNER=FF RATE_BURST=$(ROUTED_SDF_BURST)" \
	    "sdf_SS_pulses RATE_SPEF=$(ROUTED_SPEF) RATE_PULSE_ONLY=1" \
	    "sdf_SS_relaxed RATE_SPEF=$(ROUTED_SPEF) RATE_SCALE=$(ROUTED_RATE_SCALE) RATE_BURST=$(ROUTED_SDF_BURST)"; do \
	  set -- $$run; name=$$1; shift; \
	  target=$$([ $$name = zero ] && echo ratecheck || echo ratecheck-sdf); \
	  $(MAKE) --no-print-directory $$target RATE_ODB=$(ROUTED_ODB) "$$@" > $(CHECKS_WORK)/routed/$$name.log 2>&1 & \
	  runs="$$runs $$name:$$!"; \
	done; \
	$(MAKE) --no-print-directory xcheck NETLIST=$(ROUTED_ODB) || status=1; \
	$(MAKE) --no-print-directory scancheck SCAN_ODB=$(ROUTED_ODB) || status=1; \
	$(MAKE) --no-print-directory pulsecheck PULSE_ODB=$(ROUTED_ODB) PULSE_SPEF=$(ROUTED_SPEF) || status=1; \
	$(MAKE) --no-print-directory clockcheck CTS_ODB=$(ROUTED_ODB) CTS_SPEF=$(ROUTED_SPEF) || status=1; \
	for entry in $$runs; do \
	  name=$${entry%%:*}; \
	  if wait $${entry##*:}; then grep -E '^(CHECK|rate:)' $(CHECKS_WORK)/routed/$$name.log; \
	  else status=1; echo "rate: $$name failed, last lines of its log:"; tail -n 20 $(CHECKS_WORK)/routed/$$name.log; fi; \
	done; \
	exit $$status

# INTEGRATION CHECK
# The hand-off LEF of the L in a top of its own, with a clock generator
# stand-in in the notch, check_placement and a routed net to pll_a.
# FAULT=overlap moves the stand-in onto the west leg, FAULT=square drops the
# OVERLAP rectangles from a copy of the view. Both must fail.
INTEGRATION_TECH_LEF ?= $(HANDOFF_DIR)/asap7_tech_overlap.lef
INTEGRATION_BLOCK_LEF ?= $(HANDOFF_DIR)/rca.lef
INTEGRATION_THREADS ?= 2

.PHONY: integration-check

integration-check:
	@mkdir -p $(CHECKS_WORK)/integration/$(or $(FAULT),good)
	@log=$(CHECKS_WORK)/integration/$(or $(FAULT),good)/integration.log; \
	INTEGRATION_TECH_LEF=$(abspath $(INTEGRATION_TECH_LEF)) INTEGRATION_BLOCK_LEF=$(abspath $(INTEGRATION_BLOCK_LEF)) \
	  INTEGRATION_WORK=$(abspath $(CHECKS_WORK))/integration/$(or $(FAULT),good) INTEGRATION_FAULT=$(FAULT) \
	  openroad -exit -no_init -no_splash -threads $(INTEGRATION_THREADS) scripts/integration_check.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(CHECK|integration:)' $$log; \
	grep -q '^CHECK integration ' $$log || { echo "CHECK integration 0 1 FAIL"; status=1; }; \
	exit $$status
