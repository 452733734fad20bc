# -----------------------------------------------------------------------------
# views_sdc.tcl : self-contained constraints of one mode and corner
# -----------------------------------------------------------------------------

foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $env(VIEW_DB)
source $env(PLATFORM_DIR)/setRC.tcl

# The parasitics go in ahead of the constraints, so that the register picked
# as reference for the port budgets is the one nearest the mean arrival of the
# routed tree. With one corner loaded it is the register that sign-off picks
# at that corner.
read_spef $env(VIEW_SPEF)

set ::MODE $env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $env(PROJECT_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $env(VIEW_SDC)

# Reference arrivals
# A timing view counts from its clock pin, so an integrator who applies these
# budgets to the view adds the mean clock arrival at the registers, late for
# -max and early for -min. It follows as comments. The mean takes in the
# registers behind the lane pins, from the lane's table of arrival against
# the slew at its clock pin, as flat timing sees them.
proc interpolate {table x} {
  set last [expr {[llength $table] - 1}]
  set i 1
  while {$i < $last && [lindex $table $i 0] < $x} {
    incr i
  }
  lassign [lindex $table [expr {$i - 1}]] x0 y0
  lassign [lindex $table $i] x1 y1
  set x [expr {max($x0, min($x, [lindex $table $last 0]))}]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}
}

set tables {}
if {[info exists env(VIEW_LANE_ARRIVALS)]} {
  set file [open $env(VIEW_LANE_ARRIVALS)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line clock slew early late count
    dict lappend tables $clock,early [list $slew $early]
    dict lappend tables $clock,late [list $slew $late]
    dict set tables $clock,count $count
  }
  close $file
}

set file [open $env(VIEW_SDC) a]
puts $file "# Reference arrivals at $env(VIEW_CORNER) in ps, from the parasitics [file tail $env(VIEW_SPEF)]"
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set early 0.0
  set late  0.0
  set count 0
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
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late  [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set lanes  0
  set inside 0
  if {[dict exists $tables $clock,count]} {
    set each [dict get $tables $clock,count]
    foreach lane [get_cells -quiet -filter "ref_name == digest_lane" *] {
      set pin [get_pins [get_full_name $lane]/$clock]
      set early [expr {$early + $each * ([get_property $pin arrival_min_rise] + \
                         [interpolate [dict get $tables $clock,early] [get_property $pin slew_min_rise]])}]
      set late  [expr {$late + $each * ([get_property $pin arrival_max_rise] + \
                         [interpolate [dict get $tables $clock,late] [get_property $pin slew_max_rise]])}]
      incr count $each
      incr inside $each
      incr lanes
    }
  }
  if {$count == 0} {
    error "views_sdc.tcl: no register on $clock"
  }
  set line [format "# reference %s mean early %.3f late %.3f over %d registers" \
              $clock [expr {$early / $count}] [expr {$late / $count}] $count]
  if {$lanes} {
    append line ", $inside of them in $lanes lanes"
  }
  puts $file $line
}
close $file
puts "views_sdc: $env(VIEW_MODE) $env(VIEW_CORNER) written, [llength [all_clocks]] clocks"
