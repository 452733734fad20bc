# -----------------------------------------------------------------------------
# pdn.tcl : lane power grid on M1, M2, M5 and M6
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard-cell grid
# =============================================================================
# The M6 straps are the lane's supply pins, which the top joins from M7. The
# M5 pitch of 5.4 um puts at least one strap of each rail across every macro
# (8.36 um and 16.72 um wide), so each macro's M4 rails get vias of both.

define_pdn_grid -name lane -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The rows beside each regfile end 4.2 to 4.5 um from the nearest M5 pair, on
# 18 nm rails, and its clock buffers stand at those ends. One more pair is
# placed over the outer 0.6 um of the rows on either side.
set block   [ord::get_db_block]
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set row_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set west [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    set east [expr {$west + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    lappend row_ends [expr {$west - 2.6}] [expr {$east + 2.288}]
  }
}
foreach x [lsort -unique -real $row_ends] {
  add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 -offset [expr {$x - $core_lx}]
}

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# =============================================================================
# Macro grids
# =============================================================================
# Macros stand only upright, so their M4 rails run across the M5 straps.

# The core pitch leaves one strap of each rail across a regfile, which then
# fed its 8.7 mW through that strap alone and set the lane's worst drop. Four
# pairs at 2.16 um share the current.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
