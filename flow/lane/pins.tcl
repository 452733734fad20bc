# -----------------------------------------------------------------------------
# pins.tcl : every lane pin on the west (spine) edge
# -----------------------------------------------------------------------------
# The top mirrors its west lanes, so one west edge faces the spine in both.

set_io_pin_constraint -region left:* -pin_names [get_ports *]
