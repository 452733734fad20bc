==========================================
R11: Release Build and its End-to-End Run
==========================================

Both levels were built and judged by one command from a fresh clone of commit 31bc55a,
with an empty build folder and 4 threads::

  make signoff NUM_CORES=4 SIGNOFF_FLAGS=--release

The command builds the lane to GDS and its views, proves the placed lane against the RTL,
builds the top with the eight lanes merged, writes the hand-off views of both levels,
runs sign-off of the lane and then of the top with the release bars, and runs the
project's own checks. It started at 22:59:57 UTC and ended after 73 minutes (4,399 s) with exit status 2,
because one of the project's checks failed.

1 Before the Run
================

The layouts of R7 to R9 were made in separate build folders. The first rebuild of both
levels in the main build folder (commit f60607f) failed nothing, but the project's flat
timing check read 0.0 ps of hold at FF on ``u_ingress.in_credit[7]`` to ``in_credit[7]``
and +8.3 ps of setup at SS on ``in_ctx[9]``::

  func  FF  hold       0.0 ps  u_ingress.in_credit[7]$_DFF_P_/QN -> in_credit[7]
  func  SS  setup      8.3 ps  in_ctx[9] -> u_ingress.ctx_q[9]$_DFF_P_/D

The flow and the top's own sign-off time the top with the lanes as timing views, so the
top's port delays count from a register of the top. Flat timing counts them from a
register of a lane, near the mean of all 50,600. At FF that register was clocked at
272.2 ps and the credit flop at 212.5 ps. The lanes' tree is built of low-threshold
buffers and the top's trunk of regular ones, and the two do not scale alike from SS to
FF, so a top balanced at SS is early against the lanes at FF. The flow saw enough hold
on the credit outputs and added nothing. It now repairs them against a minimum output
delay of -25 ps, which stays in the flow's own constraints (5478be5). In a build of that
commit the credit outputs left the worst list, and the worst flat hold became +7.6 ps at
``ring_in_data[20]``. The worst flat setup moved to +3.2 ps at ``in_data[44]``, the
ingress input paths, which carry up to 145 ps of hold delay cells for the fast corner.

Sign-off's record check compares the main figures with ``runs/signoff.csv``, so the
figures were renewed by ``--record`` runs on that build. The top's first record run read
no lane power, because a sign-off run of the lane started by ``make -n signoff`` had been
stopped and had left the lane's report missing. Its power (4.7 mW) and drop were thrown
away, and ``power`` and ``ir`` were recorded again after a full lane run (SIGNOFF PASS,
29 passed, record compared). ``make -n`` ran the recipe because the judging line called
make, and it now calls make through a copy of its name (c4ff114). The renewed figures are
commit 31bc55a.

2 Layout
========

The fresh clone's lane and top DEFs were byte-identical to those of the main build
folder, which was built from another path. The figures of each stage are given in the
following table, from the flow's stage reports (``func`` mode, ps, lanes as views at the
top).

=========== ============ ======= ======= ======= ======== ======== ====== =========
Level       Stage        Setup   Hold SS Hold FF Cells    Area um2 Hold   SLVT
                         SS                                        buf
=========== ============ ======= ======= ======= ======== ======== ====== =========
lane        placement    +22.3   +6.0    n/a     33,622   n/a      n/a    8.3%
lane        clock tree   +23.7   +50.4   +14.1   35,754   5,224    3.0%   5.8%
lane        global rt.   +13.4   +51.4   +19.0   36,254   5,280    3.6%   6.0%
lane        final        +31.8   +49.3   +17.0   36,254   5,280    3.6%   6.0%
top         clock tree   -3.5    +38.0   +6.1    12,818   2,265    3.9%   0%
top         global rt.   +12.7   +42.7   +4.8    13,066   2,285    n/a    0%
top         routed       +14.7   +34.3   -0.8    13,066   2,285    4.6%   0%
=========== ============ ======= ======= ======= ======== ======== ====== =========

The top's routed hold at FF of -0.8 ps is against the flow's own credit requirement,
25 ps tighter than the signed constraints. Global routing of the top overflowed on no
layer, and the router left no violation at either level.

3 Sign-off
==========

Sign-off passed at both levels with the release bars, the record compared against
``runs/signoff.csv`` and the outline goals (excerpts in ``signoff/``)::

  SIGNOFF PASS digest_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS digest_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of the two runs are given in the following table.

=========================== ===================== ============================
Figure                      Lane                  Top
=========================== ===================== ============================
setup, SS                   +41.9 ps              +10.0 ps (``in_data[44]``)
hold, FF                    +17.9 ps              +13.3 ps (``ring_in_data[20]``)
drop VDD / VSS              0.52% / 0.56% (1%)    1.01% / 0.85% (2%)
power, SS, workload         62.9 mW               507.6 mW (lanes included)
cells placed                36,254                13,066 (252,997 with the lanes)
coverage, lines / branches  100% / 99.2%          100% / 99.4%
mutants, all / control      93.3% / 95%           90% / 100%
DRC, LVS, equivalence       pass                  pass
=========================== ===================== ============================


4 Project Checks
================

Ten of the eleven checks passed, and the flat timing check failed::

  CHECK flat_timing FAIL: setup func SS -1.7 ps
    func  SS  setup     -1.7 ps  in_data[44] -> u_ingress.data_q[44]$_DFF_P_/D
    func  SS  setup     -0.6 ps  in_data[39] -> u_ingress.data_q[39]$_DFF_P_/D
    func  FF  hold       6.5 ps  (worst hold, out_data[12])

It read both levels with the parasitics that sign-off had just extracted, at their
slow and fast RC corners. The same layouts, read with the flow's own extraction in the
main build folder, had given +3.2 ps. The figures of the other checks are given in the
following table.

========================================== ============================================
Check                                      Result
========================================== ============================================
insertion delay, SS / FF (limit 595 ps)    523.2 ps / 329.4 ps
skew of both levels, SS / FF (100 ps)      77.1 ps / 63.3 ps
lane budgets, eight contexts, worst        func input hold +13.0 ps, shift input hold
                                           +1.9 ps (``u_lane_1/scan_in[3]``, ring clock)
latency, beat to buffer / to credit        5 / 4 cycles (limit 6)
hold buffers, lane / top                   3.7% / 5.0% of cell area (limit 10%)
SLVT share, lane / top                     6.0% / 0%
lane utilization, floorplan / routed       51.9% / 53.9% (52% +/- 2%), top 83.1%
four-state reset, RTL and netlists         pass
scan shift, 4 lane and 36 top chains       pass, ring chains shifted on ``ring_clk`` alone
========================================== ============================================

``make check-selftest`` ran on the main build folder at commit 31bc55a, and every check
failed on its corrupted input.

5 Not Run or Left Open
======================

The design is not signed off, because the flat timing check failed, and the miss is in
``signoff/pending``. Its cause lies at the top's ingress. The ingress inputs carry up to
145 ps of hold delay cells at SS, sized at FF against a port reference among the top's
own registers. Against the lanes' registers, which flat timing uses, the foot flops are
clocked early at SS, and the OCV derates on about 440 ps of tree do the rest. A fix
needs the top's tree to scale with the lanes' from SS to FF, or the ingress hold cells
to be sized against the flat reference. Neither was made in this run.

The hand-off views were written and read back, but the database and DEF views were not.
``signoff run --release`` found nothing open, as the pending list was then empty. A
second run after a fix was not made.
