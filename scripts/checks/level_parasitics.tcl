# -----------------------------------------------------------------------------
# level_parasitics.tcl : estimated parasitics and netlist of one level
# -----------------------------------------------------------------------------

read_db $::env(LEVEL_DB)
foreach library $::env(LEVEL_LIBS) {
  read_liberty $library
}

# Placement estimates
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)

write_verilog $::env(LEVEL_NETLIST)
