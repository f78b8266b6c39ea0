# PROOF OF THE SYMMETRIC CLIPPING
# The netlist of the patched block is proved equal to the frozen RTL with
# every LLR field of 6'b100000 sent as 6'b100001. The golden keeps the frozen
# demapper and takes llr_data through the map at the top, so that every
# register of the netlist pairs by name with one of the golden.
MECO_PROOF_DIR := $(MECO_DIR)/proof
MECO_PROOF_THREADS := 4
MECO_GOLDEN := $(MECO_PROOF_DIR)/golden
MECO_GOLDEN_RTL := $(filter-out rtl/rdfe.sv,$(RTL)) eco/meco/proof/rdfe_llr_map.sv $(MECO_GOLDEN)/rtl/rdfe.sv
MECO_FAULTS := meco_field_unclipped meco_clip_in_high_bits meco_clip_twice
MECO_FAULT_DIR := $(MECO_PROOF_DIR)/faults

include tools/meco_eq.mk

.PHONY: meco-proof meco-proof-test

# GOLDEN
$(MECO_GOLDEN)/in/ref.v: $(RTL) rtl/files.f eco/meco/proof/rdfe_llr_map.sv eco/meco/proof/rdfe_reference.patch $(SRAM_LIB)
	rm -rf $(MECO_GOLDEN) && mkdir -p $(MECO_GOLDEN)/rtl
	cp rtl/rdfe.sv $(MECO_GOLDEN)/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MECO_GOLDEN) < eco/meco/proof/rdfe_reference.patch > $(MECO_GOLDEN)/patch.out \
	  || { cat $(MECO_GOLDEN)/patch.out; exit 1; }
	$(call meco_block_reference,$(MECO_GOLDEN),$(MECO_GOLDEN_RTL))

# Netlist of the file list $(2) in $(1), proved against the golden by the job
# $(3), which must end with exit status $(4)
define meco_block_proof
	rm -rf $(1) && mkdir -p $(1)
	$(call meco_block_netlist,$(1),$(2))
	$(call meco_eq_job,$(1),$(MECO_GOLDEN),$(3),$(4))
endef

# PROOF
# The patched rdfe.sv may differ from the frozen one only in the renamed port
# of the demapper.
meco-proof: $(MECO_SRC)/patched $(MECO_GOLDEN)/in/ref.v
	diff -rq -x rdfe_demapper.sv -x rdfe.sv rtl $(MECO_SRC)/rtl
	diff rtl/rdfe.sv $(MECO_SRC)/rtl/rdfe.sv | grep '^[<>]' > $(MECO_PROOF_DIR)/top.diff || true
	printf '%s\n' '<     .llr_data      (llr_data),' '>     .llr_out       (llr_data),' | cmp -s - $(MECO_PROOF_DIR)/top.diff \
	  || { cat $(MECO_PROOF_DIR)/top.diff; exit 1; }

	$(call meco_block_proof,$(MECO_PROOF_DIR)/block,$(MECO_SRC)/files.f,$(MECO_PAIRED_JOB),0)

	rm -rf $(MECO_PROOF_DIR)/reset && mkdir -p $(MECO_PROOF_DIR)/reset
	cp -r $(MECO_PROOF_DIR)/block/in $(MECO_PROOF_DIR)/reset/
	$(call meco_eq_job,$(MECO_PROOF_DIR)/reset,$(MECO_GOLDEN),$(MECO_RESET_JOB),0)
	@echo "the patched block equals the frozen RTL with 6'b100000 sent as 6'b100001, register by register and from both resets"

# WRONG CLIPPINGS
# Each patch applies to a copy of the patched RTL. The two that change
# llr_data must give a difference on the expected bit from both resets. The
# one that changes only the LLR register must fail the paired job at the next
# state of bit 0 of each field. A crash or an exhausted budget ends otherwise.
meco-proof-test: $(MECO_SRC)/patched $(MECO_GOLDEN)/in/ref.v
	for fault in $(MECO_FAULTS); do \
	  rm -rf $(MECO_FAULT_DIR)/$$fault && mkdir -p $(MECO_FAULT_DIR)/$$fault && \
	  cp -r $(MECO_SRC)/rtl $(MECO_FAULT_DIR)/$$fault/rtl && \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MECO_FAULT_DIR)/$$fault < tests/faults/$$fault.patch && \
	  ! diff -q $(MECO_SRC)/rtl/rdfe_demapper.sv $(MECO_FAULT_DIR)/$$fault/rtl/rdfe_demapper.sv > /dev/null && \
	  sed 's|^rtl/|$(MECO_FAULT_DIR)/'$$fault'/rtl/|' rtl/files.f > $(MECO_FAULT_DIR)/$$fault/files.f || exit 1; \
	done

	$(call meco_block_proof,$(MECO_FAULT_DIR)/meco_field_unclipped/block,$(MECO_FAULT_DIR)/meco_field_unclipped/files.f,$(MECO_RESET_JOB),1)
	$(call meco_output_difference,$(MECO_FAULT_DIR)/meco_field_unclipped/block,llr_data\[6\])

	$(call meco_block_proof,$(MECO_FAULT_DIR)/meco_clip_in_high_bits/block,$(MECO_FAULT_DIR)/meco_clip_in_high_bits/files.f,$(MECO_RESET_JOB),1)
	$(call meco_output_difference,$(MECO_FAULT_DIR)/meco_clip_in_high_bits/block,llr_data\[12\])

	$(call meco_block_proof,$(MECO_FAULT_DIR)/meco_clip_twice/block,$(MECO_FAULT_DIR)/meco_clip_twice/files.f,$(MECO_PAIRED_JOB),2)
	$(call meco_register_difference,$(MECO_FAULT_DIR)/meco_clip_twice/block,$(foreach bit,0 6 12 18,u_demapper.llr_data[$(bit)]))
	@echo "the clipping proof rejects the three wrong clippings"
