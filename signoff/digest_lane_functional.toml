# -----------------------------------------------------------------------------
# digest_lane_functional.toml : sign-off configuration of a functional lane ECO
# -----------------------------------------------------------------------------
include = "signoff/digest_lane.limits.toml"
design  = "$eco/digest_lane.json"

# ECO build and the frozen lane it starts from. A run on another build
# folder names both by -D.
[vars]
eco    = "build/eco"
frozen = "build/digest_lane"

[files]
synth = "$eco/synth/digest_lane.v"
def   = "$eco/final/digest_lane.def"
gds   = "$eco/final/digest_lane.gds"

# Frozen layout
[frozen]
start  = "$frozen/final/digest_lane.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO copies changed logic cones into the frozen lane and removes the gates that fed only the old ones, so ports, pin shapes, outline and clock tree stay as signed off"

# Modes
[[mode]]
name = "func"
sdc  = ["$eco/tree/sdc/digest_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["$eco/tree/sdc/digest_lane.sdc"]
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
model = ["$eco/tree/rtl/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["$eco/tree/rtl/sim/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
