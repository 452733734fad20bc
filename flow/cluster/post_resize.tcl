# -----------------------------------------------------------------------------
# post_resize.tcl : setup repair on the placed cluster
# -----------------------------------------------------------------------------

# Timing is judged before the clock tree, so setup is repaired here on
# placement parasitics, and detailed placement legalizes after.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

source [file join [file dirname [info script]] region_members.tcl]
puts "post_resize.tcl: [join_enclosing_groups [ord::get_db_block]] new cells joined their regions"
