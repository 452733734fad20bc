=========================================
R19: Revision 2 as a Metal-Only Change
=========================================

Revision 2 adds the buffer-full flag to ``LEVEL`` of every lane and the new ``IDENT``
values (Interface Specification, section 5.5). It was mapped onto spare cells of the
final layouts of both levels, routed, and judged in the main build folder at the commits from
36a5754 to a251abb, which added the step, the benches, the revision 2 lane's view stamp
and floorplan copy, and the mapping's self-test. The release layouts that it starts from
were built in the same folder by ``make signoff NUM_CORES=8``, which signed off both
levels of revision 1 with the figures of R18.

The release layouts were rebuilt with ``make signoff NUM_CORES=8`` at commit 5d985a3.
Both revision 1 sign-offs passed (lane 29 checks, cluster 30). The cluster's hand-off
views then failed, because a partial make call of the revision 2 work during that run
had rerun the cluster's final step, which removes the GDS before the GDS step writes it
again, and that call did not ask for the GDS. The port-class check failed for the
missing views. ``make cluster-final handoff-cluster`` then wrote a GDS whose DEF
equalled the signed-off one, and the views. The same partial call, given another
thread count, had rebuilt the lane, whose content came out the same.

1 Cone Ends
===========

The patched RTL was synthesized with each level's own script. The mapping compared every
register input and output port of the changed layout with that netlist on the same
random values (scan outputs aside), and the changed cone ends are listed in the
following table.

=================================== ============== ======================================
Cone end                            Level          Change
=================================== ============== ======================================
``buffer_filled`` D (new register)  lane           set by ``level_seen[7]``, cleared by
                                                   the core reset
``u_ring.holding[31]`` D            lane           ORs in ``buffer_filled |
                                                   level_seen[7]`` at ``LEVEL``
``u_ring.frame_out[8]``, ``[9]`` D  lane           inverted in an ``IDENT`` response
``u_ring_top.frame_out[0]``,        top            inverted in an ``IDENT`` response
``[1]`` D
=================================== ============== ======================================

Comparison: 6,282 lane and 3,478 top cone ends, none differing. No gate was left without
a load, so none was freed.

2 Spares Used
=============

The spares that each group gave are listed in the following table. Reach is the
largest distance in um from a spare to a pin of a net that it joins, within the 40 um
that the mapping allows.

============== ======== ============================================== ===========
Level          Group    Cells                                          Reach um
============== ======== ============================================== ===========
lane           top_0    ``DFFASRHQNx1`` (``spare_top_0_21``),          16.1
                        ``NAND2x1``, ``INVx2``, two ``NOR2x1``,
                        ``AO22x1``
lane           ring_0   ``NAND2x1``, ``INVx2``, two ``XOR2x1``         11.6
top            foot_1   ``NAND2x1``, ``NOR2x1``, two ``XOR2x1``        31.6
============== ======== ============================================== ===========

Each signal that the recipes reuse was found as one net of the layout (lane: the core
reset copy ``net2721``, the capture enable ``net2298``, the address-not-0x07 decode
``_10128_``, the addressed read ``_09763_`` and the address-0 decode ``_09698_``; top: the
addressed read ``_05997_``, bits 37:33 zero ``_06018_`` and bit 32 ``_05998_``). The
lane's change moved 33 pins, created 10 nets and routed 22 nets again; the top's moved
14 pins, created 4 nets and routed 10 again. The router left no violation at either
level. ``make rev2-map-selftest`` gave the mapping three spoiled copies of the lane's
recipe, and it stopped on each::

  spare_map: filled_next needs cell type OA21x2, and group top_0 has none free
  spare_map: 2 cone ends differ from the patched netlist
  spare_map: full_low puts a INVx2 on chain net _00256_, which only NAND2, NOR2, AO22, XOR2 inputs may load

The first asks for an ``OA21x2`` in place of each ``NOR2x1``, the second feeds the
``IDENT`` XOR2s from the select's NAND2 in place of its inverter, and the third hangs the
flag's inverter on ``level_seen[7]`` QN.

3 Timing Before and After
=========================

The slack at each changed cone end, with the flow's extraction of each layout
(``make rev2-paths``), is given in the following table in ps. The new wires are not
buffered. The flag flop's hold at FF is 36.3 ps, so the spare ``BUFx4`` held ready for
its D pin is not used.

=================================== ====== =============== ===============
End                                 Corner Setup, 1 to 2   Hold, 1 to 2
=================================== ====== =============== ===============
lane ``u_ring.holding[31]`` D       SS     222.1 to 180.3  96.5 to 128.7
lane ``u_ring.holding[31]`` D       FF     512.6 to 493.6  38.9 to 53.8
lane ``u_ring.frame_out[8]`` D      SS     401.2 to 329.5  108.8 to 150.1
lane ``u_ring.frame_out[8]`` D      FF     637.0 to 602.2  46.6 to 66.0
lane ``spare_top_0_21`` D (flag)    SS     385.0           85.4
lane ``spare_top_0_21`` D (flag)    FF     599.9           36.3
top ``u_ring_top.frame_out[0]`` D   SS     8909.2 to       123.7 to 176.9
                                           8808.7
top ``u_ring_top.frame_out[0]`` D   FF     9457.3 to       51.8 to 79.9
                                           9409.5
=================================== ====== =============== ===============

The lane's worst slacks did not move: sign-off read setup +43.2 ps and hold +16.1 ps
(FF) for both revisions.

4 Sign-off and Checks in the Main Build
=======================================

The lane's revision 2 configuration first ran in full before its figures were recorded.
It passed 29 checks and failed only ``record``, because ``runs/signoff.csv`` had no row
for it yet. ``--record`` runs of the figure checks of both configurations then wrote
their rows (commit f868b8f). At that commit ``make rev2-signoff`` ran both
configurations in full, and both gave SIGNOFF PASS, as given in the following table.

====================== ======= ===================================================
Configuration          Passed  Among them
====================== ======= ===================================================
``digest_lane_eco``    30      ``frozen`` (base layers, ports, pins, pin order,
                               outline, clock tree), ``equiv`` against the
                               resynthesized patched RTL, ``bench`` and
                               ``gatesim`` with the merged revision 2 runs,
                               ``crossings``, ``clocks``, ``slack``, goals (22
                               nets rerouted), ``record``
``digest_cluster_eco`` 31      the same, and ``levels`` on the revision 2 lane's
                               report (11 nets rerouted)
====================== ======= ===================================================

Sign-off read the revision 2 lane at +43.2 ps setup (SS) and +16.1 ps hold (FF), as
revision 1, and the top at +15.6 ps setup and +15.0 ps hold, against +15.2 ps and
+15.0 ps. The top's DRC took 91 minutes, since it shared the machine with another
sign-off run.

``make rev2-handoff`` then wrote and read back the hand-off views of both revision 2
levels, and ``make rev2-checks`` (commit 6283757) ran every project check on the
revision 2 folder. All twelve passed, the port-class check with its largest rows at 4.8
ps (the top's own timing against flat timing) and 4.7 ps (the cluster view), against
4.7 ps and 4.5 ps for revision 1. The flat, clock-tree, budget, hold-buffer and SLVT figures equal revision
1's: flat setup +16.3 ps (SS) and hold +15.0 ps (FF), insertion 468.4 ps (SS) and
315.2 ps (FF), skew 60.5 ps and 48.5 ps. The scan check found the flag flop of each
lane as the one unscanned functional flop. ``make rev2-netlist-bench`` passed its 5
runs on the revision 2 netlists.

5 Not Checked Here
==================

The cluster's gate-level runs simulate the lanes as RTL, so the revision 2 lane
netlist meets the cluster's cases only in ``make rev2-netlist-bench``, which runs 5
cases in the four-state simulator without timing. The release run of both revisions
in a fresh clone (R20) had passed revision 1 in full, built revision 2 with DEFs equal
to this build's, and passed ``digest_lane_eco`` (30 checks) when this record was
written. Its ``digest_cluster_eco`` sign-off had not ended.
