# LAYOUT SETTINGS
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
SRAM_NAME ?= sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEF_KIT ?= $(PDK_LIBS)/sky130_sram_macros/lef/$(SRAM_NAME).lef

# STUB=1 lays out the stand-in netlist in its own folder.
STUB ?= 0
ifeq ($(STUB),1)
FLOW_DIR := $(BUILD)/pnr_stub
FLOW_NETLIST := $(FLOW_DIR)/rdfe.v
FLOW_SDC := $(FLOW_DIR)/rdfe_func.sdc
FLOW_SDC_FILES := $(FLOW_SDC)
else
FLOW_DIR := $(BUILD)/pnr
FLOW_NETLIST := $(BUILD)/synth/rdfe.v
FLOW_SDC := constraints/rdfe_func.sdc
FLOW_SDC_FILES := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
endif

FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) \
  FLOW_SDC=$(FLOW_SDC) SRAM_LEF=$(FLOW_DIR)/sram.lef SRAM_LIB=$(SRAM_LIB)

FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_SDC_FILES) $(FLOW_DIR)/sram.lef $(SRAM_LIB) \
  flow/common.tcl flow/spare_pins.tcl flow/floorplan.tcl flow/pdn.tcl flow/check_macros.tcl
PLACE_INPUTS := $(FLOW_SDC_FILES) flow/common.tcl flow/spare_pins.tcl flow/scan.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/place.tcl flow/spares.tcl flow/check_macros.tcl

# A stage reruns when the content of its inputs changes: the sum file is
# rewritten only then, and the stage depends on its time. Each make writes
# a scratch file of its own, since layouts built side by side check the
# base's sums at once.
define content_sum
	@mkdir -p $(@D)
	@scratch=$@.new.$$$$; sha256sum $(1) > $$scratch; \
	  echo "PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME)" >> $$scratch; \
	  if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; echo "inputs changed: $@"; fi
endef

define run_stage
	$(FLOW_ENV) $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 \
	  || { grep -E 'ERROR|Error' $(FLOW_DIR)/$(2).log | tail -5; echo "stage $(2) failed, see $(FLOW_DIR)/$(2).log"; exit 1; }
endef

.PHONY: floorplan place place-image check-floorplan check-floorplan-test flow-sums

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/place.png

# RUN-TIME VIEWS
# The SRAM's input pins carry no antenna area in the kit's LEF, so the copy
# gives each one, and the router protects them.
$(FLOW_DIR)/sram.lef: $(SRAM_LEF_KIT)
	mkdir -p $(@D)
	awk '/DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next } { print }' $< > $@.tmp
	grep -q 'ANTENNAGATEAREA' $@.tmp
	mv $@.tmp $@

$(BUILD)/pnr_stub/rdfe.v $(BUILD)/pnr_stub/rdfe_func.sdc &: flow/stub_netlist.py
	mkdir -p $(@D)
	python3 flow/stub_netlist.py -o $(BUILD)/pnr_stub/rdfe.v --sdc $(BUILD)/pnr_stub/rdfe_func.sdc

# STAGES
$(FLOW_DIR)/1_floorplan.sum: $(FLOORPLAN_INPUTS) flow-sums
	$(call content_sum,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sum
	$(call run_stage,floorplan,1_floorplan)

$(FLOW_DIR)/3_place.sum: $(PLACE_INPUTS) flow-sums
	$(call content_sum,$(PLACE_INPUTS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/3_place.sum
	$(call run_stage,scan,2_scan)
	$(call run_stage,place,3_place)

flow-sums:

# PICTURE
$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(FLOW_DIR)/sram.lef \
	  IMAGE_DEF=$(FLOW_DIR)/3_place.def IMAGE_PNG=$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW_DIR)/place_image.log 2>&1
	test -s $@

# FLOORPLAN AND SCAN CHECK
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  --lef $(FLOW_DIR)/sram.lef --floorplan $(FLOW_DIR)/1_floorplan.def --flow flow

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(CHECK_FLOORPLAN) --placed $(FLOW_DIR)/3_place.def

# A DEF with one SRAM turned must fail the check.
check-floorplan-test: $(FLOW_DIR)/3_place.odb
	sed -E '/u_sram_b0_even[./]u_macro /s/\) N /) S /' $(FLOW_DIR)/3_place.def > $(FLOW_DIR)/turned_macro.def
	! cmp -s $(FLOW_DIR)/3_place.def $(FLOW_DIR)/turned_macro.def
	! $(CHECK_FLOORPLAN) --placed $(FLOW_DIR)/turned_macro.def > $(FLOW_DIR)/turned_macro.out 2>&1
	grep -q 'orientation' $(FLOW_DIR)/turned_macro.out
	@echo "check-floorplan rejects the turned macro"

# CLOCK TREE, ROUTING AND FINAL STAGES
# The previous database is part of each stage's sum, so a placement run that
# writes the same layout again redoes nothing.
CTS_INPUTS := $(FLOW_DIR)/3_place.odb $(FLOW_SDC_FILES) $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl flow/corners.tcl flow/cts.tcl
ROUTE_INPUTS := $(FLOW_DIR)/4_cts.odb $(FLOW_SDC_FILES) $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl flow/corners.tcl flow/route.tcl
FINAL_INPUTS := $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/sram.lef $(SRAM_LIB) flow/common.tcl flow/spare_pins.tcl flow/final.tcl \
  flow/check_macros.tcl

.PHONY: cts route final clock-report

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/route.png
clock-report: $(FLOW_DIR)/4_cts_clocks.rpt

$(FLOW_DIR)/4_cts.sum: $(CTS_INPUTS) flow-sums
	$(call content_sum,$(CTS_INPUTS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.sum
	$(call run_stage,cts,4_cts)

$(FLOW_DIR)/5_route.sum: $(ROUTE_INPUTS) flow-sums
	$(call content_sum,$(ROUTE_INPUTS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.sum
	$(call run_stage,route,5_route)

$(FLOW_DIR)/6_final.sum: $(FINAL_INPUTS) flow-sums
	$(call content_sum,$(FINAL_INPUTS))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sum
	$(call run_stage,final,6_final)

$(FLOW_DIR)/4_cts_clocks.rpt: $(FLOW_DIR)/4_cts.odb scripts/clock_report.tcl
	$(FLOW_ENV) $(PNR_RUN) scripts/clock_report.tcl > $(FLOW_DIR)/4_cts_clocks.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/4_cts_clocks.log; exit 1; }

# GDS
# The routed DEF is streamed with the platform's layer map, and the cells and
# SRAMs are taken from the kit's layouts.
SRAM_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/sram.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(GDS_LEFS))" \
	  -rd cells="$(GDS_CELLS)" -rd def=$(FLOW_DIR)/6_final.def -rd top=rdfe -rd out=$(FLOW_DIR)/6_final.tmp.gds \
	  > $(FLOW_DIR)/6_final_gds.log 2>&1 || { tail -5 $(FLOW_DIR)/6_final_gds.log; exit 1; }
	mv $(FLOW_DIR)/6_final.tmp.gds $@

$(FLOW_DIR)/route.png: $(FLOW_DIR)/6_final.odb flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(FLOW_DIR)/sram.lef \
	  IMAGE_DEF=$(FLOW_DIR)/6_final.def IMAGE_PNG=$@ \
	  openroad -no_init -no_splash -exit flow/route_image.tcl > $(FLOW_DIR)/route_image.log 2>&1
	test -s $@
