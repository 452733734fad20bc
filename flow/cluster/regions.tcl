# -----------------------------------------------------------------------------
# regions.tcl : keep spine stations, foot and egress near their rows
# -----------------------------------------------------------------------------

source $::env(OBJECTS_DIR)/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $floorplan_spine_x   spine_left spine_right
lassign $floorplan_lane_size lane_width lane_height
lassign $floorplan_foot_y    foot_bottom foot_top
lassign $floorplan_north_y   north_bottom north_top
set centre $floorplan_spine_center
set row_y  $floorplan_row_y

# =============================================================================
# Region boxes
# =============================================================================

# Each station takes a 30 um band of the spine at the middle of its row, and
# the mid station one across the channel between rows 1 and 2. The spine
# between bands stays free for the repeaters and clock buffers that layout
# adds outside any region. The foot is kept narrow because its ingress check
# fans each context bit out to all eight lanes' state within one cycle.
set band        30.0
set foot_reach  50.0
set north_reach 60.0

# The port buffers come after the regions and join none, so a strip along
# each pin edge stays free for them next to their pins.
set pin_strip 4.32

proc spine_band {middle} {
    upvar band band spine_left spine_left spine_right spine_right
    list $spine_left [expr {$middle - $band / 2}] $spine_right [expr {$middle + $band / 2}]
}

set mid_middle [expr {([lindex $row_y 1] + $lane_height + [lindex $row_y 2]) / 2}]
set row0_band  [spine_band [expr {[lindex $row_y 0] + $lane_height / 2}]]

# The foot is a T: the strip along the south edge and the spine above it up
# to the row 0 band, which keeps the ingress check compact.
set boxes [dict create \
    foot  [list [list [expr {$centre - $foot_reach}] [expr {$foot_bottom + $pin_strip}] [expr {$centre + $foot_reach}] $foot_top] \
                [list $spine_left $foot_top $spine_right [lindex $row0_band 1]]] \
    row0  [list $row0_band] \
    row1  [list [spine_band [expr {[lindex $row_y 1] + $lane_height / 2}]]] \
    mid   [list [spine_band $mid_middle]] \
    row2  [list [spine_band [expr {[lindex $row_y 2] + $lane_height / 2}]]] \
    row3  [list [spine_band [expr {[lindex $row_y 3] + $lane_height / 2}]]] \
    north [list [list [expr {$centre - $north_reach}] $north_bottom [expr {$centre + $north_reach}] [expr {$north_top - $pin_strip}]]]]

# Top-level units of each region. Registers of the top module itself (the
# ring's foot registers) stand at the foot.
set members {
    foot  {u_ingress u_ring_top u_core_reset u_ring_reset}
    row0  {u_station_row0}
    row1  {u_station_row1}
    mid   {u_station_mid}
    row2  {u_station_row2}
    row3  {u_station_row3}
    north {u_egress}
}

# =============================================================================
# Regions and groups
# =============================================================================

set groups [dict create]
dict for {name region_boxes} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $region_boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    dict set groups $name [odb::dbGroup_create $region $name]
}

set unit_region [dict create]
dict for {name units} $members {
    foreach unit $units {
        dict set unit_region $unit $name
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    if {[regexp {^([A-Za-z][A-Za-z0-9_]*)[./]} $name -> unit] && [dict exists $unit_region $unit]} {
        [dict get $groups [dict get $unit_region $unit]] addInst $inst
    } elseif {[regexp {^[A-Za-z]} $name] && [$master isSequential]} {
        [dict get $groups foot] addInst $inst
    }
}

# Gates that flattening left without a unit name
source [file join [file dirname [info script]] region_members.tcl]
set unnamed [join_neighbour_groups $block]

# =============================================================================
# Check
# =============================================================================

dict for {name group} $groups {
    set cells [llength [$group getInsts]]
    puts [format "region %-5s %6d cells  %8.3f %8.3f %8.3f %8.3f" $name $cells {*}[lindex [dict get $boxes $name] 0]]
    if {$cells == 0} {
        error "regions.tcl: no instance in region $name ([dict get $members $name])"
    }
}
puts "regions.tcl: [llength $unnamed] cells left free"

# =============================================================================
# Clock trunk column
# =============================================================================

# A soft blockage down the spine centre keeps logic out of the column that the
# core clock trunk and its buffers take later, while the tree may still use it.
set trunk_width 2.16
set trunk_left  [expr {$centre - $trunk_width / 2}]
set trunk_right [expr {$centre + $trunk_width / 2}]
set trunk [odb::dbBlockage_create $block \
    [expr {round($trunk_left * $dbu)}]  [expr {round($foot_top * $dbu)}] \
    [expr {round($trunk_right * $dbu)}] [expr {round($north_bottom * $dbu)}]]
$trunk setSoft
puts [format "clock trunk column %.3f to %.3f um, taps at %s" $trunk_left $trunk_right $floorplan_clock_taps]
