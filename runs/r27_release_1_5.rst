====================
R27: Release 1.5 Run
====================

Release 1.5 is commit 11b4a58. Its RTL, its lane and every stage of its top up to
detailed routing are those of release 1.4. Only the top's routed ECO stage changed, so
that the top's own timing and the cluster view agree with flat timing again at every
class of port. It was judged by one command in a fresh clone of that commit with an
empty build folder, on 8 threads, with the locked limits beside the clone::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

The command started at 00:26 UTC, took 62 minutes and ended with exit status 0.

1 Cause
=======

Release 1.4's port-class check (R25) missed by up to 7.0 ps. The check counts the port
budgets from the register nearest the mean clock arrival, which is the top's own mean in
the top's timing and the mean over the whole block in flat timing. Three causes were
found on the main build.

The ECO stage timed the routed top on the layout tool's own extraction. Sign-off's
extractor, run on the same DEF, gave the lanes' clock pins 6 to 14 ps later arrivals at
SS, against about 1 ps at the top's registers. On the trunk net ``clock_root_out``
(0.16 um wide on M6 and M7) the two extractors gave 832 and 2,455 ohm, and the layout
tool's ignored the via resistances set on the cut layers. Every balance and repair of
the ECO stage was therefore off by that much at sign-off. The lines below are the mean
ring arrivals at SS on release 1.4's routed top, from the two extractions::

  layout tool's extraction    top 261.9 ps   lanes 257.8 ps
  sign-off's extraction       top 263.1 ps   lanes 264.1 ps

The ring subtree roots that reach top registers alone were made eight sizes weaker to
meet the lanes at SS. A weak root's delay shrinks far more from SS to FF than the lanes'
tree does (23.8 ps at SS, 8.1 ps at FF, against 23.9 and 14.5 ps for a BUFx24 in front),
so the top's ring registers stood 11.5 ps before the lanes' at FF.

The core branch trim rounded to whole delay cells of 27 ps, which put six branches that
were 13.5 to 16.5 ps early 10 to 14 ps late, and the top's core registers 3.5 ps after
the lanes' at SS. A lane register's early arrival lies about 2 ps further below its mean
than a top register's, so the hold rows at SS differed by 5.4 ps.

2 Fix
=====

The ECO stage now reads a SPEF that stock OpenROAD extracts from the routed DEF with the
kit's rules and via resistances (``flow/cluster/extract.tcl``), which reproduced
sign-off's arrivals to 0.1 ps. The ring roots keep their size and take buffers in front.
Of five sets of BUFx12f and BUFx24, each with the roots up to four sizes weaker, the
stage keeps the one whose larger error at SS and FF is least, reading each corner's
arrival on its own. The core trim takes the count of delay and small cells nearest each
branch's error, and the core centre resizes each branch root in turn towards 2 ps after
the lanes at SS (4 ps before). The ECO log of the release run gives::

  eco: ring clock, 3 top-only subtrees, top registers 28.2 ps early at SS, 22.2 ps at FF
  eco: ring clock roots 0 sizes weaker with BUFx12f+BUFx12f in front, top registers -1.0 ps early at SS, 5.1 ps at FF
  eco: core clock, top registers -0.2 ps before the aim

3 Results
=========

The stages of the run are given in the following table.

=================================== =========================================================
Stage                               Result
=================================== =========================================================
layouts                             lane and cluster DEFs byte-identical to those of the main
                                    build folder (8 threads), from which ``runs/signoff.csv``
                                    was recorded; the lane's equal release 1.4's
``digest_lane`` sign-off            SIGNOFF PASS, 29 checks, ``lock``, the release bars and
                                    the record compared
``digest_cluster`` sign-off         SIGNOFF PASS, 30 checks, the same, and ``levels`` on the
                                    lane's report
hand-off views                      written and read back, both levels
project checks                      all twelve passed
=================================== =========================================================

The figures that moved are given in the following table beside those of release 1.4.

====================================== ==================== ====================
Figure                                 Release 1.5 (R27)    Release 1.4 (R25)
====================================== ==================== ====================
top setup at SS, hold at FF            +16.2, +14.7 ps      +1.1, +13.9 ps
flat setup at SS, hold at FF           +14.0, +14.9 ps      +3.4, +13.9 ps
top against flat timing, worst row     3.7 ps               6.1 ps
cluster view against flat, worst row   3.6 ps               7.0 ps
rows over 5 ps                         0 of 33              11 of 33
top ring mean against lanes, SS / FF   +2.3 / -4.3 ps       -0.7 / -11.5 ps
top core mean against lanes, SS / FF   +0.9 / -3.2 ps       +3.5 / -1.8 ps
worst lane port margin, ``shift``      +7.7 ps (output      +14.4 ps
                                       hold)
skew at FF                             48.9 ps              49.1 ps
top cell area (sign-off)               2,391.6 um2          2,384.8 um2
====================================== ==================== ====================

Insertion delay (461.7 and 311.5 ps), skew at SS (58.8 ps), IR drop (top 1.45% and
1.41%), power (513.7 mW) and every figure of the lane are unchanged. The ``shift``
output hold of the ring chain's ``scan_out[3]`` at FF fell by 6.7 ps, because the top's
ring registers, which capture it, now stand 7 ps later at FF.

4 Not Run
=========

The check self-test (``make check-selftest``) ran on this run's build folder after the
run and passed. CI (``.ci/run`` from an empty environment in a fresh clone) passed on
11b4a58 in 19 minutes, after this run. The flows were not run with another thread count.
Sign-off's extraction and the layout tool's disagree on the trunk's wide nets, and the
wire as drawn is as wide as its rule. The balance follows sign-off's extraction, so the
layout tool's timing of the same layout puts the lanes' clock a few picoseconds earlier
against the top's; the flow's own report of the ECO stage reads +20.1 ps of setup at SS
and +14.4 ps of hold at FF on it.
