# -----------------------------------------------------------------------------
# route_write.tcl : driver check, routed DEF and netlist
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] input_drivers.tcl]

write_def $::env(RESULTS_DIR)/5_route.def
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $::env(RESULTS_DIR)/5_route.v
