# EQUIVALENCE OF THE LOW-POWER REVISION
# As in tools/meco_eq.mk, every job runs in the real folder $(1) with its
# inputs in $(1)/in, since the checker refuses paths through the build link
# and inputs in its own folder.
LP_EQ_WALL_S ?= 1800
LP_DEMAPPER_WALL_S ?= 600
LP_PAIRED_JOB := tools/lp_block_eq.yaml.in
LP_RESET_JOB := tools/lp_block_reset_eq.yaml.in
LP_DEMAPPER_JOB := tools/lp_demapper_eq.yaml.in

# BLOCK NETLIST
# Netlist of the file list $(2) in $(1)/synth, made by the low-power synthesis
# in one pass under the synthesis constraints $(3) (the low-power revision's
# if empty), then copied with its hints to $(1)/in
define lp_block_netlist
	mkdir -p $(1)/synth $(1)/in
	FINGERS=$(FINGERS) THREADS=$(LP_PROOF_THREADS) $(SYNTH_RUN) tools/synth_lp.tcl $(2) $(SRAM_LIB) $(1)/synth \
	  $(or $(3),$(LP_SYNTH_SDC)) \
	  > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|SEQ-011' $(1)/synth/synth.log
	$(call lp_block_inputs,$(1),$(1)/synth)
endef

# The netlist of the synthesis folder $(2) with its hints, copied to $(1)/in.
# Only the hints folder goes. Its guide is that of the stages, headed by the
# keys that the inferred clock gates need, and the checker drops a guide that
# it reads twice.
define lp_block_inputs
	mkdir -p $(1)/in
	cp $(2)/rdfe.v $(1)/in/net.v
	cp -r $(2)/hints $(1)/in/
	cp $(SRAM_LIB) $(1)/in/sram.lib
endef

# REFERENCE
# Reference of the block from the sources $(2) in $(1)/in/ref.v
define lp_block_reference
	mkdir -p $(1)/in
	$(SYNTH_RUN) ref --top rdfe -G FINGERS=$(FINGERS) --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) --threads $(LP_PROOF_THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/ref.found $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# JOBS
# Job from template $(3) in $(1) against the reference in $(2)/in, which must
# end with exit status $(4). Each key that the hints ask for must stand in
# the job.
define lp_eq_job
	cp $(2)/in/ref.v $(2)/in/ref.v.boxes $(1)/in/
	sed -e 's|@LIBERTY@|$(SC_LIB_SLOW)|' -e 's|@WALL@|$(LP_EQ_WALL_S)|' -e 's|@THREADS@|$(LP_PROOF_THREADS)|' $(3) > $(1)/job.yaml
	sed -n 's/^# the job needs //p' $(1)/in/hints/hints.lec | while read -r key; do \
	  grep -qxF "$$key" $(1)/job.yaml || { echo "the hints ask for $$key"; exit 1; }; done
	$(call lp_eq_run,$(1),$(4))
endef

# The job file in $(1), which must end with exit status $(2)
define lp_eq_run
	cd $$(realpath $(1)) && start=$$(date +%s.%N); $(EQ_RUN) --config job.yaml > eqcheck.out 2>&1; status=$$?; end=$$(date +%s.%N); \
	  grep 'Verdict:' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	  echo "$(notdir $(1)): exit status $$status after $$(echo "$$start $$end" | awk '{printf "%.1f", $$2 - $$1}') s, $(2) required"; \
	  test $$status -eq $(2)
endef

# DEMAPPER
# The demapper source $(2) synthesized alone into $(1)/in/net.v, against the
# frozen demapper with the map after it, from the sources $(3). The job must
# end with exit status $(4). It takes no stages, which lead from the
# candidate's own source and were not needed.
define lp_demapper_proof
	rm -rf $(1) && mkdir -p $(1)/synth $(1)/in
	$(SYNTH_RUN) --top rdfe_demapper --lib $(SC_LIB_SLOW) --threads $(LP_PROOF_THREADS) --same-polarity --registers keep \
	  -o $(1)/synth/net.v $(2) > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }
	cp $(1)/synth/net.v $(1)/in/net.v
	$(SYNTH_RUN) ref --top rdfe_demapper_mapped --lib $(SC_LIB_SLOW) --threads $(LP_PROOF_THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/ref.found $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	sed -e 's|@LIBERTY@|$(SC_LIB_SLOW)|' -e 's|@WALL@|$(LP_DEMAPPER_WALL_S)|' -e 's|@THREADS@|$(LP_PROOF_THREADS)|' \
	  $(LP_DEMAPPER_JOB) > $(1)/job.yaml
	$(call lp_eq_run,$(1),$(4))
endef

# DIFFERENCES
# A paired job ends with 2 where a next state differs and no run from reset
# shows it. The output-side clip also fails the outputs of llr_data, but only
# from register values that the reference never loads. The reason must be
# unmatched-registers, which tells this end from an exhausted budget, and the
# failing points exactly the data pins of the registers $(2) and the outputs
# $(3).
define lp_register_difference
	grep -q 'Verdict: INCONCLUSIVE (exit 2): unmatched-registers ' $(1)/eqcheck.out
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  points = [failing["candidate"] for failing in report["diagnosis"]["failing"]]; \
	  pins = sorted(point for point in points if point.endswith(":data")); \
	  ports = sorted(point for point in points if not point.endswith(":data")); \
	  registers = sorted(pin.split("$$")[0] for pin in pins); \
	  print("next state differs at " + " ".join(pins)); \
	  print("outputs differ at " + " ".join(ports)); \
	  codes = [reason["code"] for reason in report["reasons"]]; \
	  sys.exit(codes != ["unmatched-registers"] or registers != sorted(sys.argv[2].split()) \
	    or ports != sorted(sys.argv[3].split()) or report["diagnosis"]["failing_found"] != len(points))' \
	  $(1)/report.json '$(2)' '$(3)'
endef
