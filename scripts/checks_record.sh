#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# checks_record.sh : runs/checks.txt from the reports of the project's checks
# -----------------------------------------------------------------------------
# Usage: checks_record.sh RELEASE_BUILD SELFTEST_BUILD RUN COMMIT SELFTEST_COMMIT
# Copies the verdicts, the flat timing, clock tree and port-class reports from
# RELEASE_BUILD (a release run's build folder), and the self-test table from
# SELFTEST_BUILD, with folder prefixes removed. It judges nothing; a missing
# report stops it.
set -euo pipefail
release=$1 selftest=$2 run=$3 commit=$4 selftest_commit=$5
for file in "$release"/checks/{verdicts,flat_timing,clock_tree,port_classes}.txt \
            "$selftest"/checks/selftest.txt; do
  [ -s "$file" ] || { echo "checks_record.sh: no $file" >&2; exit 1; }
done
cat <<TEXT
Verdicts of the project's own checks in the release run $run (make signoff
SIGNOFF_FLAGS=--release, fresh clone of commit $commit), copied from build/checks/,
then the flat timing, clock tree and port-class reports of the same run. Written by
scripts/checks_record.sh from the reports named below.

TEXT
sort "$release"/checks/verdicts.txt
echo
sed -n '/^worst paths:/,/^parasitics/p' "$release"/checks/flat_timing.txt
echo
sed -n '/^corner   insertion/,/^parasitics/p' "$release"/checks/clock_tree.txt
echo
sed -n '/^Worst slack in ps/,/^CHECK port_classes/p' "$release"/checks/port_classes.txt \
  | sed -e '$d' -e "s|$(dirname "$(realpath "$release")")/||g"
cat <<TEXT

Self-test of the checks (make check-selftest) on the build folder of commit
$selftest_commit, copied from build/checks/selftest.txt. Each check ran on a corrupted
copy of its input; the scan check ran on four, and its report named the corruption in
each.

TEXT
sed -n '/^check  /,/^CHECK selftest/p' "$selftest"/checks/selftest.txt
echo
echo "The scan check's reasons on its three added bad inputs, from the same run:"
echo
for case in scan_spare scan_gate scan_unlisted; do
  reason=$(grep -h "CHECK scan_lane FAIL" "$selftest"/checks/selftest/runs/$case/scan.txt | head -1)
  [ -n "$reason" ] || { echo "checks_record.sh: no reason for $case" >&2; exit 1; }
  echo "$case: $reason"
done
