# -----------------------------------------------------------------------------
# clock_common.tcl : lane targets and branch delays of the core clock
# -----------------------------------------------------------------------------

# Clock tree delay behind a pin of a block's timing view, at the given slew,
# for the kind min_clock_tree_path or max_clock_tree_path
proc view_latency {liberty pin kind slew} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set path  [string first $kind $text $start]
    if {$start < 0 || $path < 0} {
        error "clock_common.tcl: pin $pin of $liberty has no $kind"
    }
    if {![regexp -start $path {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
        error "clock_common.tcl: unreadable $kind of $pin in $liberty"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\).*?index_1\("([^"]*)"}]
    if {![regexp $pattern $text -> index]} {
        error "clock_common.tcl: no template $template in $liberty"
    }
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Delay cells of the branch balance and trims, and the larger one's delay on
# global routes at the slow corner
set delay_cell BUFx4_ASAP7_75t_L
set small_cell BUFx2_ASAP7_75t_L
set delay_step 27.0

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

# Mean clock arrival at the lanes' registers, from each lane's clk pin and the
# mean register arrival that the lane's slow views step measured behind that
# pin at the slew the pin sees, late derates included
proc lane_target {} {
    set view  [lsearch -inline -glob $::env(SLOW_LIB_FILES) *digest_lane*]
    set file  [file rootname $view].clock
    if {![file exists $file]} {
        error "clock_common.tcl: $file is missing, so the lane's register arrival is unknown"
    }
    set channel [open $file]
    set table [lmap line [split [string trim [read $channel]] \n] { lrange $line 0 1 }]
    close $channel
    if {[llength $table] < 2} {
        error "clock_common.tcl: $file has no slew table"
    }
    set arrivals {}
    set slews    {}
    foreach lane [get_cells -filter "ref_name == digest_lane"] {
        set pin [get_pins [get_full_name $lane]/clk]
        set slew [get_property $pin slew_max_rise]
        lappend arrivals [expr {[arrival $pin] + [table_value $table $slew]}]
        lappend slews $slew
    }
    if {[llength $arrivals] != 8} {
        error "clock_common.tcl: [llength $arrivals] lanes, not 8"
    }
    set target [mean $arrivals]
    puts [format "lane registers at %.1f ps: %.1f to %.1f ps by lane, clk pin slews %.1f to %.1f ps" \
        $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
    return $target
}

# Linear interpolation in a list of {x y} pairs, clamped at both ends
proc table_value {table x} {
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

# Input and output pin of a branch root, which is a buffer or a clock gate
proc root_pins {inst} {
    if {[$inst findITerm GCLK] ne "NULL"} {
        return {CLK GCLK}
    }
    return {A Y}
}

# Register clock pins below a branch root, through the tree and clock gates
proc root_registers {inst} {
    set registers {}
    set nets [list [[$inst findITerm [lindex [root_pins $inst] 1]] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set gated [$load findITerm GCLK]
            if {$gated ne "NULL"} {
                lappend nets [$gated getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [get_pins "[$load getName]/CLK"]
            } else {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $registers
}

proc root_mean {registers} {
    mean [lmap pin $registers { arrival $pin }]
}

# Branch roots of the top's registers, and the clock gates
proc branch_roots {} {
    concat [get_cells clock_branch_*] [get_cells -filter "ref_name =~ ICG*" *]
}

# One more delay cell in front of a branch root, at the root
proc add_delay {root cell} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [$block findInst $root]
    set box   [$inst getBBox]
    set delay [insert_buffer -buffer_cell $cell -load_pins [list $root/[lindex [root_pins $inst] 0]] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name clock_delay -net_name clock_delay_out]
    set_dont_touch [get_full_name $delay]
}

# The delay cell right in front of a branch root taken out, its input net
# joined to the root; returns 0 where the root has none
proc remove_delay {root} {
    set block [ord::get_db_block]
    set inst  [$block findInst $root]
    set input [$inst findITerm [lindex [root_pins $inst] 0]]
    set net   [$input getNet]
    set delay [[$net getFirstOutput] getInst]
    if {![string match clock_delay* [$delay getName]]} {
        return 0
    }
    set feed [[$delay findITerm A] getNet]
    unset_dont_touch [$delay getName]
    $input disconnect
    [$delay findITerm A] disconnect
    [$delay findITerm Y] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $feed
    return 1
}

# =============================================================================
# Ring clock
# =============================================================================

# Register clock pins and lane pins in the tree below a net
proc tree_loads {net} {
    set registers {}
    set lanes 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                incr lanes
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [get_pins "[$load getName]/CLK"]
            } else {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    list $registers $lanes
}

# Buffers of a clock's tree whose loads are top registers alone, each the
# highest such below a net that also reaches the lanes
proc top_subtrees {net} {
    set roots {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set output [$load findITerm Y]
        if {[[$load getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        lassign [tree_loads [$output getNet]] registers lanes
        if {$lanes > 0} {
            lappend roots {*}[top_subtrees [$output getNet]]
        } elseif {[llength $registers] > 0} {
            lappend roots $load
        }
    }
    return $roots
}

# Buffer sizes from strongest to weakest, and each root's place among them
set ::root_sizes {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}

proc size_steps {roots} {
    set steps {}
    foreach inst $roots {
        set size [lindex [split [[$inst getMaster] getName] _] 0]
        set at [lsearch -exact $::root_sizes $size]
        if {$at < 0} {
            error "clock_common.tcl: clock root [$inst getName] is a $size, not one of $::root_sizes"
        }
        lappend steps $at
    }
    return $steps
}

# Each root the given number of sizes weaker than it was, at most the weakest
proc resize_roots {roots steps step} {
    foreach inst $roots at $steps {
        set size [lindex $::root_sizes [expr {min($at + $step, [llength $::root_sizes] - 1)}]]
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
        }
    }
}
