# COMPACT DERIVATIVE (rdfe_compact)
# The low-power revision's synthesized netlist, constraints, scan, tree
# method and spare plan, laid out in a 2:1 die sized from a starting
# utilization. The base's pins keep their edges and order. Every stage
# reruns when the content of its inputs changes.
COMPACT_DIR := $(BUILD)/compact
COMPACT_UTILIZATION ?= 0.62
CP_DIR ?= $(COMPACT_DIR)/pnr
CP_UTILIZATION ?= $(COMPACT_UTILIZATION)
CP_EDGE_GAP ?= 20.24
CP_CHANNEL ?= 45.0
CP_DENSITY ?= 0.50
CP_ROUTABILITY ?= 1
CP_RC_TARGET ?= 1.0
CP_PADDING ?= 0
CP_GAP_MOUTH ?= 0
CP_GAP_CORNER ?= 0
CP_SEED ?= 1
CP_SETTINGS := COMPACT_UTILIZATION=$(CP_UTILIZATION) COMPACT_EDGE_GAP=$(CP_EDGE_GAP) COMPACT_CHANNEL=$(CP_CHANNEL) \
  COMPACT_DENSITY=$(CP_DENSITY) COMPACT_ROUTABILITY=$(CP_ROUTABILITY) COMPACT_RC_TARGET=$(CP_RC_TARGET) COMPACT_PADDING=$(CP_PADDING) \
  COMPACT_GAP_MOUTH=$(CP_GAP_MOUTH) COMPACT_GAP_CORNER=$(CP_GAP_CORNER) COMPACT_SEED=$(CP_SEED)
CP_PDN ?= flow/pdn.tcl
CP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CP_DIR) FLOW_NETLIST=$(LP_SYNTH)/rdfe.v FLOW_SDC=$(ECO_SDC) \
  SRAM_LEF=$(FLOW_DIR)/sram.lef SRAM_LIB=$(SRAM_LIB) $(CP_SETTINGS) \
  COMPACT_PINS=$(CP_DIR)/base_pins.tcl COMPACT_PDN=$(CP_PDN)

define cp_stage
	$(CP_ENV) $(2) $(PNR_RUN) $(1) > $(CP_DIR)/$(3).log 2>&1 \
	  || { grep -E 'ERROR|Error' $(CP_DIR)/$(3).log | tail -5; echo "stage $(3) failed, see $(CP_DIR)/$(3).log"; exit 1; }
endef

CP_FLOORPLAN_INPUTS := $(LP_SYNTH)/rdfe.v $(LP_SDC_FILES) $(FLOW_DIR)/sram.lef $(SRAM_LIB) $(CP_DIR)/base_pins.tcl \
  $(CP_DIR)/settings flow/common.tcl flow/spare_pins.tcl compact/floorplan.tcl $(CP_PDN) flow/check_macros.tcl
CP_PLACE_INPUTS := $(CP_DIR)/1_floorplan.odb $(CP_DIR)/settings $(LP_SDC_FILES) flow/common.tcl flow/spare_pins.tcl \
  flow/scan.tcl flow/scan_swap.tcl flow/scan_stitch.tcl lp/scan.tcl lp/scan_gates.tcl compact/place.tcl flow/spares.tcl flow/check_macros.tcl
CP_CTS_INPUTS := $(CP_DIR)/3_place.odb $(LP_SDC_FILES) $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl flow/corners.tcl \
  lp/cts.tcl
CP_GROUTE_INPUTS := $(CP_DIR)/4_cts.odb $(LP_SDC_FILES) $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl flow/corners.tcl \
  compact/groute.tcl
CP_ROUTE_INPUTS := $(CP_DIR)/4_cts.odb $(LP_SDC_FILES) $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl flow/corners.tcl \
  flow/route.tcl
CP_FINAL_INPUTS := $(CP_DIR)/5_route.odb $(FLOW_DIR)/sram.lef $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl \
  flow/final.tcl flow/check_macros.tcl

.PHONY: cp-floorplan cp-place cp-cts cp-groute cp-route cp-final cp-classes

cp-floorplan: $(CP_DIR)/1_floorplan.odb
cp-place: $(CP_DIR)/3_place.odb
cp-cts: $(CP_DIR)/4_cts.odb
cp-groute: $(CP_DIR)/groute/congestion.png
cp-route: $(CP_DIR)/5_route.odb
cp-final: $(CP_DIR)/6_final.odb $(CP_DIR)/6_final.gds
cp-classes: $(CP_DIR)/classes_3_place.tsv $(CP_DIR)/classes_4_cts.tsv

$(CP_DIR)/base_pins.tcl: $(FLOW_DIR)/1_floorplan.odb compact/pins.py
	mkdir -p $(@D)
	python3 compact/pins.py $(FLOW_DIR)/1_floorplan.def $@

$(CP_DIR)/settings: FORCE
	mkdir -p $(@D)
	echo $(CP_SETTINGS) | cmp -s - $@ || echo $(CP_SETTINGS) > $@

$(CP_DIR)/1_floorplan.sum: $(CP_FLOORPLAN_INPUTS) flow-sums
	$(call content_sum,$(CP_FLOORPLAN_INPUTS))

$(CP_DIR)/1_floorplan.odb: $(CP_DIR)/1_floorplan.sum
	$(call cp_stage,compact/floorplan.tcl,,1_floorplan)

$(CP_DIR)/3_place.sum: $(CP_PLACE_INPUTS) flow-sums
	$(call content_sum,$(CP_PLACE_INPUTS))

$(CP_DIR)/3_place.odb: $(CP_DIR)/3_place.sum
	$(call cp_stage,lp/scan.tcl,,2_scan)
	$(call cp_stage,compact/place.tcl,,3_place)

$(CP_DIR)/4_cts.sum: $(CP_CTS_INPUTS) flow-sums
	$(call content_sum,$(CP_CTS_INPUTS))

$(CP_DIR)/4_cts.odb: $(CP_DIR)/4_cts.sum
	$(call cp_stage,lp/cts.tcl,,4_cts)

$(CP_DIR)/groute.sum: $(CP_GROUTE_INPUTS) flow-sums
	$(call content_sum,$(CP_GROUTE_INPUTS))

$(CP_DIR)/groute/usage.tsv: $(CP_DIR)/groute.sum
	mkdir -p $(@D)
	$(call cp_stage,compact/groute.tcl,,groute)

$(CP_DIR)/groute/congestion.png: $(CP_DIR)/groute/usage.tsv compact/congestion_map.py
	python3 compact/congestion_map.py $(CP_DIR)/groute/usage.tsv $(CP_DIR)/groute/macros.tsv $(CP_DIR)/groute/congestion.ppm \
	  > $(CP_DIR)/groute/congestion.txt
	convert $(CP_DIR)/groute/congestion.ppm $@

$(CP_DIR)/5_route.sum: $(CP_ROUTE_INPUTS) flow-sums
	$(call content_sum,$(CP_ROUTE_INPUTS))

$(CP_DIR)/5_route.odb: $(CP_DIR)/5_route.sum
	$(call cp_stage,flow/route.tcl,,5_route)

$(CP_DIR)/6_final.sum: $(CP_FINAL_INPUTS) flow-sums
	$(call content_sum,$(CP_FINAL_INPUTS))

$(CP_DIR)/6_final.odb: $(CP_DIR)/6_final.sum
	$(call cp_stage,flow/final.tcl,,6_final)

$(CP_DIR)/6_final.gds: $(CP_DIR)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/sram.lef)" \
	  -rd cells="$(GDS_CELLS)" -rd def=$(CP_DIR)/6_final.def -rd top=rdfe -rd out=$(CP_DIR)/6_final.tmp.gds \
	  > $(CP_DIR)/6_final_gds.log 2>&1 || { tail -5 $(CP_DIR)/6_final_gds.log; exit 1; }
	mv $(CP_DIR)/6_final.tmp.gds $@

$(CP_DIR)/classes_%.tsv: $(CP_DIR)/%.odb fast/classes.tcl flow/common.tcl flow/corners.tcl
	$(call cp_stage,fast/classes.tcl,CLASS_STAGE=$*,classes_$*)

# TRIALS
# Placement, the tree and global route of one outline and field, each in a
# folder of its own, read by path class. The first two take the plan's
# field at 62% and 65%; the others are the attempts of the trial record,
# each a change of the field, placement or seed. make compact-trials runs
# all of them and writes the record's table.
CP_PLAN := CP_EDGE_GAP=39.1 CP_CHANNEL=60.0 CP_DENSITY=0.55 CP_ROUTABILITY=0
CP_TRIAL_62 := CP_UTILIZATION=0.62 $(CP_PLAN)
CP_TRIAL_65 := CP_UTILIZATION=0.65 $(CP_PLAN)
CP_TRIAL_62e := CP_UTILIZATION=0.62 $(CP_PLAN) CP_EDGE_GAP=20.24
CP_TRIAL_65e := CP_UTILIZATION=0.65 $(CP_PLAN) CP_EDGE_GAP=20.24
CP_TRIAL_62ec := CP_UTILIZATION=0.62 $(CP_PLAN) CP_EDGE_GAP=20.24 CP_CHANNEL=50.0
CP_TRIAL_62r := CP_UTILIZATION=0.62 $(CP_PLAN) CP_EDGE_GAP=20.24 CP_ROUTABILITY=1
CP_TRIAL_65r := CP_UTILIZATION=0.65 $(CP_PLAN) CP_EDGE_GAP=20.24 CP_ROUTABILITY=1
CP_TRIAL_62rd := CP_UTILIZATION=0.62 $(CP_PLAN) CP_EDGE_GAP=20.24 CP_ROUTABILITY=1 CP_DENSITY=0.50
CP_TRIAL_62d := CP_UTILIZATION=0.62 CP_DENSITY=0.45
CP_TRIAL_62c6n := CP_UTILIZATION=0.62 CP_DENSITY=0.60 CP_ROUTABILITY=0
CP_TRIAL_62g := CP_UTILIZATION=0.62 CP_EDGE_GAP=10.58
CP_TRIAL_62k := CP_UTILIZATION=0.62 CP_GAP_CORNER=30
CP_TRIAL_62m := CP_UTILIZATION=0.62 CP_GAP_MOUTH=60
CP_TRIAL_62p := CP_UTILIZATION=0.62 CP_CHANNEL=60.0 CP_PADDING=1
CP_TRIAL_62c := CP_UTILIZATION=0.62
CP_TRIAL_62t := CP_UTILIZATION=0.62 CP_RC_TARGET=0.9
CP_TRIAL_65c := CP_UTILIZATION=0.65
$(foreach trial,62c 62t 62m 62g 62k 65c,$(foreach seed,2 3,$(eval CP_TRIAL_$(trial)_s$(seed) := $(CP_TRIAL_$(trial)) CP_SEED=$(seed))))
COMPACT_TRIALS := 62 65 62e 65e 62ec 62r 65r 62rd 62d 62c6n 62c 62c_s2 62c_s3 62t 62t_s2 62t_s3 62m 62m_s2 62m_s3 62g 62g_s2 62g_s3 62k 62k_s2 62k_s3 \
  65c 65c_s2 65c_s3

.PHONY: compact-trials

compact-trial-%: $(LP_SYNTH)/rdfe.v
	test -n "$(CP_TRIAL_$*)" || { echo "no trial $*"; exit 1; }
	$(MAKE) cp-groute cp-classes CP_DIR=$(COMPACT_DIR)/trial_$*/pnr $(CP_TRIAL_$*)

compact-trials: $(addprefix compact-trial-,$(COMPACT_TRIALS))
	python3 compact/trial_table.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(FLOW_DIR)/sram.lef \
	  $(foreach trial,$(COMPACT_TRIALS),$(trial)=$(COMPACT_DIR)/trial_$(trial)/pnr) > $(COMPACT_DIR)/trials.txt
	cat $(COMPACT_DIR)/trials.txt

# POWER FEED POINTS
# The compact's own feed points, from its floorplan stage. Sign-off checks
# the committed copy against this one.
$(COMPACT_DIR)/pnr/rdfe_compact_power.toml: $(COMPACT_DIR)/pnr/1_floorplan.odb
	{ echo '# Feed points at both ends of every met5 strap, written by the floorplan stage (make compact-power-sources)'; \
	  echo '[power]'; cat $(COMPACT_DIR)/pnr/power_sources.toml; } > $@

.PHONY: compact-power-sources
compact-power-sources: $(COMPACT_DIR)/pnr/rdfe_compact_power.toml
	cp $< signoff/rdfe_compact_power.toml

# THE COMPACT'S LAYOUT
.PHONY: compact-final
compact-final: $(LP_SYNTH)/rdfe.v
	$(MAKE) cp-final cp-classes cp-groute $(COMPACT_DIR)/pnr/classes_5_route.tsv $(COMPACT_DIR)/pnr/rdfe_compact_power.toml \
	  CP_DIR=$(COMPACT_DIR)/pnr
include compact/checks.mk

# PICTURES
# The layout without wires, coloured as the README's other pictures, and the
# global-route usage of the plan's field at 62% and 65% and of the build,
# one above the other.
.PHONY: compact-picture compact-congestion-picture

$(COMPACT_PNR)/overview.png: $(COMPACT_PNR)/6_final.odb flow/overview_image.py
	klayout -zz -r flow/overview_image.py -rd lefs="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/sram.lef" \
	  -rd def=$(COMPACT_PNR)/6_final.def -rd out=$@ > $(COMPACT_PNR)/overview.log 2>&1 || { tail -5 $(COMPACT_PNR)/overview.log; exit 1; }
	test -s $@

compact-picture: $(COMPACT_PNR)/overview.png
	convert $< -resize 660x -colors 32 doc/img/rdfe_compact_overview.png

compact-congestion-picture: compact-trial-62 compact-trial-65 $(COMPACT_PNR)/groute/congestion.png
	convert -font DejaVu-Sans -pointsize 16 \( $(COMPACT_DIR)/trial_62/pnr/groute/congestion.png -resize 560x label:'62%, field of the plan' -append \) \
	  \( $(COMPACT_DIR)/trial_65/pnr/groute/congestion.png -resize 540x label:'65%, field of the plan' -append \) \
	  \( $(COMPACT_PNR)/groute/congestion.png -resize 560x label:'62%, as built' -append \) \
	  -gravity center -background white -append -colors 24 PNG8:doc/img/rdfe_compact_congestion.png

# FIGURES
# The compact's clock figures, slack by path class and logic power by unit,
# from its routed layout with the slow parasitics of its whole sign-off run.
.PHONY: compact-figures
COMPACT_SIGNOFF := $(BUILD)/signoff/rdfe_compact

compact-figures:
	$(MAKE) lp-clock-figures LP_FIG_DEF=$(VALID_DIR)/compact/final.def LP_FIG_SDC=$(ECO_SDC) \
	  LP_FIG_SPEF=$(COMPACT_SIGNOFF)/parasitics/ss_100C_1v60.spef LP_FIG_OUT=$(COMPACT_DIR)/clocks
	$(call valid_classes,compact,$(ECO_SDC),$(COMPACT_SIGNOFF)/parasitics/ss_100C_1v60.spef,$(COMPACT_DIR)/classes)
	$(MAKE) lp-power-by-unit LP_PBU_NETLIST=$(VALID_DIR)/compact/final.v \
	  LP_PBU_TABLE=$(COMPACT_SIGNOFF)/power/instances.tsv LP_PBU_OUT=$(COMPACT_DIR)/power_by_unit.txt
include compact/proof.mk
