#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : builds and runs the latency testbench
# -----------------------------------------------------------------------------
# Usage: tests/latency/run.sh BUILD_DIR CELL_MODELS RTL_FILE ...
set -u -o pipefail

out=$1
cells=$2
shift 2
mkdir -p "$out"
printf '%s\n' "$@" tests/latency/latency_tb.sv > "$out/files.f"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${CHECK_THREADS:-1}" --top-module latency_tb \
     -f "$out/files.f" -v "$cells" --Mdir "$out/obj" -o Vlatency_tb > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "CHECK latency FAIL: the testbench did not build, see $out/build.log"
  exit 1
fi

"$out/obj/Vlatency_tb" +verilator+quiet
