# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# -----------------------------------------------------------------------------

set block        [ord::get_db_block]
set column_width 5.0

# Chain indexes on scan_in and scan_out, by clock port
set scan_chains $::env(SCAN_CHAINS)

proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK" || $input eq ""} {
          set input $iterm
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Bands run west to east and back, so each chain starts and ends at the west
# edge, where its scan ports are.
proc band_order {flops column_width} {
  set ys [lsort -real [lmap f $flops { lindex $f 2 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set outward {}
  set homeward {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int($x / $column_width)}]
    if {$y < $middle} {
      set key [expr {($column % 2) ? -$y : $y}]
      lappend outward [list $inst $column $key]
    } else {
      set key [expr {($column % 2) ? $y : -$y}]
      lappend homeward [list $inst $column $key]
    }
  }
  set outward  [lsort -integer -increasing -index 1 [lsort -real -index 2 $outward]]
  set homeward [lsort -integer -decreasing -index 1 [lsort -real -index 2 $homeward]]
  lmap entry [concat $outward $homeward] { lindex $entry 0 }
}

# =============================================================================
# Scan flops by clock domain
# =============================================================================

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $port]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$port', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# =============================================================================
# Chains
# =============================================================================

set unit [ord::microns_to_dbu 1.0]
dict for {port chains} $scan_chains {
  if {![dict exists $domains $port]} {
    error "scan_stitch.tcl: no scan flops on $port"
  }
  set flops [lsort -real -index 2 [dict get $domains $port]]
  set count [llength $flops]
  set bands [llength $chains]

  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last  [expr {($band + 1) * $count / $bands - 1}]
    set chain [band_order [lrange $flops $first $last] $column_width]
    set index [lindex $chains $band]

    # A chain that ended on the first stage of a synchronizer would capture
    # an asynchronous value at the scan output, so move such a flop inward.
    set tail [expr {[llength $chain] - 1}]
    while {$tail > 0 && [string match *stage1* [[lindex $chain $tail] getName]]} {
      incr tail -1
    }
    if {$tail < [llength $chain] - 1} {
      set chain [concat [lrange $chain 0 $tail-1] [lrange $chain $tail+1 end] [list [lindex $chain $tail]]]
    }
    if {[string match *stage1* [[lindex $chain end] getName]]} {
      error "scan_stitch.tcl: chain $index can only end on a synchronizer"
    }

    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan"]
        $output connect $previous
      }
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    # The tie that held scan_out low may also feed logic, such as the zero
    # bits of a lane number, so it goes only when nothing else is left on it.
    if {$old ne "NULL" && [$old getBTermCount] == 0 && [$old getITermCount] == 1} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$driver getMaster] getName] ne "" && [string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[$old getITermCount] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous
    puts "scan_stitch: chain $index on $port, [llength $chain] flops"
  }
}
