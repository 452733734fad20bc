# -----------------------------------------------------------------------------
# path_timing.tcl : slack at the cone ends of a change
# -----------------------------------------------------------------------------

define_corners slow fast
foreach lib $env(PATH_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $env(PATH_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $env(PATH_DB)

set ::MODE func
set ::clock_tree_built 1
read_sdc $env(PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $env(PATH_SPEF)

# =============================================================================
# Cone ends
# =============================================================================

set report [open $env(PATH_REPORT) w]
puts $report [format "%-36s %-6s %10s %10s" pin corner "setup ps" "hold ps"]
foreach pin_name $env(PATH_PINS) {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "path_timing: no pin $pin_name"
  }
  foreach corner {slow fast} {
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1] 0]
      if {$path eq ""} {
        error "path_timing: no $delay path to $pin_name at $corner"
      }
      lappend slacks [expr {[get_property $path slack] * 1.0}]
    }
    puts $report [format "%-36s %-6s %10.1f %10.1f" $pin_name $corner {*}$slacks]
  }
}
close $report
