# DIRECTED CHECKS
WEAK_DIR := $(BUILD)/weak

.PHONY: check-feedback-width check-feedback-width-test check-mutant-equivalent check-mutant-equivalent-test

# Copy of the RTL in $(1) with the patch $(2) applied, and its file list
define rtl_copy
	rm -rf $(1)/rtl && mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -p1 --no-backup-if-mismatch -d $(1) < $(2)
	! diff -rq rtl $(1)/rtl > /dev/null
	sed 's|^rtl/|$(1)/rtl/|' rtl/files.f > $(1)/files.f
endef

# FEEDBACK WIDTH
FEEDBACK_DIR := $(WEAK_DIR)/feedback

feedback_run = $(call sim_check,feedback_width_tb,$(SIM_RTL_MODELS) $(2) tests/feedback_width_tb.sv,$(1)/sim.log); \
  status=$$?; grep '^FEEDBACK' $(1)/sim.log; \
  test $$status -eq 0 && grep -q '^FEEDBACK PASS' $(1)/sim.log

check-feedback-width:
	python3 tests/feedback_width_case.py --check
	rm -rf $(FEEDBACK_DIR)/rtl && mkdir -p $(FEEDBACK_DIR)/rtl
	$(call feedback_run,$(FEEDBACK_DIR)/rtl,$(RTL))

# A stale copy of the case must fail its check, and a copy of the RTL whose
# feedback sum is 22 bits wide must fail on the LLR words.
check-feedback-width-test:
	rm -rf $(FEEDBACK_DIR)/stale && mkdir -p $(FEEDBACK_DIR)
	cp -r tests/feedback_width $(FEEDBACK_DIR)/stale
	sed -i '1s/[0-9a-f]\{6\}$$/ffffff/' $(FEEDBACK_DIR)/stale/llr.hex
	! cmp -s tests/feedback_width/llr.hex $(FEEDBACK_DIR)/stale/llr.hex
	! python3 tests/feedback_width_case.py --check --case $(FEEDBACK_DIR)/stale > $(FEEDBACK_DIR)/stale/check.out
	grep -q 'llr.hex differs from the generator output' $(FEEDBACK_DIR)/stale/check.out
	python3 tests/feedback_width_case.py --check
	$(call rtl_copy,$(FEEDBACK_DIR)/narrow,tests/faults/feedback_sum_22_bits.patch)
	rm -rf $(FEEDBACK_DIR)/narrow/sim && mkdir -p $(FEEDBACK_DIR)/narrow/sim
	! { $(call feedback_run,$(FEEDBACK_DIR)/narrow/sim,$(addprefix $(FEEDBACK_DIR)/narrow/,$(RTL))); }
	grep -q '^FEEDBACK llr_data [0-9a-f]* at edge [0-9]*, expected' $(FEEDBACK_DIR)/narrow/sim/sim.log
	grep -q '^FEEDBACK FAIL' $(FEEDBACK_DIR)/narrow/sim/sim.log
	@echo "check-feedback-width rejects the 22-bit feedback sum"

# SURVIVING MUTANT
# The position load of lane 0 stuck at 1 survives every simulation, so the
# synthesized copy must be proved equal to the RTL. Its twin on lane 1, stuck
# at 0, shows that the same proof rejects a change that an output can see.
MUTANT_DIR := $(WEAK_DIR)/mutant

check-mutant-equivalent: $(SRAM_LIB)
	$(call rtl_copy,$(MUTANT_DIR)/lane0_high,tests/faults/position_load_lane0_stuck_high.patch)
	$(call eq_copy,$(MUTANT_DIR)/lane0_high/files.f,$(MUTANT_DIR)/lane0_high,0)
	@echo "the lane 0 position load stuck at 1 is equivalent to the RTL"

check-mutant-equivalent-test: $(SRAM_LIB)
	$(call rtl_copy,$(MUTANT_DIR)/lane1_low,tests/faults/position_load_lane1_stuck_low.patch)
	$(call eq_copy,$(MUTANT_DIR)/lane1_low/files.f,$(MUTANT_DIR)/lane1_low,1)
	@echo "check-mutant-equivalent rejects the lane 1 position load stuck at 0"
