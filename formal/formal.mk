FORMAL_DIR ?= build/formal
FORMAL_SBY_DIR ?= formal
FORMAL_JOBS ?= 4
FORMAL_LIMIT ?= 1500
SBY ?= sby

FORMAL_MK := $(lastword $(MAKEFILE_LIST))
FORMAL_MAKE := $(MAKE) --no-print-directory -f $(FORMAL_MK)

# PROOFS
# Each entry is sby file:task, longest first. Every sby process takes a
# token of the make job server, so FORMAL_JOBS bounds the solver processes.
FORMAL_PROOFS := \
	neighbour_writes: \
	expander_reads:life \
	expander_reads:copies \
	expander_reads:claims \
	expander_reads:entry_copies \
	expander_reads:pops \
	expander_reads:fetched_copies \
	expander_reads:frame \
	expander_reads:entry \
	expander_reads:link \
	expander_reads:queue \
	expander_reads:word \
	raw_order:

formal_name = $(if $(word 2,$(subst :, ,$(1))),$(subst :,_,$(1)),$(subst :,,$(1)))
FORMAL_RESULTS := $(foreach proof,$(FORMAL_PROOFS),$(FORMAL_DIR)/$(call formal_name,$(proof)).result)

.PHONY: proofs proofs-bad formal-results formal-force

proofs:
	@mkdir -p $(FORMAL_DIR)
	@rm -f $(FORMAL_RESULTS)
	@$(FORMAL_MAKE) -j $(FORMAL_JOBS) formal-results || true
	@status=0; \
	for result in $(FORMAL_RESULTS); do \
		if [ -f $$result ]; then cat $$result; else echo "$$(basename $$result .result) MISSING"; status=1; fi; \
		grep -q " PASS " $$result 2>/dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "proofs: FAIL"; exit 1; fi; \
	echo "proofs: PASS"

formal-results: $(FORMAL_RESULTS)

formal-force:

# One line a proof: name, the status that sby reports (or TIMEOUT, ERROR),
# engine and seconds. A run without a DONE line counts as an error.
define formal_rule
$(FORMAL_DIR)/$(call formal_name,$(1)).result: formal-force
	@mkdir -p $(FORMAL_DIR)
	@+file=$(word 1,$(subst :, ,$(1))); task=$(word 2,$(subst :, ,$(1))); \
	name=$(call formal_name,$(1)); \
	begin=$$$$(date +%s); \
	TMPDIR=/tmp timeout $(FORMAL_LIMIT) $(SBY) -f -d $(FORMAL_DIR)/$$$$name $(FORMAL_SBY_DIR)/$$$$file.sby $$$$task \
		> $(FORMAL_DIR)/$$$$name.log 2>&1; \
	rc=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - begin )); \
	status=$$$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(FORMAL_DIR)/$$$$name.log | tail -1); \
	if [ $$$$rc -eq 124 ]; then status=TIMEOUT; fi; \
	if [ -z "$$$$status" ]; then status=ERROR; fi; \
	if [ $$$$rc -ne 0 ] && [ "$$$$status" = PASS ]; then status=ERROR; fi; \
	engine=$$$$(sed -n '/^\[engines\]/{n;p;}' $(FORMAL_SBY_DIR)/$$$$file.sby); \
	echo "$$$$name $$$$status ($$$$engine, $$$$seconds s)" > $$@
endef

$(foreach proof,$(FORMAL_PROOFS),$(eval $(call formal_rule,$(proof))))

# BROKEN EXPANDER
# A copy of the expander in which a seed leaves its own visited bit clear
# must fail the chain of expander proofs, which shows that it can fail.
# The tasks assume each other's facts, so the task that fails is the one
# that asserts the broken fact.
FORMAL_BAD := $(FORMAL_DIR)/bad
FORMAL_BAD_PROOFS := $(filter expander_reads:%,$(FORMAL_PROOFS))
FORMAL_BAD_RESULTS := $(foreach proof,$(FORMAL_BAD_PROOFS),$(FORMAL_BAD)/$(call formal_name,$(proof)).result)

proofs-bad:
	@mkdir -p $(FORMAL_BAD)
	@rm -f $(FORMAL_BAD_RESULTS)
	@sed 's/ | (ring_position & {64{decide_seed}})//' rtl/expander.sv > $(FORMAL_BAD)/expander.sv
	@if cmp -s rtl/expander.sv $(FORMAL_BAD)/expander.sv; then echo "proofs-bad: the edit did not apply"; exit 1; fi
	@sed 's#^rtl/expander.sv#$(abspath $(FORMAL_BAD))/expander.sv#' formal/expander_reads.sby > $(FORMAL_BAD)/expander_reads.sby
	@$(FORMAL_MAKE) -j $(FORMAL_JOBS) FORMAL_DIR=$(FORMAL_BAD) FORMAL_SBY_DIR=$(FORMAL_BAD) \
		FORMAL_PROOFS="$(FORMAL_BAD_PROOFS)" formal-results || true
	@failed=0; \
	for result in $(FORMAL_BAD_RESULTS); do \
		[ -f $$result ] || { echo "proofs-bad: $$(basename $$result .result) gave no result"; exit 1; }; \
		cat $$result; \
		if grep -q " PASS " $$result; then :; \
		elif grep -q -E " (FAIL|UNKNOWN) " $$result; then failed=1; \
		else echo "proofs-bad: $$(basename $$result .result) did not run to a result"; exit 1; fi; \
	done; \
	grep -h "failed assertion" $(FORMAL_BAD)/*.log | sed 's/.*summary: *//' | sort -u; \
	if [ $$failed -eq 0 ]; then echo "proofs-bad: the broken expander passed"; exit 1; fi; \
	echo "proofs-bad: the broken expander fails as it should"
