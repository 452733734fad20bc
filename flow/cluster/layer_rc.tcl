# -----------------------------------------------------------------------------
# layer_rc.tcl : kit wire values with resistance on M8 and M9
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops power grid
# analysis, so they take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets above the leaves run on M6 and M7, so clock wires are estimated
# as M6 rather than by the platform's much more resistive average.
set_wire_rc -clock -layer M6
