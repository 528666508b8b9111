FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
DESIGN_JSON ?= design.json
CLOCK_PERIOD_PS ?= 1250

BUILD_DIR := build/flow
STAGE_DIR := $(BUILD_DIR)/ascidian
PLATFORM_BUILD := $(BUILD_DIR)/platform
STAMPS := $(STAGE_DIR)/stamps
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

export FLOW_HOME THREADS DESIGN_JSON CLOCK_PERIOD_PS STAGE_DIR PLATFORM_BUILD
export ROOT := $(CURDIR)
export TMPDIR := /tmp

STAGE := scripts/stage.sh
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
COMMON := flow/lib/platform.tcl flow/ascidian/settings.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl

.PHONY: setup synth floorplan pdn scan global-place detail-place place ir \
	timing-global timing-detail check-floorplan check-floorplan-bad check-constraints-bad \
	ci-flow early clean-flow

# FLOW STAGES
setup:
	@$(STAGE) setup "$(PLATFORM_BUILD)/asap7_tech_1x_201209_m7.lef $(PLATFORM_BUILD)/make_tracks.tcl $(PLATFORM_BUILD)/setRC.tcl" \
		flow/setup.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl \
		-- tclsh flow/setup.tcl $(PLATFORM_DIR) $(PLATFORM_BUILD)

synth: setup
	@$(STAGE) synth "$(STAGE_DIR)/ascidian.v $(STAGE_DIR)/1_synth.odb" \
		$(STAMPS)/setup $(DESIGN_JSON) $(RTL) flow/ascidian/synth.tcl flow/ascidian/link.tcl flow/lib/platform.tcl \
		-- sh -c 'yosys -c flow/ascidian/synth.tcl && $(OPENROAD) flow/ascidian/link.tcl'

floorplan: synth
	@$(STAGE) floorplan "$(STAGE_DIR)/2_floorplan.odb" $(STAMPS)/synth flow/ascidian/floorplan.tcl $(COMMON) \
		-- $(OPENROAD) flow/ascidian/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn "$(STAGE_DIR)/3_pdn.odb" $(STAMPS)/floorplan flow/ascidian/pdn.tcl $(COMMON) \
		-- $(OPENROAD) flow/ascidian/pdn.tcl

scan: pdn
	@$(STAGE) scan "$(STAGE_DIR)/4_scan.odb" $(STAMPS)/pdn flow/ascidian/scan.tcl $(COMMON) \
		-- $(OPENROAD) flow/ascidian/scan.tcl

global-place: scan
	@$(STAGE) global_place "$(STAGE_DIR)/5_global_place.odb" $(STAMPS)/scan flow/ascidian/place.tcl $(COMMON) $(CONSTRAINTS) \
		-- $(OPENROAD) flow/ascidian/place.tcl

detail-place: global-place
	@$(STAGE) detail_place "$(STAGE_DIR)/6_detail_place.odb" $(STAMPS)/global_place flow/ascidian/detail.tcl $(COMMON) $(CONSTRAINTS) \
		-- $(OPENROAD) flow/ascidian/detail.tcl

# REPORTS AND CHECKS
timing-global: global-place
	@$(STAGE) timing_global "$(STAGE_DIR)/reports/5_global_place_func.rpt" $(STAMPS)/global_place flow/ascidian/timing.tcl $(COMMON) $(CONSTRAINTS) \
		-- env TIMING_STAGE=5_global_place $(OPENROAD) flow/ascidian/timing.tcl

timing-detail: detail-place
	@$(STAGE) timing_detail "$(STAGE_DIR)/reports/6_detail_place_func.rpt" $(STAMPS)/detail_place flow/ascidian/timing.tcl $(COMMON) $(CONSTRAINTS) \
		-- env TIMING_STAGE=6_detail_place $(OPENROAD) flow/ascidian/timing.tcl

ir: detail-place
	@$(STAGE) ir "$(STAGE_DIR)/reports/ir.rpt" $(STAMPS)/detail_place flow/ascidian/ir.tcl $(COMMON) $(CONSTRAINTS) \
		-- $(OPENROAD) flow/ascidian/ir.tcl

# Cells are only legal after detailed placement, so the check reads that database.
check-floorplan: detail-place
	@$(STAGE) check_floorplan "" $(STAMPS)/detail_place scripts/check_floorplan.tcl $(COMMON) \
		-- env CHECK_DB=$(STAGE_DIR)/6_detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy with a turned macro, a cell in the keep-out and
# off its supply, and a pin on the wrong edge.
check-floorplan-bad: detail-place
	@rm -f $(STAGE_DIR)/bad_floorplan.odb
	@env GOOD_DB=$(STAGE_DIR)/6_detail_place.odb BAD_DB=$(STAGE_DIR)/bad_floorplan.odb \
		$(OPENROAD) tests/cases/bad_floorplan.tcl > $(STAGE_DIR)/logs/bad_floorplan.log 2>&1
	@if env CHECK_DB=$(STAGE_DIR)/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
			> $(STAGE_DIR)/logs/check_bad.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a corrupted floorplan"; exit 1; fi
	@for expected in "is placed R180" "lies in the keep-out" "port clk is on the north edge" "supply pins are not on VDD"; do \
		grep -q "FAIL.*$$expected" $(STAGE_DIR)/logs/check_bad.log || \
			{ echo "check-floorplan-bad: no failure for '$$expected'"; exit 1; }; done
	@grep "FAIL" $(STAGE_DIR)/logs/check_bad.log
	@echo "check-floorplan-bad: the corrupted copy fails as it should"

# The constraint checks must refuse a name that matches nothing and report an
# output left without a delay.
check-constraints-bad: synth
	@$(OPENROAD) tests/cases/bad_constraints.tcl > $(STAGE_DIR)/logs/bad_constraints.log 2>&1 || \
		{ tail -5 $(STAGE_DIR)/logs/bad_constraints.log; exit 1; }
	@grep "^bad_constraints:" $(STAGE_DIR)/logs/bad_constraints.log

# TARGETS
place: detail-place timing-detail check-floorplan ir

ci-flow: global-place timing-global detail-place timing-detail check-floorplan check-floorplan-bad check-constraints-bad

early: detail-place
	signoff run signoff/ascidian.toml -j $(THREADS) --early $(STAGE_DIR)/6_detail_place.odb --out build/signoff-early

clean-flow:
	rm -rf $(BUILD_DIR)

# CI
# The test command of the README: function checks of the RTL and bench, the
# model's own checks, the flow through placement with its checks, and the
# early sign-off of the placed database.
.PHONY: ci ci-function ci-model
ci: ci-function ci-model ci-flow early

ci-function:
	signoff run signoff/ascidian.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-model:
	python3 tests/test_model.py
	python3 model/cases.py --check
