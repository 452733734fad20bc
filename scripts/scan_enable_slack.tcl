# -----------------------------------------------------------------------------
# scan_enable_slack.tcl : scan_en slack in one sign-off session
# -----------------------------------------------------------------------------
# Runs in openroad with SESSION set to a folder timing/MODE/CORNER of a
# sign-off run, whose layout, parasitics and constraints it reads again.

namespace eval ::so {}
set session $env(SESSION)
set file [open $session/sta.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root) } $line]} {
    eval $line
  }
}
close $file

# Session inputs
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
cd $::so::root
foreach sdc $::so::sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Endpoints from scan_en
# Every endpoint reached from the pin, with its worst path, classed by the
# pin it ends on and by the clock that captures it.
proc endpoint_class {pin} {
  set name [get_full_name $pin]
  set port [lindex [split $name /] end]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "digest_lane"} {
    return "lane pin"
  } elseif {[string match ICG* $cell]} {
    return "clock gate $port"
  } elseif {[string match SDF* $cell]} {
    return "scan flop $port"
  }
  return "$cell $port"
}

set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] == 0} {
  error "scan_enable_slack.tcl: no port scan_en"
}
foreach side {max min} {
  set worst {}
  foreach end [sta::find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin   [[$end vertex] pin]
    set clock [get_name [$end target_clk]]
    set key   "[endpoint_class $pin] $clock"
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name $pin] [expr {[dict exists $worst $key] ? [lindex [dict get $worst $key] 2] + 1 : 1}]]
    } else {
      dict set worst $key [lreplace [dict get $worst $key] 2 2 [expr {[lindex [dict get $worst $key] 2] + 1}]]
    }
  }
  if {[dict size $worst] == 0} {
    puts [format "scan_en %-5s %s: no timed endpoint" $::MODE [expr {$side eq "max" ? "setup" : "hold"}]]
  }
  dict for {key value} $worst {
    lassign $value slack pin count
    puts [format "scan_en %-5s %-5s %-28s %6d endpoints, worst %9.1f ps at %s" $::MODE \
            [expr {$side eq "max" ? "setup" : "hold"}] $key $count $slack $pin]
  }
}
