# COMPACT CHECKS
# The floorplan and scan check at the compact's own starting utilization,
# the grid against the base's design, the spare plan's count, cells and
# bound in its re-derived bins, and the scan shift of the routed netlist.
# Each has a broken copy that it must reject. The frozen check of sign-off
# holds the ports and the pin order against the base.
COMPACT_PNR ?= $(COMPACT_DIR)/pnr
COMPACT_CHECK_DIR := $(COMPACT_DIR)/checks
COMPACT_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  --lef $(FLOW_DIR)/sram.lef --floorplan $(COMPACT_PNR)/1_floorplan.def --flow compact \
  --utilization $(shell awk 'BEGIN { print $(COMPACT_UTILIZATION) * 100 }')
COMPACT_CHECK_GRID = python3 compact/check_grid.py --sram-lef $(FLOW_DIR)/sram.lef $(FLOW_DIR)/6_final.def
COMPACT_CHECK_SPARES = python3 scripts/check_spares.py --plan $(COMPACT_PNR)/3_spares.txt \
  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(FLOW_DIR)/sram.lef \
  --modules $(SPARE_MODULES) --bound $(SPARE_BOUND_UM)

.PHONY: compact-checks compact-check-floorplan compact-check-floorplan-test compact-check-grid \
  compact-check-grid-test compact-check-spares compact-check-spares-test compact-check-scan compact-check-scan-test

compact-checks: compact-check-floorplan compact-check-floorplan-test compact-check-grid compact-check-grid-test \
  compact-check-spares compact-check-spares-test compact-check-scan compact-check-scan-test

compact-check-floorplan:
	mkdir -p $(COMPACT_CHECK_DIR)
	$(COMPACT_CHECK_FLOORPLAN) --placed $(COMPACT_PNR)/3_place.def > $(COMPACT_CHECK_DIR)/floorplan.txt \
	  || { cat $(COMPACT_CHECK_DIR)/floorplan.txt; exit 1; }
	grep -E 'utilization|passed' $(COMPACT_CHECK_DIR)/floorplan.txt

compact-check-floorplan-test:
	mkdir -p $(COMPACT_CHECK_DIR)
	sed -E '/u_sram_b0_even[./]u_macro /s/\) N /) S /' $(COMPACT_PNR)/3_place.def > $(COMPACT_CHECK_DIR)/turned_macro.def
	! cmp -s $(COMPACT_PNR)/3_place.def $(COMPACT_CHECK_DIR)/turned_macro.def
	! $(COMPACT_CHECK_FLOORPLAN) --placed $(COMPACT_CHECK_DIR)/turned_macro.def > $(COMPACT_CHECK_DIR)/turned_macro.out 2>&1
	grep -q 'orientation' $(COMPACT_CHECK_DIR)/turned_macro.out
	! python3 scripts/check_floorplan.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(FLOW_DIR)/sram.lef \
	  --floorplan $(COMPACT_PNR)/1_floorplan.def --flow compact --placed $(COMPACT_PNR)/3_place.def \
	  > $(COMPACT_CHECK_DIR)/base_utilization.out 2>&1
	grep -q 'FAIL.*utilization at the floorplan' $(COMPACT_CHECK_DIR)/base_utilization.out
	@echo "compact-check-floorplan rejects the turned macro and the base's utilization"

compact-check-grid:
	mkdir -p $(COMPACT_CHECK_DIR)
	$(COMPACT_CHECK_GRID) $(COMPACT_PNR)/6_final.def $(COMPACT_GRID_BAND) > $(COMPACT_CHECK_DIR)/grid.txt \
	  || { cat $(COMPACT_CHECK_DIR)/grid.txt; exit 1; }
	tail -1 $(COMPACT_CHECK_DIR)/grid.txt
	grep -c '^sources.V[A-Z]* = ' signoff/rdfe_compact_power.toml | grep -qx 2

compact-check-grid-test:
	mkdir -p $(COMPACT_CHECK_DIR)
	$(COMPACT_CHECK_GRID) $(COMPACT_PNR)/6_final.def --make-fault $(COMPACT_CHECK_DIR)/shifted_strap.def
	! $(COMPACT_CHECK_GRID) $(COMPACT_CHECK_DIR)/shifted_strap.def $(COMPACT_GRID_BAND) > $(COMPACT_CHECK_DIR)/shifted_strap.out 2>&1
	grep -q '^FAIL  V[A-Z]* met4 pitch' $(COMPACT_CHECK_DIR)/shifted_strap.out
	@echo "compact-check-grid rejects the shifted strap"

compact-check-spares:
	mkdir -p $(COMPACT_CHECK_DIR)
	$(COMPACT_CHECK_SPARES) --def $(COMPACT_PNR)/6_final.def --netlist $(COMPACT_PNR)/6_final.v --map $(COMPACT_PNR)/spare_map.csv \
	  > $(COMPACT_CHECK_DIR)/spares.txt || { cat $(COMPACT_CHECK_DIR)/spares.txt; exit 1; }
	grep -E '^(SPARES|FAIL)|largest' $(COMPACT_CHECK_DIR)/spares.txt
	sed -n '2p;5p' $(FLOW_DIR)/3_spares.txt > $(COMPACT_CHECK_DIR)/base_plan.txt
	sed -n '2p;5p' $(COMPACT_PNR)/3_spares.txt | diff $(COMPACT_CHECK_DIR)/base_plan.txt -

compact-check-spares-test:
	mkdir -p $(COMPACT_CHECK_DIR)
	$(COMPACT_CHECK_SPARES) --def $(COMPACT_PNR)/6_final.def --netlist $(COMPACT_PNR)/6_final.v --make-fault move \
	  --make-fault-out $(COMPACT_CHECK_DIR)/spare_moved.def
	! $(COMPACT_CHECK_SPARES) --def $(COMPACT_CHECK_DIR)/spare_moved.def --netlist $(COMPACT_PNR)/6_final.v \
	  > $(COMPACT_CHECK_DIR)/spare_moved.out 2>&1
	grep -q '^FAIL  every spare within' $(COMPACT_CHECK_DIR)/spare_moved.out
	@echo "compact-check-spares rejects the moved spare"

compact-check-scan:
	$(MAKE) check-scan SCAN_NETLIST=$(COMPACT_PNR)/6_final.v CHECK_DIR=$(COMPACT_CHECK_DIR)

compact-check-scan-test: lp/tie_test_enable.py
	rm -rf $(COMPACT_CHECK_DIR)/gate_test && mkdir -p $(COMPACT_CHECK_DIR)/gate_test
	python3 lp/tie_test_enable.py $(COMPACT_PNR)/6_final.v $(COMPACT_CHECK_DIR)/gate_test/tied.v
	test $$(diff $(COMPACT_PNR)/6_final.v $(COMPACT_CHECK_DIR)/gate_test/tied.v | grep -c '^>') -eq 1
	! $(MAKE) check-scan SCAN_NETLIST=$(COMPACT_CHECK_DIR)/gate_test/tied.v CHECK_DIR=$(COMPACT_CHECK_DIR)/gate_test \
	  > $(COMPACT_CHECK_DIR)/gate_test/check.out 2>&1
	grep '^FAULT chain' $(COMPACT_CHECK_DIR)/gate_test/check.out
	@echo "the shift check rejects the netlist with one gate's test enable tied low"
