# -----------------------------------------------------------------------------
# views_read.tcl : hand-off views of one level read back
# -----------------------------------------------------------------------------

set level $env(VIEW_LEVEL)
set views $env(VIEW_DIR)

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
    set wrapper $env(VIEW_WORK)/${level}_wrapper.v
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
    read_sdc $views/${level}_$env(VIEW_MODE).sdc

    puts "views_read: $env(VIEW_MODE) [llength [get_cells *]] cells, [llength [get_ports *]] ports, [llength [all_clocks]] clocks"
    report_parasitic_annotation
    check_setup
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
}
