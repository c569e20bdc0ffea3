# OWN CHECKS
# NETLIST, SCAN_NETLIST or SCAN_ODB, RATE_NETLIST and CTS_ODB choose the inputs. A FAULT
# name plants that fault into a copy under build/checks, to see the check fail.
CHECKS_WORK ?= build/checks
CHECKS_THREADS ?= 3
CHECKS_PYTHON ?= python3
NETLIST ?=
FAULT ?=

.PHONY: xcheck scancheck ratecheck ratecheck-sdf clockcheck checks

checks: xcheck scancheck ratecheck clockcheck

xcheck:
	$(CHECKS_PYTHON) scripts/reset_xsim.py --jobs $(CHECKS_THREADS) --work $(CHECKS_WORK)/xsim \
	  $(if $(NETLIST),--netlist $(NETLIST)) $(if $(FAULT),--fault $(FAULT))

scancheck:
	$(CHECKS_PYTHON) scripts/scan_shift.py --work $(CHECKS_WORK)/scan \
	  $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) $(if $(SCAN_ODB),--odb $(SCAN_ODB)) $(if $(FAULT),--fault $(FAULT))

# The zero-delay run takes the synthesized netlist now and the routed one later
# (RATE_NETLIST). The delayed run needs RATE_SDF, written by OpenSTA from the
# routed database with its parasitics.
ratecheck:
	$(CHECKS_PYTHON) scripts/rate_switch.py --work $(CHECKS_WORK)/rate \
	  $(if $(RATE_NETLIST),--netlist $(RATE_NETLIST)) $(if $(FAULT),--fault $(FAULT))

ratecheck-sdf:
	$(CHECKS_PYTHON) scripts/rate_switch.py --work $(CHECKS_WORK)/rate --sdf $(RATE_SDF) \
	  $(if $(RATE_NETLIST),--netlist $(RATE_NETLIST)) $(if $(FAULT),--fault $(FAULT))

CTS_ODB ?= build/flow/results/asap7/rca/base/4_cts.odb
CLOCK_CONSTRAINTS ?= constraints
CTS_SPEF ?=

clockcheck:
	@mkdir -p $(CHECKS_WORK)/clock
	@status=0; for mode in full half; do \
	  CLOCK_MODE=$$mode CLOCK_ODB=$(abspath $(CTS_ODB)) CLOCK_SDC=$(abspath $(CLOCK_CONSTRAINTS))/rca_$$mode.sdc \
	    CLOCK_SPEF=$(CTS_SPEF) openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/clock_tree.tcl \
	    > $(CHECKS_WORK)/clock/$$mode.log 2>&1 || status=1; \
	  grep -E '^(CHECK|clock:)' $(CHECKS_WORK)/clock/$$mode.log || { echo "CHECK clock_$$mode 0 1 FAIL"; status=1; }; \
	done; exit $$status
