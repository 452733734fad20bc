====================
R21: Release 1.3 Run
====================

Release 1.3 is commit bead299. It adds revision 2 (Interface Specification, section
5.5) as a metal-only change of revision 1's layouts (plan, section 12), and keeps
revision 1 building. It was judged by one command in a fresh clone of that commit with
an empty build folder, on 4 threads, with the locked limits beside the clone::

  make signoff NUM_CORES=4 SIGNOFF_FLAGS=--release

The command built both levels of revision 1 to GDS, judged them, wrote and read back
their hand-off views and ran the project's checks on them. It then built revision 2 on
revision 1's final databases, judged both of its configurations, ran the revision 2
netlist bench, wrote and read back revision 2's hand-off views, and ran the project's
checks on the revision 2 folder. It started at 04:05 UTC, took 216 minutes and
ended with exit status 0. The four DRC runs took 11, 61, 12 and 56
minutes (lane, top, lane revision 2, top revision 2), and are most of the time.

1 Results
=========

The stages of the run are given in the following table.

=================================== =========================================================
Stage                               Result
=================================== =========================================================
revision 1 layouts                  lane and cluster DEFs byte-identical to the main build's
                                    (8 threads)
``digest_lane`` sign-off            SIGNOFF PASS, 29 checks, ``lock``, the release bars and
                                    the record compared
``digest_cluster`` sign-off         SIGNOFF PASS, 30 checks, the same
revision 1 hand-off views           written and read back, both levels
project checks, revision 1          all twelve passed; port classes within 4.7 ps (top) and
                                    4.5 ps (view)
revision 2 layouts                  both DEFs byte-identical to R19's, lane LEF equal to
                                    revision 1's
``digest_lane_eco`` sign-off        SIGNOFF PASS, 30 checks, ``lock``, the release bars and
                                    the record compared; 22 nets rerouted
``digest_cluster_eco`` sign-off     SIGNOFF PASS, 31 checks, the same, and ``levels`` on the
                                    revision 2 lane's report; 11 nets rerouted
revision 2 netlist bench            5 of 5 cases passed on the revision 2 netlists
revision 2 hand-off views           written and read back, both levels
project checks, revision 2          all twelve passed; port classes within 4.8 ps (top) and
                                    4.7 ps (view); each lane's flag flop the one unscanned
                                    functional flop
=================================== =========================================================

Each configuration's figures were then written again from this build, with
``signoff run --record`` and the record's checks only, from a second clone of the same
commit whose build folder was this run's. Every row of ``runs/signoff.csv`` came out
the same, so the file is unchanged and holds this build's figures.

The figures of both revisions, all from this run, are given in the following table.
Revision 1's equal R18's.

====================================== ==================== ====================
Figure                                 Revision 1           Revision 2
====================================== ==================== ====================
lane setup at SS, hold at FF           +43.2, +16.1 ps      +43.2, +16.1 ps
top setup at SS, hold at FF            +15.2, +15.0 ps      +15.6, +15.0 ps
flat setup at SS, hold at FF           +16.3, +15.0 ps      +16.3, +15.0 ps
top against flat timing, worst row     4.7 ps               4.8 ps
cluster view against flat, worst row   4.5 ps               4.7 ps
insertion delay at SS, FF              468.4, 315.2 ps      468.4, 315.2 ps
skew at SS, FF                         60.5, 48.5 ps        60.5, 48.5 ps
cluster IR drop, VDD and VSS           0.88, 0.77%          0.88, 0.77%
cluster power                          508.6 mW             508.6 mW
lane synthesized cells                 30,667               30,972
top synthesized cells                  8,683                8,628
====================================== ==================== ====================

Excerpts of the four sign-off runs are in ``runs/signoff/``, and the project's checks of
both revisions in ``runs/checks.txt``.

2 Check Self-Test
=================

``make check-selftest NUM_CORES=8`` ran in full on the main build folder at commit
bead299, whose revision 1 DEFs are byte-identical to this run's, after ``make
check-port-classes`` had written that folder's port-class table again. Every check,
the scan check's three bad inputs included, failed on its corrupted input for the
reason that the corruption causes, and the self-test passed (``runs/checks.txt``).

3 Not Checked
=============

The check self-test and the mapping's self-test ran on the main build folder, not on
this run's. The cluster's ``shift`` timing views are read by the port-class check only.
The cluster's gate-level runs simulate the lanes as RTL, so the revision 2 lane netlist
meets the cluster's cases only in the revision 2 netlist bench (5 cases, four-state, no
timing).
