# -----------------------------------------------------------------------------
# stage_report.tcl : cluster slack, clock insertion and area of a stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_common.tcl]

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(STAGE_DB)

set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

switch $::env(STAGE_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    extracted {
        read_spef -corner slow $::env(STAGE_SPEF)
        read_spef -corner fast $::env(STAGE_SPEF)
    }
}

# =============================================================================
# Slack
# =============================================================================

set report [open $::env(STAGE_REPORT) w]
puts $report "parasitics $::env(STAGE_PARASITICS)"
foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_property $path slack] < 0} {
                incr failing
            }
        }
        set path  [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        puts $report [format "%-6s %-5s worst %8s ps  failing endpoints %d" $corner $check $slack $failing]
    }
}
close $report

report_tns -digits 1                                                               >> $::env(STAGE_REPORT)
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 >> $::env(STAGE_REPORT)
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $::env(STAGE_REPORT)
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1       >> $::env(STAGE_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators                 >> $::env(STAGE_REPORT)

# =============================================================================
# Clock insertion
# =============================================================================

# Late rising arrival at every register of the top, and at each lane's clk
# pin plus the shortest and longest tree delay of that corner's lane view.
# The lane figures rest on the view, so they are estimates.
proc late_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "stage_report.tcl: no rising arrival at [get_full_name $pin]"
    }
    return $late
}

set report [open $::env(STAGE_CLOCK_REPORT) w]
puts $report [format "%-10s %-6s %8s %10s %10s %10s" sinks corner pins "first ps" "last ps" "skew ps"]
set registers [lmap pin [all_registers -clock clk -clock_pins] {
    expr {[get_property [get_cells -of_objects $pin] ref_name] eq "digest_lane" ? [continue] : $pin}
}]
foreach {corner view} [list slow $::env(LANE_VIEW_SLOW) fast $::env(LANE_VIEW_FAST)] {
    set arrivals [lmap pin $registers { late_arrival $pin $corner }]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last  [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-10s %-6s %8d %10.1f %10.1f %10.1f" top $corner [llength $arrivals] $first $last [expr {$last - $first}]]

    foreach cell [get_cells -filter "ref_name == digest_lane" *] {
        set lane   [get_full_name $cell]
        set pin    [get_pins $lane/clk]
        set slew   [get_property $pin slew_max_rise]
        set arrive [late_arrival $pin $corner]
        set early  [expr {$arrive + [view_latency $view clk min_clock_tree_path $slew]}]
        set late   [expr {$arrive + [view_latency $view clk max_clock_tree_path $slew]}]
        puts $report [format "%-10s %-6s %8s %10.1f %10.1f %10.1f   clk pin %.1f" $lane $corner - $early $late \
            [expr {$late - $early}] $arrive]
        set first [expr {min($first, $early)}]
        set last  [expr {max($last, $late)}]
    }
    puts $report [format "%-10s %-6s %8s %10.1f %10.1f %10.1f" both $corner - $first $last [expr {$last - $first}]]
}
close $report

# =============================================================================
# Area
# =============================================================================

set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set cells     0
set counts    [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^TAPCELL} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}

set report [open $::env(STAGE_REPORT) a]
puts $report [format "\ncells %d, cell area %.1f um2" $cells $cell_area]
puts $report [format "hold buffers %.1f um2 (%.1f%% of cell area)" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
dict for {vt count} $counts {
    puts $report [format "%sVT %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
close $report
