# -----------------------------------------------------------------------------
# abstract.tcl : lane LEF and timing view of one corner
# -----------------------------------------------------------------------------

foreach lib $env(LANE_LIBS) {
  read_liberty $lib
}
read_db $env(LANE_DB)

# A placed lane has no tree yet, so its clocks stay ideal
set routed [expr {$env(LANE_PARASITICS) eq "extracted"}]
set ::MODE func
set ::PORT_DRIVERS 0
set ::clock_tree_built $routed
set ::SCAN_ENABLE_FREE 1
read_sdc $env(PROJECT_SDC)

# The view carries the arcs of scan_en for the top's shift mode, and the top
# holds the pin at 0 in func mode. The func-mode setup exception on scan_en
# serves only the layout's repair, so it is taken off here.
unset_path_exceptions -setup -from [get_ports scan_en]
source [file join [file dirname [info script]] layer_rc.tcl]

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name digest_lane_$env(ABSTRACT_CORNER) -cell_name digest_lane $env(ABSTRACT_LIB)

# Mean clock arrival of the core registers
# The top balances its own registers against this mean, at the slew that it
# gives the lane's clk pin (12 to 29 ps on the routed top). Taken at an ideal
# edge, the mean was 6 ps early at SS against flat timing, so it is written
# for a range of slews and the top interpolates.
if {$routed} {
  set registers [all_registers -clock [get_clocks clk] -clock_pins]
  if {[llength $registers] == 0} {
    error "abstract.tcl: no register clock pin on clk"
  }
  set channel [open $env(ABSTRACT_CLOCK) w]
  foreach slew {0 10 20 30 40 60 80} {
    set_input_transition $slew [get_ports clk]
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    puts $channel [format "%g %.3f %d" $slew [expr {$total / [llength $registers]}] [llength $registers]]
  }
  close $channel

  # Mean register arrival behind each clock pin, early and late, for the
  # ring clock's balance at the top and for the views' stated reference
  set channel [open $env(ABSTRACT_ARRIVALS) w]
  foreach clock {clk ring_clk} {
    set registers [all_registers -clock [get_clocks $clock] -clock_pins]
    if {[llength $registers] == 0} {
      error "abstract.tcl: no register clock pin on $clock"
    }
    foreach slew {0 10 20 30 40 60 80} {
      set_input_transition $slew [get_ports $clock]
      set early 0.0
      set late  0.0
      foreach pin $registers {
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late  [expr {$late + [get_property $pin arrival_max_rise]}]
      }
      set count [llength $registers]
      puts $channel [format "%s %g %.3f %.3f %d" $clock $slew [expr {$early / $count}] [expr {$late / $count}] $count]
    }
    set_input_transition 0 [get_ports $clock]
  }
  close $channel
}

if {[info exists env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_LEF)
}
