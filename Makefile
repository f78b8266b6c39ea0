BUILD ?= build
THREADS ?= 8
FINGERS ?= 6

RTL := $(shell cat rtl/files.f 2>/dev/null)
PDK_LIBS := $(PDK_ROOT)/sky130A/libs.ref

# Release 4.0's sources, from which every layout is synthesized, and the
# folders of the response-valid clear that each final layout then takes in
# metal (eco/valid.mk)
VALID_DIR := $(BUILD)/valid
BEFORE_SRC := $(VALID_DIR)/before
BEFORE_RTL := $(addprefix $(BEFORE_SRC)/,$(RTL))
VALID_SYNTH := $(VALID_DIR)/synth
VALID_LP_SYNTH := $(VALID_DIR)/lp_synth
VALID_FAST_SYNTH := $(VALID_DIR)/fast_synth

.PHONY: all ci cases-check early signoff picture power-sources clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include flow/views.mk
include flow/directed.mk
include flow/proof.mk
include flow/spares.mk
include eco/meco.mk
include eco/meco_bench.mk
include eco/meco_proof.mk
include flow/masks.mk
include lp/lp.mk
include lp/reports.mk
include lp/trials.mk
include lp/hold_cases.mk
include fast/fast.mk
include compact/compact.mk
include eco/valid.mk

# CHECKS
ci:
	BUILD=$(BUILD) scripts/ci.sh

cases-check:
	python3 model/gen_hold_cases.py --check

early: $(BUILD)/pnr/3_place.odb
	signoff run signoff/rdfe.toml --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff_early

# SIGN-OFF
# The six layouts from release 4.0's sources: the first revision to GDS, the
# ECO rounds of the second and its GDS, the metal-only stage of the third
# with its patched sources, cases and synthesis, then the low-power
# revision, the 100 MHz grade and the compact derivative side by side. Each
# final layout then takes the response-valid clear in metal, and the mended
# sources are synthesized. The project's own checks, proofs and hand-off
# views of each then run beside one whole sign-off run of each, the runs one
# after the other, and the clock, gating and power figures of the last four
# follow.
.PHONY: signoff-checks signoff-runs signoff-figures

signoff: final eco meco meco-synth meco-cases lp-synth fast-synth $(BUILD)/pnr/rdfe_power.toml
	$(MAKE) -j3 lp-final fast-final compact-final
	$(MAKE) valid-synth
	$(MAKE) -j2 valid
	$(MAKE) -j2 signoff-checks signoff-runs
	$(MAKE) signoff-figures

signoff-checks:
	$(MAKE) clock-report
	$(MAKE) check-floorplan check-floorplan-test
	$(MAKE) checks SCAN_NETLIST=$(BUILD)/pnr/6_final.v
	$(MAKE) check-xprop-netlist XPROP_NETLIST=$(BUILD)/synth/rdfe.v
	$(MAKE) check-xprop-netlist XPROP_NETLIST=$(BUILD)/pnr/6_final.v
	$(MAKE) check-spares check-spares-test
	$(MAKE) check-feedback-width check-feedback-width-test
	$(MAKE) check-mutant-proof check-mutant-proof-test
	$(MAKE) eq PNR_NETLIST=$(BUILD)/pnr/6_final.v
	$(MAKE) eco-eq eco-checks
	$(MAKE) valid-checks
	$(MAKE) valid-proofs
	$(MAKE) meco-proof meco-proof-test meco-frozen-bench meco-bench-sim
	$(MAKE) meco-reports meco-checks
	$(MAKE) views views-readback REV=base
	$(MAKE) views views-readback REV=eco
	$(MAKE) views views-readback REV=meco
	$(MAKE) lp-gate-budget-test lp-checks lp-gating-report-test
	$(MAKE) -j2 lp-proof THREADS=4
	$(MAKE) -j2 lp-proof-test THREADS=4
	$(MAKE) views views-readback REV=lp
	$(MAKE) fast-checks fast-gating-report
	$(MAKE) -j2 fast-proof THREADS=4
	$(MAKE) -j2 fast-proof-test THREADS=4
	$(MAKE) views views-readback REV=fast
	$(MAKE) compact-checks
	$(MAKE) -j2 compact-proof THREADS=4
	$(MAKE) compact-proof-test THREADS=4
	$(MAKE) views views-readback REV=compact

signoff-runs:
	signoff run signoff/rdfe.toml --out $(BUILD)/signoff/rdfe
	signoff run signoff/rdfe_eco.toml --out $(BUILD)/signoff/rdfe_eco
	signoff run signoff/rdfe_meco.toml --out $(BUILD)/signoff/rdfe_meco
	signoff run signoff/rdfe_lp.toml --out $(BUILD)/signoff/rdfe_lp
	signoff run signoff/rdfe_fast.toml --out $(BUILD)/signoff/rdfe_fast
	signoff run signoff/rdfe_compact.toml --out $(BUILD)/signoff/rdfe_compact

signoff-figures:
	$(MAKE) lp-figures
	$(MAKE) lp-power-by-unit LP_PBU_NETLIST=$(VALID_DIR)/meco/final.v \
	  LP_PBU_TABLE=$(BUILD)/signoff/rdfe_meco/power/instances.tsv LP_PBU_OUT=$(BUILD)/lp/power_by_unit/meco.txt
	$(MAKE) lp-power-by-unit lp-power-by-unit-test
	$(MAKE) fast-figures
	$(MAKE) compact-figures

# POWER FEED POINTS
# The sign-off configuration includes the feed points of the current
# floorplan. The committed copy is checked against this one by sign-off.
$(BUILD)/pnr/rdfe_power.toml: $(BUILD)/pnr/1_floorplan.odb
	{ echo '# Feed points at both ends of every met5 strap, written by the floorplan stage (make power-sources)'; \
	  echo '[power]'; cat $(BUILD)/pnr/power_sources.toml; } > $@

power-sources: $(BUILD)/pnr/rdfe_power.toml
	cp $< signoff/rdfe_power.toml

# README PICTURE
# The committed picture is the second revision's layout without wires: the
# SRAMs, the cells coloured by unit and the pins, reduced to a few colours.
$(ECO_DIR)/overview.png: $(ECO_DIR)/final.odb flow/overview_image.py
	klayout -zz -r flow/overview_image.py -rd lefs="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/sram.lef" \
	  -rd def=$(ECO_DIR)/final.def -rd out=$@ > $(ECO_DIR)/overview.log 2>&1 || { tail -5 $(ECO_DIR)/overview.log; exit 1; }
	test -s $@

picture: $(ECO_DIR)/overview.png
	convert $< -resize 760x -colors 32 doc/img/rdfe_overview.png

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/sim $(BUILD)/checks
