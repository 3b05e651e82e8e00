# ncs: neighbour-context scoreboard

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))

# ---------------------------------------------------------------------------
# Bench, model and lint

.PHONY: lint bench model model-faults four-state ci
lint:
	scripts/lint.sh

bench:
	scripts/run_bench.sh

four-state:
	scripts/sim_four_state.sh

# Murphi models of the version protocol; outside CI (several minutes)
model:
	models/run.sh

model-faults:
	models/run.sh --faults

# the test command that CI runs
ci:
	scripts/ci.sh

# ---------------------------------------------------------------------------
# Physical flow (OpenROAD-flow-scripts with the hooks in flow/)
#
# Each stage reruns only when the content of its inputs changes: a stage's stamp holds the hash of
# its inputs and is rewritten only when that hash differs.

# The variant ci places without timing: CI holds the floorplan, the grid and the constraints, not
# the timing, and timing-driven placement takes most of the flow's time.
VARIANT ?= base
VARIANT_SETTINGS_ci := GPL_TIMING_DRIVEN=0

FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/asap7/ncs/$(VARIANT)
STAMPS := $(FLOW_DIR)/stamps/$(VARIANT)
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) NCS_ROOT=$(CURDIR) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' FLOW_HOME=$(FLOW_HOME) \
  FLOW_VARIANT=$(VARIANT) $(VARIANT_SETTINGS_$(VARIANT)) SKIP_REPORT_METRICS=1

SYNTH_VT := LVT SLVT
SYNTH_SETTINGS := $(SYNTH_VT) 1250 $(DONT_USE_CELLS)
SYNTH_INPUTS := $(RTL) flow/synth.tcl
FLOORPLAN_INPUTS := $(FLOW_DIR)/synth/ncs.v constraints/ncs_func.sdc constraints/ncs_grade.tcl flow/config.mk \
  flow/rc.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pool_gaps.tcl flow/pdn.tcl flow/bumps.tcl \
  flow/scan_swap.tcl
# The database holds no constraints, so each placement stage also counts the SDC that it reads
GPLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/rc.tcl flow/scan.tcl \
  flow/scan_stitch.tcl flow/bus_stages.tcl flow/global_place_post.tcl
DPLACE_INPUTS := $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/resize_post.tcl \
  flow/detail_place_pre.tcl flow/pool_gaps.tcl

# stamp NAME, INPUTS, SETTINGS: rewrite the stamp only when the hash of the inputs and settings changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth floorplan gplace place
FORCE:

$(FLOW_DIR)/stamps/synth: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
$(STAMPS)/floorplan: $(FLOW_DIR)/synth/ncs.v FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(DONT_USE_CELLS) $(VARIANT_SETTINGS_$(VARIANT)))
$(STAMPS)/gplace: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,gplace,$(GPLACE_INPUTS),$(DONT_USE_CELLS) $(VARIANT_SETTINGS_$(VARIANT)))
$(STAMPS)/dplace: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,dplace,$(DPLACE_INPUTS),$(DONT_USE_CELLS) $(VARIANT_SETTINGS_$(VARIANT)))

# Synthesis at the slow corner
synth: $(FLOW_DIR)/synth/ncs.v
$(FLOW_DIR)/synth/ncs.v: $(FLOW_DIR)/stamps/synth
	@test -n "$(RTL)" || { echo "no RTL under rtl/"; exit 1; }
	mkdir -p $(FLOW_DIR)/synth
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(FLOW_DIR)/synth \
	  DESIGN_NAME=ncs SYNTH_RTL='$(RTL)' SYNTH_VT='$(SYNTH_VT)' SYNTH_PERIOD_PS=1250 \
	  SYNTH_MACROS='fakeram_256x128 fakeram7_64x256' SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
	  yosys -c flow/synth.tcl > $(FLOW_DIR)/synth/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }
	@awk '/ cells$$/ { print "synthesised cells:", $$1; exit }' $(FLOW_DIR)/synth/stat.txt

# Floorplan: outline, pins, scan flops, macros, taps and grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan

# Global placement, with the scan chains stitched in placement order
gplace: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/gplace
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/dplace
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ---------------------------------------------------------------------------
# Clock tree, routing and GDS

CTS_INPUTS := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc constraints/ncs_func.sdc constraints/ncs_grade.tcl \
  flow/config.mk flow/clock_route.mk flow/rc.tcl flow/cts_pre.tcl flow/cts_gate_copies.tcl flow/cts_post.tcl flow/cts_balance.tcl \
  flow/pool_gaps.tcl \
  flow/scan.tcl flow/scan_restitch.tcl
GRT_INPUTS := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc constraints/ncs_grade.tcl flow/config.mk flow/clock_route.mk \
  flow/route.mk flow/rc.tcl flow/global_route_pre.tcl
ROUTE_INPUTS := $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/config.mk flow/clock_route.mk flow/route.mk flow/rc.tcl
FINAL_INPUTS := $(RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt.sdc flow/config.mk flow/clock_route.mk flow/route.mk flow/rc.tcl

.PHONY: cts grt route final
$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,cts,$(CTS_INPUTS),$(DONT_USE_CELLS) $(VARIANT_SETTINGS_$(VARIANT)))
$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,grt,$(GRT_INPUTS),$(DONT_USE_CELLS) $(VARIANT_SETTINGS_$(VARIANT)))
$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,route,$(ROUTE_INPUTS),$(DONT_USE_CELLS) $(VARIANT_SETTINGS_$(VARIANT)))
$(STAMPS)/final: $(RESULTS)/5_2_route.odb FORCE
	$(call stamp,final,$(FINAL_INPUTS),$(DONT_USE_CELLS) $(VARIANT_SETTINGS_$(VARIANT)))

# Clock tree, SRAM clocks and timing repair at both corners
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-4_1_cts do-4_cts

# Global route, repair on its parasitics and antennas
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(ORFS) do-5_1_grt

# Detailed route
route: $(RESULTS)/5_2_route.odb
$(RESULTS)/5_2_route.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route

# Fill, the final database, DEF, netlist and report, and the GDS
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Clock tree and slack after the tree and after global route
.PHONY: report-cts report-grt
report-cts: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl REPORT_STAGE=4_cts RUN_LOG_NAME_STEM=report_cts
report-grt: $(RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl REPORT_STAGE=5_1_grt RUN_LOG_NAME_STEM=report_grt

# Setup and hold of a stage at SS and FF in both modes, a session each with the grade of its role:
# make report-corners REPORT_STAGE=5_1_grt_unrepaired (the global route before its hold repair)
.PHONY: report-corners
REPORT_STAGE ?= 5_1_grt
CORNER_REPORTS := $(FLOW_DIR)/reports/corners/$(VARIANT)/$(REPORT_STAGE)
report-corners: $(RESULTS)/$(REPORT_STAGE).odb
	mkdir -p $(CORNER_REPORTS)
	for run in func,SS,slow func,FF,fast shift,SS,slow shift,FF,fast; do \
	  IFS=, read -r mode corner role <<< "$$run"; \
	  ODB=$< MODE=$$mode CORNER=$$corner ROLE=$$role OUT=$(CORNER_REPORTS)/$${mode}_$$corner.txt \
	    FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -no_splash -exit -threads 2 flow/report_corner.tcl \
	    > $(CORNER_REPORTS)/$${mode}_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	head -n 20 $(CORNER_REPORTS)/*.txt; exit $$status

# ---------------------------------------------------------------------------
# Checks

.PHONY: check-floorplan test-check-floorplan ci-flow early
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	PLACED_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a damaged copy of the placed design, with each damage named
test-check-floorplan: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_DIR)/tests
	SOURCE_ODB=$< BAD_ODB=$(FLOW_DIR)/tests/bad.odb $(OPENROAD) tests/cases/check_floorplan_bad/damage.tcl > $(FLOW_DIR)/tests/damage.log
	if PLACED_ODB=$(FLOW_DIR)/tests/bad.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/tests/check_bad.log 2>&1; then echo "check_floorplan passed a damaged design"; exit 1; fi
	while read -r expected; do \
	  grep -qF -- "$$expected" $(FLOW_DIR)/tests/check_bad.log || { echo "check_floorplan missed: $$expected"; exit 1; }; \
	done < tests/cases/check_floorplan_bad/expected.txt
	@echo "check_floorplan failed on the damaged design, as it must"

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/ncs.toml --early $< -j $(NUM_CORES) --out build/signoff/ncs.early.$(VARIANT)

# Flow through global placement for CI, in the variant ci
ci-flow:
	$(MAKE) --no-print-directory VARIANT=ci check-floorplan test-check-floorplan early

# Setup timing of the placed design at the slow corner
.PHONY: report-place
report-place: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=report_place

# Layout picture of the placed design
.PHONY: picture
picture: $(RESULTS)/3_place.odb
	IMAGE_ODB=$< IMAGE_PNG=runs/ncs_placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Layout picture of the final design
.PHONY: picture-final
picture-final: $(RESULTS)/6_final.gds
	IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_PNG=runs/ncs_routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Clock nets of the final design over its macros
.PHONY: picture-clock
picture-clock: $(RESULTS)/6_final.gds
	IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_PNG=runs/ncs_clock.png IMAGE_NETS=clock QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl

# Clock-tree view of the final design at SS: latency of every sink of clk
.PHONY: picture-tree
picture-tree: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture_tree.tcl RUN_LOG_NAME_STEM=picture_tree \
	  IMAGE_PNG=$(CURDIR)/runs/ncs_clock_tree.png

# [power] sources for signoff/ncs.toml, from the bumps in flow/bumps.tcl
.PHONY: power-sources
power-sources: $(RESULTS)/2_floorplan.odb
	@FLOORPLAN_ODB=$< $(OPENROAD) flow/power_sources.tcl | sed -n '/^\[power\]/,$$p'

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------------------
# Own sign-off scripts: the targets that the signoff command does not measure
#
# Each script prints one line per key of signoff/pending, starting PASS or FAIL. The database is
# the final one; the slew uses the flow's extracted SPEF when it exists.

.PHONY: signoff-scripts test-signoff-scripts
SCRIPTS_OUT ?= build/signoff-scripts
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(wildcard $(RESULTS)/6_final.spef)

# run_check NAME, COMMAND: run it with its log in SCRIPTS_OUT, show its verdict lines, and fail
# when it fails or gives no verdict
define run_check
	$(2) > $(SCRIPTS_OUT)/$(1).log 2>&1 || echo "$(1)" >> $(SCRIPTS_OUT)/failed; \
	grep -E '^(PASS|FAIL) ' $(SCRIPTS_OUT)/$(1).log || { echo "FAIL $(1): no verdict, see $(SCRIPTS_OUT)/$(1).log"; echo "$(1)" >> $(SCRIPTS_OUT)/failed; }
endef

signoff-scripts:
	@mkdir -p $(SCRIPTS_OUT)
	@rm -f $(SCRIPTS_OUT)/failed
	@$(call run_check,scan_shift,NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh $(FINAL_ODB) $(SCRIPTS_OUT)/scan_shift)
	@$(call run_check,clock_slew_func,ODB=$(FINAL_ODB) MODE=func SDC=constraints/ncs_func.sdc SPEF=$(FINAL_SPEF) \
	  OUT=$(SCRIPTS_OUT) $(OPENROAD) scripts/clock_slew.tcl)
	@$(call run_check,clock_slew_shift,ODB=$(FINAL_ODB) MODE=shift SDC=constraints/ncs_shift.sdc SPEF=$(FINAL_SPEF) \
	  OUT=$(SCRIPTS_OUT) $(OPENROAD) scripts/clock_slew.tcl)
	@$(call run_check,layout_targets,ODB=$(FINAL_ODB) $(OPENROAD) scripts/layout_targets.tcl)
	@if [ -f $(SCRIPTS_OUT)/failed ]; then echo "signoff-scripts: failed: $$(tr '\n' ' ' < $(SCRIPTS_OUT)/failed)"; exit 1; fi

# expect_failure NAME, COMMAND: the command must fail on the bad case tests/cases/NAME and print
# every line of its expected.txt
define expect_failure
	@mkdir -p $(SCRIPTS_OUT)/tests
	@if $(2) > $(SCRIPTS_OUT)/tests/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(SCRIPTS_OUT)/tests/$(1).log || { echo "$(1): missed '$$expected'"; exit 1; }; \
	done < tests/cases/$(1)/expected.txt
	@echo "$(1): failed as it must"
endef

# Each bad case is a small DEF, read onto the kit's LEFs
$(SCRIPTS_OUT)/tests/%.odb: tests/cases/%/design.def
	@mkdir -p $(@D)
	DEF=$< ODB=$@ $(OPENROAD) scripts/read_def.tcl > $(@D)/$*.read.log 2>&1

test-signoff-scripts: $(SCRIPTS_OUT)/tests/scan_shift_bad.odb $(SCRIPTS_OUT)/tests/clock_slew_bad.odb \
  $(SCRIPTS_OUT)/tests/layout_targets_bad.odb
	$(call expect_failure,scan_shift_bad,NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh $(SCRIPTS_OUT)/tests/scan_shift_bad.odb \
	  $(SCRIPTS_OUT)/tests/scan_shift_bad)
	$(call expect_failure,clock_slew_bad,ODB=$(SCRIPTS_OUT)/tests/clock_slew_bad.odb MODE=func \
	  SDC=tests/cases/clock_slew_bad/clock.sdc OUT=$(SCRIPTS_OUT)/tests $(OPENROAD) scripts/clock_slew.tcl)
	$(call expect_failure,layout_targets_bad,ODB=$(SCRIPTS_OUT)/tests/layout_targets_bad.odb $(OPENROAD) scripts/layout_targets.tcl)

# ---------------------------------------------------------------------------
# Sign-off: the whole flow to GDS, the signoff command in full, and the own scripts. Hours; not
# part of CI.

# -k keeps the scripts' bad-case tests running when a script fails on the design
.PHONY: signoff
signoff: final
	status=0; \
	signoff run signoff/ncs.toml -j $(NUM_CORES) --out build/signoff/ncs || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts test-signoff-scripts || status=1; \
	$(MAKE) --no-print-directory -k check-grade test-check-grade || status=1; \
	verdict=$$(python3 -c 'import json; print(json.load(open("build/signoff/ncs/report.json"))["verdict"])'); \
	echo "signoff verdict: $$verdict"; \
	[ "$$verdict" = PASS ] && [ $$status -eq 0 ]

# ---------------------------------------------------------------------------
# Grade check and hand-off views

include flow/grade.mk
include flow/handoff.mk
