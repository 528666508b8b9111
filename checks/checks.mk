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

.PHONY: check-four-state check-scan check-gds-layers check-gds-keepout check-grid-tracks check-slvt \
	check-instances check-clock-slew check-sram-lead check-floorplan-final own-checks check-selftest \
	check-floorplan-selftest check-sram-lead-selftest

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

# The keep-out is the die's northeast corner of keepout_size, fill included.
check-gds-keepout:
	@$(CHECK_ENV) $(PYTHON_EXE) checks/gds_keepout.py $(CHECK_GDS) flow/ascidian/settings.tcl

check-grid-tracks:
	@$(CHECK_ENV) CHECK_DB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/grid_tracks.tcl

check-slvt:
	@$(CHECK_ENV) CHECK_DB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/slvt.tcl

check-instances:
	@$(CHECK_ENV) CHECK_DB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/instances.tcl

check-clock-slew:
	@$(CHECK_ENV) python3 checks/clock_slew.py $(CHECK_ODB) --jobs $(CHECK_THREADS) \
		$(if $(SPEF_SS),--spef-ss $(SPEF_SS)) $(if $(SPEF_FF),--spef-ff $(SPEF_FF)) $(if $(SPEF_TT),--spef-tt $(SPEF_TT))

check-sram-lead:
	@$(CHECK_ENV) ROOT=$(CURDIR) THREADS=$(CHECK_THREADS) CHECK_DB=$(CHECK_ODB) CHECK_SPEF_SS=$(SPEF_SS) CHECK_SPEF_FF=$(SPEF_FF) \
		$(CHECK_OPENROAD) checks/sram_lead.tcl

# The floorplan check of the flow, on the final database.
FLOORPLAN_LOG ?= build/checks/floorplan_final.log

check-floorplan-final:
	@if [ ! -f $(CHECK_ODB) ]; then echo "check-floorplan-final: FAIL $(CHECK_ODB) is missing (not built yet)"; exit 1; fi
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	@if $(CHECK_ENV) CHECK_DB=$(CHECK_ODB) ROOT=$(CURDIR) STAGE_DIR=$(STAGE_DIR) THREADS=$(CHECK_THREADS) \
			$(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_LOG) 2>&1; then \
		echo "check-floorplan-final: PASS $(CHECK_ODB)"; \
	else \
		grep -E '^check_floorplan: FAIL' $(FLOORPLAN_LOG) | head -5; \
		first=$$(grep -m1 '^check_floorplan: FAIL' $(FLOORPLAN_LOG) | sed 's/^check_floorplan: FAIL //'); \
		echo "check-floorplan-final: FAIL $${first:-the check stopped}, see $(FLOORPLAN_LOG)"; exit 1; \
	fi

# Every check is run, and the closing line counts them.
own-checks:
	@passed=0; failed=0; \
	for check in check-four-state check-scan check-gds-layers check-gds-keepout check-grid-tracks check-slvt \
			check-instances check-clock-slew check-sram-lead check-floorplan-final check-views proofs; do \
		if $(CHECKS_MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SELF-TEST
# Each check must pass its good input and fail its faulty one. The faulty
# inputs are derived from the placed database and the synthesized netlist,
# and for the floorplan check from the routed one.
SELFTEST_ROUTED_ODB ?= $(CHECK_ODB)
FLOORPLAN_WORK ?= build/checks/selftest/floorplan

check-selftest:
	@status=0; \
	$(CHECK_ENV) PYTHON_EXE=$(PYTHON_EXE) CHECK_THREADS=$(CHECK_THREADS) \
		checks/selftest/run.sh $(SELFTEST_ODB) $(SELFTEST_NETLIST) || status=1; \
	$(CHECKS_MAKE) check-floorplan-selftest || status=1; \
	$(CHECKS_MAKE) proofs-bad || status=1; \
	exit $$status

# Three nets reach into the keep-out of the routed database, each by one kind
# of shape: a segment, a via and a RECT patch whose point lies outside. A
# separate copy has a NAND2 moved into the keep-out.

$(FLOORPLAN_WORK)/keepout_%.odb: $(SELFTEST_ROUTED_ODB) checks/selftest/keepout_faults.tcl
	@mkdir -p $(FLOORPLAN_WORK)
	@rm -f $@
	@$(CHECK_ENV) GOOD_DB=$< BAD_DB=$@ FAULT=$* $(CHECK_OPENROAD) checks/selftest/keepout_faults.tcl \
		> $(FLOORPLAN_WORK)/keepout_$*.log 2>&1 && [ -f $@ ] || \
		{ echo "floorplan-selftest: FAIL could not derive $@, see $(FLOORPLAN_WORK)/keepout_$*.log"; exit 1; }

# Each case gives the database, the verdict and a phrase of the summary, and
# every probe net of the wire fault must be named in its log.
check-floorplan-selftest: $(FLOORPLAN_WORK)/keepout_wire.odb $(FLOORPLAN_WORK)/keepout_cell.odb
	@passed=0; failed=0; \
	for entry in "good|$(SELFTEST_ROUTED_ODB)|PASS|$(SELFTEST_ROUTED_ODB)" \
			"wire|$(FLOORPLAN_WORK)/keepout_wire.odb|FAIL|is routed through the keep-out" \
			"cell|$(FLOORPLAN_WORK)/keepout_cell.odb|FAIL|lies in the keep-out" \
			"none|$(FLOORPLAN_WORK)/none.odb|FAIL|is missing"; do \
		IFS='|'; set -- $$entry; unset IFS; \
		name=$$1; database=$$2; verdict=$$3; phrase=$$4; \
		log=$(FLOORPLAN_WORK)/case_$$name.log; \
		$(CHECKS_MAKE) check-floorplan-final CHECK_ODB=$$database FLOORPLAN_LOG=$(FLOORPLAN_WORK)/check_$$name.log > $$log 2>&1; \
		status=$$?; seen=PASS; [ $$status -ne 0 ] && seen=FAIL; \
		summary=$$(grep -E '^check-floorplan-final: (PASS|FAIL)' $$log | tail -1); \
		ok=1; \
		[ $$seen = $$verdict ] || ok=0; \
		case "$$summary" in "check-floorplan-final: $$verdict "*"$$phrase"*) ;; *) ok=0 ;; esac; \
		if [ $$name = wire ]; then \
			for probe in keepout_segment keepout_via keepout_patch; do \
				grep -q "FAIL $$probe is routed through the keep-out" $(FLOORPLAN_WORK)/check_wire.log || ok=0; \
			done; \
		fi; \
		if [ $$ok = 1 ]; then \
			passed=$$((passed + 1)); echo "floorplan-selftest: ok    $$name $$verdict as expected: $${summary#check-floorplan-final: }"; \
		else \
			failed=$$((failed + 1)); echo "floorplan-selftest: WRONG $$name gave $$seen, expected $$verdict with '$$phrase': $${summary:-no summary}, see $$log"; \
		fi; \
	done; \
	echo "floorplan-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The SRAM lead check passes the final database and fails a copy with three
# delay buffers in front of one SRAM clock pin, and a run without SPEF.
SRAM_LEAD_WORK ?= build/checks/selftest/sram_lead

check-sram-lead-selftest:
	@mkdir -p $(SRAM_LEAD_WORK)
	@rm -f $(SRAM_LEAD_WORK)/late_pin.odb
	@$(CHECK_ENV) ROOT=$(CURDIR) THREADS=$(CHECK_THREADS) GOOD_DB=$(CHECK_ODB) BAD_DB=$(SRAM_LEAD_WORK)/late_pin.odb \
		$(CHECK_OPENROAD) checks/selftest/sram_lead_fault.tcl > $(SRAM_LEAD_WORK)/late_pin.log 2>&1 || \
		{ echo "sram-lead-selftest: FAIL could not derive the faulty database, see $(SRAM_LEAD_WORK)/late_pin.log"; exit 1; }
	@passed=0; failed=0; \
	for entry in "good|$(CHECK_ODB)|$(SPEF_SS)|PASS|every SRAM clock pin" \
			"late_pin|$(SRAM_LEAD_WORK)/late_pin.odb|$(SPEF_SS)|FAIL|outside" \
			"no_spef|$(CHECK_ODB)||FAIL|no SPEF at SS"; do \
		IFS='|'; set -- $$entry; unset IFS; \
		log=$(SRAM_LEAD_WORK)/case_$$1.log; \
		$(CHECKS_MAKE) check-sram-lead CHECK_ODB=$$2 SPEF_SS=$$3 SPEF_FF=$(SPEF_FF) > $$log 2>&1; \
		status=$$?; seen=PASS; [ $$status -ne 0 ] && seen=FAIL; \
		summary=$$(grep -E '^check-sram-lead: (PASS|FAIL)' $$log | tail -1); \
		case "$$seen|$$summary" in "$$4|check-sram-lead: $$4 "*"$$5"*) \
			passed=$$((passed + 1)); echo "sram-lead-selftest: ok    $$1 $$4 as expected: $${summary#check-sram-lead: }" ;; \
		*) failed=$$((failed + 1)); echo "sram-lead-selftest: WRONG $$1 gave $$seen, expected $$4 with '$$5': $${summary:-no summary}, see $$log" ;; \
		esac; \
	done; \
	echo "sram-lead-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
