=============================
R6: Cluster Routed and Merged
=============================

The top was taken from its placement through the clock trunk, global and detailed routing
to a GDS merged with the eight routed lanes (commit 56d849b, lane views from the routed
lane of R5, 4 threads). The whole flow from synthesis to GDS takes about 2.5 minutes.
The figures of each stage are given in the following table (``func`` mode, ps, SS unless
marked, cell area of the top's own cells).

=============== ======= ===== ============ ======== === ====== ========= ==== =========
Stage           WNS     TNS   Hold SS / FF Overflow DRC Area   Hold buf  SLVT Insertion
=============== ======= ===== ============ ======== === ====== ========= ==== =========
Placement       +23.0   0     n/a          n/a      n/a n/a    n/a       n/a  ideal
Clock tree      -43.6   -94.6 +41.7 / +2.1 n/a      n/a 2,271  4.0%      0%   522.7
Global route    +29.2   0     +45.0 / +6.3 0        n/a 2,297  4.9%      0%   496.8
Detailed route  +28.8   0     +41.7 / +6.4 0        0   2,297  4.9%      0%   474.7
=============== ======= ===== ============ ======== === ====== ========= ==== =========

The three setup misses after the tree are clock-gate enables, which repair at global
route mends. Insertion is the latest arrival at any register of the top or of a lane,
with the lanes' part taken from their timing views. The lane clock pins are reached at
227 to 233 ps at SS, and the latest lane registers at 466 to 475 ps. Skew across both
levels is 61.7 ps at SS and 53.2 ps at FF, against the limit of 100 ps.

The first full sign-off run found the zero bits of seven lanes' ``lane_id`` undriven.
Scan stitching had deleted the tie cell that held ``scan_out`` low, which also drove
those bits. Stitching now keeps a tie that still drives logic, and a driver check stops
the flow after placement and after routing on any undriven input. The four-state reset
test now watches every lane's ``lane_id``.

The drop analysis then failed at 14.5% on VDD. With M7 straps at the lane's 5.4 um pitch,
M8 and M9 at 12.5 um and each bump on a crossing of its rail's M8 and M9 straps, it read
7.09% on VDD and 5.32% on VSS, with the worst node at the middle of a lane. The analysis
draws a hardened block's current at the middle of each of its supply pin rectangles, and
each lane strap was one rectangle the width of the lane, so the current ran half the
lane's width along 0.288 um of M6 before it reached the top's grid. That drop lies inside
the lane, whose own run judges it (0.99%). The lane's LEF now gives each strap as pieces
one M5 pitch long (commit 3b02472), and a trial on the R6 top with such a LEF read 0.83%
on VDD and 0.75% on VSS.

Sign-off of the R6 top (with the full-width straps) gave::

  setup/func/SS      +13.5 ps   ingress inputs
  hold/func/FF       +11.2 ps   ring inputs
  clock latency      425 ps, skew 48.0 ps (the top's own registers)
  drop/VDD           7.09 %     (at most 2) at u_lane_5
  SIGNOFF FAIL digest_cluster: 28 passed; failed: ir, record

The views were written again with the cut straps, the top rebuilt from them with the
same timing, and the full sign-off run of commit 3b02472
(``runs/signoff/digest_cluster.txt``) gave::

  setup/func/SS      +13.5 ps   in_data[66] to u_ingress.data_q[66]
  hold/func/FF       +11.2 ps   ring_in_data[19] to ring_foot_data[19]
  drop/VDD           0.83 %     (at most 2)
  drop/VSS           0.75 %     (at most 2)
  levels             the lane's own run says PASS
  SIGNOFF PASS digest_cluster: 29 passed

A rebuild of both levels in a fresh clone of commit f0b8b7f gave the same DEF, netlists
and views byte for byte, and GDS files that differ only in their date records.

Open: the setup and hold margins of the top are small, limited by the 5% derate on about
420 ps of clock tree. Two runs of the same inputs gave different placements, which was
not explained. The ECO stage of the top was removed after one trial left open nets, and
none was needed.
