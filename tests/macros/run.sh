#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : builds and runs the macro wrapper test in Verilator
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/macros
models=${MACRO_MODELS:-rtl/sim}
mkdir -p "$build"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${CHECK_THREADS:-1}" --top-module macro_tb \
     --Mdir "$build/obj" -o Vmacro_tb \
     "$models/fakeram_256x128.sv" "$models/fakeregfile_128x64.sv" \
     rtl/ram_256x128.sv rtl/regfile_128x64.sv tests/macros/macro_tb.sv \
     > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "CHECK macros FAIL: the test did not build"
  exit 1
fi

"$build/obj/Vmacro_tb" +verilator+quiet > "$build/run.log" 2>&1
grep -m 5 "BENCH FAIL" "$build/run.log"
if [ "$(grep -v "^- " "$build/run.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "CHECK macros PASS"
  exit 0
fi
echo "CHECK macros FAIL: see $build/run.log"
exit 1
