# OWN CHECKS
# NETLIST, SCAN_NETLIST, RATE_NETLIST and CTS_ODB choose the inputs. A FAULT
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
