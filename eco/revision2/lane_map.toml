# -----------------------------------------------------------------------------
# lane_map.toml : revision 2 of the lane on its spare cells
# -----------------------------------------------------------------------------

# Signals that the frozen layout already carries, as functions of its
# registers. The mapping takes the copy of each nearest the spare it feeds.
[signals]
reset        = "q('reset')"
capture      = "~q('reset') & q('u_ring.u_sync_ring_reset.stage2') & q('u_ring.u_sync_request.stage2') & ~q('u_ring.loaded')"
not_level    = "~(q('u_ring.u_sync_addr.stage2[0]') & q('u_ring.u_sync_addr.stage2[1]') & q('u_ring.u_sync_addr.stage2[2]') & ~q('u_ring.u_sync_addr.stage2[3]') & ~q('u_ring.u_sync_addr.stage2[4]') & ~q('u_ring.u_sync_addr.stage2[5]'))"
read         = "q('frame_valid') & q('u_ring.u_sync_core_reset.stage2') & ~q('frame[43]') & ~(q('frame[38]') ^ ~port('lane_id[0]')) & ~(q('frame[39]') ^ port('lane_id[1]') ^ port('lane_id[0]')) & ~(q('frame[40]') ^ port('lane_id[2]') ^ (port('lane_id[1]') & port('lane_id[0]'))) & ~(q('frame[41]') ^ (port('lane_id[2]') & port('lane_id[1]') & port('lane_id[0]')))"
address_zero = "~(q('frame[32]') | q('frame[33]') | q('frame[34]') | q('frame[35]') | q('frame[36]') | q('frame[37]'))"

# =============================================================================
# Buffer-full flag
# =============================================================================

# The spare flop is held in reset as placed, so its reset goes to the tie-high
# net and the synchronous core reset enters by the NOR2 ahead of D.
[[register]]
name  = "buffer_filled"
rtl   = "buffer_filled"
cell  = "DFFASRHQNx1"
group = "top_0"
near  = ["u_ring.holding[31]"]
pins  = { D = "gate:filled_next", RESETN = "tie:high", SETN = "tie:high" }

[[gate]]
name  = "full"
cell  = "NAND2x1"
group = "top_0"
pins  = { A = "gate:buffer_filled", B = "pin:level_seen[7]/QN" }

[[gate]]
name  = "full_low"
cell  = "INVx2"
group = "top_0"
pins  = { A = "gate:full" }

[[gate]]
name  = "filled_next"
cell  = "NOR2x1"
group = "top_0"
pins  = { A = "signal:reset", B = "gate:full_low" }

[[gate]]
name  = "level_bit"
cell  = "NOR2x1"
group = "top_0"
pins  = { A = "signal:not_level", B = "gate:full_low" }

[[gate]]
name  = "holding_next"
cell  = "AO22x1"
group = "top_0"
near  = ["u_ring.holding[31]"]
pins  = { A1 = "gate:level_bit", A2 = "signal:capture", B1 = "pin:u_ring.holding[31]/D", B2 = "tie:high" }

[[end]]
pin  = "u_ring.holding[31]/D"
from = "gate:holding_next"

# =============================================================================
# Identity
# =============================================================================

# Bits 8 and 9 of an IDENT response are inverted
[[gate]]
name  = "ident_low"
cell  = "NAND2x1"
group = "ring_0"
pins  = { A = "signal:read", B = "signal:address_zero" }

[[gate]]
name  = "ident"
cell  = "INVx2"
group = "ring_0"
pins  = { A = "gate:ident_low" }

[[gate]]
name  = "frame_bit_8"
cell  = "XOR2x1"
group = "ring_0"
near  = ["u_ring.frame_out[8]"]
pins  = { A = "pin:u_ring.frame_out[8]/D", B = "gate:ident" }

[[gate]]
name  = "frame_bit_9"
cell  = "XOR2x1"
group = "ring_0"
near  = ["u_ring.frame_out[9]"]
pins  = { A = "pin:u_ring.frame_out[9]/D", B = "gate:ident" }

[[end]]
pin  = "u_ring.frame_out[8]/D"
from = "gate:frame_bit_8"

[[end]]
pin  = "u_ring.frame_out[9]/D"
from = "gate:frame_bit_9"
