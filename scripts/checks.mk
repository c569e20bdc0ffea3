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
