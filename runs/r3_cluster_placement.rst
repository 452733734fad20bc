================================
R3: Station Regions and the Foot
================================

The top's logic stands in regions: the foot at the south end, a band for each row's
station and one for the mid station on the spine, and the egress at the north end. The
placements tried are given in the following table (SS, ``func``, lane views of the
placed lane).

==================================================== ====================== ====================
Layout                                               After global placement After repair
==================================================== ====================== ====================
regions over the whole spine and foot                placer stopped          n/a
station bands, foot 160 um wide                      -311.9 / -8,101         -164.7 / -5,117
foot 100 um wide                                     -289.7 / -7,524         -87.9 / -1,271
repair buffers pushed out of their regions           -271.9 / -7,376         -365.8 / -10,139
repair buffers join the region they stand in         -221.3 / -5,685         +0.2 / 0
T-shaped foot (R3)                                    -139.1 / -3,563         +18.2 / 0
==================================================== ====================== ====================

The worst paths run from the foot's input flops to the rule checks and the status
counters (``u_ingress.records``, ``accepted_q``), and from each context bit to the eight
lanes' open-context compares. Repair buffers that the flow created outside any region
were moved away by legalization, which lengthened these paths, so new buffers now join
the region in which they stand. The T-shaped foot gives the rule checks room near the
ingress pins and the spine.

R4 (commit 800147d, ``BYTES_PER_CYCLE`` 3) gave -123.1 ps after global placement and
+53.8 ps after repair, hold +1.6 ps. The outline is 592.4 by 421.7 um, wider than the
planned 550 um because the lane came out at 281.1 by 90.5 um.

Open: the fan-out of the context compare makes the foot sensitive to placement. Selecting
the addressed lane's open context before the compare would remove most of it.
