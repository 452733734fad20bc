# -----------------------------------------------------------------------------
# abstract.tcl : lane LEF and timing view of one corner
# -----------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# clock-to-output and hide hold at the top.

foreach lib $env(LANE_LIBS) {
  read_liberty $lib
}
read_db $env(LANE_DB)

set ::MODE func
read_sdc $env(ABSTRACT_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name digest_lane_$env(ABSTRACT_CORNER) -cell_name digest_lane $env(ABSTRACT_LIB)

if {[info exists env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_LEF)
}
