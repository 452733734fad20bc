# -----------------------------------------------------------------------------
# place_repair.tcl : setup repair on the placed lane
# -----------------------------------------------------------------------------
# Timing is judged after placement, before the clock tree, so setup is
# repaired here on placement parasitics. Detailed placement legalizes after.

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
