# CLOCK FIGURES
# Arrivals on a routed layout with sign-off's slow parasitics, as sign-off
# times it. The defaults are the third revision, the baseline of rdfe_lp.
LP_FIG_DEF ?= $(VALID_DIR)/meco/final.def
LP_FIG_SPEF ?= $(BUILD)/signoff/rdfe_meco/parasitics/ss_100C_1v60.spef
LP_FIG_SDC ?= constraints/eco/rdfe_func_eco.sdc
LP_FIG_OUT ?= $(BUILD)/lp/clocks/meco
LP_FIG_SRAM_LEF ?= $(BUILD)/pnr/sram.lef

.PHONY: lp-clock-figures lp-clock-figures-test lp-gating-report lp-gating-report-test

define clock_figures
	for file in $(2) $(3) $(4) $(LP_FIG_SRAM_LEF) $(SRAM_LIB); do \
	  test -f $$file || { echo "no file at $$file"; exit 1; }; done; \
	mkdir -p $(1) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(1) SRAM_LEF=$(LP_FIG_SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
	  CLOCK_DEF=$(2) CLOCK_SPEF=$(3) CLOCK_SDC=$(4) \
	  $(call pnr_run_threads,4) scripts/clock_figures.tcl > $(1)/clock_figures.log 2>&1
endef

lp-clock-figures:
	rm -f $(LP_FIG_OUT)/clock_figures.rpt $(LP_FIG_OUT)/clock_figures.csv
	$(call clock_figures,$(LP_FIG_OUT),$(LP_FIG_DEF),$(LP_FIG_SPEF),$(LP_FIG_SDC)) \
	  || { grep -E 'Error|ERROR' $(LP_FIG_OUT)/clock_figures.log | tail -5; exit 1; }
	test -s $(LP_FIG_OUT)/clock_figures.csv
	cat $(LP_FIG_OUT)/clock_figures.rpt

# The same SPEF without the clock root net must stop the run, naming the net.
LP_FIG_TEST := $(BUILD)/lp/clock_figures_test
LP_FIG_CUT_NET ?= clknet_0_clk

lp-clock-figures-test:
	rm -rf $(LP_FIG_TEST) && mkdir -p $(LP_FIG_TEST)
	index=$$(awk '$$2 == "$(LP_FIG_CUT_NET)" { print $$1; exit }' $(LP_FIG_SPEF)); test -n "$$index"; \
	  awk -v index_name="$$index" '$$1 == "*D_NET" && $$2 == index_name { cut = 1 } !cut { print } \
	    cut && $$1 == "*END" { cut = 0 }' $(LP_FIG_SPEF) > $(LP_FIG_TEST)/cut.spef
	test $$(grep -c '^\*D_NET' $(LP_FIG_TEST)/cut.spef) -eq $$(($$(grep -c '^\*D_NET' $(LP_FIG_SPEF)) - 1))
	! { $(call clock_figures,$(LP_FIG_TEST),$(LP_FIG_DEF),$(LP_FIG_TEST)/cut.spef,$(LP_FIG_SDC)); }
	grep -E 'Error|ERROR' $(LP_FIG_TEST)/clock_figures.log | tail -3
	grep -q 'unannotated net with loads: .*$(LP_FIG_CUT_NET)' $(LP_FIG_TEST)/clock_figures.log
	grep -q 'nets with loads but no parasitics' $(LP_FIG_TEST)/clock_figures.log
	test ! -e $(LP_FIG_TEST)/clock_figures.csv
	rm $(LP_FIG_TEST)/cut.spef
	@echo "lp-clock-figures rejects the SPEF without $(LP_FIG_CUT_NET)"

# GATED SHARE
# An empty LP_GATING_REASONS runs without reasons: every ungated bank then
# fails, which is how a new netlist's banks are first listed.
LP_GATING_NETLIST ?= $(BUILD)/meco/layout/final.v
LP_GATING_REASONS ?= lp/ungated_third_revision.csv
LP_GATING_OUT ?= $(BUILD)/lp/gating/meco
GATING_REPORT = python3 scripts/gating_report.py --liberty $(SC_LIB_SLOW)

lp-gating-report:
	test -f $(LP_GATING_NETLIST) || { echo "no netlist at $(LP_GATING_NETLIST)"; exit 1; }
	$(if $(LP_GATING_REASONS),test -f $(LP_GATING_REASONS) || { echo "no reasons file at $(LP_GATING_REASONS)"; exit 1; })
	mkdir -p $(LP_GATING_OUT)
	$(GATING_REPORT) $(LP_GATING_NETLIST) $(if $(LP_GATING_REASONS),--reasons $(LP_GATING_REASONS)) --out $(LP_GATING_OUT)

# The third revision's netlist must fail with no reasons, naming its banks,
# and with the sample writer's reason left out, naming only that unit's banks.
LP_GATING_TEST := $(BUILD)/lp/gating_test
LP_GATING_BASE := $(BUILD)/meco/layout/final.v

define gating_must_fail
	$(GATING_REPORT) $(LP_GATING_BASE) --reasons $(1).csv --out $(1) > $(1).out 2>&1; \
	  status=$$?; tail -3 $(1).out; test $$status -eq 1
endef

lp-gating-report-test:
	test -f $(LP_GATING_BASE) || { echo "no netlist at $(LP_GATING_BASE)"; exit 1; }
	rm -rf $(LP_GATING_TEST) && mkdir -p $(LP_GATING_TEST)
	: > $(LP_GATING_TEST)/empty.csv
	$(call gating_must_fail,$(LP_GATING_TEST)/empty)
	grep -q '^FAIL [0-9]* ungated banks of 4 or more have no reason' $(LP_GATING_TEST)/empty.out
	grep -q '^UNGATED BANK WITHOUT REASON: core_clk u_sample_writer, 116 registers: .*u_sample_writer.in_data\[0\.\.95\]' \
	  $(LP_GATING_TEST)/empty.out
	grep -q '^UNGATED BANK WITHOUT REASON: axi_clk u_axi_regs, 36 registers: u_axi_regs.wr_data\[0\.\.31\]' \
	  $(LP_GATING_TEST)/empty.out
	grep -v '^u_sample_writer\.' lp/ungated_third_revision.csv > $(LP_GATING_TEST)/no_writer.csv
	test $$(wc -l < $(LP_GATING_TEST)/no_writer.csv) -eq $$(($$(wc -l < lp/ungated_third_revision.csv) - 1))
	$(call gating_must_fail,$(LP_GATING_TEST)/no_writer)
	grep -q '^UNGATED BANK WITHOUT REASON: core_clk u_sample_writer' $(LP_GATING_TEST)/no_writer.out
	! grep '^UNGATED BANK WITHOUT REASON' $(LP_GATING_TEST)/no_writer.out | grep -v ' u_sample_writer, '
	@echo "lp-gating-report rejects ungated banks without a reason"
