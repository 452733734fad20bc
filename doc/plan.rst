=============================
Digest Cluster: Design Plan
=============================

1 Design
========

The digest cluster computes a locality-sensitive digest of every file carried on one
link direction of an inline reassembly inspection chip. The reassembler sends in-order
payload for up to 2,048 open files on a 128-bit credit-based ingress. The cluster steers
each beat by its file context along a central spine to one of eight identical lanes. A
lane keeps 256 contexts in SRAM, hashes its segments into 64 bucket counts, and at file
close queues a 192-bit record. Records leave on a 64-bit valid/ready egress at the north
edge. A register ring on its own clock reaches the status registers of the top and of
every lane. What is seen at the ports and registers is specified in the Interface
Specification. This plan gives the structure behind it.

The design is built in ASAP7 at 1.125 GHz as two levels. The lane is a hardened
partition, laid out once and placed eight times. The cluster is the top level and
contains the spine, the ingress foot, the egress and the top's ring station. A chip
contains two clusters, one for each link direction. The levels are listed in the
following table, with the names used in the RTL, the flow and the sign-off configuration.

======= ================== ====================== ================= =========================================
Level   Module             Instances              Estimated cells   Macros
======= ================== ====================== ================= =========================================
lane    ``digest_lane``    ``u_lane_0`` to ``_7`` 25,000 each       5 ``fakeram_256x128``, 2 ``fakeregfile_128x64``
top     ``digest_cluster`` 1                      16,000 own        the eight lanes
======= ================== ====================== ================= =========================================

A lane hashes ``BYTES_PER_CYCLE`` bytes a cycle. The plan value was 4, and any value from
3 to 6 is accepted. The value is set once, after the first synthesis, to the one whose
lane cell count comes nearest the estimate. The record does not depend on it. The first
synthesis gave 31,101 cells at 3, 33,859 at 4, 36,384 at 5 and 38,913 at 6, so the value
is 3.

2 Clocks, Modes and Resets
==========================

2.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. Their periods in each mode are given in
the following table.

========== ============ ================ ===============
Clock      Port         ``func`` mode    ``shift`` mode
========== ============ ================ ===============
core       ``clk``      888.8 ps         10 ns
ring       ``ring_clk`` 10 ns            10 ns
========== ============ ================ ===============

In ``shift`` mode the scan shift clock is applied on ``clk`` and ``scan_en`` is timed as
a core input, so that its edges reach every scan flop and clock gate within its budget
(integration notes, sections 3.1 and 3.2). In ``func`` mode ``scan_en`` is held at 0 by
case analysis. Every clock has an uncertainty of 27 ps for setup and 8 ps for hold.
Setup is timed at SS (0.63 V, 100 C), and hold at SS and FF, with 5% OCV and extracted
parasitics.

2.2 Resets
----------

Every flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
``rst_n`` and ``ring_rst_n`` are synchronized at the foot by two-flop synchronizers in
their own domains and stretched there. The stretched reset climbs the spine through the
station pipeline one station a cycle, so each lane receives a reset that is synchronous
to its clock. The stretch is longer than the deepest spine path, so no credit or grant
in flight survives on one side of a station and not on the other.

The core reset is held for 64 cycles (56.9 ns) after the synchronized ``rst_n`` rises.
Each station's ring half sees the core reset through its own two-flop synchronizer,
which takes up to three ring cycles (30 ns), so the ring half is idle before the core
half leaves reset. Only status values cross between the halves, and a refused frame is
sent again by the master, so a reset of one side never repeats or invents a register
write. The ring reset is held for 16 ring cycles, and the output ``ring_ready`` tells
the ring master when every station has left it. The foot drives ``in_credit`` low from
the fourth cycle after ``rst_n`` falls, which lets the sender clear its counters without
racing a late credit. The rules at the ports are given in the Interface Specification,
section 2.

A clock gate passes the clock while its domain's reset is asserted, so that flops
behind a closed gate are reset too.

3 Lane
======

The lane is a pipeline in the order of the data flow. Its units are listed in the
following table, the hardest first.

================== ===========================================================================
Unit               Function
================== ===========================================================================
``lane_counts``    working copy of the 64 counts, match counting, one-cycle add, halving
``lane_context``   context swap, write-back register, bypass, wrappers of the five 256x128 SRAMs
``lane_quartile``  quartiles of the 64 counts at close, 2-bit coding
``lane_hash``      window tail, two triplets a byte, multiply-xor hash to a 6-bit index
``lane_buffer``    segment buffer in two 128x64 macros, entry tags, credit return
``lane_align``     reads 16-byte entries and presents ``BYTES_PER_CYCLE`` bytes a cycle
``lane_state``     length, checksum and window tail of the working context
``lane_record``    record assembly, queue of two records, request and three-beat send
``ring_station``   ring node, lane registers, handshake to the core domain
================== ===========================================================================

Each accepted beat takes one buffer entry of 16 bytes. Its tags (slot, byte count,
start, end and close) are kept in a flop array beside the two buffer macros, each of
which holds half of every entry. An entry is freed when the aligner has taken its last
byte. At 3, 5 or 6 bytes a cycle two entries can be freed in one cycle, so the buffer
counts freed entries that are not yet returned and pulses ``in_credit`` once a cycle
while the count is not zero.

The aligner takes a cycle's bytes from its first two entries and holds four. An entry
read from the buffer reaches it two cycles later, and a cycle can use up two entries,
so it reads the next entry while at most three are held or arriving. Its read depends
only on flops, not on the cycle's issue.

Each byte of a file from the fourth onward gives two triplets, which are hashed to two
bucket indices. The window tail of the last three bytes belongs to the context, so
triplets span segments. With 3 bytes a cycle, six indices a cycle are matched against
the 64 buckets, and each count takes its increment in one cycle. Match counting may use
earlier stages. Halving is defined byte by byte. Within a cycle the counts unit finds the
first byte position at which a count plus its increment would exceed 255, halves the
counts together with the increments of the bytes before that position, and then adds the
rest. After a halving no count exceeds 127 plus twice ``BYTES_PER_CYCLE`` (139 at 6),
so at most one halving falls in a cycle. The decision can therefore be computed one
cycle ahead from the next cycle's increments, which takes the 64-count reduction out of
the add cycle.

A context lives in four bucket SRAMs (16 counts each, one 128-bit word at the slot's
address) and one state SRAM. Each field is swapped at the stage that uses it. The
outgoing state is captured in a write-back register and written while the incoming
context is read, so a swap costs at most two cycles of hashing. The outgoing counts are
written straight from the working copy in the cycle after the incoming read, so no
later read can meet a pending bucket write and the counts need no write-back register. A segment of the same
file that follows directly continues from the write-back path with no lost cycle, and a
read of a slot whose write-back is pending is served from the write-back register. The
project's own simulation model of each macro overwrites the word on a write and gives a
stated read-during-write result, because the kit's 256x128 model ORs writes into the
word and its 128x64 model has single-port pins. Read data is used only in the cycle
after the read.

At close the final counts move into the quartile unit's input register and the context
is written back as zeros. The closing file's length, checksum, halvings, error flag and
context travel with the counts into the quartile input and then into the record queue,
because the state stage may already hold a new file of the same context. While the
quartile unit or the record queue is full, the lane stops hashing and returns no credit,
so backpressure reaches the sender only through credits.

4 Top
=====

The units of the top are listed in the following table.

=================== ============================ ===================================================
Unit                Place                        Function
=================== ============================ ===================================================
``cluster_ingress`` foot                         input flops, foot rules, steering by ``in_ctx[2:0]``,
                                                 credit counts and credit output flops
``spine_station``   one per row, one between     ingress, credit, record request, grant and beat
                    rows 1 and 2                 pipelines
``cluster_egress``  north end                    round-robin grant by record, egress queue, output
                                                 flops, skid on ``out_ready``
``ring_station``    foot                         station 0 and the foot's status counters
``reset_sync``      foot                         synchronizers, stretch and reset pipelines
=================== ============================ ===================================================

The foot applies the rules of the Interface Specification, section 4.1, to every beat.
It keeps a credit count and an open segment for each lane, and returns the credit of a
beat that it drops after it was sent with credit through a count of pending returns
that is merged with the lane's own returns.

The egress arbiter grants one lane one record at a time, and only against free space in
the egress queue. The lane answers a grant with exactly one record on the shared
up-going bus. The round trip from grant to first beat is the same for every lane, so
the records of consecutive grants never overlap on the bus, and a lane is granted again
only after its record has arrived. The nearer rows' grants are delayed by the difference
in round trip (8 stages for row 3, 6 for row 2, 2 for row 1), so every first beat
reaches the egress 12 cycles after its grant. Delaying the grants rather than the beats
saves about 520 flops of the 64-bit beat bus.

5 Floorplan
===========

5.1 Lane outline
----------------

The lane is laid out once with its pins on its west edge, which faces the spine. Its
area is counted in the following table. The macro sizes are those of the kit's LEF, and
the cell area is the plan estimate of about 5,300 flops (1,930 um2 as scan flops) and
the logic, taps and buffers around them.

====================== ====== ================= ===========
Item                   Count  Size (um)         Area (um2)
====================== ====== ================= ===========
``fakeram_256x128``    5      16.72 x 84.0      7,022
``fakeregfile_128x64`` 2      8.36 x 33.6       562
Cells and taps                                  4,000
Total                                           11,584
====================== ====== ================= ===========

At 52% utilization of cells, taps and macros the lane needs 11,584 / 0.52 = 22,277 um2.
Every macro stands upright (R0 or MY) so that its M4 supply stripes and pins meet the
grid and the router as the kit draws them. The 84 um macro height with a 2 um halo above
and below sets the lane height at 88 um, and 22,277 / 88 = 253 um of width is rounded up
to 256 um. The outline is therefore 256 um by 88 um (22,528 um2, 51.4%).

The first synthesis at 3 bytes a cycle gave 4,293 um2 of cells, which grow by 450 um2
when the 6,169 flops become scan flops, and 124 um2 of taps. With the 7,584 um2 of
macros and halos that is 12,451 um2, so at 52% the core is 271.2 um by 88.3 um
(23,948 um2, 52.0%) and the lane with its margins is 281.1 um by 90.5 um. The lane
floorplan script derives these figures from the synthesis at each run.

5.2 Lane columns
----------------

The macros stand in one row across the lane, each with its pin edge facing the logic
that uses it. Their widths add up to 5 x 16.72 + 2 x 8.36 = 100.3 um, and the 2 um halos
on both sides of the seven macros add 28 um, so the macro row takes 128.3 um. The other
127.7 um form full-height logic columns, which hold the 4,000 um2 of cells at an average
of 36%. The columns are listed from west to east in the following table. Each width is
its planned share of the cell area at that average, and is corrected after the first
synthesis.

======================= ============ ========== ====================================================
Column or macro         Orientation  Width (um) Contents
======================= ============ ========== ====================================================
spine-edge column                    47.9       input flops, tag array, credit return, record
                                                queue, output flops, ring station (1,500 um2)
buffer macro 0          R0           12.4       pins face the input flops
buffer macro 1          MY           12.4       pins face the aligner
hash column                          28.7       aligner, hash, match counting (900 um2)
state SRAM              R0           20.7       pins face the hash column
bucket SRAM B0          MY           20.7       pins face count channel 0
count channel 0                      16.0       working copy, write-back and update of buckets
                                                0 to 31 (500 um2)
bucket SRAMs B1 and B2  R0, MY       41.4       back to back
count channel 1                      16.0       buckets 32 to 63 (500 um2)
bucket SRAM B3          R0           20.7       pins face count channel 1
quartile column                      19.2       quartile unit (600 um2)
Total                                256.1
======================= ============ ========== ====================================================

Each count channel keeps its 32 counts, their halving select and their write-back within
16 um of the SRAM pins on both sides, which keeps the one-cycle add compact. Lane pins
use M4 and M6 along the west edge. The lane routes signals and power on M1 to M6.

5.3 Cluster outline
-------------------

The cluster has a vertical spine about 30 um wide up its centre and four rows of lane
pairs on either side. Rows are numbered 0 to 3 from south to north, and row r holds
lanes 2r (east, placed R0) and 2r + 1 (west, mirrored MY), so that every lane's pins face
the spine.
The outline is built up in the following table.

======================================= ============= ===========
Item                                    Width (um)    Height (um)
======================================= ============= ===========
two lanes across                        2 x 256
spine                                   30
east and west margins                   2 x 4
four lane rows                                        4 x 88
three plain channels between rows                     3 x 6.75
foot (ingress, credit, ring, reset)                   30
north end (egress)                                    20
Total                                   550           422.25
======================================= ============= ===========

A channel of 6.75 um is 25 placement rows of 0.27 um, within the 12 um limit for plain
channels, and holds no logic. The outline is about 550 um by 422 um. The top routes
signals on M1 to M7, and M8 and M9 carry only power.

With the lane at 281.1 um by 90.5 um the cluster floorplan script gives 592.4 um by
421.7 um: two lanes and halos of 2.05 um across with the 30 um spine, and rows on an
8.64 um period (a common multiple of the cell rows and the M4 and M6 pitches) so that
the lanes' pins land on the top's tracks, which leaves channels of 4.6 um.

5.4 Pins
--------

Ingress, credit, ring, reset, clock and scan ports sit at the spine foot on the south
edge. The egress ports sit at the north end of the spine. The ingress and credit flops
stand within 60 um of their pins (section 9.2). These 155 flops take about 60 um2 as
scan flops, which fits easily within the 30 um by 120 um of foot that lies within that
distance of the pins.

5.5 Spare cells
---------------

Both levels carry groups of spare cells, so that a functional change after release can
be made in the metal layers alone. A group is placed where the logic is, so that the
wires of a change stay short. The groups are sited by area. In the lane an area is a
unit, found from the names of its registers (``u_counts.*``), and the lane's own input
and status registers form the area ``top``. In the cluster an area is a placement
region (section 4), so the groups stand at the foot, at each spine station and at the
egress. Each area gets one group for every 600 registers or part of that. The lane's
6,169 flops share about 11,200 um2 of logic columns (127.7 um by 88 um), so 600 of them
cover about 1,100 um2, a square of 33 um whose corners lie 23 um from its centre. Where an
area has more than one group, its registers are cut into equal slices along its longer
side. Each group stands at the register nearest the centre of its slice, so that no
group falls on a macro or in a channel. The groups of each level are counted in the
following table.

======== ===================================== ============ ========
Level    Area                                  Registers    Groups
======== ===================================== ============ ========
lane     ``u_buffer``                          2,120        4
lane     ``u_counts``, ``u_align``,            1,192, 636,  2 each
         ``u_quartile``                        986
lane     the five other units and ``top``      129 to 457   1 each
cluster  ``north`` (egress)                    1,253        3
cluster  ``foot``                              945          2
cluster  ``row0`` to ``row3``, ``mid``         219 to 248   1 each
======== ===================================== ============ ========

The lane's register counts are those of release 1.4. The lane has 16 groups and the
cluster 10. Every group contains the same 24 cells, which are given in the following
table. The kit has no 2:1 multiplexer, so an AO22 with one of the group's inverters on
the select serves as one. ``DFFASRHQNx1`` is the kit's only flop
with a reset (and a set), which the scan flops lack. Every cell is RVT, so the spares
add nothing to the SLVT share.

======================== ===== =========== ==========================================
Cell                     Count Area (um2)  Use in a change
======================== ===== =========== ==========================================
``NAND2x1``, ``NOR2x1``  4, 4  0.70        small logic, any function with inverters
``INVx2``                4     0.23        polarity, multiplexer select
``BUFx4``                2     0.15        a longer new wire or a slow edge
``XOR2x1``               2     0.35        compare and parity, 4 NAND2 otherwise
``AO22x1``               2     0.26        2:1 multiplexer with an inverter
``DFFASRHQNx1``          4     1.52        a register, with reset or set
``TIEHIx1``, ``TIELOx1`` 1, 1  0.09        the group's ties, new constants
Group                    24    3.35
======================== ===== =========== ==========================================

The spares take 360 cells and 50.3 um2 in the lane (0.96% of its 5,265 um2 of standard
cells, taps and fillers aside) and 240 cells and 33.5 um2 in the cluster's own logic
(1.55% of 2,161 um2), well within a few percent. They are created after global placement
and scan stitching, and detailed placement legalizes them. The outlines, the pins, the
chains and the floorplan's utilization (51.9% in the lane, held to 52 +/- 2%) therefore
stay as they were. The routed lane stands at 54.3% utilization against 53.9% without
spares.

Every input is tied to the group's tie cells, except the flops' ``CLK``. That pin is on
the clock that most registers of the slice take, so that a change never has to tap the
clock tree, which a metal-only change could not balance, and the spare flops are sinks
of the tree. The flops' ``SETN`` is held high and ``RESETN`` low, so they keep a known
state. Every output is open. Every spare except the flops is marked ``dont_touch``, so
that timing repair neither sizes nor removes it. The flops are left free, because the
tree builder stops on a ``dont_touch`` sink.

A change maps its new logic onto the nearest group. The cells keep their names, masters
and places, and only their nets and the wires change, so the base layers of both levels
stay as released. A spare whose output is open is unobservable, so the equivalence proofs
and sign-off's equivalence checks pass with the spares in the netlist and need no entry
for them. The project's checks treat the spares by their name prefix ``spare_``, as given
in the following table. Sign-off counts them as cells in placement, routing, power and
IR drop, with their leakage and the flops' clock pins, and its size check reads the
synthesized netlist, which has none.

======================== ==================================================================
Check                    Treatment of spares
======================== ==================================================================
utilization              counted in the cell area, and shown apart
hold buffers             left out of the cell area, count printed
SLVT share               left out of the cell count, count printed
scan chains              fails when a spare is on a scan path, count printed
clock tree               spare flops count as sinks, count printed
======================== ==================================================================

6 Clock Tree
============

The core clock enters at the foot. A balanced trunk on M6 and M7 runs up the spine and
taps each row's station flops and the two lanes' ``clk`` pins at equal distance. Within
the lane one tree serves the flops and the seven SRAM clock pins, with the SRAMs joined
to the register tree. The top balances its own flops against the lanes' sinks by taking
each lane pin's insertion delay from the lane's timing view. The ring clock has its own
small tree along the spine. Clock gates (ICG cells behind a wrapper, with the test
enable on ``scan_en``) gate the working copy, the quartile unit, the record queue and
idle pipeline stages.

The insertion delay from the cluster ``clk`` pin to any flop or SRAM clock pin is at
most 595 ps. The farthest sinks lie in the north row. Their lane pins are about 358 um
up the spine from the foot (30 um of foot, three rows and channels of 94.75 um, and half
a row) and 15 um across it, and within the lane the east end is 256 um from the pins and
up to 44 um off their row. The lane's part covers about 300 um, seven SRAM clock pins and
about 5,300 flops, so it needs more buffer levels than the trunk's few wide stages. The
plan therefore gives about 330 ps to the lane and 220 ps to the top, 550 ps in all,
which leaves 45 ps for OCV on the trunk. Skew is held within 100 ps across both levels,
and the clock of every port register stays within 30 ps of the mean arrival, since the
port budgets of section 9 count from that mean. Because the west lanes are mirrored,
the same tree is placed in both orientations, and the trunk taps both lanes of a row at
equal distance.

Every clock cell of both levels is LVT. The top's port budgets count from the mean
arrival at the top's registers in its own timing and from the mean over the lanes'
registers as well in flat timing, so the two agree only while the top's registers are
clocked with the lanes' at every corner. With an RVT trunk over LVT lane trees the lanes'
registers came 14.7 ps after the top's at SS and 24.4 ps at FF. The top balances its
branches against the lanes' mean register arrival, which the lane's views step gives
against the slew at its ``clk`` pin, first on global routes and again on the extracted
tree in the routed ECO stage, since global routes put the north branches 20 to 28 ps
early.

From SS to FF the lanes' registers fall behind the top's by about 4 ps, because the
top's branches hold more cell delay, with its delay cells, than the lanes' trees, and
cell delay shrinks more than wire delay at FF. The port budgets count from the register
nearest the mean arrival, which is a top register in the top's own timing and a lane
register in flat timing, and at SS a lane register's early arrival lies about 2 ps
further below its mean than a top register's. The routed ECO stage therefore sets the
top's late mean at SS 2.0 ps after the lanes', resizing each branch root in turn. In R27
the top's core registers lie 0.9 ps after the lanes' at SS and 3.2 ps before them at FF
in flat timing.

The ECO stage times the routed top on parasitics extracted from its DEF as sign-off
extracts them, with the kit's rules and via resistances. The layout tool's own
extraction gave the wide trunk nets about a third of that resistance and ignored the via
resistances, which put the lanes' clock pins 6 to 14 ps earlier at SS than in
sign-off's timing against about 1 ps at the top's registers, so balances and repairs
made on it were off by as much at sign-off (R27).

The ring clock's tree builder balances the lanes' ``ring_clk`` pins with the top's ring
registers, not with the registers behind the pins, which leaves the top's ring registers
about 28 ps early at SS and 22 ps at FF. The ECO stage puts buffers in front of the roots
of the ring subtrees that reach top registers alone. A root made weaker is no substitute,
because its delay shrinks far more from SS to FF than the lanes' tree does: eight sizes
weaker gave 23.8 ps at SS and 8.1 ps at FF, and a BUFx24 in front 23.9 and 14.5 ps. Of
one BUFx12f, one BUFx24, two BUFx12f and a BUFx24 with a BUFx12f, each with the roots up
to four sizes weaker, the stage keeps the set whose larger error at SS and FF is least,
from the lane's tables of ring register arrival against pin slew at each corner. In R27
the top's ring registers lie 2.3 ps after the lanes' at SS and 4.3 ps before them at FF
in flat timing. The ``ring_clk`` pin drives one buffer at the pin, since a Liberty view
carries the pin's load only as one lumped capacitance (R17).

Timing repair keeps 15 ps of setup and 20 ps of hold on global routes. The ports' hold
loses about 10 ps from global routes to extraction, so the routed ECO stage repairs hold
to 15 ps on the extracted wires, which sign-off then measures on the same extraction.

7 Scan
======

Every flop is a scan flop. Chains stay within one level and one clock domain, and end on
no synchronizer's first stage. Each lane's chains come out on its own scan pins, and the
top connects each chain to its own pair of cluster scan ports. The chains are listed in
the following table.

========= ====== ====== ======================= =====================
Level     Chain  Domain Cluster ports           Flops (estimate)
========= ====== ====== ======================= =====================
lane k    0 to 2 core   ``4k`` to ``4k + 2``    about 1,700 each
lane k    3      ring   ``4k + 3``              about 200
top       0 to 2 core   32 to 34                about 1,000 each
top       3      ring   35                      about 150
========= ====== ====== ======================= =====================

This gives 8 x 4 + 4 = 36 scan inputs and 36 scan outputs. At 100 MHz the longest chain
of about 1,700 flops loads in about 17 us.

8 Power Grid and IR Drop
========================

Each lane has a grid on M1, M2, M5 and M6. Its M5 straps run across the macros' M4
supply stripes, which run along the macro width because every macro stands upright. The
top has straps on M7, M8 and M9 that join the lanes' M6 straps and the spine's own grid.
The cluster is assumed to be fed by one bump array on a 50 um pitch over its M9 straps.
The outline holds 11 by 8 sites, which are shared out between the rails as a
checkerboard, 44 bumps for each rail. Inside the array every bump then has four bumps of
the other rail as its nearest neighbours, and the bumps of one rail stand 71 um apart on
the diagonals, so both rails are fed evenly over the whole outline. Rows or columns of
one rail would leave 100 um between a rail's bumps across them. Each bump carries about
1/44 of the cluster's supply current, about 18 mA.

The static IR drop is limited to 3% on each rail, 18.9 mV at 0.63 V. Since the drops of
the two levels add, the lane takes 1% (6.3 mV) and the top 2% (12.6 mV). The top's share
is the larger because its straps carry the current of all eight lanes from the bumps,
while the lane's grid spans only 88 um. With the estimated 4 mW for each 256x128 macro
and 2.5 mW for each 128x64 macro, the macros of one lane draw 25 mW (40 mA), and those of
the cluster 200 mW (317 mA). The logic's share is taken from the activity of the
testbench's sustained workload.

9 Budgets
=========

9.1 Ports
---------

The port budgets are given in the following table. They count from the mean clock
arrival at the port registers. Ingress and credit use 65% of the period, because the
reassembler is across the die. The data ports are budgeted in ``func`` mode and the scan
ports in ``shift`` mode, in which ``clk`` carries the scan shift clock. The ring-domain
chains (scan ports ``4k + 3`` and 35) shift on ``ring_clk``, so their budgets are half
the ring period against ``ring_clk``.

========================== ============ ============ =============
Interface                  Clock        Input delay  Output delay
========================== ============ ============ =============
ingress (``in_*``)         ``clk``      578 ps
ingress credit             ``clk``                   578 ps
egress (``out_*``)         ``clk``      400 ps       400 ps
ring                       ``ring_clk`` 5 ns         5 ns
scan, core-domain chains   ``clk``      5 ns         5 ns
scan, ring-domain chains   ``ring_clk`` 5 ns         5 ns
========================== ============ ============ =============

9.2 Ingress margin
------------------

After the ingress input delay, 888.8 - 578 = 310.8 ps are left to the first ingress
flop. The fixed costs of that path are counted in the following table, with cell delays
read from the kit's SS Liberty at about 20 ps of input slew.

========================================================= ===========
Item                                                      Delay (ps)
========================================================= ===========
left after the input delay                                310.8
setup uncertainty                                         -27
flop setup                                                about -25
port flop clocked up to 30 ps before the mean arrival     -30
port driver (``BUFx4``) into a pin load                   about -40
input buffer into the flop                                about -40
5% OCV on the data path                                   about -5
Left for the wire                                         about 144
========================================================= ===========

An unbuffered wire of length L on an average signal layer of the kit (32.3 ohm/um and
0.173 fF/um) adds about 0.3 ps/um of driver delay and 0.0028 L^2 ps of its own delay.
The wire alone would use up the 144 ps at about 180 um. At 60 um it costs about 28 ps,
and the remaining 115 ps cover the hold buffers that the fast corner may add to these
paths, whose minimum input delay is 0. The ingress flops therefore stand within about
60 um of their pins. The credit output flops stand equally close, since their path has
the same shape in reverse.

9.3 Lane budgets
----------------

The lane port budgets are set from the placed top, so that they hold in all eight placed
contexts of the lane, and are checked by flat timing with extracted parasitics. Every
lane input is captured by a flop next to its pin and every lane output is driven by a
flop next to its pin, so each budget covers only wire and one buffer stage on the top's
side.

10 Throughput and Latency
=========================

10.1 Latency
------------

The latency bounds are given in the following table for the far lane pair (lanes 6 and
7). The mid station stands between rows 1 and 2, which splits the way from the foot
flops to the row 3 station into hops of about 200 um and 142 um.

=================================== =================================================== ======= =========
Path                                Stages                                              Cycles  Bound
=================================== =================================================== ======= =========
ingress pin to the lane buffer      foot, mid station, row station, lane input flop,    5       6
                                    buffer write
buffer release to ``in_credit``     lane credit flop, row station, mid station, foot    4       6
=================================== =================================================== ======= =========

10.2 Credit loop
----------------

With both bounds met and two cycles allowed for the sender to turn a credit into a beat,
a credit returns at most 14 cycles after its beat was sent, apart from the time the beat
waits to be hashed. A lane fed one beat a cycle needs 14 credits to cover the loop, so
114 of its 128 entries remain to absorb bursts.

A lane hashes 3 bytes a cycle, so it frees 3/16 of an entry a cycle. When the whole
ingress feeds one lane, its buffer fills by 13/16 of an entry a cycle. A sender that
starts with all 128 credits and sends n beats back to back has by then got back the
credits of 3/16 (n - 14) entries, so it runs out after about 154 beats (about 2,460
bytes) and then sends at the lane's own rate. Under traffic spread over all lanes each
lane receives about one beat in eight cycles, which it hashes in 5.3, and the loop holds
only two of its credits.

10.3 Capacity
-------------

The eight lanes hash 8 x 3 = 24 bytes a cycle against 16 at the ingress, so the ingress
sets the cluster's rate. At the full ingress rate spread over all lanes each lane
receives 2 bytes a cycle, two thirds of what it hashes. Every segment starts hashing on
a new cycle, so a segment of 64 bytes takes 22 cycles, and at most 24 with a context
swap. It is then hashed at 64 / 24 = 2.7 bytes a cycle, still above the lane's share,
so swaps cost no throughput.

The ingress carries whole beats, so a segment's last beat is partly empty. For segment
lengths spread evenly from 64 to 1,460 bytes the average last beat wastes 7.5 bytes,
which caps the payload at about 15.84 bytes a cycle against the required 15.0. The
sustained workload of the cluster testbench (section 11) measures 15.85 bytes a cycle at
the ingress. Its segment lengths are drawn at random from that range, so its average
last beat is close to the estimate but not equal to it.

11 Verification Plan
====================

The specification and the reference model come before the RTL. The checks that cover
the design are listed in the following table. Each fault of the design review names its
own test or run in the Design Review Record.

============================== ===================================================================
Check                          Content
============================== ===================================================================
reference model tests          byte-serial and cycle-block counts agree at 3 to 6 bytes a cycle,
                               one record for a file under any split, foot rules, credit return
                               of segments of 16n + 1 bytes, committed vectors reproduced
cluster testbench              runs ``workload``, ``vectors``, ``segments``, ``halving``,
                               ``protocol``, ``backpressure``, ``ring``, ``core_reset``,
                               ``egress_reset`` and ``ring_reset``, selected by ``+test``
sustained workload             segments of 64 to 1,460 bytes over all lanes, the sender keeping
                               a queue for each lane and sending round robin among lanes with
                               credit, ``FIGURE ingress_bytes_per_cycle`` at least 15.0, and the
                               activity for power
lane testbench                 credit return at the built ``BYTES_PER_CYCLE``, macro wrappers,
                               hashing cycles of every segment length from 1 to 99 bytes
four-state reset simulation    no control output unknown after reset
scan shift simulation          every chain of both levels
flat timing                    lane budgets in all eight placed contexts
sign-off                       each level and the cluster, with the targets of this plan
============================== ===================================================================

The cluster testbench is written from the Interface Specification, independently of the
RTL. Records of one lane are compared in order, and the order between lanes is free.

12 Revision 2
=============

12.1 Change
-----------

Revision 2 adds a buffer-full flag to ``LEVEL`` of every lane and changes ``IDENT`` of
every station. Both are specified in the Interface Specification, section 5.5. Both are in
the RTL, and both levels are laid out from it.

The flag is a core-domain register, ``buffer_filled``. It is set from ``level_seen``,
the buffer count registered one cycle late for the status path, when ``level_seen``
shows 128, and cleared only by the lane's synchronous core reset. The buffer holds at
most 128 entries, so ``level_seen[7]`` is 1 exactly at 128. Bit 31 of ``LEVEL`` is
``buffer_filled | level_seen[7]``, so a fetch that samples 128 in bits 7:0 samples bit
31 set from the same cycle.

12.2 Layouts
------------

Release 1.3 made revision 2 on the layouts of release 1.2 by a change of the metal layers
alone. Its patches, recipes and scripts stay in ``eco/`` (``eco/revision2``,
``revision2.mk``, ``revision2_layout.mk``, ``spare_map.py`` and ``metal_only.tcl``) and
run at commit bead299, where this section describes them. They are not part of make.
Release 1.4 lays out both levels anew from the RTL of revision 2 with the repairs of the
Design Review Record, so the flag register is a scan flop like the others and the spare
cells of section 5.5 are all free.
