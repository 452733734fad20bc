=======================================================
R12: Ingress Setup Margin and the Second End-to-End Run
=======================================================

The first end-to-end run (R11) missed flat setup at SS by 1.7 ps at ``in_data[44]``. The
flow's own routed report of the same top had read +14.7 ps on the ingress inputs, and the
top's sign-off +10.0 ps. Flat timing counts the port delays from a register of the
lanes, against which the foot flops are clocked early at SS, and reads sign-off's
extraction at the slow RC corner, so it came out 16 ps below the flow's figure.

The ingress inputs carry hold delay cells for the fast corner, up to 145 ps at SS on
``in_ctx[9]``. Hold repair may add such cells until the path's setup slack reaches the
flow's setup margin, which was 15 ps, and it had taken the inputs down to it. The margin
is now 30 ps (e79ebf1), the gap that R11 measured plus the old margin, and the pending
row was removed with it. A top built on the lane of R11 in a separate folder, judged by
sign-off's ``parasitics``, ``slack``, ``clocks`` and ``electrical`` checks and by the
project's flat timing, port-budget and clock-tree checks, read the figures of the
following table.

=============================== =============== ===============
Figure                          R11             Margin 30 ps
=============================== =============== ===============
flat setup, SS                  -1.7 ps         +12.6 ps
flat hold, FF                   +6.5 ps         +3.1 ps
sign-off setup, SS              +10.0 ps        +25.0 ps
sign-off hold, FF               +13.3 ps        +8.7 ps
lane input hold, ``shift``      +1.9 ps         +0.8 ps
top cells, area (flow, routed)  13,066, 2,285   13,024, 2,277
=============================== =============== ===============

The lane was not changed. The top has 42 fewer cells, and its hold margins fell by 1 to
5 ps. The thinnest is now the lanes' ring-clock scan input in ``shift`` mode.

1 The Run
=========

Both levels were then built and judged again by one command from a fresh clone of
commit e79ebf1, with an empty build folder and 4 threads::

  make signoff NUM_CORES=4 SIGNOFF_FLAGS=--release

It ran from 00:29:31 to 01:33:41 UTC (3,850 s) and ended with exit status 0. The lane's
layout was byte-identical to that of R11, and the top's to the one built in the separate
folder. Nothing failed on the way::

  SIGNOFF PASS digest_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS digest_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs had the release bars, compared the recorded figures of ``runs/signoff.csv``
(written from the layouts of R11, all within 2%) and the outline goals. ``make views``
wrote and read back every view of both levels. Every project check passed, and their
figures are given in the following table with those of sign-off.

========================================== ============================================
Figure                                     R12
========================================== ============================================
setup, SS, lane / top                      +41.9 ps / +25.0 ps (``in_ctx[9]``)
hold, FF, lane / top                       +17.9 ps / +8.7 ps (``ring_in_data[23]``)
drop VDD / VSS, lane (1%)                  0.52% / 0.56%
drop VDD / VSS, top (2%)                   0.95% / 0.82%
power, SS, whole cluster                   507.6 mW
flat setup SS / hold FF                    +12.6 ps / +3.1 ps (``out_data[12]``)
insertion, SS / FF (595 ps)                520.5 ps / 327.5 ps
skew of both levels, SS / FF (100 ps)      78.0 ps / 63.4 ps
lane budgets, worst in eight contexts      func input hold +14.2 ps, shift input hold
                                           +0.8 ps (``u_lane_1/scan_in[3]``)
latency, beat to buffer / to credit        5 / 4 cycles (limit 6)
hold buffers, lane / top                   3.7% / 4.9% of cell area
SLVT share, lane / top                     6.0% / 0%
cells placed, lane / top                   36,254 / 13,024
========================================== ============================================

2 Left Open
===========

The thinnest margin is the lanes' ring-clock scan input ``scan_in[3]`` in ``shift``
mode, +0.8 ps at ``u_lane_1``. The lane's ring-clock inputs keep a minimum delay of 0,
and giving them the -10 ps of the core inputs was not tried. The top's tree and the
lanes' still scale differently from SS to FF, which the flow's margins absorb but do not
remove. The database and DEF views are not read back.
