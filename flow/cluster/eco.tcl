# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed cluster
# -----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_SOURCE_DB)
source [file join [file dirname [info script]] layer_rc.tcl]
set_dont_use $::env(ECO_DONT_USE)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7

# =============================================================================
# Parasitics
# =============================================================================
# The routed wires are extracted in a step of their own, as sign-off extracts
# them, and read into both corners. The layout tool's own extraction put the
# clock trunks to the lane pins 6 to 14 ps earlier at SS than sign-off's,
# against 1 ps at the top's registers, so the balances below were off by as
# much in sign-off.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "eco.tcl: no count of unannotated drivers in: $annotation"
}
puts "eco: $unannotated drivers without parasitics"

# Port budgets count from the register nearest the mean clock arrival, which
# is picked when the constraints are read, so they are read on the extracted
# tree.
set ::MODE func
set ::SCAN_ENABLE_FREE 1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# =============================================================================
# Repair
# =============================================================================
# Every cell is locked while the legalizer runs, so that only the cells that
# the repair adds or resizes move. Neighbours that moved would take their
# routed nets with them, and those nets would have to be routed again too.

set block [ord::get_db_block]

# The fill goes back with the same cells once the ECO is routed
set fill_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        dict set fill_cells $master 1
    }
}
remove_fillers

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# =============================================================================
# Branch trim on the extracted tree
# =============================================================================
# Global routes overestimate the clock wires at the north end of the top, so
# the sixteen egress gates and the north branch, trimmed there to within 5 ps
# of the lanes' mean, came 20 to 28 ps early once routed, and the top's mean
# 9.5 ps early. A branch more than a third of a step early takes delay cells
# in front of its root, by the steps of the trim on global routes, and the
# constraints are read again so that the reference register fits the tree.
source [file join [file dirname [info script]] clock_common.tcl]
set target     [lane_target]
set step       $delay_step
set small_step 15.0
foreach root [branch_roots] {
    set name  [get_full_name $root]
    set error [expr {$target - [root_mean [root_registers [$block findInst $name]]]}]
    if {$error < $step / 3} {
        continue
    }
    # The count of delay cells and small ones, at most one, whose nominal
    # delays come nearest the error. Rounding to whole delay cells first put
    # a branch 13.5 to 16.5 ps early a whole cell late.
    set count 0
    set small 0
    set left  $error
    for {set large 0} {$large <= int($error / $step) + 1} {incr large} {
        foreach extra {0 1} {
            set rest [expr {$error - $large * $step - $extra * $small_step}]
            if {abs($rest) < abs($left)} {
                set count $large
                set small $extra
                set left  $rest
            }
        }
    }
    for {set k 0} {$k < $count} {incr k} {
        add_delay $name $delay_cell
    }
    if {$small} {
        add_delay $name $small_cell
    }
    puts [format "eco: branch %-45s %6.1f ps early, %d delay cells, %d small" $name $error $count $small]
}

# =============================================================================
# Arrivals at one corner
# =============================================================================
# With both corners loaded, a pin's arrival property is the worst over them,
# so the balances below read each corner's arrival from its own report.

# Arrival of the clock's rising edge at a pin at one corner, midway between
# early and late, as the port budgets' reference register is picked
proc corner_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "eco.tcl: no rising $clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

# Late slew of a rising edge at a pin, at one corner
proc corner_slew {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set text [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 4]
    if {![string is double -strict $text]} {
        error "eco.tcl: unreadable slew '$text' at [get_full_name $pin] at $corner"
    }
    return $text
}

proc corner_mean {pins corner clock} {
    mean [lmap pin $pins { corner_arrival $pin $corner $clock }]
}

# Mean register arrival of the lanes on a clock at one corner, midway between
# early and late, from the table of early and late arrival against clock-pin
# slew that the lane's view of that corner carries
proc lane_corner_arrival {clock corner view} {
    set file [file rootname $view].arrivals
    if {![file exists $file]} {
        error "eco.tcl: $file is missing, so the lane's register arrival is unknown"
    }
    set channel [open $file]
    set table {}
    foreach line [split [string trim [read $channel]] \n] {
        if {[lindex $line 0] eq $clock} {
            lappend table [list [lindex $line 1] [expr {([lindex $line 2] + [lindex $line 3]) / 2.0}]]
        }
    }
    close $channel
    if {[llength $table] < 2} {
        error "eco.tcl: $file has no slew table of $clock"
    }
    set arrivals {}
    foreach lane [get_cells -filter "ref_name == digest_lane"] {
        set pin [get_pins [get_full_name $lane]/$clock]
        lappend arrivals [expr {[corner_arrival $pin $corner $clock] + [table_value $table [corner_slew $pin $corner]]}]
    }
    if {[llength $arrivals] != 8} {
        error "eco.tcl: [llength $arrivals] lanes, not 8"
    }
    mean $arrivals
}

# =============================================================================
# Ring clock balance
# =============================================================================
# The tree builder balances the ring clock at the lane pins and the top's
# registers, not at the registers inside the lanes, so the top's ring
# registers come about 28 ps before the lanes' at SS and 22 ps at FF. Their
# subtree roots take buffers in front. A buffer's delay shrinks from SS to FF
# more than the lanes' tree does, but far less than a weaker root's: on
# release 1.4's routed top, a root eight sizes weaker gave 23.8 ps at
# SS and 8.1 ps at FF, a BUFx24 in front 23.9 and 14.5 ps. Of no buffer, one
# BUFx12f, one BUFx24, two BUFx12f, and a BUFx24 with a BUFx12f, each with
# the roots up to four sizes weaker, the set that leaves the smaller of the
# larger error at SS and at FF is kept.
set slow_lane_view [lsearch -inline -glob $::env(SLOW_LIBS) *digest_lane*]
set fast_lane_view [lsearch -inline -glob $::env(FAST_LIBS) *digest_lane*]
set ring_net   [[[$block findInst clock_ring_port] findITerm Y] getNet]
set ring_roots [top_subtrees $ring_net]
set ring_pins  [lindex [tree_loads $ring_net] 0]

# Errors at SS and FF: the lanes' mean arrival less the top's
proc ring_errors {} {
    global ring_pins slow_lane_view fast_lane_view
    list [expr {[lane_corner_arrival ring_clk slow $slow_lane_view] - [corner_mean $ring_pins slow ring_clk]}] \
         [expr {[lane_corner_arrival ring_clk fast $fast_lane_view] - [corner_mean $ring_pins fast ring_clk]}]
}

proc worse {errors} {
    tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]
}

# One set of buffers in front of every ring root, with the roots the given
# number of sizes weaker than they were
proc ring_apply {cells step} {
    global ring_roots ring_steps
    resize_roots $ring_roots $ring_steps $step
    foreach root $ring_roots {
        foreach cell $cells {
            add_delay [$root getName] ${cell}_ASAP7_75t_L
        }
    }
}

proc ring_undo {cells} {
    global ring_roots ring_steps
    foreach root $ring_roots {
        foreach cell $cells {
            if {![remove_delay [$root getName]]} {
                error "eco.tcl: ring root [$root getName] lost a delay cell"
            }
        }
    }
    resize_roots $ring_roots $ring_steps 0
}

# Root sizes move the top by a few picoseconds, not in order of size, because
# a root's slew also sets the delay of the buffers below it, so they serve as
# the fine step.
set ring_steps [size_steps $ring_roots]
set best       {{} 0}
set best_error [ring_errors]
puts [format "eco: ring clock, %d top-only subtrees, top registers %.1f ps early at SS, %.1f ps at FF" \
    [llength $ring_roots] {*}$best_error]
foreach cells {{} BUFx12f BUFx24 {BUFx12f BUFx12f} {BUFx24 BUFx12f}} {
    for {set step 0} {$step <= 4} {incr step} {
        if {![llength $cells] && !$step} continue
        ring_apply $cells $step
        set errors [ring_errors]
        puts [format "eco: ring clock, %-16s roots %d sizes weaker, %5.1f ps early at SS, %5.1f ps at FF" \
            [expr {[llength $cells] ? [join $cells +] : "no buffer"}] $step {*}$errors]
        if {[worse $errors] < [worse $best_error]} {
            set best       [list $cells $step]
            set best_error $errors
        }
        ring_undo $cells
    }
}
ring_apply {*}$best
puts [format "eco: ring clock roots %d sizes weaker with %s in front, top registers %.1f ps early at SS, %.1f ps at FF" \
    [lindex $best 1] [expr {[llength [lindex $best 0]] ? [join [lindex $best 0] +] : "no buffer"}] {*}[ring_errors]]

# =============================================================================
# Core clock centre
# =============================================================================
# The trim balances the top's registers against the lanes' at SS, and from SS
# to FF the lanes' fall about 4 ps behind the top's. The port budgets count
# from the register nearest the mean arrival, which is a top register in the
# top's own timing and a lane register in flat timing, and a lane register's
# early arrival lies about 2 ps further from its mean than a top register's
# at SS, which adds to the gap in hold at SS. The top's late mean at SS is
# therefore brought to ECO_CLOCK_LEAD after the lanes', which shares the gap
# between SS and FF. Each branch root in turn takes the size, within three
# sizes of its own and no weaker than BUFx4, that brings the mean nearest
# that aim, twice over, where it gains 0.2 ps or more.
set core_roots [lmap root [get_cells clock_branch_*] { $block findInst [get_full_name $root] }]
set core_pins {}
foreach inst $core_roots {
    lappend core_pins {*}[root_registers $inst]
}
foreach root [get_cells -filter "ref_name =~ ICG*" *] {
    lappend core_pins {*}[root_registers [$block findInst [get_full_name $root]]]
}
set core_target [expr {[lane_target] + $::env(ECO_CLOCK_LEAD)}]
set core_error  [expr {$core_target - [root_mean $core_pins]}]
puts [format "eco: core clock, %d branch roots, top registers %.1f ps before the aim" [llength $core_roots] $core_error]
set weakest [lsearch -exact $::root_sizes BUFx4]
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach inst $core_roots at [size_steps $core_roots] {
        set best_master [$inst getMaster]
        for {set i [expr {max(0, $at - 3)}]} {$i <= min($weakest, $at + 3)} {incr i} {
            set master [[ord::get_db] findMaster [lindex $::root_sizes $i]_ASAP7_75t_L]
            $inst swapMaster $master
            set error [expr {$core_target - [root_mean $core_pins]}]
            if {abs($error) < abs($core_error) - 0.2} {
                set best_master $master
                set core_error  $error
            }
        }
        $inst swapMaster $best_master
    }
}
foreach inst $core_roots {
    puts [format "eco: core clock root %-20s %s" [$inst getName] [[$inst getMaster] getName]]
}
puts [format "eco: core clock, top registers %.1f ps before the aim" [expr {$core_target - [root_mean $core_pins]}]]
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
# Hold takes the kit's delay cells too, as in the clock tree stage
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use [get_lib_cells HB*]

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Touched nets
# =============================================================================
# A net of a new, resized or moved cell loses its wires, so that the router
# lays it again. Every other net keeps its wires.

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
      [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# =============================================================================
# Fill and supplies
# =============================================================================

filler_placement [dict keys $fill_cells]
global_connect
check_placement -verbose

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $::env(ECO_NETLIST)
