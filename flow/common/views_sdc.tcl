# -----------------------------------------------------------------------------
# views_sdc.tcl : self-contained constraints of one mode
# -----------------------------------------------------------------------------

define_corners slow fast
foreach lib $env(VIEW_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $env(VIEW_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $env(VIEW_DB)
source $env(PLATFORM_DIR)/setRC.tcl

# The parasitics go in ahead of the constraints, so that the register picked
# as reference for the port budgets is the one nearest the mean arrival of the
# routed tree at both corners.
read_spef $env(VIEW_SPEF)

set ::MODE $env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $env(PROJECT_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $env(VIEW_SDC)
puts "views_sdc: $env(VIEW_MODE) written, [llength [all_clocks]] clocks"
