# -----------------------------------------------------------------------------
# digest_cluster_eco.toml : sign-off configuration of the revision 2 cluster
# -----------------------------------------------------------------------------
include = "signoff/digest_cluster.limits.toml"
design  = "$rev2/digest_cluster.json"

# Revision 2 build, the frozen cluster it starts from, and the revision 2
# lane's views, layout and sign-off report
[vars]
rev2        = "build/rev2"
frozen      = "build/digest_cluster"
lane_views  = "build/rev2/digest_lane/abstract"
lane_gds    = "build/rev2/digest_lane/final/digest_lane.gds"
lane_report = "build/rev2/signoff/digest_lane/report.json"

[files]
synth = "$rev2/synth/digest_cluster/digest_cluster.v"
def   = "$rev2/digest_cluster/final/digest_cluster.def"
gds   = "$rev2/digest_cluster/final/digest_cluster.gds"

# Frozen layout
[frozen]
start  = "$frozen/final/digest_cluster.def"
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
sdc  = ["$rev2/tree/sdc/digest_cluster.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["$rev2/tree/sdc/digest_cluster.sdc"]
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
model = ["$rev2/tree/rtl/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["$rev2/tree/rtl/sim/fakeregfile_128x64.sv"]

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
# Written by flow/cluster/bumps.py from the cluster DEF. Each rail has a
# bump array on a 50 um pitch, each bump where an M9 strap of its rail
# crosses an M8 strap of the same rail, VDD from about 10 um and VSS from
# about 35 um in both ways, so that the two arrays interleave. A bump lands
# on its 1.6 um strap over about 12 um, given as three points 6 um apart.
[power]
sources.VDD = [
  ["M9",   11.252,    5.4], ["M9",   11.252,   11.4], ["M9",   11.252,   17.4],
  ["M9",   61.252,    5.4], ["M9",   61.252,   11.4], ["M9",   61.252,   17.4],
  ["M9",  111.252,    5.4], ["M9",  111.252,   11.4], ["M9",  111.252,   17.4],
  ["M9",  161.252,    5.4], ["M9",  161.252,   11.4], ["M9",  161.252,   17.4],
  ["M9",  211.252,    5.4], ["M9",  211.252,   11.4], ["M9",  211.252,   17.4],
  ["M9",  261.252,    5.4], ["M9",  261.252,   11.4], ["M9",  261.252,   17.4],
  ["M9",  311.252,    5.4], ["M9",  311.252,   11.4], ["M9",  311.252,   17.4],
  ["M9",  361.252,    5.4], ["M9",  361.252,   11.4], ["M9",  361.252,   17.4],
  ["M9",  411.252,    5.4], ["M9",  411.252,   11.4], ["M9",  411.252,   17.4],
  ["M9",  461.252,    5.4], ["M9",  461.252,   11.4], ["M9",  461.252,   17.4],
  ["M9",  511.252,    5.4], ["M9",  511.252,   11.4], ["M9",  511.252,   17.4],
  ["M9",  561.252,    5.4], ["M9",  561.252,   11.4], ["M9",  561.252,   17.4],
  ["M9",   11.252,   55.4], ["M9",   11.252,   61.4], ["M9",   11.252,   67.4],
  ["M9",   61.252,   55.4], ["M9",   61.252,   61.4], ["M9",   61.252,   67.4],
  ["M9",  111.252,   55.4], ["M9",  111.252,   61.4], ["M9",  111.252,   67.4],
  ["M9",  161.252,   55.4], ["M9",  161.252,   61.4], ["M9",  161.252,   67.4],
  ["M9",  211.252,   55.4], ["M9",  211.252,   61.4], ["M9",  211.252,   67.4],
  ["M9",  261.252,   55.4], ["M9",  261.252,   61.4], ["M9",  261.252,   67.4],
  ["M9",  311.252,   55.4], ["M9",  311.252,   61.4], ["M9",  311.252,   67.4],
  ["M9",  361.252,   55.4], ["M9",  361.252,   61.4], ["M9",  361.252,   67.4],
  ["M9",  411.252,   55.4], ["M9",  411.252,   61.4], ["M9",  411.252,   67.4],
  ["M9",  461.252,   55.4], ["M9",  461.252,   61.4], ["M9",  461.252,   67.4],
  ["M9",  511.252,   55.4], ["M9",  511.252,   61.4], ["M9",  511.252,   67.4],
  ["M9",  561.252,   55.4], ["M9",  561.252,   61.4], ["M9",  561.252,   67.4],
  ["M9",   11.252,  105.4], ["M9",   11.252,  111.4], ["M9",   11.252,  117.4],
  ["M9",   61.252,  105.4], ["M9",   61.252,  111.4], ["M9",   61.252,  117.4],
  ["M9",  111.252,  105.4], ["M9",  111.252,  111.4], ["M9",  111.252,  117.4],
  ["M9",  161.252,  105.4], ["M9",  161.252,  111.4], ["M9",  161.252,  117.4],
  ["M9",  211.252,  105.4], ["M9",  211.252,  111.4], ["M9",  211.252,  117.4],
  ["M9",  261.252,  105.4], ["M9",  261.252,  111.4], ["M9",  261.252,  117.4],
  ["M9",  311.252,  105.4], ["M9",  311.252,  111.4], ["M9",  311.252,  117.4],
  ["M9",  361.252,  105.4], ["M9",  361.252,  111.4], ["M9",  361.252,  117.4],
  ["M9",  411.252,  105.4], ["M9",  411.252,  111.4], ["M9",  411.252,  117.4],
  ["M9",  461.252,  105.4], ["M9",  461.252,  111.4], ["M9",  461.252,  117.4],
  ["M9",  511.252,  105.4], ["M9",  511.252,  111.4], ["M9",  511.252,  117.4],
  ["M9",  561.252,  105.4], ["M9",  561.252,  111.4], ["M9",  561.252,  117.4],
  ["M9",   11.252,  155.4], ["M9",   11.252,  161.4], ["M9",   11.252,  167.4],
  ["M9",   61.252,  155.4], ["M9",   61.252,  161.4], ["M9",   61.252,  167.4],
  ["M9",  111.252,  155.4], ["M9",  111.252,  161.4], ["M9",  111.252,  167.4],
  ["M9",  161.252,  155.4], ["M9",  161.252,  161.4], ["M9",  161.252,  167.4],
  ["M9",  211.252,  155.4], ["M9",  211.252,  161.4], ["M9",  211.252,  167.4],
  ["M9",  261.252,  155.4], ["M9",  261.252,  161.4], ["M9",  261.252,  167.4],
  ["M9",  311.252,  155.4], ["M9",  311.252,  161.4], ["M9",  311.252,  167.4],
  ["M9",  361.252,  155.4], ["M9",  361.252,  161.4], ["M9",  361.252,  167.4],
  ["M9",  411.252,  155.4], ["M9",  411.252,  161.4], ["M9",  411.252,  167.4],
  ["M9",  461.252,  155.4], ["M9",  461.252,  161.4], ["M9",  461.252,  167.4],
  ["M9",  511.252,  155.4], ["M9",  511.252,  161.4], ["M9",  511.252,  167.4],
  ["M9",  561.252,  155.4], ["M9",  561.252,  161.4], ["M9",  561.252,  167.4],
  ["M9",   11.252,  205.4], ["M9",   11.252,  211.4], ["M9",   11.252,  217.4],
  ["M9",   61.252,  205.4], ["M9",   61.252,  211.4], ["M9",   61.252,  217.4],
  ["M9",  111.252,  205.4], ["M9",  111.252,  211.4], ["M9",  111.252,  217.4],
  ["M9",  161.252,  205.4], ["M9",  161.252,  211.4], ["M9",  161.252,  217.4],
  ["M9",  211.252,  205.4], ["M9",  211.252,  211.4], ["M9",  211.252,  217.4],
  ["M9",  261.252,  205.4], ["M9",  261.252,  211.4], ["M9",  261.252,  217.4],
  ["M9",  311.252,  205.4], ["M9",  311.252,  211.4], ["M9",  311.252,  217.4],
  ["M9",  361.252,  205.4], ["M9",  361.252,  211.4], ["M9",  361.252,  217.4],
  ["M9",  411.252,  205.4], ["M9",  411.252,  211.4], ["M9",  411.252,  217.4],
  ["M9",  461.252,  205.4], ["M9",  461.252,  211.4], ["M9",  461.252,  217.4],
  ["M9",  511.252,  205.4], ["M9",  511.252,  211.4], ["M9",  511.252,  217.4],
  ["M9",  561.252,  205.4], ["M9",  561.252,  211.4], ["M9",  561.252,  217.4],
  ["M9",   11.252,  255.4], ["M9",   11.252,  261.4], ["M9",   11.252,  267.4],
  ["M9",   61.252,  255.4], ["M9",   61.252,  261.4], ["M9",   61.252,  267.4],
  ["M9",  111.252,  255.4], ["M9",  111.252,  261.4], ["M9",  111.252,  267.4],
  ["M9",  161.252,  255.4], ["M9",  161.252,  261.4], ["M9",  161.252,  267.4],
  ["M9",  211.252,  255.4], ["M9",  211.252,  261.4], ["M9",  211.252,  267.4],
  ["M9",  261.252,  255.4], ["M9",  261.252,  261.4], ["M9",  261.252,  267.4],
  ["M9",  311.252,  255.4], ["M9",  311.252,  261.4], ["M9",  311.252,  267.4],
  ["M9",  361.252,  255.4], ["M9",  361.252,  261.4], ["M9",  361.252,  267.4],
  ["M9",  411.252,  255.4], ["M9",  411.252,  261.4], ["M9",  411.252,  267.4],
  ["M9",  461.252,  255.4], ["M9",  461.252,  261.4], ["M9",  461.252,  267.4],
  ["M9",  511.252,  255.4], ["M9",  511.252,  261.4], ["M9",  511.252,  267.4],
  ["M9",  561.252,  255.4], ["M9",  561.252,  261.4], ["M9",  561.252,  267.4],
  ["M9",   11.252,  305.4], ["M9",   11.252,  311.4], ["M9",   11.252,  317.4],
  ["M9",   61.252,  305.4], ["M9",   61.252,  311.4], ["M9",   61.252,  317.4],
  ["M9",  111.252,  305.4], ["M9",  111.252,  311.4], ["M9",  111.252,  317.4],
  ["M9",  161.252,  305.4], ["M9",  161.252,  311.4], ["M9",  161.252,  317.4],
  ["M9",  211.252,  305.4], ["M9",  211.252,  311.4], ["M9",  211.252,  317.4],
  ["M9",  261.252,  305.4], ["M9",  261.252,  311.4], ["M9",  261.252,  317.4],
  ["M9",  311.252,  305.4], ["M9",  311.252,  311.4], ["M9",  311.252,  317.4],
  ["M9",  361.252,  305.4], ["M9",  361.252,  311.4], ["M9",  361.252,  317.4],
  ["M9",  411.252,  305.4], ["M9",  411.252,  311.4], ["M9",  411.252,  317.4],
  ["M9",  461.252,  305.4], ["M9",  461.252,  311.4], ["M9",  461.252,  317.4],
  ["M9",  511.252,  305.4], ["M9",  511.252,  311.4], ["M9",  511.252,  317.4],
  ["M9",  561.252,  305.4], ["M9",  561.252,  311.4], ["M9",  561.252,  317.4],
  ["M9",   11.252,  355.4], ["M9",   11.252,  361.4], ["M9",   11.252,  367.4],
  ["M9",   61.252,  355.4], ["M9",   61.252,  361.4], ["M9",   61.252,  367.4],
  ["M9",  111.252,  355.4], ["M9",  111.252,  361.4], ["M9",  111.252,  367.4],
  ["M9",  161.252,  355.4], ["M9",  161.252,  361.4], ["M9",  161.252,  367.4],
  ["M9",  211.252,  355.4], ["M9",  211.252,  361.4], ["M9",  211.252,  367.4],
  ["M9",  261.252,  355.4], ["M9",  261.252,  361.4], ["M9",  261.252,  367.4],
  ["M9",  311.252,  355.4], ["M9",  311.252,  361.4], ["M9",  311.252,  367.4],
  ["M9",  361.252,  355.4], ["M9",  361.252,  361.4], ["M9",  361.252,  367.4],
  ["M9",  411.252,  355.4], ["M9",  411.252,  361.4], ["M9",  411.252,  367.4],
  ["M9",  461.252,  355.4], ["M9",  461.252,  361.4], ["M9",  461.252,  367.4],
  ["M9",  511.252,  355.4], ["M9",  511.252,  361.4], ["M9",  511.252,  367.4],
  ["M9",  561.252,  355.4], ["M9",  561.252,  361.4], ["M9",  561.252,  367.4],
  ["M9",   11.252,  405.4], ["M9",   11.252,  411.4], ["M9",   11.252,  417.4],
  ["M9",   61.252,  405.4], ["M9",   61.252,  411.4], ["M9",   61.252,  417.4],
  ["M9",  111.252,  405.4], ["M9",  111.252,  411.4], ["M9",  111.252,  417.4],
  ["M9",  161.252,  405.4], ["M9",  161.252,  411.4], ["M9",  161.252,  417.4],
  ["M9",  211.252,  405.4], ["M9",  211.252,  411.4], ["M9",  211.252,  417.4],
  ["M9",  261.252,  405.4], ["M9",  261.252,  411.4], ["M9",  261.252,  417.4],
  ["M9",  311.252,  405.4], ["M9",  311.252,  411.4], ["M9",  311.252,  417.4],
  ["M9",  361.252,  405.4], ["M9",  361.252,  411.4], ["M9",  361.252,  417.4],
  ["M9",  411.252,  405.4], ["M9",  411.252,  411.4], ["M9",  411.252,  417.4],
  ["M9",  461.252,  405.4], ["M9",  461.252,  411.4], ["M9",  461.252,  417.4],
  ["M9",  511.252,  405.4], ["M9",  511.252,  411.4], ["M9",  511.252,  417.4],
  ["M9",  561.252,  405.4], ["M9",  561.252,  411.4], ["M9",  561.252,  417.4],
]
sources.VSS = [
  ["M9",   33.052,   27.2], ["M9",   33.052,   33.2], ["M9",   33.052,   39.2],
  ["M9",   83.052,   27.2], ["M9",   83.052,   33.2], ["M9",   83.052,   39.2],
  ["M9",  133.052,   27.2], ["M9",  133.052,   33.2], ["M9",  133.052,   39.2],
  ["M9",  183.052,   27.2], ["M9",  183.052,   33.2], ["M9",  183.052,   39.2],
  ["M9",  233.052,   27.2], ["M9",  233.052,   33.2], ["M9",  233.052,   39.2],
  ["M9",  283.052,   27.2], ["M9",  283.052,   33.2], ["M9",  283.052,   39.2],
  ["M9",  333.052,   27.2], ["M9",  333.052,   33.2], ["M9",  333.052,   39.2],
  ["M9",  383.052,   27.2], ["M9",  383.052,   33.2], ["M9",  383.052,   39.2],
  ["M9",  433.052,   27.2], ["M9",  433.052,   33.2], ["M9",  433.052,   39.2],
  ["M9",  483.052,   27.2], ["M9",  483.052,   33.2], ["M9",  483.052,   39.2],
  ["M9",  533.052,   27.2], ["M9",  533.052,   33.2], ["M9",  533.052,   39.2],
  ["M9",   33.052,   77.2], ["M9",   33.052,   83.2], ["M9",   33.052,   89.2],
  ["M9",   83.052,   77.2], ["M9",   83.052,   83.2], ["M9",   83.052,   89.2],
  ["M9",  133.052,   77.2], ["M9",  133.052,   83.2], ["M9",  133.052,   89.2],
  ["M9",  183.052,   77.2], ["M9",  183.052,   83.2], ["M9",  183.052,   89.2],
  ["M9",  233.052,   77.2], ["M9",  233.052,   83.2], ["M9",  233.052,   89.2],
  ["M9",  283.052,   77.2], ["M9",  283.052,   83.2], ["M9",  283.052,   89.2],
  ["M9",  333.052,   77.2], ["M9",  333.052,   83.2], ["M9",  333.052,   89.2],
  ["M9",  383.052,   77.2], ["M9",  383.052,   83.2], ["M9",  383.052,   89.2],
  ["M9",  433.052,   77.2], ["M9",  433.052,   83.2], ["M9",  433.052,   89.2],
  ["M9",  483.052,   77.2], ["M9",  483.052,   83.2], ["M9",  483.052,   89.2],
  ["M9",  533.052,   77.2], ["M9",  533.052,   83.2], ["M9",  533.052,   89.2],
  ["M9",   33.052,  127.2], ["M9",   33.052,  133.2], ["M9",   33.052,  139.2],
  ["M9",   83.052,  127.2], ["M9",   83.052,  133.2], ["M9",   83.052,  139.2],
  ["M9",  133.052,  127.2], ["M9",  133.052,  133.2], ["M9",  133.052,  139.2],
  ["M9",  183.052,  127.2], ["M9",  183.052,  133.2], ["M9",  183.052,  139.2],
  ["M9",  233.052,  127.2], ["M9",  233.052,  133.2], ["M9",  233.052,  139.2],
  ["M9",  283.052,  127.2], ["M9",  283.052,  133.2], ["M9",  283.052,  139.2],
  ["M9",  333.052,  127.2], ["M9",  333.052,  133.2], ["M9",  333.052,  139.2],
  ["M9",  383.052,  127.2], ["M9",  383.052,  133.2], ["M9",  383.052,  139.2],
  ["M9",  433.052,  127.2], ["M9",  433.052,  133.2], ["M9",  433.052,  139.2],
  ["M9",  483.052,  127.2], ["M9",  483.052,  133.2], ["M9",  483.052,  139.2],
  ["M9",  533.052,  127.2], ["M9",  533.052,  133.2], ["M9",  533.052,  139.2],
  ["M9",   33.052,  177.2], ["M9",   33.052,  183.2], ["M9",   33.052,  189.2],
  ["M9",   83.052,  177.2], ["M9",   83.052,  183.2], ["M9",   83.052,  189.2],
  ["M9",  133.052,  177.2], ["M9",  133.052,  183.2], ["M9",  133.052,  189.2],
  ["M9",  183.052,  177.2], ["M9",  183.052,  183.2], ["M9",  183.052,  189.2],
  ["M9",  233.052,  177.2], ["M9",  233.052,  183.2], ["M9",  233.052,  189.2],
  ["M9",  283.052,  177.2], ["M9",  283.052,  183.2], ["M9",  283.052,  189.2],
  ["M9",  333.052,  177.2], ["M9",  333.052,  183.2], ["M9",  333.052,  189.2],
  ["M9",  383.052,  177.2], ["M9",  383.052,  183.2], ["M9",  383.052,  189.2],
  ["M9",  433.052,  177.2], ["M9",  433.052,  183.2], ["M9",  433.052,  189.2],
  ["M9",  483.052,  177.2], ["M9",  483.052,  183.2], ["M9",  483.052,  189.2],
  ["M9",  533.052,  177.2], ["M9",  533.052,  183.2], ["M9",  533.052,  189.2],
  ["M9",   33.052,  227.2], ["M9",   33.052,  233.2], ["M9",   33.052,  239.2],
  ["M9",   83.052,  227.2], ["M9",   83.052,  233.2], ["M9",   83.052,  239.2],
  ["M9",  133.052,  227.2], ["M9",  133.052,  233.2], ["M9",  133.052,  239.2],
  ["M9",  183.052,  227.2], ["M9",  183.052,  233.2], ["M9",  183.052,  239.2],
  ["M9",  233.052,  227.2], ["M9",  233.052,  233.2], ["M9",  233.052,  239.2],
  ["M9",  283.052,  227.2], ["M9",  283.052,  233.2], ["M9",  283.052,  239.2],
  ["M9",  333.052,  227.2], ["M9",  333.052,  233.2], ["M9",  333.052,  239.2],
  ["M9",  383.052,  227.2], ["M9",  383.052,  233.2], ["M9",  383.052,  239.2],
  ["M9",  433.052,  227.2], ["M9",  433.052,  233.2], ["M9",  433.052,  239.2],
  ["M9",  483.052,  227.2], ["M9",  483.052,  233.2], ["M9",  483.052,  239.2],
  ["M9",  533.052,  227.2], ["M9",  533.052,  233.2], ["M9",  533.052,  239.2],
  ["M9",   33.052,  277.2], ["M9",   33.052,  283.2], ["M9",   33.052,  289.2],
  ["M9",   83.052,  277.2], ["M9",   83.052,  283.2], ["M9",   83.052,  289.2],
  ["M9",  133.052,  277.2], ["M9",  133.052,  283.2], ["M9",  133.052,  289.2],
  ["M9",  183.052,  277.2], ["M9",  183.052,  283.2], ["M9",  183.052,  289.2],
  ["M9",  233.052,  277.2], ["M9",  233.052,  283.2], ["M9",  233.052,  289.2],
  ["M9",  283.052,  277.2], ["M9",  283.052,  283.2], ["M9",  283.052,  289.2],
  ["M9",  333.052,  277.2], ["M9",  333.052,  283.2], ["M9",  333.052,  289.2],
  ["M9",  383.052,  277.2], ["M9",  383.052,  283.2], ["M9",  383.052,  289.2],
  ["M9",  433.052,  277.2], ["M9",  433.052,  283.2], ["M9",  433.052,  289.2],
  ["M9",  483.052,  277.2], ["M9",  483.052,  283.2], ["M9",  483.052,  289.2],
  ["M9",  533.052,  277.2], ["M9",  533.052,  283.2], ["M9",  533.052,  289.2],
  ["M9",   33.052,  327.2], ["M9",   33.052,  333.2], ["M9",   33.052,  339.2],
  ["M9",   83.052,  327.2], ["M9",   83.052,  333.2], ["M9",   83.052,  339.2],
  ["M9",  133.052,  327.2], ["M9",  133.052,  333.2], ["M9",  133.052,  339.2],
  ["M9",  183.052,  327.2], ["M9",  183.052,  333.2], ["M9",  183.052,  339.2],
  ["M9",  233.052,  327.2], ["M9",  233.052,  333.2], ["M9",  233.052,  339.2],
  ["M9",  283.052,  327.2], ["M9",  283.052,  333.2], ["M9",  283.052,  339.2],
  ["M9",  333.052,  327.2], ["M9",  333.052,  333.2], ["M9",  333.052,  339.2],
  ["M9",  383.052,  327.2], ["M9",  383.052,  333.2], ["M9",  383.052,  339.2],
  ["M9",  433.052,  327.2], ["M9",  433.052,  333.2], ["M9",  433.052,  339.2],
  ["M9",  483.052,  327.2], ["M9",  483.052,  333.2], ["M9",  483.052,  339.2],
  ["M9",  533.052,  327.2], ["M9",  533.052,  333.2], ["M9",  533.052,  339.2],
  ["M9",   33.052,  377.2], ["M9",   33.052,  383.2], ["M9",   33.052,  389.2],
  ["M9",   83.052,  377.2], ["M9",   83.052,  383.2], ["M9",   83.052,  389.2],
  ["M9",  133.052,  377.2], ["M9",  133.052,  383.2], ["M9",  133.052,  389.2],
  ["M9",  183.052,  377.2], ["M9",  183.052,  383.2], ["M9",  183.052,  389.2],
  ["M9",  233.052,  377.2], ["M9",  233.052,  383.2], ["M9",  233.052,  389.2],
  ["M9",  283.052,  377.2], ["M9",  283.052,  383.2], ["M9",  283.052,  389.2],
  ["M9",  333.052,  377.2], ["M9",  333.052,  383.2], ["M9",  333.052,  389.2],
  ["M9",  383.052,  377.2], ["M9",  383.052,  383.2], ["M9",  383.052,  389.2],
  ["M9",  433.052,  377.2], ["M9",  433.052,  383.2], ["M9",  433.052,  389.2],
  ["M9",  483.052,  377.2], ["M9",  483.052,  383.2], ["M9",  483.052,  389.2],
  ["M9",  533.052,  377.2], ["M9",  533.052,  383.2], ["M9",  533.052,  389.2],
]
