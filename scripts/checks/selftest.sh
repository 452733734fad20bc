#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# selftest.sh : every check fails on a corrupted input
# -----------------------------------------------------------------------------
# Environment: MAKE, BUILD, CHECKS_DIR, CLUSTER_RTL (the cluster's RTL list),
# PNR_RUN, PLATFORM_DIR and VIEW_LIBS_SLOW and _FAST for the cluster view.
# Each check is run through its own make target, so that what is tested is
# the target as the checks run it.
set -u -o pipefail

out=$CHECKS_DIR/selftest
runs=$out/runs
rm -rf "$out"
mkdir -p "$runs"
bad="python3 -B scripts/checks/bad_inputs.py"

latest() {
  for stage in "$@"; do
    if [ -f "$BUILD/$level/$stage/$level.$kind" ]; then
      echo "$BUILD/$level/$stage/$level.$kind"
      return
    fi
  done
  echo "selftest.sh: no $kind of $level" >&2
  return 1
}

# =============================================================================
# Real inputs
# =============================================================================

kind=def level=digest_lane
lane_def=$(latest final route cts place) || exit 1
lane_floorplan=$(latest floorplan) || exit 1
kind=v level=digest_lane
lane_netlist=$(latest final route cts place) || exit 1
kind=def level=digest_cluster
cluster_def=$(latest final route cts place) || exit 1
kind=v level=digest_cluster
cluster_netlist=$(latest final route cts place) || exit 1
cluster_stage=$(basename "$(dirname "$cluster_def")")

$MAKE --no-print-directory flat-data CHECKS_DIR="$CHECKS_DIR" > "$out/flat-data.log" 2>&1
if [ -f "$CHECKS_DIR/flat/failed.txt" ]; then
  cat "$CHECKS_DIR/flat/failed.txt"
  echo "CHECK selftest FAIL: no flat sessions to corrupt"
  exit 1
fi

# =============================================================================
# Corrupted copies
# =============================================================================

# Layout figures, each in a build folder of its own beside the real cluster
for name in utilization slvt_share hold_buffers; do
  mkdir -p "$out/$name/digest_cluster/$cluster_stage" "$out/$name/digest_lane/final"
  ln -s "$(realpath "$cluster_def")" "$out/$name/digest_cluster/$cluster_stage/digest_cluster.def"
done
mkdir -p "$out/utilization/digest_lane/floorplan" "$out/hold_buffers/logs"
rmdir "$out/utilization/digest_lane/final"
$bad small_die "$lane_floorplan" "$out/utilization/digest_lane/floorplan/digest_lane.def" || exit 1
$bad all_slvt "$lane_def" "$out/slvt_share/digest_lane/final/digest_lane.def" || exit 1
$bad hold_buffers "$lane_def" "$out/hold_buffers/digest_lane/final/digest_lane.def" "$out/hold_buffers/logs/hold.log" || exit 1

# Flat sessions
$bad flat_sessions "$CHECKS_DIR/flat" "$out/flat" || exit 1

# Lane constraints
$bad scan_enable_hold sdc/digest_lane.sdc "$out/scan_enable_hold/digest_lane.sdc" || exit 1

# Simulations
$bad late_credit rtl/digest_cluster.sv "$out/late_credit/digest_cluster.sv" || exit 1
latency_rtl="${CLUSTER_RTL//rtl\/digest_cluster.sv/$out/late_credit/digest_cluster.sv} rtl/sim/fakeram_256x128.sv rtl/sim/fakeregfile_128x64.sv"
mkdir -p "$out/or_write"
cp rtl/sim/fakeregfile_128x64.sv "$out/or_write/"
$bad or_write rtl/sim/fakeram_256x128.sv "$out/or_write/fakeram_256x128.sv" || exit 1
$bad open_lane_id rtl/digest_cluster.sv "$out/open_lane_id/digest_cluster.sv" || exit 1
xprop_rtl="${CLUSTER_RTL//rtl\/digest_cluster.sv/$out/open_lane_id/digest_cluster.sv} rtl/sim/fakeram_256x128.sv rtl/sim/fakeregfile_128x64.sv"
$bad open_lane_id "$cluster_netlist" "$out/open_lane_id/digest_cluster_netlist.v" || exit 1
$bad scan_enable_low "$lane_netlist" "$out/scan_enable_low/digest_lane.v" || exit 1
$bad spare_in_chain "$lane_netlist" "$out/spare_in_chain/digest_lane.v" || exit 1
$bad gate_in_chain "$lane_netlist" "$out/gate_in_chain/digest_lane.v" || exit 1
$bad free_spare_flop "$lane_netlist" "$out/free_spare_flop/digest_lane.v" || exit 1

# Cluster views, the fast one written with both corners loaded. The top and
# flat sessions of the real run are kept, since their inputs are equal.
views=$BUILD/digest_cluster/views
mkdir -p "$out/two_corners" "$runs/port_classes"
for file in "$views"/digest_cluster*; do
  ln -s "$(realpath "$file")" "$out/two_corners/"
done
rm "$out/two_corners/digest_cluster_FF.lib"
VIEW_LIBS_SLOW="$VIEW_LIBS_SLOW" VIEW_LIBS_FAST="$VIEW_LIBS_FAST" VIEW_DB="$views/digest_cluster.odb" \
  PLATFORM_DIR="$PLATFORM_DIR" VIEW_MODEL_SDC="$views/work/model_func_FF.sdc" \
  VIEW_SPEF_SLOW="$BUILD/signoff/digest_cluster/parasitics/SS.spef" VIEW_SPEF_FAST="$BUILD/signoff/digest_cluster/parasitics/FF.spef" \
  VIEW_LIB="$out/two_corners/digest_cluster_FF.lib" $PNR_RUN scripts/checks/view_two_corners.tcl \
  > "$out/two_corners.log" 2>&1 || { tail -5 "$out/two_corners.log"; echo "CHECK selftest FAIL: no two-corner view"; exit 1; }
cp "$CHECKS_DIR"/port_classes/top_* "$CHECKS_DIR"/port_classes/flat_* "$runs/port_classes/" || exit 1

# =============================================================================
# Checks
# =============================================================================

# A second run of one check, under its own label, writes to a folder of its own
run_as() {
  local label=$1 name=$2 text=$3 dir=$runs
  shift 3
  if [ "$label" != "$name" ]; then
    dir=$runs/$label
    mkdir -p "$dir"
  fi
  $MAKE --no-print-directory "check-${name//_/-}" CHECKS_DIR="$dir" "$@" > "$dir/$name.make.log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$dir/$name.txt" 2>/dev/null)
  if [ "$status" -ne 0 ] && [[ "$verdict" == "CHECK $name FAIL"* ]] && grep -qE -- "$text" "$dir/$name.txt"; then
    result=failed
  else
    result=PASSED
    missed+=("$label")
  fi
  printf '%-14s %-8s %s\n' "$label" "$result" "${verdict:-no verdict}" | cut -c1-160
}

run() {
  run_as "$1" "$@"
}

missed=()
printf '%-14s %-8s %s\n' check "on bad" "verdict"
run utilization  "over 100%"            CHECK_BUILD="$out/utilization"
run slvt_share   "SLVT, limit 25%"      CHECK_BUILD="$out/slvt_share"
run hold_buffers "of cell area, limit"  CHECK_BUILD="$out/hold_buffers" CHECK_LANE_LOGS="$out/hold_buffers/logs"
run clock_tree   "insertion"            FLAT_SESSIONS= FLAT_DATA="$out/flat"
run flat_timing  "setup func SS -50.0"  FLAT_SESSIONS= FLAT_DATA="$out/flat"
run port_budgets "func input hold over" FLAT_SESSIONS= FLAT_DATA="$out/flat"
run_as port_budgets_scan port_budgets "shift input hold over budget by [0-9.]+ ps at u_lane_[0-7]/scan_en" \
  FLAT_SESSIONS= FLAT_DATA="$CHECKS_DIR/flat" PORT_BUDGET_SDC="$out/scan_enable_hold/digest_lane.sdc"
run port_classes "rows differ from flat timing" PORT_CLASSES_VIEWS="$out/two_corners"
run latency      "figures over the limit" LATENCY_RTL="$latency_rtl"
run macros       "BENCH FAIL"           MACRO_MODEL_DIR="$out/or_write"
run xprop        "^LANE_ID +core +[0-9]+ +[1-9]" XPROP_RTL="$xprop_rtl"
run xprop_netlist "^LANE_ID +core +[0-9]+ +[1-9]" XPROP_NETLISTS="$lane_netlist $out/open_lane_id/digest_cluster_netlist.v"
run scan         "chains do not shift"  SCAN_LANE_NETLIST="$out/scan_enable_low/digest_lane.v"
run_as scan_spare scan "spare cell spare_\w+ \(BUF\w+\) is on the scan path from QN of" SCAN_LANE_NETLIST="$out/spare_in_chain/digest_lane.v"
run_as scan_gate scan "spare cell spare_\w+ \(NAND2\w+\) is on the scan path from QN of" SCAN_LANE_NETLIST="$out/gate_in_chain/digest_lane.v"
run_as scan_unlisted scan "unscanned flops are not in the table \(spare_" SCAN_LANE_NETLIST="$out/free_spare_flop/digest_lane.v"

echo "rule: each check run on one corrupted input must end in FAIL for the reason that the corruption causes"
if [ ${#missed[@]} -ne 0 ]; then
  echo "CHECK selftest FAIL: ${missed[*]} passed a corrupted input"
  exit 1
fi
echo "CHECK selftest PASS"
