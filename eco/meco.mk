# THIRD REVISION: METAL-ONLY FUNCTIONAL CHANGE
# The third revision is the second revision's layout with one functional
# change (symmetric LLR clipping) made in metal alone, through the spare
# cells. The frozen RTL, model, case generator and bench stay as they are;
# the change is the patch set in eco/meco, which make applies to copies in
# MECO_SRC. design_meco.json names those copies.
MECO_DIR := $(BUILD)/meco
MECO_SRC := $(MECO_DIR)/src
MECO_PATCH_ORDER := rtl model cases bench
MECO_PATCHES := $(wildcard $(foreach p,$(MECO_PATCH_ORDER),eco/meco/$(p).patch))
MECO_RTL := $(addprefix $(MECO_SRC)/,$(RTL))

.PHONY: meco-src meco-synth

meco-src: $(MECO_SRC)/patched

# Fresh copies of the frozen sources, then every patch in its order. A patch
# that does not apply cleanly (fuzz or offset refused) stops the build.
$(MECO_SRC)/patched: $(RTL) rtl/files.f model/rdfe_model.py model/gen_cases.py model/gen_hold_cases.py tb/rdfe_tb.sv \
    $(MECO_PATCHES) eco/meco.mk
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	cp -r rtl model tb $(MECO_SRC)/
	for p in $(MECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MECO_SRC) < $$p > $(MECO_SRC)/$$(basename $$p .patch).out \
	    || { cat $(MECO_SRC)/$$(basename $$p .patch).out; exit 1; }; \
	done
	! diff -q rtl/rdfe_demapper.sv $(MECO_SRC)/rtl/rdfe_demapper.sv > /dev/null
	sed 's|^rtl/|$(MECO_SRC)/rtl/|' rtl/files.f > $(MECO_SRC)/files.f
	touch $@

# SYNTHESIS OF THE THIRD REVISION'S RTL
# The netlist that the sign-off equivalence compares the patched layout with.
meco-synth: $(MECO_DIR)/synth/rdfe.v

$(MECO_DIR)/synth/rdfe.v: $(MECO_SRC)/patched tools/synth.tcl $(SDC_FILES) $(SRAM_LIB) $(SYNTH_DIR)/fingers
	mkdir -p $(@D)
	FINGERS=$(FINGERS) THREADS=$(THREADS) $(SYNTH_RUN) tools/synth.tcl $(MECO_SRC)/files.f $(SRAM_LIB) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(@D)/synth.log

# METAL-ONLY STAGE
# On the second revision's final DEF: the gate list is mapped onto spares,
# the changed nets are routed in a scratch session that holds every other
# net, their wiring is spliced into a copy of the DEF, and the result is
# checked and written as the third revision's database, netlist and GDS.
MECO_LAYOUT := $(MECO_DIR)/layout
MECO_GATES := eco/meco/fix.gates
MECO_TOP_LAYER ?= met4
MECO_THREADS := 4  # the router's result depends on its thread count
MECO_ENV := $(FLOW_ENV) MECO_LAYOUT=$(MECO_LAYOUT) MECO_BASE_DEF=$(ECO_DIR)/final.def \
  MECO_EDITS=$(MECO_LAYOUT)/edits.txt MECO_USED=$(MECO_LAYOUT)/used.txt MECO_TOP_LAYER=$(MECO_TOP_LAYER)

.PHONY: meco meco-reach meco-reach-calibration meco-checks meco-check-wires meco-check-wires-test meco-check-spares meco-check-spares-test

meco: $(MECO_LAYOUT)/final.odb $(MECO_LAYOUT)/final.gds

define meco_stage_run
	$(MECO_ENV) $(1) > $(MECO_LAYOUT)/$(2).log 2>&1 \
	  || { grep -E 'ERROR|Error' $(MECO_LAYOUT)/$(2).log | tail -5; echo "metal-only stage $(2) failed, see $(MECO_LAYOUT)/$(2).log"; exit 1; }
endef

$(MECO_LAYOUT)/base.sum: $(ECO_DIR)/final.odb flow-sums
	$(call content_sum,$(ECO_DIR)/final.def $(ECO_DIR)/$(ECO_LAST)_max.spef $(SPARE_PLAN))

# REACH OF THE REGISTER OUTPUTS
# Every copy of each LLR register's output on the second revision, its
# driver, load and slew at the slow corner, and the estimated slew of a tap
# from each spare module. The model's calibration comes from the layout of
# run 042 and is kept in eco/meco.
MECO_REACH := $(MECO_DIR)/reach
MECO_CALIBRATION := eco/meco/reach_calibration.csv
REACH_LEFS := --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(FLOW_DIR)/sram.lef
REACH_FIGURES = $(FLOW_ENV) ECO_DIR=$(1) ECO_STAGE=$(2) ECO_SDC=$(ECO_SDC) ECO_CORNER=slow REACH_NETS=$(3) REACH_OUT=$(4) \
  $(call pnr_run_threads,$(MECO_THREADS)) eco/reach_nets.tcl > $(4:.csv=.log) 2>&1 || { tail -5 $(4:.csv=.log); exit 1; }

meco-reach: $(MECO_REACH)/table.csv

$(MECO_REACH)/nets.txt $(MECO_REACH)/copies.csv &: $(MECO_LAYOUT)/base.sum eco/reach.py eco/map_spares.py
	mkdir -p $(MECO_REACH)
	python3 eco/reach.py nets --def $(ECO_DIR)/final.def $(REACH_LEFS) --out $(MECO_REACH)/nets.txt --copies $(MECO_REACH)/copies.csv

$(MECO_REACH)/figures.csv: $(MECO_REACH)/nets.txt eco/reach_nets.tcl $(ECO_COMMON)
	$(call REACH_FIGURES,$(ECO_DIR),$(ECO_LAST),$(MECO_REACH)/nets.txt,$@)

$(MECO_REACH)/table.csv: $(MECO_REACH)/figures.csv $(MECO_CALIBRATION) eco/reach.py
	python3 eco/reach.py table --def $(ECO_DIR)/final.def $(REACH_LEFS) --liberty $(SC_LIB_SLOW) --plan $(SPARE_PLAN) \
	  --figures $< --model $(MECO_CALIBRATION) --out $@

# The calibration is made again only by hand, on a folder that holds the
# layout of run 042 (release 1.2, built from commit 8fd04f5): its final.def,
# final.odb, final_max.spef and the edits of its spare map.
MECO_CALIBRATION_LAYOUT ?=
MECO_CALIBRATION_DIR := $(MECO_DIR)/calibration

meco-reach-calibration: $(MECO_LAYOUT)/base.sum
	test -n "$(MECO_CALIBRATION_LAYOUT)" && test -s $(MECO_CALIBRATION_LAYOUT)/final_max.spef
	rm -rf $(MECO_CALIBRATION_DIR) && mkdir -p $(MECO_CALIBRATION_DIR)
	awk '$$1 == "connect" && $$4 !~ /^meco_/ && $$4 !~ /_lo$$/ { print $$4 }' $(MECO_CALIBRATION_LAYOUT)/edits.txt \
	  | sort -u > $(MECO_CALIBRATION_DIR)/nets.txt
	$(call REACH_FIGURES,$(ECO_DIR),$(ECO_LAST),$(MECO_CALIBRATION_DIR)/nets.txt,$(MECO_CALIBRATION_DIR)/before.csv)
	$(call REACH_FIGURES,$(MECO_CALIBRATION_LAYOUT),final,$(MECO_CALIBRATION_DIR)/nets.txt,$(MECO_CALIBRATION_DIR)/after.csv)
	python3 eco/reach.py calibrate --def $(ECO_DIR)/final.def $(REACH_LEFS) --liberty $(SC_LIB_SLOW) \
	  --patched-def $(MECO_CALIBRATION_LAYOUT)/final.def --base-figures $(MECO_CALIBRATION_DIR)/before.csv \
	  --patched-figures $(MECO_CALIBRATION_DIR)/after.csv --out $(MECO_CALIBRATION_DIR)/calibration.csv
	{ echo "# Generated by make meco-reach-calibration (eco/reach.py calibrate) on the layout of run 042"; \
	  cat $(MECO_CALIBRATION_DIR)/calibration.csv; } > $(MECO_CALIBRATION)

# SPARE MAP
# Every tap and new net within the reach model's bound.
$(MECO_LAYOUT)/edits.txt $(MECO_LAYOUT)/used.txt $(MECO_LAYOUT)/spare_map.csv &: $(MECO_REACH)/table.csv $(MECO_GATES) eco/map_spares.py
	python3 eco/map_spares.py --gates $(MECO_GATES) --plan $(SPARE_PLAN) --def $(ECO_DIR)/final.def $(REACH_LEFS) \
	  --liberty $(SC_LIB_SLOW) --figures $(MECO_REACH)/figures.csv --model $(MECO_CALIBRATION) \
	  --edits $(MECO_LAYOUT)/edits.txt --used $(MECO_LAYOUT)/used.txt --report $(MECO_LAYOUT)/spare_map.csv \
	  > $(MECO_LAYOUT)/spare_map.txt || { cat $(MECO_LAYOUT)/spare_map.txt; exit 1; }
	head -2 $(MECO_LAYOUT)/spare_map.txt

# ROUTING SESSION AND SPLICE
# The copies that the patch taps run to the port buffers on met3 and met4,
# and a tapped net is routed again whole, so the patch may use met1 to met4.
$(MECO_LAYOUT)/layers: FORCE
	mkdir -p $(@D)
	echo $(MECO_TOP_LAYER) | cmp -s - $@ || echo $(MECO_TOP_LAYER) > $@

$(MECO_LAYOUT)/routed.sum: $(MECO_LAYOUT)/edits.txt $(MECO_LAYOUT)/layers eco/metal.tcl flow-sums
	$(call content_sum,$(ECO_DIR)/final.def $(MECO_LAYOUT)/edits.txt $(MECO_LAYOUT)/layers eco/metal.tcl)

$(MECO_LAYOUT)/routed_scratch.def: $(MECO_LAYOUT)/routed.sum
	$(call meco_stage_run,$(call pnr_run_threads,$(MECO_THREADS)) eco/metal.tcl,metal)

$(MECO_LAYOUT)/final.def: $(MECO_LAYOUT)/routed_scratch.def eco/splice_def.py
	python3 eco/splice_def.py $(ECO_DIR)/final.def $(MECO_LAYOUT)/routed_scratch.def \
	  $(MECO_LAYOUT)/changed_nets.txt $@.tmp
	mv $@.tmp $@

# FINAL CHECKS, DATABASE AND GDS
$(MECO_LAYOUT)/final.odb: $(MECO_LAYOUT)/final.def eco/metal_final.tcl flow/common.tcl flow/check_macros.tcl
	$(call meco_stage_run,$(PNR_RUN) eco/metal_final.tcl,final)

$(MECO_LAYOUT)/final.gds: $(MECO_LAYOUT)/final.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(GDS_LEFS))" \
	  -rd cells="$(GDS_CELLS)" -rd def=$(MECO_LAYOUT)/final.def -rd top=rdfe -rd out=$(MECO_LAYOUT)/final.tmp.gds \
	  > $(MECO_LAYOUT)/final_gds.log 2>&1 || { tail -5 $(MECO_LAYOUT)/final_gds.log; exit 1; }
	mv $(MECO_LAYOUT)/final.tmp.gds $@

# WIRING OF EVERY NET
# Only the nets that the stage lists as changed may differ from the second
# revision; the 861 clock nets and every other net keep their statements.
meco-check-wires: $(MECO_LAYOUT)/final.odb
	python3 scripts/compare_wires.py --changed $(MECO_LAYOUT)/changed_nets.txt $(ECO_DIR)/final.def \
	  $(MECO_LAYOUT)/final.def > $(MECO_LAYOUT)/wires.txt || { cat $(MECO_LAYOUT)/wires.txt; exit 1; }
	cat $(MECO_LAYOUT)/wires.txt

# A copy with one clock wire moved by a track must fail.
meco-check-wires-test: $(MECO_LAYOUT)/final.odb
	python3 scripts/compare_wires.py --move-clock-wire $(MECO_LAYOUT)/final.def $(MECO_LAYOUT)/moved_clock.def
	! python3 scripts/compare_wires.py --changed $(MECO_LAYOUT)/changed_nets.txt $(ECO_DIR)/final.def \
	  $(MECO_LAYOUT)/moved_clock.def > $(MECO_LAYOUT)/moved_clock.out 2>&1
	grep -q '^REWIRED clock net' $(MECO_LAYOUT)/moved_clock.out
	@echo "meco-check-wires rejects the moved clock wire"

# SPARE CELLS
# Every spare stays where the base has it; the used ones are exempt from
# the tie checks, must drive a load, and leave the register bound to the
# spares still free.
meco-check-spares: $(MECO_LAYOUT)/final.odb
	$(CHECK_SPARES) --def $(MECO_LAYOUT)/final.def --netlist $(MECO_LAYOUT)/final.v --reference $(ECO_DIR)/0_base.def \
	  --used $(MECO_LAYOUT)/used.txt --map $(MECO_LAYOUT)/spare_cells.csv > $(MECO_LAYOUT)/spares.txt \
	  || { cat $(MECO_LAYOUT)/spares.txt; exit 1; }
	grep -E '^(SPARES|FAIL)|largest|reference|used' $(MECO_LAYOUT)/spares.txt

# A used list that names an idle spare must fail.
meco-check-spares-test: $(MECO_LAYOUT)/final.odb
	{ cat $(MECO_LAYOUT)/used.txt; echo spare_m00_inv; } > $(MECO_LAYOUT)/used_idle.txt
	! $(CHECK_SPARES) --def $(MECO_LAYOUT)/final.def --netlist $(MECO_LAYOUT)/final.v \
	  --used $(MECO_LAYOUT)/used_idle.txt > $(MECO_LAYOUT)/used_idle.out 2>&1
	grep -q '^FAIL  every used spare drives a load (DEF)' $(MECO_LAYOUT)/used_idle.out
	@echo "meco-check-spares rejects an idle spare listed as used"

# EQUIVALENCE
# The third revision's final netlist, with the response-valid clear
# (eco/valid.mk), against its patched RTL, with the hints of the synthesis
# that the layout comes from.
meco-eq: $(VALID_DIR)/meco/final.odb $(MECO_SRC)/patched
	$(MAKE) eq-placed PNR_NETLIST=$(VALID_DIR)/meco/final.v EQ_DIR=$(MECO_DIR)/eq EQ_RTL="$(MECO_RTL)"

# OWN CHECKS ON THE THIRD REVISION
# The bit-0 port buffers leave the register nets, and every other load
# stays, so the traced chains must equal the second revision's.
meco-checks: $(MECO_LAYOUT)/final.odb
	$(MAKE) check-scan check-scan-test SCAN_NETLIST=$(MECO_LAYOUT)/final.v CHECK_DIR=$(MECO_DIR)/checks
	$(MAKE) check-scan SCAN_NETLIST=$(ECO_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks
	cmp $(ECO_DIR)/checks/scan/chains.json $(MECO_DIR)/checks/scan/chains.json
	@echo "the third revision's scan chains trace as the second revision's, flop for flop"
	$(MAKE) check-xprop-netlist XPROP_NETLIST=$(MECO_LAYOUT)/final.v CHECK_DIR=$(MECO_DIR)/checks
	$(subst --flow flow,--flow eco,$(CHECK_FLOORPLAN)) --placed $(MECO_LAYOUT)/final.def
	$(COMPARE_GRID) $(ECO_DIR)/final.def $(MECO_LAYOUT)/final.def
	$(MAKE) meco-check-wires meco-check-wires-test meco-check-spares meco-check-spares-test
	$(MAKE) check-masks check-masks-test
	$(MAKE) meco-eq

# TIMING OF THE PATCH
# Extraction and figures as for the ECO rounds, and the worst path through
# each used spare at both corners.
MECO_TIMING_ENV := $(MECO_ENV) ECO_DIR=$(MECO_LAYOUT) ECO_SDC=$(ECO_SDC)

$(MECO_LAYOUT)/final_max.spef $(MECO_LAYOUT)/final_min.spef &: $(MECO_LAYOUT)/final.odb eco/extract.tcl
	$(call meco_stage_run,ECO_DIR=$(MECO_LAYOUT) ECO_STAGE=final openroad -no_init -no_splash -threads $(THREADS) -exit eco/extract.tcl,extract)
	sed -i '/^\*DATE /d' $(MECO_LAYOUT)/final_max.spef $(MECO_LAYOUT)/final_min.spef

$(MECO_LAYOUT)/final_%.txt: $(MECO_LAYOUT)/final_max.spef eco/report.tcl $(ECO_COMMON)
	$(call meco_stage_run,$(MECO_TIMING_ENV) ECO_STAGE=final ECO_CORNER=$* $(PNR_RUN) eco/report.tcl,report_$*)

$(MECO_LAYOUT)/final_patch_%.txt: $(MECO_LAYOUT)/final_max.spef eco/meco_paths.tcl $(ECO_COMMON)
	$(call meco_stage_run,$(MECO_TIMING_ENV) ECO_STAGE=final ECO_CORNER=$* $(PNR_RUN) eco/meco_paths.tcl,patch_$*)

# LLR OUTPUTS
# Slack of each LLR port against its output delay, on the second revision
# (before) and the third (after), at both corners.
LLR_PORTS_RUN = $(MECO_ENV) ECO_DIR=$(1) ECO_SDC=$(ECO_SDC) ECO_STAGE=$(2) ECO_CORNER=$(3) LLR_PORTS_OUT=$(4) $(PNR_RUN) eco/llr_ports.tcl

$(MECO_LAYOUT)/llr_ports_before_%.csv: $(MECO_LAYOUT)/base.sum eco/llr_ports.tcl $(ECO_COMMON)
	$(call meco_stage_run,$(call LLR_PORTS_RUN,$(ECO_DIR),$(ECO_LAST),$*,$@),llr_ports_before_$*)

$(MECO_LAYOUT)/llr_ports_after_%.csv: $(MECO_LAYOUT)/final_max.spef eco/llr_ports.tcl $(ECO_COMMON)
	$(call meco_stage_run,$(call LLR_PORTS_RUN,$(MECO_LAYOUT),final,$*,$@),llr_ports_after_$*)

$(MECO_LAYOUT)/llr_ports.txt: $(foreach side,before after,$(foreach corner,slow fast,$(MECO_LAYOUT)/llr_ports_$(side)_$(corner).csv))
	python3 eco/llr_ports.py $(MECO_LAYOUT) > $@

# MEASURED REACH
# The slow-corner figures of every tapped and new net on the third
# revision, beside the map's estimates.
$(MECO_LAYOUT)/reach_measured.csv: $(MECO_LAYOUT)/final_max.spef eco/reach_nets.tcl $(ECO_COMMON)
	awk '$$1 == "connect" && $$4 !~ /_lo$$/ { print $$4 }' $(MECO_LAYOUT)/edits.txt | sort -u > $(MECO_LAYOUT)/reach_measured.txt
	$(call REACH_FIGURES,$(MECO_LAYOUT),final,$(MECO_LAYOUT)/reach_measured.txt,$@)

.PHONY: meco-reports
meco-reports: $(foreach corner,slow fast,$(MECO_LAYOUT)/final_$(corner).txt $(MECO_LAYOUT)/final_patch_$(corner).txt) $(MECO_LAYOUT)/llr_ports.txt \
  $(MECO_LAYOUT)/reach_measured.csv
	@for corner in slow fast; do echo "== $$corner"; cat $(MECO_LAYOUT)/final_$$corner.txt | grep -E 'wns|failing'; \
	  grep -E '^(block|patch)_worst' $(MECO_LAYOUT)/final_patch_$$corner.txt; done
	@cat $(MECO_LAYOUT)/llr_ports.txt
	@sort -t, -k6 -g -r $(MECO_LAYOUT)/reach_measured.csv | head -3

# PICTURES
# The whole block with the modules of the used spares ringed in red, and the
# patch's region with the changed nets' wires, the LLR registers (blue), the
# port buffers that move (cyan) and the used spares (red). make picture-meco
# copies both into doc/img.
MECO_WINDOW_UM := 1420 1050 1700 1470

$(MECO_LAYOUT)/overview.png: $(MECO_LAYOUT)/final.odb flow/overview_image.py
	klayout -zz -r flow/overview_image.py -rd lefs="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/sram.lef" \
	  -rd def=$(MECO_LAYOUT)/final.def -rd used=$(MECO_LAYOUT)/used.txt -rd out=$@ > $(MECO_LAYOUT)/overview.log 2>&1 \
	  || { tail -5 $(MECO_LAYOUT)/overview.log; exit 1; }
	test -s $@

$(MECO_LAYOUT)/patch.png: $(MECO_LAYOUT)/final.odb eco/meco_image.py $(MECO_LAYOUT)/edits.txt
	klayout -zz -r eco/meco_image.py -rd lefs="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/sram.lef" \
	  -rd def=$(MECO_LAYOUT)/final.def -rd nets=$(MECO_LAYOUT)/changed_nets.txt -rd used=$(MECO_LAYOUT)/used.txt \
	  -rd edits=$(MECO_LAYOUT)/edits.txt -rd window="$(MECO_WINDOW_UM)" -rd out=$@ > $(MECO_LAYOUT)/patch_image.log 2>&1 \
	  || { tail -5 $(MECO_LAYOUT)/patch_image.log; exit 1; }
	test -s $@

.PHONY: picture-meco
picture-meco: $(MECO_LAYOUT)/overview.png $(MECO_LAYOUT)/patch.png
	convert $(MECO_LAYOUT)/overview.png -resize 760x -colors 32 doc/img/rdfe_meco_overview.png
	convert $(MECO_LAYOUT)/patch.png -resize 700x -colors 32 doc/img/rdfe_meco_patch.png
