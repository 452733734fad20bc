====================
R25: Release 1.4 Run
====================

Release 1.4 is commit 03cebfe. It lays out both levels anew from revision 2's RTL with
the repairs of the Design Review Record, section 6 (DR-30 to DR-32), times ``scan_en``
in ``shift`` mode at both levels (R23, R24), and judges the top's IR drop on the plan's
bump map (R22). It was judged by one command in a fresh clone of that commit with an
empty build folder, on 8 threads, with the locked limits beside the clone::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

The command built both levels to GDS, judged them, wrote and read back their hand-off
views and ran the project's checks. It started at 20:53 UTC, took 64 minutes and
ended with exit status 2, because one project check failed. The lane's sign-off took 12
minutes and the top's 34, most of each in DRC (11 and 34 minutes).

1 Results
=========

The stages of the run are given in the following table.

=================================== =========================================================
Stage                               Result
=================================== =========================================================
layouts                             lane and cluster DEFs byte-identical to those of the main
                                    build folder (8 threads), from which ``runs/signoff.csv``
                                    was recorded
``digest_lane`` sign-off            SIGNOFF PASS, 29 checks, ``lock``, the release bars and
                                    the record compared
``digest_cluster`` sign-off         SIGNOFF PASS, 30 checks, the same, and ``levels`` on the
                                    lane's report
hand-off views                      written and read back, both levels
project checks                      eleven of twelve passed; the port-class comparison
                                    failed (11 rows over 5 ps, worst 7.0 ps)
=================================== =========================================================

The figures of the run are given in the following table beside those of release 1.3's
revision 2 (R21).

====================================== ==================== ====================
Figure                                 Release 1.4 (R25)    Release 1.3 (R21)
====================================== ==================== ====================
lane setup at SS, hold at FF           +34.1, +14.9 ps      +43.2, +16.1 ps
top setup at SS, hold at FF            +1.1, +13.9 ps       +15.6, +15.0 ps
flat setup at SS, hold at FF           +3.4, +13.9 ps       +16.3, +15.0 ps
top against flat timing, worst row     6.1 ps               4.8 ps
cluster view against flat, worst row   7.0 ps               4.7 ps
insertion delay at SS, FF              461.7, 311.5 ps      468.4, 315.2 ps
skew at SS, FF                         58.8, 49.1 ps        60.5, 48.5 ps
lane IR drop, VDD and VSS              0.68, 0.75%          0.52, 0.49%
top IR drop, VDD and VSS               1.45, 1.40% (44      0.88, 0.77% (108 and
                                       bumps a rail)        88 bumps)
cluster power                          513.7 mW             508.6 mW
lane synthesized cells                 33,750               30,972
top synthesized cells                  10,053               8,628
lane utilization at the floorplan      53.8%                51.9%
worst lane port margin, ``shift``      +14.4 ps (output     +14.8 ps (input hold)
                                       hold)
====================================== ==================== ====================

2 Ingress Setup
===============

The top's worst setup path is the ingress input ``in_data[8]`` to its capture flop at
SS, +1.1 ps in sign-off and +3.4 ps in flat timing, against +15.6 ps in R21. The flow's
own report of the routed top read +15.1 ps on the same path. The input delay counts from
the mean clock arrival at the top's port registers (``u_station_mid.rec_data_out[49]``
at 435.5 ps), while the capture flop is clocked at 370.4 ps, and hold repair at FF put
two delay cells (148 ps at SS) on the input. The window of about 22 ps that the ingress
budget leaves for setup and hold together (integration notes, section 3.1) is now used
almost wholly. The top's own logic grew by 1,425 cells (the ring station's record of
refused frames, DR-30), which moved the foot's clock branch and its hold repair. The
margin is met, so nothing was changed for this release; it is listed as a weakness.

3 Port Classes
==============

The port-class check compares the worst slack of each class of cluster port in the
top's own timing (a), flat timing (b) and the cluster's timing view (c). Eleven rows
differ from flat timing by more than 5 ps, the worst lines of its report being::

  ring ports               FF     func  setup    4837.3    4840.9    4847.9     -3.6      7.0 *
  ring ports               FF     func  hold       18.4      23.4      28.7     -5.1      5.3 *
  scan ports               SS     shift setup    4262.0    4268.1    4267.0     -6.1     -1.1 *
  ingress inputs           SS     func  hold       73.8      68.4      66.2      5.4     -2.2 *
  FF ring_clk top alone   158.5   flat: top   158.5, lanes   170.0 (3560 registers), all   168.6

The ring station's record of refused frames (DR-30) added 209 ring-domain flops to the
top and to each lane (ring chains of 501 and 441 flops, from 292 and 232). The top's ring
registers now reach their mean clock arrival 0.7 ps before the lanes' at SS, 7.8 ps at
TT and 11.5 ps at FF, while the flow balances the ring branches at SS only, so each
budget that counts from the top's mean moves against flat timing's, which is taken over
every register. For ``clk`` the top's registers lie 3.3 ps after the block's mean at SS
(R21: about 2 ps, by design) and 1.7 ps before it at FF. The check stands in
``signoff/pending``. Its cure is to set the top's ring branch balance, and the offset of
its core branches, again for the new register counts, and to rebuild the top.

4 Not Run
=========

The check self-test (``make check-selftest NUM_CORES=8``) ran on this run's build
folder after the run, in 2 minutes, and passed. Every check failed on its corrupted
input for the reason that the corruption causes, the port-budget check also on a
``scan_en`` delay made too large. The port-class check fails on the run's own layouts as
well, so its failure on the bad input shows less. The flows were not run with another
thread count.
The hand-off views' read-back ran as part of ``make signoff``. CI (``.ci/run`` from an
empty environment in a fresh clone) passed on 03cebfe in 22 minutes, beside this run.
