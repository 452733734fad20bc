#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_run.sh : flat cluster timing sessions for the timing checks
# -----------------------------------------------------------------------------
# Usage: flat_run.sh OUT_DIR
# Environment: TIMER_RUN (timer command line that takes a Tcl script last),
# BUILD, LIBS_SS, LIBS_FF (cell and SRAM Liberty), LANE_LIB_SS (lane view).
set -u -o pipefail

out=$1
mkdir -p "$out"

# Inputs unchanged since the last complete run
stamp=$(sha256sum ${FLAT_INPUTS:-} 2>/dev/null | sha256sum | cut -c1-16)
if [ -f "$out/stamp" ] && [ "$(cat "$out/stamp")" = "$stamp" ] && [ -f "$out/source.txt" ]; then
  echo "flat_run.sh: inputs unchanged, sessions kept"
  exit 0
fi
rm -f "$out/stamp" "$out/source.txt" "$out"/*.tsv

if [ -z "${TIMER_RUN:-}" ]; then
  echo "flat_run.sh: no timer command (TIMER_RUN)"
  exit 1
fi

# =============================================================================
# Netlists and parasitics
# =============================================================================
# Sign-off's extracted parasitics when both levels have them, else estimates
# from the latest placed database of each level.

signoff=$BUILD/signoff
if [ -f "$signoff/digest_lane/layout/final.v" ] && [ -f "$signoff/digest_cluster/layout/final.v" ] &&
   [ -f "$signoff/digest_lane/parasitics/SS.spef" ] && [ -f "$signoff/digest_cluster/parasitics/SS.spef" ] &&
   [ -f "$signoff/digest_lane/parasitics/FF.spef" ] && [ -f "$signoff/digest_cluster/parasitics/FF.spef" ]; then
  source_text="extracted by sign-off, routed"
  tree=1
  lane_netlist=$signoff/digest_lane/layout/final.v
  cluster_netlist=$signoff/digest_cluster/layout/final.v
  for corner in SS FF; do
    declare "lane_spef_$corner=$signoff/digest_lane/parasitics/$corner.spef"
    declare "cluster_spef_$corner=$signoff/digest_cluster/parasitics/$corner.spef"
  done
else
  stages=()
  for level in digest_lane digest_cluster; do
    stage=""
    for candidate in route cts place; do
      if [ -f "$BUILD/$level/$candidate/$level.odb" ]; then
        stage=$candidate
        break
      fi
    done
    if [ -z "$stage" ]; then
      echo "flat_run.sh: no placed database of $level"
      exit 1
    fi
    stages+=("$stage")
    libs="$LIBS_SS"
    if [ "$level" = digest_cluster ]; then
      libs="$libs $LANE_LIB_SS"
    fi
    LEVEL_DB=$BUILD/$level/$stage/$level.odb LEVEL_LIBS=$libs \
      LEVEL_SPEF=$out/$level.spef LEVEL_NETLIST=$out/$level.v \
      $TIMER_RUN scripts/checks/level_parasitics.tcl > "$out/$level.log" 2>&1 || {
        tail -5 "$out/$level.log"
        echo "flat_run.sh: parasitics of $level failed"
        exit 1
      }
  done
  source_text="estimated from placement, lane at ${stages[0]}, cluster at ${stages[1]}"
  tree=0
  if [ "${stages[0]}" != place ] && [ "${stages[1]}" != place ]; then
    tree=1
  else
    source_text="$source_text, no clock tree"
  fi
  lane_netlist=$out/digest_lane.v
  cluster_netlist=$out/digest_cluster.v
  for corner in SS FF; do
    declare "lane_spef_$corner=$out/digest_lane.spef"
    declare "cluster_spef_$corner=$out/digest_cluster.spef"
  done
fi

# =============================================================================
# Sessions
# =============================================================================

for mode in func shift; do
  for corner in SS FF; do
    libs_name=LIBS_$corner
    lane_spef=lane_spef_$corner
    cluster_spef=cluster_spef_$corner
    FLAT_LIBS=${!libs_name} FLAT_LANE_NETLIST=$lane_netlist FLAT_CLUSTER_NETLIST=$cluster_netlist \
      FLAT_LANE_SPEF=${!lane_spef} FLAT_CLUSTER_SPEF=${!cluster_spef} FLAT_SDC=sdc/digest_cluster.sdc \
      FLAT_TREE=$tree FLAT_CORNER=$corner FLAT_SOURCE="$source_text" FLAT_OUT=$out/${mode}_$corner.tsv MODE=$mode \
      $TIMER_RUN scripts/checks/flat_session.tcl > "$out/${mode}_$corner.log" 2>&1 || {
        grep -m 5 -i "error" "$out/${mode}_$corner.log"
        echo "flat_run.sh: session $mode $corner failed, see $out/${mode}_$corner.log"
        exit 1
      }
    grep -m 1 "nets have no parasitics" "$out/${mode}_$corner.log" | sed "s/^/$mode $corner: /" >> "$out/source.txt"
  done
done
echo "$source_text" >> "$out/source.txt"
echo "$stamp" > "$out/stamp"
