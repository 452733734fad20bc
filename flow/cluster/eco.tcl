# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed cluster
# -----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_SOURCE_DB)
source [file join [file dirname [info script]] layer_rc.tcl]
set_dont_use $::env(ECO_DONT_USE)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7

# =============================================================================
# Parasitics
# =============================================================================
# One extraction of the routed wires, read into both corners, as the route
# stage's own report does.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Port budgets count from the register nearest the mean clock arrival, which
# is picked when the constraints are read, so they are read on the extracted
# tree.
set ::MODE func
set ::SCAN_ENABLE_FREE 1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# =============================================================================
# Repair
# =============================================================================
# Every cell is locked while the legalizer runs, so that only the cells that
# the repair adds or resizes move. Neighbours that moved would take their
# routed nets with them, and those nets would have to be routed again too.

set block [ord::get_db_block]

# The fill goes back with the same cells once the ECO is routed
set fill_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        dict set fill_cells $master 1
    }
}
remove_fillers

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# =============================================================================
# Branch trim on the extracted tree
# =============================================================================
# Global routes overestimate the clock wires at the north end of the top, so
# the sixteen egress gates and the north branch, trimmed there to within 5 ps
# of the lanes' mean, came 20 to 28 ps early once routed, and the top's mean
# 9.5 ps early. A branch more than a third of a step early takes delay cells
# in front of its root, by the steps of the trim on global routes, and the
# constraints are read again so that the reference register fits the tree.
source [file join [file dirname [info script]] clock_common.tcl]
set target     [lane_target]
set step       $delay_step
set small_step 15.0
foreach root [branch_roots] {
    set name  [get_full_name $root]
    set error [expr {$target - [root_mean [root_registers [$block findInst $name]]]}]
    if {$error < $step / 3} {
        continue
    }
    set count [expr {int(round($error / $step))}]
    for {set k 0} {$k < $count} {incr k} {
        add_delay $name $delay_cell
    }
    set small [expr {$error - $count * $step > $small_step / 2}]
    if {$small} {
        add_delay $name $small_cell
    }
    puts [format "eco: branch %-45s %6.1f ps early, %d delay cells, %d small" $name $error $count $small]
}

# =============================================================================
# Ring clock balance
# =============================================================================
# The tree builder balances the ring clock at the lane pins and the top's
# registers, not at the registers inside the lanes, which came about 5 ps
# after the top's. The roots of the subtrees that reach top registers alone
# step down in size together, by as many steps as bring the top's mean
# nearest the lanes'. A delay cell there would be 15 ps or more.
set ring_net    [[[$block findInst clock_ring_port] findITerm Y] getNet]
set ring_target [lane_arrival ring_clk]
set ring_roots  [top_subtrees $ring_net]
set ring_pins   [lindex [tree_loads $ring_net] 0]
set ring_steps  [size_steps $ring_roots]
set best_step 0
set best_error [expr {$ring_target - [root_mean $ring_pins]}]
puts [format "eco: ring clock, %d top-only subtrees, top registers %.1f ps early" [llength $ring_roots] $best_error]
if {$best_error > 0} {
    for {set step 1} {$step < [llength $::root_sizes]} {incr step} {
        resize_roots $ring_roots $ring_steps $step
        set error [expr {$ring_target - [root_mean $ring_pins]}]
        puts [format "eco: ring clock, roots %d sizes smaller, %.1f ps early" $step $error]
        if {abs($error) < abs($best_error)} {
            set best_step $step
            set best_error $error
        }
        if {$error < 0} {
            break
        }
    }
    resize_roots $ring_roots $ring_steps $best_step
}
puts [format "eco: ring clock roots %d sizes smaller, top registers %.1f ps early" $best_step $best_error]

# =============================================================================
# Core clock centre
# =============================================================================
# The trim balances the top's registers against the lanes' at SS, and from SS
# to FF the lanes' fall about 5 ps behind the top's, so the budgets at FF
# counted from a top register 5.2 ps earlier than flat timing's. The branch
# roots step down in size together by as many steps as bring the top's late
# mean at SS nearest ECO_CLOCK_LEAD after the lanes', which shares the gap
# between SS and FF. A smaller root delays the top about 1.6 ps at SS and
# 1.0 ps at FF.
set core_roots [lmap root [get_cells clock_branch_*] { $block findInst [get_full_name $root] }]
set core_steps [size_steps $core_roots]
set core_pins {}
foreach inst $core_roots {
    lappend core_pins {*}[root_registers $inst]
}
foreach root [get_cells -filter "ref_name =~ ICG*" *] {
    lappend core_pins {*}[root_registers [$block findInst [get_full_name $root]]]
}
set core_target [expr {[lane_target] + $::env(ECO_CLOCK_LEAD)}]
set best_step 0
set best_error [expr {$core_target - [root_mean $core_pins]}]
puts [format "eco: core clock, %d branch roots, top registers %.1f ps before the aim" [llength $core_roots] $best_error]
for {set step 1} {$step <= 2 && $best_error > 0} {incr step} {
    resize_roots $core_roots $core_steps $step
    set error [expr {$core_target - [root_mean $core_pins]}]
    puts [format "eco: core clock, roots %d sizes smaller, %.1f ps before the aim" $step $error]
    if {abs($error) < abs($best_error)} {
        set best_step $step
        set best_error $error
    }
}
resize_roots $core_roots $core_steps $best_step
puts [format "eco: core clock roots %d sizes smaller, top registers %.1f ps before the aim" $best_step $best_error]
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
# Hold takes the kit's delay cells too, as in the clock tree stage
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use [get_lib_cells HB*]

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Touched nets
# =============================================================================
# A net of a new, resized or moved cell loses its wires, so that the router
# lays it again. Every other net keeps its wires.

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
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
      [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# =============================================================================
# Fill and supplies
# =============================================================================

filler_placement [dict keys $fill_cells]
global_connect
check_placement -verbose

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $::env(ECO_NETLIST)
