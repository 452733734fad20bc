#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_run.sh : flat cluster timing sessions for the timing checks
# -----------------------------------------------------------------------------
# Usage: flat_run.sh OUT_DIR
# Environment: TIMER_RUN (timer command line that takes a Tcl script last),
# BUILD, LIBS_SS, LIBS_FF (cell and SRAM Liberty), LANE_LIB_SS (lane view),
# FLAT_INPUTS (files whose sums decide a rerun).
set -u -o pipefail

out=$1
mkdir -p "$out"

# Inputs unchanged since the last complete run
stamp=$(sha256sum ${FLAT_INPUTS:-} 2>/dev/null | sha256sum | cut -c1-16)
if [ -f "$out/stamp" ] && [ "$(cat "$out/stamp")" = "$stamp" ] && [ -f "$out/source.txt" ]; then
  echo "flat_run.sh: inputs unchanged, sessions kept"
  exit 0
fi
rm -f "$out/stamp" "$out/source.txt" "$out"/*.tsv "$out"/*.unannotated

if [ -z "${TIMER_RUN:-}" ]; then
  echo "flat_run.sh: no timer command (TIMER_RUN)"
  exit 1
fi

# =============================================================================
# Netlists and parasitics
# =============================================================================
# Each level takes the newer of sign-off's extraction and the flow's final
# one, else the routed extraction, else estimates from its latest placed
# database. ASAP7 has one set of RC rules, so the flow's single SPEF serves
# both corners.

signoff=$BUILD/signoff
sources=()
tree=1
for level in digest_lane digest_cluster; do
  netlist=""
  final=$BUILD/$level/final/$level.v
  signed=$signoff/$level/layout/final.v
  if [ -f "$signed" ] && [ -f "$signoff/$level/parasitics/SS.spef" ] && [ -f "$signoff/$level/parasitics/FF.spef" ] &&
     { [ ! -f "$final" ] || [ ! "$final" -nt "$signed" ]; }; then
    netlist=$signed
    spef_SS=$signoff/$level/parasitics/SS.spef
    spef_FF=$signoff/$level/parasitics/FF.spef
    sources+=("$level extracted by sign-off")
  elif [ -f "$final" ] && [ -f "$BUILD/$level/final/$level.spef" ]; then
    netlist=$final
    spef_SS=$BUILD/$level/final/$level.spef
    spef_FF=$spef_SS
    sources+=("$level extracted at final")
  elif [ -f "$BUILD/$level/route/$level.v" ] && [ -f "$BUILD/$level/route/$level.spef" ]; then
    netlist=$BUILD/$level/route/$level.v
    spef_SS=$BUILD/$level/route/$level.spef
    spef_FF=$spef_SS
    sources+=("$level extracted at route")
  else
    stage=""
    for candidate in final route cts place; do
      if [ -f "$BUILD/$level/$candidate/$level.odb" ]; then
        stage=$candidate
        break
      fi
    done
    if [ -z "$stage" ]; then
      echo "flat_run.sh: no placed database of $level"
      exit 1
    fi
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
    netlist=$out/$level.v
    spef_SS=$out/$level.spef
    spef_FF=$spef_SS
    sources+=("$level estimated at $stage")
    if [ "$stage" = place ]; then
      tree=0
    fi
  fi
  declare "${level#digest_}_netlist=$netlist"
  declare "${level#digest_}_spef_SS=$spef_SS"
  declare "${level#digest_}_spef_FF=$spef_FF"
done
source_text="${sources[0]}, ${sources[1]}"
if [ "$tree" = 0 ]; then
  source_text="$source_text, no clock tree"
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
