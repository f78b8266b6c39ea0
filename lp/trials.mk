# LOW-POWER LAYOUT TRIALS (run record 065)
# Each trial is the released low-power flow with one change (lp/trial.sh
# says which), judged by the sign-off command on power, slack and the clock
# figures, with an output folder of its own. A trial whose layout fails one
# of those checks prints its figures and the check, and its target fails
# (make -k runs the rest). None is part of make signoff.
#   make lp-trial-NAME, NAME one of $(LP_TRIALS)
LP_TRIALS := recover keep0 keep02 density70 density80 workload maxskew bigcells ndrall
LP_TRIAL_DIR := $(LP_DIR)/trials
LP_TRIAL_THREADS ?= 4
LP_VCD := $(LP_DIR)/power_test/workload.vcd

.PHONY: lp-trials $(addprefix lp-trial-,$(LP_TRIALS))

lp-trials: $(addprefix lp-trial-,$(LP_TRIALS))

$(addprefix lp-trial-,$(LP_TRIALS)): lp-trial-%: $(LP_VCD)
	test -f $(LP_PNR)/6_final.odb || $(MAKE) lp-final
	rm -rf $(LP_TRIAL_DIR)/$*
	$(LP_FLOW_ENV) PNR_RUN="$(call pnr_run_threads,$(LP_TRIAL_THREADS))" LP_PNR=$(LP_PNR) \
	  LP_TRIAL_POWER_HOOK=tools/lp_power_test.tcl LP_TRIAL_VCD=$(LP_VCD) LP_TRIAL_SKEW_OPTION="$(LP_TRIAL_SKEW_OPTION)" \
	  lp/trial.sh $* $(LP_TRIAL_DIR)/$*
	signoff run signoff/rdfe_lp.toml --only power,slack,clocks -D layout=$(LP_TRIAL_DIR)/$*/6_final \
	  --out $(LP_TRIAL_DIR)/$*/signoff > $(LP_TRIAL_DIR)/$*/signoff.log 2>&1 || tail -3 $(LP_TRIAL_DIR)/$*/signoff.log
	python3 scripts/trial_figures.py $* $(LP_TRIAL_DIR)/$*/signoff/report.json > $(LP_TRIAL_DIR)/$*/figures.txt 2>&1; \
	  status=$$?; cat $(LP_TRIAL_DIR)/$*/figures.txt; exit $$status

# The port activity of the workload, from the locked bench on the
# low-power sources, wrapped by a module that dumps the top of the design.
$(LP_VCD): lp-src meco-cases lp/power_test/rdfe_vcd.sv
	mkdir -p $(dir $@)
	$(SIM_RUN) --timescale 1ns/1ps --top rdfe_vcd $(LP_RTL) $(LP_SRC)/tb/rdfe_tb.sv lp/power_test/rdfe_vcd.sv \
	  $(SIM_RTL_MODELS) +test=workload +vcd=$@.tmp > $(dir $@)/sim.log 2>&1 || { tail -5 $(dir $@)/sim.log; exit 1; }
	grep -q 'BENCH PASS' $(dir $@)/sim.log
	mv $@.tmp $@

# LOGIC POWER BY UNIT AND BY CLASS
# From a whole sign-off run's power table and the netlist of the same
# layout: by default the low-power revision's; make signoff also runs it on
# the third revision's. A table cut short must stop the script.
LP_PBU_NETLIST ?= $(VALID_DIR)/lp/final.v
LP_PBU_TABLE ?= $(BUILD)/signoff/rdfe_lp/power/instances.tsv
LP_PBU_OUT ?= $(LP_DIR)/power_by_unit/lp.txt

.PHONY: lp-power-by-unit lp-power-by-unit-test

lp-power-by-unit:
	mkdir -p $(dir $(LP_PBU_OUT))
	python3 scripts/power_by_unit.py $(LP_PBU_NETLIST) $(LP_PBU_TABLE) > $(LP_PBU_OUT).tmp
	mv $(LP_PBU_OUT).tmp $(LP_PBU_OUT)
	cat $(LP_PBU_OUT)

lp-power-by-unit-test:
	mkdir -p $(LP_DIR)/power_by_unit
	head -c 3000 $(LP_PBU_TABLE) > $(LP_DIR)/power_by_unit/cut.tsv
	! python3 scripts/power_by_unit.py $(LP_PBU_NETLIST) $(LP_DIR)/power_by_unit/cut.tsv
	@echo "a power table cut short stops the report"

# The figures script reads a complete report, and stops on one that lacks
# a figure or has a check that did not pass. The reports are written by
# scripts/trial_figures_cases.py, since every folder of tests/cases is a
# case of the bench to the case generator's check.
.PHONY: lp-trial-figures-test
lp-trial-figures-test:
	python3 scripts/trial_figures_cases.py $(LP_DIR)/trial_figures_test
	python3 scripts/trial_figures.py complete $(LP_DIR)/trial_figures_test/complete.json
	! python3 scripts/trial_figures.py missing $(LP_DIR)/trial_figures_test/missing_figure.json
	! python3 scripts/trial_figures.py failed $(LP_DIR)/trial_figures_test/failed_check.json
	@echo "the figures script stops on a missing figure and on a failed check"

# OPERAND HOLD TRIAL (runs 074 and 075)
# The low-power sources with lp/hold_trial.patch: the operand registers of
# the weight estimator's lanes and the finger engine's interpolator and
# early-late registers load only in their slots' stages. With
# LP_HOLD_PATCH=lp/hold_trial_weights.patch and another LP_HOLD, the weight
# estimator's part alone. A copy of the
# revision's sources, design description and sign-off configuration in
# LP_HOLD; the locked bench runs on the copy, and the layout is the
# revision's flow with LP_DIR moved there. It rests on the base's synthesis
# and floorplan as built, which the -o options keep from being remade.
LP_HOLD ?= $(BUILD)/lp_hold
LP_HOLD_PATCH ?= lp/hold_trial.patch

.PHONY: lp-hold-trial
lp-hold-trial: lp-src meco-cases
	rm -rf $(LP_HOLD) && mkdir -p $(LP_HOLD)
	cp -r $(LP_SRC) $(LP_HOLD)/src
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_HOLD)/src < $(LP_HOLD_PATCH)
	sed 's|^$(LP_SRC)/|$(LP_HOLD)/src/|' $(LP_SRC)/files.f > $(LP_HOLD)/src/files.f
	touch $(LP_HOLD)/src/patched
	sed 's|$(LP_SRC)/|$(LP_HOLD)/src/|g' design_lp.json > $(LP_HOLD)/design_lp_hold.json
	sed -e 's|^design = "design_lp.json"|design = "$(LP_HOLD)/design_lp_hold.json"|' \
	  -e 's|^synth = "$(LP_SYNTH)/rdfe.v"|synth = "$(LP_HOLD)/synth/rdfe.v"|' signoff/rdfe_lp.toml > $(LP_HOLD)/rdfe_lp_hold.toml
	grep -q '^design = "$(LP_HOLD)/' $(LP_HOLD)/rdfe_lp_hold.toml
	signoff run $(LP_HOLD)/rdfe_lp_hold.toml --only design,bench -j $(THREADS) --out $(LP_HOLD)/bench \
	  > $(LP_HOLD)/bench.log 2>&1 || { tail -5 $(LP_HOLD)/bench.log; exit 1; }
	$(MAKE) lp-final LP_DIR=$(LP_HOLD) -o $(SYNTH_DIR)/rdfe.v -o $(FLOW_DIR)/1_floorplan.odb -o $(FLOW_DIR)/1_floorplan.txt
	signoff run $(LP_HOLD)/rdfe_lp_hold.toml --only power,slack,clocks -D layout=$(LP_HOLD)/pnr/6_final -j $(THREADS) \
	  --out $(LP_HOLD)/signoff > $(LP_HOLD)/signoff.log 2>&1 || tail -3 $(LP_HOLD)/signoff.log
	python3 scripts/trial_figures.py hold $(LP_HOLD)/signoff/report.json > $(LP_HOLD)/figures.txt 2>&1; \
	  status=$$?; cat $(LP_HOLD)/figures.txt; exit $$status

# The trial's gated netlist against the released low-power sources, from
# both resets with the registers free, since the held registers differ from
# the released ones between slots. Only exit status 0 passes.
.PHONY: lp-hold-proof
lp-hold-proof:
	test -f $(LP_HOLD)/synth/rdfe.v
	rm -rf $(LP_HOLD)/reference $(LP_HOLD)/proof && mkdir -p $(LP_HOLD)/proof/in
	$(call lp_block_reference,$(LP_HOLD)/reference,$(LP_RTL))
	$(call lp_block_inputs,$(LP_HOLD)/proof,$(LP_HOLD)/synth)
	$(call lp_eq_job,$(LP_HOLD)/proof,$(LP_HOLD)/reference,$(LP_RESET_JOB),0)
