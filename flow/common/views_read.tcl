# -----------------------------------------------------------------------------
# views_read.tcl : hand-off views of one level read back
# -----------------------------------------------------------------------------

set level $env(VIEW_LEVEL)
set views $env(VIEW_DIR)
set work  $views/work

# Figures that the DEF and the database must share. Filler, decap and tap
# cells are not in the netlist, so they are counted apart.
proc layout_figures {block} {
  set die [$block getDieArea]
  set figures [dict create block [$block getName] die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                 instances 0 physical 0 unplaced 0 pins 0 supply_pins 0 pins_outside 0 nets 0 routed_nets 0]
  foreach inst [$block getInsts] {
    dict incr figures instances
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      dict incr figures physical
    }
    if {![$inst isPlaced]} {
      dict incr figures unplaced
    }
  }
  foreach bterm [$block getBTerms] {
    dict incr figures pins
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict incr figures supply_pins
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      dict incr figures pins_outside
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict incr figures nets
    if {[$net getWire] ne "NULL"} {
      dict incr figures routed_nets
    }
  }
  return $figures
}

proc read_figures {path} {
  set file [open $path]
  set figures [read $file]
  close $file
  return $figures
}

proc write_figures {path figures} {
  set file [open $path w]
  puts $file $figures
  close $file
}

switch $env(VIEW_PART) {
  abstract {

    # =========================================================================
    # LEF
    # =========================================================================

    read_lef $env(VIEW_TECH_LEF)
    read_lef $views/$level.lef

    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      error "$views/$level.lef holds no macro $level"
    }
    set signal 0
    set supply 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply
      } else {
        incr signal
      }
    }
    set blockages [llength [$master getObstructions]]
    set width  [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    puts [format "views_read: LEF %s %.3f x %.3f um, %d signal pins, %d supply pins, %d blockages" \
            $level $width $height $signal $supply $blockages]
    if {!$signal || !$supply || !$blockages} {
      error "$views/$level.lef lacks signal pins, supply pins or blockages"
    }

    # Every pin and blockage shape must lie within SIZE, since the block is
    # abutted by it.
    set outside {}
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      if {[$shape xMin] < 0 || [$shape yMin] < 0 ||
          [$shape xMax] > [$master getWidth] || [$shape yMax] > [$master getHeight]} {
        lappend outside [format "%s (%.3f %.3f %.3f %.3f)" [[$shape getTechLayer] getName] \
                           [expr {[$shape xMin] / 1000.0}] [expr {[$shape yMin] / 1000.0}] \
                           [expr {[$shape xMax] / 1000.0}] [expr {[$shape yMax] / 1000.0}]]
      }
    }
    if {[llength $outside]} {
      error "$views/$level.lef has [llength $outside] of its shapes outside its SIZE, first [lrange $outside 0 4]"
    }
    write_figures $work/${level}_lef.txt [dict create width [$master getWidth] height [$master getHeight] \
      pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]]

    # =========================================================================
    # Liberty
    # =========================================================================
    # The timer sees a view only inside a design, so the block is placed in
    # a wrapper whose ports are its own.

    set corners {SS TT FF}
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner $views/${level}_$corner.lib
    }

    set cell [get_lib_cells ${level}_SS/$level]
    if {$cell eq ""} {
      error "$views/${level}_SS.lib holds no cell $level"
    }
    set buses {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      set direction [get_property $pin direction]
      if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
      } elseif {$direction in {input output inout}} {
        dict set buses $name {}
        dict set directions $name $direction
      }
    }
    set wrapper $work/${level}_wrapper.v
    set file [open $wrapper w]
    puts $file "module view_top ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
      puts $file "  [dict get $directions $name] $range$name;"
    }
    puts $file "  $level u_view ([join [lmap name [dict keys $buses] {format .%s(%s) $name $name}] {, }]);"
    puts $file "endmodule"
    close $file

    read_verilog $wrapper
    link_design view_top
    foreach clock $env(VIEW_CLOCKS) {
      create_clock -name $clock -period 1000 [get_ports $clock]
    }
    set_propagated_clock [all_clocks]

    set arcs [llength [get_timing_edges -of_objects [get_cells u_view]]]
    puts "views_read: Liberty $level [dict size $buses] ports, $arcs arcs at each corner"
    foreach corner $corners {
      puts "views_read: insertion delay at $corner"
      report_clock_latency -include_internal_latency -scenes $corner -digits 1
    }
  }

  mode {

    # =========================================================================
    # Netlist, parasitics and constraints
    # =========================================================================

    foreach lib $env(VIEW_LIBS) {
      read_liberty $lib
    }
    read_verilog $views/$level.v
    link_design $level
    read_spef $views/$level.spef
    read_sdc $views/${level}_$env(VIEW_MODE)_$env(VIEW_CORNER).sdc

    puts "views_read: $env(VIEW_MODE) [llength [get_cells *]] cells, [llength [get_ports *]] ports, [llength [all_clocks]] clocks"
    write_figures $work/${level}_netlist.txt [dict create cells [llength [get_cells *]] ports [llength [get_ports *]]]
    report_parasitic_annotation
    check_setup
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }

  def {

    # =========================================================================
    # DEF against the LEF and the netlist
    # =========================================================================

    read_lef $env(VIEW_TECH_LEF)
    foreach lef $env(VIEW_LEFS) {
      read_lef $lef
    }
    read_def $views/$level.def

    set block [ord::get_db_block]
    set figures [layout_figures $block]
    set abstract [read_figures $work/${level}_lef.txt]
    set netlist [read_figures $work/${level}_netlist.txt]
    puts "views_read: DEF $figures"

    set faults {}
    if {[dict get $figures block] ne $level} {
      lappend faults "top [dict get $figures block], not $level"
    }
    if {[dict get $figures die] ne [list 0 0 [dict get $abstract width] [dict get $abstract height]]} {
      lappend faults "die area [dict get $figures die] is not the LEF SIZE [dict get $abstract width] x [dict get $abstract height]"
    }
    set pins [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
    if {$pins ne [dict get $abstract pins]} {
      lappend faults "[llength $pins] pins against [llength [dict get $abstract pins]] in the LEF, or other names"
    }
    set cells [expr {[dict get $figures instances] - [dict get $figures physical]}]
    if {$cells != [dict get $netlist cells]} {
      lappend faults "$cells cells against [dict get $netlist cells] in the netlist"
    }
    set signal_pins [expr {[dict get $figures pins] - [dict get $figures supply_pins]}]
    if {$signal_pins != [dict get $netlist ports]} {
      lappend faults "$signal_pins signal pins against [dict get $netlist ports] ports in the netlist"
    }
    foreach name {unplaced pins_outside} {
      if {[dict get $figures $name]} {
        lappend faults "$name [dict get $figures $name]"
      }
    }
    if {![dict get $figures routed_nets]} {
      lappend faults "no routed net"
    }
    if {[llength $faults]} {
      error "$views/$level.def: [join $faults {, }]"
    }
    write_figures $work/${level}_def.txt $figures
    puts "views_read: DEF matches the LEF and the netlist"
  }

  database {

    # =========================================================================
    # Database against the DEF
    # =========================================================================
    # The database is read by the tool that wrote it, with nothing else
    # loaded.

    read_db $views/$level.odb

    set figures [layout_figures [ord::get_db_block]]
    set layout [read_figures $work/${level}_def.txt]
    puts "views_read: database $figures"
    set faults {}
    dict for {name value} $layout {
      if {[dict get $figures $name] ne $value} {
        lappend faults "$name [dict get $figures $name] against $value"
      }
    }
    if {[llength $faults]} {
      error "$views/$level.odb differs from the DEF: [join $faults {, }]"
    }
    puts "views_read: database matches the DEF"
  }
}
