# -----------------------------------------------------------------------------
# flat_session.tcl : flat cluster timing data, one mode and corner
# -----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design -hier digest_cluster

set lane_cells [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == digest_lane"] {
  dict set lane_cells [get_full_name $cell] $cell
}
set lanes [lsort -dictionary [dict keys $lane_cells]]
if {[llength $lanes] != 8} {
  error "flat_session.tcl: [llength $lanes] lane instances, not 8"
}

# Parasitics
read_spef $::env(FLAT_CLUSTER_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_TREE)} {
  set_propagated_clock [all_clocks]
}

set out [open $::env(FLAT_OUT) w]
puts $out "session\t$::env(MODE)\t$::env(FLAT_CORNER)\t$::env(FLAT_SOURCE)"
puts $out "period\t[get_property [get_clocks clk] period]"

# =============================================================================
# Slack
# =============================================================================

puts $out "slack\tsetup\t[worst_slack -max]\t[total_negative_slack -max]"
puts $out "slack\thold\t[worst_slack -min]\t[total_negative_slack -min]"

# =============================================================================
# Lane pins
# =============================================================================
# Each lane pin is measured at the cell inside the lane that its net reaches
# first, the port buffer beside the pin.

# Ideal clocks arrive at 0 before the tree
proc mean_arrival {pins} {
  if {!$::env(FLAT_TREE)} {
    return 0.0
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Lane names hold brackets, so they are compared as prefixes, not patterns
proc lane_of {name lanes} {
  foreach lane $lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return top
}

foreach clock {clk ring_clk} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict lappend groups [lane_of [get_full_name $pin] $lanes] $pin
  }
  foreach lane $lanes {
    if {![dict exists $groups $lane]} {
      error "flat_session.tcl: no $clock flops in $lane"
    }
    puts $out "lane_mean\t$lane\t$clock\t[mean_arrival [dict get $groups $lane]]"
  }
}

set core_flops [all_registers -clock clk -clock_pins -edge_triggered]
set flop_groups [dict create]
foreach pin $core_flops {
  dict lappend flop_groups [lane_of [get_full_name $pin] $lanes] $pin
}

foreach lane $lanes {
  foreach port [get_pins -of_objects [dict get $lane_cells $lane]] {
    set name [get_property $port name]
    if {$name in {clk ring_clk}} {
      continue
    }
    set direction [get_property $port direction]
    set pins [get_pins -quiet -of_objects [get_nets -quiet $lane/$name]]
    if {[llength $pins] == 0} {
      puts $out "port\t$lane\t$name\t$direction\tnone"
      continue
    }
    foreach pin $pins {
      if {[get_property $pin direction] eq ($direction eq "input" ? "input" : "output")} {
        puts $out "port\t$lane\t$name\t$direction\t[get_full_name $pin]\t[get_property $pin arrival_max]\t[get_property $pin arrival_min]\t[get_property $pin required_max]\t[get_property $pin required_min]"
      }
    }
  }
}

# =============================================================================
# Clock arrival
# =============================================================================
# Taken with propagated clocks in every case, so that a stage without a tree
# shows what the unbuffered net gives.

set_propagated_clock [all_clocks]
dict for {group pins} $flop_groups {
  foreach pin $pins {
    puts $out "clock_flop\t$group\t[get_property $pin arrival_max_rise]"
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set clock_pins [lsearch -all -inline -exact -not [lmap pin [get_pins -of_objects $cell] {
    expr {[get_property $pin is_clock] ? $pin : ""}
  }] ""]
  if {[llength $clock_pins] == 0} {
    error "flat_session.tcl: [get_full_name $cell] has no clock pin"
  }
  foreach pin $clock_pins {
    puts $out "clock_sram\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
  }
}
close $out
