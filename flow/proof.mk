# MUTANT PROOF
# Each survivor of the sample reader is proved unseen by the rest of the
# design, by k-induction on a miter of the RTL and a patched copy. The
# observable lane 1 mutant must give a counterexample in the same miter.
PROOF_DIR := $(BUILD)/weak/proof
PROOF_SBY := tests/mutant_proof/sample_reader.sby
PROOF_WALL_S ?= 300

.PHONY: check-mutant-proof check-mutant-proof-test

# Patched copy in $(PROOF_DIR)/$(1), the reader renamed to sit beside the RTL's
define proof_copy
	$(call rtl_copy,$(PROOF_DIR)/$(1),$(2))
	sed 's/^module rdfe_sample_reader #/module rdfe_sample_reader_mutant #/' \
	  $(PROOF_DIR)/$(1)/rtl/rdfe_sample_reader.sv > $(PROOF_DIR)/$(1)/rdfe_sample_reader_mutant.sv
	grep -q '^module rdfe_sample_reader_mutant #' $(PROOF_DIR)/$(1)/rdfe_sample_reader_mutant.sv
endef

# One task of the job, with its wall time and verdict. A missing sby or a
# run past PROOF_WALL_S has no verdict, and the callers test sby's status.
define proof_run
	start=$$(date +%s.%N); \
	  MUTANT_PROOF_DIR=$(abspath $(PROOF_DIR)) timeout $(PROOF_WALL_S) \
	    sby -f --prefix $(PROOF_DIR)/sample_reader $(PROOF_SBY) $(1) > $(PROOF_DIR)/$(1).log 2>&1; \
	  status=$$?; end=$$(date +%s.%N); \
	  verdict=$$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $(PROOF_DIR)/$(1).log || echo "no verdict, exit $$status"); \
	  echo "$(1): $$verdict after $$(echo "$$start $$end" | awk '{printf "%.1f", $$2 - $$1}') s"
endef

check-mutant-proof:
	$(call proof_copy,lane0_high,tests/faults/position_load_lane0_stuck_high.patch)
	$(call proof_copy,parity_unreset,tests/faults/parity_delay_no_reset.patch)
	$(call proof_copy,parity_free,tests/faults/parity_delay_free_running.patch)
	$(call proof_run,lane0_high); \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/lane0_high.log \
	    && grep -q 'successful proof by k-induction' $(PROOF_DIR)/lane0_high.log
	$(call proof_run,parity_unreset); \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/parity_unreset.log \
	    && grep -q 'successful proof by k-induction' $(PROOF_DIR)/parity_unreset.log
	$(call proof_run,parity_free); \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/parity_free.log \
	    && grep -q 'successful proof by k-induction' $(PROOF_DIR)/parity_free.log
	@echo "no output read by the design sees either survivor of the sample reader"

# sby ends with status 2 on a counterexample; a build error or an
# undecided proof ends otherwise and fails the test.
check-mutant-proof-test:
	$(call proof_copy,lane1_low,tests/faults/position_load_lane1_stuck_low.patch)
	$(call proof_run,lane1_low); \
	  test $$status -eq 2 && grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/lane1_low.log
	grep 'failed assertion rdfe_sample_reader_miter\.' $(PROOF_DIR)/lane1_low.log
	test -s $(PROOF_DIR)/sample_reader_lane1_low/engine_0/trace.vcd
	@echo "check-mutant-proof rejects the lane 1 position load stuck at 0"
