# -----------------------------------------------------------------------------
# region_members.tcl : free cells join their neighbours' region
# -----------------------------------------------------------------------------

# Flattened gates, repair buffers and repeaters belong to no group, and the
# placers keep them out of every region. Each such cell joins the group that
# most of the cells it drives belong to, repeated until nothing moves, and then,
# for what still drives no member, the group of its drivers. Port buffers stay
# free beside their pins. Returns the cells left free.
proc join_neighbour_groups {block} {
    set free {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} continue
        set at_port 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
                set at_port 1
            }
        }
        if {!$at_port} {
            lappend free $inst
        }
    }

    foreach direction {fanout fanin} {
        set moved 1
        while {$moved} {
            set moved 0
            set left {}
            foreach inst $free {
                set votes [dict create]
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    if {($direction eq "fanout") != [$iterm isOutputSignal]} continue
                    foreach other [$net getITerms] {
                        set group [[$other getInst] getGroup]
                        if {$group ne "NULL" && [$other isOutputSignal] != [$iterm isOutputSignal]} {
                            dict incr votes [$group getName]
                        }
                    }
                }
                if {[dict size $votes]} {
                    set winner [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
                    [$block findGroup $winner] addInst $inst
                    set moved 1
                } else {
                    lappend left $inst
                }
            }
            set free $left
        }
    }
    return $free
}

# After repair, a new cell that stands inside a region joins it, so that the
# legalizer keeps it there, and a repeater out on the spine stays free.
proc join_enclosing_groups {block} {
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach entry $boxes {
            lassign $entry group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}
