# -----------------------------------------------------------------------------
# clock_gate_size.tcl : clock gates swapped to a stronger size
# -----------------------------------------------------------------------------
# Synthesis leaves every gate at ICGx1, and the tree builder hangs its whole
# first level on the gate's output, where a x1 gate gives slow edges. Each
# gate takes CLOCK_GATE_CELL before the tree.

set master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$master eq "NULL"} {
  error "clock_gate_size.tcl: no cell $::env(CLOCK_GATE_CELL)"
}

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    $inst swapMaster $master
    incr count
  }
}
puts "clock_gate_size: $count clock gates now $::env(CLOCK_GATE_CELL)"
