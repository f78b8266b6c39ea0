# PROOF OF THE COMPACT LAYOUT
# The compact's final layout netlist, with the response-valid clear
# (eco/valid.mk), is proved against a reference of the low-power sources in
# LP_SRC with the low-power proof's two block jobs. A netlist of release
# 4.0's sources, such as a trial's, takes COMPACT_REFERENCE_SRC=LP_BEFORE_SRC
# and a COMPACT_PROOF_DIR of its own.
# Layout keeps the register names of the low-power synthesis, so the paired
# job takes that synthesis' hints. Shift is held off and scan_out leaves both
# designs, as for the placed netlist of the base.
COMPACT_PROOF_DIR := $(COMPACT_DIR)/proof
COMPACT_PROOF_NETLIST ?= $(VALID_DIR)/compact/final.v
COMPACT_REFERENCE_SRC ?= $(LP_SRC)
# The job from both resets leaves the registers free, so it follows the
# stages of a synthesis of the reference's own sources: the mended
# synthesis for LP_SRC. The paired job follows the layout's synthesis.
COMPACT_RESET_HINTS ?= $(VALID_LP_SYNTH)/hints
COMPACT_REFERENCE := $(COMPACT_PROOF_DIR)/reference
COMPACT_FAULT_DIR := $(COMPACT_PROOF_DIR)/faults/read_address_swapped
COMPACT_FAULT_MACRO := u_sram_b1_even.u_macro
COMPACT_FAULT_PIN := addr1
COMPACT_FAULT_BITS := 0 1

include tools/compact_eq.mk

.PHONY: compact-proof compact-proof-block compact-proof-reset compact-proof-test compact-proof-netlist

compact-proof-netlist:
	@test -f $(COMPACT_PROOF_NETLIST) || { echo "no layout netlist at $(COMPACT_PROOF_NETLIST)"; exit 1; }
	@echo "layout netlist $(COMPACT_PROOF_NETLIST)"

# REFERENCE
$(COMPACT_REFERENCE)/in/ref.v: $(COMPACT_REFERENCE_SRC)/patched $(SRAM_LIB)
	rm -rf $(COMPACT_REFERENCE)
	$(call compact_reference,$(COMPACT_REFERENCE),$$(cat $(COMPACT_REFERENCE_SRC)/files.f))

# PROOF
# The two jobs are apart, so that make -j2 runs them side by side within
# eight threads.
compact-proof: compact-proof-block compact-proof-reset
	@echo "the compact's layout netlist equals the low-power sources, register by register and from both resets"

compact-proof-block: compact-proof-netlist $(LP_SYNTH)/rdfe.v $(COMPACT_REFERENCE)/in/ref.v
	rm -rf $(COMPACT_PROOF_DIR)/block
	$(call compact_inputs,$(COMPACT_PROOF_DIR)/block,$(COMPACT_PROOF_NETLIST))
	$(call compact_eq_job,$(COMPACT_PROOF_DIR)/block,$(COMPACT_REFERENCE),$(LP_PAIRED_JOB),0)

compact-proof-reset: compact-proof-netlist $(dir $(COMPACT_RESET_HINTS))rdfe.v $(COMPACT_REFERENCE)/in/ref.v
	rm -rf $(COMPACT_PROOF_DIR)/reset
	$(call compact_inputs,$(COMPACT_PROOF_DIR)/reset,$(COMPACT_PROOF_NETLIST),$(COMPACT_RESET_HINTS))
	$(call compact_eq_job,$(COMPACT_PROOF_DIR)/reset,$(COMPACT_REFERENCE),$(LP_RESET_JOB),0)

# SWAPPED READ ADDRESS
# A copy of the layout netlist with two read-address bits of one macro
# swapped, as a crossed pair of wires would leave them. The job from both
# resets must end with 1 at one of those two pins.
compact-proof-test: compact-proof-netlist $(dir $(COMPACT_RESET_HINTS))rdfe.v $(COMPACT_REFERENCE)/in/ref.v
	rm -rf $(COMPACT_FAULT_DIR) && mkdir -p $(COMPACT_FAULT_DIR)
	python3 compact/swap_pin_bits.py $(COMPACT_FAULT_MACRO) $(COMPACT_FAULT_PIN) $(COMPACT_FAULT_BITS) \
	  $(COMPACT_PROOF_NETLIST) $(COMPACT_FAULT_DIR)/broken.v
	! cmp -s $(COMPACT_PROOF_NETLIST) $(COMPACT_FAULT_DIR)/broken.v
	$(call compact_inputs,$(COMPACT_FAULT_DIR)/reset,$(COMPACT_FAULT_DIR)/broken.v,$(COMPACT_RESET_HINTS))
	$(call compact_eq_job,$(COMPACT_FAULT_DIR)/reset,$(COMPACT_REFERENCE),$(LP_RESET_JOB),1)
	$(call compact_difference,$(COMPACT_FAULT_DIR)/reset,$(COMPACT_FAULT_MACRO),$(COMPACT_FAULT_PIN),$(COMPACT_FAULT_BITS))
	@echo "the compact's proof rejects two swapped read-address bits of $(COMPACT_FAULT_MACRO)"
