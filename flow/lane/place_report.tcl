# -----------------------------------------------------------------------------
# place_report.tcl : placed lane timing at SS, func mode
# -----------------------------------------------------------------------------

foreach lib $env(LANE_LIBS) {
  read_liberty $lib
}
read_db $env(LANE_DB)
write_def $env(LANE_DEF)
write_verilog -remove_cells [get_lib_cells TAPCELL*] $env(LANE_NETLIST)

set ::MODE func
read_sdc $env(PROJECT_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $env(LANE_REPORT)
report_wns -digits 1                                    > $report
report_tns -digits 1                                   >> $report
report_worst_slack -max -digits 1                      >> $report
report_worst_slack -min -digits 1                      >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report

# Vt share of logic cells
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set channel [open $report a]
puts $channel "\ncells $total"
dict for {vt count} $counts {
  puts $channel [format "%sVT %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
close $channel
