# -----------------------------------------------------------------------------
# layer_rc.tcl : kit wire values with clock wires on M5
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, nearly three times what the
# tree's M4 to M6 wires have, which would make the tree deep and late.
set_wire_rc -clock -layer M5
