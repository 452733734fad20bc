===========
Run Records
===========

1 Runs
======

Each run that decided something is listed in the following table, with the commit it
was made from. Times are in ps at SS (0.63 V, 100 C) in ``func`` mode with 5% OCV and
27 ps uncertainty. Until the clock tree is built, clocks are ideal and parasitics are
estimated from placement. Hold is at SS before the tree. Area is standard-cell area
without macros and taps.

==== ========== ======= ============== =================== ======= ======== ====== ======== ===== ========
Run  Date       Commit  Level          Stage reached       WNS     TNS      Hold   Overflow DRC   Area um2
==== ========== ======= ============== =================== ======= ======== ====== ======== ===== ========
R1   2026-12-22 5814630 lane           synthesis (sweep)   see R1  see R1   n/a    n/a      n/a   see R1
R2   2026-12-22 5814630 lane           placement           +14.8   0        +16.1  n/a      n/a   4,623
R3   2026-12-22 5814630 cluster        placement           +18.2   0        +5.2   n/a      n/a   n/a
R4   2026-12-22 800147d lane           placement           +12.5   0        +16.4  n/a      n/a   5,036
R4   2026-12-22 800147d cluster        placement           +53.8   0        +1.6   n/a      n/a   1,930
R5   2026-12-22 02622b8 lane           routed, GDS         +37.2   0        +9.5   0        0     5,286
R6   2026-12-22 56d849b cluster        routed, merged GDS  +28.8   0        +6.4   0        0     2,297
R7   2026-12-22 58f5360 lane           routed, GDS         +31.8   0        +17.0  0        0     5,280
R8   2026-12-22 28fa96a cluster        ECO on routed top   +13.6   0        +12.8  n/a      0     n/a
R9   2026-12-22 28fa96a cluster        routed, merged GDS  +22.7   0        +10.8  0        0     n/a
R11  2026-12-22 31bc55a lane           routed, GDS         +31.8   0        +17.0  0        0     5,280
R11  2026-12-22 31bc55a cluster        routed, merged GDS  +14.7   0        -0.8   0        0     2,285
R12  2026-12-23 e79ebf1 lane           routed, GDS         +31.8   0        +17.0  0        0     5,280
R12  2026-12-23 e79ebf1 cluster        routed, merged GDS  +29.6   0        +0.8   0        0     2,277
R13  2026-12-23 65f5904 cluster        routed, merged GDS  +21.4   0        +5.1   0        0     2,292
R15  2026-12-23 98fa62c cluster        ECO on routed top   +23.3   0        +6.2   0        0     n/a
R15  2026-12-23 1ff0038 cluster        ECO on routed top   +13.3   0        +6.2   0        0     n/a
R16  2026-12-23 1ff0038 lane           routed, GDS         +33.0   0        +15.9  0        0     5,265
R16  2026-12-23 1ff0038 cluster        ECO on routed top   +13.3   0        +6.2   0        0     2,166
R17  2026-12-23 8fd1939 cluster        ECO on routed top   n/a     n/a      n/a    0        0     2,162
R18  2026-12-23 cc4c226 lane           routed, GDS         +33.0   0        +15.9  0        0     5,265
R18  2026-12-23 cc4c226 cluster        ECO on routed top   n/a     n/a      n/a    0        0     2,162
R19  2026-12-24 36a5754 lane rev. 2    metal-only, GDS     +33.0   0        +16.0  n/a      0     5,265
R19  2026-12-24 36a5754 cluster rev. 2 metal-only, GDS     n/a     n/a      n/a    n/a      0     2,162
R21  2026-12-24 bead299 lane           routed, GDS         +33.0   0        +15.9  0        0     5,265
R21  2026-12-24 bead299 cluster        ECO on routed top   n/a     n/a      n/a    0        0     2,162
R21  2026-12-24 bead299 lane rev. 2    metal-only, GDS     +33.0   0        +16.0  n/a      0     5,265
R21  2026-12-24 bead299 cluster rev. 2 metal-only, GDS     n/a     n/a      n/a    n/a      0     2,162
R23  2026-12-24 6a35ce6 lane           routed, GDS         +30.6   0        +18.7  0        0     5,383
R23  2026-12-24 6a35ce6 cluster        ECO on routed top   +23.2   0        +14.2  0        0     2,340
R24  2026-12-24 b614aaa cluster        ECO on routed top   +24.8   0        +14.5  0        0     2,369
R26  2026-12-24 1f1c9fe lane           detailed route      n/a     n/a      n/a    0        606   n/a
R26  2026-12-24 18d9537 lane           routed, GDS         +37.5   0        +11.4  0        0     5,285
R26  2026-12-24 18d9537 cluster        ECO on routed top   +11.0   0        +14.1  0        0     2,178
R25  2026-12-24 03cebfe lane           routed, GDS         +24.9   0        +15.0  0        0     5,797
R25  2026-12-24 03cebfe cluster        ECO on routed top   +15.1   0        +15.0  0        0     2,385
R27  2026-12-25 8925207 cluster        ECO on routed top   +20.1   0        +14.4  0        0     2,392
R27  2026-12-25 11b4a58 lane           routed, GDS         +24.9   0        +15.0  0        0     5,797
R27  2026-12-25 11b4a58 cluster        ECO on routed top   +20.1   0        +14.4  0        0     2,392
R28  2026-12-25 c5b73ef lane           routed, GDS         +24.9   0        +15.0  0        0     5,797
R28  2026-12-25 c5b73ef cluster        ECO on routed top   +20.1   0        +14.4  0        0     2,392
==== ========== ======= ============== =================== ======= ======== ====== ======== ===== ========

From R5 on, clocks are propagated through the built tree, parasitics are extracted from
the routed wires, and hold is at FF. Overflow counts global-route edges with more wires
than tracks. R7 was made on a working tree whose changes were committed in 58f5360, and
its layout equals that of R11. R8 and R9 took the lane of R5, on a working tree whose
changes were committed in 28fa96a. The top's hold of R11 and R12 is read against the
flow's own credit requirement, 25 ps tighter than the signed constraints (R11, section 2);
sign-off reads +13.3 ps and +8.7 ps. R13 took the lane of R12. From R15 on the top's figures
are those of the routed ECO stage, whose own report picks its reference register again in
each session and reads the ring inputs' hold 5 to 14 ps below sign-off. Sign-off reads
the two R15 tops at +20.1 / +14.6 ps and +7.0 / +14.5 ps (setup / hold). Both R15 rows
carry the spare cells and the lane of 4b054fe. The stage figures of R17 and R18's top
were not taken from the flow's reports; sign-off reads R18's top at +15.2 / +15.0 ps. R21's
layouts are byte-identical to those of the main build folder, R19's revision 2 among
them; sign-off reads its tops at +15.2 / +15.0 ps (revision 1) and +15.6 / +15.0 ps
(revision 2).

R2 and R3 ran on a working tree whose flow scripts were committed later, in dc2557b,
with ``BYTES_PER_CYCLE`` at 4. R4 is the first run wholly from committed files.

The full sign-off runs are listed in the following table, failed ones included. Runs
made on a working tree name the commit that later held their fix.

===================== ========== ======= ============== ============================================
Run                   Level      Commit  Verdict        Failed checks and figures
===================== ========== ======= ============== ============================================
R5, first             lane       02622b8 FAIL           electrical (``scan_en`` tree 376 ps at SS, limit
                                                        320), crossings (42 unlisted), record
R5                    lane       02622b8 PASS           none (27 passed, record written)
R6, first             cluster    02622b8 FAIL           equiv, rtl, gatesim, power, ir (``lane_id`` bits
                                                        of seven lanes undriven), crossings
R6, grid 1            cluster    56d849b FAIL           ir (14.5% VDD, 10.5% VSS), record
R6, grid 2            cluster    56d849b FAIL           ir (7.09% VDD, 5.32% VSS), record
R6, cut lane straps   cluster    3b02472 PASS           none (29 passed, record written)
R5, check of record   lane       7ef4434 PASS           none (28 passed, record compared)
R11, record           lane       5478be5 PASS           none (29 passed, record compared against
                                                        the figures of the lane's --record run)
R11, release          lane       31bc55a PASS           none (29 passed, release bars, record
                                                        compared)
R11, release          cluster    31bc55a PASS           none (30 passed, release bars, record
                                                        compared); the project's flat timing
                                                        check failed in the same run (-1.7 ps)
R12, release          lane       e79ebf1 PASS           none (29 passed, release bars, record
                                                        compared)
R12, release          cluster    e79ebf1 PASS           none (30 passed, release bars, record
                                                        compared); every project check passed
R15, record           lane       4b054fe PASS           none (28 passed, record written; fresh
                                                        clone, stopped release run)
R15, record           cluster    4b054fe PARTIAL        record's checks only (14 passed, record
                                                        written)
e26c613, release      lane       e26c613 PASS           none (29 passed, release bars, record
                                                        compared)
e26c613, release      cluster    e26c613 stopped        26 checks passed, stopped in drc once
                                                        1ff0038 replaced the design (R16)
R16, release          lane       1ff0038 PASS           none (29 passed, release bars, record
                                                        compared)
R16, release          cluster    1ff0038 PASS           none (30 passed, release bars, record
                                                        compared); every project check passed
R16, record           cluster    1ff0038 PARTIAL        record's checks only (14 passed, record
                                                        written from R16's build)
R18, release          lane       cc4c226 PASS           none (28 passed, release bars, record
                                                        compared; lock passed in a run of its own)
R18, release          cluster    cc4c226 PASS           none (29 passed, release bars, record
                                                        compared; lock passed in a run of its
                                                        own); every project check passed
R18, record           cluster    cc4c226 PARTIAL        record's checks only, record written from
                                                        R18's build
R19                   lane       5d985a3 PASS           none (29 passed, record compared)
R19                   cluster    5d985a3 PASS           none (30 passed, record compared); the
                                                        cluster's hand-off views and port-class
                                                        check then failed on a GDS that a partial
                                                        make call had removed (R19)
R19                   lane rev2  36a5754 FAIL           record (no row yet); 29 passed, frozen and
                                                        equiv among them
R19, record           lane rev2  f868b8f PARTIAL        record's checks only, record written
R19, part             top rev2   36a5754 PARTIAL        structure, equiv, rtl, frozen passed
R19, record           top rev2   f868b8f PARTIAL        record's checks only, record written
R19, full             lane rev2  f868b8f PASS           none (30 passed, record compared)
R19, full             top rev2   f868b8f PASS           none (31 passed, record compared, levels on
                                                        the revision 2 lane's report)
R20, release          lane       f868b8f PASS           none (29 passed, lock, release bars, record
                                                        compared)
R20, release          cluster    f868b8f PASS           none (30 passed, lock, release bars, record
                                                        compared); every project check passed
R20, release          lane rev2  f868b8f PASS           none (30 passed, lock, release bars, record
                                                        compared)
R20, release          top rev2   f868b8f stopped        still running when the session's stop ended
                                                        it
R21, release          lane       bead299 PASS           none (29 passed, lock, release bars, record
                                                        compared)
R21, release          cluster    bead299 PASS           none (30 passed, lock, release bars, record
                                                        compared); every project check passed
R21, release          lane rev2  bead299 PASS           none (30 passed, lock, release bars, record
                                                        compared)
R21, release          top rev2   bead299 PASS           none (31 passed, lock, release bars, record
                                                        compared); every project check passed on
                                                        both revisions
R21, record           all four   bead299 PARTIAL        record's checks only, from R21's build;
                                                        every row unchanged
R22, power            lane       3bdc29f PARTIAL        power, ir, lvs only (3 passed), for the
                                                        lane's power at the top
R22, two arrays       cluster    3bdc29f PARTIAL        power, ir only (2 passed); VDD 0.88%,
                                                        VSS 0.77% on 108 and 88 bumps
R22, checkerboard     cluster    5eaba46 PARTIAL        power, ir only (2 passed); VDD 1.40%,
                                                        VSS 1.43% on 44 bumps each
R25, record           lane       fd2c39e PARTIAL        record's checks only (13 passed), from the
                                                        main build folder; record written
R25, record           cluster    006596c PARTIAL        the same (13 passed), after a first run
                                                        whose power and ir stopped on a buffer
                                                        named as its net (fixed in 006596c)
R25, release          lane       03cebfe PASS           none (29 passed, lock, release bars,
                                                        record compared)
R25, release          cluster    03cebfe PASS           none (30 passed, the same, levels on the
                                                        lane's report); port-class check failed
R27, part             cluster    8925207 PARTIAL        timing, clocks, sdc and placement groups
                                                        only (9 passed), on the main build, for
                                                        the port-class check; setup +16.2 ps
R27, record           cluster    c99f87b PARTIAL        record's checks only (13 passed), from the
                                                        main build folder; record written
R27, release          lane       11b4a58 PASS           none (29 passed, lock, release bars,
                                                        record compared)
R27, release          cluster    11b4a58 PASS           none (30 passed, the same, levels on the
                                                        lane's report); every project check passed
R28, function         lane       45fd565 PARTIAL        lock, design, bench, coverage, mutants
                                                        (5 passed); mutants 93.3% and 95%
R28, function         cluster    45fd565 PARTIAL        the same (5 passed); mutants 90% and 100%
R28, release          lane       c5b73ef PASS           none (29 passed, lock, release bars,
                                                        record compared)
R28, release          cluster    c5b73ef PASS           none (30 passed, the same, levels on the
                                                        lane's report); every project check passed
R28, function         lane       9f669d2 PARTIAL        lock, design, bench, coverage, mutants
                                                        (5 passed) after the benches' shared
                                                        ring task; mutants 93.3% and 95%
===================== ========== ======= ============== ============================================

2 Records
=========

* ``r1_bytes_per_cycle.rst``: lane size against ``BYTES_PER_CYCLE`` (R1).
* ``r2_lane_placement.rst``: first placed lane, Vt choice in repair (R2, R4).
* ``r3_cluster_placement.rst``: station regions and the foot of the top (R3, R4).
* ``r5_lane_route.rst``: lane clock tree, routing and sign-off (R5).
* ``r6_cluster_route.rst``: cluster trunk, routing, supply drop and sign-off (R6).
* ``r7_lane_margins.rst``: lane supply drop, hold and input budget margins (R7).
* ``r8_cluster_eco.rst``: timing ECO stage of the top, run once (R8).
* ``r9_cluster_repeatable.rst``: repeatable top builds and the ingress margins (R9).
* ``r10_views.rst``: hand-off views and the lane's functional-ECO path (R10).
* ``r11_release.rst``: first end-to-end run from a fresh clone, flat timing missed (R11).
* ``r12_second_run.rst``: ingress setup margin and the second end-to-end run, release 1.0
  (R12).
* ``r13_gds_outline.rst``: cluster pins past the die edge, views read-back of the DEF,
  database and GDS outline (R13).
* ``r14_view_agreement.rst``: the top's own timing and the cluster view against flat
  timing at each class of port (R14).
* ``r15_clock_classes.rst``: clock threshold classes, balance target and hold margins
  (R15).
* ``r16_release_1_1.rst``: the end-to-end run of release 1.1 (R16).
* ``r17_view_agreement.rst``: causes of the cluster view's errors, per-corner views,
  the ring clock pin and the port-class check (R17).
* ``r18_release_1_2.rst``: the end-to-end run of release 1.2 (R18).
* ``r19_revision_2.rst``: revision 2 as a metal-only change of both levels (R19).
* ``r20_release_1_3.rst``: the unfinished release run of release 1.3 (R20).
* ``r21_release_1_3.rst``: the release run of release 1.3, both revisions (R21).
* ``r22_bump_map.rst``: the top's IR drop on the plan's bump map (R22).
* ``r23_scan_enable.rst``: ``scan_en`` timed in ``shift`` mode at both levels (R23).
* ``r24_lane_scan_enable.rst``: the lane ``scan_en`` pins on a buffer chain up the spine
  (R24).
* ``r25_release_1_4.rst``: the release run of release 1.4, sign-off passed at both
  levels and the port-class check missed (R25).
* ``r26_new_lane_outline.rst``: the first layout of revision 2's RTL, a failed lane route
  and the frozen lane outline (R26).
* ``r27_release_1_5.rst``: the top's clock balance and ECO on sign-off's extraction, and
  the release run of release 1.5 (R27).
* ``r28_release_1_6.rst``: benches that catch the ring station's surviving mutants, and
  the release run of release 1.6 (R28).

Excerpts of the latest full sign-off run of each level are in ``signoff/``, written by
``scripts/signoff_excerpt.py`` from each run's log and report (``checks.txt`` by
``scripts/checks_record.sh``), and
``signoff.csv`` holds the figures that sign-off's record check compares, written by
``signoff run --record``.

Layout pictures of each level are in ``pictures/``. Each is the flow's own picture of
that stage (``flow/lane/picture.tcl``, ``flow/cluster/picture.tcl``), scaled down with
ImageMagick (``convert -resize 1000x -colors 64``).
