# -----------------------------------------------------------------------------
# digest_cluster.sdc : cluster constraints for func and shift modes
# -----------------------------------------------------------------------------

set mode func
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func shift}} {
    error "digest_cluster.sdc: MODE must be func or shift, not '$mode'"
}

# The layout leaves scan_en free in func mode too, so that its tree is
# buffered and its hold repaired.
set scan_enable_free 0
if {[info exists ::SCAN_ENABLE_FREE]} {
    set scan_enable_free $::SCAN_ENABLE_FREE
}

# =============================================================================
# Clocks
# =============================================================================

# Core clock
if {$mode eq "func"} {
    set core_period 888.8
} else {
    set core_period 10000.0
}
create_clock -name clk -period $core_period [get_ports clk]

# Ring clock
set ring_period 10000.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Func mode holds scan_en at 0, so the chains are timed only in shift mode.
# Shift mode leaves it free, so that its edges into the scan muxes and clock
# gates of both levels are timed against its input delay below.
if {$mode eq "func" && !$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Where func mode leaves scan_en free, only its hold is checked there. Its
# setup belongs to shift mode.
if {$mode eq "func" && $scan_enable_free} {
    set_false_path -setup -from [get_ports scan_en]
}

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

if {$mode eq "func"} {
    set ingress_delay 578.0
    set egress_delay  400.0
} else {
    set ingress_delay [expr {$core_period / 2}]
    set egress_delay  [expr {$core_period / 2}]
}
set core_half [expr {$core_period / 2}]
set ring_half [expr {$ring_period / 2}]

# Ingress beat
set ingress_ports [get_ports {in_valid in_ctx[*] in_bytes[*] in_start in_end in_close in_data[*]}]
set_input_delay {*}$core_clock -max $ingress_delay $ingress_ports
set_input_delay {*}$core_clock -min 0.0            $ingress_ports

# Ingress credit
set credit_ports [get_ports {in_credit[*]}]
set_output_delay {*}$core_clock -max $ingress_delay $credit_ports
set_output_delay {*}$core_clock -min 0.0            $credit_ports

# Egress
set egress_out_ports [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core_clock -max $egress_delay $egress_out_ports
set_output_delay {*}$core_clock -min 0.0           $egress_out_ports

set_input_delay {*}$core_clock -max $egress_delay [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0           [get_ports out_ready]

# Scan enable, held at 0 in func mode, where its delays constrain nothing
set_input_delay {*}$core_clock -max $core_half [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0        [get_ports scan_en]

# Resets
# Both resets are asynchronous, so their delays count from the clock source
# and not from the mean arrival of the tree, which would leave the wire bound
# below no time at all once the tree is built.
set_input_delay -clock clk      -max $core_half [get_ports rst_n]
set_input_delay -clock clk      -min 0.0        [get_ports rst_n]
set_input_delay -clock ring_clk -max $ring_half [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0.0        [get_ports ring_rst_n]

# Register ring
set ring_in_ports  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out_ports [get_ports {ring_out_valid ring_out_data[*] ring_ready}]
set_input_delay  {*}$ring_clock -max $ring_half $ring_in_ports
set_input_delay  {*}$ring_clock -min 0.0        $ring_in_ports
set_output_delay {*}$ring_clock -max $ring_half $ring_out_ports
set_output_delay {*}$ring_clock -min 0.0        $ring_out_ports

# Scan chains
# Chain j of lane k is on scan port 4k + j and the top's chains follow on 32
# to 35. The last chain of every group of four shifts on ring_clk.
set core_scan_in   {}
set core_scan_out  {}
set ring_scan_in   {}
set ring_scan_out  {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain % 4 == 3} {
        lappend ring_scan_in  "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay  {*}$core_clock -max $core_half [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0.0        [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $core_half [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0        [get_ports $core_scan_out]
set_input_delay  {*}$ring_clock -max $ring_half [get_ports $ring_scan_in]
set_input_delay  {*}$ring_clock -min 0.0        [get_ports $ring_scan_in]
set_output_delay {*}$ring_clock -max $ring_half [get_ports $ring_scan_out]
set_output_delay {*}$ring_clock -min 0.0        [get_ports $ring_scan_out]

# With scan_en held at 0 the scan inputs reach only deselected SI pins and no
# one samples the scan outputs, yet the lane chains run about 330 um up the
# spine, which no func-mode budget covers. Drop their setup check in func mode
# only, and keep hold. Shift mode times them in full.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to   [get_ports {scan_out[*]}]
}

# =============================================================================
# Asynchronous resets
# =============================================================================

# rst_n is asynchronous and only feeds the first stage of its synchronizer at
# the foot. Bound the wire to that flop to one core period and drop its hold
# check, which means nothing for an asynchronous edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise, bounded to one ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# =============================================================================
# Lane identity
# =============================================================================

# The netlist ties lane_id of lane k to k. The tie cells start no timed path,
# yet the lane view checks lane_id against clk, so the constants are stated
# on the lane pins themselves.
set lane_id_low  {}
set lane_id_high {}
for {set lane 0} {$lane < 8} {incr lane} {
    for {set bit 0} {$bit < 3} {incr bit} {
        if {($lane >> $bit) & 1} {
            lappend lane_id_high "u_lane_$lane/lane_id\[$bit\]"
        } else {
            lappend lane_id_low "u_lane_$lane/lane_id\[$bit\]"
        }
    }
}

# Lane identity bits tied low
set_case_analysis 0 [get_pins $lane_id_low]

# Lane identity bits tied high
set_case_analysis 1 [get_pins $lane_id_high]

# =============================================================================
# Clock crossings
# =============================================================================

# clk and ring_clk are asynchronous. Every crossing ends on a synchronizer or
# on a status word held stable by a synchronized handshake. Bound each to one
# core period, so that a word settles before its handshake is seen, and drop
# the hold check, which is not meaningful between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The same bound and reason hold from the ring domain back to the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
