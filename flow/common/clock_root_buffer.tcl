# -----------------------------------------------------------------------------
# clock_root_buffer.tcl : a buffer on every clock port left without one
# -----------------------------------------------------------------------------
# The tree builder may leave a clock of ten registers or fewer on the port's
# own net, which sign-off counts as no tree. Such a net gets one buffer at
# the middle of its sinks.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLOCK_BUFFER_CELL)]

foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }

    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name [get_full_name $port]
    set buffer [odb::dbInst_create $block $master "${name}_root_buffer"]
    set tree   [odb::dbNet_create $block "${name}_root"]
    $tree setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tree
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tree
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    puts "clock_root_buffer: $name drove [llength $sinks] registers directly, now through [$buffer getName]"
  }
}

global_connect
