# -----------------------------------------------------------------------------
# post_detail_place.tcl : driver check, placed DEF, netlist and slack
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] input_drivers.tcl]

set report $::env(REPORTS_DIR)/3_5_place_dp_timing.rpt

report_worst_slack -max -digits 1                                   >  $report
report_tns -digits 1                                                >> $report
report_worst_slack -min -digits 1                                   >> $report
report_checks -path_delay max -group_path_count 20 -format end      >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [get_lib_cells TAPCELL*] $::env(RESULTS_DIR)/3_place.v
