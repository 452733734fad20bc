=======================================
R26: First Layout of Revision 2's RTL
=======================================

Revision 2's patches were applied to the sources (commit 1f1c9fe) and both levels were
built from them with ``make all NUM_CORES=8``, before any repair of release 1.4. The run
decided two changes of the lane's floorplan (commit 18d9537). Its number follows the
runs recorded before it, although it was made first.

1 Failed Route
==============

The outline step sized the lane again from the synthesized area at 52%, and revision 2's
flag logic and its kept registers widened the core from 270.270 to 271.188 um. The die
became 273.348 x 90.45 um, or 24,724 um2, over the outline goal of 24,650 um2 that the
locked limits hold. The lane's detailed route then stopped with 606 violations, all on M4
and V4 at the pins of the two entry RAMs::

  Violations left: 311 Metal Spacing on M4, 150 Short on M4, 104 Lef58EolKeepOut on M4, ...
    19 at ( 62.69 72.12 ) - ( 62.80 73.42 ): pins or wires hemmed in by obstructions or supply wires
  route_check: detailed route left 606 violations

The entry RAM's pins are 24 nm wide at its west edge on M4, with its own M4 supply
stripes 48 nm from the edge. The RAMs stood at x = 62.696 um, so an M5 track crossed each
pin 4 nm from its edge, and the violations lie between the pins and those stripes. In the
layouts of release 1.3 the RAMs stood at 62.048 um, with the nearest M5 track 20 nm west
of the pin edge, and routed clean. The 256x128 RAMs carry an M4 blockage over their whole
area and showed no violation at their offsets in this run (0, 30 and 44 nm).

2 Fix
=====

The lane's core width is now fixed at 270.27 um, the outline frozen with the RTL of
release 1.0, so later RTL raises the utilization instead of the die. The entry RAMs move
east by up to seven sites until the nearest M5 track west of their pin edge lies 20 nm
from it. With release 1.3's RTL both give the floorplan of release 1.3.

The results before and after are given in the following table.

============================== ====================== ======================
Figure                         1f1c9fe                18d9537
============================== ====================== ======================
lane die                       273.348 x 90.45 um     272.43 x 90.45 um
entry RAM x, M5 offset         62.696 um, 4 nm in pin 62.48 um, 20 nm west
lane floorplan utilization     52.0%                  52.2%
lane detailed route            606 violations         0
cluster detailed route         not reached            0
============================== ====================== ======================

3 Partial Sign-off
==================

On the layouts of 18d9537, sign-off ran every check but the function checks, DRC and
the record. The lane passed 21 of them, with setup +37.5 ps and hold +11.4 ps. The
cluster passed 20, with setup +11.0 ps and hold +14.1 ps, and ``goals`` stopped because
the bench that measures the throughput figure had not run. These layouts carry none of
release 1.4's repairs, so no figure of them stands in the README.
