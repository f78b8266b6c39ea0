# TIMING ECO, SECOND REVISION
# Every stage of the ECO is a database in ECO_DIR: 0_base is the routed
# first revision as the flow wrote it, N_round the result of eco/roundN.tcl
# on the stage before it, and final the last round after its checks.
ECO_DIR := $(BUILD)/eco
ECO_SDC := constraints/eco/rdfe_func_eco.sdc
ECO_ROUNDS := 1 2
ECO_LAST := 2_round
ECO_STAGES := 0_base $(addsuffix _round,$(ECO_ROUNDS))
ECO_ENV := $(FLOW_ENV) ECO_DIR=$(ECO_DIR) ECO_SDC=$(ECO_SDC)
ECO_COMMON := eco/common.tcl flow/common.tcl flow/spare_pins.tcl $(ECO_SDC) constraints/rdfe_common.sdc $(SRAM_LIB)
COMPARE_CHANGES := python3 scripts/eco_changes.py --macro $(SRAM_NAME)

.PHONY: eco eco-reports eco-eq eco-checks eco-check-grid eco-check-grid-test eco-check-changes-test \
  eco-check-wires eco-check-wires-test

eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds eco-reports

define eco_stage_run
	$(ECO_ENV) $(1) > $(ECO_DIR)/$(2).log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ECO_DIR)/$(2).log | tail -5; echo "ECO stage $(2) failed, see $(ECO_DIR)/$(2).log"; exit 1; }
endef

.PRECIOUS: $(ECO_DIR)/%_max.spef $(ECO_DIR)/%_min.spef

# BASE
# The routed first revision, taken when its content changes.
$(ECO_DIR)/0_base.sum: $(FLOW_DIR)/6_final.odb flow-sums
	$(call content_sum,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def)

$(ECO_DIR)/0_base.odb: $(ECO_DIR)/0_base.sum
	cp $(FLOW_DIR)/6_final.odb $@
	cp $(FLOW_DIR)/6_final.def $(ECO_DIR)/0_base.def

# ROUNDS
# Round N reads stage N-1 with its extraction.
define eco_round
$(ECO_DIR)/$(1)_round.sum: $(ECO_DIR)/$(2).odb $(ECO_DIR)/$(2)_max.spef eco/round$(1).tcl $(ECO_COMMON) flow-sums
	$$(call content_sum,$(ECO_DIR)/$(2).odb $(ECO_DIR)/$(2)_max.spef eco/round$(1).tcl $(ECO_COMMON))

$(ECO_DIR)/$(1)_round.odb: $(ECO_DIR)/$(1)_round.sum
	$$(call eco_stage_run,ECO_IN=$(2) ECO_OUT=$(1)_round $$(PNR_RUN) eco/round$(1).tcl,$(1)_round)
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(if $(filter 1,$(round)),0_base,$(shell expr $(round) - 1)_round))))

# EXTRACTION AND FIGURES OF EACH STAGE
# The extraction runs in OpenROAD's OpenRCX, the engine of the sign-off
# extraction (see tools/README.rst). Its date line is dropped, so that the
# next round reruns only when the parasitics change.
$(ECO_DIR)/%_max.spef $(ECO_DIR)/%_min.spef &: $(ECO_DIR)/%.odb eco/extract.tcl
	$(call eco_stage_run,ECO_STAGE=$* openroad -no_init -no_splash -threads $(THREADS) -exit eco/extract.tcl,$*_extract)
	sed -i '/^\*DATE /d' $(ECO_DIR)/$*_max.spef $(ECO_DIR)/$*_min.spef

$(ECO_DIR)/%_slow.txt: $(ECO_DIR)/%_max.spef eco/report.tcl $(ECO_COMMON)
	$(call eco_stage_run,ECO_STAGE=$* ECO_CORNER=slow $(PNR_RUN) eco/report.tcl,$*_slow)

$(ECO_DIR)/%_fast.txt: $(ECO_DIR)/%_min.spef eco/report.tcl $(ECO_COMMON)
	$(call eco_stage_run,ECO_STAGE=$* ECO_CORNER=fast $(PNR_RUN) eco/report.tcl,$*_fast)

$(ECO_DIR)/%_changes.txt: $(ECO_DIR)/%.odb scripts/eco_changes.py
	$(COMPARE_CHANGES) $(ECO_DIR)/0_base.def $(ECO_DIR)/$*.def > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

eco-reports: $(foreach stage,$(ECO_STAGES),$(ECO_DIR)/$(stage)_slow.txt $(ECO_DIR)/$(stage)_fast.txt) \
  $(foreach stage,$(ECO_STAGES),$(ECO_DIR)/$(stage)_changes.txt)
	@for stage in $(ECO_STAGES); do echo "== $$stage"; cat $(ECO_DIR)/$${stage}_slow.txt | grep setup; \
	  grep hold $(ECO_DIR)/$${stage}_fast.txt; grep -E 'disturbed' $(ECO_DIR)/$${stage}_changes.txt; done

# FINAL
$(ECO_DIR)/final.sum: $(ECO_DIR)/$(ECO_LAST).odb eco/final.tcl flow/common.tcl flow/check_macros.tcl flow-sums
	$(call content_sum,$(ECO_DIR)/$(ECO_LAST).odb eco/final.tcl flow/common.tcl flow/check_macros.tcl)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sum
	$(call eco_stage_run,ECO_IN=$(ECO_LAST) $(PNR_RUN) eco/final.tcl,final)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(GDS_LEFS))" \
	  -rd cells="$(GDS_CELLS)" -rd def=$(ECO_DIR)/final.def -rd top=rdfe -rd out=$(ECO_DIR)/final.tmp.gds \
	  > $(ECO_DIR)/final_gds.log 2>&1 || { tail -5 $(ECO_DIR)/final_gds.log; exit 1; }
	mv $(ECO_DIR)/final.tmp.gds $@

# EQUIVALENCE OF EVERY ROUND
# Each round's netlist is proved equal to the frozen RTL, as the placed
# netlist of the first revision is.
eco-eq: $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/eq_$(round)/proved)

$(ECO_DIR)/eq_%/proved: $(ECO_DIR)/%_round.odb
	rm -f $@
	$(MAKE) eq-placed PNR_NETLIST=$(ECO_DIR)/$*_round.v EQ_DIR=$(ECO_DIR)/eq_$*
	touch $@

# OWN CHECKS ON THE SECOND REVISION
eco-checks: $(ECO_DIR)/final.odb
	$(MAKE) check-scan check-scan-test SCAN_NETLIST=$(ECO_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks
	$(MAKE) check-xprop-netlist XPROP_NETLIST=$(ECO_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks
	$(subst --flow flow,--flow eco,$(CHECK_FLOORPLAN)) --placed $(ECO_DIR)/final.def
	$(MAKE) eco-check-grid eco-check-grid-test eco-check-changes-test eco-check-wires eco-check-wires-test
	$(MAKE) check-spares-eco

# FROZEN GRID
# The sign-off command compares met5; the met4 straps, the met1 rails and
# their vias are compared here, between the base and the final DEF.
COMPARE_GRID := python3 scripts/compare_grid.py --net VPWR --net VGND

eco-check-grid: $(ECO_DIR)/final.odb
	$(COMPARE_GRID) $(ECO_DIR)/0_base.def $(ECO_DIR)/final.def

# A copy with one met4 strap shifted by a track must fail.
eco-check-grid-test: $(ECO_DIR)/final.odb
	python3 scripts/compare_grid.py --net VPWR --net VGND --shift-strap met4 $(ECO_DIR)/final.def $(ECO_DIR)/shifted_strap.def
	! $(COMPARE_GRID) $(ECO_DIR)/0_base.def $(ECO_DIR)/shifted_strap.def > $(ECO_DIR)/shifted_strap.out 2>&1
	grep -q '^DIFFERS V[A-Z]* met4' $(ECO_DIR)/shifted_strap.out
	@echo "eco-check-grid rejects the shifted strap"

# CLOCK WIRING
# The router also rewires a few nets beside the ones that a round opens, so
# every clock net's wiring is compared too, and the neighbours are listed.
eco-check-wires: $(ECO_DIR)/final.odb
	python3 scripts/compare_wires.py $(ECO_DIR)/0_base.def $(ECO_DIR)/final.def > $(ECO_DIR)/wires.txt \
	  || { cat $(ECO_DIR)/wires.txt; exit 1; }
	head -4 $(ECO_DIR)/wires.txt

# A copy with one clock wire moved by a track must fail.
eco-check-wires-test: $(ECO_DIR)/final.odb
	python3 scripts/compare_wires.py --move-clock-wire $(ECO_DIR)/final.def $(ECO_DIR)/moved_clock.def
	! python3 scripts/compare_wires.py $(ECO_DIR)/0_base.def $(ECO_DIR)/moved_clock.def > $(ECO_DIR)/moved_clock.out 2>&1
	grep -q '^REWIRED clock net' $(ECO_DIR)/moved_clock.out
	@echo "eco-check-wires rejects the moved clock wire"

# A budget of zero must fail on the last round.
eco-check-changes-test: $(ECO_DIR)/final.odb
	! $(COMPARE_CHANGES) --budget-pct 0 $(ECO_DIR)/0_base.def $(ECO_DIR)/final.def > $(ECO_DIR)/zero_budget.out
	grep -q '^FAIL: ' $(ECO_DIR)/zero_budget.out
	@echo "the change count rejects a budget of zero"
