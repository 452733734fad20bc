#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : scan shift simulation of one stitched netlist
# -----------------------------------------------------------------------------
# Usage: tests/scan/run.sh NAME BUILD_DIR SIMULATOR TOP LANE_NETLIST [CLUSTER_NETLIST]
# NAME is the check's name in the verdict, TOP is lane or cluster, and
# SIMULATOR is a command line that takes -f LIST and --top TOP.
set -u -o pipefail

name=$1
out=$2
simulator=$3
top=$4
shift 4
netlists=("$@")
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

if [ -z "$simulator" ]; then
  echo "CHECK $name FAIL: no simulator is set (SIM_FOURSTATE)"
  exit 1
fi
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "CHECK $name FAIL: missing netlist $netlist"
    exit 1
  fi
done
mkdir -p "$out"

# Chain lengths and inversions
trace=(--lane "${netlists[0]}")
if [ -n "${LANE_STITCH_LOGS:-}" ]; then
  trace+=(--lane-logs "$LANE_STITCH_LOGS")
fi
if [ "$top" = cluster ]; then
  trace+=(--cluster "${netlists[1]}")
  if [ -n "${CLUSTER_STITCH_LOGS:-}" ]; then
    trace+=(--cluster-logs "$CLUSTER_STITCH_LOGS")
  fi
fi
python3 -B scripts/checks/scan_chains.py "${trace[@]}" --unscanned "${SCAN_UNSCANNED:-tests/scan/unscanned.txt}" \
  --check "$name" --plusargs "$out/$top.args" --summary "$out/$top.unscanned" || exit 1

# Cell models
python3 -B scripts/checks/cell_models.py "$out/cells_lvt.v" "$models"/asap7sc7p5t_*_RVT_*.v || {
  echo "CHECK $name FAIL: no cell models"
  exit 1
}

{
  echo "+nospecify"
  if [ "$top" = cluster ]; then
    echo "+define+CLUSTER"
  fi
  printf -- '-v %s\n' "$models"/asap7sc7p5t_*_RVT_*.v "$models/empty.v" "$out/cells_lvt.v"
  echo rtl/sim/fakeram_256x128.sv
  echo rtl/sim/fakeregfile_128x64.sv
  printf '%s\n' "${netlists[@]}"
  echo tests/scan/scan_tb.sv
} > "$out/$top.f"

# The testbench ends with $finish either way, so its verdict line decides.
# That line is held back until the unscanned flop counts are printed.
$simulator -f "$out/$top.f" --top scan_tb "+check=$name" $(cat "$out/$top.args") 2>&1 | tee "$out/$top.log" \
  | grep -v "^CHECK $name "
status=${PIPESTATUS[0]}
verdict=$(grep "^CHECK $name " "$out/$top.log" | tail -n 1)
cat "$out/$top.unscanned"
if [ -n "$verdict" ]; then
  echo "$verdict"
fi
[ "$status" -eq 0 ] && [ "$verdict" = "CHECK $name PASS" ]
