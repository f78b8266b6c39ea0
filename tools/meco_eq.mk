# EQUIVALENCE OF THE THIRD REVISION
# The checker refuses paths through the build link and inputs in its own
# folder, so every job runs in the real folder $(1) with its inputs in $(1)/in.
MECO_EQ_WALL_S ?= 1800
MECO_PAIRED_JOB := tools/meco_block_eq.yaml.in
MECO_RESET_JOB := tools/meco_block_reset_eq.yaml.in

# BLOCK NETLIST
# Netlist of the file list $(2) in $(1)/synth, copied with its stages to $(1)/in.
# The hints folder is left behind: it repeats the guide of the stages, and the
# checker refuses a guide that it reads twice.
define meco_block_netlist
	mkdir -p $(1)/synth $(1)/in
	FINGERS=$(FINGERS) THREADS=$(MECO_PROOF_THREADS) $(SYNTH_RUN) tools/synth.tcl $(2) $(SRAM_LIB) $(1)/synth > $(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040' $(1)/synth/synth.log
	cp $(1)/synth/rdfe.v $(1)/in/net.v
	cp -r $(1)/synth/stages $(1)/in/
	cp $(SRAM_LIB) $(1)/in/sram.lib
endef

# REFERENCE
# Reference of the block from the sources $(2) in $(1)/in/ref.v
define meco_block_reference
	mkdir -p $(1)/in
	$(SYNTH_RUN) ref --top rdfe -G FINGERS=$(FINGERS) --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) --threads $(MECO_PROOF_THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/ref.found $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# JOBS
# Job from template $(3) in $(1) against the reference in $(2)/in, which must
# end with exit status $(4)
define meco_eq_job
	cp $(2)/in/ref.v $(2)/in/ref.v.boxes $(1)/in/
	sed -e 's|@LIBERTY@|$(SC_LIB_SLOW)|' -e 's|@WALL@|$(MECO_EQ_WALL_S)|' -e 's|@THREADS@|$(MECO_PROOF_THREADS)|' $(3) > $(1)/job.yaml
	cd $$(realpath $(1)) && start=$$(date +%s.%N); $(EQ_RUN) --config job.yaml > eqcheck.out 2>&1; status=$$?; end=$$(date +%s.%N); \
	  grep 'Verdict:' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	  echo "$(notdir $(1)): exit status $$status after $$(echo "$$start $$end" | awk '{printf "%.1f", $$2 - $$1}') s, $(4) required"; \
	  test $$status -eq $(4)
endef

# DIFFERENCES
# A difference that the job in $(1) shows on the output bit $(2), with its waves
define meco_output_difference
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/eqcheck.out
	grep -m 1 'Found difference for PO: ' $(1)/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | tee $(1)/first.txt
	grep -q 'Found difference for PO: $(2) ' $(1)/first.txt
	grep -q 'a difference at $(2) ' $(1)/difference.vcd
endef

# The checker ends a paired job with 2 where a next state differs and no port
# ever shows it, so the reason and the failing points are read from the
# report. They must be the data pins of exactly the registers $(2), which
# tells this end from an exhausted budget.
define meco_register_difference
	grep -q 'Verdict: INCONCLUSIVE (exit 2): unmatched-registers .*:data differs, with registers that no name pairs' $(1)/eqcheck.out
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  points = sorted(failing["candidate"] for failing in report["diagnosis"]["failing"]); \
	  registers = sorted(point.split("$$")[0] for point in points if point.endswith(":data")); \
	  print("next state differs at " + " ".join(points)); \
	  sys.exit(report["reasons"][0]["code"] != "unmatched-registers" or len(registers) != len(points) or registers != sorted(sys.argv[2:]))' \
	  $(1)/report.json $(2)
endef
