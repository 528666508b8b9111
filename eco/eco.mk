# SPARE-CELL ECO
# A functional patch mapped onto the spares of a routed database and routed on
# metal alone. The trial works on a scratch copy of the base and writes nothing
# outside its own folder, so its patch reaches no shipped layout.
BASE_ODB ?= $(FINAL_DIR)/ascidian.odb
ECO_PATCH ?= eco/trial/patch.tcl
ECO_TRIAL_DIR ?= build/eco_trial

.PHONY: eco-trial eco-trial-timing

# Routing starts again in a new session when it stops on a pin without access
# point (exit status 3), at most six times.
eco-trial:
	@case "$(abspath $(ECO_TRIAL_DIR))/" in "$(abspath $(BUILD_DIR))"/*) \
		echo "eco-trial: $(ECO_TRIAL_DIR) lies in the flow's folder"; exit 1;; esac
	@test -f $(BASE_ODB) || { echo "eco-trial: no base database $(BASE_ODB)"; exit 1; }
	@rm -rf $(ECO_TRIAL_DIR)
	@mkdir -p $(ECO_TRIAL_DIR)
	@cp $(BASE_ODB) $(ECO_TRIAL_DIR)/base.odb
	@echo "eco-trial: patch $(ECO_PATCH) on a copy of $(BASE_ODB), log in $(ECO_TRIAL_DIR)/patch.log"
	@env ECO_BASE=$(ECO_TRIAL_DIR)/base.odb ECO_DIR=$(ECO_TRIAL_DIR) ECO_PATCH=$(ECO_PATCH) \
		$(OPENROAD) eco/spare_patch.tcl > $(ECO_TRIAL_DIR)/patch.log 2>&1 || \
		{ grep -E '^(Error|\[ERROR)' $(ECO_TRIAL_DIR)/patch.log; exit 1; }
	@grep '^eco: ' $(ECO_TRIAL_DIR)/patch.log
	@for attempt in 1 2 3 4 5 6; do \
		env ECO_DIR=$(ECO_TRIAL_DIR) $(OPENROAD) eco/spare_route.tcl > $(ECO_TRIAL_DIR)/route_$$attempt.log 2>&1; \
		status=$$?; \
		grep '^eco: ' $(ECO_TRIAL_DIR)/route_$$attempt.log; \
		[ $$status -eq 0 ] && break; \
		[ $$status -eq 3 ] && [ $$attempt -lt 6 ] || \
			{ grep -E '^(Error|\[ERROR)' $(ECO_TRIAL_DIR)/route_$$attempt.log; exit 1; }; \
	done
	@klayout -zz -r flow/lib/stream.py -rd def_file=$(ECO_TRIAL_DIR)/eco.def -rd out=$(ECO_TRIAL_DIR)/eco.gds \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(STREAM_LEFS))" -rd gds="$(STREAM_GDS)" -rd top=ascidian \
		> $(ECO_TRIAL_DIR)/stream.log 2>&1 || { tail -5 $(ECO_TRIAL_DIR)/stream.log; exit 1; }
	@tail -1 $(ECO_TRIAL_DIR)/stream.log

# Extracted timing of the base and the result at SS and FF, side by side with
# half the threads each.
eco-trial-timing:
	@jobs=""; for label in base eco; do \
		env ECO_DIR=$(ECO_TRIAL_DIR) ECO_TIMING_LABEL=$$label THREADS=$$(( ($(THREADS) + 1) / 2 )) \
			$(OPENROAD) eco/spare_timing.tcl > $(ECO_TRIAL_DIR)/timing_$$label.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	grep -h '^eco timing' $(ECO_TRIAL_DIR)/timing_base.log $(ECO_TRIAL_DIR)/timing_eco.log; \
	[ $$status -eq 0 ] || { grep -h -E '^(Error|\[ERROR)' $(ECO_TRIAL_DIR)/timing_*.log; exit 1; }
