# -----------------------------------------------------------------------------
# views_model.tcl : cluster LEF and timing view of one corner
# -----------------------------------------------------------------------------

foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $env(VIEW_DB)
source [file join [file dirname [info script]] layer_rc.tcl]

# The constraints are one mode's, resolved, without their port drivers
read_sdc $env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $env(VIEW_SPEF)

write_timing_model -library_name $env(VIEW_LIBRARY) -cell_name digest_cluster $env(VIEW_LIB)

if {[info exists env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
}
