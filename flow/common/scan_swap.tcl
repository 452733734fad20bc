# -----------------------------------------------------------------------------
# scan_swap.tcl : every flop replaced by its scan twin
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap.tcl: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# =============================================================================
# Swap
# =============================================================================
# The kit's SDFHx* have only QN, like the DFFHQNx* that synthesis maps to, so
# data keeps its polarity and only the chains invert. An instance keeps its
# name, so that equivalence and the register checks still pair it with its
# register in the RTL.

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${drive}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# =============================================================================
# Check
# =============================================================================

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan_swap.tcl: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
puts "scan_swap: $swapped flops swapped for scan flops"
