=======================================
R22: Top IR Drop on the Plan's Bump Map
=======================================

The plan budgets the top's static drop on one 50 um bump array of 11 by 8 sites, about
44 bumps for each rail. ``bumps.py`` had instead written a separate 50 um array for each
rail, VSS offset by half a pitch, so sign-off fed VDD from 108 bumps and VSS from 88.
The top's drop of 0.88% (VDD) and 0.77% (VSS) on record therefore rested on 2.45 and 2
times the planned bumps. This run measured the top on the plan's map.

1 Bump Map
==========

``bumps.py`` now lays one array on a 50 um pitch, as many whole pitches as the outline
holds each way (11 by 8 on 578.988 x 421.74 um), centred on the outline. The sites are
shared out as a checkerboard with VDD on the south-west site, 44 for each rail. Inside
the array each bump has four bumps of the other rail as its nearest neighbours, and a
rail's bumps stand 71 um apart on the diagonals. Rows or columns of one rail were not
taken, because they leave 100 um between a rail's bumps across them and feed the two
rails unevenly near the spine. A bump stands on the crossing of its rail's M9 and M8
straps nearest to its site, at most 6.1 um across and 2.7 um up or down from it, and is
given to sign-off as three points 6 um apart along its M9 strap, as before::

  bumps.py: 11 x 8 sites, 44 VDD and 44 VSS bumps written to signoff/digest_cluster.toml

2 Measurement
=============

The revision 2 main sources (1f1c9fe) did not reach a routed lane. Detailed routing of
the lane stopped with 606 violations on M4 and V4 at 4 and at 8 threads, so no revision 2
top could be built. Both levels were therefore built from 3bdc29f, the last commit with
the revision 1 RTL, whose flow, grid and sign-off configurations equal those of 1f1c9fe,
with ``make lane-final lane-views lane-equiv cluster-final handoff-lane NUM_CORES=4``.
The router left no violation at either level.

The lane's power was taken from a lane run of ``power,ir,lvs`` (lvs makes the run's
report name the lane's GDS, which the top needs before it counts the lane's own power).
The top was then run with ``--only power,ir -j 2``, once with the old list and once with
the list that ``make cluster-bumps`` wrote. On the old list the top read exactly the
figures of R18, so the layout is that of the release. The top's ``ir`` check gave::

  old map  drop/VDD  0.88175 % (at most 2), 5.55 mV at _11103_ (301.86, 198.99)
  old map  drop/VSS  0.7681 % (at most 2), 4.84 mV at rebuffer608 (280.584, 55.62)
  new map  drop/VDD  1.4027 % (at most 2), 8.84 mV at clkbuf_leaf_4_clock_branch_foot_out (280.314, 10.53)
  new map  drop/VSS  1.4292 % (at most 2), 9 mV at rebuffer1437 (279.936, 199.26)

The figures before and after are given in the following table. The sum counts the
lane's own drop from the same lane run, 0.52% (3.29 mV) on VDD and 0.49% (3.06 mV) on
VSS, which equals R16's.

=========================== ======================= =======================
Figure                      Two arrays (R18)        Checkerboard (R22)
=========================== ======================= =======================
VDD bumps (points)          108 (324)               44 (132)
VSS bumps (points)          88 (264)                44 (132)
cluster power, SS           508.6 mW                508.6 mW
top drop, VDD, worst        0.88% (5.55 mV)         1.40% (8.84 mV)
top drop, VSS, worst        0.77% (4.84 mV)         1.43% (9.00 mV)
top drop, VDD, average      2.00 mV                 6.19 mV
top drop, VSS, average      2.85 mV                 6.31 mV
lane and top, VDD           1.40%                   1.92%
lane and top, VSS           1.26%                   1.92%
=========================== ======================= =======================

Both rails meet the top's 2% share with 0.57 to 0.60 points to spare, and the sum of both
levels stays within 3%. Away from the spine, the worst cell of each 50 um tile reads 6.2
to 7.5 mV. The worst drops lie on the spine, where the foot's clock trunk and the
stations draw the most current, each near a site of column 5 that belongs to the other
rail: at the foot below the VSS bump of row 0 (8.84 mV on VDD), and at the spine's middle
beside the VDD bump of row 3 (9.00 mV on VSS). No change of the grid was needed, so the
layout, its routing and its DRC are those of the release.

3 Not Checked
=============

The top was not put through a whole sign-off run with the new list, and the revision 2
levels were not measured, since their lane did not route. The configuration of the
revision 2 metal-only change (``digest_cluster_eco.toml``), which make no longer runs,
still carries the two old arrays. The drop is static, with ideal supplies at the bumps,
and rests on the SRAM power estimates of the specification.
