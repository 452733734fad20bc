# -----------------------------------------------------------------------------
# cts_repair.tcl : SRAMs on the tree, port budgets, timing repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../common/sram_clock_attach.tcl]
source [file join [file dirname [info script]] ../common/clock_root_buffer.tcl]

# =============================================================================
# Port budgets
# =============================================================================
# The budgets count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again. SDC_FILE is unset at this stage.
# From here on scan_en is left free, so that its own network is repaired and
# its hold into the scan muxes and clock gates is timed.

set ::clock_tree_built 1
set ::SCAN_ENABLE_FREE 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]

# Reading the constraints again adds to those of placement, which held
# scan_en at 0. The repair leaves a constant net unbuffered, and sign-off
# still holds the scan_en tree to the slew limit, so the case is taken off.
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
