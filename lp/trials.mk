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
	  LP_TRIAL_POWER_HOOK=tools/lp_power_test.tcl LP_TRIAL_VCD=$(LP_VCD) lp/trial.sh $* $(LP_TRIAL_DIR)/$*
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
LP_PBU_NETLIST ?= $(LP_PNR)/6_final.v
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
# a figure or has a check that did not pass.
.PHONY: lp-trial-figures-test
lp-trial-figures-test:
	python3 scripts/trial_figures.py complete tests/cases/trial_figures/complete.json
	! python3 scripts/trial_figures.py missing tests/cases/trial_figures/missing_figure.json
	! python3 scripts/trial_figures.py failed tests/cases/trial_figures/failed_check.json
	@echo "the figures script stops on a missing figure and on a failed check"
