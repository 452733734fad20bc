====================================
Digest Cluster: Integration Notes
====================================

1 Block
=======

A chip places two instances of ``digest_cluster``, one for each link direction. Each is
a hard block that contains eight instances of the lane ``digest_lane``, which is laid out
once as a hard block of its own. Each figure in this document names the run that
measured it. The generated tables (insertion delay, scan chains and spare cells) and the
timing, IR drop and power figures come from the release build of release 1.6, commit
c5b73ef (run R28), built from a fresh clone with an empty build folder by one ``make
signoff`` run. Its layouts are those of release 1.5 (run R27). Figures that name runs
R16 and R18 were measured on releases 1.1 and 1.2, whose layouts differ. In R28 sign-off
passed at both levels with the release bars, and every check of the project passed.

The outlines and layers of both levels are given in the following table. The outlines
are read from the final DEF of each level in the release build.

========= ===================== =============== ================= ============================
Level     Outline (um)          Signal routing  Supply            Pins
========= ===================== =============== ================= ============================
lane      272.43 x 90.45        M2 to M6        M1, M2, M5, M6    west edge, M4 and M6
cluster   578.988 x 421.74      M2 to M7        M1, M2, M5 to M9  south and north edge, M5
========= ===================== =============== ================= ============================

The cluster uses every layer up to M9, and M8 and M9 carry only supply, so chip signals
must route around the block. The lanes stand in four rows on either side of a vertical
spine 30.02 um wide, with the east lanes in R0 and the west lanes mirrored (MY), so that
every lane's pins face the spine. The lane origins are given in the following table.

============ ============ ============ ============== =============
Row          East lane    West lane    Origin y (um)  Origin x (um)
============ ============ ============ ============== =============
1 (south)    ``u_lane_0`` ``u_lane_1`` 25.92          304.506, 2.052
2            ``u_lane_2`` ``u_lane_3`` 120.96         304.506, 2.052
3            ``u_lane_4`` ``u_lane_5`` 216.00         304.506, 2.052
4 (north)    ``u_lane_6`` ``u_lane_7`` 311.04         304.506, 2.052
============ ============ ============ ============== =============

The rows are 95.04 um apart, which leaves plain channels of 4.59 um between them. The
foot below row 1 is 25.92 um tall and the north end above row 4 is 20.25 um tall.

2 Pins
======

2.1 Cluster pins
----------------

The cluster's signal pins are on M5, at the foot of the spine on the south edge and at
its north end. Their positions are given in the following table as the range of pin
centres along the edge, read from the final DEF of the release build.

=============== ======================================================= ====== =============== =====
Group           Ports                                                   Edge   x (um)          Pins
=============== ======================================================= ====== =============== =====
ring out        ``ring_out_valid``, ``ring_out_data``, ``ring_ready``   south  228.16-241.12   46
ring in         ``ring_in_valid``, ``ring_in_data``                     south  241.40-254.08   45
ring clock      ``ring_rst_n``, ``ring_clk``                            south  254.36, 254.65  2
scan in         ``scan_in``                                             south  254.94-265.02   36
ingress         ``in_valid``, ``in_ctx``, ``in_bytes``, ``in_start``,   south  265.31-308.22   148
                ``in_end``, ``in_close``, ``in_data``
core clock      ``clk``, ``rst_n``                                      south  289.50, 289.79  2
credit          ``in_credit``                                           south  308.51-310.52   8
scan out        ``scan_en``, ``scan_out``                               south  310.81-321.18   37
egress          ``out_data``, ``out_valid``, ``out_last``,              north  280.00-299.00   67
                ``out_ready``
supply          ``VDD``, ``VSS``                                        top    M9 straps       2
=============== ======================================================= ====== =============== =====

The ``clk`` pin stands at the centre line of the spine. The supply pins are the M9
straps themselves, on which the bumps of section 8 land.

2.2 Lane pins
-------------

Every lane pin is on the lane's west edge, on M4 or M6. Their positions are given in the
following table as the range of pin centres up that edge, from the lane's own origin,
read from the lane's final DEF of the release build. In a mirrored lane the same
positions lie on its east edge.

=============== ======================================================= =============== ===== ======
Group           Ports                                                   y (um)          Pins  Layers
=============== ======================================================= =============== ===== ======
records         ``rec_req``, ``rec_valid``, ``rec_data``, ``rec_grant`` 0.78-8.36       67    M4, M6
identity        ``lane_id``                                             2.41-3.47       3     M4
ring            ``ring_in_valid``, ``ring_in_data``,                    1.68-20.50      90    M4, M6
                ``ring_out_valid``, ``ring_out_data``
ring clock      ``ring_rst_n``, ``ring_clk``                            9.87, 11.54     2     M6
credit          ``in_credit``                                           25.16           1     M4
scan            ``scan_en``, ``scan_in``, ``scan_out``                  1.74-68.27      9     M4, M6
core clock      ``clk``                                                 42.64           1     M6
core reset      ``rst_n``                                               50.12           1     M4
ingress         ``in_valid``, ``in_slot``, ``in_bytes``, ``in_start``,  12.78-72.59     145   M4, M6
                ``in_end``, ``in_close``, ``in_data``
supply          ``VDD``, ``VSS``                                        M6 straps       2     M6
=============== ======================================================= =============== ===== ======

3 Port Timing
=============

3.1 Cluster budgets
-------------------

The ports are specified in the Interface Specification, section 3.1. Their budgets are
given in the following table. Each budget counts from the mean clock arrival at the
block's port registers (section 5), every minimum delay is 0, and the chip must meet the
rest of the period outside the block. Each input is driven by a ``BUFx4`` and each output
sees a 5 fF load.

========================================================== ============ ========== ===========
Ports                                                      Clock        ``func``   ``shift``
========================================================== ============ ========== ===========
ingress (``in_*`` inputs), input delay                     ``clk``      578 ps     5 ns
``in_credit``, output delay                                ``clk``      578 ps     5 ns
``out_valid``, ``out_last``, ``out_data``, output delay    ``clk``      400 ps     5 ns
``out_ready``, input delay                                 ``clk``      400 ps     5 ns
``scan_en``, input delay                                   ``clk``      held at 0  5 ns
ring ports and ``ring_ready``                              ``ring_clk`` 5 ns       5 ns
scan ports (section 7)                                     both         hold only  5 ns
========================================================== ============ ========== ===========

The ingress and credit budgets leave the chip 65% of the core period, because the
reassembler is across the die. In flat timing of the block, with the parasitics
extracted by sign-off, the ingress inputs keep the least setup slack, 14.0 ps at SS from
``in_data[14]`` to its ingress flop, and the worst hold slack is 14.9 ps at FF, on a scan
path between two registers of the egress (flat-timing check of run R28). The top's own
sign-off reads the ingress setup at 16.2 ps and its hold at 14.7 ps at FF.

The top's own timing, with the lanes as their timing views, counts the port delays from
the mean clock arrival at the top's registers, and flat timing counts them from the mean
over every register of the block, most of which are in the lanes. The two agree when the
top's registers are clocked with the lanes' registers at every corner. Every clock cell
of both levels is therefore LVT, and the top's branches are balanced against the lanes'
mean register arrival at the slew that each lane's ``clk`` pin receives (section 6). In
run R18 the top's own timing agreed with flat timing within 4.7 ps at every class of
port, at SS, TT and FF and in both modes, and the cluster's timing view within 4.5 ps
(section 9). In run R28 they agreed within 3.7 ps and the view within 3.6 ps. The
constraints that the flow repairs against are those given above.

``rst_n`` and ``ring_rst_n`` are asynchronous. Each is bounded by one period of its own
clock to the first flop of its synchronizer at the foot, and has no hold check.

``scan_en`` is held at 0 by case analysis in ``func`` mode. In ``shift`` mode it is timed
from the pin to the scan input select (``SE``) of every scan flop and the test enable of
every clock gate of both levels, 3,392 pins at the top, of which 8 are lane pins, and
6,176 in each lane. Because the lanes take ``scan_en`` up to 6 ns after their mean clock
arrival (section 3.2), the top has 1 ns from the cluster pin to every lane pin. The lane
pins are therefore driven apart from the top's own tree, by a chain of one buffer per
lane pair up the spine, which takes about 0.31 ns at SS to the north lanes (run R24).
The ring-domain chains shift on ``ring_clk``, which is asynchronous to
``clk``, so their ``SE`` pins are bounded by the clock-crossing limit of one core period
and have no hold check. The test program must therefore change ``scan_en`` while
``ring_clk`` is stopped. The layout leaves ``scan_en`` free in ``func`` mode too, with
its setup check removed there, so that its net is buffered and its hold repaired.

3.2 Lane budgets
----------------

The lane's port budgets in the release build are given in the following table. They
count from the mean clock arrival at the lane's flops. The maximum delays are given for
each mode, and the minimum delay holds in both.

============ ======================================================= ============ ========= ========= ======= =======
Group        Ports                                                   Clock        ``func``  ``shift`` Minimum Share
============ ======================================================= ============ ========= ========= ======= =======
core inputs  ``rst_n``, ``in_*``, ``rec_grant``, ``scan_in[2:0]``    ``clk``      533.28 ps 6 ns      -10 ps  60%
             (input delay)
scan enable  ``scan_en`` (input delay)                               ``clk``      held at 0 6 ns      -10 ps  60%
core outputs ``in_credit``, ``rec_req``, ``rec_valid``,              ``clk``      533.28 ps 6 ns      0       60%
             ``rec_data``, ``scan_out[2:0]`` (output delay)
ring inputs  ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``     ``ring_clk`` 5 ns      5 ns      -10 ps  50%
             (input delay)
ring outputs ``ring_out_valid``, ``ring_out_data`` (output delay)    ``ring_clk`` 5 ns      5 ns      0       50%
ring chain   ``scan_in[3]``, ``scan_out[3]`` (input and output)      ``ring_clk`` 6 ns      6 ns      -10 ps  60%
identity     ``lane_id`` (maximum delay, no hold check)              none         888.8 ps  10 ns     none    static
============ ======================================================= ============ ========= ========= ======= =======

Every lane input except ``scan_en`` is captured by a flop next to its pin and every lane
output is driven by one, so the lane's side of a port path is a clock-to-output or a
setup, one port buffer and a few um of wire (about 100 ps at SS). The top's side is a spine-station flop
15 to 130 um away, with up to 130 ps of buffered wire and up to 100 ps of skew across the
boundary (about 300 ps). The top therefore gets 60% of the period and the lane 40%. The
ring ports take half the ring period, as at the cluster pins. The ring chain's scan
ports pass straight through the top and take the same 60% as the core ports.
``lane_id`` is tied at the top and bounded by one core period without clock latency.

On the early side a spine-station flop is clocked close to the lane's mean arrival, and
at FF its clock-to-output and short wire left the top only 4.4 to 13.8 ps over a minimum
of 0 (run R7). The lane therefore accepts core inputs that change up to 10 ps before its
mean clock arrival and repairs its own hold against that, which gives the top 10 ps more
on every core input. The ring inputs and the ring chain's ``scan_in[3]`` take the same
-10 ps since release 1.1, because the ring scan input had kept only 0.8 ps of hold in
``shift`` mode at FF. The minimum of the ring chain's ``scan_out[3]`` stays at 0. The values are read back from the lane constraints by
``scripts/checks/lane_budgets.tcl``.

The port-budget check times every lane pin in all eight placed contexts, at SS and FF,
against these budgets. Its worst margins over the eight lanes in run R28, with the
parasitics extracted by sign-off, are given in the following table.

========= ============== ========= =============================== ======
Mode      Check          Margin    Worst pin                       Corner
========= ============== ========= =============================== ======
``func``  input setup    126.1 ps  ``u_lane_7/rst_n``              SS
``func``  input hold     29.1 ps   ``u_lane_5/in_valid``           FF
``func``  output setup   139.9 ps  ``u_lane_2/rec_valid``          SS
``func``  output hold    17.4 ps   ``u_lane_2/in_credit``          FF
``shift`` input setup    529.0 ps  ``u_lane_7/scan_in[2]``         SS
``shift`` input hold     16.4 ps   ``u_lane_1/scan_in[0]``         FF
``shift`` output setup   583.0 ps  ``u_lane_6/scan_out[2]``        SS
``shift`` output hold    7.7 ps    ``u_lane_0/scan_out[3]``        FF
========= ============== ========= =============================== ======

4 Sender, Receiver and Ring Master
==================================

The reassembler keeps a credit counter for each of the eight lanes. It sends a beat of
context ``c`` only while the counter of lane ``c[2:0]`` is above zero, decrements that
counter for each beat sent, and increments it for each cycle in which ``in_credit[k]``
is high. The counters start at zero and reach 128 from the credits that each lane
returns after its reset sweep. Beats of different lanes may interleave, but within one
lane a segment's beats must be contiguous, and each beat must satisfy the byte-count and
framing rules of the Interface Specification, section 4.1.

The receiver takes a beat in each cycle in which ``out_valid`` and ``out_ready`` are both
high, and may hold ``out_ready`` low for as long as it needs. A record is the three beats
up to and including the beat with ``out_last``. Records of one lane arrive in the order
in which their files closed, and records of different lanes in grant order.

The ring master sends frames only while ``ring_ready`` is high. Each frame returns after
a fixed latency (Interface Specification, section 5.1). A frame that returns with the
acknowledge bit clear had no effect, and the master sends it again before it sends any
other frame to the same station. A read of a status register is refused when the station
first receives it, and is answered when it is sent again after the station's earlier
status reads. A read of an unused address is refused once and answered with 0 when it is
sent again, with no fetch and whatever status reads are waiting (Interface Specification,
section 5.2). A master that leaves a refused frame unsent breaks this order, and the
frames that it sends next may then be refused once more.

5 Clocks and Resets
===================

``clk`` runs at 1.125 GHz (888.8 ps) and ``ring_clk`` at 100 MHz, and the two are
asynchronous. In ``shift`` mode the scan shift clock of 100 MHz is applied on ``clk``
with ``scan_en`` high, and ``ring_clk`` must run as well to shift the ring-domain chains.

The port budgets of section 3.1 count from the mean clock arrival at the port registers,
as the top's own timing measures it in the port-class check of run R28 and given in the
following table. In run R16 the clock of every port register stood within 9.3 ps of
that mean. That spread was not measured again later.

========= ======================== =========================
Corner    ``clk`` mean arrival     ``ring_clk`` mean arrival
========= ======================== =========================
SS        404.0 ps                 265.8 ps
TT        311.3 ps                 202.4 ps
FF        257.9 ps                 167.1 ps
========= ======================== =========================

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each must stay low for at least two
cycles of its own clock while that clock runs. Either reset may be asserted alone, at any
time. At power-up both are asserted and both clocks run. On a core reset the sender
clears its counters when it asserts ``rst_n``, and holds them at zero, ignoring
``in_credit``, while ``rst_n`` is low and for 32 cycles after it rises (Interface
Specification, section 2.2). After a core reset the receiver discards every beat since
the last ``out_last`` that it saw.

6 Clock Insertion Delay
=======================

The insertion delay from the cluster ``clk`` pin to any flop or SRAM clock pin must be at
most 595 ps, and the skew across both levels at most 100 ps. Every clock cell of both
levels is LVT. In run R16 the top's trunk reached the lane pins in 190.4 to 200.5 ps at
SS, and each lane's own tree added 257.4 to 260.0 ps to its last flop (sign-off's
extraction). The top's branches are delayed
to the lanes' mean register arrival, which the lane's views step measures at SS against
the slew at its ``clk`` pin, once on global routes and again on the extracted tree in
the routed ECO stage, where the branch roots are also sized to share the SS-to-FF
difference between the two kinds of tree. The table of this section is generated by
``make insertion-table`` from the clock-tree check of run R28.

.. include:: insertion_delay.rst

7 Scan
======

The block has 36 scan chains, each with its own input and output port. Chain ``j`` of
lane ``k`` is on port ``4k + j``, and ports 32 to 35 carry the top's chains. Every chain
shifts at 100 MHz, either on the scan shift clock applied on ``clk`` or on ``ring_clk``,
with ``scan_en`` high, and its ports take half of that period as input and output delay.
The chains are given in the following table, with their lengths from the scan check of
run R28.

===== ============ ===== ====== =============== =====
Port  Level        Chain Domain Shift clock     Flops
===== ============ ===== ====== =============== =====
0     ``u_lane_0`` 0     core   ``clk``         2076
1     ``u_lane_0`` 1     core   ``clk``         2076
2     ``u_lane_0`` 2     core   ``clk``         2076
3     ``u_lane_0`` 3     ring   ``ring_clk``    441
4     ``u_lane_1`` 0     core   ``clk``         2076
5     ``u_lane_1`` 1     core   ``clk``         2076
6     ``u_lane_1`` 2     core   ``clk``         2076
7     ``u_lane_1`` 3     ring   ``ring_clk``    441
8     ``u_lane_2`` 0     core   ``clk``         2076
9     ``u_lane_2`` 1     core   ``clk``         2076
10    ``u_lane_2`` 2     core   ``clk``         2076
11    ``u_lane_2`` 3     ring   ``ring_clk``    441
12    ``u_lane_3`` 0     core   ``clk``         2076
13    ``u_lane_3`` 1     core   ``clk``         2076
14    ``u_lane_3`` 2     core   ``clk``         2076
15    ``u_lane_3`` 3     ring   ``ring_clk``    441
16    ``u_lane_4`` 0     core   ``clk``         2076
17    ``u_lane_4`` 1     core   ``clk``         2076
18    ``u_lane_4`` 2     core   ``clk``         2076
19    ``u_lane_4`` 3     ring   ``ring_clk``    441
20    ``u_lane_5`` 0     core   ``clk``         2076
21    ``u_lane_5`` 1     core   ``clk``         2076
22    ``u_lane_5`` 2     core   ``clk``         2076
23    ``u_lane_5`` 3     ring   ``ring_clk``    441
24    ``u_lane_6`` 0     core   ``clk``         2076
25    ``u_lane_6`` 1     core   ``clk``         2076
26    ``u_lane_6`` 2     core   ``clk``         2076
27    ``u_lane_6`` 3     ring   ``ring_clk``    441
28    ``u_lane_7`` 0     core   ``clk``         2076
29    ``u_lane_7`` 1     core   ``clk``         2076
30    ``u_lane_7`` 2     core   ``clk``         2076
31    ``u_lane_7`` 3     ring   ``ring_clk``    441
32    top          0     core   ``clk``         1022
33    top          1     core   ``clk``         1022
34    top          2     core   ``clk``         1022
35    top          3     ring   ``ring_clk``    501
===== ============ ===== ====== =============== =====

The longest chains load in 1,979 cycles (19.8 us). The core-domain chains of a lane pass
through an odd number of inversions, so their output is the complement of the bit
shifted in 1,979 cycles before. The other chains do not invert.

8 Power
=======

The block is fed by one bump array on a 50 um pitch over its M9 straps, with 11 columns
and 8 rows of sites centred on the outline. The sites are shared out between the rails
as a checkerboard, with VDD on the south-west site. Each bump stands on the crossing of
an M9 strap and an M8 strap of its rail that is nearest to its site, at most 6.1 um
across and 2.7 um up or down from it. The array is given in the following table, with
column c and row r counted from 0 at the south-west site.

===== ======= =========== ============================== ======================
Rail  Bumps   Sites       Site centres (um)              First bump (um)
===== ======= =========== ============================== ======================
VDD   44      c + r even  x 39.49 + 50 c, y 35.87 + 50 r x 36.25, y 36.36
VSS   44      c + r odd   x 39.49 + 50 c, y 35.87 + 50 r x 95.55, y 33.16
===== ======= =========== ============================== ======================

Sign-off takes each bump as three ideal supply points 6 um apart along its strap, so the
chip's grid and package up to the bumps are budgeted separately. Static IR drop is
limited to 3% of the 0.63 V supply, of which the lane takes 1% and the top 2% because
their drops add. The drops measured by sign-off in run R28 are given in the following
table.

========= ======== ================= =================
Level     Limit    VDD               VSS
========= ======== ================= =================
lane      1%       0.68% (4.26 mV)   0.75% (4.72 mV)
top       2%       1.45% (9.11 mV)   1.41% (8.88 mV)
========= ======== ================= =================

The power measured by sign-off in run R28, at SS in ``func`` mode, is given in the
following table. The lane's figure comes from its own testbench's credit run, and the
cluster counts each of its eight lanes at that figure beside its own logic from the
sustained workload (15.85 bytes a cycle at ingress). The SRAM power is only what their
typical-only Liberty views and the specification's estimates (4 mW for each 256x128 and
2.5 mW for each 128x64 macro) give, so these figures and the IR drops above are
estimates. Activity comes from simulation without cell delays, so glitch power is not
included.

===================== ============ ===============
Group                 Lane (mW)    Cluster (mW)
===================== ============ ===============
clock tree            2.66         1.65
sequential            5.32         1.79
combinational         2.37         1.68
SRAMs and lanes       53.23        508.60
total                 63.58        513.73
===================== ============ ===============

At this power the cluster draws about 0.82 A from the 0.63 V supply.

9 Hand-off Views
================

The Makefile writes the views of each level that chip integration receives into
``build/<level>/views``: ``make handoff-lane`` after the lane is built, and
``make handoff-cluster`` after the cluster's sign-off run, whose extraction the
cluster's timing views read. In run R28 ``make signoff`` built every view of both levels
from the final databases. They are listed in the following table, where ``<level>`` is
``digest_lane`` or ``digest_cluster`` and ``<corner>`` is SS, TT or FF.

============ ============================================== ==============================================
View         Files                                          Content
============ ============================================== ==============================================
database     ``<level>.odb``, ``<level>.def``               final layout database and DEF
GDS          ``<level>.gds``                                layout, the cluster's with the lanes merged
LEF          ``<level>.lef``                                abstract with pins, blockages and supply pins
Liberty      ``<level>_<corner>.lib``                       timing view of ``func`` mode
Liberty      ``digest_cluster_shift_<corner>.lib``          timing view of ``shift`` mode
netlist      ``<level>.v``                                  routed Verilog netlist
SPEF         ``<level>.spef``                               the flow's extraction of the routed level
SDC          ``<level>_func_<corner>.sdc``,                 constraints of each mode at each corner, with
             ``<level>_shift_<corner>.sdc``                 the mean clock arrival at their end
arrivals     ``digest_lane_<corner>.arrivals``              mean register arrival behind each lane clock
                                                            pin, early and late, against the pin's slew
============ ============================================== ==============================================

Each timing view and each constraints file is written in a session of its own, with one
corner loaded. The cluster's timing views are written from sign-off's extraction of their
corner, and without port drivers. The lane's are written from the flow's extraction and
are those that the cluster's own sign-off reads.

The views that an integrator uses for each check are given in the following table, with
what each was compared with.

======================= ================================== =====================================================
Check at the chip       Views                              Compared with
======================= ================================== =====================================================
timing, ``func``        ``digest_cluster_<corner>.lib``    flat timing of the cluster and eight lanes, every class
                                                           of port at SS, TT and FF, within 4.5 ps in R18
                                                           and 3.6 ps in R28, against a limit of 5 ps
                                                           (``make check-port-classes``)
timing, ``shift``       ``digest_cluster_shift_<corner>``  the same, scan ports in ``shift`` mode
                        ``.lib``
port budgets            ``digest_cluster_<mode>_<corner>`` the cluster's own sign-off, which reads the same
                        ``.sdc``                           constraints
placement, routing      ``digest_cluster.lef``             the DEF and the GDS outline, read back
GDS merge               ``digest_cluster.gds``             the LEF ``SIZE`` and the DEF die area, read back
flat timing, if wanted  netlists and SPEF of both levels   sign-off's extraction, which the flat check reads
======================= ================================== =====================================================

A timing view counts from the clock pin of its level, while the budgets of its
constraints count from a register nearest the mean clock arrival. An integrator who
applies the budgets to the view therefore adds the mean arrival that the constraints
state at their end (for example ``# reference clk mean early 369.6 late 428.8``), late
for ``-max`` and early for ``-min``, in place of each ``-reference_pin``. The cluster's
mean takes in the 50,360 core and 3,560 ring registers inside the lanes (R28), from the lane's
arrival table, as flat timing sees them. The top's own sign-off cannot see those
registers and counts from the mean of the top's registers alone, which lies up to 3.7 ps
before flat timing's at FF (R28).

Every view except the database and DEF was read back once in the same run. The timer
read each LEF (319 signal pins for the lane, 391 for the cluster), the Liberty views of
the three corners, and the netlist with its SPEF and the SS constraints of each mode.
KLayout read each GDS. The GDS of both levels contains no layout for
``fakeram_256x128`` and ``fakeregfile_128x64``, because the kit's SRAM macros are
abstract only, so the chip must supply those layouts. The flow extracts one SPEF,
because ASAP7 has one set of extraction rules, so the same file serves every corner.

In release 1.0 the cluster's GDS measured 578.988 x 422.124 um against its outline
of 578.988 x 421.74 um. Each of its 391 signal pins was placed centred on the die edge,
so the M5 pin shape and the end of its wire reached 0.192 um beyond the south and north
edges, in the GDS and in the LEF, where the blockages reach as far. The lane's GDS is
exactly its outline. The pins are now placed wholly inside the die, and a cluster built
so (runs R13 and R16) measures exactly its outline in the GDS, the LEF and the DEF. The ``views``
target now fails when a GDS bounding box differs from the LEF ``SIZE`` or the DEF die
area by more than 1 nm, or when a LEF shape lies outside ``SIZE``.

10 Spare Cells
==============

Both levels carry groups of spare cells for a functional change in the metal layers
alone, 16 groups in the lane and 10 in the cluster's own logic. Their number and mix are
derived in the Design Plan, section 5.5. Every group stands beside the registers of one
lane unit or one cluster region, and its name gives that area (``counts_1`` is the
second group of ``u_counts``). Each cell is named ``spare_<group>_<n>``. The inputs are
tied to the group's own tie cells and the outputs are open, but the flops' clock pins
are on the tree. The spares therefore draw leakage, and the spare flops clock power,
which the power of section 8 includes. No spare is on a scan chain, and the lane's
groups repeat in each of the eight lanes. A change that uses them keeps their names,
masters and places. The table of this section is generated by ``make spare-table`` from
the final DEF of each level.

.. include:: spare_cells.rst

11 Revision 2
=============

Release 1.4 is revision 2, laid out anew at both levels from its own RTL. Release 1.3
made revision 2 as a change of the metal layers alone on the layouts of revision 1.
Those steps stay in ``eco/`` and run at commit bead299, which built release 1.3. What changes for an integrator from revision 1 is given in the following
table.

=========================== ================================ ================================
Item                        Revision 1                       Revision 2
=========================== ================================ ================================
``IDENT`` of station 0      0x44430001                       0x44430002
``IDENT`` of lane k         0x444C0100 + k                   0x444C0200 + k
``LEVEL`` bit 31            0                                buffer-full flag (Interface
                                                             Specification, section 5.5)
=========================== ================================ ================================

The flag register of each lane is on a scan chain like every other functional flop.
