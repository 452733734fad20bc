# -----------------------------------------------------------------------------
# post_global_place.tcl : top scan chains and slow-corner slack
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt

estimate_parasitics -placement
report_worst_slack -max -digits 1                                   >  $report
report_tns -digits 1                                                >> $report
report_checks -path_delay max -group_path_count 20 -format end      >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 \
    -fields {slew cap fanout} -format full_clock_expanded           >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
