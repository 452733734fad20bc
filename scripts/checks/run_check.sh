#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_check.sh : one check with its run record and verdict
# -----------------------------------------------------------------------------
# Usage: run_check.sh NAME SECONDS [INPUT ...] -- COMMAND [ARGUMENT ...]
set -u -o pipefail

name=$1
seconds=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
out_dir=${CHECKS_DIR:-build/checks}
report=$out_dir/$name.txt
mkdir -p "$out_dir"

# Run record
{
  echo "run: check $name, $(date -u '+%Y-%m-%d %H:%M:%S UTC'), commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), host $(hostname)"
  if [ ${#inputs[@]} -gt 4 ]; then
    echo "inputs: ${#inputs[@]} files, combined $(cat "${inputs[@]}" 2>/dev/null | sha256sum | cut -c1-12), newest $(date -u -r "$(ls -t "${inputs[@]}" 2>/dev/null | head -n 1)" '+%Y-%m-%d %H:%M')"
  fi
  for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
      echo "input: $input missing"
    elif [ ${#inputs[@]} -le 4 ]; then
      echo "input: $input $(sha256sum "$input" | cut -c1-12) $(date -u -r "$input" '+%Y-%m-%d %H:%M')"
    fi
  done
} > "$report"

# Check
timeout "$seconds" "$@" 2>&1 | grep -Ev '^- \S+:[0-9]+: Verilog \$finish$' >> "$report"
status=${PIPESTATUS[0]}

# Verdict
# A simulator may print its own summary after the testbench has finished, so
# the verdict is the last CHECK line, repeated at the end when others follow.
last=$(grep -v '^[[:space:]]*$' "$report" | tail -n 1)
verdict=$(grep "^CHECK $name " "$report" | tail -n 1)
if [ "$status" -eq 124 ]; then
  echo "CHECK $name FAIL: timed out after $seconds s" >> "$report"
elif [[ "$verdict" != "CHECK $name PASS" && "$verdict" != "CHECK $name FAIL"* ]]; then
  echo "CHECK $name FAIL: exit status $status without a verdict" >> "$report"
elif [ "$status" -ne 0 ] && [ "$verdict" = "CHECK $name PASS" ]; then
  echo "CHECK $name FAIL: PASS printed, but exit status $status" >> "$report"
elif [ "$last" != "$verdict" ]; then
  echo "$verdict" >> "$report"
fi
cat "$report"
if [ "$(tail -n 1 "$report")" = "CHECK $name PASS" ] && [ "$status" -eq 0 ]; then
  exit 0
fi
exit 1
