====================
R28: Release 1.6 Run
====================

Release 1.6 is commit c5b73ef. It keeps release 1.5's RTL, constraints and flow, and its
benches gain cases at the ports for the mutants of the ring station that survived
release 1.4's and 1.5's benches. It was judged by one command in a fresh clone of that
commit with an empty build folder, on 8 threads, with the locked limits beside the
clone::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

The command started at 02:00 UTC, took 56 minutes and ended with exit status 0.

1 Benches
=========

The ring master of both benches now fails a status or unused-address read that is
acknowledged when first received, a status read answered before an earlier-sent read
to the same station, and an access that is served at once needing a second pass
(Interface Specification, sections 5.1 and 5.2). The new cases are given in the
following table with the mutant of the release draw that each was seen to catch.

================ ======= ======================================================= ==============
Case             Bench   Checks                                                  Mutants
================ ======= ======================================================= ==============
``ring_held``    both    unused reads ahead of two status reads, the first       cluster 24,
                         refused frame held back until every frame is back       96, 107, 109
``ring_full``    both    19 status reads back to back to one station             lane 24
``ring_forget``  lane    a refused unused read is refused again after a ring     lane 30
                         reset and after a core reset
``fetch_pass``   lane    a read to another station passing just ahead of the     lane 96
                         lane's own LEVEL read starts no fetch
``fetch_lanes``  cluster each lane's LEVEL is sampled at the stated instant       cluster 99
================ ======= ======================================================= ==============

Each case was run on a throw-away copy of the RTL with its mutant applied by hand, and
failed there, for example::

  full record station 0: station 6 address 04 answered before the earlier read of 05
  held station 4: station 4 address 07 refused on pass 2, bound 2
  lane 0 LEVEL fetched as 23, expected 22

Cluster mutant 20 (the reset value of ``level_seen`` in lane 0) has no case, because a
lane's core reset always reaches its ring half and drops the fetch, so the value is
never sampled (DR-24).

2 Results
=========

The figures that moved are given in the following table. Every other figure, and the
DEFs of both levels, equal R27's.

====================================== ==================== ====================
Figure                                 Release 1.6 (R28)    Release 1.5 (R27)
====================================== ==================== ====================
lane mutants, all and control          93.3%, 95%           86.7%, 90%
cluster mutants, all and control       90%, 100%            86.7%, 80%
lane coverage, lines and branches      99.7%, 98.5%         99.7%, 98.5%
cluster coverage, lines and branches   100%, 99.5%          100%, 99.5%
====================================== ==================== ====================

The survivors are lane 10, 16 and 94 and cluster 0, 15 and 20, whose reasons the README
gives.

3 Not Run
=========

The check self-test ran on this run's build folder after the run and passed. CI
(``.ci/run`` from an empty environment in a fresh clone) passed on c5b73ef in 15 minutes. The
cluster's mutant copies were run in the four-state simulator only; sign-off's Verilator
run of the mutants check is the only Verilator evidence for them.
