FLOW_HOME ?= /opt/orfs/flow
PLATFORM_BUILD ?= build/flow/platform

CLOCK_REPORT_ODB ?= build/flow/final/ascidian.odb
CLOCK_REPORT_SPEF_SS ?= build/views/ascidian_SS.spef
CLOCK_REPORT_SPEF_FF ?= build/views/ascidian_FF.spef
CLOCK_REPORT_DIR ?= build/checks/clock_report
CLOCK_REPORT_THREADS ?= 2

.PHONY: clock-report

# CLOCK TREE REPORT
# Arrivals at every clock sink of the routed layout in func mode, one corner a
# session, tabled by clock, gated subtree and SRAM branch.
clock-report:
	@for input in $(CLOCK_REPORT_ODB) $(CLOCK_REPORT_SPEF_SS) $(CLOCK_REPORT_SPEF_FF); do \
		[ -f $$input ] || { echo "clock-report: FAIL $$input is missing (not built yet)"; exit 1; }; \
	done
	@env FLOW_HOME=$(FLOW_HOME) PLATFORM_BUILD=$(PLATFORM_BUILD) ROOT=$(CURDIR) TMPDIR=/tmp \
		python3 checks/clock_report.py $(CLOCK_REPORT_ODB) --spef-ss $(CLOCK_REPORT_SPEF_SS) --spef-ff $(CLOCK_REPORT_SPEF_FF) \
		--work $(CLOCK_REPORT_DIR) --threads $(CLOCK_REPORT_THREADS)
