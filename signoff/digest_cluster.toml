# -----------------------------------------------------------------------------
# digest_cluster.toml : sign-off configuration of the cluster top
# -----------------------------------------------------------------------------
include = "signoff/digest_cluster.limits.toml"
design  = "design.json"

# Views, layout and sign-off report of the hardened lane. A run may take a
# fixed copy of them by -D, so that a lane rebuilt meanwhile cannot mix in.
[vars]
lane_views  = "build/digest_lane/abstract"
lane_gds    = "build/digest_lane/final/digest_lane.gds"
lane_report = "build/signoff/digest_lane/report.json"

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
name   = "digest_lane"
lef    = "$lane_views/digest_lane.lef"
gds    = "$lane_gds"
report = "$lane_report"
lib    = { slow = "$lane_views/digest_lane_SS.lib", typical = "$lane_views/digest_lane_TT.lib", fast = "$lane_views/digest_lane_FF.lib" }

# Memories inside the lane
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain at the foot"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.reset_n", "u_ring_reset.reset_n"]
reason = "each domain's synchronized reset at the foot enters the other domain of the top's ring station through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_top.request", "u_ring_top.acknowledge", "u_ring_top.fetch_addr", "u_ring_top.holding"]
reason = "four-phase request and acknowledge between the ring and core halves of station 0, each bit through two flops; the address is set a ring cycle before the request rises and the holding register a core cycle before the acknowledge rises, and both stay unchanged until the handshake ends"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane_*.scan_in"]
reason = "in func mode scan_en is held at 0, so a lane's scan_in reaches only the deselected scan input of its first chain flop, which the lane's timing view does not show; shift mode times these pins as synchronous"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Supply bumps
# Written by flow/cluster/bumps.py from the cluster DEF. One array on a
# 50 um pitch, 11 by 8 sites centred on the outline, is shared out
# between the rails as a checkerboard with VDD on the south-west site.
# Each bump stands on the crossing of its rail's M9 and M8 straps nearest
# to its site, and lands on its 1.6 um M9 strap over about 12 um, given as
# three points 6 um apart.
[power]
sources.VDD = [
  ["M9",   36.252,   30.4], ["M9",   36.252,   36.4], ["M9",   36.252,   42.4],
  ["M9",  136.252,   30.4], ["M9",  136.252,   36.4], ["M9",  136.252,   42.4],
  ["M9",  236.252,   30.4], ["M9",  236.252,   36.4], ["M9",  236.252,   42.4],
  ["M9",  336.252,   30.4], ["M9",  336.252,   36.4], ["M9",  336.252,   42.4],
  ["M9",  436.252,   30.4], ["M9",  436.252,   36.4], ["M9",  436.252,   42.4],
  ["M9",  536.252,   30.4], ["M9",  536.252,   36.4], ["M9",  536.252,   42.4],
  ["M9",   86.252,   80.4], ["M9",   86.252,   86.4], ["M9",   86.252,   92.4],
  ["M9",  186.252,   80.4], ["M9",  186.252,   86.4], ["M9",  186.252,   92.4],
  ["M9",  286.252,   80.4], ["M9",  286.252,   86.4], ["M9",  286.252,   92.4],
  ["M9",  386.252,   80.4], ["M9",  386.252,   86.4], ["M9",  386.252,   92.4],
  ["M9",  486.252,   80.4], ["M9",  486.252,   86.4], ["M9",  486.252,   92.4],
  ["M9",   36.252,  130.4], ["M9",   36.252,  136.4], ["M9",   36.252,  142.4],
  ["M9",  136.252,  130.4], ["M9",  136.252,  136.4], ["M9",  136.252,  142.4],
  ["M9",  236.252,  130.4], ["M9",  236.252,  136.4], ["M9",  236.252,  142.4],
  ["M9",  336.252,  130.4], ["M9",  336.252,  136.4], ["M9",  336.252,  142.4],
  ["M9",  436.252,  130.4], ["M9",  436.252,  136.4], ["M9",  436.252,  142.4],
  ["M9",  536.252,  130.4], ["M9",  536.252,  136.4], ["M9",  536.252,  142.4],
  ["M9",   86.252,  180.4], ["M9",   86.252,  186.4], ["M9",   86.252,  192.4],
  ["M9",  186.252,  180.4], ["M9",  186.252,  186.4], ["M9",  186.252,  192.4],
  ["M9",  286.252,  180.4], ["M9",  286.252,  186.4], ["M9",  286.252,  192.4],
  ["M9",  386.252,  180.4], ["M9",  386.252,  186.4], ["M9",  386.252,  192.4],
  ["M9",  486.252,  180.4], ["M9",  486.252,  186.4], ["M9",  486.252,  192.4],
  ["M9",   36.252,  230.4], ["M9",   36.252,  236.4], ["M9",   36.252,  242.4],
  ["M9",  136.252,  230.4], ["M9",  136.252,  236.4], ["M9",  136.252,  242.4],
  ["M9",  236.252,  230.4], ["M9",  236.252,  236.4], ["M9",  236.252,  242.4],
  ["M9",  336.252,  230.4], ["M9",  336.252,  236.4], ["M9",  336.252,  242.4],
  ["M9",  436.252,  230.4], ["M9",  436.252,  236.4], ["M9",  436.252,  242.4],
  ["M9",  536.252,  230.4], ["M9",  536.252,  236.4], ["M9",  536.252,  242.4],
  ["M9",   86.252,  280.4], ["M9",   86.252,  286.4], ["M9",   86.252,  292.4],
  ["M9",  186.252,  280.4], ["M9",  186.252,  286.4], ["M9",  186.252,  292.4],
  ["M9",  286.252,  280.4], ["M9",  286.252,  286.4], ["M9",  286.252,  292.4],
  ["M9",  386.252,  280.4], ["M9",  386.252,  286.4], ["M9",  386.252,  292.4],
  ["M9",  486.252,  280.4], ["M9",  486.252,  286.4], ["M9",  486.252,  292.4],
  ["M9",   36.252,  330.4], ["M9",   36.252,  336.4], ["M9",   36.252,  342.4],
  ["M9",  136.252,  330.4], ["M9",  136.252,  336.4], ["M9",  136.252,  342.4],
  ["M9",  236.252,  330.4], ["M9",  236.252,  336.4], ["M9",  236.252,  342.4],
  ["M9",  336.252,  330.4], ["M9",  336.252,  336.4], ["M9",  336.252,  342.4],
  ["M9",  436.252,  330.4], ["M9",  436.252,  336.4], ["M9",  436.252,  342.4],
  ["M9",  536.252,  330.4], ["M9",  536.252,  336.4], ["M9",  536.252,  342.4],
  ["M9",   86.252,  380.4], ["M9",   86.252,  386.4], ["M9",   86.252,  392.4],
  ["M9",  186.252,  380.4], ["M9",  186.252,  386.4], ["M9",  186.252,  392.4],
  ["M9",  286.252,  380.4], ["M9",  286.252,  386.4], ["M9",  286.252,  392.4],
  ["M9",  386.252,  380.4], ["M9",  386.252,  386.4], ["M9",  386.252,  392.4],
  ["M9",  486.252,  380.4], ["M9",  486.252,  386.4], ["M9",  486.252,  392.4],
]
sources.VSS = [
  ["M9",   95.552,   27.2], ["M9",   95.552,   33.2], ["M9",   95.552,   39.2],
  ["M9",  195.552,   27.2], ["M9",  195.552,   33.2], ["M9",  195.552,   39.2],
  ["M9",  295.552,   27.2], ["M9",  295.552,   33.2], ["M9",  295.552,   39.2],
  ["M9",  395.552,   27.2], ["M9",  395.552,   33.2], ["M9",  395.552,   39.2],
  ["M9",  495.552,   27.2], ["M9",  495.552,   33.2], ["M9",  495.552,   39.2],
  ["M9",   45.552,   77.2], ["M9",   45.552,   83.2], ["M9",   45.552,   89.2],
  ["M9",  145.552,   77.2], ["M9",  145.552,   83.2], ["M9",  145.552,   89.2],
  ["M9",  245.552,   77.2], ["M9",  245.552,   83.2], ["M9",  245.552,   89.2],
  ["M9",  345.552,   77.2], ["M9",  345.552,   83.2], ["M9",  345.552,   89.2],
  ["M9",  445.552,   77.2], ["M9",  445.552,   83.2], ["M9",  445.552,   89.2],
  ["M9",  545.552,   77.2], ["M9",  545.552,   83.2], ["M9",  545.552,   89.2],
  ["M9",   95.552,  127.2], ["M9",   95.552,  133.2], ["M9",   95.552,  139.2],
  ["M9",  195.552,  127.2], ["M9",  195.552,  133.2], ["M9",  195.552,  139.2],
  ["M9",  295.552,  127.2], ["M9",  295.552,  133.2], ["M9",  295.552,  139.2],
  ["M9",  395.552,  127.2], ["M9",  395.552,  133.2], ["M9",  395.552,  139.2],
  ["M9",  495.552,  127.2], ["M9",  495.552,  133.2], ["M9",  495.552,  139.2],
  ["M9",   45.552,  177.2], ["M9",   45.552,  183.2], ["M9",   45.552,  189.2],
  ["M9",  145.552,  177.2], ["M9",  145.552,  183.2], ["M9",  145.552,  189.2],
  ["M9",  245.552,  177.2], ["M9",  245.552,  183.2], ["M9",  245.552,  189.2],
  ["M9",  345.552,  177.2], ["M9",  345.552,  183.2], ["M9",  345.552,  189.2],
  ["M9",  445.552,  177.2], ["M9",  445.552,  183.2], ["M9",  445.552,  189.2],
  ["M9",  545.552,  177.2], ["M9",  545.552,  183.2], ["M9",  545.552,  189.2],
  ["M9",   95.552,  227.2], ["M9",   95.552,  233.2], ["M9",   95.552,  239.2],
  ["M9",  195.552,  227.2], ["M9",  195.552,  233.2], ["M9",  195.552,  239.2],
  ["M9",  295.552,  227.2], ["M9",  295.552,  233.2], ["M9",  295.552,  239.2],
  ["M9",  395.552,  227.2], ["M9",  395.552,  233.2], ["M9",  395.552,  239.2],
  ["M9",  495.552,  227.2], ["M9",  495.552,  233.2], ["M9",  495.552,  239.2],
  ["M9",   45.552,  277.2], ["M9",   45.552,  283.2], ["M9",   45.552,  289.2],
  ["M9",  145.552,  277.2], ["M9",  145.552,  283.2], ["M9",  145.552,  289.2],
  ["M9",  245.552,  277.2], ["M9",  245.552,  283.2], ["M9",  245.552,  289.2],
  ["M9",  345.552,  277.2], ["M9",  345.552,  283.2], ["M9",  345.552,  289.2],
  ["M9",  445.552,  277.2], ["M9",  445.552,  283.2], ["M9",  445.552,  289.2],
  ["M9",  545.552,  277.2], ["M9",  545.552,  283.2], ["M9",  545.552,  289.2],
  ["M9",   95.552,  327.2], ["M9",   95.552,  333.2], ["M9",   95.552,  339.2],
  ["M9",  195.552,  327.2], ["M9",  195.552,  333.2], ["M9",  195.552,  339.2],
  ["M9",  295.552,  327.2], ["M9",  295.552,  333.2], ["M9",  295.552,  339.2],
  ["M9",  395.552,  327.2], ["M9",  395.552,  333.2], ["M9",  395.552,  339.2],
  ["M9",  495.552,  327.2], ["M9",  495.552,  333.2], ["M9",  495.552,  339.2],
  ["M9",   45.552,  377.2], ["M9",   45.552,  383.2], ["M9",   45.552,  389.2],
  ["M9",  145.552,  377.2], ["M9",  145.552,  383.2], ["M9",  145.552,  389.2],
  ["M9",  245.552,  377.2], ["M9",  245.552,  383.2], ["M9",  245.552,  389.2],
  ["M9",  345.552,  377.2], ["M9",  345.552,  383.2], ["M9",  345.552,  389.2],
  ["M9",  445.552,  377.2], ["M9",  445.552,  383.2], ["M9",  445.552,  389.2],
  ["M9",  545.552,  377.2], ["M9",  545.552,  383.2], ["M9",  545.552,  389.2],
]
