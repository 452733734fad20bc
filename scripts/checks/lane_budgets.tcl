# -----------------------------------------------------------------------------
# lane_budgets.tcl : port delays that the lane's constraints assume
# -----------------------------------------------------------------------------
# Reads the lane SDC in plain tclsh with recording stand-ins for the SDC
# commands, so the budgets come from the file itself. A command that has no
# stand-in stops the run.

set sdc [lindex $argv 0]
set periods {}

proc create_clock {args} {
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  dict set ::periods $name $period
}

proc set_clock_uncertainty {args} {
  set value [lindex $args end-1]
  if {"-setup" in $args} {
    puts "uncertainty\tsetup\t$value"
  }
  if {"-hold" in $args} {
    puts "uncertainty\thold\t$value"
  }
}

proc get_ports {patterns} { return [list ports $patterns] }
proc get_clocks {names} { return $names }
proc get_lib_cells {patterns} { return [list lib_cells $patterns] }
proc all_clocks {} { return [dict keys $::periods] }
proc all_inputs {} { return {ports *} }
proc all_outputs {} { return {ports *} }
proc at_mean_arrival {clock} { return [list -clock $clock] }

# Constraints that carry no port budget
foreach command {set_case_analysis set_driving_cell set_load set_timing_derate set_max_delay set_false_path} {
  proc $command {args} {}
}

proc port_delay {direction arguments} {
  set clock [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]
  set side [expr {"-max" in $arguments ? "max" : "min"}]
  set value [lindex $arguments [expr {[lsearch $arguments -$side] + 1}]]
  set ports [lindex $arguments end]
  if {[lindex $ports 0] ne "ports"} {
    error "lane_budgets.tcl: unread port list '$ports'"
  }
  foreach pattern [lindex $ports 1] {
    puts "budget\t$direction\t$side\t$clock\t$value\t$pattern"
  }
}

proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

# The sign-off script only supplies at_mean_arrival, which is stood in above
rename source tcl_source
proc source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    uplevel 1 [list tcl_source $file]
  }
}

tcl_source $sdc
dict for {name period} $periods {
  puts "period\t$name\t$period"
}
