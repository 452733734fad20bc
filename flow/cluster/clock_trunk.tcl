# -----------------------------------------------------------------------------
# clock_trunk.tcl : core clock trunk up the spine, branch roots
# -----------------------------------------------------------------------------

source $::env(OBJECTS_DIR)/floorplan.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set centre $floorplan_spine_center
set taps   $floorplan_clock_taps

# Every clock cell of the top is LVT, as the lanes' trees are, so that the
# top's registers and the lanes' keep their relative arrival from SS to FF.
# With an RVT trunk the lanes' registers came about 20 ps later than the
# top's at FF while balanced at SS.
set trunk_cell  BUFx16f_ASAP7_75t_L
set tap_cell    BUFx24_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    error "clock_trunk.tcl: port clk has no net"
}

# Full names of pins, as insert_buffer takes them
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One buffer in front of the given pins, named after its place in the tree.
# Its output net takes the name with _out, because a net and an instance of
# one name are mixed up in the SPEF name map.
proc add_buffer {cell loads x y name} {
    set block [ord::get_db_block]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name ${name}_out]
    set inst [$block findInst [get_full_name $buffer]]
    $inst rename $name
    [[$inst findITerm Y] getNet] rename ${name}_out
    return $inst
}

proc pin_y {iterm} {
    set box [$iterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# =============================================================================
# Clock gates
# =============================================================================

# Each gate drives 65 to 145 registers. A wide gate spares the tree a level
# below it, so the gate is clocked later and its enable, which comes a long
# way up the spine from the foot, gains that much.
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        $inst swapMaster $gate_cell
    }
}

# =============================================================================
# Sinks by branch
# =============================================================================

# Every top register joins the branch of its region. A clock gate hangs on
# its region's feed by itself, so that its registers can be started earlier
# by just their own amount, by delay cells right in front of the gate. The
# lanes hang on the row tap at their clk pin height.
set branch_sinks [dict create]
set region_loads [dict create]
set region_insts [dict create]
set lane_pins    {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend lane_pins $iterm
        continue
    }
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        error "clock_trunk.tcl: clock sink [pin_name $iterm] is in no region"
    }
    set region [$group getName]
    if {[$inst findITerm GCLK] eq "NULL"} {
        dict lappend branch_sinks $region $iterm
    } else {
        dict lappend region_loads $region [pin_name $iterm]
        dict lappend region_insts $region $inst
    }
}
if {[llength $lane_pins] != 8} {
    error "clock_trunk.tcl: [llength $lane_pins] lane clk pins on $clock_net, not 8"
}

proc nearest_tap {y taps dbu} {
    set best 0
    for {set k 1} {$k < [llength $taps]} {incr k} {
        if {abs([lindex $taps $k] * $dbu - $y) < abs([lindex $taps $best] * $dbu - $y)} {
            set best $k
        }
    }
    return $best
}

# =============================================================================
# Branch roots
# =============================================================================

# Centre of a list of instances, in microns
proc centre_of {insts dbu} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {double($sum_x) / [llength $insts] / $dbu}] [expr {double($sum_y) / [llength $insts] / $dbu}]
}

# Each branch root stands at the centre of its sinks, and the tree builder
# fills in below it.
set branch_roots {}
dict for {region sinks} $branch_sinks {
    lassign [centre_of [lmap iterm $sinks { $iterm getInst }] $dbu] x y
    set root [add_buffer $branch_cell [lmap iterm $sinks { pin_name $iterm }] $x $y clock_branch_$region]
    lappend branch_roots $root
    dict lappend region_loads $region "[$root getName]/A"
    dict lappend region_insts $region $root
    puts [format "branch %-14s %4d sinks, root at %8.3f %8.3f" $region [llength $sinks] $x $y]
}

# A region's roots and gates share one feed at their centre. The feed hangs
# on the row tap nearest to it, the foot on the lowest and the north end on
# the highest, so that no tap net reaches out across a region. A feed drives
# its loads directly, at most 17 within 120 um, because a tree level there
# put the egress gates 30 ps behind the lanes.
set tap_loads  [dict create]
set feed_cells {}
dict for {region loads} $region_loads {
    lassign [centre_of [dict get $region_insts $region] $dbu] x y
    set feed [add_buffer $tap_cell $loads $x $y clock_region_$region]
    dict lappend tap_loads [nearest_tap [expr {$y * $dbu}] $taps $dbu] "[$feed getName]/A"
    lappend feed_cells $feed
    puts [format "feed   %-14s %4d loads, at %8.3f %8.3f" $region [llength $loads] $x $y]
}

foreach iterm $lane_pins {
    dict lappend tap_loads [nearest_tap [pin_y $iterm] $taps $dbu] [pin_name $iterm]
}

# =============================================================================
# Trunk
# =============================================================================

# The trunk is a binary tree in one dimension: root at the foot, a centre
# buffer between rows 1 and 2, one buffer for each pair of rows, and a tap at
# each row's clk pin height. Every tap is the same wire length from the root.
set trunk_cells {}

set tap_inputs {}
for {set k 0} {$k < [llength $taps]} {incr k} {
    if {![dict exists $tap_loads $k]} {
        error "clock_trunk.tcl: row tap $k has no loads"
    }
    set tap [add_buffer $tap_cell [dict get $tap_loads $k] $centre [lindex $taps $k] clock_tap_$k]
    lappend trunk_cells $tap
    lappend tap_inputs "[$tap getName]/A"
}

set pair_inputs {}
foreach {name first second} {lower 0 1 upper 2 3} {
    set y [expr {([lindex $taps $first] + [lindex $taps $second]) / 2}]
    set pair [add_buffer $trunk_cell [list [lindex $tap_inputs $first] [lindex $tap_inputs $second]] \
        $centre $y clock_$name]
    lappend trunk_cells $pair
    lappend pair_inputs "[$pair getName]/A"
}

set y [expr {([lindex $taps 1] + [lindex $taps 2]) / 2}]
set middle [add_buffer $trunk_cell $pair_inputs $centre $y clock_centre]
lappend trunk_cells $middle

lassign $floorplan_foot_y foot_bottom foot_top
set root [add_buffer $trunk_cell [list "[$middle getName]/A"] $centre [expr {($foot_bottom + $foot_top) / 2}] clock_root]
lappend trunk_cells $root

# =============================================================================
# Ring clock port
# =============================================================================

# The ring clock's tree stands near its sinks, about 2 kohm of wire from the
# pin. A Liberty view gives that wire only as a lumped pin load, on which the
# driver outside read the ring clock 9 ps later than on the routed wire, so
# the port drives one buffer at the pin and the tree starts behind it.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_loads [lmap iterm [$ring_net getITerms] { expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]} }]
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_x [expr {double([$ring_box xMin] + [$ring_box xMax]) / 2 / $dbu}]
set ring_y [expr {double([$ring_box yMax]) / $dbu + 2.0}]
set ring_buffer [add_buffer $trunk_cell $ring_loads $ring_x $ring_y clock_ring_port]
puts [format "ring   %-14s %4d loads, at %8.3f %8.3f" [$ring_buffer getName] [llength $ring_loads] $ring_x $ring_y]

# =============================================================================
# Check and hold
# =============================================================================

set loads [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]} }]
if {$loads ne [list "[$root getName]/A"]} {
    error "clock_trunk.tcl: clk still drives $loads"
}

# The legalizer puts the trunk cells on rows in the spine column, and from
# then on nothing moves, resizes or rebuffers them. Trunk wires are three
# tracks wide, which takes about 30 ps off the 190 um run from the foot to
# the centre.
detailed_placement
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set trunk_nets {}
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
    set net [[$inst findITerm Y] getNet]
    $net setSigType CLOCK
    if {![string match clock_tap_* [$inst getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    lappend trunk_nets [$net getName]
    set box [$inst getBBox]
    puts [format "trunk %-16s %-20s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set_dont_touch [concat [lmap inst $trunk_cells { $inst getName }] $trunk_nets]

set feed_nets [lmap inst $feed_cells { [[$inst findITerm Y] getNet] getName }]
foreach net $feed_nets {
    [$block findNet $net] setSigType CLOCK
}
set_dont_touch [lmap inst $feed_cells { $inst getName }]

$ring_buffer setPlacementStatus FIRM
[[$ring_buffer findITerm Y] getNet] setSigType CLOCK
set_dont_touch [$ring_buffer getName]

# =============================================================================
# Tree builder nets
# =============================================================================

# The tree builder works below the feeds only: each branch root net, the nets
# behind the clock gates, and the ring clock, which gets its own tree.
set tree_nets [lmap root $branch_roots { [[$root findITerm Y] getNet] getName }]
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend tree_nets [[$gated getNet] getName]
    }
}
lappend tree_nets [[[$ring_buffer findITerm Y] getNet] getName]
set tree_arguments [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
set ::env(CTS_ARGS) [concat $tree_arguments -buf_list [list $::env(CLOCK_BUFFER_CELLS)] \
    -root_buf $branch_cell -clk_nets [list $tree_nets]]
puts "clock_trunk.tcl: [llength $trunk_cells] trunk cells, [llength $tree_nets] nets for the tree builder"
