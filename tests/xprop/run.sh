#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : four-state reset simulation of the cluster
# -----------------------------------------------------------------------------
# Usage: tests/xprop/run.sh NAME BUILD_DIR SIMULATOR CELL_MODEL ... -- DESIGN_FILE ...
# SIMULATOR is a command line that takes -f LIST, -v MODEL and --top TOP.
set -u -o pipefail

name=$1
out=$2
simulator=$3
shift 3
models=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  models+=("$1")
  shift
done
shift

if [ -z "$simulator" ]; then
  echo "CHECK $name FAIL: no four-state simulator is set (SIM_FOURSTATE)"
  exit 1
fi
for file in "${models[@]}" "${@/#+*/}"; do
  [ -z "$file" ] && continue
  if [ ! -f "$file" ]; then
    echo "CHECK $name FAIL: missing $file"
    exit 1
  fi
done

mkdir -p "$out"
{
  printf '%s\n' "$@"
  echo tests/xprop/xprop_tb.sv
  printf -- '-v %s\n' "${models[@]}"
} > "$out/files.f"

$simulator -f "$out/files.f" --top xprop_tb "+check=$name"
