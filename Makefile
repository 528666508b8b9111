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
# The thread count comes from THREADS inside each script, so that it stays out
# of the stage keys.
OPENROAD := openroad -no_init -no_splash -exit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
COMMON := flow/lib/platform.tcl flow/ascidian/settings.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl

.PHONY: setup synth floorplan pdn scan global-place detail-place place ir \
	stitch cts global-route detail-route eco final timing-final gds views signoff \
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
	@$(STAGE) detail_place "$(STAGE_DIR)/6_detail_place.odb" $(STAMPS)/global_place flow/ascidian/detail.tcl flow/lib/spares.tcl $(COMMON) $(CONSTRAINTS) \
		-- $(OPENROAD) flow/ascidian/detail.tcl

stitch: detail-place
	@$(STAGE) stitch "$(STAGE_DIR)/7_scan_stitch.odb $(STAGE_DIR)/scan_chains.txt" $(STAMPS)/detail_place \
		flow/ascidian/stitch.tcl flow/ascidian/settings_finish.tcl $(COMMON) \
		-- $(OPENROAD) flow/ascidian/stitch.tcl

cts: stitch
	@$(STAGE) cts "$(STAGE_DIR)/8_cts.odb $(STAGE_DIR)/scan_chains.txt" $(STAMPS)/stitch flow/ascidian/cts.tcl flow/ascidian/settings_finish.tcl \
		flow/lib/corners.tcl flow/lib/clock_branch.tcl flow/lib/scan_order.tcl $(COMMON) $(CONSTRAINTS) \
		-- $(OPENROAD) flow/ascidian/cts.tcl

global-route: cts
	@$(STAGE) global_route "$(STAGE_DIR)/9_global_route.odb" $(STAMPS)/cts flow/ascidian/route_clock.tcl flow/ascidian/route.tcl \
		flow/ascidian/settings_finish.tcl flow/lib/corners.tcl flow/lib/clock_branch.tcl $(COMMON) $(CONSTRAINTS) \
		-- sh -c '$(OPENROAD) flow/ascidian/route_clock.tcl && $(OPENROAD) flow/ascidian/route.tcl'

detail-route: global-route
	@$(STAGE) detail_route "$(STAGE_DIR)/10_detail_route.odb" $(STAMPS)/global_route flow/ascidian/route_detail.tcl \
		flow/ascidian/settings_finish.tcl flow/lib/corners.tcl $(COMMON) \
		-- $(OPENROAD) flow/ascidian/route_detail.tcl

# FINAL LAYOUT
FINAL_DIR := build/flow/final
export FINAL_DIR
STREAM_LEFS := $(PLATFORM_BUILD)/asap7_tech_1x_201209_m7.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The ECO repairs on extracted parasitics and routes what it changed, in as
# many rounds as settings_finish.tcl gives margins.
eco: detail-route
	@$(STAGE) eco "$(STAGE_DIR)/11_eco.odb" $(STAMPS)/detail_route flow/ascidian/eco_extract.tcl flow/ascidian/eco.tcl \
		flow/ascidian/settings_finish.tcl flow/lib/corners.tcl flow/lib/clock_branch.tcl $(COMMON) $(CONSTRAINTS) \
		scripts/eco_rounds.sh flow/ascidian/eco_route.tcl -- scripts/eco_rounds.sh

final: eco
	@$(STAGE) final "$(FINAL_DIR)/ascidian.odb $(FINAL_DIR)/ascidian.def $(FINAL_DIR)/ascidian.v" $(STAMPS)/eco \
		flow/ascidian/final.tcl flow/ascidian/settings_finish.tcl $(COMMON) \
		-- $(OPENROAD) flow/ascidian/final.tcl

gds: final
	@$(STAGE) gds "$(FINAL_DIR)/ascidian.gds" $(STAMPS)/final flow/lib/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
		-- klayout -zz -r flow/lib/stream.py -rd def_file=$(FINAL_DIR)/ascidian.def -rd out=$(FINAL_DIR)/ascidian.gds \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(STREAM_LEFS))" -rd gds="$(STREAM_GDS)" -rd top=ascidian

timing-final: final
	@for mode in func shift; do \
		$(STAGE) timing_final_$$mode "$(STAGE_DIR)/reports/final_$$mode.rpt" $(STAMPS)/final flow/ascidian/report_final.tcl \
			flow/lib/corners.tcl $(COMMON) $(CONSTRAINTS) \
			-- env REPORT_MODE=$$mode $(OPENROAD) flow/ascidian/report_final.tcl || exit 1; done

# HAND-OFF VIEWS
VIEWS_DIR := build/views
export VIEWS_DIR

# Each corner in sessions of its own: the layout step extracts and writes the
# layout views, the model step fits the timing models to full STA.
VIEWS_INPUTS := flow/ascidian/views.tcl flow/lib/corners.tcl $(COMMON) $(CONSTRAINTS)

views: gds
	@$(STAGE) views_ss "$(VIEWS_DIR)/ascidian_SS.spef $(VIEWS_DIR)/ascidian_SS_model.sdc $(VIEWS_DIR)/ascidian.lef \
		$(VIEWS_DIR)/ascidian.v $(VIEWS_DIR)/ascidian_pg.v $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc" \
		$(STAMPS)/final $(VIEWS_INPUTS) -- env VIEW_CORNER=SS VIEW_STEP=layout $(OPENROAD) flow/ascidian/views.tcl
	@$(STAGE) views_ff "$(VIEWS_DIR)/ascidian_FF.spef $(VIEWS_DIR)/ascidian_FF_model.sdc" \
		$(STAMPS)/final $(VIEWS_INPUTS) -- env VIEW_CORNER=FF VIEW_STEP=layout $(OPENROAD) flow/ascidian/views.tcl
	@$(STAGE) views_ss_model "$(VIEWS_DIR)/ascidian_SS.lib $(VIEWS_DIR)/ascidian_SS_early.lib" \
		$(STAMPS)/views_ss $(VIEWS_INPUTS) -- env VIEW_CORNER=SS VIEW_STEP=model $(OPENROAD) flow/ascidian/views.tcl
	@$(STAGE) views_ff_model "$(VIEWS_DIR)/ascidian_FF.lib $(VIEWS_DIR)/ascidian_FF_early.lib" \
		$(STAMPS)/views_ff $(VIEWS_INPUTS) -- env VIEW_CORNER=FF VIEW_STEP=model $(OPENROAD) flow/ascidian/views.tcl
	@$(STAGE) picture "$(VIEWS_DIR)/layout.png" $(STAMPS)/gds flow/lib/picture.py \
		-- klayout -zz -r flow/lib/picture.py -rd gds=$(FINAL_DIR)/ascidian.gds \
		-rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$(VIEWS_DIR)/layout.png
	@cp $(FINAL_DIR)/ascidian.gds $(VIEWS_DIR)/ascidian.gds
	@echo "views: $$(ls $(VIEWS_DIR) | tr '\n' ' ')"

# SIGN-OFF
# The whole sign-off of the final layout in both modes and at the slow and
# fast corners, then the project's own checks on the same views. Both run even
# when the first fails. The release run gives SIGNOFF_ARGS=--record, which
# writes its figures into runs/signoff.csv.
SIGNOFF_DIR := build/signoff/ascidian
SIGNOFF_ARGS ?=

signoff: views
	@status=0; \
	signoff run signoff/ascidian.toml -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks SPEF_SS=$(VIEWS_DIR)/ascidian_SS.spef SPEF_FF=$(VIEWS_DIR)/ascidian_FF.spef || status=1; \
	exit $$status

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

-include checks/checks.mk
-include checks/views.mk
-include checks/clock_report.mk
include eco/eco.mk
include formal/formal.mk
include flow/pictures.mk
