# -----------------------------------------------------------------------------
# global_route_report.tcl : slack at both corners after global route
# -----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 1                                   >  $report
report_tns -max -digits 1                                           >> $report
report_worst_slack -min -digits 1                                   >> $report
report_tns -min -digits 1                                           >> $report

report_clock_latency -include_internal_latency -digits 1            >> $report
report_checks -path_delay max -group_path_count 10 -format end      >> $report
report_checks -path_delay min -group_path_count 10 -format end      >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
