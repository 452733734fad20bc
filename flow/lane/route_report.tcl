# -----------------------------------------------------------------------------
# route_report.tcl : lane timing after the global route repair
# -----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
