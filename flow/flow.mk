FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_ARGS ?=

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)
FLOW_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/rca/$(FLOW_VARIANT)
FLOW_LOGS = $(abspath $(FLOW_WORK))/logs/asap7/rca/$(FLOW_VARIANT)
# The script steps edit the database that an ORFS step wrote. They run again
# only after that step has run again, and always from its own output, so that
# a failed edit is never edited twice. An entry SCRIPT:STEP:CORNER passes its
# own step and loads that corner alone.
define flow_edit
	@odb=$(FLOW_RESULTS)/$(1).odb; log=$(FLOW_LOGS)/$(1).log; \
	if [ ! -e $$odb.edited ] || [ $$log -nt $$odb.edited ]; then \
	  if [ ! -e $$odb.orfs ] || [ $$log -nt $$odb.orfs ]; then cp $$odb $$odb.orfs; fi; \
	  cp $$odb.orfs $$odb; \
	  for entry in $(2); do \
	    IFS=: read -r script step corner <<< "$$entry"; \
	    $(ORFS) $${corner:+CORNERS=$$corner} run RUN_SCRIPT=$(CURDIR)/flow/$$script \
	      RUN_LOG_NAME_STEM=$(1)_$${script%.*}$${step:+_$$step}$${corner:+_$$corner} FLOW_ODB=$$odb SCAN_STEP=$${step:-$(3)} || exit 1; \
	  done; \
	  touch $$odb.edited; \
	fi
endef

.PHONY: synth floorplan place ci-place cts route gds
# SCRIPT CONTENT
# ORFS runs a step again when its input database is newer, and the edit steps
# above run again when their ORFS step has run; neither sees a changed script.
# So each stage's own scripts are hashed, and where the hash kept beside the
# stage's first database (STAGE.scripts) differs from theirs, that database
# goes, and the stage and every later one run again. A stage without a kept
# hash (a fresh build folder, or one made before this rule) takes the present
# scripts as its own once it has run. Variables in config.mk are not hashed:
# a stage whose variables change is run again by removing its first database.
define stage_scripts
	@mkdir -p $(FLOW_RESULTS); stamp=$(FLOW_RESULTS)/$(1).scripts; \
	sum=$$(cd $(CURDIR)/flow && sha1sum $(2)) || exit 1; \
	if [ -e $$stamp ] && [ "$$(cat $$stamp)" != "$$sum" ]; then \
	  echo "$(1): its scripts changed, so the stage runs again"; \
	  rm -f $(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(1).odb.edited; \
	fi; \
	echo "$$sum" > $$stamp.next
endef
define stage_done
	@mv $(FLOW_RESULTS)/$(1).scripts.next $(FLOW_RESULTS)/$(1).scripts
endef
SYNTH_SCRIPTS = synth.tcl
FLOORPLAN_SCRIPTS = floorplan.py scan.py pdn.tcl pins/desc_order.txt pins/rec_order.txt
PLACE_SCRIPTS = scan.py clock_roots.py place_repair.tcl place_opt.tcl wire_rc.tcl
CTS_SCRIPTS = pre_cts.tcl clock_trunk.tcl clock_balance.tcl post_cts.tcl scan.py cts_repair.tcl cts_setup.tcl hold_steps.tcl
ROUTE_SCRIPTS = pre_global_route.tcl post_global_route.tcl grt_session.tcl grt_clock.tcl clock_procs.tcl eco_clock.tcl grt_repair.tcl grt_hold.tcl hold_steps.tcl


synth:
	$(call stage_scripts,1_2_yosys,$(SYNTH_SCRIPTS))
	$(ORFS) synth
	$(call stage_done,1_2_yosys)

floorplan: synth
	$(call stage_scripts,2_1_floorplan,$(FLOORPLAN_SCRIPTS))
	$(ORFS) 2_1_floorplan
	$(call flow_edit,2_1_floorplan,floorplan.py scan.py,swap)
	$(ORFS) floorplan
	$(call stage_done,2_1_floorplan)

ci-place: floorplan
	$(call stage_scripts,3_3_place_gp,$(PLACE_SCRIPTS))
	$(ORFS) SKIP_REPORT_METRICS=1 3_3_place_gp
	$(call flow_edit,3_3_place_gp,scan.py clock_roots.py place_repair.tcl,stitch)

# Setup is repaired at SS on the detailed placement (place_opt.tcl), and the
# flow's copy to 3_place.odb is made again from the repaired database.
place: ci-place
	$(ORFS) place
	$(call flow_edit,3_5_place_dp,place_opt.tcl::slow)
	$(ORFS) place
	$(call stage_done,3_3_place_gp)

# The core chains are stitched again in the tree's leaf order, then setup is
# repaired at SS and hold at SS and then FF, each in a session with its own
# corner loaded. Each step starts from the one before. The second setup step
# repairs every failing endpoint with a margin.
cts: place
	$(call stage_scripts,4_1_cts,$(CTS_SCRIPTS))
	$(ORFS) cts
	$(call flow_edit,4_1_cts,scan.py:restitch cts_repair.tcl:setup:slow cts_setup.tcl::slow cts_repair.tcl:hold:slow cts_repair.tcl:hold:fast)
	$(ORFS) cts
	$(call stage_done,4_1_cts)

# On the global route, with the slow corner alone, the core tree is corrected
# on the route's parasitics, then setup is repaired.
route: cts
	$(call stage_scripts,5_1_grt,$(ROUTE_SCRIPTS))
	$(ORFS) grt
	$(call flow_edit,5_1_grt,grt_clock.tcl::slow grt_repair.tcl::slow grt_hold.tcl::fast)
	$(ORFS) route
	$(call stage_done,5_1_grt)

gds: route
	$(ORFS) finish

# Setup timing at the slow corner: the flow SDC on the global placement, and
# the flow SDC and each mode's own on the detailed placement before its setup
# repair (the flow's own 3_5_place_dp.odb, kept as .orfs) and after it.
PLACE_TIMING_RUNS = 3_3_place_gp.odb:global:flow \
	3_5_place_dp.odb.orfs:unrepaired:flow 3_5_place_dp.odb.orfs:unrepaired:full 3_5_place_dp.odb.orfs:unrepaired:half \
	3_place.odb:placed:flow 3_place.odb:placed:full 3_place.odb:placed:half

.PHONY: place-timing
place-timing:
	for entry in $(PLACE_TIMING_RUNS); do \
	  IFS=: read -r odb name sdc <<< "$$entry"; \
	  $(ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl RUN_LOG_NAME_STEM=3_timing_$${name}_$$sdc \
	    FLOW_ODB=$(FLOW_RESULTS)/$$odb \
	    RCA_TIMING_SDC=$$([ $$sdc = flow ] && echo $(FLOW_RESULTS)/2_floorplan.sdc || echo $(CURDIR)/constraints/rca_$$sdc.sdc) \
	    run || exit 1; \
	done

# The flow constraints must be at least as strict as each mode's constraints
# at every endpoint that the mode times. Setup slack at SS on one database
# with placement parasitics, one session a constraint file, compared endpoint
# by endpoint. SDC_COMPARE_TREE=1 times a database after the tree with clocks
# propagated, reading SDC_COMPARE_FIRST (the placement's written SDC) ahead
# of the flow constraints as the tree's repair steps do, and compares hold
# slack as well (make sdc-compare-tree).
SDC_COMPARE_ODB ?= $(FLOW_RESULTS)/3_place.odb
SDC_COMPARE_FLOW ?= constraints/rca_flow.sdc
SDC_COMPARE_TREE ?= 0
SDC_COMPARE_FIRST ?=
SDC_COMPARE_DIR ?= build/sdc-compare
SDC_COMPARE_RUNS = flow:$(SDC_COMPARE_FLOW) full:constraints/rca_full.sdc half:constraints/rca_half.sdc \
	shift:constraints/rca_shift.sdc

.PHONY: sdc-compare
sdc-compare:
	@mkdir -p $(SDC_COMPARE_DIR)
	for entry in $(SDC_COMPARE_RUNS); do \
	  IFS=: read -r name sdc <<< "$$entry"; \
	  first=$$([ $$name = flow ] && echo $(SDC_COMPARE_FIRST)); \
	  $(ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/sdc_slacks.tcl RUN_LOG_NAME_STEM=sdc_compare_$$name \
	    FLOW_ODB=$(abspath $(SDC_COMPARE_ODB)) RCA_TIMING_SDC=$(CURDIR)/$$sdc RCA_TREE_BUILT=$(SDC_COMPARE_TREE) \
	    RCA_FIRST_SDC=$$first RCA_SLACK_TABLE=$(abspath $(SDC_COMPARE_DIR))/$$name.tsv run || exit 1; \
	done
	python3 scripts/sdc_compare.py --flow $(SDC_COMPARE_DIR)/flow.tsv \
	  $(foreach mode,full half shift,$(mode)=$(SDC_COMPARE_DIR)/$(mode).tsv)

.PHONY: sdc-compare-tree
sdc-compare-tree:
	$(MAKE) --no-print-directory sdc-compare SDC_COMPARE_ODB=$(FLOW_RESULTS)/4_cts.odb SDC_COMPARE_TREE=1 \
	  SDC_COMPARE_FIRST=$(abspath $(FLOW_RESULTS))/3_place.sdc SDC_COMPARE_DIR=build/sdc-compare-tree

# Parasitics of one routed run at SS: the placement and global-route estimates
# on its 5_1_grt.odb against the sign-off extraction (GAP_SPEF) on its
# 6_final.odb, per net by routed length and per endpoint, in FULL.
GAP_RESULTS ?= $(FLOW_RESULTS)
GAP_SPEF ?= build/signoff/rca/parasitics/SS.spef
GAP_DIR ?= build/parasitics-gap

.PHONY: parasitics-gap
parasitics-gap:
	@mkdir -p $(GAP_DIR)
	for entry in placement:5_1_grt.odb global_routing:5_1_grt.odb spef:6_final.odb; do \
	  IFS=: read -r source odb <<< "$$entry"; \
	  $(ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/parasitics_gap.tcl RUN_LOG_NAME_STEM=parasitics_gap_$$source \
	    FLOW_ODB=$(abspath $(GAP_RESULTS))/$$odb RCA_GAP_SOURCE=$$source RCA_GAP_SPEF=$(abspath $(GAP_SPEF)) \
	    RCA_GAP_OUT=$(abspath $(GAP_DIR))/$$source RCA_TIMING_SDC=$(CURDIR)/constraints/rca_full.sdc run || exit 1; \
	done
	python3 scripts/net_lengths.py $(GAP_RESULTS)/6_final.def $(GAP_DIR)/lengths.tsv
	python3 scripts/parasitics_gap.py --extracted $(GAP_SPEF) --extracted-table $(GAP_DIR)/spef.nets.tsv \
	  --extracted-endpoints $(GAP_DIR)/spef.endpoints.tsv --lengths $(GAP_DIR)/lengths.tsv \
	  $(foreach source,placement global_routing,$(source)=$(GAP_DIR)/$(source).spef,$(GAP_DIR)/$(source).nets.tsv,$(GAP_DIR)/$(source).endpoints.tsv)

# HAND-OFF VIEWS
# Liberty for each mode and corner in a session of its own, the LEF of the L
# with OVERLAP rectangles, and the GDS, netlist, SPEF for each corner, SDCs
# and pin orders. HANDOFF_RESULTS is the folder of the final database, by
# default the one that the sign-off configuration reads, and
# HANDOFF_PARASITICS the sign-off run's extraction, one SPEF a corner. The
# views are built there without running the flow when that folder is not
# this checkout's own flow variant.
HANDOFF_DIR ?= build/handoff
HANDOFF_RESULTS ?= $(abspath $(or $(shell sed -n 's/^results *= *"\(.*\)"/\1/p' $(SIGNOFF_CONFIG)),$(FLOW_RESULTS)))
HANDOFF_PARASITICS ?= build/signoff/rca/parasitics
ASAP7_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: handoff
handoff: $(if $(filter $(FLOW_RESULTS),$(HANDOFF_RESULTS)),gds)
	@for file in $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.gds \
	  $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_PARASITICS)/FF.spef $(HANDOFF_PARASITICS)/TT.spef; do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)
	for mode in full half shift; do \
	  for corner in slow fast; do \
	    spef=$(abspath $(HANDOFF_PARASITICS))/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	    $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
	      FLOW_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/constraints/rca_$$mode.sdc \
	      HANDOFF_SPEF=$$spef HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) || exit 1; \
	  done; \
	done
	python3 flow/overlap_lef.py --tech $(ASAP7_TECH_LEF) --tech-out $(HANDOFF_DIR)/asap7_tech_overlap.lef \
	  --abstract $(HANDOFF_DIR)/rca.abstract.lef --notch $(HANDOFF_DIR)/rca.notch --out $(HANDOFF_DIR)/rca.lef
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/rca.gds
	for corner in SS FF TT; do cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_DIR)/rca_$$corner.spef; done
	cp flow/pins/desc_order.txt flow/pins/rec_order.txt $(HANDOFF_DIR)/
	@status=0; for mode in full half shift; do for corner in slow fast; do for tree in as_written without; do \
	  log=$(HANDOFF_DIR)/compare_$${mode}_$${corner}_$$tree.log; \
	  COMPARE_DIR=$(abspath $(HANDOFF_DIR)) COMPARE_MODE=$$mode COMPARE_CORNER=$$corner COMPARE_TREE=$$tree \
	    COMPARE_CONSTRAINTS=$(CURDIR)/constraints sta -no_splash -exit scripts/liberty_compare.tcl > $$log 2>&1 || status=1; \
	  grep -E '^CHECK' $$log || { echo "CHECK compare_$${mode}_$${corner}_$$tree 0 1 FAIL"; status=1; }; \
	done; done; done; exit $$status
	ls -l $(HANDOFF_DIR)
