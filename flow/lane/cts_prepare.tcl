# -----------------------------------------------------------------------------
# cts_prepare.tcl : clock gates and SRAM clock pins before the tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../common/clock_gate_size.tcl]
source [file join [file dirname [info script]] ../common/sram_clock_detach.tcl]

# =============================================================================
# Quartile region
# =============================================================================
# The region has held the quartile registers at the east end through
# placement. Tree and repair buffers join no region and may not enter it, so
# the leaves under the quartile gate would stand outside, far from their
# registers and with slow edges. The region goes before the tree is built.

set block [ord::get_db_block]
foreach region [$block getRegions] {
  puts "cts_prepare: region [$region getName] removed"
  odb::dbRegion_destroy $region
}
