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
	klayout -zz -r scripts/layout_picture.py -rd design=$(FLOW_FINAL)/6_final.def \
		-rd picture=$(FLOW_REPORTS)/final.png -rd lefs="$(TECH_LEFS)"

# ECO
# Repair on the routed database from its parasitics extracted at each corner, in up to two rounds,
# each judged on a fresh extraction, and the last round's result extracted and judged again. If
# that misses, one last round estimates the repaired nets from placement (ECO_LAST) and is judged
# the same way. Then the flow's final report and GDS, as the variant eco. The target fails when
# the final database misses setup, hold or the electrical limits. It is redone only when the
# routed database or the ECO's scripts change in content.
FLOW_ECO = $(FLOW_WORK)/results/ihp-sg13g2/consett_sync/eco
FLOW_FINAL = $(FLOW_ECO)
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_ROUNDS = 2

.PHONY: eco
eco:
	mkdir -p $(FLOW_ECO)
	sha1sum $(FLOW_RESULTS)/6_final.odb flow/eco_extract.tcl flow/eco.tcl | cut -d' ' -f1 \
		> $(FLOW_ECO)/source.new
	if cmp -s $(FLOW_ECO)/source.new $(FLOW_ECO)/source.sha1 && test -e $(FLOW_ECO)/6_final.gds; then \
		echo "eco: routed database and ECO scripts unchanged, ECO kept"; \
	else \
		rm -f $(FLOW_ECO)/source.sha1 $(FLOW_ECO)/6_*; \
		cp $(FLOW_RESULTS)/6_final.odb $(FLOW_ECO)/6_0_routed.odb; \
		cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_ECO)/6_0_routed.sdc; \
		input=6_0_routed; \
		for round in $$(seq $(ECO_ROUNDS)); do \
			ECO_INPUT=$$input $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
				RUN_LOG_NAME_STEM=6_0_extract_$$round; \
			cat $(FLOW_ECO)/$${input}_timing.txt; \
			if grep -q " met$$" $(FLOW_ECO)/$${input}_timing.txt; then break; fi; \
			ECO_INPUT=$$input ECO_OUTPUT=6_0_eco_$$round $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
				RUN_LOG_NAME_STEM=6_0_eco_$$round; \
			input=6_0_eco_$$round; \
		done; \
		if ! test -e $(FLOW_ECO)/$${input}_timing.txt; then \
			ECO_INPUT=$$input $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
				RUN_LOG_NAME_STEM=6_0_extract_last; \
			cat $(FLOW_ECO)/$${input}_timing.txt; \
		fi; \
		if ! grep -q " met$$" $(FLOW_ECO)/$${input}_timing.txt; then \
			ECO_LAST=1 ECO_INPUT=$$input ECO_OUTPUT=6_0_eco_last $(ECO_ORFS) run \
				RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_last; \
			input=6_0_eco_last; \
			ECO_INPUT=$$input $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
				RUN_LOG_NAME_STEM=6_0_extract_eco_last; \
			cat $(FLOW_ECO)/$${input}_timing.txt; \
		fi; \
		cp $(FLOW_ECO)/$$input.odb $(FLOW_ECO)/6_1_fill.odb; \
		cp $(FLOW_ECO)/6_0_routed.sdc $(FLOW_ECO)/6_1_fill.sdc; \
		$(ECO_ORFS) do-6_report do-gds; \
		cp $(FLOW_ECO)/$${input}_timing.txt $(FLOW_ECO)/6_final_timing.txt; \
		if ! grep -q " met$$" $(FLOW_ECO)/6_final_timing.txt; then \
			echo "eco: the final database misses setup, hold or the electrical limits"; \
			exit 1; \
		fi; \
		mv $(FLOW_ECO)/source.new $(FLOW_ECO)/source.sha1; \
	fi
	cat $(FLOW_ECO)/6_final_timing.txt

# Each Liberty view comes from a session with its corner alone, since with both loaded the
# fast view takes the slow clock-to-output. Each corner's parasitics are the final extraction
# with sign-off's capacitance factor for that corner in the SPEF's unit line.
# The flow writes the time into the GDS, so the view has those dates cleared, and a rebuild of
# the same layout is the same file. The netlist and GDS stay out of the repository, and the
# committed checksums hold them.
VIEWS_CHECK = $(FLOW_WORK)/views_check
VIEWS_DB = DESIGN_DB=$(FLOW_FINAL)/6_final.odb VIEWS=$(FLOW_VIEWS)
VIEWS_PLAIN = consett_sync.lef consett_sync_slow.lib consett_sync_fast.lib consett_sync_func.sdc \
	consett_sync_shift.sdc consett_sync.v consett_sync.gds

views:
	rm -rf $(FLOW_VIEWS) $(VIEWS_CHECK)
	mkdir -p $(FLOW_VIEWS) $(VIEWS_CHECK)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(FLOW_FINAL)/6_final.spef > $(FLOW_VIEWS)/consett_sync_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(FLOW_FINAL)/6_final.spef > $(FLOW_VIEWS)/consett_sync_fast.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(FLOW_VIEWS)/consett_sync_slow.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(FLOW_VIEWS)/consett_sync_fast.spef
	for corner in slow fast; do \
		$(VIEWS_DB) SPEF=$(FLOW_VIEWS)/consett_sync_$$corner.spef CORNER=$$corner MODE=func \
			SDC_FILE=$(CONSTRAINTS)/consett_sync_func.sdc $(OPENROAD) scripts/write_views.tcl \
			> $(FLOW_LOGS)/views_$$corner.log; \
	done
	$(VIEWS_DB) SPEF=$(FLOW_VIEWS)/consett_sync_slow.spef CORNER=slow MODE=shift \
		SDC_FILE=$(CONSTRAINTS)/consett_sync_shift.sdc $(OPENROAD) scripts/write_views.tcl \
		> $(FLOW_LOGS)/views_shift.log
	{ echo "// Generated by make views (Makefile), the final netlist of make eco"; \
		cat $(FLOW_FINAL)/6_final.v; } > $(FLOW_VIEWS)/consett_sync.v
	python3 scripts/clear_gds_dates.py $(FLOW_FINAL)/6_final.gds $(FLOW_VIEWS)/consett_sync.gds
	cd $(FLOW_VIEWS) && { \
		echo "# Generated by make views (Makefile), SHA-256 of each view"; \
		echo "# consett_sync.gds is the GDS of make eco with its dates cleared by scripts/clear_gds_dates.py"; \
		sha256sum $(VIEWS_PLAIN); } > SHA256SUMS
	ls -l $(FLOW_VIEWS)

# Committing the views is a copy of what make views wrote, which sign-off's rebuilt check holds
# them to, with the netlist and GDS held by their checksums alone
VIEWS_COMMITTED = consett_sync.lef consett_sync_slow.lib consett_sync_fast.lib consett_sync_func.sdc \
	consett_sync_shift.sdc SHA256SUMS

.PHONY: views-commit
views-commit:
	rm -rf views
	mkdir -p views
	cp $(addprefix $(FLOW_VIEWS)/,$(VIEWS_COMMITTED)) views/
	ls -l views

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
# Every stage to GDS, the routed ECO and the views, every signoff check, then the project's own
# checks and their bad inputs. The own checks run whatever the verdict, and the target fails if
# any part does.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, the figures that later runs are held to
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final eco views
	mkdir -p build/signoff
	rm -f build/signoff/full.failed
	$(SIGNOFF) $(SIGNOFF_FLAGS) > build/signoff/full.log 2>&1 || touch build/signoff/full.failed
	tail -1 build/signoff/full.log
	$(MAKE) --no-print-directory own-checks || touch build/signoff/full.failed
	$(MAKE) --no-print-directory own-checks-bad || touch build/signoff/full.failed
	! test -e build/signoff/full.failed

# OWN CHECKS
# The project's own checks on the routed database, each with its report in OWN_REPORTS. A check
# that fails or cannot run does not stop the others, and the target fails at the end naming it.
OWN_REPORTS = $(FLOW_REPORTS)/own
OWN_WORK = $(FLOW_WORK)/own
ROUTED_DB = DESIGN_DB=$(FLOW_FINAL)/6_final.odb SPEF=$(FLOW_FINAL)/6_final.spef
FLOORPLAN_CHECK = FLOW_SETTINGS=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl
CLOCK_TREE = $(ROUTED_DB) $(OPENROAD) scripts/report_clock_tree.tcl
CLOCK_SLEW = $(ROUTED_DB) $(OPENROAD) scripts/report_clock_slew.tcl
# Sign-off's exported layout and its parasitics of the slow corner, as its slack check reads them
SIGNOFF_SLOW = DESIGN_DB=build/signoff/consett_sync/layout/final.odb \
	SPEF=build/signoff/consett_sync/parasitics/slow_1p08V_125C.spef

# $(call own_check,NAME,COMMAND,SUMMARY) passes on a zero status with no FAIL line, and prints
# the report's lines that match SUMMARY
define own_check
if ( $(2) ) > $(OWN_REPORTS)/$(1).txt 2>&1 && ! grep -q '^FAIL' $(OWN_REPORTS)/$(1).txt; then \
	printf '%-22s pass  %s\n' $(1) $(OWN_REPORTS)/$(1).txt; \
else \
	printf '%-22s FAIL  %s\n' $(1) $(OWN_REPORTS)/$(1).txt; \
	echo $(1) >> $(OWN_REPORTS)/failed.txt; \
fi; \
grep -E '$(or $(strip $(3)),^(PASS|FAIL))' $(OWN_REPORTS)/$(1).txt | head -12 | sed 's/^/    /' || true
endef

.PHONY: own-checks own-checks-bad
own-checks:
	rm -rf $(OWN_REPORTS) $(OWN_WORK)
	mkdir -p $(OWN_REPORTS) $(OWN_WORK)

# Scan shift and four-state reset on the final netlist
	@$(call own_check,scan_shift,WORK=$(OWN_WORK)/scan_shift \
		scripts/sim_scan_shift.sh $(FLOW_FINAL)/6_final.v $(FLOW_REPORTS)/scan_chains.txt)
	@$(call own_check,four_state,WORK=$(OWN_WORK)/four_state \
		scripts/sim_four_state.sh netlist $(FLOW_FINAL)/6_final.v)

# presetn alone around the edge that takes an APB write, on the bridge's netlist with D path delays
	@$(call own_check,apb_reset_race,WORK=$(OWN_WORK)/apb_reset_race scripts/check_apb_reset_race.sh)

# rst_n alone across a reference write and a register read, on the netlist of the resets, bridge,
# registers and reference store with flop, clock gate and memory windows
	@$(call own_check,core_reset_race,WORK=$(OWN_WORK)/core_reset_race scripts/check_core_reset_race.sh)

# Utilization, skew, insertion delay and memory clock offset
	@$(call own_check,floorplan,DESIGN_DB=$(FLOW_RESULTS)/3_place.odb $(FLOORPLAN_CHECK),utilization|^FAIL|CHECK)
# The routed utilization is a figure with no target. The floorplan check's verdict on the routed
# database is not used, because it counts the tree buffers as starting cells.
	@$(call own_check,utilization_final,DESIGN_DB=$(FLOW_FINAL)/6_final.odb $(FLOORPLAN_CHECK) \
		> $(OWN_WORK)/floorplan_final.txt 2>&1; grep '^NOTE placed utilization' $(OWN_WORK)/floorplan_final.txt,NOTE)
	@$(call own_check,clock_tree_slow,CORNER=slow $(CLOCK_TREE),^utilization|^slow|^(PASS|FAIL))
	@$(call own_check,clock_tree_fast,CORNER=fast $(CLOCK_TREE),^fast|^(PASS|FAIL))

# Routed stage slack, cloned registers and combiner latency
	@$(call own_check,stage_slack,$(SIGNOFF_SLOW) $(OPENROAD) scripts/report_stage_slack.tcl,^(NOTE|PASS|FAIL))
	@$(call own_check,cloned_registers,CLONED_REGISTERS=$(FLOW_REPORTS)/cloned_registers.txt $(SIGNOFF_SLOW) \
		$(OPENROAD) scripts/report_cloned_registers.tcl,registers cloned|^(PASS|FAIL))
	@$(call own_check,combiner_latency,WORK=$(OWN_WORK)/combiner_latency scripts/check_combiner_latency.sh)

# One-LSB errors of the twiddle table: the bench's frequency run passes on the RTL and fails with
# D[78] one lower and with C[209] one higher
	@$(call own_check,twiddle_faults,WORK=$(OWN_WORK)/twiddle_faults scripts/check_twiddle_faults.sh,^(control|caught|missed|PASS|FAIL))

# Power by kind, unit and clock tree level from sign-off's power table, held to its total
	@$(call own_check,power_breakdown,WORK=$(OWN_WORK)/power_breakdown python3 scripts/report_power.py)

# Registers of the RTL that have no flop of their own in the synthesized netlist (merged, constant
# or unread): each proved equal to its partner, constant or unread on the RTL, and found so in the
# synthesized netlist
	@$(call own_check,register_merges,WORK=$(OWN_WORK)/register_merges NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
		scripts/check_register_merges.sh)

# Register copies made at placement: each the same flop on the same data, reset, scan enable and
# clock sources as its original in the final layout. Stands in for the random runs of sign-off's
# register comparison, which start each copy apart from its original
	@$(call own_check,clone_copies,DESIGN_DB=$(FLOW_FINAL)/6_final.odb $(OPENROAD) scripts/check_clone_copies.tcl)

# Paths from the core's clear through the flops' clear arcs, which sign-off does not time: with
# core_live low none reaches a memory enable, a bridge register without reset or a core output
	@$(call own_check,reset_clear_paths,DESIGN_DB=$(FLOW_FINAL)/6_final.odb $(OPENROAD) \
		scripts/check_reset_clear_paths.tcl,^NOTE with core_live|^(PASS|FAIL))

# The stage C3 change after freeze against the first freeze's combiner and peak tracker
	@$(call own_check,peak_equivalence,WORK=$(OWN_WORK)/peak_equivalence scripts/check_peak_equivalence.sh)

# The capture unit's 12-bit last sample against the first freeze's 13-bit one
	@$(call own_check,capture_equivalence,WORK=$(OWN_WORK)/capture_equivalence scripts/check_capture_equivalence.sh)

# The BIST and correction unit clock gates against the units before them
	@$(call own_check,unit_gate_equivalence,WORK=$(OWN_WORK)/unit_gate_equivalence scripts/check_unit_gate_equivalence.sh)

# Hand-off views read back: the abstract with the kit's technology LEF, and each timing model
# around the block, held to the block's own port timing at its corner
	@mkdir -p $(VIEWS_CHECK)
	@$(call own_check,views_abstract,CHECK=abstract VIEWS=$(FLOW_VIEWS) WORK=$(VIEWS_CHECK) \
		$(OPENROAD) scripts/check_views.tcl)
	@$(call own_check,views_model_slow,$(VIEWS_DB) SPEF=$(FLOW_VIEWS)/consett_sync_slow.spef CORNER=slow \
		CHECK=block WORK=$(VIEWS_CHECK) $(OPENROAD) scripts/check_views.tcl > $(VIEWS_CHECK)/block_slow.log \
		&& CHECK=model CORNER=slow LIBERTY=$(FLOW_VIEWS)/consett_sync_slow.lib VIEWS=$(FLOW_VIEWS) \
		WORK=$(VIEWS_CHECK) $(OPENROAD) scripts/check_views.tcl)
	@$(call own_check,views_model_fast,$(VIEWS_DB) SPEF=$(FLOW_VIEWS)/consett_sync_fast.spef CORNER=fast \
		CHECK=block WORK=$(VIEWS_CHECK) $(OPENROAD) scripts/check_views.tcl > $(VIEWS_CHECK)/block_fast.log \
		&& CHECK=model CORNER=fast LIBERTY=$(FLOW_VIEWS)/consett_sync_fast.lib VIEWS=$(FLOW_VIEWS) \
		WORK=$(VIEWS_CHECK) $(OPENROAD) scripts/check_views.tcl)

# TopMetal2
	@$(call own_check,topmetal2,python3 scripts/check_topmetal2.py $(FLOW_FINAL)/6_final.gds,^TM2|^(PASS|FAIL))

# Clock slew at each corner and mode
	@$(call own_check,clock_slew_slow_func,CORNER=slow MODE=func $(CLOCK_SLEW),held to|^(PASS|FAIL))
	@$(call own_check,clock_slew_slow_shift,CORNER=slow MODE=shift $(CLOCK_SLEW),held to|^(PASS|FAIL))
	@$(call own_check,clock_slew_fast_func,CORNER=fast MODE=func $(CLOCK_SLEW),held to|^(PASS|FAIL))
	@$(call own_check,clock_slew_fast_shift,CORNER=fast MODE=shift $(CLOCK_SLEW),held to|^(PASS|FAIL))

# Verdict
	@if test -s $(OWN_REPORTS)/failed.txt; then \
		echo "own-checks: $$(wc -l < $(OWN_REPORTS)/failed.txt) failed: $$(tr '\n' ' ' < $(OWN_REPORTS)/failed.txt)"; \
		exit 1; \
	fi
	@echo "own-checks: all passed"

# Each own check on its bad input, which it must fail with the expected line
OWN_BAD_REPORTS = $(FLOW_REPORTS)/own_bad
OWN_BAD_WORK = $(FLOW_WORK)/own_bad

# $(call own_bad_case,NAME,COMMAND,EXPECTED) passes when COMMAND fails and prints a line
# matching EXPECTED
define own_bad_case
if ( $(2) ) > $(OWN_BAD_REPORTS)/$(1).txt 2>&1; then \
	printf '%-22s passed its bad input  %s\n' $(1) $(OWN_BAD_REPORTS)/$(1).txt; \
	echo $(1) >> $(OWN_BAD_REPORTS)/failed.txt; \
elif grep -qE '$(strip $(3))' $(OWN_BAD_REPORTS)/$(1).txt; then \
	printf '%-22s failed as expected  %s\n' $(1) $(OWN_BAD_REPORTS)/$(1).txt; \
	grep -E '$(strip $(3))' $(OWN_BAD_REPORTS)/$(1).txt | head -1 | sed 's/^/    /'; \
else \
	printf '%-22s failed without the line %s  %s\n' $(1) '$(strip $(3))' $(OWN_BAD_REPORTS)/$(1).txt; \
	echo $(1) >> $(OWN_BAD_REPORTS)/failed.txt; \
fi
endef

own-checks-bad:
	rm -rf $(OWN_BAD_REPORTS) $(OWN_BAD_WORK)
	mkdir -p $(OWN_BAD_REPORTS) $(OWN_BAD_WORK)

# A chain one flop short, bridged around its hundredth flop
	@$(call own_bad_case,scan_shift,python3 tests/cases/own/scan_bridge.py $(FLOW_FINAL)/6_final.v \
		$(FLOW_REPORTS)/scan_chains.txt 2 100 $(OWN_BAD_WORK)/scan_bridged.v \
		&& WORK=$(OWN_BAD_WORK)/scan_shift scripts/sim_scan_shift.sh $(OWN_BAD_WORK)/scan_bridged.v \
		$(FLOW_REPORTS)/scan_chains.txt,^FAIL chain 2: [0-9]+ flops from scan_in\[2\])

# corr_valid without its reset and its clear while core_live is low, in the final netlist and in
# the RTL
	@$(call own_bad_case,four_state,python3 tests/cases/own/corr_valid_reset_open.py $(FLOW_FINAL)/6_final.v \
		$(OWN_BAD_WORK)/corr_valid_reset_open.v \
		&& WORK=$(OWN_BAD_WORK)/four_state scripts/sim_four_state.sh netlist $(OWN_BAD_WORK)/corr_valid_reset_open.v, \
		^FAIL corr_valid is unknown)
	@$(call own_bad_case,four_state_rtl,WORK=$(OWN_BAD_WORK)/four_state \
		scripts/sim_four_state.sh elaborated tests/cases/own/corr_valid_without_reset.patch,^FAIL corr_valid is unknown)

# apb_up cleared by presetn at once, with a request synchronizer of two flops
	@$(call own_bad_case,apb_reset_race,WORK=$(OWN_BAD_WORK)/apb_reset_race \
		scripts/check_apb_reset_race.sh tests/cases/own/apb_up_cleared_by_presetn.patch,^FAIL seed [0-9]+ offset -?[0-9.]+ ns: )

# The core's reset asserted at once, as before it was taken at clk edges
	@$(call own_bad_case,core_reset_race,WORK=$(OWN_BAD_WORK)/core_reset_race \
		scripts/check_core_reset_race.sh tests/cases/own/core_reset_at_once.patch,^FAIL seed [0-9]+ kind [0-9] offset -?[0-9.]+ ns: )

# A pin on the wrong edge, and bank 0 clocked after the flops
	@$(call own_bad_case,floorplan,DESIGN_DB=tests/cases/irq_on_west_edge.def $(FLOORPLAN_CHECK), \
		^FAIL pin irq is on the west edge)
	@$(call own_bad_case,clock_tree,EXTRA_CONSTRAINTS=tests/cases/own/memory_clock_late.sdc CORNER=slow $(CLOCK_TREE), \
		^FAIL u_window/u_bank_0/u_macro leads the flops by)

# A stage held to 5% of the period unused, a stage of no register, the net into the bypass
# register's D without parasitics, six extra combiner stages
	@$(call own_bad_case,stage_slack_strict,EXTRA_STAGES=tests/cases/own/stage_slack_strict.tcl \
		$(SIGNOFF_SLOW) $(OPENROAD) scripts/report_stage_slack.tcl,^FAIL stage C2 at 5% leaves)
	@$(call own_bad_case,stage_slack_unmatched,EXTRA_STAGES=tests/cases/own/stage_slack_unmatched.tcl \
		$(SIGNOFF_SLOW) $(OPENROAD) scripts/report_stage_slack.tcl,^FAIL stage no such stage: pattern .* matches no register)
	@$(call own_bad_case,stage_slack_unannotated,python3 tests/cases/own/spef_without_net.py \
		build/signoff/consett_sync/parasitics/slow_1p08V_125C.spef $(OWN_BAD_WORK)/slow_without_net.spef \
		'u_peak/bypass*' D && DESIGN_DB=build/signoff/consett_sync/layout/final.odb \
		SPEF=$(OWN_BAD_WORK)/slow_without_net.spef $(OPENROAD) scripts/report_stage_slack.tcl, \
		^FAIL unannotated driver .* on a reported path)
	@$(call own_bad_case,combiner_latency,WORK=$(OWN_BAD_WORK)/combiner_latency \
		scripts/check_combiner_latency.sh tests/cases/own/combiner_six_stages_late.patch, \
		^FAIL combiner latency [0-9]+ cycles. over the limit of 9)

# An entry of the twiddle table moved by 0, which leaves the table as it is
	@$(call own_bad_case,twiddle_faults,WORK=$(OWN_BAD_WORK)/twiddle_faults \
		scripts/check_twiddle_faults.sh 78 D 0,^FAIL 1 of 1 table faults pass the frequency run)

# The power table without the memories' rows, and no power table
	@$(call own_bad_case,power_breakdown,python3 tests/cases/own/power_table_without_cells.py \
		build/signoff/consett_sync/power/instances.tsv $(OWN_BAD_WORK)/instances_without_memories.tsv \
		'RM_IHPSG13_*' && POWER_TABLE=$(OWN_BAD_WORK)/instances_without_memories.tsv \
		WORK=$(OWN_BAD_WORK)/power_breakdown python3 scripts/report_power.py, \
		^FAIL table total [0-9.]+ mW is [0-9.]+% from sign-off.s power_mw)
	@$(call own_bad_case,power_breakdown_table,POWER_TABLE=$(OWN_BAD_WORK)/no_such_table.tsv \
		WORK=$(OWN_BAD_WORK)/power_breakdown python3 scripts/report_power.py,^FAIL no power table at)

# I - Q formed without its +1, which breaks the shared bit 0 of a sample's pair
	@$(call own_bad_case,register_merges,WORK=$(OWN_BAD_WORK)/register_merges NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
		scripts/check_register_merges.sh \
		tests/cases/own/pairs_ones_complement.patch,^FAIL register_merges:)

# A register copy whose data pin is moved to its original's output
	@$(call own_bad_case,clone_copies,DESIGN_DB=$(FLOW_FINAL)/6_final.odb EDIT=tests/cases/own/clone_data_rewired.tcl \
		$(OPENROAD) scripts/check_clone_copies.tcl,^FAIL .*_clone_[0-9]+.*: D from)

# A clock gate copy whose enable is moved to its original's clock
	@$(call own_bad_case,clone_copies_gate,DESIGN_DB=$(FLOW_FINAL)/6_final.odb EDIT=tests/cases/own/gate_copy_enable_rewired.tcl \
		$(OPENROAD) scripts/check_clone_copies.tcl,^FAIL .*_copy_[0-9]+: GATE from)

# The reference memory's A_MEN masked by mem_quiet alone, without core_live
	@$(call own_bad_case,reset_clear_paths,DESIGN_DB=$(FLOW_FINAL)/6_final.odb \
		EDIT=tests/cases/own/reference_enable_unmasked.tcl $(OPENROAD) scripts/check_reset_clear_paths.tcl, \
		^FAIL 1 of [0-9]+ protected pins reached by clear paths with core_live low: u_ref_store/u_memory/u_macro/A_MEN$$)

# The bypass flag without its kind term
	@$(call own_bad_case,peak_equivalence,WORK=$(OWN_BAD_WORK)/peak_equivalence \
		scripts/check_peak_equivalence.sh tests/cases/own/bypass_without_kind.patch,^FAIL peak_)

# The last sample taken as the length itself, one beat past the store
	@$(call own_bad_case,capture_equivalence,WORK=$(OWN_BAD_WORK)/capture_equivalence \
		scripts/check_capture_equivalence.sh tests/cases/own/last_sample_without_decrement.patch,^FAIL capture:)

# The correction gate closed while the record waits, and the BIST gate on bist_en alone
	@$(call own_bad_case,unit_gate_record,WORK=$(OWN_BAD_WORK)/unit_gate_record \
		scripts/check_unit_gate_equivalence.sh tests/cases/own/record_gate_without_valid.patch,^FAIL correction: FAIL)
	@$(call own_bad_case,unit_gate_bist,WORK=$(OWN_BAD_WORK)/unit_gate_bist \
		scripts/check_unit_gate_equivalence.sh tests/cases/own/bist_gate_without_active.patch,^FAIL bist: FAIL)

# An abstract with irq on the west edge and a TopMetal2 blockage
	@$(call own_bad_case,views_abstract,python3 tests/cases/own/abstract_wrong_edge.py $(FLOW_VIEWS) \
		$(OWN_BAD_WORK)/views_abstract && CHECK=abstract VIEWS=$(OWN_BAD_WORK)/views_abstract \
		WORK=$(OWN_BAD_WORK)/views_abstract $(OPENROAD) scripts/check_views.tcl,^FAIL pin irq is on the west edge)

# The fast timing model offered as the slow one, held to the block's slow port timing that
# make views left
	@$(call own_bad_case,views_model_corner,mkdir -p $(OWN_BAD_WORK)/views_model_corner \
		&& cp $(VIEWS_CHECK)/block_slow.txt $(OWN_BAD_WORK)/views_model_corner \
		&& CHECK=model CORNER=slow LIBERTY=$(FLOW_VIEWS)/consett_sync_fast.lib VIEWS=$(FLOW_VIEWS) \
		WORK=$(OWN_BAD_WORK)/views_model_corner $(OPENROAD) scripts/check_views.tcl, \
		^FAIL port [^ ]+ (setup|hold) slack [-0-9.]+ ns in the model)

# Two wide TopMetal2 lines 4 um apart
	@$(call own_bad_case,topmetal2,python3 tests/cases/own/topmetal2_lines.py $(OWN_BAD_WORK)/topmetal2_close.gds 4.0 \
		&& python3 scripts/check_topmetal2.py $(OWN_BAD_WORK)/topmetal2_close.gds,^FAIL 1 TopMetal2 pairs closer than 5.0 um)

# A clock-path slew limit of 50 ps
	@$(call own_bad_case,clock_slew,EXTRA_CONSTRAINTS=tests/cases/own/clock_slew_limit_tight.sdc CORNER=slow MODE=func \
		$(CLOCK_SLEW),^FAIL [0-9]+ of [0-9]+ clock pins over their slew limit)

# Verdict
	@if test -s $(OWN_BAD_REPORTS)/failed.txt; then \
		echo "own-checks-bad: $$(wc -l < $(OWN_BAD_REPORTS)/failed.txt) not failed as expected: $$(tr '\n' ' ' < $(OWN_BAD_REPORTS)/failed.txt)"; \
		exit 1; \
	fi
	@echo "own-checks-bad: every check failed on its bad input"

.PHONY: cases model-check bench mutants ci ci-function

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
# The function checks and the placement run side by side, since neither reads what the other
# writes; each one's log is printed whole when both have ended
ci: model-check
	mkdir -p build/ci
	function_status=0; flow_status=0; \
	$(MAKE) --no-print-directory ci-function > build/ci/function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory flow-ci > build/ci/flow.log 2>&1 || flow_status=$$?; \
	wait $$function_job || function_status=$$?; \
	cat build/ci/function.log build/ci/flow.log; \
	test $$function_status = 0 && test $$flow_status = 0
	$(SIGNOFF) --early $(PLACED_DB) --out build/ci/early
	@echo "ci: 5 passed, 0 failed"

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/ci/function
