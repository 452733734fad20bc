# -----------------------------------------------------------------------------
# digest_lane_eco.toml : sign-off configuration of the revision 2 lane
# -----------------------------------------------------------------------------
include = "signoff/digest_lane.limits.toml"
design  = "$rev2/digest_lane.json"

# Revision 2 build and the frozen lane it starts from
[vars]
rev2   = "build/rev2"
frozen = "build/digest_lane"

[files]
synth = "$rev2/synth/digest_lane/digest_lane.v"
def   = "$rev2/digest_lane/final/digest_lane.def"
gds   = "$rev2/digest_lane/final/digest_lane.gds"

# Frozen layout
[frozen]
start  = "$frozen/final/digest_lane.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision 2 is a metal-only change of the release layout, which connects spare cells and routes only the touched nets again"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# Modes
[[mode]]
name = "func"
sdc  = ["$rev2/tree/sdc/digest_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["$rev2/tree/sdc/digest_lane.sdc"]
vars = { MODE = "shift" }

# Port budgets, derived in the lane's constraints
[[timing.port]]
name       = "ring_*"
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Crossings
[[crossing]]
scheme = "static"
from   = ["lane_id"]
reason = "tied to the lane number at the top and constant while the lane runs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge", "u_ring.fetch_addr", "u_ring.holding"]
reason = "four-phase request and acknowledge between the ring and core halves of the station, each bit through two flops; the address is set a ring cycle before the request rises and the holding register a core cycle before the acknowledge rises, and both stay unchanged until the handshake ends"

[[crossing]]
scheme = "reset"
from   = ["reset", "ring_reset"]
reason = "each domain's reset, taken through a flop of its own domain at the lane pin, enters the other domain of the ring station through a two-flop synchronizer"

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["$rev2/tree/rtl/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["$rev2/tree/rtl/sim/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
