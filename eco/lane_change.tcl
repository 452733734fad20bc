# -----------------------------------------------------------------------------
# lane_change.tcl : netlist change on the frozen routed lane
# -----------------------------------------------------------------------------

read_db $env(ECO_START_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# The final stage fills the rows again
remove_fillers

set file [open $env(ECO_CHANGE)]
set lines [split [string trim [read $file]] \n]
close $file
set lines [lsearch -all -inline -not $lines {}]

if {![llength $lines]} {
  puts "eco_change: no cell changed, the routed lane is carried over"
  write_db $env(ECO_DB)
  exit
}

source $env(LANE_FASTROUTE)
global_route -start_incremental

# =============================================================================
# Nets of the change
# =============================================================================

proc change_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    leaf {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco_change: no instance $name in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco_change: $name/$pin has no net in the layout"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      if {$net eq "NULL"} {
        error "eco_change: port $name has no net in the layout"
      }
      return $net
    }
    default {
      error "eco_change: the changed netlist reads an undriven net"
    }
  }
}

# =============================================================================
# New cells
# =============================================================================

set added {}
set touched {}
foreach line $lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line - name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_change: no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    set net [change_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  lappend added $inst
}

# =============================================================================
# Cone ends
# =============================================================================
# A register, clock gate or macro pin takes the new net directly. An output
# port keeps its port buffer, whose input moves to the new net.

set released {}
foreach line $lines {
  if {[lindex $line 0] ne "end"} {
    continue
  }
  lassign $line - kind name pin reference
  if {$kind eq "pin"} {
    set iterm [[$block findInst $name] findITerm $pin]
  } else {
    set iterm ""
    foreach other [[[$block findBTerm $pin] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set iterm [[$other getInst] findITerm A]
      }
    }
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "eco_change: port $pin is not driven by a buffer"
    }
  }
  set old [$iterm getNet]
  set net [change_net $reference]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    lappend released $old
  }
}

# =============================================================================
# Dead logic
# =============================================================================
# Gates that fed only the replaced cone ends are removed, from the ends back.
# Registers, clock gates, macros and the clock tree are never removed.

set removed 0
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && ![$other isSpecial]} {
      if {[$iterm isInputSignal]} {
        lappend released $other
      }
      dict set touched [$other getName] $other
    }
  }
  odb::dbInst_destroy $driver
  incr removed
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

# =============================================================================
# Placement
# =============================================================================
# Each new cell starts at the middle of the pins it joins, and only new cells
# may move while the rows are legalized.

foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getPlacementStatus] ni {NONE UNPLACED}} {
        set box [[$other getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    set core [$block getCoreArea]
    lappend xs [expr {([$core xMin] + [$core xMax]) / 2}]
    lappend ys [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# =============================================================================
# Routing
# =============================================================================

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_change: [llength $added] cells added, $removed removed, [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $env(ECO_DRC_REPORT) -verbose 1

write_db $env(ECO_DB)
