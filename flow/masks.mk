# MASK COMPARISON
# The third revision may change the routing masks alone: mcon, met1 to met4
# and the vias between them, with their pin and label datatypes. Every layer
# and datatype of the two GDS files is compared, and a change on any other
# one fails. The power grid is compared by net in the metal-only checks, so
# this check does not judge it.
MASKS_DIR := $(BUILD)/masks
MASKS_REF ?= $(ECO_DIR)/final.gds
MASKS_NEW ?= $(MECO_LAYOUT)/final.gds
MASKS_JOBS ?= 4
MASKS_TIMEOUT ?= 1800
CHECK_MASKS = timeout $(MASKS_TIMEOUT) python3 scripts/check_masks.py --jobs $(MASKS_JOBS)

.PHONY: check-masks check-masks-test

check-masks:
	mkdir -p $(MASKS_DIR)
	$(CHECK_MASKS) $(MASKS_REF) $(MASKS_NEW) > $(MASKS_DIR)/masks.txt 2>&1 || { cat $(MASKS_DIR)/masks.txt; exit 1; }
	cat $(MASKS_DIR)/masks.txt

# OWN TEST
# Small layouts from tests/mask_cases.py, each compared with the reference.
# A case passes only with its exit status and its summary lines, so a crash
# is never taken for the expected failure. Arguments: case, exit status, two
# lines that must be printed and one that must not.
MASKS_TEST_DIR := $(MASKS_DIR)/test

define masks_case
	$(CHECK_MASKS) $(MASKS_TEST_DIR)/reference.gds $(MASKS_TEST_DIR)/$(1).gds > $(MASKS_TEST_DIR)/$(1).out 2>&1; \
	  test $$? -eq $(2) || { cat $(MASKS_TEST_DIR)/$(1).out; echo "$(1) must end with status $(2)"; exit 1; }
	grep -q -E '$(3)' $(MASKS_TEST_DIR)/$(1).out
	$(if $(4),grep -q -E '$(4)' $(MASKS_TEST_DIR)/$(1).out)
	$(if $(5),! grep -q -E '$(5)' $(MASKS_TEST_DIR)/$(1).out)
	@echo "check-masks-test: $(1) ends with status $(2) as expected"
endef

MASKS_PASS_NONE := ^PASS  masks: 0 fixed and 0 routing layers differ$$
MASKS_PASS_ONE := ^PASS  masks: 0 fixed and 1 routing layers differ$$
MASKS_FAIL_ONE := ^FAIL  masks: 1 fixed and 0 routing layers differ$$

check-masks-test:
	rm -rf $(MASKS_TEST_DIR)
	python3 tests/mask_cases.py $(MASKS_TEST_DIR)
	$(call masks_case,reference,0,$(MASKS_PASS_NONE),,^[0-9]+/[0-9]+ )
	$(call masks_case,poly_moved,1,$(MASKS_FAIL_ONE),^FAIL  66/20 poly: )
	$(call masks_case,met2_changed,0,$(MASKS_PASS_ONE),^69/20 +met2 .* routing$$)
	$(call masks_case,li1_split,0,$(MASKS_PASS_NONE),,^67/20 )
	$(call masks_case,mcon_added,0,$(MASKS_PASS_ONE),^67/44 +mcon .* routing$$,^67/20 )
	$(call masks_case,met5_changed,1,$(MASKS_FAIL_ONE),^FAIL  72/20 met5: )
	$(call masks_case,li1_grown,1,$(MASKS_FAIL_ONE),^FAIL  67/20 li1: )
	$(call masks_case,li1_label_renamed,1,$(MASKS_FAIL_ONE),^FAIL  67/5 li1.label: .* 4 labels unmatched)
	$(call masks_case,met1_label_moved,0,$(MASKS_PASS_ONE),^68/5 +met1.label +0.000000 +2 +both +routing$$)
	$(call masks_case,via4_removed,1,$(MASKS_FAIL_ONE),^FAIL  71/44 via4: .* in reference only$$)
	$(call masks_case,no_top,2,^FAIL  run: .* must have exactly one top cell)
	$(call masks_case,garbage,2,^FAIL  run: cannot read)
	$(call masks_case,missing,2,^FAIL  run: cannot read)
	@echo "check-masks-test: every case as expected"
