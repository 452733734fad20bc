# -----------------------------------------------------------------------------
# digest_lane.sdc : lane constraints, func and shift modes
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, as in the ASAP7 Liberty.

# Value of a switch, set as a Tcl or environment variable
proc lane_switch {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set mode [lane_switch MODE func]
if {$mode ni {func shift}} {
  error "digest_lane.sdc: unknown mode $mode"
}

# Layout leaves scan_en free in func mode too, so that its tree is buffered
# and its hold repaired. Timing views leave out the port drivers.
set scan_enable_free [lane_switch SCAN_ENABLE_FREE 0]
set port_drivers     [lane_switch PORT_DRIVERS 1]

# =============================================================================
# Clocks
# =============================================================================

set core_periods {func 888.8 shift 10000.0}
set core_period  [dict get $core_periods $mode]
set ring_period  10000.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Func mode keeps scan_en low, so the chains are timed only in shift mode.
# Shift mode leaves scan_en free, so that its edges into the scan muxes and
# clock gates are timed against the core input budget below.
if {$mode eq "func" && !$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Where func mode leaves scan_en free, only its hold is checked there. Its
# setup belongs to shift mode, which times it against 6 ns.
if {$mode eq "func" && $scan_enable_free} {
  set_false_path -setup -from [get_ports scan_en]
}

# =============================================================================
# Drivers and loads
# =============================================================================

# A timing view would count the driver into every arc of its ports
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have one typical view only, so they are derated 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# =============================================================================
# Core clock ports
# =============================================================================
# Each lane input is captured by a flop next to its pin and each output is
# driven by one, so the lane side of a port path is a clock-to-output or a
# setup, a port buffer and a few um of wire (about 100 ps at SS). The other
# side is a spine-station flop 15 to 130 um away on the top, with up to 130 ps
# of buffered wire and up to 100 ps of skew across the boundary (about 300 ps).
# The outside therefore gets 60% of the period and the lane 40%, which leaves
# both sides over 200 ps in func mode.
#
# On the early side a spine flop is clocked close to the lane's mean arrival,
# and its clock-to-output and short wire at FF left the top only 4.4 to 13.8
# ps over a bound of 0 in the eight placed contexts. The lane's own input
# paths had at least 15.7 ps of hold at FF. The lane therefore takes inputs
# that change up to 10 ps before its mean clock arrival and repairs its own
# hold against that, which gives the top 10 ps more room on every input.

source /opt/signoff/sdc.tcl

set outside_share 0.60
set core_budget   [expr {$outside_share * $core_period}]
set core_early    -10.0
set core_outside  [at_mean_arrival clk]

set core_inputs [get_ports {rst_n in_valid in_slot[*] in_bytes[*] in_start in_end in_close in_data[*] rec_grant scan_en scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {in_credit rec_req rec_valid rec_data[*] scan_out[0] scan_out[1] scan_out[2]}]

set_input_delay  {*}$core_outside -max $core_budget $core_inputs
set_input_delay  {*}$core_outside -min $core_early  $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0          $core_outputs

# lane_id is tied to a constant at the top (digest_cluster ties lane k to k)
# and never changes while the lane runs. It is taken as an asynchronous input:
# one core period bounds it into both domains, and it has no hold check.

# Static input, bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports {lane_id[*]}]

# Static input, no hold check
set_false_path -hold -from [get_ports {lane_id[*]}]

# =============================================================================
# Ring clock ports
# =============================================================================

# The ring chain's scan ports pass straight through the top, which takes half
# the period at the cluster pin plus the spine wire, so they get the same
# outside share as the core ports.
#
# The early side is that of the core ports: the ring station before a lane is
# a spine flop clocked close to the lane's mean ring arrival, and its scan
# input left the top 0.8 ps in shift mode at FF in release 1.0. The lane
# takes ring inputs that change up to 10 ps before its mean arrival too.

set ring_budget  [expr {0.5 * $ring_period}]
set ring_early   -10.0
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min $ring_early  $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0          $ring_outputs

set ring_scan_budget [expr {$outside_share * $ring_period}]

set_input_delay  {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[3]}]
set_input_delay  {*}$ring_outside -min $ring_early       [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min 0.0               [get_ports {scan_out[3]}]

# =============================================================================
# Clock crossings
# =============================================================================
# The ring station passes status values, requests and the other domain's
# reset through two-flop synchronizers. Each crossing is bounded by one core
# period without clock latency, so a value settles before the synchronized
# control that qualifies it.

# Core to ring: status values and requests into synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: requests and the ring reset into synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
