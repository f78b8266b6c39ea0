# SIMULATION CHECKS
CHECK_DIR := $(BUILD)/checks
SCAN_NETLIST ?= $(BUILD)/pnr/3_place.v
XPROP_NETLIST ?= $(BUILD)/synth/rdfe.v
SCAN_CUT_CHAIN ?= 3

.PHONY: checks check-scan check-scan-test check-xprop check-xprop-netlist check-xprop-test

checks: check-scan check-scan-test check-xprop check-xprop-test

# SCAN SHIFT
# The netlist is copied first, so that the simulation and the chain trace
# read the same file even while the layout is rebuilt.
define scan_shift
	$(call sim_check,scan_shift_tb,$(SIM_GATE_MODELS) $(1)/netlist.v tests/scan_shift_tb.sv,$(1)/sim.log); \
	  sim_status=$$?; grep '^SCAN' $(1)/sim.log; \
	  python3 scripts/scan_chains.py $(1)/netlist.v --simulated $(1)/sim.log --report $(1)/chains.json \
	    > $(1)/trace.out 2>&1; trace_status=$$?; cat $(1)/trace.out; \
	  test $$sim_status -eq 0 && grep -q '^SCAN PASS' $(1)/sim.log && test $$trace_status -eq 0
endef

check-scan:
	test -f $(SCAN_NETLIST) || { echo "no netlist at $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(CHECK_DIR)/scan && mkdir -p $(CHECK_DIR)/scan
	cp $(SCAN_NETLIST) $(CHECK_DIR)/scan/netlist.v
	$(call scan_shift,$(CHECK_DIR)/scan)

# A copy with one SCD pin left open must fail in the simulation and in the trace.
check-scan-test:
	test -f $(SCAN_NETLIST) || { echo "no netlist at $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(CHECK_DIR)/scan_cut && mkdir -p $(CHECK_DIR)/scan_cut
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --cut $(CHECK_DIR)/scan_cut/netlist.v --cut-chain $(SCAN_CUT_CHAIN)
	! cmp -s $(SCAN_NETLIST) $(CHECK_DIR)/scan_cut/netlist.v
	! { $(call scan_shift,$(CHECK_DIR)/scan_cut); }
	grep -q '^SCAN chain $(SCAN_CUT_CHAIN) gives no known bit' $(CHECK_DIR)/scan_cut/sim.log
	grep -q '^FAULT chain $(SCAN_CUT_CHAIN): breaks after' $(CHECK_DIR)/scan_cut/trace.out
	@echo "check-scan rejects the opened chain"

# RESET AND UNKNOWN VALUES
define xprop_run
	rm -rf $(1) && mkdir -p $(1)
	$(call sim_check,reset_xprop_tb,$(2) tests/reset_xprop_tb.sv,$(1)/sim.log); \
	  status=$$?; grep '^XPROP' $(1)/sim.log; \
	  test $$status -eq 0 && grep -q '^XPROP PASS' $(1)/sim.log
endef

check-xprop:
	$(call xprop_run,$(CHECK_DIR)/xprop,$(SIM_RTL_MODELS) $(RTL))

check-xprop-netlist:
	test -f $(XPROP_NETLIST) || { echo "no netlist at $(XPROP_NETLIST)"; exit 1; }
	$(call xprop_run,$(CHECK_DIR)/xprop_netlist,$(SIM_GATE_MODELS) $(XPROP_NETLIST))

# A copy of the register file whose bvalid has lost its reset (the first
# assignment of 0 to it) must fail.
XPROP_BROKEN := $(CHECK_DIR)/xprop_test/rdfe_axi_regs.sv

check-xprop-test:
	rm -rf $(CHECK_DIR)/xprop_test && mkdir -p $(CHECK_DIR)/xprop_test
	sed "0,/^ *s_axi_bvalid <= 1'b0;/{//d}" rtl/rdfe_axi_regs.sv > $(XPROP_BROKEN)
	test $$(diff rtl/rdfe_axi_regs.sv $(XPROP_BROKEN) | grep -c '^<') -eq 1
	! { $(call sim_check,reset_xprop_tb,$(SIM_RTL_MODELS) $(patsubst rtl/rdfe_axi_regs.sv,$(XPROP_BROKEN),$(RTL)) \
	  tests/reset_xprop_tb.sv,$(CHECK_DIR)/xprop_test/sim.log); }
	grep '^XPROP' $(CHECK_DIR)/xprop_test/sim.log | tail -4
	grep -q '^XPROP s_axi_bvalid is x' $(CHECK_DIR)/xprop_test/sim.log
	@echo "check-xprop rejects the register file without the bvalid reset"
