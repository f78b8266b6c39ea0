#!/usr/bin/env bash
# Runs the integration checks in order and reports each one.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
SIGNOFF_ONLY=${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$BUILD/ci/$name.log"
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

mkdir -p "$BUILD/ci"

# FUNCTION
step cases python3 model/gen_hold_cases.py --check
step signoff_function signoff run signoff/rdfe.toml --only "$SIGNOFF_ONLY" --out "$BUILD/signoff_ci"

# LAYOUT THROUGH PLACEMENT, THEN ROUTED FOR THE SPARE-CELL CHECK
step place make place
step check_floorplan make check-floorplan
step check_floorplan_test make check-floorplan-test
step simulation_checks make checks
step feedback_width make check-feedback-width check-feedback-width-test
step mutant_proof make check-mutant-proof check-mutant-proof-test
step equivalence make eq
step spares make check-spares check-spares-test
step signoff_early signoff run signoff/rdfe.toml --early "$BUILD/pnr/3_place.def" --out "$BUILD/signoff_early"

# RESPONSE-VALID CLEAR IN METAL ON THE ROUTED BASE, ITS CHECKS AND PROOF
step valid_base make valid-check-base valid-check-wires-test
step valid_proof_base make valid-proof-base

# THIRD REVISION: PATCHED SOURCES, CASES AND BENCH, MASK CHECK'S OWN TEST
step meco_bench make meco-bench THREADS=4
step masks_test make check-masks-test

# LOW-POWER REVISION: GATED SYNTHESIS, ENABLE BUDGET, GATED SHARE, BENCH, DEMAPPER PROOF, TRIAL FIGURES
step lp_synth make lp-synth lp-gate-budget-test
step lp_gating make lp-gating-report LP_GATING_NETLIST="$BUILD/lp/synth/rdfe.v" LP_GATING_REASONS=lp/ungated_lp.csv \
  LP_GATING_OUT="$BUILD/lp/gating/synth"
step lp_bench make lp-bench THREADS=4
step lp_proof_demapper make lp-proof-demapper THREADS=4
step lp_trial_figures make lp-trial-figures-test

# 100 MHZ GRADE: SYNTHESIS WITH THE ENABLE BUDGET, GATED SHARE, TRIAL TO THE TREE, LATE READ ADDRESS
step fast_synth make fast-synth
step fast_gating make lp-gating-report LP_GATING_NETLIST="$BUILD/fast/synth/rdfe.v" LP_GATING_REASONS=lp/ungated_lp.csv \
  LP_GATING_OUT="$BUILD/fast/gating/synth"
step fast_trial make fast-trial
step fast_proof_test make fast-proof-test THREADS=4

# COMPACT DERIVATIVE: THE BUILT FIELD TO GLOBAL ROUTE, ITS FLOORPLAN CHECK, SWAPPED READ ADDRESS; OPERAND-HOLD CASES
step compact_trial make compact-trial-62c THREADS=4
step compact_floorplan make compact-check-floorplan compact-check-floorplan-test COMPACT_PNR="$BUILD/compact/trial_62c/pnr"
step compact_proof_test make compact-proof-test THREADS=4 COMPACT_PROOF_NETLIST="$BUILD/compact/trial_62c/pnr/3_place.v" \
  COMPACT_REFERENCE_SRC="$BUILD/lp/before_src" COMPACT_RESET_HINTS="$BUILD/lp/synth/hints" \
  COMPACT_PROOF_DIR="$BUILD/compact/trial_62c/proof"
step hold_cases make lp-hold-cases THREADS=4

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
