=============================================
R17: Cluster Timing Views Against Flat Timing
=============================================

An integrator times the chip with the cluster's Liberty view and applies the cluster's
port budgets to it. In release 1.1 the view read up to 48.8 ps apart from flat timing
(R14), while the top's own sign-off agreed with flat timing within 4.8 ps. This run
traces each row of the port-class table to its cause, corrects each at its cause, and
measures the result on a build of the corrected design.

1 Measurement
=============

The table is that of R14, now run by ``make check-port-classes`` as one of the project's
checks. Source a is the top with the lane views, b is flat timing and c is the cluster's
view in a one-cell wrapper. Every session reads sign-off's extraction of its level. The
check fails when a row of a or of c differs from b by more than 5 ps, or when a class has
no timed path. It gained the TT corner, and in ``shift`` mode the wrapper now reads the
cluster's ``shift`` view.

In release 1.1 the wrapper took its reference arrival from source a, at the register
that the views' constraints named. The wrapper now takes the mean clock arrival that the
views' constraints state, so that source c reads only what an integrator receives.

The causes below were found on R16's own build folder, by writing variants of the
cluster view in one-off sessions and timing each in the wrapper against R16's flat
sessions. These sessions are not part of the project.

2 Causes
========

Four causes account for every row. Each is given with its fix in the following table.

=========================================== ======================= ==========================================
Cause                                       Rows                    Fix
=========================================== ======================= ==========================================
view written from the flow's extraction,    every row, 5 to 28 ps   views written from sign-off's extraction
not sign-off's                                                      of each corner, after the cluster's
                                                                    sign-off run
reference register picked with both         every ``clk`` row,      the views' constraints state the mean
corners loaded, 5.3 ps (SS) and 8.8 ps      as much as the gap      clock arrival of each corner, over the
(FF) early against flat timing's                                    top's and the lanes' registers
ring clock pin drives 26 fF and 2.3 kohm    ring and scan rows,     a buffer at the ``ring_clk`` pin, so the
of wire to its tree, which a Liberty pin    8.4 to 10.2 ps (SS),    pin carries one cell's load
carries only as a lumped load               5.8 to 6.8 ps (FF)
view written from ``func`` constraints,     ``shift`` setup,        a ``shift`` view of each corner
no setup arc at ``scan_in``                 80 to 120 ps
=========================================== ======================= ==========================================

The first two were separated on R16's build at SS and FF. With the view written from
sign-off's extraction, each ``clk`` row of c - b equals the difference between the
reference register of the views and that of flat timing, within 0.7 ps, as the following
table shows (ps, ``func`` mode).

====== ============== ========= ======== ================= ================== ========
Corner Port class     Direction Check    c - b as released c - b, sign-off    residual
                                                           extraction         after the
                                                                              reference
====== ============== ========= ======== ================= ================== ========
SS     ingress        input     setup    -0.8              5.5                0.1
SS     ingress        input     hold     11.4              -1.6               -0.1
SS     in_credit      output    setup    1.1               -6.0               -0.7
SS     egress         input     setup    -12.6             5.4                0.1
SS     egress         output    hold     -11.8             0.9                -0.6
SS     ring           input     setup    -7.4              7.6                8.4
SS     ring           input     hold     11.6              -7.0               -9.4
SS     ring           output    setup    -0.4              -9.3               -10.2
SS     scan           input     hold     12.2              -6.9               -9.3
FF     ingress        input     setup    -6.7              8.9                0.1
FF     in_credit      output    setup    9.4               -9.3               -0.5
FF     egress         output    hold     -16.0             5.9                -0.1
FF     ring           input     hold     8.3               -5.3               -6.6
FF     ring           output    setup    4.8               -5.1               -6.8
====== ============== ========= ======== ================= ================== ========

The ring and scan residuals have one sign pattern: inputs gain setup and lose hold,
outputs lose setup and gain hold, as if the view's ring clock came 9 ps late at SS and
6 ps at FF. Sign-off's extraction gives the ``ring_clk`` port net 0.0259 pF and 2,298 ohm
to its first buffer, a BUFx12f at the tree's root. In flat timing the port's BUFx4
driver sees that wire. In the wrapper it sees the view's lumped pin capacitance of
28.1 fF and drives it more slowly. The ``clk`` pin already drove a trunk buffer at the
pin (0.6 fF), so its rows showed no such error.

These candidates were tested and ruled out:

- Derating counted twice. A wrapper without the 5% derates read the outputs up to 35 ps
  optimistic, so the view's arcs take the derates once, in the wrapper.
- The port drivers. A view written with the clock ports' BUFx4 drivers moved the ring
  rows by 50 to 61 ps, as the driver went into every arc. The views stay without
  drivers.
- Several corners loaded. The layout tool's view writer, given both corners and
  ``-corner fast``, wrote a fast view whose rows equalled the single-corner view's to
  0.1 ps, and without ``-corner`` it stops. The check's self-test takes as its bad input
  a fast view written in such a session from the slow corner, so that it carries the
  slow delays.

3 Changes
=========

The views step writes each mode's constraints and Liberty view of each corner in a
session of its own. The cluster's views read sign-off's extraction of that corner, and
the step fails when sign-off's layout differs from the final one in any cell or pin
(``layout_match.py``, which failed once on R16's DEF against this build's, 4,496 cells
apart). Each constraints file ends with the mean clock arrival of its corner, early and
late, over the top's registers and the lanes' registers behind their pins. The lanes'
part comes from a new table of the lane's views step, the mean early and late register
arrival behind each clock pin against the pin's slew (``digest_lane_<corner>.arrivals``).

The cluster's ``ring_clk`` pin drives one BUFx16f at the pin, and the tree starts
behind it. The routed ECO stage then steps the roots of the ring subtrees that reach top
registers alone down in size, until the top's ring registers come nearest the lanes'
(7.2 ps early, then level after one step). It also steps the core clock's branch roots
down, so that the top's late mean at SS lies 4.0 ps after the lanes' in its own measure
(plan, section 6).

4 Results
=========

The corrected design was built in the main build folder from commits e760c06 and
8fd1939, with the cluster's layout stages on 8 threads, and sign-off's extraction of the
cluster was made by ``signoff run --only slack,electrical,clocks`` on it. Its figures are
given in the following table, in ps, with those of R16's own build folder as released
(where source c took its reference from source a, and had no TT rows).

============== ====== =========== ====== ====== ====== ====== ====== ========= =========
Class          Corner Check       a top  b flat c view a - b  c - b  R16 a - b R16 c - b
============== ====== =========== ====== ====== ====== ====== ====== ========= =========
ingress inputs SS     setup       15.2   15.1   18.9   0.1    3.8    0.1       -0.8
ingress inputs SS     hold        63.5   60.3   58.0   3.1    -2.3   3.2       11.4
in_credit      SS     setup       94.3   94.4   90.0   -0.1   -4.4   -0.1      1.1
in_credit      SS     hold        135.9  139.1  140.8  -3.2   1.7    -3.2      -3.5
egress         SS     setup       162.4  162.3  161.2  0.1    -1.0   0.1       -12.6
egress         SS     hold        106.4  103.2  100.8  3.1    -2.5   -3.2      -11.8
ring ports     SS     setup       4733.4 4732.2 4732.5 1.3    0.3    0.7       -0.4
ring ports     SS     hold        55.3   54.6   56.4   0.8    1.9    2.3       11.6
scan ports     SS     hold        72.5   71.7   71.5   0.8    -0.2   2.3       12.2
scan ports     SS     shift setup 4305.1 4308.7 4308.4 -3.6   -0.3   -3.6      119.7
scan ports     SS     shift hold  72.5   71.7   71.5   0.8    -0.2   2.3       12.2
ingress inputs TT     setup       106.5  104.0  106.9  2.5    2.9    n/a       n/a
ingress inputs TT     hold        35.2   35.2   32.7   0.1    -2.5   n/a       n/a
in_credit      TT     setup       158.0  160.4  156.7  -2.5   -3.8   n/a       n/a
in_credit      TT     hold        89.4   89.4   91.8   -0.1   2.4    n/a       n/a
egress         TT     setup       253.1  255.6  251.8  -2.5   -3.8   n/a       n/a
egress         TT     hold        62.0   61.9   59.3   0.1    -2.6   n/a       n/a
ring ports     TT     setup       4815.1 4814.9 4810.3 0.3    -4.5   n/a       n/a
ring ports     TT     hold        31.9   31.9   34.1   -0.0   2.2    n/a       n/a
scan ports     TT     hold        42.1   42.1   42.3   -0.0   0.2    n/a       n/a
scan ports     TT     shift setup 4516.0 4516.8 4516.3 -0.8   -0.5   n/a       n/a
scan ports     TT     shift hold  42.1   42.1   42.3   -0.0   0.2    n/a       n/a
ingress inputs FF     setup       151.3  146.6  149.4  4.7    2.8    4.8       -6.7
ingress inputs FF     hold        15.1   17.6   15.2   -2.5   -2.4   -2.3      14.2
in_credit      FF     setup       194.0  198.7  195.3  -4.7   -3.4   -4.8      9.4
in_credit      FF     hold        62.8   60.3   62.5   2.5    2.1    2.3       -9.2
egress         FF     setup       298.5  303.2  299.6  -4.7   -3.5   -4.8      -8.6
egress         FF     hold        34.5   37.0   34.5   -2.5   -2.5   -2.3      -7.6
ring ports     FF     setup       4854.4 4853.1 4849.2 1.4    -3.9   0.9       -9.1
ring ports     FF     hold        16.7   17.6   19.1   -0.9   1.5    0.6       8.3
scan ports     FF     hold        20.8   21.7   22.1   -0.9   0.4    0.6       9.2
scan ports     FF     shift setup 4632.2 4630.6 4628.9 1.6    -1.7   1.7       79.9
scan ports     FF     shift hold  20.8   21.7   22.1   -0.9   0.4    0.6       9.2
============== ====== =========== ====== ====== ====== ====== ====== ========= =========

Every row agrees within 5 ps, and the check passed::

  port classes: 0 of 33 rows differ from flat timing by more than 5 ps
  CHECK port_classes PASS

The view agrees with flat timing within 4.5 ps in every row, against up to 14.2 ps in
``func`` mode and 119.7 ps in ``shift`` mode in R16 (48.8 ps on build E, R14). The top's
own timing agrees within 4.7 ps. The largest rows of both are the FF ``clk`` rows, where
the top's registers lie 3.6 ps before the lanes' in flat timing (259.8 against 263.4 ps)
after the centring of section 3, and the view's stated mean lies 2.7 ps before flat
timing's (260.7 against 263.4 ps at FF, 399.2 against 402.3 ps at SS), because the
lane's arrival table comes from the lane's own extraction. The ring rows, 8.4 to 10.2 ps
apart at SS in R16 once the reference was accounted for, are within 4.5 ps.

Two earlier builds of this work show the steps. With the pin buffer and the per-corner
views alone the ring rows of the top came 5.3 ps apart, as the top's ring registers then
led the lanes' by 5.6 ps. With the ring roots sized as well, the ring rows agreed within
2.4 ps, but three FF ``clk`` rows of the top stood 5.1 to 5.2 ps apart, which the core
branch roots' step then brought to 4.7 ps. The sign-off setup slack of the top moved from
+7.0 ps (R16) to +11.0, +10.8 and +15.2 ps over these three builds, at the ingress.

5 Not Checked
=============

The builds of this record ran the cluster's layout stages on 8 threads, not the 4 of a
release, so their layouts are not those of a release run. The release run (R18) gives
the release's own figures. The lane's arrival tables come from the lane's own
extraction, not sign-off's, and they place the lanes' registers about 2.7 ps early
against flat timing, which the view's stated mean carries. The check's margin on its
largest rows is 0.3 to 0.5 ps, so a layout that moves the balance by a picosecond can
fail it. The cause of the SS-to-FF divergence was reasoned from the kinds of delay in
each tree, not measured cell by cell.
