# HAND-OFF VIEWS
# REV=base takes the first revision's routed layout, REV=eco the layout of
# the timing ECO, REV=meco that of the metal-only change, REV=lp the
# low-power revision's layout, REV=fast the 100 MHz grade's and REV=compact
# the compact derivative's, each with the response-valid clear
# (eco/valid.mk). Each revision's views go to a folder of their own.
REV ?= base
VIEWS_DIR := $(BUILD)/views/$(REV)

ifeq ($(REV),base)
VIEWS_LAYOUT := $(VALID_DIR)/base/final
VIEWS_SDC_func := constraints/rdfe_func.sdc
else ifeq ($(REV),eco)
VIEWS_LAYOUT := $(VALID_DIR)/eco/final
VIEWS_SDC_func := constraints/eco/rdfe_func_eco.sdc
else ifeq ($(REV),meco)
VIEWS_LAYOUT := $(VALID_DIR)/meco/final
VIEWS_SDC_func := constraints/eco/rdfe_func_eco.sdc
else ifeq ($(REV),lp)
VIEWS_LAYOUT := $(VALID_DIR)/lp/final
VIEWS_SDC_func := constraints/eco/rdfe_func_eco.sdc
else ifeq ($(REV),fast)
VIEWS_LAYOUT := $(VALID_DIR)/fast/final
VIEWS_SDC_func := constraints/fast/rdfe_func_fast.sdc
else ifeq ($(REV),compact)
VIEWS_LAYOUT := $(VALID_DIR)/compact/final
VIEWS_SDC_func := constraints/eco/rdfe_func_eco.sdc
else
$(error REV is base, eco, meco, lp, fast or compact, not $(REV))
endif
VIEWS_SDC_shift := constraints/rdfe_shift.sdc
VIEWS_SDC_FILES := constraints/rdfe_common.sdc /opt/signoff/sdc.tcl
VIEWS_CASE_func := 0
VIEWS_CASE_shift := 1

# Corners and the extraction rules of each, as sign-off extracts
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RC_ss_100C_1v60 := max
VIEWS_RC_tt_025C_1v80 := nom
VIEWS_RC_ff_n40C_1v95 := min
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

VIEWS := $(VIEWS_DIR)/rdfe.gds $(VIEWS_DIR)/rdfe.v $(VIEWS_DIR)/rdfe.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rdfe_$(corner).lib $(VIEWS_DIR)/rdfe_$(VIEWS_RC_$(corner)).spef) \
  $(VIEWS_DIR)/rdfe_func.sdc $(VIEWS_DIR)/rdfe_shift.sdc

VIEWS_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB=$(SRAM_LIB) VIEWS_DB=$(VIEWS_LAYOUT).odb

# Script, log and environment of one session of the layout tool
define views_run
	$(VIEWS_ENV) $(3) $(PNR_RUN) $(1) > $(2) 2>&1 \
	  || { grep -E 'ERROR|Error' $(2) | tail -5; echo "failed, see $(2)"; exit 1; }
endef

.PHONY: views views-check views-check-lef views-check-sdc views-readback views-clean

views: $(VIEWS) views-check

# LAYOUT
# The routed layout is read where the flow left it. Its files are not
# prerequisites, so that no rule of the flow is ever run from here, and the
# views are rebuilt when their content changes.
VIEWS_INPUTS := $(VIEWS_LAYOUT).odb $(VIEWS_LAYOUT).def $(VIEWS_LAYOUT).v $(VIEWS_LAYOUT).gds

$(VIEWS_DIR)/layout.sum: FORCE
	$(call content_sum,$(VIEWS_INPUTS))

$(VIEWS_DIR)/rdfe.gds: $(VIEWS_DIR)/layout.sum
	cp $(VIEWS_LAYOUT).gds $@

$(VIEWS_DIR)/rdfe.v: $(VIEWS_DIR)/layout.sum
	cp $(VIEWS_LAYOUT).v $@

# ABSTRACT
# The abstract writer blocks met5 too, over the supply straps that are the
# block's power pins, so that layer's obstruction is dropped.
$(VIEWS_DIR)/rdfe.lef: $(VIEWS_DIR)/layout.sum flow/views_abstract.tcl
	$(call views_run,flow/views_abstract.tcl,$(VIEWS_DIR)/abstract.log,VIEWS_LEF=$@.raw)
	awk '/^  OBS/ { obs = 1 } obs && /^ +LAYER / { skip = ($$2 == "met5") } obs && /^  END/ { obs = 0; skip = 0 } \
	  !skip { print }' $@.raw > $@.tmp
	grep -q 'LAYER met5' $@.tmp
	rm $@.raw
	mv $@.tmp $@

# PARASITICS
# The layout tool's own extraction gave 8% more capacitance than sign-off's
# on the same rules (17% on the median net), so OpenROAD extracts here.
$(VIEWS_DIR)/rdfe_%.spef: $(VIEWS_DIR)/layout.sum flow/views_extract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF_KIT) VIEWS_DEF=$(VIEWS_LAYOUT).def \
	  VIEWS_RULES=$(RCX_RULES).$*.calibre VIEWS_SPEF=$@.tmp \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/views_extract.tcl > $(VIEWS_DIR)/extract_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/extract_$*.log; exit 1; }
	mv $@.tmp $@

# TIMING MODELS
# The models are written from a copy of the functional constraints without
# set_driving_cell, or the clock port's driver would be counted into every
# arc. The copy keeps the folder layout, so that the sourced files are found.
VIEWS_MODEL_SDC := $(VIEWS_DIR)/$(VIEWS_SDC_func)

$(VIEWS_MODEL_SDC): $(VIEWS_SDC_func) constraints/rdfe_common.sdc
	rm -rf $(VIEWS_DIR)/constraints
	for file in $^; do mkdir -p $(VIEWS_DIR)/$$(dirname $$file); \
	  sed '/^ *set_driving_cell /d' $$file > $(VIEWS_DIR)/$$file; done
	grep -q '^ *set_driving_cell ' $^
	! grep -rq 'set_driving_cell' $(VIEWS_DIR)/constraints

$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_DIR)/rdfe_$(corner).lib: $(VIEWS_DIR)/rdfe_$(VIEWS_RC_$(corner)).spef))

$(VIEWS_DIR)/rdfe_%.lib: $(VIEWS_MODEL_SDC) $(VIEWS_SDC_FILES) $(SRAM_LIB) flow/views.tcl flow/views_common.tcl
	$(call views_run,flow/views.tcl,$(VIEWS_DIR)/model_$*.log,VIEWS_CORNER=$* \
	  VIEWS_SPEF=$(VIEWS_DIR)/rdfe_$(VIEWS_RC_$*).spef VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_LIB=$@.tmp)
	grep -q 'cell *( *"\?rdfe"\?' $@.tmp
	mv $@.tmp $@

# MODE CONSTRAINTS
# Each mode's constraints as the timer holds them on the routed layout, with
# the port budgets counted from a reference register.
$(VIEWS_DIR)/rdfe_func.sdc: $(VIEWS_SDC_func)
$(VIEWS_DIR)/rdfe_shift.sdc: $(VIEWS_SDC_shift)

$(VIEWS_DIR)/rdfe_%.sdc: $(VIEWS_SDC_FILES) $(VIEWS_DIR)/rdfe_max.spef $(VIEWS_DIR)/rdfe_min.spef \
  $(SRAM_LIB) flow/views_sdc.tcl flow/views_common.tcl
	$(call views_run,flow/views_sdc.tcl,$(VIEWS_DIR)/sdc_$*.log,VIEWS_MODE_SDC=$(VIEWS_SDC_$*) \
	  VIEWS_SPEF_MAX=$(VIEWS_DIR)/rdfe_max.spef VIEWS_SPEF_MIN=$(VIEWS_DIR)/rdfe_min.spef VIEWS_SDC_OUT=$@.tmp)
	rm $@.tmp.raw
	mv $@.tmp $@

# CHECKS
# Each check is also run on a broken copy, which it must reject.
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check

views-check: views-check-lef views-check-sdc

views-check-lef: $(VIEWS_DIR)/rdfe.lef $(VIEWS_DIR)/rdfe.v
	python3 scripts/views_check_lef.py $(VIEWS_DIR)/rdfe.lef --netlist $(VIEWS_DIR)/rdfe.v
	mkdir -p $(VIEWS_CHECK_DIR)
	awk '/^  PIN VGND/ { drop = 1 } !drop { print } drop && /^  END VGND/ { drop = 0 }' \
	  $(VIEWS_DIR)/rdfe.lef > $(VIEWS_CHECK_DIR)/no_vgnd.lef
	! cmp -s $(VIEWS_DIR)/rdfe.lef $(VIEWS_CHECK_DIR)/no_vgnd.lef
	! python3 scripts/views_check_lef.py $(VIEWS_CHECK_DIR)/no_vgnd.lef --netlist $(VIEWS_DIR)/rdfe.v \
	  > $(VIEWS_CHECK_DIR)/no_vgnd.out 2>&1
	grep -q 'supply pin VGND is missing' $(VIEWS_CHECK_DIR)/no_vgnd.out
	@echo "views-check-lef rejects the abstract without VGND"

# The mode constraints must read on the netlist alone at every corner.
sdc_check = $(VIEWS_ENV) VIEWS_SDC=$(1) VIEWS_CASE=$(2) VIEWS_CORNER=$(3) VIEWS_NETLIST=$(VIEWS_DIR)/rdfe.v \
  $(PNR_RUN) scripts/views_sdc_check.tcl > $(4) 2>&1 && grep '^SDC PASS' $(4)

views-check-sdc: $(VIEWS_DIR)/rdfe_func.sdc $(VIEWS_DIR)/rdfe_shift.sdc $(VIEWS_DIR)/rdfe.v $(SRAM_LIB)
	mkdir -p $(VIEWS_CHECK_DIR)
	$(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),\
	  $(call sdc_check,$(VIEWS_DIR)/rdfe_$(mode).sdc,$(VIEWS_CASE_$(mode)),$(corner),$(VIEWS_CHECK_DIR)/sdc_$(mode)_$(corner).log) \
	  || { tail -5 $(VIEWS_CHECK_DIR)/sdc_$(mode)_$(corner).log; exit 1; };))
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_DIR)/rdfe_func.sdc; } > $(VIEWS_CHECK_DIR)/sourced.sdc
	! { $(call sdc_check,$(VIEWS_CHECK_DIR)/sourced.sdc,0,ss_100C_1v60,$(VIEWS_CHECK_DIR)/sourced.log); }
	grep -q 'sources another file' $(VIEWS_CHECK_DIR)/sourced.log
	sed '/^set_case_analysis .*scan_en/d' $(VIEWS_DIR)/rdfe_func.sdc > $(VIEWS_CHECK_DIR)/no_case.sdc
	! cmp -s $(VIEWS_DIR)/rdfe_func.sdc $(VIEWS_CHECK_DIR)/no_case.sdc
	! { $(call sdc_check,$(VIEWS_CHECK_DIR)/no_case.sdc,0,ss_100C_1v60,$(VIEWS_CHECK_DIR)/no_case.log); }
	grep -q 'holds scan_en' $(VIEWS_CHECK_DIR)/no_case.log
	@echo "views-check-sdc rejects the constraints that source a file and those without the scan_en case"

# READ-BACK
# A top holding one block is built from the abstract and each corner's
# model, and its port slacks are held to the flat block's, timed with the
# same constraints and parasitics.
READBACK_DIR := $(VIEWS_DIR)/readback
READBACK_CORNERS := ss_100C_1v60 ff_n40C_1v95
READBACK_ENV = READBACK_DIR=$(READBACK_DIR) READBACK_TOP=tests/cases/handoff_top.v VIEWS_LEF=$(VIEWS_DIR)/rdfe.lef \
  VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_CORNER=$*

$(READBACK_DIR)/flat_%.tsv: $(VIEWS_DIR)/rdfe_max.spef $(VIEWS_DIR)/rdfe_min.spef $(VIEWS_MODEL_SDC) $(VIEWS_SDC_FILES) \
  $(SRAM_LIB) scripts/views_readback.tcl flow/views_common.tcl
	mkdir -p $(@D)
	$(call views_run,scripts/views_readback.tcl,$(READBACK_DIR)/flat_$*.log,$(READBACK_ENV) READBACK_SIDE=flat \
	  VIEWS_SPEF=$(VIEWS_DIR)/rdfe_$(VIEWS_RC_$*).spef)

$(READBACK_DIR)/views_good_%.tsv: $(READBACK_DIR)/flat_%.tsv $(VIEWS_DIR)/rdfe_%.lib $(VIEWS_DIR)/rdfe.lef \
  tests/cases/handoff_top.v
	$(call views_run,scripts/views_readback.tcl,$(READBACK_DIR)/views_good_$*.log,$(READBACK_ENV) READBACK_SIDE=views \
	  READBACK_LABEL=good VIEWS_LIB=$(VIEWS_DIR)/rdfe_$*.lib)

.SECONDARY: $(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/flat_$(corner).tsv)

# The broken copy's clock-to-output arcs of llr_data[0] are 1 ns slower.
READBACK_BAD := $(READBACK_DIR)/bad/rdfe_ss_100C_1v60.lib

views-readback: $(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/views_good_$(corner).tsv)
	python3 scripts/views_compare.py $(READBACK_DIR) $(addprefix --corner ,$(READBACK_CORNERS)) \
	  --report $(READBACK_DIR)/compare.rst
	mkdir -p $(dir $(READBACK_BAD))
	awk '/^ *pin\(/ { pin = /"llr_data\[0\]"/ } \
	  pin && /cell_(rise|fall)/ { arc = 1 } \
	  arc && /"/ { count = split($$0, part, "\""); line = part[1]; \
	    for (i = 2; i <= count; i++) { if (i % 2 == 0) { n = split(part[i], value, ","); part[i] = ""; \
	      for (j = 1; j <= n; j++) part[i] = part[i] (j > 1 ? "," : "") (value[j] + 1.0) } line = line "\"" part[i] } \
	    print line; next } \
	  arc && /^ *}/ { arc = 0 } { print }' $(VIEWS_DIR)/rdfe_ss_100C_1v60.lib > $(READBACK_BAD)
	! cmp -s $(VIEWS_DIR)/rdfe_ss_100C_1v60.lib $(READBACK_BAD)
	$(call views_run,scripts/views_readback.tcl,$(READBACK_DIR)/views_bad.log,READBACK_DIR=$(READBACK_DIR) \
	  READBACK_TOP=tests/cases/handoff_top.v VIEWS_LEF=$(VIEWS_DIR)/rdfe.lef VIEWS_CORNER=ss_100C_1v60 \
	  READBACK_SIDE=views READBACK_LABEL=bad VIEWS_LIB=$(READBACK_BAD))
	! python3 scripts/views_compare.py $(READBACK_DIR) --label bad --corner ss_100C_1v60 > $(READBACK_DIR)/bad.out 2>&1
	grep 'FAULT' $(READBACK_DIR)/bad.out
	grep -q 'FAULT ss_100C_1v60: llr_\* outputs setup differs' $(READBACK_DIR)/bad.out
	@echo "views-readback rejects the model whose llr_data[0] arcs are 1 ns slower"

views-clean:
	rm -rf $(VIEWS_DIR)
