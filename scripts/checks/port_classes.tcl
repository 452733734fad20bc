# -----------------------------------------------------------------------------
# port_classes.tcl : worst slack of each cluster port class
# -----------------------------------------------------------------------------

set started [clock milliseconds]
proc step {text} {
  puts [format "port_classes.tcl: %s at %.1f s" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

set source $::env(CLASS_SOURCE)
if {$source ni {top flat view}} {
  error "port_classes.tcl: CLASS_SOURCE must be top, flat or view, not '$source'"
}

if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach library $::env(CLASS_LIBS) {
  read_liberty $library
}
foreach lef $::env(CLASS_LEFS) {
  read_lef $lef
}
foreach netlist $::env(CLASS_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CLASS_DESIGN)
step "linked"

set out [open $::env(CLASS_OUT) w]
puts $out "session\t$source\t$::env(MODE)\t$::env(CLASS_CORNER)"

# Lane instances
set lanes {}
if {$source ne "view"} {
  foreach cell [get_cells -hierarchical -filter "ref_name == digest_lane"] {
    lappend lanes [get_full_name $cell]
  }
  set lanes [lsort -dictionary $lanes]
  if {[llength $lanes] != 8} {
    error "port_classes.tcl: [llength $lanes] lane instances, not 8"
  }
}

# =============================================================================
# Parasitics and constraints
# =============================================================================

# The top's SPEF, then each lane's under its instance
proc read_parasitics {source lanes} {
  read_spef $::env(CLASS_CLUSTER_SPEF)
  if {$source eq "flat"} {
    foreach lane $lanes {
      read_spef -path $lane $::env(CLASS_LANE_SPEF)
    }
  }
}

if {$source ne "view"} {
  read_parasitics $source $lanes
  step "parasitics read"
}

# The wrapper's constraints hold numbers only. The other two sources take the
# cluster's own SDC, whose budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
step "constraints read"

# Read the parasitics again after the constraints, as sign-off does, because
# the timer keeps the reduced net models it made while the SDC asked for
# arrivals, and the SDC's loads on the output ports would not reach them. The
# lanes' go last again, as in the first read, because the timing of a net that
# crosses a lane pin depends on which SPEF comes last: with the top's last,
# the clock arrivals at the lanes' registers moved by 4 ps.
if {$source ne "view"} {
  read_parasitics $source $lanes
  step "parasitics read again"
}

# =============================================================================
# Annotation
# =============================================================================
# Unannotated drivers count only where their net has a load and the driver is
# no tie cell. A SPEF read under the wrong path shows as thousands of them.

if {$source ne "view"} {
  set report $::env(CLASS_OUT).unannotated
  report_parasitic_annotation -report_unannotated > $report
  set listing [open $report]
  set text [read $listing]
  close $listing
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "port_classes.tcl: no count of unannotated drivers in $report"
  }
  set names {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    if {$section eq "unannotated" && [string match " *" $line]} {
      lappend names [string trim $line]
    }
  }
  if {[llength $names] != $count} {
    error "port_classes.tcl: $report lists [llength $names] unannotated drivers, not $count"
  }
  set loaded {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    set cell ""
    if {[llength $pin] == 1} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    } else {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "port_classes.tcl: unannotated driver '$name' not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] == 0} {
      continue
    }
    if {[string match TIE* $cell]} {
      continue
    }
    lappend loaded [get_full_name $net]
  }
  step "annotation counted"
  puts $out "annotation\t$count\t[llength $loaded]\t[join [lrange $loaded 0 4] { }]"
}

# =============================================================================
# Clock references
# =============================================================================
# A register's arrival counts midway between early and late, as the port
# budgets take it.

proc arrivals {pin} {
  format "%s\t%s" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc group_of {name lanes} {
  foreach lane $lanes {
    if {[string first "$lane/" $name] == 0} {
      return lanes
    }
  }
  return top
}

if {$source ne "view"} {
  foreach clock {clk ring_clk} {
    # Sign-off's SDC procedure names the register that it chose, where the
    # timer has a database
    set pin ""
    foreach key [array names ::clock_arrival::chosen "$clock,*"] {
      set pin $::clock_arrival::chosen($key)
    }
    if {$pin eq ""} {
      set words [at_mean_arrival $clock]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        error "port_classes.tcl: no reference register for $clock"
      }
      set pin [lindex $words $at+1]
    }
    puts $out "reference\t$clock\tchosen\t[get_full_name $pin]\t[arrivals $pin]"

    # Registers of the tree, without macros, clock gates and dividers
    # A register that no edge reaches (behind a clock gate held by the mode)
    # is counted apart.
    set groups [dict create top {} lanes {}]
    set stopped 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      set divider 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
          set divider 1
        }
      }
      if {$divider} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {abs($late) > 1e20 || abs($early) > 1e20} {
        incr stopped
        continue
      }
      set time [expr {($late + $early) / 2}]
      dict lappend groups [group_of [get_full_name $pin] $lanes] $time
      dict lappend groups all $time
    }
    puts $out "stopped\t$clock\t$stopped"
    dict for {group times} $groups {
      if {[llength $times]} {
        puts $out "mean\t$clock\t$group\t[llength $times]\t[expr {[tcl::mathop::+ {*}$times] / [llength $times]}]"
      }
    }
  }

  step "clock references measured"

  # The registers that the cluster views' constraints count from
  foreach name $::env(CLASS_REFERENCES) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "port_classes.tcl: reference register '$name' not found"
    }
    set clock [get_property [lindex [get_property $pin clocks] 0] name]
    puts $out "reference\t$clock\tview\t$name\t[arrivals $pin]"
  }
}

# =============================================================================
# Port classes
# =============================================================================

set classes {
  ingress  -from {in_valid in_ctx[*] in_bytes[*] in_start in_end in_close in_data[*]}
  credit   -to   {in_credit[*]}
  egress   -to   {out_valid out_last out_data[*]}
  egress   -from {out_ready}
  ring     -from {ring_in_valid ring_in_data[*]}
  ring     -to   {ring_out_valid ring_out_data[*] ring_ready}
  scan     -from {scan_in[*]}
  scan     -to   {scan_out[*]}
}

# Worst path of one check over a set of ports, or nothing
proc worst_path {option ports delay} {
  set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

foreach {class option patterns} $classes {
  set ports [get_ports $patterns]
  set direction [expr {$option eq "-from" ? "input" : "output"}]
  foreach {check delay} {setup max hold min} {
    set timed 0
    foreach port $ports {
      if {abs([get_property $port slack_$delay]) < 1e20} {
        incr timed
      }
    }
    set path [worst_path $option $ports $delay]
    if {$path eq ""} {
      puts $out "class\t$class\t$direction\t$check\t[llength $ports]\t0\tnone"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out "class\t$class\t$direction\t$check\t[llength $ports]\t$timed\t[get_property $path slack]\t$start\t$end"
  }
}

step "classes timed"
puts $out "end"
close $out
