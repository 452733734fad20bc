# -----------------------------------------------------------------------------
# digest_cluster.toml : sign-off configuration of the cluster top
# -----------------------------------------------------------------------------
include = "signoff/digest_cluster.limits.toml"
design  = "design.json"

[files]
synth = "build/digest_cluster/synth/digest_cluster.v"
def   = "build/digest_cluster/final/digest_cluster.def"
gds   = "build/digest_cluster/final/digest_cluster.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["sdc/digest_cluster.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["sdc/digest_cluster.sdc"]
vars = { MODE = "shift" }

# Hardened lane
[[macro]]
name = "digest_lane"
lef  = "build/digest_lane/abstract/digest_lane.lef"
gds  = "build/digest_lane/final/digest_lane.gds"
lib  = { slow = "build/digest_lane/abstract/digest_lane_SS.lib", typical = "build/digest_lane/abstract/digest_lane_TT.lib", fast = "build/digest_lane/abstract/digest_lane_FF.lib" }

# Memories inside the lane
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
