VIEWS_DIR ?= build/views
FINAL_DIR ?= build/flow/final
PYTHON_EXE ?= python3
VIEWS_CHECK_DIR ?= build/checks/views
VIEWS_ENV := env FLOW_HOME=$(FLOW_HOME) PLATFORM_BUILD=$(PLATFORM_BUILD) TMPDIR=/tmp
VIEWS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-views check-views-lef check-views-timing check-views-gds check-views-grid check-views-selftest

# HAND-OFF VIEW CHECKS
# Each reads the views in VIEWS_DIR and the final layout they were written from.
check-views-lef:
	@$(VIEWS_ENV) $(PYTHON_EXE) checks/views_lef.py $(VIEWS_DIR)/ascidian.lef $(FINAL_DIR)/ascidian.def

check-views-timing:
	@status=0; \
	for corner in SS FF; do \
		$(VIEWS_ENV) python3 checks/views_timing.py $$corner $(VIEWS_DIR)/ascidian_$$corner.lib \
			$(VIEWS_DIR)/ascidian_$${corner}_early.lib $(FINAL_DIR)/ascidian.odb $(VIEWS_DIR)/ascidian_$$corner.spef \
			$(VIEWS_DIR)/ascidian_$${corner}_model.sdc --work $(VIEWS_CHECK_DIR)/timing || status=1; \
	done; \
	exit $$status

# The handed-over GDS must be the final one, which the layer check then reads.
check-views-gds:
	@if ! cmp -s $(VIEWS_DIR)/ascidian.gds $(FINAL_DIR)/ascidian.gds; then \
		echo "check-views-gds: FAIL $(VIEWS_DIR)/ascidian.gds is missing or differs from $(FINAL_DIR)/ascidian.gds"; exit 1; fi
	@$(VIEWS_MAKE) check-gds-layers CHECK_GDS=$(VIEWS_DIR)/ascidian.gds

# The grid's track share is read from the database that the views come from.
check-views-grid:
	@$(VIEWS_MAKE) check-grid-tracks CHECK_ODB=$(FINAL_DIR)/ascidian.odb

check-views:
	@passed=0; failed=0; \
	for check in check-views-lef check-views-timing check-views-gds check-views-grid; do \
		if $(VIEWS_MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-views: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each view check must pass the views and fail on a copy with one fault.
check-views-selftest:
	@$(VIEWS_ENV) PYTHON_EXE=$(PYTHON_EXE) VIEWS_SELFTEST_DIR=$(VIEWS_CHECK_DIR)/selftest \
		checks/views_selftest.sh $(VIEWS_DIR) $(FINAL_DIR)
