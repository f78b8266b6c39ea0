# PROOF OF THE 100 MHZ GRADE
# The grade's synthesis of the mended sources (eco/valid.mk) is proved
# against a reference of the low-power revision's sources in LP_SRC, which
# the grade takes unchanged; its final layout is proved by valid-proofs. Synthesis
# moves and copies no register, so the paired job holds every register of
# the netlist to the one of the same name in the reference.
FAST_PROOF_DIR := $(FAST_DIR)/proof
FAST_REFERENCE := $(FAST_PROOF_DIR)/reference
FAST_FAULT := fast_read_address_late
FAST_FAULT_DIR := $(FAST_PROOF_DIR)/faults/$(FAST_FAULT)

include tools/fast_eq.mk

.PHONY: fast-proof fast-proof-block fast-proof-reset fast-proof-test fast-first-difference-test

# REFERENCE
$(FAST_REFERENCE)/in/ref.v: $(LP_SRC)/patched $(SRAM_LIB)
	rm -rf $(FAST_REFERENCE)
	$(call lp_block_reference,$(FAST_REFERENCE),$$(cat $(LP_SRC)/files.f))

# PROOF
# The two jobs are apart, so that make -j2 runs them side by side within
# eight threads.
fast-proof: fast-proof-block fast-proof-reset
	@echo "the grade's netlist equals the low-power sources, register by register and from both resets"

fast-proof-block: $(VALID_FAST_SYNTH)/rdfe.v $(FAST_REFERENCE)/in/ref.v
	rm -rf $(FAST_PROOF_DIR)/block
	$(call lp_block_inputs,$(FAST_PROOF_DIR)/block,$(VALID_FAST_SYNTH))
	$(call lp_eq_job,$(FAST_PROOF_DIR)/block,$(FAST_REFERENCE),$(LP_PAIRED_JOB),0)

fast-proof-reset: $(VALID_FAST_SYNTH)/rdfe.v $(FAST_REFERENCE)/in/ref.v
	rm -rf $(FAST_PROOF_DIR)/reset
	$(call lp_block_inputs,$(FAST_PROOF_DIR)/reset,$(VALID_FAST_SYNTH))
	$(call lp_eq_job,$(FAST_PROOF_DIR)/reset,$(FAST_REFERENCE),$(LP_RESET_JOB),0)

# LATE READ ADDRESS
# A copy of the sources in which bank 1 even takes its read address one edge
# late, synthesized in one pass under the grade's constraints. The job from
# both resets must find the difference at that macro's address pins, and the
# first difference must lead back to the sample reader's address register.
fast-proof-test: $(LP_SRC)/patched $(FAST_REFERENCE)/in/ref.v
	rm -rf $(FAST_FAULT_DIR) && mkdir -p $(FAST_FAULT_DIR)
	cp -r $(LP_SRC)/rtl $(FAST_FAULT_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FAST_FAULT_DIR) < tests/faults/$(FAST_FAULT).patch
	! diff -q $(LP_SRC)/rtl/rdfe.sv $(FAST_FAULT_DIR)/rtl/rdfe.sv > /dev/null
	sed 's|^$(LP_SRC)/rtl/|$(FAST_FAULT_DIR)/rtl/|' $(LP_SRC)/files.f > $(FAST_FAULT_DIR)/files.f
	$(call lp_block_netlist,$(FAST_FAULT_DIR)/block,$(FAST_FAULT_DIR)/files.f,$(FAST_SYNTH_SDC))
	$(call lp_eq_job,$(FAST_FAULT_DIR)/block,$(FAST_REFERENCE),$(LP_RESET_JOB),1)
	$(call fast_first_difference,$(FAST_FAULT_DIR)/block,u_sram_b1_even.u_macro.addr1,u_sample_reader.rd_addr)
	$(call fast_first_difference_test,$(FAST_FAULT_DIR)/block,$(FAST_FAULT_DIR)/broken)
	@echo "the grade's proof rejects the late read address of bank 1 even"

# The script's refusals alone, on the outputs of fast-proof-test
fast-first-difference-test:
	$(call fast_first_difference_test,$(FAST_FAULT_DIR)/block,$(FAST_FAULT_DIR)/broken)
