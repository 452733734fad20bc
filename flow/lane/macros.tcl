# -----------------------------------------------------------------------------
# macros.tcl : lane SRAMs in data-flow order, west to east
# -----------------------------------------------------------------------------

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

set halo 2.0
set site 0.054

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# =============================================================================
# Macros by query
# =============================================================================

set entry_ram_0  [find_macro fakeregfile_128x64 *u_buffer*u_entry_ram_0*]
set entry_ram_1  [find_macro fakeregfile_128x64 *u_buffer*u_entry_ram_1*]
set state_ram    [find_macro fakeram_256x128    *u_context*u_state_ram*]
set bucket_ram_0 [find_macro fakeram_256x128    *u_context*u_bucket_ram_0*]
set bucket_ram_1 [find_macro fakeram_256x128    *u_context*u_bucket_ram_1*]
set bucket_ram_2 [find_macro fakeram_256x128    *u_context*u_bucket_ram_2*]
set bucket_ram_3 [find_macro fakeram_256x128    *u_context*u_bucket_ram_3*]

set ram_width    [ord::dbu_to_microns [[$state_ram getMaster] getWidth]]
set entry_width  [ord::dbu_to_microns [[$entry_ram_0 getMaster] getWidth]]
set entry_height [ord::dbu_to_microns [[$entry_ram_0 getMaster] getHeight]]

# =============================================================================
# Columns
# =============================================================================
# The width beside the macros and their halos is shared out among the five
# logic columns by the synthesized area of the units that each holds (the
# shares come from the outline step): the input flops, tag array, record FIFO
# and output flops at the spine edge; aligner, hash and match counting; two
# count channels of 32 buckets each; the quartile unit at the east end.

set macro_span  [expr {$entry_width + 5 * $ram_width + 12 * $halo}]
set logic_width [expr {$core_ux - $core_lx - $macro_span}]
foreach {name part} $::env(LANE_COLUMN_SHARES) {
  set column($name) [expr {round($part * $logic_width / $site) * $site}]
}

# =============================================================================
# Placement
# =============================================================================
# Every macro is upright: its M4 pins on the left edge face west in R0 and
# east in MY. B1 and B2 stand back to back between the two count channels.
# B3 stands flush with the east edge and faces the second channel across the
# quartile column. With the quartile unit east of B3, the wide bus between
# the channel and the quartile logic would cross B3 on M6 alone.

set x [expr {$core_lx + $column(input) + $halo}]
set y_low  [expr {$core_ly + $halo}]
set y_high [expr {$core_uy - $halo - $entry_height}]

# The entry RAMs' M4 pins lie in a 48 nm gap beside their own M4 supply
# stripes. Where an M5 track crosses a pin, the router drops its via there
# and cannot clear the stripe (606 violations in one build). The RAMs are
# therefore moved east by up to seven sites until the nearest M5 track west
# of their pin edge lies 20 nm from it, as in the layouts of release 1.3,
# which routed clean. The hash column gives up the width.
set m5_grid   [$block findTrackGrid [[$block getTech] findLayer M5]]
set m5_origin [ord::dbu_to_microns [lindex [$m5_grid getGridX] 0]]
set m5_pitch  0.048
set pin_gap   0.020
set best {}
for {set step 0} {$step < 8} {incr step} {
  set trial [expr {$x + $step * $site}]
  set offset [expr {fmod($trial - $m5_origin + 1000 * $m5_pitch, $m5_pitch)}]
  set error [expr {abs($offset - $pin_gap)}]
  if {$best eq {} || $error < [lindex $best 1] - 1e-6} {
    set best [list $trial $error]
  }
}
set entry_x [lindex $best 0]
puts "macros.tcl: entry RAMs at x $entry_x um, [format %.3f [expr {[lindex $best 1]}]] um from the planned M5 offset"
place_macro -macro_name [$entry_ram_0 getName] -location [list $entry_x $y_low]  -orientation R0
place_macro -macro_name [$entry_ram_1 getName] -location [list $entry_x $y_high] -orientation R0

set x [expr {$x + $entry_width + $halo + $column(hash) + $halo}]
place_macro -macro_name [$state_ram getName] -location [list $x $y_low] -orientation R0

set x [expr {$x + $ram_width + 2 * $halo}]
place_macro -macro_name [$bucket_ram_0 getName] -location [list $x $y_low] -orientation MY

set x [expr {$x + $ram_width + $halo + $column(count_a) + $halo}]
place_macro -macro_name [$bucket_ram_1 getName] -location [list $x $y_low] -orientation R0

set x [expr {$x + $ram_width + 2 * $halo}]
place_macro -macro_name [$bucket_ram_2 getName] -location [list $x $y_low] -orientation MY

# The snap room keeps place_macro's rounding inside the core
set east [expr {floor(($core_ux - $ram_width - 0.1 - $core_lx) / $site) * $site + $core_lx}]
place_macro -macro_name [$bucket_ram_3 getName] -location [list $east $y_low] -orientation R0

# =============================================================================
# Quartile region
# =============================================================================
# Only registers keep their unit's name in the flat netlist, so the region
# holds the quartile unit's registers between the second count channel and
# B3, and its logic follows them. The region is inclusive, so other logic may
# still use the space left there.

set x [expr {$x + $ram_width + $halo + $column(count_b)}]
set quartile [odb::dbRegion_create $block quartile]
$quartile setRegionType INCLUSIVE
odb::dbBox_create $quartile [ord::microns_to_dbu $x] [$core yMin] [ord::microns_to_dbu [expr {$east - $halo}]] [$core yMax]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_quartile.* [$inst getName]]} {
    $quartile addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "macros.tcl: no instance of u_quartile found for its region"
}

foreach inst [list $entry_ram_0 $entry_ram_1 $state_ram $bucket_ram_0 $bucket_ram_1 $bucket_ram_2 $bucket_ram_3] {
  $inst setPlacementStatus FIRM
}
