# OPERAND-HOLD CASES (run record 074)
# The two cases of model/gen_hold_cases.py in the locked bench. Each fails on
# a copy of its trial whose held registers load one stage late, but passes on
# the trial as written, whose difference needs scan_en high between slots.
# So lp-hold-cases-trial fails, a listed miss.
HOLD_CASE_DIR := $(BUILD)/hold_cases
HOLD_CASE_RUNS := hold_lane_points hold_lock_metrics
LP_BENCH_PERIOD_NS := $(firstword $(shell sed -n 's/.*"period_ns": *\([0-9.]*\).*/\1/p' design_lp.json))

HOLD_TRIAL_hold_lane_points := lp/hold_trial.patch
HOLD_LATE_hold_lane_points := tests/faults/hold_points_late.patch
HOLD_SEEN_hold_lane_points := llr pulse [0-9]+: llr_data|read of 2(04|0c|14) at edge

HOLD_TRIAL_hold_lock_metrics := lp/hold_trial_weights.patch
HOLD_LATE_hold_lock_metrics := tests/faults/hold_weights_late.patch
HOLD_SEEN_hold_lock_metrics := read of 028 at edge

.PHONY: lp-hold-cases lp-hold-cases-trial
.PHONY: $(addprefix lp-hold-case-,$(HOLD_CASE_RUNS)) $(addprefix lp-hold-trial-case-,$(HOLD_CASE_RUNS))

lp-hold-cases: $(addprefix lp-hold-case-,$(HOLD_CASE_RUNS))
	@echo "both operand-hold cases pass on the low-power sources and fail on their trials with the late enable"

lp-hold-cases-trial: $(addprefix lp-hold-trial-case-,$(HOLD_CASE_RUNS))
	@echo "both operand-hold cases fail on their trials"

# The low-power RTL in $(1) with the patches $(2) in their order
define hold_case_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(LP_SRC)/rtl $(1)/rtl
	for p in $(2); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $$p > $(1)/$$(basename $$p .patch).out \
	    || { cat $(1)/$$(basename $$p .patch).out; exit 1; }; \
	done
	! diff -rq $(LP_SRC)/rtl $(1)/rtl > /dev/null
endef

# Case $(1) on the RTL files $(2) into the log $(3), which must end with the
# verdict $(4) and, where $(5) is given, hold a mismatch that matches it
define hold_case_run
	run=$(1); $(call sim_check,rdfe_tb,$(SIM_RTL_MODELS) $(2) $(LP_SRC)/tb/rdfe_tb.sv +test=$(1) \
	  +period_ns=$(LP_BENCH_PERIOD_NS),$(3)); status=$$?; \
	$(call bench_verdict,$(3),$$status); \
	first=$$(grep -m1 '^MISMATCH' $(3)); echo "$(1) $$verdict$${first:+  $$first}"; \
	test $$verdict = $(4) || { echo "$(1): $(4) required"; exit 1; }
	$(if $(5),grep -m1 -E '^MISMATCH at edge [0-9]+: ($(5))' $(3) > /dev/null || { echo "$(1): no mismatch of the form '$(5)'"; exit 1; })
endef

$(addprefix lp-hold-case-,$(HOLD_CASE_RUNS)): lp-hold-case-%: $(MECO_CASES)/generated $(LP_SRC)/patched
	rm -rf $(HOLD_CASE_DIR)/$* && mkdir -p $(HOLD_CASE_DIR)/$*
	$(call hold_case_run,$*,$(LP_RTL),$(HOLD_CASE_DIR)/$*/released.log,pass,)
	$(call hold_case_copy,$(HOLD_CASE_DIR)/$*/late,$(HOLD_TRIAL_$*) $(HOLD_LATE_$*))
	$(call hold_case_run,$*,$(addprefix $(HOLD_CASE_DIR)/$*/late/,$(RTL)),$(HOLD_CASE_DIR)/$*/late.log,FAIL,$(HOLD_SEEN_$*))

$(addprefix lp-hold-trial-case-,$(HOLD_CASE_RUNS)): lp-hold-trial-case-%: $(MECO_CASES)/generated $(LP_SRC)/patched
	rm -rf $(HOLD_CASE_DIR)/trial_$* && mkdir -p $(HOLD_CASE_DIR)/trial_$*
	$(call hold_case_copy,$(HOLD_CASE_DIR)/trial_$*/src,$(HOLD_TRIAL_$*))
	$(call hold_case_run,$*,$(addprefix $(HOLD_CASE_DIR)/trial_$*/src/,$(RTL)),$(HOLD_CASE_DIR)/trial_$*/trial.log,FAIL,$(HOLD_SEEN_$*))
