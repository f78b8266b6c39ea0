# EQUIVALENCE OF THE COMPACT LAYOUT
# The jobs are those of the low-power proof (lp_eq.mk), with scan_en held
# at 0 in place of their empty constants. test_mode stays free, as there:
# the layout adds no logic on it, and the reset bypass that it selects is
# the synthesis' own.
COMPACT_EQ_CONSTANTS := {scan_en: 0}

# REFERENCE
# Reference of the sources $(2) in $(1)/in/ref.v, without scan_out, which
# the sources tie low and the chains drive
define compact_reference
	mkdir -p $(1)/in
	$(SYNTH_RUN) ref --top rdfe -G FINGERS=$(FINGERS) --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) --threads $(LP_PROOF_THREADS) \
	  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/ref.found $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# INPUTS
# The layout netlist $(2) without scan_out, with the hints folder $(3) (by
# default COMPACT_HINTS, those of the low-power synthesis), in $(1)/in
COMPACT_HINTS ?= $(LP_SYNTH)/hints
define compact_inputs
	mkdir -p $(1)/in
	python3 tools/drop_output.py scan_out $(2) $(1)/in/net.v
	cp -r $(or $(3),$(COMPACT_HINTS)) $(1)/in/
	cp $(SRAM_LIB) $(1)/in/sram.lib
endef

# JOBS
# Job from the low-power template $(3) in $(1) against the reference in
# $(2)/in, which must end with exit status $(4)
define compact_eq_job
	cp $(2)/in/ref.v $(2)/in/ref.v.boxes $(1)/in/
	grep -qx 'constants: {}' $(3) || { echo "$(3) holds no empty constants line"; exit 1; }
	sed -e 's|@LIBERTY@|$(SC_LIB_SLOW)|' -e 's|@WALL@|$(LP_EQ_WALL_S)|' -e 's|@THREADS@|$(LP_PROOF_THREADS)|' \
	  -e 's|^constants: {}$$|constants: $(COMPACT_EQ_CONSTANTS)|' $(3) > $(1)/job.yaml
	sed -n 's/^# the job needs //p' $(1)/in/hints/hints.lec | while read -r key; do \
	  grep -qxF "$$key" $(1)/job.yaml || { echo "the hints ask for $$key"; exit 1; }; done
	$(call lp_eq_run,$(1),$(4))
endef

# DIFFERENCES
# The checker names a macro pin of its trace by cell and pin alone, and the
# pin's instance only in its diagnosis. The job in $(1) must part the
# designs first at bit $(4) of pin $(3), and the diagnosis must fail exactly
# those bits of the instance $(2), all of them reported.
define compact_difference
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  instance, pin, bits = sys.argv[2], sys.argv[3], sys.argv[4].split(); \
	  first = report["comparison"]["differences"][0]["candidate"]; \
	  points = sorted(failing["candidate"] for failing in report["diagnosis"]["failing"]); \
	  print("first difference at " + first); \
	  print("failing points " + " ".join(points)); \
	  sys.exit(report["exit_code"] != 1 or not any(first.endswith("." + pin + "[" + bit + "]") for bit in bits) \
	    or points != sorted(instance + "." + pin + "[" + bit + "]" for bit in bits) \
	    or report["diagnosis"]["failing_found"] != len(points))' \
	  $(1)/report.json '$(2)' '$(3)' '$(4)'
endef
