# SPARE CELLS
# The placement stage inserts the modules (flow/spares.tcl) and writes the
# plan; this check reads the final DEF and netlist of a revision against it.
# SPARE_MODULES and SPARE_BOUND_UM are the numbers of the plan in the
# floorplan and clocking notes, section Spare cells.
SPARE_MODULES := 84
SPARE_BOUND_UM := 300
SPARE_PLAN := $(FLOW_DIR)/3_spares.txt
CHECK_SPARES = python3 scripts/check_spares.py --plan $(SPARE_PLAN) \
  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(FLOW_DIR)/sram.lef \
  --modules $(SPARE_MODULES) --bound $(SPARE_BOUND_UM)

.PHONY: check-spares check-spares-eco check-spares-test spare-maps

# The spare-cell map of each revision: instance, type, cell, module,
# lower-left corner, orientation and tie net.
spare-maps: check-spares check-spares-eco
	@echo "spare-cell maps: $(FLOW_DIR)/spare_map.csv $(ECO_DIR)/spare_map.csv"

check-spares: $(FLOW_DIR)/6_final.odb
	$(CHECK_SPARES) --def $(FLOW_DIR)/6_final.def --netlist $(FLOW_DIR)/6_final.v \
	  --map $(FLOW_DIR)/spare_map.csv > $(FLOW_DIR)/spares.txt || { cat $(FLOW_DIR)/spares.txt; exit 1; }
	grep -E '^(SPARES|FAIL)|largest' $(FLOW_DIR)/spares.txt

# The second revision keeps every spare exactly where the base has it.
check-spares-eco: $(ECO_DIR)/final.odb
	$(CHECK_SPARES) --def $(ECO_DIR)/final.def --netlist $(ECO_DIR)/final.v --reference $(ECO_DIR)/0_base.def \
	  --map $(ECO_DIR)/spare_map.csv > $(ECO_DIR)/spares.txt || { cat $(ECO_DIR)/spares.txt; exit 1; }
	grep -E '^(SPARES|FAIL)|largest|reference' $(ECO_DIR)/spares.txt

# Each fault, written into a copy of the base's DEF or netlist, must fail
# the check with its own message; so must a bound below the largest
# distance, and the ECO revision's check against a reference with one
# spare moved.
SPARE_TEST_DIR := $(FLOW_DIR)/spares_test
spare_fault = $(CHECK_SPARES) --def $(FLOW_DIR)/6_final.def --netlist $(FLOW_DIR)/6_final.v \
  --make-fault $(1) --make-fault-out $(SPARE_TEST_DIR)/$(1).$(if $(findstring netlist,$(1)),v,def)

define spare_expect_fail
	! $(CHECK_SPARES) $(1) > $(SPARE_TEST_DIR)/$(2).out 2>&1
	grep -q '^FAIL  $(3)' $(SPARE_TEST_DIR)/$(2).out
	@echo "check-spares rejects: $(2)"
endef

check-spares-test: $(FLOW_DIR)/6_final.odb
	rm -rf $(SPARE_TEST_DIR) && mkdir -p $(SPARE_TEST_DIR)
	$(call spare_fault,move)
	$(call spare_expect_fail,--def $(SPARE_TEST_DIR)/move.def --netlist $(FLOW_DIR)/6_final.v,move,every spare within)
	$(call spare_expect_fail,--def $(FLOW_DIR)/6_final.def --netlist $(FLOW_DIR)/6_final.v \
	  --reference $(SPARE_TEST_DIR)/move.def,moved-against-reference,every spare placed as in the reference)
	$(call spare_fault,missing)
	$(call spare_expect_fail,--def $(SPARE_TEST_DIR)/missing.def --netlist $(FLOW_DIR)/6_final.v,missing,every planned spare is in the layout)
	$(call spare_fault,floating)
	$(call spare_expect_fail,--def $(SPARE_TEST_DIR)/floating.def --netlist $(FLOW_DIR)/6_final.v,floating,every spare input is connected (DEF))
	$(call spare_fault,loaded)
	$(call spare_expect_fail,--def $(SPARE_TEST_DIR)/loaded.def --netlist $(FLOW_DIR)/6_final.v,loaded,no spare output has a load (DEF))
	$(call spare_fault,floating-netlist)
	$(call spare_expect_fail,--def $(FLOW_DIR)/6_final.def --netlist $(SPARE_TEST_DIR)/floating-netlist.v,floating-netlist,every spare input is connected (netlist))
	$(call spare_fault,loaded-netlist)
	$(call spare_expect_fail,--def $(FLOW_DIR)/6_final.def --netlist $(SPARE_TEST_DIR)/loaded-netlist.v,loaded-netlist,no spare output has a load (netlist))
	$(call spare_expect_fail,--def $(FLOW_DIR)/6_final.def --netlist $(FLOW_DIR)/6_final.v --bound 100,far,every register within)
	echo spare_m99_nand2 > $(SPARE_TEST_DIR)/unknown_used.txt
	$(call spare_expect_fail,--def $(FLOW_DIR)/6_final.def --netlist $(FLOW_DIR)/6_final.v \
	  --used $(SPARE_TEST_DIR)/unknown_used.txt,unknown-used,every used spare is in the plan)
	# a spare listed as used may drive a load, and must in both views
	grep -o 'spare_m[0-9]*_nand2' $(SPARE_TEST_DIR)/loaded.out | head -1 > $(SPARE_TEST_DIR)/used.txt
	test -s $(SPARE_TEST_DIR)/used.txt
	grep -q "$$(cat $(SPARE_TEST_DIR)/used.txt)" $(SPARE_TEST_DIR)/loaded-netlist.out
	$(CHECK_SPARES) --def $(SPARE_TEST_DIR)/loaded.def --netlist $(SPARE_TEST_DIR)/loaded-netlist.v \
	  --used $(SPARE_TEST_DIR)/used.txt > $(SPARE_TEST_DIR)/used.out
	$(call spare_expect_fail,--def $(SPARE_TEST_DIR)/loaded.def --netlist $(FLOW_DIR)/6_final.v \
	  --used $(SPARE_TEST_DIR)/used.txt,used-idle-netlist,every used spare drives a load (netlist))
	@echo "check-spares rejects every fault"
