====================
R18: Release 1.2 Run
====================

Release 1.2 is commit cc4c226. It was judged by one command in a fresh clone of that
commit with an empty build folder, on 4 threads::

  make signoff NUM_CORES=4 SIGNOFF_FLAGS=--release

The command built both levels to GDS, wrote and read back the lane's hand-off views,
ran the full sign-off of the lane and then of the cluster with the release bars, wrote
and read back the cluster's hand-off views from sign-off's extraction, and ran the
project's own checks. It took 109 minutes and ended with exit status 0. The port-class
check's six flat sessions, two rounds of four side by side on one thread each, account
for most of the 31 minutes over R16.

1 Changes Against Release 1.1
=============================

The changes of release 1.2 are given in the following table with the run records that
measured them. The RTL is unchanged since e0d1de3.

==================================================== ========== ========================
Change                                               Commit     Record
==================================================== ========== ========================
views of each mode and corner in sessions of their   e760c06    R17
own, the cluster's from sign-off's extraction, the
stated mean clock arrival, ``shift`` views
buffer at the ``ring_clk`` pin, ring and core        8fd1939    R17, plan section 6
branch roots sized in the routed ECO stage
port-class comparison as a project check, with TT    ed4d6f5    R17
==================================================== ========== ========================

2 Results
=========

Sign-off gave SIGNOFF PASS for ``digest_lane`` (28 checks passed; lock, frozen,
antenna, rebuilt, levels and faults not applicable) and for ``digest_cluster`` (29
passed; lock, frozen, antenna, rebuilt and faults not applicable), each with the release
bars and the record of R16's build compared. The clone had no copy of the locked limits
beside it, so ``lock`` was not applicable in the run. With the limits placed beside the
same clone afterwards, ``signoff run --only lock`` passed for both levels (2 of 2 items
each). All twelve project checks passed::

  port classes: 0 of 33 rows differ from flat timing by more than 5 ps
  CHECK port_classes PASS

The lane's final DEF is byte-identical to R16's, and the cluster's to that of the build
in the main build folder on which R17's table and the check self-test were run, so the
port-class table of R17 is R18's own. After the run the cluster's record was written
again from this build (``--record`` with the record's checks), which moved the cluster's
setup slack from 7.0 to 15.2 ps in ``runs/signoff.csv``. The lane's record is unchanged.

The worst sign-off items of the top are given below::

  slack   setup/func/SS   0.015243 ns
  slack   hold/func/FF    0.014979 ns

The figures against release 1.1 are given in the following table.

====================================== =============== ===============
Figure                                 R16 (1.1)       R18 (1.2)
====================================== =============== ===============
top setup at SS                        +7.0 ps         +15.2 ps
top hold at FF                         +14.5 ps        +15.0 ps
flat setup at SS, hold at FF           +8.5, +14.5 ps  +16.3, +15.0 ps
top against flat timing, worst row     4.8 ps (R14)    4.7 ps
cluster view against flat, worst row   48.8 ps (R14)   4.5 ps
insertion delay at SS, FF              460.5, 307.9 ps 468.4, 315.2 ps
skew at SS, FF                         61.5, 49.0 ps   60.5, 48.5 ps
lane shift input hold, eight contexts  +15.1 ps        +14.8 ps
cluster IR drop, VDD and VSS           0.89, 0.79%     0.88, 0.77%
cluster power                          508.7 mW        508.6 mW
cluster hold buffers                   5.4%            5.5%
top cells placed                       13,556          13,586
====================================== =============== ===============

3 Not Checked
=============

The cluster's ``shift`` timing views are read by the port-class check only, not by the
views step's read-back. The check self-test and ``make views-selftest`` ran on the main
build folder, not on R18's. The run did not build revision 2.
