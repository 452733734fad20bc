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
read_sdc $env(PROJECT_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name digest_lane_$env(ABSTRACT_CORNER) -cell_name digest_lane $env(ABSTRACT_LIB)

# Mean clock arrival of the core registers
# The top balances its own registers against this mean. The timing model
# gives only the shortest and longest tree paths, whose middle moved by up to
# 13 ps against the mean between two builds of the lane.
if {$routed} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "abstract.tcl: no register clock pin on clk"
  }
  set channel [open $env(ABSTRACT_CLOCK) w]
  puts $channel [format "%.3f %d" [expr {$total / $count}] $count]
  close $channel
}

if {[info exists env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_LEF)
}
