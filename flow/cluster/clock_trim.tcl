# -----------------------------------------------------------------------------
# clock_trim.tcl : branch delays trimmed on global routes
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_common.tcl]

set step $delay_step

# Placement estimates put the lane pins about 20 ps early and some branches
# as far off the other way, so each branch is set again on global routes, a
# delay cell at a time, before the flow routes for good and repairs hold. A
# branch within 0.6 of a step is left, because the branches share feeds and
# a change of one moves its neighbours a little. The step is a delay cell on
# global routes at the slow corner, 23 to 31 ps for the LVT cell, so that a
# branch cannot swing back and forth across the target.
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 3} {incr round} {
    global_route
    estimate_parasitics -global_routing
    set target [lane_target]

    set changes 0
    foreach root [branch_roots] {
        set name  [get_full_name $root]
        set error [expr {$target - [root_mean [root_registers [[ord::get_db_block] findInst $name]]]}]
        set count [expr {abs($error) < 0.6 * $step ? 0 : int(round($error / $step))}]
        set moved 0
        for {set k 0} {$k < $count} {incr k} {
            add_delay $name $delay_cell
            incr moved
        }
        for {set k 0} {$k < -$count && [remove_delay $name]} {incr k} {
            incr moved -1
        }
        incr changes [expr {abs($moved)}]
        puts [format "round %d branch %-20s %7.1f ps early, %+d delay cells" $round $name $error $moved]
    }
    if {!$changes} {
        break
    }
    detailed_placement
}

# =============================================================================
# Fine trim
# =============================================================================

# A delay cell moves a branch by a whole step, which can leave it 0.6 of a
# step off the target. That left the foot about 15 ps ahead of the lanes,
# and its flops capture the ingress beat and launch the credits. Each buffer
# root of the top's own branches therefore takes the drive, among sizes that
# keep the tree's slew, that brings its registers nearest the target. The
# clock gates keep theirs, because the platform bars their other sizes.
set root_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
global_route
estimate_parasitics -global_routing
set target [lane_target]
foreach root [get_cells clock_branch_*] {
    set name      [get_full_name $root]
    set registers [root_registers [[ord::get_db_block] findInst $name]]
    set first     [get_property $root ref_name]
    set best      $first
    set best_error [expr {$target - [root_mean $registers]}]
    set start_error $best_error
    foreach size $root_sizes {
        replace_cell $root [get_lib_cells $size]
        estimate_parasitics -global_routing
        set error [expr {$target - [root_mean $registers]}]
        if {abs($error) < abs($best_error)} {
            set best       $size
            set best_error $error
        }
    }
    replace_cell $root [get_lib_cells $best]
    puts [format "fine branch %-20s %7.1f ps early as %s, %7.1f ps as %s" $name $start_error $first $best_error $best]
}

# A branch still more than a third of a step early takes one small delay
# cell as well, where that brings it nearer. The foot and the north end were
# left 6 and 11 ps early otherwise, and with 870 registers between them they
# set the top's mean arrival, which the cluster's port budgets count from.
foreach root [branch_roots] {
    set name      [get_full_name $root]
    set registers [root_registers [[ord::get_db_block] findInst $name]]
    set before    [expr {$target - [root_mean $registers]}]
    if {$before < $step / 3} {
        continue
    }
    add_delay $name $small_cell
    estimate_parasitics -global_routing
    set after [expr {$target - [root_mean $registers]}]
    if {abs($after) >= abs($before)} {
        remove_delay $name
        estimate_parasitics -global_routing
        set after $before
    }
    puts [format "small delay %-20s %7.1f ps early, now %7.1f ps" $name $before $after]
}
detailed_placement

# =============================================================================
# Constraints
# =============================================================================

# Port budgets count from the register nearest the mean arrival, picked when
# the constraints are read. The trim has moved the branches since, so they
# are read again before the flow repairs timing on global routes.
set ::clock_tree_built 1
set ::SCAN_ENABLE_FREE 1
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
