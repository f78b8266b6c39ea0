#!/bin/bash
# Usage: lp/trial.sh NAME OUT
# Each trial is the released flow with one change, made by sed on copies of
# the committed stage scripts in OUT.
set -euo pipefail
name=$1
out=$2
pnr=${LP_PNR:?}
mkdir -p "$out"

# Stage scripts that source their neighbours by their own folder read them
# from flow/ here, since the copies stand elsewhere.
copy() {
  sed -e 's#\[file dirname \[info script\]\]#flow#g' "$1" > "$2"
}
copy flow/place.tcl "$out/place.tcl"
cp lp/cts.tcl "$out/cts.tcl"
copy flow/route.tcl "$out/route.tcl"
from=cts

edit() {   # edit FILE SED-EXPRESSION: the expression must change the file
  local before
  before=$(md5sum < "$1")
  sed -i -e "$2" "$1"
  [ "$(md5sum < "$1")" != "$before" ] || { echo "trial $name: the edit of $1 changed nothing"; exit 1; }
}

cts_call='^clock_tree_synthesis -apply_ndr none -sink_clustering_size 30 -sink_clustering_max_diameter 200$'
case $name in
  # Power recovery after the repairs behind the tree and on global routes.
  recover)
    edit "$out/cts.tcl" 's/^# SHIFT-MODE HOLD$/repair_timing -recover_power 100 -setup_margin 0.25\nrepair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1\n\n&/'
    edit "$out/route.tcl" '0,/^detailed_placement$/s//repair_timing -recover_power 100 -setup_margin 0.2\nrepair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1\ndetailed_placement/'
    ;;
  # Timing-driven placement keeps none of its own repair, or only the later pass.
  keep0)
    edit "$out/place.tcl" 's/^global_placement -timing_driven /&-keep_resize_below_overflow 0 /'
    from=place ;;
  keep02)
    edit "$out/place.tcl" 's/^global_placement -timing_driven /&-keep_resize_below_overflow 0.2 /'
    from=place ;;
  # Denser placement for shorter data wires.
  density70)
    edit "$out/place.tcl" 's/^set density 0.55$/set density 0.70/'
    from=place ;;
  density80)
    edit "$out/place.tcl" 's/^set density 0.55$/set density 0.80/'
    from=place ;;
  # Placement and repairs priced by the workload's own switching.
  workload)
    hook=${LP_TRIAL_POWER_HOOK:?}
    edit "$out/place.tcl" "0,/^set_parasitics\$/s##set_parasitics\nsource $hook#"
    edit "$out/cts.tcl" "0,/^set_parasitics\$/s##set_parasitics\nsource $hook#"
    edit "$out/route.tcl" "0,/^read_constraints \$::env(FLOW_SDC)\$/s##read_constraints \$::env(FLOW_SDC)\nsource $hook#"
    from=place ;;
  # Clock tree: a bound on all skew, large cells only, the trunk rule on all levels.
  maxskew)
    edit "$out/cts.tcl" "s/$cts_call/& ${LP_TRIAL_SKEW_OPTION:?}/" ;;
  bigcells)
    edit "$out/cts.tcl" "s/$cts_call/& -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}/" ;;
  ndrall)
    edit "$out/cts.tcl" 's/for {set level 0} {$level < 3} {incr level}/for {set level 0} {$level < 9} {incr level}/' ;;
  *)
    echo "no trial named $name"; exit 1 ;;
esac

run() {   # run SCRIPT STAGE
  FLOW_DIR=$out $PNR_RUN "$1" > "$out/$2.log" 2>&1 || { tail -5 "$out/$2.log"; echo "trial $name: stage $2 failed"; exit 1; }
}
if [ $from = place ]; then
  cp "$pnr/2_scan.odb" "$out/"
  run "$out/place.tcl" 3_place
else
  cp "$pnr/3_place.odb" "$out/"
fi
run "$out/cts.tcl" 4_cts
run "$out/route.tcl" 5_route
run flow/final.tcl 6_final
echo "trial $name: layout in $out"
