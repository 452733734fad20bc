# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed lane
# -----------------------------------------------------------------------------

define_corners slow fast
foreach lib $env(LANE_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $env(LANE_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $env(LANE_DB)

set ::clock_tree_built 1
set ::SCAN_ENABLE_FREE 1
read_sdc $env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] layer_rc.tcl]
set_dont_use $env(LANE_DONT_USE)

source [file join [file dirname [info script]] fastroute.tcl]

# =============================================================================
# Parasitics
# =============================================================================
# Sign-off's own SPEF where a run has left it, so that the repair sees the
# slack that sign-off reported.

if {[info exists env(ECO_SPEF_SLOW)] && [info exists env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $env(ECO_SPEF_SLOW)
  read_spef -corner fast $env(ECO_SPEF_FAST)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $env(ECO_SPEF)
  read_spef $env(ECO_SPEF)
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# =============================================================================
# Repair
# =============================================================================

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# =============================================================================
# Touched nets
# =============================================================================
# Every net of a new, resized or moved cell loses its wires, so that the
# router lays it again. Other nets keep theirs.

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets of changed cells to route again"

global_route -end_incremental
detailed_route -output_drc $env(ECO_DRC_REPORT) -verbose 1

write_db $env(ECO_DB)
