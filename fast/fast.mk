# 100 MHZ GRADE (rdfe_fast)
# A faster grade of the low-power revision: the same function, ports,
# footprint and test interface, laid out anew for a 10.000 ns core clock
# and a 20.000 ns AXI clock. The sources are the low-power revision's
# copies; a stage cut in the weight estimator would be fast/rtl.patch on
# those copies.
FAST_DIR := $(BUILD)/fast
FAST_SDC := constraints/fast/rdfe_func_fast.sdc
FAST_SYNTH_SDC := constraints/fast/rdfe_synth_fast.sdc
FAST_SDC_FILES := $(FAST_SDC) $(FAST_SYNTH_SDC) constraints/rdfe_common.sdc constraints/rdfe_shift.sdc \
  /opt/signoff/sdc.tcl

# SYNTHESIS
# The low-power revision's synthesis with its gating, timed at 10.000 ns. As
# in that revision, the banks of any gate whose enable misses the 0.63 ns
# budget keep their multiplexers in a second pass, which must leave no miss.
FAST_SYNTH := $(FAST_DIR)/synth

.PHONY: fast-synth

fast-synth: $(FAST_SYNTH)/rdfe.v

$(FAST_SYNTH)/rdfe.v: $(LP_SYNTH_SRC)/patched tools/synth_lp.tcl $(FAST_SDC_FILES) $(SRAM_LIB) $(SYNTH_DIR)/fingers \
    lp/gate_budget.tcl
	rm -rf $(FAST_SYNTH) && mkdir -p $(FAST_SYNTH)
	$(call lp_synth_pass,$(FAST_SYNTH)/pass1,,$(FAST_SYNTH_SDC))
	$(call fast_gate_budget,$(FAST_SYNTH)/pass1,$(LP_GATE_BUDGET_NS))
	if test -s $(FAST_SYNTH)/pass1/misses.txt; then \
	  $(call lp_synth_pass,$(FAST_SYNTH)/pass2,$(FAST_SYNTH)/pass1/misses.txt,$(FAST_SYNTH_SDC)); \
	  $(call fast_gate_budget,$(FAST_SYNTH)/pass2,$(LP_GATE_BUDGET_NS)); \
	  ! test -s $(FAST_SYNTH)/pass2/misses.txt || { echo "enables still over budget after the second pass"; exit 1; }; \
	  ln -sfn pass2 $(FAST_SYNTH)/final; \
	else ln -sfn pass1 $(FAST_SYNTH)/final; fi
	cp -r $(FAST_SYNTH)/final/. $(FAST_SYNTH)/
	rm -f $(FAST_SYNTH)/misses.txt

# LAYOUT STAGES
# One set of rules lays out a netlist in a folder of its own, so that the
# trial and the grade share them: FL_DIR, FL_NETLIST and FL_CTS name the
# folder, the netlist and the clock-tree script, and a caller sets them on
# make's command line. Each stage reruns when the content of its inputs
# changes. The floorplan holds the base's die height and exact pin shapes,
# as the low-power revision's does.
FL_DIR ?= $(FAST_DIR)/pnr
FL_NETLIST ?= $(FAST_DIR)/synth/rdfe.v
FL_CTS ?= lp/cts.tcl
FL_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FL_DIR) FLOW_NETLIST=$(FL_NETLIST) FLOW_SDC=$(FAST_SDC) \
  SRAM_LEF=$(FLOW_DIR)/sram.lef SRAM_LIB=$(SRAM_LIB)
FL_HELD := FLOORPLAN_DIE_HEIGHT=$$(awk '$$1 == "die_um" { print $$3 }' $(FLOW_DIR)/1_floorplan.txt) \
  FLOORPLAN_PINS=$(FL_DIR)/base_pins.tcl

define fl_stage
	$(FL_ENV) $(2) $(PNR_RUN) $(1) > $(FL_DIR)/$(3).log 2>&1 \
	  || { grep -E 'ERROR|Error' $(FL_DIR)/$(3).log | tail -5; echo "stage $(3) failed, see $(FL_DIR)/$(3).log"; exit 1; }
endef

FL_FLOORPLAN_INPUTS := $(FL_NETLIST) $(FAST_SDC_FILES) $(FLOW_DIR)/sram.lef $(SRAM_LIB) $(FLOW_DIR)/1_floorplan.txt \
  $(FL_DIR)/base_pins.tcl flow/common.tcl flow/spare_pins.tcl flow/floorplan.tcl flow/pdn.tcl flow/check_macros.tcl
FL_PLACE_INPUTS := $(FL_DIR)/1_floorplan.odb $(FAST_SDC_FILES) flow/common.tcl flow/spare_pins.tcl flow/scan.tcl \
  flow/scan_swap.tcl flow/scan_stitch.tcl lp/scan.tcl lp/scan_gates.tcl flow/place.tcl flow/spares.tcl \
  flow/check_macros.tcl
FL_CTS_INPUTS := $(FL_DIR)/3_place.odb $(FAST_SDC_FILES) $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl \
  flow/corners.tcl $(FL_CTS)

FL_ROUTE_INPUTS := $(FL_DIR)/4_cts.odb $(FAST_SDC_FILES) $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl \
  flow/corners.tcl flow/route.tcl
FL_FINAL_INPUTS := $(FL_DIR)/5_route.odb $(FLOW_DIR)/sram.lef $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl \
  flow/final.tcl flow/check_macros.tcl

.PHONY: fl-place fl-cts fl-route fl-final fl-classes

fl-place: $(FL_DIR)/3_place.odb
fl-cts: $(FL_DIR)/4_cts.odb
fl-route: $(FL_DIR)/5_route.odb
fl-final: $(FL_DIR)/6_final.odb $(FL_DIR)/6_final.gds
fl-classes: $(FL_DIR)/classes_3_place.tsv $(FL_DIR)/classes_4_cts.tsv

$(FL_DIR)/base_pins.tcl: $(FLOW_DIR)/1_floorplan.odb lp/base_pins.py
	mkdir -p $(@D)
	python3 lp/base_pins.py $(FLOW_DIR)/1_floorplan.def $@

$(FL_DIR)/1_floorplan.sum: $(FL_FLOORPLAN_INPUTS) flow-sums
	$(call content_sum,$(FL_FLOORPLAN_INPUTS))

$(FL_DIR)/1_floorplan.odb: $(FL_DIR)/1_floorplan.sum
	$(call fl_stage,flow/floorplan.tcl,$(FL_HELD),1_floorplan)

$(FL_DIR)/3_place.sum: $(FL_PLACE_INPUTS) flow-sums
	$(call content_sum,$(FL_PLACE_INPUTS))

$(FL_DIR)/3_place.odb: $(FL_DIR)/3_place.sum
	$(call fl_stage,lp/scan.tcl,,2_scan)
	$(call fl_stage,flow/place.tcl,,3_place)

$(FL_DIR)/4_cts.sum: $(FL_CTS_INPUTS) flow-sums
	$(call content_sum,$(FL_CTS_INPUTS))

$(FL_DIR)/4_cts.odb: $(FL_DIR)/4_cts.sum
	$(call fl_stage,$(FL_CTS),,4_cts)

$(FL_DIR)/5_route.sum: $(FL_ROUTE_INPUTS) flow-sums
	$(call content_sum,$(FL_ROUTE_INPUTS))

$(FL_DIR)/5_route.odb: $(FL_DIR)/5_route.sum
	$(call fl_stage,flow/route.tcl,,5_route)

$(FL_DIR)/6_final.sum: $(FL_FINAL_INPUTS) flow-sums
	$(call content_sum,$(FL_FINAL_INPUTS))

$(FL_DIR)/6_final.odb: $(FL_DIR)/6_final.sum
	$(call fl_stage,flow/final.tcl,,6_final)

$(FL_DIR)/6_final.gds: $(FL_DIR)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/sram.lef)" \
	  -rd cells="$(GDS_CELLS)" -rd def=$(FL_DIR)/6_final.def -rd top=rdfe -rd out=$(FL_DIR)/6_final.tmp.gds \
	  > $(FL_DIR)/6_final_gds.log 2>&1 || { tail -5 $(FL_DIR)/6_final_gds.log; exit 1; }
	mv $(FL_DIR)/6_final.tmp.gds $@

# SLACK BY PATH CLASS
# Every constrained endpoint at the slow corner, classed by its ends, with
# the worst path of each class taken apart (fast/classes.tcl).
$(FL_DIR)/classes_%.tsv: $(FL_DIR)/%.odb fast/classes.tcl flow/common.tcl flow/corners.tcl
	$(call fl_stage,fast/classes.tcl,CLASS_STAGE=$*,classes_$*)

# TRIAL AT 10.000 NS
# The low-power revision's sources and synthesis script with its gating,
# under the grade's constraints, placed with scan flops and gates, and its
# clock tree (lp/cts.tcl) built. The slack of each path class is read at
# placement (ideal clocks) and after the tree (propagated clocks, with the
# tree's repair).
FAST_TRIAL := $(FAST_DIR)/trial
FAST_TRIAL_SYNTH := $(FAST_TRIAL)/synth

.PHONY: fast-trial fast-trial-synth

fast-trial-synth: $(FAST_TRIAL_SYNTH)/rdfe.v

$(FAST_TRIAL_SYNTH)/rdfe.v: $(LP_SYNTH_SRC)/patched tools/synth_lp.tcl $(FAST_SDC_FILES) $(SRAM_LIB) $(SYNTH_DIR)/fingers \
    lp/gate_budget.tcl
	rm -rf $(FAST_TRIAL_SYNTH) && mkdir -p $(FAST_TRIAL_SYNTH)
	$(call lp_synth_pass,$(FAST_TRIAL_SYNTH)/pass1,,$(FAST_SYNTH_SDC))
	$(call fast_gate_budget,$(FAST_TRIAL_SYNTH)/pass1,$(LP_GATE_BUDGET_NS))
	! test -s $(FAST_TRIAL_SYNTH)/pass1/misses.txt || { echo "enables over budget in the trial"; exit 1; }
	cp -r $(FAST_TRIAL_SYNTH)/pass1/. $(FAST_TRIAL_SYNTH)/

fast-trial: $(FAST_TRIAL_SYNTH)/rdfe.v
	$(MAKE) fl-classes FL_DIR=$(FAST_TRIAL)/pnr FL_NETLIST=$(FAST_TRIAL_SYNTH)/rdfe.v FL_CTS=lp/cts.tcl

# The enable budget check of lp/gate_budget.tcl against the grade's clock
fast_gate_budget = GATE_NETLIST=$(1)/rdfe.v GATE_SDC=$(FAST_SDC) GATE_BUDGET=$(2) GATE_OUT=$(1) SRAM_LIB=$(SRAM_LIB) \
  $(call pnr_run_threads,4) lp/gate_budget.tcl > $(1)/budget.log 2>&1 && tail -1 $(1)/budget.log \
  || { tail -5 $(1)/budget.log; exit 1; }

# THE GRADE'S LAYOUT
FAST_PNR := $(FAST_DIR)/pnr

.PHONY: fast-final

fast-final: $(FAST_SYNTH)/rdfe.v
	$(MAKE) fl-final fl-classes FL_DIR=$(FAST_PNR) FL_NETLIST=$(FAST_SYNTH)/rdfe.v

# PROOF
include fast/proof.mk

# TRUNK TRIAL
# The planned trunk (fast/trunk.tcl) on the grade's netlist, in a folder of
# its own, routed so that its tree can be measured as the grade's is.
.PHONY: fast-trial-trunk

fast-trial-trunk: $(FAST_SYNTH)/rdfe.v
	$(MAKE) fl-route fl-classes FL_DIR=$(FAST_DIR)/trunk/pnr FL_NETLIST=$(FAST_SYNTH)/rdfe.v FL_CTS=fast/trunk.tcl

# HELD FLOORPLAN AND SCAN
# The low-power revision's own checks on the grade's layout, each with its
# failing case: the macro field against the flow's plan, the grid below met5
# against the base, the spare plan's count, bins and bound, and the scan
# shift of the gated netlist. The frozen check of sign-off holds the rest.
FAST_CHECK_DIR := $(FAST_DIR)/checks
FAST_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  --lef $(FLOW_DIR)/sram.lef --floorplan $(FAST_PNR)/1_floorplan.def --flow flow --held-outline
FAST_CHECK_SPARES = python3 scripts/check_spares.py --plan $(FAST_PNR)/3_spares.txt \
  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(FLOW_DIR)/sram.lef \
  --modules $(SPARE_MODULES) --bound $(SPARE_BOUND_UM)

.PHONY: fast-checks fast-check-floorplan fast-check-floorplan-test fast-check-grid fast-check-grid-test \
  fast-check-spares fast-check-spares-test fast-check-scan fast-check-scan-test

fast-checks: fast-check-floorplan fast-check-floorplan-test fast-check-grid fast-check-grid-test fast-check-spares \
  fast-check-spares-test fast-check-scan fast-check-scan-test

fast-check-floorplan:
	mkdir -p $(FAST_CHECK_DIR)
	$(FAST_CHECK_FLOORPLAN) --placed $(FAST_PNR)/3_place.def > $(FAST_CHECK_DIR)/floorplan.txt \
	  || { cat $(FAST_CHECK_DIR)/floorplan.txt; exit 1; }
	grep -E '^NOTE|passed' $(FAST_CHECK_DIR)/floorplan.txt

fast-check-floorplan-test:
	mkdir -p $(FAST_CHECK_DIR)
	sed -E '/u_sram_b0_even[./]u_macro /s/\) N /) S /' $(FAST_PNR)/3_place.def > $(FAST_CHECK_DIR)/turned_macro.def
	! cmp -s $(FAST_PNR)/3_place.def $(FAST_CHECK_DIR)/turned_macro.def
	! $(FAST_CHECK_FLOORPLAN) --placed $(FAST_CHECK_DIR)/turned_macro.def > $(FAST_CHECK_DIR)/turned_macro.out 2>&1
	grep -q 'orientation' $(FAST_CHECK_DIR)/turned_macro.out
	@echo "fast-check-floorplan rejects the turned macro"

fast-check-grid:
	$(COMPARE_GRID) $(FLOW_DIR)/6_final.def $(FAST_PNR)/6_final.def

fast-check-grid-test:
	mkdir -p $(FAST_CHECK_DIR)
	python3 scripts/compare_grid.py --net VPWR --net VGND --shift-strap met4 $(FAST_PNR)/6_final.def \
	  $(FAST_CHECK_DIR)/shifted_strap.def
	! $(COMPARE_GRID) $(FLOW_DIR)/6_final.def $(FAST_CHECK_DIR)/shifted_strap.def > $(FAST_CHECK_DIR)/shifted_strap.out 2>&1
	grep -q '^DIFFERS V[A-Z]* met4' $(FAST_CHECK_DIR)/shifted_strap.out
	@echo "fast-check-grid rejects the shifted strap"

fast-check-spares:
	mkdir -p $(FAST_CHECK_DIR)
	$(FAST_CHECK_SPARES) --def $(FAST_PNR)/6_final.def --netlist $(FAST_PNR)/6_final.v --map $(FAST_PNR)/spare_map.csv \
	  > $(FAST_CHECK_DIR)/spares.txt || { cat $(FAST_CHECK_DIR)/spares.txt; exit 1; }
	grep -E '^(SPARES|FAIL)|largest' $(FAST_CHECK_DIR)/spares.txt
	sed -n '2,3p;5p' $(FLOW_DIR)/3_spares.txt > $(FAST_CHECK_DIR)/base_plan.txt
	sed -n '2,3p;5p' $(FAST_PNR)/3_spares.txt | diff $(FAST_CHECK_DIR)/base_plan.txt -

fast-check-spares-test:
	mkdir -p $(FAST_CHECK_DIR)
	$(FAST_CHECK_SPARES) --def $(FAST_PNR)/6_final.def --netlist $(FAST_PNR)/6_final.v --make-fault move \
	  --make-fault-out $(FAST_CHECK_DIR)/spare_moved.def
	! $(FAST_CHECK_SPARES) --def $(FAST_CHECK_DIR)/spare_moved.def --netlist $(FAST_PNR)/6_final.v \
	  > $(FAST_CHECK_DIR)/spare_moved.out 2>&1
	grep -q '^FAIL  every spare within' $(FAST_CHECK_DIR)/spare_moved.out
	@echo "fast-check-spares rejects the moved spare"

fast-check-scan:
	$(MAKE) check-scan SCAN_NETLIST=$(FAST_PNR)/6_final.v CHECK_DIR=$(FAST_CHECK_DIR)

fast-check-scan-test: lp/tie_test_enable.py
	rm -rf $(FAST_CHECK_DIR)/gate_test && mkdir -p $(FAST_CHECK_DIR)/gate_test
	python3 lp/tie_test_enable.py $(FAST_PNR)/6_final.v $(FAST_CHECK_DIR)/gate_test/tied.v
	test $$(diff $(FAST_PNR)/6_final.v $(FAST_CHECK_DIR)/gate_test/tied.v | grep -c '^>') -eq 1
	! $(MAKE) check-scan SCAN_NETLIST=$(FAST_CHECK_DIR)/gate_test/tied.v CHECK_DIR=$(FAST_CHECK_DIR)/gate_test \
	  > $(FAST_CHECK_DIR)/gate_test/check.out 2>&1
	grep '^FAULT chain' $(FAST_CHECK_DIR)/gate_test/check.out
	@echo "the shift check rejects the netlist with one gate's test enable tied low"

# FIGURES
# The grade's clock figures from its routed layout with the slow parasitics
# of its whole sign-off run, its gated share on the final netlist with the
# low-power revision's reasons, and its logic power by unit.
.PHONY: fast-figures fast-gating-report fast-classes-lp

fast-gating-report:
	$(MAKE) lp-gating-report LP_GATING_NETLIST=$(FAST_PNR)/6_final.v LP_GATING_REASONS=lp/ungated_lp.csv \
	  LP_GATING_OUT=$(FAST_DIR)/gating

fast-figures: fast-gating-report
	$(MAKE) lp-clock-figures LP_FIG_DEF=$(VALID_DIR)/fast/final.def LP_FIG_SDC=$(FAST_SDC) \
	  LP_FIG_SPEF=$(BUILD)/signoff/rdfe_fast/parasitics/ss_100C_1v60.spef LP_FIG_OUT=$(FAST_DIR)/clocks
	$(call valid_classes,fast,$(FAST_SDC),$(BUILD)/signoff/rdfe_fast/parasitics/ss_100C_1v60.spef,$(FAST_DIR)/classes)
	$(MAKE) fast-classes-lp
	$(MAKE) lp-power-by-unit LP_PBU_NETLIST=$(VALID_DIR)/fast/final.v \
	  LP_PBU_TABLE=$(BUILD)/signoff/rdfe_fast/power/instances.tsv LP_PBU_OUT=$(FAST_DIR)/power_by_unit.txt

# The low-power revision's slack by the same classes, from its routed layout
# and the slow parasitics of its own whole sign-off run
LP_CLASS_SPEF ?= $(BUILD)/signoff/rdfe_lp/parasitics/ss_100C_1v60.spef

fast-classes-lp:
	$(call valid_classes,lp,$(ECO_SDC),$(LP_CLASS_SPEF),$(FAST_DIR)/classes_lp)

# PICTURE
# The grade's layout without wires, coloured as the README's other pictures
.PHONY: fast-picture

$(FAST_PNR)/overview.png: $(FAST_PNR)/6_final.odb flow/overview_image.py
	klayout -zz -r flow/overview_image.py -rd lefs="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/sram.lef" \
	  -rd def=$(FAST_PNR)/6_final.def -rd out=$@ > $(FAST_PNR)/overview.log 2>&1 || { tail -5 $(FAST_PNR)/overview.log; exit 1; }
	test -s $@

fast-picture: $(FAST_PNR)/overview.png
	convert $< -resize 760x -colors 32 doc/img/rdfe_fast_overview.png
