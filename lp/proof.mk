# PROOF OF THE LOW-POWER CLIPPING
# The low-power synthesis of the mended sources (eco/valid.mk), the netlist
# that sign-off compares the final layout with, is proved equal to the RTL
# with the LLR map on
# the next state of the LLR register, so that every register of the netlist
# pairs by name with one of the reference. A proof on the demapper alone ties
# that reference to the frozen demapper with the map after its register.
LP_PROOF_DIR := $(LP_DIR)/proof
LP_PROOF_THREADS := 4
LP_REFERENCE := $(LP_PROOF_DIR)/reference
LP_MAP := eco/meco/proof/rdfe_llr_map.sv
LP_REFERENCE_RTL := $(patsubst rtl/rdfe_demapper.sv,$(LP_MAP) $(LP_REFERENCE)/rtl/rdfe_demapper.sv,$(RTL))
LP_MAPPED_DEMAPPER := rtl/rdfe_demapper.sv $(LP_MAP) lp/proof/rdfe_demapper_mapped.sv
LP_FAULTS := lp_field_unclipped lp_clip_in_high_bits lp_clip_after_register
LP_FAULT_DIR := $(LP_PROOF_DIR)/faults

include tools/lp_eq.mk

.PHONY: lp-proof lp-proof-block lp-proof-reset lp-proof-demapper
.PHONY: lp-proof-test $(addprefix lp-proof-test-,$(LP_FAULTS))

# REFERENCE
$(LP_REFERENCE)/in/ref.v: $(RTL) rtl/files.f $(LP_MAP) lp/proof/rdfe_reference.patch $(SRAM_LIB)
	rm -rf $(LP_REFERENCE) && mkdir -p $(LP_REFERENCE)/rtl
	cp rtl/rdfe_demapper.sv $(LP_REFERENCE)/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_REFERENCE) < lp/proof/rdfe_reference.patch > $(LP_REFERENCE)/patch.out \
	  || { cat $(LP_REFERENCE)/patch.out; exit 1; }
	$(call lp_block_reference,$(LP_REFERENCE),$(LP_REFERENCE_RTL))

# PROOF
# The three jobs are apart, so that make -j2 runs two of them side by side
# within eight threads.
lp-proof: lp-proof-block lp-proof-reset lp-proof-demapper
	@echo "the low-power block equals the frozen RTL with the map before the LLR register, register by register and from both resets"
	@echo "the patched demapper and that of the reference equal the frozen one with the map after its register, from reset"

lp-proof-block: $(VALID_LP_SYNTH)/rdfe.v $(LP_REFERENCE)/in/ref.v
	rm -rf $(LP_PROOF_DIR)/block
	$(call lp_block_inputs,$(LP_PROOF_DIR)/block,$(VALID_LP_SYNTH))
	$(call lp_eq_job,$(LP_PROOF_DIR)/block,$(LP_REFERENCE),$(LP_PAIRED_JOB),0)

lp-proof-reset: $(VALID_LP_SYNTH)/rdfe.v $(LP_REFERENCE)/in/ref.v
	rm -rf $(LP_PROOF_DIR)/reset
	$(call lp_block_inputs,$(LP_PROOF_DIR)/reset,$(VALID_LP_SYNTH))
	$(call lp_eq_job,$(LP_PROOF_DIR)/reset,$(LP_REFERENCE),$(LP_RESET_JOB),0)

# The reference's own demapper is proved too. Its outputs reach only ports,
# so with it the block jobs tie the netlist to the frozen RTL with the map on
# llr_data, as in the third revision.
lp-proof-demapper: $(LP_SRC)/patched $(LP_REFERENCE)/in/ref.v
	$(call lp_demapper_proof,$(LP_PROOF_DIR)/demapper,$(LP_SRC)/rtl/rdfe_demapper.sv,$(LP_MAPPED_DEMAPPER),0)
	$(call lp_demapper_proof,$(LP_PROOF_DIR)/reference_demapper,$(LP_REFERENCE)/rtl/rdfe_demapper.sv $(LP_MAP),$(LP_MAPPED_DEMAPPER),0)

# WRONG CLIPPINGS
# Each patch applies to a copy of the low-power RTL in $(LP_FAULT_DIR)/NAME,
# which must then differ from the correct copy.
define lp_fault_copy
	rm -rf $(LP_FAULT_DIR)/$(1) && mkdir -p $(LP_FAULT_DIR)/$(1)
	cp -r $(LP_SRC)/rtl $(LP_FAULT_DIR)/$(1)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_FAULT_DIR)/$(1) < tests/faults/$(1).patch
	! diff -q $(LP_SRC)/rtl/rdfe_demapper.sv $(LP_FAULT_DIR)/$(1)/rtl/rdfe_demapper.sv > /dev/null
	sed 's|^rtl/|$(LP_FAULT_DIR)/$(1)/rtl/|' rtl/files.f > $(LP_FAULT_DIR)/$(1)/files.f
endef

# Fault $(1) in the block, rejected by the job $(2) with exit status $(3)
define lp_fault_block
	rm -rf $(LP_FAULT_DIR)/$(1)/block
	$(call lp_block_netlist,$(LP_FAULT_DIR)/$(1)/block,$(LP_FAULT_DIR)/$(1)/files.f)
	$(call lp_eq_job,$(LP_FAULT_DIR)/$(1)/block,$(LP_REFERENCE),$(2),$(3))
endef

# Fault $(1) in the demapper alone, which must show a difference
define lp_fault_demapper
	$(call lp_demapper_proof,$(LP_FAULT_DIR)/$(1)/demapper,$(LP_FAULT_DIR)/$(1)/rtl/rdfe_demapper.sv,$(LP_MAPPED_DEMAPPER),1)
endef

lp-proof-test: $(addprefix lp-proof-test-,$(LP_FAULTS))
	@echo "the low-power clipping proof rejects the three wrong clippings"

# The two faults in the next state of the LLR register reach llr_data one
# edge later, so the job from both resets shows them at the port.
lp-proof-test-lp_field_unclipped: $(LP_SRC)/patched $(LP_REFERENCE)/in/ref.v
	$(call lp_fault_copy,lp_field_unclipped)
	$(call lp_fault_demapper,lp_field_unclipped)
	$(call meco_output_difference,$(LP_FAULT_DIR)/lp_field_unclipped/demapper,llr_data\[6\])
	$(call lp_fault_block,lp_field_unclipped,$(LP_RESET_JOB),1)
	$(call meco_output_difference,$(LP_FAULT_DIR)/lp_field_unclipped/block,llr_data\[6\])

lp-proof-test-lp_clip_in_high_bits: $(LP_SRC)/patched $(LP_REFERENCE)/in/ref.v
	$(call lp_fault_copy,lp_clip_in_high_bits)
	$(call lp_fault_demapper,lp_clip_in_high_bits)
	$(call meco_output_difference,$(LP_FAULT_DIR)/lp_clip_in_high_bits/demapper,llr_data\[12\])
	$(call lp_fault_block,lp_clip_in_high_bits,$(LP_RESET_JOB),1)
	$(call meco_output_difference,$(LP_FAULT_DIR)/lp_clip_in_high_bits/block,llr_data\[12\])

# The output-side form shows nothing at the port from reset. Only the paired
# job sees it, at the next state of bit 0 of each field.
lp-proof-test-lp_clip_after_register: $(LP_SRC)/patched $(LP_REFERENCE)/in/ref.v
	$(call lp_fault_copy,lp_clip_after_register)
	$(call lp_fault_block,lp_clip_after_register,$(LP_PAIRED_JOB),2)
	$(call lp_register_difference,$(LP_FAULT_DIR)/lp_clip_after_register/block,$(foreach bit,0 6 12 18,u_demapper.llr_data[$(bit)]),$(foreach bit,0 6 12 18,llr_data[$(bit)]))
