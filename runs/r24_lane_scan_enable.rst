=========================================
R24: Lane ``scan_en`` Chain up the Spine
=========================================

In R23 the lane ``scan_en`` pins hung on leaves of the top's own tree, which the
repairs had built for 3,392 loads and sized for slew and fanout only. The path from the
cluster pin to the north lanes took about 1.14 ns at SS against the 1 ns that the
cluster's 5 ns input delay and the lane's 6 ns budget leave, and no repair step saw
that share, because the lane's view states only the lane's own path.

The post-tree step now takes the eight lane pins off that tree before its repair. The
port drives two ``BUFx12f`` cells at the south edge, one feeding the top's tree and one
at the foot of a chain up the middle of the spine. The chain holds one ``BUFx12f`` per
lane pair, placed at the row of that pair's pins, which drives the two pins and the next
buffer. The port net, the chain's nets and its six buffers carry the database's
dont-touch flag, so the later repairs, the trim before global routing and the routed ECO
leave them as built. A leaf buffer of the old tree that fed only lane pins would be
taken out, and none did. The second buffer at the port was added because a scan flop of
the ring domain had stayed on the port's own net, which failed sign-off's
``port_buffers`` item in a first build of the chain::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Both levels were built on 4 threads from main at 0f6597a, without and with the chain.
The lane did not change. The "before" figures are from the flow's final extraction, and
the "after" figures from sign-off's extraction of the cluster and the flow's final
extraction of the lane.

1 Results
=========

The lane pins' ``shift``-mode margins of the port-budget check are given in the
following table, in ps. Setup is read at SS and hold at FF.

========== =================== =================== ================= =================
Lane       Setup, before       Setup, after        Hold, before      Hold, after
========== =================== =================== ================= =================
u_lane_0   110.5               859.8               354.5             47.6
u_lane_1   -174.3              859.5               460.8             47.9
u_lane_2   227.2               803.9               314.7             75.5
u_lane_3   173.9               803.9               330.9             75.4
u_lane_4   -271.2              745.9               504.8             105.3
u_lane_5   -289.8              745.9               516.5             105.3
u_lane_6   43.8                694.4               386.8             131.7
u_lane_7   62.7                692.0               377.4             133.9
========== =================== =================== ================= =================

The top's share of the path to the north lanes is now about 0.31 ns at SS. The check
passed, its worst ``shift`` input setup margin being 559.0 ps at ``u_lane_7/scan_in[2]``::

  shift input setup      559.0 ps  u_lane_7/scan_in[2] SS
  shift input hold        21.0 ps  u_lane_1/scan_in[0] FF
  parasitics: digest_lane extracted at final, digest_cluster extracted by sign-off
  CHECK port_budgets PASS

The cluster's sign-off ran ``slack``, ``electrical``, ``constrained``, ``sdc``,
``exceptions``, ``clocks`` and ``routing``, and all seven passed, with a worst setup
slack of 7.4 ps and a worst hold slack of 12.9 ps over both modes. The ``scan_en``
slacks read from its ``shift`` sessions by ``scripts/scan_enable_slack.tcl`` are given
in the following table, in ps, against R23.

============================== ======== ============= =============
Endpoints                      Corner   R23           R24
============================== ======== ============= =============
top scan flops ``SE`` (3,066)  SS setup 3,240.1       3,503.3
top scan flops ``SE``          FF hold  80.0          45.7
top clock gates ``SE`` (26)    FF hold  159.6         325.7
lane pins (8)                  SS setup 2,560.9       3,833.1
lane pins                      FF hold  152.2         55.9
============================== ======== ============= =============

The routed ECO stage reads 24.8 ps of setup at SS and 14.5 ps of hold at FF on
13,906 cells of 2,368.7 um2, of which 5.4% are hold buffers. Global routing ended
without overflow.

2 Not Run
=========

Full sign-off of either level, the flat-timing check, the port-class check, the
cluster's hand-off views and the scan simulation were not run. The lane was not signed
off again, so its parasitics in the port-budget check are those of the flow.
