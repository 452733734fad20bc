# -----------------------------------------------------------------------------
# lanes.tcl : eight lanes in four rows, pins toward the spine
# -----------------------------------------------------------------------------

source $::env(OBJECTS_DIR)/floorplan.tcl

set block [ord::get_db_block]
set lanes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "digest_lane" ? $inst : [continue]}
}]
if {[llength $lanes] != 8} {
    error "lanes.tcl: [llength $lanes] instances of digest_lane, not 8"
}

# =============================================================================
# Lane placement
# =============================================================================

# Lane k stands in row k/2. Even lanes stand east of the spine in R0, odd
# lanes west of it and mirrored (MY), so that every pin edge faces the spine.
# The lane number is the only number in the instance name (g_lane[k].u_lane).
foreach inst $lanes {
    set name [$inst getName]
    if {[regexp -all {\d+} $name] != 1 || ![regexp {(\d+)} $name -> lane] || $lane > 7} {
        error "lanes.tcl: no lane number in $name"
    }
    set y [lindex $floorplan_row_y [expr {$lane / 2}]]
    if {$lane % 2 == 0} {
        set x      [dict get $floorplan_lane_x east]
        set orient R0
    } else {
        set x      [dict get $floorplan_lane_x west]
        set orient MY
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

# =============================================================================
# Check
# =============================================================================

set dbu [$block getDbUnitsPerMicron]
foreach inst $lanes {
    set box [$inst getBBox]
    puts [format "%-9s %-3s at %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
