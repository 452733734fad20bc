# -----------------------------------------------------------------------------
# cluster_map.toml : revision 2 of the top on its spare cells
# -----------------------------------------------------------------------------

# Signals that the frozen layout already carries, as functions of its
# registers
[signals]
read          = "q('ring_foot_valid') & q('u_ring_top.u_sync_core_reset.stage2') & ~q('ring_foot_data[43]') & ~(q('ring_foot_data[38]') | q('ring_foot_data[39]') | q('ring_foot_data[40]') | q('ring_foot_data[41]'))"
upper_zero    = "~(q('ring_foot_data[33]') | q('ring_foot_data[34]') | q('ring_foot_data[35]') | q('ring_foot_data[36]') | q('ring_foot_data[37]'))"
address_bit_0 = "q('ring_foot_data[32]')"

# =============================================================================
# Identity
# =============================================================================

# Bits 0 and 1 of an IDENT response of station 0 are inverted
[[gate]]
name  = "ident_low"
cell  = "NAND2x1"
group = "foot_1"
pins  = { A = "signal:read", B = "signal:upper_zero" }

[[gate]]
name  = "ident"
cell  = "NOR2x1"
group = "foot_1"
pins  = { A = "gate:ident_low", B = "signal:address_bit_0" }

[[gate]]
name  = "frame_bit_0"
cell  = "XOR2x1"
group = "foot_1"
near  = ["u_ring_top.frame_out[0]"]
pins  = { A = "pin:u_ring_top.frame_out[0]/D", B = "gate:ident" }

[[gate]]
name  = "frame_bit_1"
cell  = "XOR2x1"
group = "foot_1"
near  = ["u_ring_top.frame_out[1]"]
pins  = { A = "pin:u_ring_top.frame_out[1]/D", B = "gate:ident" }

[[end]]
pin  = "u_ring_top.frame_out[0]/D"
from = "gate:frame_bit_0"

[[end]]
pin  = "u_ring_top.frame_out[1]/D"
from = "gate:frame_bit_1"
