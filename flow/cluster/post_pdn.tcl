# -----------------------------------------------------------------------------
# post_pdn.tcl : supply checks and floorplan DEF
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# Lane abstracts own M1 to M6, so a top strap below M7 over a lane is a short.
set block [ord::get_db_block]
set lane_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "digest_lane" ? [$inst getBBox] : [continue]}
}]
set intruders 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= 7} continue
            foreach lane $lane_boxes {
                if {[$shape xMin] < [$lane xMax] && [$shape xMax] > [$lane xMin] &&
                    [$shape yMin] < [$lane yMax] && [$shape yMax] > [$lane yMin]} {
                    incr intruders
                    puts [format "%s %s over a lane at %.3f %.3f %.3f %.3f" $net \
                        [[$shape getTechLayer] getName] \
                        {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                            expr {double($value) / [$block getDbUnitsPerMicron]}
                        }]]
                }
            }
        }
    }
}
if {$intruders} {
    error "post_pdn.tcl: $intruders supply shapes below M7 overlap a lane"
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
