======================================================
R9: Repeatable Top Builds and the Ingress Port Margins
======================================================

The top was built from empty build folders several times, to find why two placements
had once differed, and its two thinnest flat margins were traced to the clock balance of
the top's own registers. The lane was not rebuilt. Every build took the views, netlist
and GDS of the routed lane of R5 and ran ``make cluster-final`` with 4 threads.

1 Repeatability
===============

The builds are given in the following table. Each was compared with the signed-off R6
top, stage by stage, by ``cmp`` on the DEF, netlist, SPEF and database.

===== =========================================================== =====================
Build Difference from the signed-off build                        Result
===== =========================================================== =====================
a, b  none, both at the same time                                 identical
c     copy of the tree and build folder at other absolute paths   identical
d     2 threads, to placement                                     identical
e     fast lane view of the clock-tree lane, to placement         identical
===== =========================================================== =====================

No difference could be made to appear. Every step of the layout tool prints the sum of
the database it writes, and the logs of the earlier top runs show a changed placement
only where a placement input had changed: the hold margin of the configuration (15 to
20 ps), a floorplan rebuilt from new lane views, or the rename of the tied scan net in
the global placement hook. None of these was a difference of content as the stamps saw
it, because the stamps did not cover everything that the stages read.

Each stage reran only when its stamp changed, and the stamps left out part of what the
stages read: the fast lane view at floorplan and placement, both lane views and the LEF
from global route on, and the constraints at global route. The clock trunk, the region
hook of placement and the settings of every stage also read the outline and clock taps
from the flow's work folder, which only the floorplan stage writes. A stage could
therefore keep a result made from other views, or read another floorplan's taps, with
the same stamp. Every stamp now sums the lane's LEF and both views, the global-route
stamp also the constraints, and each stage from placement on copies the floorplan's
outline and taps back from the floorplan's build folder before it runs.

After these changes, two more builds from empty folders (f and g) and one from a copy at
another path (h) gave the same DEF, netlists, SPEF and databases at every stage, and a
second ``make cluster-final`` in f rebuilt nothing.

2 Ingress Margins
=================

Flat timing with extracted parasitics (``make check-flat-timing``) read the following
worst paths on the signed-off top::

  func  SS  setup      5.0 ps  in_data[66] -> u_ingress.data_q[66]$_DFF_P_/D
  func  FF  hold       1.2 ps  u_ingress.in_credit[5]$_DFF_P_/QN -> in_credit[5]

Both ports count from the mean clock arrival at the registers, which the lane registers
set, since the lanes hold about 47,500 of the 50,600. The foot flops capture the beat
and launch the credits, so a foot clocked early costs setup on the inputs and hold on
the credit outputs alike. In the setup path above the foot flop is clocked at 385 ps
(early) against 459 ps (late) at the reference register in ``u_lane_1``. In the hold path
the credit flop is clocked at 213 ps (early) against 268 ps (late) at the reference in
``u_lane_4``, of which only 7.8 ps of common path is credited back.

The clock balance aims each branch of the top at the lanes' register mean, taken as a
lane clock pin's arrival plus the middle of the tree delays in the lane's slow view. Two
faults left the top's registers ahead of the lanes':

* The pin arrivals and the branch means are late arrivals, with the 5% derate, while the
  view's tree delays carry none. The target was therefore about 11 ps low at SS (421.4 ps
  at the clock tree stage, 432.3 ps with the derate).
* A delay cell moves a branch by 33 to 37 ps, and a branch within 0.6 of that is left
  alone. On global routes the foot branch ended 14.6 ps ahead of the target.

The flow times the top with the lanes as views, so its own port reference is the mean of
the top's 3,066 registers. With the top ahead of the lanes, the flow read the ingress
input hold about 19 ps tighter at FF than flat timing does, put two delay cells (138 ps
at SS) in front of ``data_q[66]``, and read the credit hold as much looser.

The target now takes the late derate from the constraints, and after the delay cells a
fine trim gives each buffer root of the top's branches the drive (``BUFx6f`` to
``BUFx24``) that brings its registers nearest the target on global routes. The foot
branch went from 14.6 to 4.4 ps ahead of the target, the mid branch from 10.9 to 0.4 ps.
Rows 1 and 2 stay 11 to 13 ps late, where no size is nearer. The clock gates keep their
size, since the platform bars their other sizes. No constraint was changed, and the
outline is unchanged at 578.99 by 421.74 um.

3 Results
=========

The figures before and after the change are given in the following table. Flat figures
take the lane parasitics of the lane's sign-off run and the top's from its final stage.
Sign-off figures come from ``signoff run --only slack`` and ``--only clocks,electrical``
on build f, both of which passed.

================================= ============================== ==============================
Figure                            Signed-off top (R6)            Build f
================================= ============================== ==============================
flat setup, func SS               +5.0 ps, ``in_data[66]``       +15.8 ps, ``in_bytes[0]``
flat hold, func FF                +1.2 ps, ``in_credit[5]``      +7.2 ps, ``in_credit[5]``
flat lane input hold, worst pin   +4.4 ps                        +15.8 ps
flat lane input setup, worst pin  +56.4 ps                       +35.2 ps
flat insertion and skew, SS       491.9 ps, 79.0 ps              493.8 ps, 58.7 ps
flat insertion and skew, FF       300.9 ps, 67.9 ps              301.3 ps, 61.0 ps
sign-off setup, func SS           +13.5 ps, ``in_data[66]``      +15.5 ps, ``in_data[105]``
sign-off hold, func FF            +11.2 ps, ``ring_in_data[19]`` +10.3 ps, ``ring_in_data[18]``
sign-off credit hold, func FF     +43.4 ps                       +42.6 ps
sign-off clock skew, port skew    48.0 ps, 25.8 ps               31.8 ps, 11.4 ps
sign-off clock slew at TT         22.5 ps                        27.9 ps
route stage, setup SS and hold FF +28.8 ps, +6.4 ps              +22.7 ps, +10.8 ps
skew of the top's registers, SS   53.9 ps                        38.0 ps
cells, hold buffers               13,234, 4.9%                   13,122, 4.5%
================================= ============================== ==============================

The project's flat timing, port budget and clock tree checks passed on build f. The
sign-off figures of the top move by more than 2% from those recorded in
``runs/signoff.csv`` (setup +14%, hold -8%), so the recorded figures must be written
again from the next full run.

The credit hold stays the thinnest flat margin. Its remaining slack is set by the 5%
derates on about 250 ps of clock path at FF that the credit flop and the reference
register do not share.

Not run: a full sign-off run, the drc and lvs checks, and the checks of the lane, which
did not change.
