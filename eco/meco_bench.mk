# THIRD REVISION: CASES AND TESTBENCH
MECO_CASES := $(MECO_DIR)/cases
MECO_GEN := $(MECO_SRC)/model/gen_cases.py
MECO_HOLD_GEN := $(MECO_SRC)/model/gen_hold_cases.py
BENCH_RUNS := $(shell sed -n 's/.*"+test=\([a-z0-9_]*\)".*/\1/p' design_meco.json)
BENCH_PERIOD_NS := $(firstword $(shell sed -n 's/.*"period_ns": *\([0-9.]*\).*/\1/p' design_meco.json))

.PHONY: meco-cases meco-bench meco-bench-sim meco-frozen-bench

# A run passes with status 0 and BENCH PASS, fails with BENCH FAIL, and
# stops the recipe with neither. $(1) is the log, $(2) the run's status.
define bench_verdict
if grep -qx 'BENCH FAIL' $(1); then verdict=FAIL; \
elif [ $(2) -eq 0 ] && grep -qx 'BENCH PASS' $(1); then verdict=pass; \
else echo "$$run ended with status $(2) and no verdict" >&2; tail -5 $(1) >&2; exit 1; fi
endef

# CASES
# The patched generator writes the cases and the patched copy of
# model/gen_hold_cases.py the operand-hold cases. The second then generates
# all of them again into a scratch folder to compare, and compares them with
# the frozen cases, from which they may differ only in the clipped code and
# the directed tails.
meco-cases: $(MECO_CASES)/generated

$(MECO_CASES)/generated: $(MECO_SRC)/patched $(wildcard tests/cases/*/*.hex)
	rm -rf $(MECO_CASES)
	python3 $(MECO_GEN) > $(MECO_DIR)/cases.log 2>&1 || { cat $(MECO_DIR)/cases.log; exit 1; }
	python3 $(MECO_HOLD_GEN) >> $(MECO_DIR)/cases.log 2>&1 || { cat $(MECO_DIR)/cases.log; exit 1; }
	grep -E '^(qpsk|qam16)_drift|directed' $(MECO_DIR)/cases.log
	python3 $(MECO_HOLD_GEN) --check --frozen tests/cases
	touch $@

# TESTBENCH
meco-bench: $(MECO_CASES)/generated
	signoff run signoff/rdfe_meco.toml -j $(THREADS) --only design,bench --out $(MECO_DIR)/signoff_bench

# The same runs in the four-state simulator
MECO_SIM_DIR := $(MECO_DIR)/sim

meco-bench-sim: $(MECO_CASES)/generated
	test $(words $(BENCH_RUNS)) -eq 12
	rm -rf $(MECO_SIM_DIR) && mkdir -p $(MECO_SIM_DIR)
	for run in $(BENCH_RUNS); do \
	  $(call sim_check,rdfe_tb,$(SIM_RTL_MODELS) $(MECO_RTL) $(MECO_SRC)/tb/rdfe_tb.sv +test=$$run \
	    +period_ns=$(BENCH_PERIOD_NS),$(MECO_SIM_DIR)/$$run.log); status=$$?; \
	  $(call bench_verdict,$(MECO_SIM_DIR)/$$run.log,$$status); \
	  echo "$$run $$verdict"; \
	  test $$verdict = pass || exit 1; \
	done

# FROZEN TESTBENCH ON THE PATCHED RTL
# The frozen testbench runs in Verilator, as sign-off runs it. In the
# four-state simulator its assertions sample the outputs at the edge that
# completes each reset, so every run fails there. Each line of the record
# gives the run, its verdict, the fields at 100000 in the frozen case's LLRs
# (- for a run without case files) and the first mismatch. The failing runs
# must be those listed in eco/meco/frozen_bench_fails.txt, and a case run
# must fail exactly when its frozen LLRs hold the code 100000.
MECO_FROZEN_DIR := $(MECO_DIR)/frozen_bench
MECO_FROZEN_EXPECTED ?= eco/meco/frozen_bench_fails.txt
COUNT_LOW_CODES := python3 -c 'import sys; print(sum(int(line[8:14], 16) >> 6 * field & 63 == 32 \
  for line in open(sys.argv[1]) if line.strip() for field in range(4)))'

meco-frozen-bench: $(MECO_SRC)/patched
	test $(words $(BENCH_RUNS)) -eq 12
	test -s $(MECO_FROZEN_EXPECTED)
	rm -rf $(MECO_FROZEN_DIR) && mkdir -p $(MECO_FROZEN_DIR)
	verilator --binary --timing -Wno-fatal --top-module rdfe_tb -j $(THREADS) --Mdir $(MECO_FROZEN_DIR)/obj \
	  -o rdfe_tb $(MECO_RTL) tb/models/*.v tb/rdfe_tb.sv > $(MECO_FROZEN_DIR)/build.log 2>&1 \
	  || { tail -20 $(MECO_FROZEN_DIR)/build.log; exit 1; }
	for run in $(BENCH_RUNS); do \
	  codes=-; \
	  if [ -d tests/cases/$$run ]; then codes=$$($(COUNT_LOW_CODES) tests/cases/$$run/llr.hex) || exit 1; fi; \
	  $(MECO_FROZEN_DIR)/obj/rdfe_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(MECO_FROZEN_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  $(call bench_verdict,$(MECO_FROZEN_DIR)/$$run.log,$$status); \
	  first=$$(grep -m1 '^MISMATCH' $(MECO_FROZEN_DIR)/$$run.log); \
	  printf '%-12s %-4s %5s%s\n' $$run $$verdict $$codes "$${first:+  $$first}"; \
	done > $(MECO_DIR)/frozen_bench.txt
	cat $(MECO_DIR)/frozen_bench.txt
	test $$(wc -l < $(MECO_DIR)/frozen_bench.txt) -eq 12
	awk '$$2 == "FAIL" { print $$1 }' $(MECO_DIR)/frozen_bench.txt | sort > $(MECO_FROZEN_DIR)/failing.txt
	awk 'NF { print $$1 }' $(MECO_FROZEN_EXPECTED) | sort | diff - $(MECO_FROZEN_DIR)/failing.txt
	! awk '$$3 != "-" && ($$3 > 0) != ($$2 == "FAIL")' $(MECO_DIR)/frozen_bench.txt | grep .
	@echo "the frozen testbench fails on the patched RTL in $$(paste -sd' ' $(MECO_FROZEN_DIR)/failing.txt) alone, as expected"
