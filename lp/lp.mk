# LOW-POWER REVISION (rdfe_lp)
# A new full-layer layout of the 83.2 MHz block with the third revision's
# function, the symmetric clip before the LLR registers. The RTL, model,
# generator and bench stay as they are; make applies the patches to copies
# in LP_SRC, and design_lp.json names those copies. The bench and the
# generator take the third revision's locked patches, so the cases are those
# of the third revision (build/meco/cases, which the patched bench reads).
# The layouts of the low-power revision, the grade and the compact are
# synthesized from the same patches on release 4.0's RTL, in LP_BEFORE_SRC
# (eco/valid.mk); LP_SYNTH_SRC names the copies that a synthesis reads.
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_BEFORE_SRC := $(LP_DIR)/before_src
LP_SYNTH_SRC ?= $(LP_BEFORE_SRC)
LP_PATCHES := lp/rtl.patch eco/meco/model.patch eco/meco/cases.patch eco/meco/bench.patch
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL))

.PHONY: lp-src lp-cases

lp-src: $(LP_SRC)/patched
lp-cases: lp-src meco-cases

# Fresh copies of the RTL folder $(2) in $(1), with the model and bench, then
# every patch in its order. A patch that does not apply cleanly (fuzz
# refused) stops the build. The RTL patch may change the demapper alone.
# $(3) is what the copy of $(2) is made from.
define lp_src_copy
$(1)/patched: $(3) rtl/files.f model/rdfe_model.py model/gen_cases.py tb/rdfe_tb.sv $(LP_PATCHES) lp/lp.mk
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(2) $(1)/rtl
	cp -r model tb $(1)/
	for p in $(LP_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $$$$p > $(1)/$$$$(basename $$$$p .patch).out \
	    || { cat $(1)/$$$$(basename $$$$p .patch).out; exit 1; }; \
	done
	test "$$$$(diff -rq $(2) $(1)/rtl | wc -l)" -eq 1
	! diff -q $(2)/rdfe_demapper.sv $(1)/rtl/rdfe_demapper.sv > /dev/null
	sed 's|^rtl/|$(1)/rtl/|' rtl/files.f > $(1)/files.f
	touch $$@
endef
$(eval $(call lp_src_copy,$(LP_SRC),rtl,$(RTL)))
$(eval $(call lp_src_copy,$(LP_BEFORE_SRC),$(BEFORE_SRC)/rtl,$(BEFORE_SRC)/patched))

# SYNTHESIS
# The first pass gates every bank of four or more registers under one load
# enable. The budget check then times each inferred gate's enable with the
# gate's clock 0.63 ns early; the banks of any gate that misses keep their
# multiplexers in a second pass, which must leave no miss.
LP_SYNTH := $(LP_DIR)/synth
LP_SYNTH_SDC := constraints/lp/rdfe_synth_lp.sdc
LP_GATE_BUDGET_NS := 0.63

.PHONY: lp-synth lp-gate-budget-test

lp-synth: $(LP_SYNTH)/rdfe.v

# One pass into $(1), with the banks of list $(2) kept ungated, under the
# synthesis constraints $(3) (the low-power revision's if empty)
lp_synth_pass = mkdir -p $(1) && FINGERS=$(FINGERS) THREADS=$(THREADS) $(SYNTH_RUN) tools/synth_lp.tcl $(LP_SYNTH_SRC)/files.f \
  $(SRAM_LIB) $(1) $(or $(3),$(LP_SYNTH_SDC)) $(2) > $(1)/synth.log 2>&1 && grep -E 'FLOW-040|SEQ-011' $(1)/synth.log \
  || { tail -20 $(1)/synth.log; exit 1; }

# The budget check of the netlist in $(1), at a budget of $(2) ns
lp_gate_budget = GATE_NETLIST=$(1)/rdfe.v GATE_SDC=$(ECO_SDC) GATE_BUDGET=$(2) GATE_OUT=$(1) SRAM_LIB=$(SRAM_LIB) \
  $(call pnr_run_threads,4) lp/gate_budget.tcl > $(1)/budget.log 2>&1 && tail -1 $(1)/budget.log \
  || { tail -5 $(1)/budget.log; exit 1; }

$(LP_SYNTH)/rdfe.v: $(LP_SYNTH_SRC)/patched tools/synth_lp.tcl $(SDC_FILES) $(ECO_SDC) $(LP_SYNTH_SDC) $(SRAM_LIB) \
    $(SYNTH_DIR)/fingers lp/gate_budget.tcl
	rm -rf $(LP_SYNTH) && mkdir -p $(LP_SYNTH)
	$(call lp_synth_pass,$(LP_SYNTH)/pass1,)
	$(call lp_gate_budget,$(LP_SYNTH)/pass1,$(LP_GATE_BUDGET_NS))
	if test -s $(LP_SYNTH)/pass1/misses.txt; then \
	  $(call lp_synth_pass,$(LP_SYNTH)/pass2,$(LP_SYNTH)/pass1/misses.txt); \
	  $(call lp_gate_budget,$(LP_SYNTH)/pass2,$(LP_GATE_BUDGET_NS)); \
	  ! test -s $(LP_SYNTH)/pass2/misses.txt || { echo "enables still over budget after the second pass"; exit 1; }; \
	  ln -sfn pass2 $(LP_SYNTH)/final; \
	else ln -sfn pass1 $(LP_SYNTH)/final; fi
	cp -r $(LP_SYNTH)/final/. $(LP_SYNTH)/
	rm -f $(LP_SYNTH)/misses.txt

# The same check with the clock pins a whole period early must list misses.
lp-gate-budget-test: $(LP_SYNTH)/rdfe.v
	rm -rf $(LP_SYNTH)/budget_test && mkdir -p $(LP_SYNTH)/budget_test
	cp $(LP_SYNTH)/rdfe.v $(LP_SYNTH)/budget_test/
	$(call lp_gate_budget,$(LP_SYNTH)/budget_test,12.019)
	test -s $(LP_SYNTH)/budget_test/misses.txt
	grep -q 'enables over budget: [1-9]' $(LP_SYNTH)/budget_test/budget.log
	@echo "the budget check lists the enables that miss a 12.019 ns budget"

# LAYOUT
# The base's outline, pin placement, macro field, grid, spare plan and scan
# architecture, with a netlist, clock tree, placement and route of its own.
# The stages are the base's scripts but for the clock tree, and every stage
# reruns when the content of its inputs changes.
LP_PNR := $(LP_DIR)/pnr
LP_FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(LP_PNR) FLOW_NETLIST=$(LP_SYNTH)/rdfe.v FLOW_SDC=$(ECO_SDC) \
  SRAM_LEF=$(FLOW_DIR)/sram.lef SRAM_LIB=$(SRAM_LIB)
LP_HELD := FLOORPLAN_DIE_HEIGHT=$$(awk '$$1 == "die_um" { print $$3 }' $(FLOW_DIR)/1_floorplan.txt) \
  FLOORPLAN_PINS=$(LP_PNR)/base_pins.tcl
LP_SDC_FILES := $(ECO_SDC) constraints/rdfe_common.sdc constraints/rdfe_shift.sdc /opt/signoff/sdc.tcl

define lp_stage
	$(LP_FLOW_ENV) $(2) $(PNR_RUN) $(1) > $(LP_PNR)/$(3).log 2>&1 \
	  || { grep -E 'ERROR|Error' $(LP_PNR)/$(3).log | tail -5; echo "stage $(3) failed, see $(LP_PNR)/$(3).log"; exit 1; }
endef

.PHONY: lp-floorplan lp-place lp-cts lp-route lp-final

lp-floorplan: $(LP_PNR)/1_floorplan.odb
lp-place: $(LP_PNR)/3_place.odb
lp-cts: $(LP_PNR)/4_cts.odb
lp-route: $(LP_PNR)/5_route.odb
lp-final: $(LP_PNR)/6_final.odb $(LP_PNR)/6_final.gds

$(LP_PNR)/base_pins.tcl: $(FLOW_DIR)/1_floorplan.odb lp/base_pins.py
	mkdir -p $(@D)
	python3 lp/base_pins.py $(FLOW_DIR)/1_floorplan.def $@

LP_FLOORPLAN_INPUTS := $(LP_SYNTH)/rdfe.v $(LP_SDC_FILES) $(FLOW_DIR)/sram.lef $(SRAM_LIB) $(FLOW_DIR)/1_floorplan.txt \
  $(LP_PNR)/base_pins.tcl flow/common.tcl flow/spare_pins.tcl flow/floorplan.tcl flow/pdn.tcl flow/check_macros.tcl
LP_PLACE_INPUTS := $(LP_PNR)/1_floorplan.odb $(LP_SDC_FILES) flow/common.tcl flow/spare_pins.tcl flow/scan.tcl \
  flow/scan_swap.tcl flow/scan_stitch.tcl lp/scan.tcl lp/scan_gates.tcl flow/place.tcl flow/spares.tcl flow/check_macros.tcl
LP_CTS_INPUTS := $(LP_PNR)/3_place.odb $(LP_SDC_FILES) $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl flow/corners.tcl \
  lp/cts.tcl
LP_ROUTE_INPUTS := $(LP_PNR)/4_cts.odb $(LP_SDC_FILES) $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl flow/corners.tcl \
  flow/route.tcl
LP_FINAL_INPUTS := $(LP_PNR)/5_route.odb $(FLOW_DIR)/sram.lef $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl \
  flow/final.tcl flow/check_macros.tcl

$(LP_PNR)/1_floorplan.sum: $(LP_FLOORPLAN_INPUTS) flow-sums
	$(call content_sum,$(LP_FLOORPLAN_INPUTS))

$(LP_PNR)/1_floorplan.odb: $(LP_PNR)/1_floorplan.sum
	$(call lp_stage,flow/floorplan.tcl,$(LP_HELD),1_floorplan)

$(LP_PNR)/3_place.sum: $(LP_PLACE_INPUTS) flow-sums
	$(call content_sum,$(LP_PLACE_INPUTS))

$(LP_PNR)/3_place.odb: $(LP_PNR)/3_place.sum
	$(call lp_stage,lp/scan.tcl,,2_scan)
	$(call lp_stage,flow/place.tcl,,3_place)

$(LP_PNR)/4_cts.sum: $(LP_CTS_INPUTS) flow-sums
	$(call content_sum,$(LP_CTS_INPUTS))

$(LP_PNR)/4_cts.odb: $(LP_PNR)/4_cts.sum
	$(call lp_stage,lp/cts.tcl,,4_cts)

$(LP_PNR)/5_route.sum: $(LP_ROUTE_INPUTS) flow-sums
	$(call content_sum,$(LP_ROUTE_INPUTS))

$(LP_PNR)/5_route.odb: $(LP_PNR)/5_route.sum
	$(call lp_stage,flow/route.tcl,,5_route)

$(LP_PNR)/6_final.sum: $(LP_FINAL_INPUTS) flow-sums
	$(call content_sum,$(LP_FINAL_INPUTS))

$(LP_PNR)/6_final.odb: $(LP_PNR)/6_final.sum
	$(call lp_stage,flow/final.tcl,,6_final)

$(LP_PNR)/6_final.gds: $(LP_PNR)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/sram.lef)" \
	  -rd cells="$(GDS_CELLS)" -rd def=$(LP_PNR)/6_final.def -rd top=rdfe -rd out=$(LP_PNR)/6_final.tmp.gds \
	  > $(LP_PNR)/6_final_gds.log 2>&1 || { tail -5 $(LP_PNR)/6_final_gds.log; exit 1; }
	mv $(LP_PNR)/6_final.tmp.gds $@

# SCAN SHIFT ON THE GATED NETLIST
# The same shift run as the base's, on the routed netlist with the inferred
# gates. A copy with one inferred gate's test enable tied low must fail, as
# its registers then stop in shift.
LP_CHECK_DIR := $(LP_DIR)/checks

.PHONY: lp-check-scan lp-check-scan-test

lp-check-scan: $(LP_PNR)/6_final.odb
	$(MAKE) check-scan SCAN_NETLIST=$(LP_PNR)/6_final.v CHECK_DIR=$(LP_CHECK_DIR)

lp-check-scan-test: $(LP_PNR)/6_final.odb lp/tie_test_enable.py
	rm -rf $(LP_CHECK_DIR)/gate_test && mkdir -p $(LP_CHECK_DIR)/gate_test
	python3 lp/tie_test_enable.py $(LP_PNR)/6_final.v $(LP_CHECK_DIR)/gate_test/tied.v
	test $$(diff $(LP_PNR)/6_final.v $(LP_CHECK_DIR)/gate_test/tied.v | grep -c '^>') -eq 1
	! $(MAKE) check-scan SCAN_NETLIST=$(LP_CHECK_DIR)/gate_test/tied.v CHECK_DIR=$(LP_CHECK_DIR)/gate_test \
	  > $(LP_CHECK_DIR)/gate_test/check.out 2>&1
	grep '^FAULT chain' $(LP_CHECK_DIR)/gate_test/check.out
	@echo "the shift check rejects the netlist with one gate's test enable tied low"

# HELD FLOORPLAN
# The frozen check of sign-off holds ports, pins, pin order, outline and the
# met5 straps against the base. These hold the rest: the floorplan and scan
# check on this revision's DEFs (utilization reported, as the outline is the
# base's), the grid below met5 against the base's final DEF, and the spare
# plan's count, bins and bound.
LP_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  --lef $(FLOW_DIR)/sram.lef --floorplan $(LP_PNR)/1_floorplan.def --flow flow --held-outline
LP_CHECK_SPARES = python3 scripts/check_spares.py --plan $(LP_PNR)/3_spares.txt \
  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(FLOW_DIR)/sram.lef \
  --modules $(SPARE_MODULES) --bound $(SPARE_BOUND_UM)

.PHONY: lp-checks lp-check-floorplan lp-check-floorplan-test lp-check-grid lp-check-grid-test lp-check-spares \
  lp-check-spares-test

lp-checks: lp-check-floorplan lp-check-floorplan-test lp-check-grid lp-check-grid-test lp-check-spares \
  lp-check-spares-test lp-check-scan lp-check-scan-test

lp-check-floorplan: $(LP_PNR)/3_place.odb
	mkdir -p $(LP_CHECK_DIR)
	$(LP_CHECK_FLOORPLAN) --placed $(LP_PNR)/3_place.def > $(LP_CHECK_DIR)/floorplan.txt || { cat $(LP_CHECK_DIR)/floorplan.txt; exit 1; }
	grep -E '^NOTE|passed' $(LP_CHECK_DIR)/floorplan.txt

lp-check-floorplan-test: $(LP_PNR)/3_place.odb
	mkdir -p $(LP_CHECK_DIR)
	sed -E '/u_sram_b0_even[./]u_macro /s/\) N /) S /' $(LP_PNR)/3_place.def > $(LP_CHECK_DIR)/turned_macro.def
	! cmp -s $(LP_PNR)/3_place.def $(LP_CHECK_DIR)/turned_macro.def
	! $(LP_CHECK_FLOORPLAN) --placed $(LP_CHECK_DIR)/turned_macro.def > $(LP_CHECK_DIR)/turned_macro.out 2>&1
	grep -q 'orientation' $(LP_CHECK_DIR)/turned_macro.out
	@echo "lp-check-floorplan rejects the turned macro"

lp-check-grid: $(LP_PNR)/6_final.odb
	$(COMPARE_GRID) $(FLOW_DIR)/6_final.def $(LP_PNR)/6_final.def

lp-check-grid-test: $(LP_PNR)/6_final.odb
	mkdir -p $(LP_CHECK_DIR)
	python3 scripts/compare_grid.py --net VPWR --net VGND --shift-strap met4 $(LP_PNR)/6_final.def $(LP_CHECK_DIR)/shifted_strap.def
	! $(COMPARE_GRID) $(FLOW_DIR)/6_final.def $(LP_CHECK_DIR)/shifted_strap.def > $(LP_CHECK_DIR)/shifted_strap.out 2>&1
	grep -q '^DIFFERS V[A-Z]* met4' $(LP_CHECK_DIR)/shifted_strap.out
	@echo "lp-check-grid rejects the shifted strap"

lp-check-spares: $(LP_PNR)/6_final.odb
	mkdir -p $(LP_CHECK_DIR)
	$(LP_CHECK_SPARES) --def $(LP_PNR)/6_final.def --netlist $(LP_PNR)/6_final.v --map $(LP_PNR)/spare_map.csv \
	  > $(LP_CHECK_DIR)/spares.txt || { cat $(LP_CHECK_DIR)/spares.txt; exit 1; }
	grep -E '^(SPARES|FAIL)|largest' $(LP_CHECK_DIR)/spares.txt
	sed -n '2,3p;5p' $(FLOW_DIR)/3_spares.txt > $(LP_CHECK_DIR)/base_plan.txt
	sed -n '2,3p;5p' $(LP_PNR)/3_spares.txt | diff $(LP_CHECK_DIR)/base_plan.txt -

lp-check-spares-test: $(LP_PNR)/6_final.odb
	mkdir -p $(LP_CHECK_DIR)
	$(LP_CHECK_SPARES) --def $(LP_PNR)/6_final.def --netlist $(LP_PNR)/6_final.v --make-fault move \
	  --make-fault-out $(LP_CHECK_DIR)/spare_moved.def
	! $(LP_CHECK_SPARES) --def $(LP_CHECK_DIR)/spare_moved.def --netlist $(LP_PNR)/6_final.v > $(LP_CHECK_DIR)/spare_moved.out 2>&1
	grep -q '^FAIL  every spare within' $(LP_CHECK_DIR)/spare_moved.out
	@echo "lp-check-spares rejects the moved spare"

include lp/proof.mk

# TESTBENCH ON THE LOW-POWER SOURCES
# The bench reads the third revision's patched cases, so those are built first.
.PHONY: lp-bench lp-figures

lp-bench: lp-src meco-cases
	signoff run signoff/rdfe_lp.toml -j $(THREADS) --only design,bench --out $(LP_DIR)/signoff_bench

# CLOCK AND GATING FIGURES OF BOTH REVISIONS
# Each from the routed layout with the slow parasitics of its own whole
# sign-off run, as make signoff leaves them, and the gated shares of the
# final netlists.
lp-figures:
	$(MAKE) lp-clock-figures LP_FIG_DEF=$(VALID_DIR)/meco/final.def \
	  LP_FIG_SPEF=$(BUILD)/signoff/rdfe_meco/parasitics/ss_100C_1v60.spef LP_FIG_OUT=$(LP_DIR)/clocks/meco
	$(MAKE) lp-clock-figures LP_FIG_DEF=$(VALID_DIR)/lp/final.def \
	  LP_FIG_SPEF=$(BUILD)/signoff/rdfe_lp/parasitics/ss_100C_1v60.spef LP_FIG_OUT=$(LP_DIR)/clocks/lp
	$(MAKE) lp-gating-report LP_GATING_NETLIST=$(LP_PNR)/6_final.v LP_GATING_REASONS=lp/ungated_lp.csv \
	  LP_GATING_OUT=$(LP_DIR)/gating/lp
	$(MAKE) lp-gating-report LP_GATING_OUT=$(LP_DIR)/gating/meco
	$(MAKE) lp-clock-figures-test

# PICTURE
# The low-power layout without wires, coloured as the README's picture of
# the second revision.
.PHONY: lp-picture

$(LP_PNR)/overview.png: $(LP_PNR)/6_final.odb flow/overview_image.py
	klayout -zz -r flow/overview_image.py -rd lefs="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/sram.lef" \
	  -rd def=$(LP_PNR)/6_final.def -rd out=$@ > $(LP_PNR)/overview.log 2>&1 || { tail -5 $(LP_PNR)/overview.log; exit 1; }
	test -s $@

lp-picture: $(LP_PNR)/overview.png
	convert $< -resize 760x -colors 32 doc/img/rdfe_lp_overview.png
