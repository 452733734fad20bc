# -----------------------------------------------------------------------------
# input_drivers.tcl : stop on any signal input without a driver
# -----------------------------------------------------------------------------

set block    [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [$net getBTermCount] == 0)} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "input_drivers.tcl: [llength $floating] inputs have no driver: [lrange $floating 0 9]"
}
puts "input_drivers.tcl: every signal input has a driver"
