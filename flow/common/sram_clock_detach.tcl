# -----------------------------------------------------------------------------
# sram_clock_detach.tcl : SRAM clock pins taken off before the tree
# -----------------------------------------------------------------------------
# The pins are kept in ::sram_clock_pins for sram_clock_attach.tcl, which
# runs in the same session after the tree is built.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 0 || ![sta::is_clock $pin]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

if {[llength $::sram_clock_pins] == 0} {
  error "sram_clock_detach.tcl: no SRAM clock pin found"
}
puts "sram_clock_detach: [llength $::sram_clock_pins] SRAM clock pins off their nets"
