# TOOL COMMANDS
SYNTH_RUN := gatesyn
PNR_RUN := laypnr -no_init -no_splash -threads $(THREADS) -exit
# The same with a thread count of its own, for a stage that pins it
pnr_run_threads = laypnr -no_init -no_splash -threads $(1) -exit
SIM_RUN := poppy sim --threads $(THREADS) --build-threads $(THREADS)
EQ_RUN := eqcheck

# KIT VIEWS
SC_LIB_SLOW := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAME := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB_KIT := $(PDK_LIBS)/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

# The SRAM's typical view without its 0.04 ns limit on the address and mask
# pins, which no cell meets. The SDC bounds those pins instead.
SRAM_LIB := $(BUILD)/synth/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

$(SRAM_LIB): $(SRAM_LIB_KIT)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	grep -q 'cell *( *"\?$(SRAM_NAME)' $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SDC_FILES := $(wildcard constraints/*.sdc)

# Rebuild when FINGERS changes
$(SYNTH_DIR)/fingers: FORCE
	mkdir -p $(@D)
	echo $(FINGERS) | cmp -s - $@ || echo $(FINGERS) > $@

synth: $(SYNTH_DIR)/rdfe.v

# The file list $(1) synthesized into the folder $(2)
define synth_run
	mkdir -p $(2)
	FINGERS=$(FINGERS) THREADS=$(THREADS) $(SYNTH_RUN) tools/synth.tcl $(1) $(SRAM_LIB) $(2) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(2)/synth.log
endef

# The layouts' netlist, from release 4.0's sources (eco/valid.mk)
$(SYNTH_DIR)/rdfe.v: $(BEFORE_SRC)/patched tools/synth.tcl $(SDC_FILES) $(SRAM_LIB) $(SYNTH_DIR)/fingers
	$(call synth_run,$(BEFORE_SRC)/files.f,$(SYNTH_DIR))

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its own folder,
# so each job runs in the real folder with its inputs one level down.
EQ_DIR := $(BUILD)/eq
EQ_WALL_S ?= 3000
PNR_NETLIST ?= $(BUILD)/pnr/3_place.v

# Where the reference holds x or undriven nets, the netlist may take any value
# there, so such a job runs under dont_care and the findings are printed.
define eq_job
	cp $(SRAM_LIB) $(1)/in/sram.lib
	golden_x=free; if grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/ref.found; then golden_x=dont_care; fi; \
	sed -e 's|@LIBERTY@|$(SC_LIB_SLOW)|' -e 's|@CONSTANTS@|$(2)|' -e 's|@WALL@|$(EQ_WALL_S)|' \
	  -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$golden_x|" tools/eq_job.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQ_RUN) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -5 eqcheck.out; test $$status -eq 0
endef

eq: eq-synth eq-placed

eq-synth: $(SYNTH_DIR)/rdfe.v
	rm -rf $(EQ_DIR)/synth && mkdir -p $(EQ_DIR)/synth/in
	$(SYNTH_RUN) ref --top rdfe -G FINGERS=$(FINGERS) --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) --threads $(THREADS) \
	  -o $(EQ_DIR)/synth/in/ref.v --findings $(EQ_DIR)/synth/ref.found $(EQ_RTL)
	cp $(SYNTH_DIR)/rdfe.v $(EQ_DIR)/synth/in/net.v
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(EQ_DIR)/synth/in/
	$(call eq_job,$(EQ_DIR)/synth,{})

# The placed netlist carries the scan chains: shift is held off and the scan
# outputs, which the RTL ties low, are left out of both designs. EQ_RTL
# names the RTL of the revision that the netlist is to equal: by default
# release 4.0's, from which the layouts are synthesized, and the mended RTL
# for a layout that carries the response-valid clear (eco/valid.mk).
EQ_RTL ?= $(BEFORE_RTL)

eq-placed: $(SYNTH_DIR)/rdfe.v
	test -f $(PNR_NETLIST) || { echo "no placed netlist at $(PNR_NETLIST)"; exit 1; }
	rm -rf $(EQ_DIR)/placed && mkdir -p $(EQ_DIR)/placed/in
	$(SYNTH_RUN) ref --top rdfe -G FINGERS=$(FINGERS) --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) --threads $(THREADS) \
	  --remove-port scan_out -o $(EQ_DIR)/placed/in/ref.v --findings $(EQ_DIR)/placed/ref.found $(EQ_RTL)
	python3 tools/drop_output.py scan_out $(PNR_NETLIST) $(EQ_DIR)/placed/in/net.v
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(EQ_DIR)/placed/in/
	$(call eq_job,$(EQ_DIR)/placed,{scan_en: 0})

.PHONY: eq-synth eq-placed FORCE
FORCE:

# CHECK SIMULATIONS
# Netlists run on the kit's cell models, read in place, with zero delay. Set
# CELL_UNIT_DELAY=1 to give every flop and latch 1 ns, which a netlist with a
# clock tree may need to keep zero-delay clock skew from racing the data.
SC_VERILOG := $(PDK_LIBS)/sky130_fd_sc_hd/verilog
CELL_UNIT_DELAY ?=
HASH := \#
SIM_GATE_MODELS = -DFUNCTIONAL -DUNIT_DELAY=$(if $(CELL_UNIT_DELAY),$(HASH)$(CELL_UNIT_DELAY)) -nospecify \
  -v $(SC_VERILOG)/primitives.v -v $(SC_VERILOG)/sky130_fd_sc_hd.v -v tb/models/$(SRAM_NAME).v
SIM_RTL_MODELS = -v tb/models/sky130_fd_sc_hd__sdlclkp_4.v -v tb/models/$(SRAM_NAME).v

# Top, sources and log of one run, which ends with the simulator's status.
sim_check = $(SIM_RUN) --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1

# EQUIVALENCE OF A CHANGED COPY
# A copy of the RTL with one deliberate change, listed in $(1), is synthesized
# into $(2) as for synth and proved against the reference of the unchanged RTL.
# The registers of the copy need not pair with those of the RTL, so the job
# names both resets and compares the designs from them, in the functional
# mode (scan_en and test_mode held at 0). The proof must end with exit status
# $(3): 0 where no output can see the change, 1 where one can. A proof out of
# its budget ends with 2.
MUTANT_WALL_S ?= 3600

define eq_copy
	rm -rf $(2)/synth $(2)/eq && mkdir -p $(2)/synth $(2)/eq/in
	FINGERS=$(FINGERS) THREADS=$(THREADS) $(SYNTH_RUN) tools/synth.tcl $(1) $(SRAM_LIB) $(2)/synth > $(2)/synth/synth.log 2>&1 \
	  || { tail -20 $(2)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040' $(2)/synth/synth.log
	$(SYNTH_RUN) ref --top rdfe -G FINGERS=$(FINGERS) --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) --threads $(THREADS) \
	  -o $(2)/eq/in/ref.v --findings $(2)/eq/ref.found $(RTL) > $(2)/eq/ref.log 2>&1 || { tail -20 $(2)/eq/ref.log; exit 1; }
	cp $(2)/synth/rdfe.v $(2)/eq/in/net.v
	cp -r $(2)/synth/stages $(2)/synth/hints $(2)/eq/in/
	cp $(SRAM_LIB) $(2)/eq/in/sram.lib
	golden_x=free; if grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/eq/ref.found; then golden_x=dont_care; fi; \
	sed -e 's|@LIBERTY@|$(SC_LIB_SLOW)|' -e 's|@WALL@|$(MUTANT_WALL_S)|' \
	  -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$golden_x|" tools/mutant_eq.yaml.in > $(2)/eq/job.yaml
	cd $$(realpath $(2)/eq) && $(EQ_RUN) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -5 eqcheck.out; echo "equivalence exit status $$status, $(3) required"; test $$status -eq $(3)
endef

# LAYOUT TRIAL OPTIONS
# The trial "maxskew" (run 071) bounds all skew of the core tree with an
# option that the layout tool has and OpenROAD lacks.
LP_TRIAL_SKEW_OPTION := -max_skew 0.2
