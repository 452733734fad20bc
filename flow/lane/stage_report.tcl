# -----------------------------------------------------------------------------
# stage_report.tcl : lane timing, clock tree and area of a stage
# -----------------------------------------------------------------------------

define_corners slow fast
foreach lib $env(LANE_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $env(LANE_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $env(LANE_DB)

if {[info exists env(LANE_DEF)]} {
  write_def $env(LANE_DEF)
}
if {[info exists env(LANE_NETLIST)]} {
  write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $env(LANE_NETLIST)
}

set ::MODE func
set ::clock_tree_built 1
read_sdc $env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] layer_rc.tcl]

switch $env(LANE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    if {![file exists $env(LANE_SPEF)]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
      write_spef $env(LANE_SPEF)
    }
    read_spef $env(LANE_SPEF)
  }
}

# =============================================================================
# Timing
# =============================================================================

set report [open $env(LANE_REPORT) w]
puts $report "parasitics $env(LANE_PARASITICS)"
foreach corner {slow fast} {
  foreach {delay name} {max setup min hold} {
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr failing
      }
    }
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts $report [format "%-6s %-5s worst %8s ps  failing endpoints %d" $corner $name $slack $failing]
  }
}
close $report

report_tns -digits 1 >> $env(LANE_REPORT)
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 1 >> $env(LANE_REPORT)
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 1 >> $env(LANE_REPORT)
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $env(LANE_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $env(LANE_REPORT)

# =============================================================================
# Clock tree
# =============================================================================
# Insertion is the late rising arrival at every flop and SRAM clock pin

proc late_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "stage_report.tcl: no rising arrival at [get_full_name $pin]"
  }
  return $late
}

set report [open $env(LANE_CLOCK_REPORT) w]
puts $report [format "%-8s %-6s %6s %10s %10s %8s" clock corner pins "first ps" "last ps" "skew ps"]
set sram_pins {}
foreach clock {clk ring_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin] && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
        lappend pins $pin
        lappend sram_pins [list $pin $clock]
      }
    }
  }
  foreach corner {slow fast} {
    set arrivals [lsort -real [lmap pin $pins { late_arrival $pin $clock $corner }]]
    set first [lindex $arrivals 0]
    set last  [lindex $arrivals end]
    puts $report [format "%-8s %-6s %6d %10.1f %10.1f %8.1f" $clock $corner [llength $pins] $first $last [expr {$last - $first}]]
  }
}

# SRAM clock pins
puts $report [format "\n%-44s %10s %10s" "SRAM clock pin" "slow ps" "fast ps"]
foreach entry $sram_pins {
  lassign $entry pin clock
  puts $report [format "%-44s %10.1f %10.1f" [get_full_name $pin] \
                  [late_arrival $pin $clock slow] [late_arrival $pin $clock fast]]
}
close $report

# =============================================================================
# Area
# =============================================================================

set report [open $env(LANE_REPORT) a]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set hold_area  0.0
set macro_area 0.0
set cells 0
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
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
puts $report [format "\ncells %d, cell area %.1f um2, macros %.1f um2, utilization %.1f%%" \
                $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "hold buffers %.1f um2 (%.1f%% of cell area)" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
dict for {vt count} $counts {
  puts $report [format "%sVT %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
close $report
