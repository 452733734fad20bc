#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_bench.sh : runs a testbench in Verilator and the four-state simulator
# ------------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

bench=${1:-cluster}
simulators=${2:-both}
shift $(( $# < 2 ? $# : 2 ))

case $bench in
  cluster) top=cluster_tb
           runs=(workload vectors segments halving protocol backpressure ring core_reset egress_reset ring_reset ring_counts ring_ready first_credit ring_pair ring_random ring_deep ring_held ring_full fetch_lanes) ;;
  lane)    top=lane_tb
           runs=(credits records halving reuse cut throughput,rate_short,rate_long grant ring resets fetch empty_close ring_pass ring_pair ring_random ring_deep ring_held ring_full ring_forget fetch_pass) ;;
  *)       echo "usage: scripts/run_bench.sh [cluster|lane] [verilator|four_state|both] [run ...]"
           exit 2 ;;
esac
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# ==============================================================================
# Settings
# ==============================================================================
period_ns=0.8888
run_limit_s=120
build=${BENCH_BUILD:-build/bench}/$bench
four_state=${FOUR_STATE_BENCH:-tools/four_state_sim.sh}

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the clock-gate cell model cannot be found"
  echo "0 passed, 1 failed"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

passed=0
failed=0

# ==============================================================================
# Judging a run
# ==============================================================================
# Verilator's own report lines start with "- " and are not the bench's
judge() {
  local simulator=$1 name=$2 log=$3 status=$4 seconds=$5
  local last figures verdict

  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  figures=$(grep '^FIGURE ingress' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  verdict=FAIL
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    figures="$figures$(grep -m 1 -E 'ERROR|%Error|BENCH FAIL' "$log")"
  fi
  printf '%-4s  %-7s  %-10s  test=%-13s %6.1f s  %s\n' "$verdict" "$bench" "$simulator" "$name" "$seconds" "$figures"
}

run_all() {
  local simulator=$1
  shift
  local name log start status seconds

  for name in "${runs[@]}"; do
    log=$build/$simulator/$name.log
    start=$(date +%s.%N)
    timeout "$run_limit_s" "$@" "+test=$name" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    judge "$simulator" "$name" "$log" "$status" "$seconds"
  done
}

# ==============================================================================
# Verilator, as sign-off builds it
# ==============================================================================
if [ "$simulators" = verilator ] || [ "$simulators" = both ]; then
  mkdir -p "$build/verilator"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$top" \
       -f "tb/$top.f" -v "$cells" --Mdir "$build/verilator/obj" -o "V$top" \
       > "$build/verilator/build.log" 2>&1; then
    run_all verilator "$build/verilator/obj/V$top" +verilator+quiet
  else
    echo "FAIL  $bench  verilator   build, see $build/verilator/build.log"
    failed=$((failed + ${#runs[@]}))
  fi
fi

# ==============================================================================
# Four-state simulator
# ==============================================================================
if [ "$simulators" = four_state ] || [ "$simulators" = both ]; then
  mkdir -p "$build/four_state"
  run_all four_state "$four_state" -f "tb/$top.f" -v "$cells" --top "$top"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
