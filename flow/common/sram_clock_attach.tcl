# -----------------------------------------------------------------------------
# sram_clock_attach.tcl : SRAM clock pins hung on the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own at its clock pin, fed from the input of
# the register tree's leaf buffer nearest that pin. Its pins then see about
# the same insertion delay as the flops around them, with a sharp edge even
# where the nearest leaf of its own clock stands 70 um away.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLOCK_BUFFER_CELL)]
if {$master eq "NULL"} {
  error "sram_clock_attach.tcl: no cell $::env(CLOCK_BUFFER_CELL)"
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    set buffer_input [$mterm getName]
  } else {
    set buffer_output [$mterm getName]
  }
}

# =============================================================================
# Leaf buffers of each source net
# =============================================================================
# A leaf is a tree buffer whose output reaches a register clock pin. Only
# buffers and inverters are followed, so a leaf behind a clock gate is never
# taken for an ungated SRAM. Leaves that hang high in the tree, whose input
# arrives far from the usual time, are passed over.

estimate_parasitics -placement

# Spread of arrivals, in ps, within which an SRAM counts as on time
set window 15

set leaves {}
foreach source [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 2 }]] {
  set queue [list [list [$block findNet $source] 0]]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $name]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set flops 0
      foreach sink [$output getITerms] {
        if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
          incr flops
        }
      }
      if {$flops && !$parity} {
        lassign [$inst getLocation] x y
        set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        lappend found [list $inst $net $x $y $arrival]
      }
      lappend queue [list $output [expr {$parity ^ [string match INV* $name]}]]
    }
  }
  if {![llength $found]} {
    error "sram_clock_attach.tcl: no leaf buffer found below $source"
  }
  set arrivals [lsort -real [lmap leaf $found { lindex $leaf 4 }]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  foreach leaf $found {
    if {abs([lindex $leaf 4] - $median) <= $window} {
      dict lappend leaves $source $leaf
    }
  }
}

# =============================================================================
# One buffer for each SRAM
# =============================================================================

set by_instance {}
foreach entry $::sram_clock_pins {
  lassign $entry instance pin source
  dict lappend by_instance $instance [list $pin $source]
}

set count 0
set attached {}
dict for {instance pins} $by_instance {
  set sram   [$block findInst $instance]
  set source [lindex $pins 0 1]
  set first  [$sram findITerm [lindex $pins 0 0]]
  lassign [$first getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $source] {
    lassign $leaf inst net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_inst leaf_net

  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$count"]
  set net    [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm $buffer_input]  connect $leaf_net
  [$buffer findITerm $buffer_output] connect $net
  foreach pin $pins {
    [$sram findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend attached [list $buffer [get_pins "$instance/[lindex $pins 0 0]"]]

  puts [format "sram_clock_attach: %s on %s, whose leaf %s is %.1f um from its pin" \
          $instance [$leaf_net getName] [$leaf_inst getName] [ord::dbu_to_microns $best_distance]]
  incr count
}

global_connect

# =============================================================================
# Late SRAMs a level up
# =============================================================================
# A buffer that stands far from its leaf comes late by its long input wire.
# It moves one level up the tree while that brings its SRAM nearer the mean
# arrival of the registers.

estimate_parasitics -placement
foreach entry $attached {
  lassign $entry buffer pin
  set arrivals [lmap sink [all_registers -clock [get_property $pin clocks] -clock_pins] {
    get_property $sink arrival_max_rise
  }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set input [$buffer findITerm $buffer_input]
  set arrival [get_property $pin arrival_max_rise]
  for {set step 0} {$step < 2 && $arrival > $mean + $window} {incr step} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    set later [get_property $pin arrival_max_rise]
    if {abs($later - $mean) >= abs($arrival - $mean)} {
      $input disconnect
      $input connect [$driver getNet]
      estimate_parasitics -placement
      break
    }
    set arrival $later
  }
  puts [format "sram_clock_attach: %s at %.1f ps, registers at %.1f ps on average" \
          [get_full_name $pin] [get_property $pin arrival_max_rise] $mean]
}
