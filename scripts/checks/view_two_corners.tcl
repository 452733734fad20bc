# -----------------------------------------------------------------------------
# view_two_corners.tcl : fast cluster view written with both corners loaded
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
read_sdc $env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $env(VIEW_SPEF_SLOW)
read_spef -corner fast $env(VIEW_SPEF_FAST)

# With both corners loaded the writer wants one named. The fast view here
# takes the slow one, so it carries the slow corner's delays, as a view
# written in such a session could.
write_timing_model -corner slow -library_name digest_cluster_FF -cell_name digest_cluster $env(VIEW_LIB)
