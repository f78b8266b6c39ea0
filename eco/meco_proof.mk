# PROOF OF THE SYMMETRIC CLIPPING
# The patched RTL is proved equal to the frozen RTL with every LLR field of
# 6'b100000 sent as 6'b100001. The demapper is proved on its own from its
# reset, because its LLR registers hold the mapped value and pair with no
# register of the frozen demapper. The rest of the block is proved register
# by register with llr_data left out of both designs.
MECO_PROOF_DIR := $(MECO_DIR)/proof
MECO_PROOF_THREADS := 4
MECO_REFERENCE := rtl/rdfe_demapper.sv eco/meco/proof/rdfe_llr_map.sv eco/meco/proof/rdfe_demapper_reference.sv
MECO_FAULTS := meco_keeps_minus32 meco_clip_in_high_bits

include tools/meco_eq.mk

.PHONY: meco-proof meco-proof-test

# Demapper netlist from $(2), proved against the mapped frozen demapper in $(1)
define meco_clip_proof
	rm -rf $(1) && mkdir -p $(1)/in
	$(call meco_demapper_netlist,$(1),$(2))
	$(call meco_demapper_reference,$(1),rdfe_demapper_reference,$(MECO_REFERENCE))
	$(call meco_eq_job,$(1),tools/meco_clip_eq.yaml.in,$(3))
endef

meco-proof: $(MECO_SRC)/patched $(SRAM_LIB)
	diff -rq -x rdfe_demapper.sv rtl $(MECO_SRC)/rtl

	$(call meco_clip_proof,$(MECO_PROOF_DIR)/clip,$(MECO_SRC)/rtl/rdfe_demapper.sv,0)

	rm -rf $(MECO_PROOF_DIR)/unit && mkdir -p $(MECO_PROOF_DIR)/unit/in
	cp $(MECO_PROOF_DIR)/clip/in/net.v $(MECO_PROOF_DIR)/unit/in/net.v
	$(call meco_demapper_reference,$(MECO_PROOF_DIR)/unit,rdfe_demapper,$(MECO_SRC)/rtl/rdfe_demapper.sv)
	$(call meco_eq_job,$(MECO_PROOF_DIR)/unit,tools/meco_unit_eq.yaml.in,0)

	rm -rf $(MECO_PROOF_DIR)/rest
	$(call meco_block_netlist,$(MECO_PROOF_DIR)/rest,$(MECO_SRC)/files.f)
	python3 tools/drop_output.py llr_data $(MECO_PROOF_DIR)/rest/synth/rdfe.v $(MECO_PROOF_DIR)/rest/in/net.v
	$(call meco_block_reference,$(MECO_PROOF_DIR)/rest,rdfe,$(RTL),llr_data)
	$(call meco_eq_job,$(MECO_PROOF_DIR)/rest,tools/meco_rest_eq.yaml.in,0)
	@echo "the patched RTL equals the frozen RTL with 6'b100000 sent as 6'b100001"

# Each wrong clipping applies to the patched copy and must give a difference
# on llr_data. A crash or an exhausted budget ends with another status.
meco-proof-test: $(MECO_SRC)/patched $(SRAM_LIB)
	for fault in $(MECO_FAULTS); do \
	  rm -rf $(MECO_PROOF_DIR)/faults/$$fault && mkdir -p $(MECO_PROOF_DIR)/faults/$$fault && \
	  cp -r $(MECO_SRC)/rtl $(MECO_PROOF_DIR)/faults/$$fault/rtl && \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MECO_PROOF_DIR)/faults/$$fault < tests/faults/$$fault.patch && \
	  ! diff -q $(MECO_SRC)/rtl/rdfe_demapper.sv $(MECO_PROOF_DIR)/faults/$$fault/rtl/rdfe_demapper.sv > /dev/null || exit 1; \
	done
	$(call meco_clip_proof,$(MECO_PROOF_DIR)/faults/meco_keeps_minus32/clip,$(MECO_PROOF_DIR)/faults/meco_keeps_minus32/rtl/rdfe_demapper.sv,1)
	$(call meco_llr_difference,$(MECO_PROOF_DIR)/faults/meco_keeps_minus32/clip)
	$(call meco_clip_proof,$(MECO_PROOF_DIR)/faults/meco_clip_in_high_bits/clip,$(MECO_PROOF_DIR)/faults/meco_clip_in_high_bits/rtl/rdfe_demapper.sv,1)
	$(call meco_llr_difference,$(MECO_PROOF_DIR)/faults/meco_clip_in_high_bits/clip)
	@echo "the clipping proof rejects both wrong clippings"
