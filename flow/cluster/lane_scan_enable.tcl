# -----------------------------------------------------------------------------
# lane_scan_enable.tcl : scan_en chain up the spine to the lanes
# -----------------------------------------------------------------------------

# The repairs size the top's scan_en tree for slew and fanout, and no
# constraint that they read holds the lane pins to the 1 ns left between the
# cluster's and the lanes' input delays. The lane pins therefore leave that
# tree for a chain of strong buffers up the spine, one per lane pair, which
# no later repair may change.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set width  [$master getWidth]

# =============================================================================
# Lane pins by row
# =============================================================================

set port     [$block findBTerm scan_en]
set port_net [$port getNet]
set rows     [dict create]
set pin_x    {}
set old_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set iterm [$inst findITerm scan_en]
    set box   [$iterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
}
if {[dict size $rows] == 0} {
    error "lane_scan_enable.tcl: no lane scan_en pins"
}

# Lane pins face the spine from both sides, so their mean x is its middle
set total 0
foreach x $pin_x {
    incr total $x
}
set spine_x [expr {$total / [llength $pin_x] - $width / 2}]

# =============================================================================
# Chain
# =============================================================================

# The port drives two buffers at the south edge and nothing else, one for
# the top's tree and one at the foot of the chain. Sign-off wants a buffer
# between the port and any logic, and the repairs had left a scan flop on
# the port's own net.
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2 - $width / 2}]
set port_y   [expr {[$port_box yMax] + 2 * $dbu}]

set top_root [odb::dbInst_create $block $master scan_en_buffer_top]
set top_net  [odb::dbNet_create $block scan_en_top]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $top_net
}
[$top_root findITerm A] connect $port_net
[$top_root findITerm Y] connect $top_net
$top_root setLocation [expr {$port_x + 2 * $width}] $port_y
$top_root setPlacementStatus PLACED

set foot [odb::dbInst_create $block $master scan_en_buffer_foot]
set feed [odb::dbNet_create $block scan_en_spine_foot]
[$foot findITerm A] connect $port_net
[$foot findITerm Y] connect $feed
$foot setLocation $port_x $port_y
$foot setPlacementStatus PLACED
set chain_cells [list $top_root $foot]
set chain_nets  [list $port_net $feed]

set row 0
foreach y [lsort -integer [dict keys $rows]] {
    set buffer [odb::dbInst_create $block $master scan_en_buffer_row$row]
    set net    [odb::dbNet_create $block scan_en_spine_row$row]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm [dict get $rows $y] {
        $iterm connect $net
    }
    $buffer setLocation $spine_x $y
    $buffer setPlacementStatus PLACED
    puts [format "lane_scan_enable.tcl: %-20s at %8.3f %8.3f, %d lane pins" [$buffer getName] \
        [expr {double($spine_x) / $dbu}] [expr {double($y) / $dbu}] [llength [dict get $rows $y]]]
    lappend chain_cells $buffer
    lappend chain_nets  $net
    set feed $net
    incr row
}

# =============================================================================
# Old tree leaves
# =============================================================================

# A buffer of the old tree that fed only lane pins now drives nothing, so it
# is taken out, and so on up the tree.
set removed 0
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst  [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
puts "lane_scan_enable.tcl: [llength $chain_cells] buffers at the port and up the spine,\
    $removed buffers of the old tree removed"

# Cells and nets take different names, since a netlist reader refuses a cell
# named as a net. Held from here on.
foreach object [concat $chain_cells $chain_nets] {
    $object setDoNotTouch 1
}
global_connect
