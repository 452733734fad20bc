# -----------------------------------------------------------------------------
# metal_only.tcl : spare-cell change on a routed layout
# -----------------------------------------------------------------------------

read_db $env(ECO_START_DB)
set block [ord::get_db_block]

set_routing_layers -signal $env(ECO_SIGNAL_LAYERS) -clock $env(ECO_CLOCK_LAYERS)
lassign [split $env(ECO_SIGNAL_LAYERS) -] bottom_layer top_layer

# =============================================================================
# Cells before the change
# =============================================================================

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $places]
}

set before [cell_places $block]

# =============================================================================
# Connections
# =============================================================================
# Spares and their tie nets are dont_touch, which also bars new connections,
# so the flag is lifted while a pin is moved and set again after.

set file [open $env(ECO_CHANGE)]
set lines [lsearch -all -inline -not [split [string trim [read $file]] \n] {}]
close $file

global_route -start_incremental

# A gate that the change frees becomes a spare of the nearest group, with
# its inputs on that group's tie-low net and its output open
proc nearest_low {block inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach tie [$block getInsts] {
    if {![string match spare_* [$tie getName]] || ![string match TIELO* [[$tie getMaster] getName]]} continue
    lassign [$tie getLocation] tx ty
    set length [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length [[$tie findITerm L] getNet]]
    }
  }
  return [lindex $best 1]
}

set frees {}
foreach line $lines {
  if {[lindex $line 0] ne "free"} continue
  set inst [$block findInst [lindex $line 1]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend frees [list connect [$inst getName] [[$iterm getMTerm] getName] [[nearest_low $block $inst] getName]]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frees [list open [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
}
set lines [concat [lsearch -all -inline -not -glob $lines free*] $frees]

set touched {}
set created 0
set moved 0
foreach line $lines {
  set kind [lindex $line 0]
  if {$kind eq "open"} {
    lassign $line - name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    $iterm disconnect
    incr moved
    continue
  }
  if {$kind ne "connect"} {
    error "metal_only: unknown line $line"
  }
  lassign $line - name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_only: no instance $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_only: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "metal_only: no net $net_name in the layout"
    }
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  set old [$iterm getNet]
  set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend marks [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  $inst setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
  if {$old ne "NULL"} {
    $old setDoNotTouch [lindex $marks 2]
  }
  incr moved
}

# =============================================================================
# Routing
# =============================================================================
# Only the touched nets lose their wires. The router may still nudge
# neighbouring wires, which a metal-only change allows.

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal_only: $moved pins moved, $created nets created, [dict size $touched] nets to route again"
puts "metal_only: nets [lsort [dict keys $touched]]"

global_route -end_incremental
detailed_route -output_drc $env(ECO_DRC_REPORT) -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# =============================================================================
# Cells after the change
# =============================================================================

set after [cell_places $block]
if {$before ne $after} {
  set changed 0
  foreach old $before new $after {
    if {$old ne $new && $changed < 10} {
      puts "metal_only: before {$old} after {$new}"
      incr changed
    }
  }
  error "metal_only: cells were added, removed, moved or resized"
}
puts "metal_only: [llength $after] cells, none added, removed, moved or resized"

write_db $env(ECO_DB)
