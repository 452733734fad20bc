# -----------------------------------------------------------------------------
# fastroute.tcl : lane routing layers and global route margins
# -----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6

# Pin access crowds M2 to M4, so they keep the stock quarter in reserve. M6
# is the only layer that crosses the bucket SRAMs from channel to channel,
# and no cell pin sits on M5 or M6, so these two keep 5%. A quarter there
# too leaves too few tracks over B1 and B2.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.05
