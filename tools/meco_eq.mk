# EQUIVALENCE OF THE THIRD REVISION'S CLIPPING
# Steps of the clipping proof in eco/meco_proof.mk. Every job runs in the real
# folder $(1) with its inputs in $(1)/in, at MECO_PROOF_THREADS threads.
MECO_EQ_WALL_S ?= 1800

# DEMAPPER
# Netlist of the demapper source $(2) in $(1)/in/net.v
define meco_demapper_netlist
	$(SYNTH_RUN) --top rdfe_demapper --lib $(SC_LIB_SLOW) --threads $(MECO_PROOF_THREADS) --same-polarity --registers keep \
	  -o $(1)/in/net.v $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# Reference of top $(2) from the sources $(3) in $(1)/in/ref.v
define meco_demapper_reference
	$(SYNTH_RUN) ref --top $(2) --lib $(SC_LIB_SLOW) --threads $(MECO_PROOF_THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/ref.found $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# BLOCK
# Netlist of the file list $(2) in $(1)/synth, with its hints in $(1)/in
define meco_block_netlist
	mkdir -p $(1)/synth $(1)/in
	FINGERS=$(FINGERS) THREADS=$(MECO_PROOF_THREADS) $(SYNTH_RUN) tools/synth.tcl $(2) $(SRAM_LIB) $(1)/synth > $(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040' $(1)/synth/synth.log
	cp -r $(1)/synth/stages $(1)/synth/hints $(1)/in/
	cp $(SRAM_LIB) $(1)/in/sram.lib
endef

# Reference of top $(2) from the sources $(3) in $(1)/in/ref.v, with the
# outputs $(4) left out
define meco_block_reference
	$(SYNTH_RUN) ref --top $(2) -G FINGERS=$(FINGERS) --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) --threads $(MECO_PROOF_THREADS) \
	  $(addprefix --remove-port ,$(4)) -o $(1)/in/ref.v --findings $(1)/ref.found $(3) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
endef

# JOBS
# Job from template $(2) in $(1), which must end with exit status $(3)
define meco_eq_job
	sed -e 's|@LIBERTY@|$(SC_LIB_SLOW)|' -e 's|@WALL@|$(MECO_EQ_WALL_S)|' -e 's|@THREADS@|$(MECO_PROOF_THREADS)|' $(2) > $(1)/job.yaml
	cd $$(realpath $(1)) && start=$$(date +%s.%N); $(EQ_RUN) --config job.yaml > eqcheck.out 2>&1; status=$$?; end=$$(date +%s.%N); \
	  grep 'Verdict:' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	  echo "$(notdir $(1)): exit status $$status after $$(echo "$$start $$end" | awk '{printf "%.1f", $$2 - $$1}') s, $(3) required"; \
	  test $$status -eq $(3)
endef

# A difference that the job shows on llr_data, with its waves
define meco_llr_difference
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/eqcheck.out
	grep -q 'Found difference for PO: llr_data\[' $(1)/eqcheck.out
	grep -m 1 'Found difference for PO: llr_data\[' $(1)/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
	grep -q 'a difference at llr_data\[' $(1)/difference.vcd
endef
