# DIFFERENCES OF THE 100 MHZ GRADE
# Many inner nets of the checker's trace do not follow from their drivers,
# so the script simulates both designs again from the trace's inputs and
# start values, and names only what that run reproduces.
FIRST_DIFFERENCE := tools/first_difference.py

# The job in $(1) must part the designs first at the macro pins $(2), and
# the netlist alone must hold the register behind them, which loads $(3).
define fast_first_difference
	python3 $(FIRST_DIFFERENCE) $(1) > $(1)/first.txt 2>&1 || { cat $(1)/first.txt; exit 1; }
	grep -E '^(reproduced|first difference|first macro pins|first register behind)' $(1)/first.txt
	grep -q '^first macro pins: .*: $(2)\[' $(1)/first.txt
	grep -q '^first register behind $(2)\[[0-9]*\]: .* alone, loads $(3)\[' $(1)/first.txt
endef

# Broken copies of the outputs of the job in $(1), made in $(2): a trace
# and report that end before the difference, and a report without its
# comparison. The script must refuse both.
define fast_first_difference_test
	test -f $(1)/report.json
	rm -rf $(2) && mkdir -p $(2)
	python3 tools/first_difference_cases.py $(1) $(2)
	! python3 $(FIRST_DIFFERENCE) $(1) --trace $(2)/short.vcd --report $(2)/short.json > $(2)/short.out 2>&1
	grep 'refused: the simulation from the trace does not part the designs' $(2)/short.out
	! python3 $(FIRST_DIFFERENCE) $(1) --report $(2)/no_comparison.json > $(2)/no_comparison.out 2>&1
	grep 'refused: the report lists no difference' $(2)/no_comparison.out
endef
