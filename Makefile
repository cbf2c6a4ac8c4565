SHELL := bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# FLOW
FLOW_WORK ?= build/flow
FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/consett_sync/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/consett_sync/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/consett_sync/base
FLOW_VIEWS = $(FLOW_WORK)/views
CONSTRAINTS ?= $(CURDIR)/constraints
SDC_FILE ?= $(CONSTRAINTS)/consett_sync_flow.sdc
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_WORK))
NUM_CORES ?= 8
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place place-picture cts route final final-picture views flow-ci \
	check-floorplan-case clean-flow

synth:
	$(ORFS) synth
	DESIGN_DB=$(FLOW_RESULTS)/1_synth.odb $(OPENROAD) scripts/count_cells.tcl \
		| tee $(FLOW_REPORTS)/cells_synth.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	DESIGN_DB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD) scripts/count_cells.tcl \
		| tee $(FLOW_REPORTS)/cells_place.txt
	DESIGN_DB=$(FLOW_RESULTS)/3_place.odb SDC_MODE=func $(OPENROAD) scripts/report_timing.tcl \
		> $(FLOW_REPORTS)/timing_place_func.txt
	head -4 $(FLOW_REPORTS)/timing_place_func.txt

TECH_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

place-picture: place
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_RESULTS)/3_place.def' \
		> $(FLOW_WORK)/write_def.tcl
	$(OPENROAD) $(FLOW_WORK)/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd design=$(FLOW_RESULTS)/3_place.def \
		-rd picture=$(FLOW_REPORTS)/place.png -rd lefs="$(TECH_LEFS)"

# CLOCK TREE, ROUTING AND HAND-OFF
cts:
	$(ORFS) cts
	for corner in slow fast; do \
		DESIGN_DB=$(FLOW_RESULTS)/4_cts.odb CORNER=$$corner SDC_FILE=$(SDC_FILE) \
			$(OPENROAD) scripts/clock_report.tcl | grep "^$$corner "; \
	done | tee $(FLOW_REPORTS)/clock_tree.txt

route:
	$(ORFS) route
	grep -h "Total overflow\|Final number of vias\|Total wirelength" $(FLOW_LOGS)/5_1_grt.log
	grep -h "Number of violations\|Total wire length" $(FLOW_LOGS)/5_2_route.log | tail -2

final:
	$(ORFS) finish
	for corner in slow fast; do \
		DESIGN_DB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef CORNER=$$corner \
			SDC_FILE=$(SDC_FILE) $(OPENROAD) scripts/clock_report.tcl | grep "^$$corner "; \
	done | tee $(FLOW_REPORTS)/clock_tree_final.txt

final-picture:
	klayout -zz -r scripts/layout_picture.py -rd design=$(FLOW_RESULTS)/6_final.def \
		-rd picture=$(FLOW_REPORTS)/final.png -rd lefs="$(TECH_LEFS)"

# Each Liberty view comes from a session with its corner alone, since with both loaded the
# fast view takes the slow clock-to-output
views:
	mkdir -p $(FLOW_VIEWS)
	for corner in slow fast; do \
		DESIGN_DB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef CORNER=$$corner \
			SDC_FILE=$(CONSTRAINTS)/consett_sync_func.sdc VIEWS=$(FLOW_VIEWS) \
			$(OPENROAD) scripts/write_views.tcl > $(FLOW_LOGS)/views_$$corner.log; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/consett_sync.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_VIEWS)/consett_sync.v
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/consett_sync.spef
	ls -l $(FLOW_VIEWS)

# Placed design held to its constraints, floorplan and logs
flow-ci: place
	for mode in func shift; do \
		DESIGN_DB=$(FLOW_RESULTS)/3_place.odb SDC_MODE=$$mode \
			$(OPENROAD) scripts/check_constraints.tcl | tee $(FLOW_LOGS)/check_constraints_$$mode.log; \
	done
	tclsh scripts/check_flow_log.tcl $(FLOW_LOGS)/*.log
	DESIGN_DB=$(FLOW_RESULTS)/3_place.odb FLOW_SETTINGS=flow/config.mk \
		$(OPENROAD) scripts/check_floorplan.tcl | tee $(FLOW_LOGS)/check_floorplan.log
	$(MAKE) --no-print-directory check-floorplan-case

# The floorplan check must refuse a layout with a pin on the wrong edge
check-floorplan-case:
	! DESIGN_DB=tests/cases/irq_on_west_edge.def FLOW_SETTINGS=flow/config.mk \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_WORK)/check_floorplan_case.log 2>&1
	grep -q "FAIL pin irq is on the west edge, not the east" $(FLOW_WORK)/check_floorplan_case.log

clean-flow:
	rm -rf $(FLOW_WORK)

# FUNCTION AND MODEL
SIGNOFF = signoff run signoff/consett_sync.toml
PLACED_DB = $(FLOW_RESULTS)/3_place.odb

# SIGN-OFF
# Every stage to GDS and the views, every signoff check, then the project's own checks. The
# own checks run whatever the verdict, and the target fails if either part does.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final views
	mkdir -p build/signoff
	rm -f build/signoff/full.failed
	$(SIGNOFF) > build/signoff/full.log 2>&1 || touch build/signoff/full.failed
	tail -1 build/signoff/full.log
	$(MAKE) --no-print-directory own-checks
	! test -e build/signoff/full.failed

.PHONY: cases model-check bench mutants ci

cases:
	python3 model/gen_cases.py

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# CONTINUOUS INTEGRATION
ci: model-check
	$(SIGNOFF) --only lock,design,bench,mutants --out build/ci/function
	$(MAKE) --no-print-directory flow-ci
	$(SIGNOFF) --early $(PLACED_DB) --out build/ci/early
	@echo "ci: 5 passed, 0 failed"
