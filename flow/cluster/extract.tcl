# -----------------------------------------------------------------------------
# extract.tcl : parasitics of the routed top, read from its DEF
# -----------------------------------------------------------------------------
# The ECO times the routed top on these, because they are extracted as
# sign-off extracts its layout: the DEF read into stock OpenROAD, each cut
# layer given the kit's via resistance, and the kit's extraction rules.

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances of the kit's RC file, in kilohms there
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL"} {
            error "extract.tcl: the kit's RC file names a via layer $layer that the technology lacks"
        }
        $cut setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    error "extract.tcl: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "extract: $cuts via layers take the kit's resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets written to $::env(EXTRACT_SPEF)"
