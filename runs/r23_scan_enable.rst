=====================================
R23: scan_en Timed in ``shift`` Mode
=====================================

Both levels held ``scan_en`` at a constant in each sign-off mode, 0 in ``func`` and 1 in
``shift``, so the input delays set on the pin constrained nothing. No report timed the
net from either pin to the ``SE`` pins of the scan flops and the test enables of the
clock gates, and the port-budget check skipped the lane pin. The lane's timing view was
written with ``scan_en`` held at 0 and carried no arc for it.

The constraints now leave ``scan_en`` free in ``shift`` mode, against 5 ns (minimum 0) at
the cluster pin and 6 ns (minimum -10 ps) at the lane pin, and still hold it at 0 in
``func`` mode. The cluster's post-tree repair, the trim before global routing and the
routed ECO read the constraints with ``scan_en`` free, as the lane's flow already did,
and the post-tree hook repairs the net once more after taking off placement's case
analysis. The lane's view is written with ``scan_en`` free. The port-budget check judges
``scan_en`` in ``shift`` mode.

Both levels were built on 4 threads in the build folder of commit 6a35ce6, on top of
main at 263bf9e. The lane's layout is byte-identical to that of a build of 263bf9e,
because its flow already left ``scan_en`` free after the tree. The cluster's layout
differs. Sign-off ran ``slack``, ``electrical``, ``constrained``, ``sdc`` and
``exceptions`` on both levels, and all passed. The slack of every path from ``scan_en``
was read from sign-off's own sessions by ``scripts/scan_enable_slack.tcl``. The
"before" column of the cluster is sign-off's ``slack`` on the layout of 263bf9e with the
new constraints and that build's lane views, which have no ``scan_en`` arc, so its lane
pins were untimed.

1 Results
=========

The worst ``shift``-mode slacks from ``scan_en`` are given in the following table, in
ps. With the old constraints no path from ``scan_en`` was timed at either level.

============================== ======== ===================== =====================
Endpoints                      Corner   Cluster, 263bf9e      Cluster, 6a35ce6
============================== ======== ===================== =====================
top scan flops ``SE`` (3,066)  SS setup 3,675.1               3,240.1
top scan flops ``SE``          FF hold  3.6                   80.0
top scan flops ``SE``          SS hold  34.9                  168.9
top clock gates ``SE`` (26)    FF hold  218.5                 159.6
lane pins (8)                  SS setup untimed               2,560.9
lane pins                      FF hold  untimed               152.2
============================== ======== ===================== =====================

The lane, whose layout did not change, reads as follows.

============================== ======== =============
Endpoints                      Corner   Lane
============================== ======== =============
scan flops ``SE`` (5,938)      SS setup 2,759.4
scan flops ``SE``              FF setup 3,361.7
scan flops ``SE``              SS hold  81.3
scan flops ``SE``              FF hold  25.5
clock gates ``SE`` (6)         SS setup 2,830.8
clock gates ``SE``             FF hold  152.2
============================== ======== =============

The 232 ring-domain ``SE`` pins of each lane and the top's 292 are bounded by the
crossing limit of one core period and have no hold check (worst 3,230.9 and 3,233.6 ps at
SS). The worst hold path at the top, on the layout of 263bf9e, went from the pin through
two buffers to a flop of the foot::

  0.0  249.6 v input external delay
  19.2 269.7 v rebuffer531/Y (BUFx8_ASAP7_75t_R)
  30.8 300.5 v rebuffer520/Y (BUFx3_ASAP7_75t_R)
       301.2   data arrival time  u_ingress.records[17]$_DFF_P_/SE
       297.6   data required time
        3.6   slack (MET)

With ``scan_en`` free in the repairs, the net was rebuffered so that its shortest path
passes four buffers (80.0 ps at FF, ``u_station_row1.down_out[1]``). No hold delay cell
went onto the net, and the post-tree hold repair inserted 1,219 buffers, as before. The
net is a buffer tree of 253 cells and 17 levels from the pin to 3,392 loads, against 170
cells and 14 levels before.

2 Port budgets
==============

The port-budget check failed on the lane pins of the north pairs::

  shift input setup     -179.4 ps  u_lane_4/scan_en SS
  CHECK port_budgets FAIL: shift input setup over budget by 179.4 ps at u_lane_4/scan_en SS

The shift input setup margins of the eight lanes were 219.0, 203.6, 483.6, 670.9, -179.4,
-78.0, 216.3 and 15.4 ps. The lanes take ``scan_en`` up to 6 ns after their mean clock
arrival and the cluster pin gives it 5 ns, so the top's tree has 1 ns, and it took about
1.14 ns at SS to ``u_lane_4``. The sign-off check at the lane pin passes by 2.56 ns,
because the lane's view states only the lane's own path, so no repair of either mode
sees that share. A maximum delay to the lane pins in the flow was tried in a timer
session and did not apply, because the view's setup arc takes part in it. The miss is
listed in ``signoff/pending``. A faster tree up the spine, or a check in the flow that
holds the tree to its 1 ns, is the next step. Every other margin passed, the worst being
18.8 ps (shift input hold, ``u_lane_1/scan_in[0]``, FF).

The check was run once more with a copy of the lane constraints in which the lane takes
``scan_en`` only 500 ps after its mean clock arrival, and it failed for that reason::

  CHECK port_budgets FAIL: shift input setup over budget by 179.4 ps at u_lane_4/scan_en SS;
  shift input hold over budget by 391.3 ps at u_lane_3/scan_en FF

The flat-timing check passed on both levels linked flat, with each lane's parasitics.
In ``shift`` mode at SS its worst setup path now runs from ``scan_en`` across both levels
to the ``SE`` pins of ``u_lane_4``::

  shift SS  setup   2590.3 ps  scan_en -> u_lane_4/u_counts.working[458]$_SDFFE_PP0P_/SE

3 Not Run
=========

The lane's hand-off views were written and read back (``make handoff-lane``). Their
``shift`` constraints leave ``scan_en`` free, and their ``func`` constraints hold it at 0.
Full sign-off of either level, the cluster's hand-off views, the port-class check, the
scan simulation and the complete self-test were not run. No other RTL change was taken
in, so the figures are those of the release RTL.
