# -----------------------------------------------------------------------------
# pdn.tcl : spine grid and M7 to M9 straps over the lanes
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Top grid
# =============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Spine, foot and north end
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

# Straps over the whole cluster
# The M7 pairs stand half a pitch either side of the spine centre, so the clock
# trunk has free M7 tracks up the middle of the spine.
# Each lane draws about 0.1 A through its M6 straps, and M7 to M9 have 0.4 ohm
# a square. With M7 at 10.8 um and M8 and M9 at 25 um the drop at the lanes
# was 14%, shared by all four layers, so M7 takes the lane's own M6 pitch and
# M8 and M9 a quarter of the bump pitch.
source $::env(OBJECTS_DIR)/floorplan.tcl
set m7_pitch     5.400
set m7_pair_half [expr {(0.544 + 0.480 + 0.544) / 2}]
set m7_offset    [expr {fmod($floorplan_spine_center + $m7_pitch / 2 - $m7_pair_half - [lindex $floorplan_core 0], $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.480 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 12.500 -offset 6.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 12.500 -offset 6.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default V6 arrays stand 34 nm apart where the rules ask for 45 nm, and the
# default V8 arrays break the rules too: both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Lanes
# =============================================================================

# Each lane brings its supply on M6 and is joined from the M7 straps above.
# The halo stops the spine's own M5 and M6 straps short of the lane edges.
define_pdn_grid -name lanes -macro -cells digest_lane -voltage_domains CORE -halo $floorplan_halo
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
