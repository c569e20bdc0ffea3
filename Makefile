SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/rca.toml

.PHONY: all ci bench signoff-fast early floorplan-check model signoff clean picture

all: ci

include flow/flow.mk
include model/model.mk
include scripts/checks.mk

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# BENCH AND FRONT-END SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-fast:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# PLACED-DESIGN CHECKS
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

floorplan-check: place
	openroad -python -exit scripts/check_floorplan.py $(PLACED_ODB)

# CI ENTRY POINT
ci:
	bash scripts/ci_steps.sh

# FULL SIGN-OFF, OUTSIDE CI
signoff: gds
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/flow build/signoff

# LAYOUT PICTURE
PICTURE_ODB ?= $(PLACED_ODB)
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DEF=build/picture.def openroad -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture.def runs/layout.png
