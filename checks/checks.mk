FLOW_HOME ?= /opt/orfs/flow
STAGE_DIR ?= build/flow/ascidian
PLATFORM_BUILD ?= build/flow/platform
PYTHON_EXE ?= python3
CHECK_THREADS ?= 4

# INPUTS
FINAL_DIR ?= build/flow/final
CHECK_ODB ?= $(FINAL_DIR)/ascidian.odb
CHECK_GDS ?= $(FINAL_DIR)/ascidian.gds
CHECK_NETLIST ?= $(FINAL_DIR)/ascidian.v
CHECK_CHAIN_LIST ?= $(STAGE_DIR)/scan_chains.txt
SELFTEST_ODB ?= $(STAGE_DIR)/6_detail_place.odb
SELFTEST_NETLIST ?= $(STAGE_DIR)/ascidian.v
SPEF_SS ?=
SPEF_FF ?=
SPEF_TT ?=

CHECK_ENV := env FLOW_HOME=$(FLOW_HOME) PLATFORM_BUILD=$(PLATFORM_BUILD) TMPDIR=/tmp
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-four-state check-scan check-gds-layers check-grid-tracks check-slvt \
	check-instances check-clock-slew check-floorplan-final own-checks check-selftest

# OWN SIGN-OFF CHECKS
# Every check runs on the final views unless its input is given on the command
# line, and each one that cannot read its input fails.
check-four-state:
	@status=0; \
	$(CHECK_ENV) checks/four_state.sh rtl || status=1; \
	$(CHECK_ENV) checks/four_state.sh $(CHECK_NETLIST) || status=1; \
	exit $$status

check-scan:
	@$(CHECK_ENV) SCAN_CHAIN_LIST=$(wildcard $(CHECK_CHAIN_LIST)) checks/scan.sh $(CHECK_NETLIST)

check-gds-layers:
	@$(CHECK_ENV) $(PYTHON_EXE) checks/gds_layers.py $(CHECK_GDS)

check-grid-tracks:
	@$(CHECK_ENV) CHECK_DB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/grid_tracks.tcl

check-slvt:
	@$(CHECK_ENV) CHECK_DB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/slvt.tcl

check-instances:
	@$(CHECK_ENV) CHECK_DB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/instances.tcl

check-clock-slew:
	@$(CHECK_ENV) python3 checks/clock_slew.py $(CHECK_ODB) --jobs $(CHECK_THREADS) \
		$(if $(SPEF_SS),--spef-ss $(SPEF_SS)) $(if $(SPEF_FF),--spef-ff $(SPEF_FF)) $(if $(SPEF_TT),--spef-tt $(SPEF_TT))

# The floorplan check of the flow, on the final database.
check-floorplan-final:
	@if [ ! -f $(CHECK_ODB) ]; then echo "check-floorplan-final: FAIL $(CHECK_ODB) is missing (not built yet)"; exit 1; fi
	@mkdir -p build/checks
	@if $(CHECK_ENV) CHECK_DB=$(CHECK_ODB) ROOT=$(CURDIR) STAGE_DIR=$(STAGE_DIR) THREADS=$(CHECK_THREADS) \
			$(CHECK_OPENROAD) scripts/check_floorplan.tcl > build/checks/floorplan_final.log 2>&1; then \
		echo "check-floorplan-final: PASS $(CHECK_ODB)"; \
	else \
		grep -E '^check_floorplan: FAIL' build/checks/floorplan_final.log | head -5; \
		echo "check-floorplan-final: FAIL see build/checks/floorplan_final.log"; exit 1; \
	fi

# Every check is run, and the closing line counts them.
own-checks:
	@passed=0; failed=0; \
	for check in check-four-state check-scan check-gds-layers check-grid-tracks check-slvt \
			check-instances check-clock-slew check-floorplan-final; do \
		if $(CHECKS_MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SELF-TEST
# Each check must pass its good input and fail its faulty one. The faulty
# inputs are derived from the placed database and the synthesized netlist.
check-selftest:
	@$(CHECK_ENV) PYTHON_EXE=$(PYTHON_EXE) CHECK_THREADS=$(CHECK_THREADS) \
		checks/selftest/run.sh $(SELFTEST_ODB) $(SELFTEST_NETLIST)
