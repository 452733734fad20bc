# -----------------------------------------------------------------------------
# supply_check.tcl : every supply shape joined to the grid
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply_check.tcl: $net has shapes or pins that the grid does not reach"
  }
}
