# -----------------------------------------------------------------------------
# clock_balance.tcl : top branches delayed to the lanes' registers
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_common.tcl]

# =============================================================================
# Branch delay
# =============================================================================

# A lane's registers are clocked between its clk pin plus the shortest and
# plus the longest tree delay of its slow view, and its port registers near
# the middle. The top's branches are delayed to that middle, averaged over the
# eight lanes, which also leaves the top's registers inside the lanes' spread.
estimate_parasitics -placement
set target [lane_target]

# Buffers go in front of each branch root one at a time, since a step's
# delay depends on the slew it sees, until the branch mean is within half a
# step of the target. Global routing trims them once more.
foreach root [branch_roots] {
    set name      [get_full_name $root]
    set registers [root_registers [[ord::get_db_block] findInst $name]]
    set before    [root_mean $registers]
    set now       $before
    set step      30.0
    set count     0
    while {$target - $now > $step / 2 && $count < 40} {
        add_delay $name $delay_cell
        estimate_parasitics -placement
        set last $now
        set now  [root_mean $registers]
        set step [expr {max($now - $last, 5.0)}]
        incr count
    }
    puts [format "branch %-20s %4d registers %7.1f ps, %2d delay cells, %7.1f ps" $name \
        [llength $registers] $before $count $now]
}
detailed_placement

# =============================================================================
# Repair
# =============================================================================

# Port budgets follow the tree from here on, so the constraints are read again.
# scan_en is left free from here on, so that its net gets a buffer tree and
# its hold into the scan muxes, clock gates and lane pins is repaired.
set ::clock_tree_built 1
set ::SCAN_ENABLE_FREE 1
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

# The constraints of placement held scan_en at 0, which would leave its paths
# untimed and its net unrepaired here, so the case is taken off.
unset_case_analysis [get_ports scan_en]
source [file join [file dirname [info script]] lane_scan_enable.tcl]
estimate_parasitics -placement
repair_design_helper

# Hold is repaired with the kit's delay cells too, which the platform bars
# with every cell below x1 drive. Each gives up to three times the delay of a
# BUFx2 for 1.4 times its area, which keeps hold buffers under their share.
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement

# =============================================================================
# Report
# =============================================================================

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 1                                   >  $report
report_tns -digits 1                                                >> $report
report_worst_slack -min -digits 1                                   >> $report
report_tns -min -digits 1                                           >> $report
report_clock_latency -include_internal_latency -digits 1            >> $report
report_clock_skew -include_internal_latency -digits 1               >> $report
report_checks -path_delay max -group_path_count 10 -format end      >> $report
report_checks -path_delay min -group_path_count 10 -format end      >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_def $::env(RESULTS_DIR)/4_cts.def
write_verilog -remove_cells [get_lib_cells TAPCELL*] $::env(RESULTS_DIR)/4_cts.v
