# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------

set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
set sdc_file $env(SYNTH_SDC)
file mkdir $out_dir

# =============================================================================
# Libraries
# =============================================================================

set_thread_count $env(SYNTH_THREADS)

# The first library sets the units, so the cells come first and the macros'
# views, which are in ns and pF, come last.
read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SYNTH_CELL_LIBS)
if {$env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty $env(SYNTH_MACRO_LIBS)
}

# =============================================================================
# Design
# =============================================================================

set rtl_options {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$rtl_options $env(SYNTH_FILES)

# Registers keep their RTL names and stored values, so that the register
# checks of sign-off and the equivalence proof pair them one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set ::MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aims 5% beyond the late derate of layout, because its wire
# estimate runs ahead of the placed lane.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay  1.10

# Keep instantiated clock gates, even one whose enable turns out constant
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# =============================================================================
# Synthesis
# =============================================================================

synthesize -effort high -stages $out_dir/stages

report_results               > $out_dir/results.txt
report_cell_usage -flat      > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories              > $out_dir/memories.txt

write_netlist $out_dir/$top.v
