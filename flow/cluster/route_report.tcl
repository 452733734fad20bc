# -----------------------------------------------------------------------------
# route_report.tcl : extracted slack of a routed cluster at both corners
# -----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ROUTE_DB)

set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# One extraction, read into each corner, so that fast-corner hold is timed
# on the same wires as slow-corner setup
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ROUTE_SPEF)
read_spef -corner slow $::env(ROUTE_SPEF)
read_spef -corner fast $::env(ROUTE_SPEF)

report_worst_slack -max -digits 1                                   >  $::env(ROUTE_REPORT)
report_tns -max -digits 1                                           >> $::env(ROUTE_REPORT)
report_worst_slack -min -digits 1                                   >> $::env(ROUTE_REPORT)
report_tns -min -digits 1                                           >> $::env(ROUTE_REPORT)

report_clock_latency -include_internal_latency -digits 1            >> $::env(ROUTE_REPORT)
report_checks -path_delay max -group_path_count 10 -format end      >> $::env(ROUTE_REPORT)
report_checks -path_delay min -group_path_count 10 -format end      >> $::env(ROUTE_REPORT)
report_checks -path_delay max -digits 1 -format full_clock_expanded >> $::env(ROUTE_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(ROUTE_REPORT)
