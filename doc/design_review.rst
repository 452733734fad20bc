====================================
Digest Cluster: Design Review Record
====================================

1 First Review
==============

The plan was reviewed against the statement of work before design began. Each fault was
shown with a concrete failing case, and the plan and the Interface Specification now
include every fix. The faults are listed in the following table with the test or run
that covers each. A run named ``+test=NAME`` is a run of the cluster testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Halving was decided once a cycle, so an increment in the same cycle as the
       overflowing one escaped it. With 4 bytes a cycle, one file split as 16 bytes and
       the rest left bucket 9 at 52, and split as 18 bytes at 51.
     - high
     - Halving is defined byte by byte. The lane halves at the first overflowing byte
       position of the cycle, with the increments of the earlier bytes.
     - model tests at 3 to 6 bytes a cycle, ``+test=halving``, ``+test=vectors``
   * - DR-2
     - The kit's 256x128 model ORs each write into the word, so a close left the old
       counts and the reset sweep left X. The 128x64 model has pins that do not match
       its LEF.
     - high
     - The project's own macro models overwrite, have the LEF's pins and a stated
       read-during-write result. Read data is used only in the cycle after the read.
     - write and read-back test of each macro wrapper (``make check-macros``), ``+test=segments``
   * - DR-3
     - At 3 bytes a cycle a 17-byte segment frees two entries in one cycle, but
       ``in_credit`` pulses once a cycle. After 128 such segments the lane had no credit.
     - medium
     - The buffer counts freed entries not yet returned and pulses once a cycle while
       the count is not zero.
     - model credit tests at 3 to 6 bytes a cycle, lane testbench ``+test=credits`` at
       the built 3 bytes a cycle
   * - DR-4
     - A close followed directly by a new file of the same context overwrote the length
       and checksum before the counts reached the quartile unit.
     - medium
     - The closing file's header fields travel with its counts into the quartile input
       and the record queue.
     - ``+test=segments``, ``+test=vectors``
   * - DR-5
     - A core reset after the first beat of a record left the receiver to misframe every
       later record.
     - high
     - Output ``out_last`` marks the third beat, and the receiver discards beats since the
       last ``out_last`` after a core reset.
     - ``+test=egress_reset``
   * - DR-6
     - With each reset synchronized only in its own domain, a four-phase handshake
       repeated a write after a core reset, and a toggle handshake made a spurious one
       after a ring reset.
     - high
     - Each domain receives the other's reset through a synchronizer, both halves stay
       idle while either is asserted, and a station refuses frames while its core half is
       in reset or busy.
     - ``+test=core_reset``, ``+test=ring_reset``
   * - DR-7
     - A record queue behind a closed clock gate kept its pointers through reset and sent
       a stale record after the sweep.
     - medium
     - A clock gate passes the clock while its domain's reset is asserted.
     - ``+test=core_reset``, four-state reset simulation (``make check-xprop``)
   * - DR-8
     - The foot checked only credit. A dropped end beat left file A open, and file B was
       then hashed into A. Byte counts of 17 to 31, empty beats without close and close
       without end went through.
     - medium
     - The foot keeps an open segment for each lane and drops framing and byte-count
       violations. A start beat cuts an open segment and flags its file.
     - model foot rule tests, ``+test=protocol``
   * - DR-9
     - A one-cycle reset climbed the spine while a credit fell, so the credit reached a
       sender that had already cleared its counters, which then held 129 credits.
     - medium
     - The foot stretches each reset beyond the deepest spine path, and the specification
       states a minimum low time.
     - ``+test=core_reset``
   * - DR-10
     - About 5,300 flops (1,930 um2 as scan flops) did not fit the 3,283 um2 that the
       first lane outline left for all cells at 52%.
     - high
     - The lane is sized from the first synthesis, planned at 256 um by 88 um.
     - first lane synthesis and floorplan, utilization check in CI
   * - DR-11
     - A macro turned by 90 degrees had its M4 supply stripes parallel to the M5 straps,
       with one rail unconnected at some offsets, and pins that could not be entered.
     - high
     - Every macro stands upright (R0 or MY) in a lane 88 um tall, with its pin edge
       facing the logic.
     - floorplan check in CI (macro orientation), unconnected-supply check of the flow
   * - DR-12
     - The one-cycle halving decision, an OR over 64 counts spread over 185 um and fanned
       out to 512 selects, left 20 to 90 ps of the period.
     - medium
     - The count channels are compact, and the decision may be computed one cycle ahead
       from the next cycle's increments.
     - routed lane timing at SS with scan flops, clock gates, OCV and uncertainty
       (sign-off slack, run R5), flat timing (``make check-flat-timing``)
   * - DR-13
     - The far lane's sinks lie about 333 um of trunk and 285 um of lane tree from the
       cluster pin, so 250 ps was too little for the lane's part.
     - low
     - About 220 ps in the top and 330 ps in the lane, with trunks on M6 and M7.
     - table of insertion delay per lane and SRAM clock pin
       (``make check-clock-tree``, run R6)

2 Second Review
===============

The plan was reviewed again after the first fixes, with attention to credits and
resets. The faults are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A beat that the foot dropped after it was sent with credit lost that credit for
       good, so the lane's ingress eventually hung.
     - high
     - The foot returns the credit of every beat that it drops with credit under rules 2
       to 4, merged with the lane's own returns.
     - ``+test=protocol``
   * - DR-15
     - A two-cycle ``rst_n`` gave a core reset of 16 cycles (14 ns), which ended before
       the ring half (10 ns clock, two-flop synchronizer) saw it, so an old register
       access could be repeated.
     - high
     - The core reset is stretched to 64 cycles, and only status values cross between
       the halves.
     - ``+test=core_reset``
   * - DR-16
     - Credits pulsed in the two or three cycles after ``rst_n`` fell reached a sender
       that had already cleared its counters.
     - medium
     - ``in_credit`` is low from the fourth cycle after ``rst_n`` falls, and the sender
       ignores it while ``rst_n`` is low and for 32 cycles after.
     - ``+test=core_reset``
   * - DR-17
     - A ring frame sent just after a ring reset was lost, and the master had no way to
       know.
     - medium
     - Output ``ring_ready`` is high only when every station has left ring reset.
     - ``+test=ring_reset``

3 Review of the late changes
============================

The Interface Specification was worked through again after the late interface changes.
Each case was then run as a directed test on the design as it stood. The cases are
listed in the following table. A lane testbench run is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - An empty close beat, alone or as the end beat of a segment of full beats, takes a
       buffer entry but has no byte to hash, so it might never free the entry. Each such
       beat would cost its lane one credit for good, and its close might never reach the
       quartile unit.
     - high
     - None: held as specified. The aligner issues the empty beat as a token of 0 bytes
       and frees its entry. The Interface Specification, sections 4.1 and 4.4, now
       states the entry and the cycle that such a beat takes.
     - lane ``+test=empty_close`` (1,400 empty close beats, every credit and record
       checked), model test of empty close beats
   * - DR-19
     - After a ring reset alone, ``BEATS`` could read 0, its old value, or a count that
       misses the beats accepted during the reset. A lane in core reset might also stop
       forwarding ring frames to farther stations while ``ring_ready`` stays high.
     - high
     - Specification settled. The status counters are in the core domain and count
       through a ring reset. Every station forwards frames through a core reset and
       refuses only the frames addressed to it (sections 2.3 and 2.4).
     - ``+test=ring_counts``, lane ``+test=ring_pass``
   * - DR-20
     - Scan ports ``4k + 3`` and 35 shift on ``ring_clk``, but the plan budgeted every
       scan port against the scan shift clock on ``clk``. The scan shift simulation
       drove ``ring_clk`` from ``clk``, so a ring-domain flop clocked by ``clk`` went
       unseen.
     - high
     - The plan's port budgets name the clock of each interface. The scan shift
       simulation shifts the core chains with ``ring_clk`` stopped, then the ring chains
       with ``clk`` stopped.
     - scan shift simulation of both levels (``make check-scan``)
   * - DR-21
     - A beat between the end of the foot's reset and the end of its lane's sweep was
       both ignored and dropped under rule 1.
     - low
     - Specification settled. Beats sampled at the first 67 edges after ``rst_n`` rises
       are ignored, and later ones before the first credit are dropped under rule 1 and
       counted in ``DROP_CREDIT`` (section 2.2).
     - ``+test=core_reset``
   * - DR-22
     - Through a two-flop synchronizer, ``ring_rst_n`` falling just before an edge can
       leave ``ring_ready`` high in the second ring cycle.
     - low
     - Specification settled. ``ring_ready`` falls at the second ``ring_clk`` edge after
       the fall, or the third when the first stage misses it (section 2.3).
     - ``+test=ring_ready``, falls at five phases of ``ring_clk``

4 Findings from Surviving Mutants
=================================

Two mutants that survive every testbench run change logic that no run can observe. The
logic is listed in the following table with the decision taken on design grounds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - DR-23
     - In ``lane_counts``, the term ``!(update_valid && update_close_flag)`` of the
       halving look-ahead never changes a halving decision at 3 bytes a cycle. The only
       token that reaches the index stage while a close is in the update stage is the
       first token of the next file of the same slot, whose position is 0, so none of
       its bytes is hashed. A mutant without the term passes every run.
     - low
     - None: kept. At 4 to 6 bytes a cycle, which the plan allows, that first token
       hashes from byte 3 on, and the term then keeps the closing file's counts from
       halving the new file.
     - property proof on the whole lane with legal beats assumed
   * - DR-24
     - The reset value of a lane's ``level_seen`` is never read in the cluster. A fetch
       samples it only after the ring half has seen the core reset end, and by then it
       holds ``level``. A mutant of its reset value passes every cluster run.
     - low
     - None: kept. At the lane's own pins a core reset shorter than three ring cycles
       can leave a fetch running, which then samples the first cycle after reset, so
       ``LEVEL`` must read 0 there like every other status register.
     - reading of the RTL; lane ``+test=fetch`` checks when a fetch samples

5 Review of Revision 2
======================

The metal-only change of revision 2 was reviewed against the Design Plan, section 12,
the Interface Specification, the lane RTL, the spare cells and the functional ECO
method. The faults are listed in the following table. Each cover runs in ``make
signoff`` on the revision 2 layouts or on the patched copy of the sources.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - The spare script ties every spare input but ``SETN`` and ``CLK`` low, so
       ``RESETN`` of each ``DFFASRHQNx1`` is 0. A flag mapped with set and reset taken
       as inactive would be held in reset, bit 31 would never read 1, and equivalence
       would fail.
     - high
     - The change moves ``RESETN`` of the flag flop to the group's tie-high net.
       ``SETN`` stays high, and the core reset is in its D logic (Design Plan, section
       12.3).
     - the lane run ``fetch,level_edge``, which fills the buffer and reads ``LEVEL``
       bit 31 as 1, in the revision 2 lane sign-off's bench and in its gate-level runs
       on the revision 2 netlist; the cluster run ``backpressure,level_full`` on the
       patched RTL; the ``equiv`` check of the revision 2 lane against the
       resynthesized patched RTL; model tests of the flag (``make rev2-model``)
   * - DR-26
     - Group ``ring_0`` is 10.7 um from ``top_0``, but its flops are on ``ring_clk``.
       A flag there would sample the core level once every 8.9 core cycles with no
       synchronizer, miss short fills, and form an unlisted crossing.
     - medium
     - The flag takes a flop of group ``top_0``, on the core tree (Design Plan,
       section 12.3).
     - crossings and clocks checks of the lane's revision 2 sign-off, and the flop
       clock of each group in the spare table
   * - DR-27
     - The functional ECO step stops on an added register and creates and legalizes
       new cells, which a ``[frozen]`` table that keeps the base layers refuses.
     - medium
     - A metal-only step of its own maps the new register to a named spare, never
       creates, moves or resizes a cell, and stops when a needed cell type is not free
       within reach.
     - the ``frozen`` check of both revision 2 sign-offs with base layers kept, the
       goals of no cell added, removed, resized or moved, and ``make
       rev2-map-selftest``, in which the mapping stops for a cell type that no group
       holds
   * - DR-28
     - Scan flops have only QN, whose net also drives the next scan input. A spare
       buffer or inverter on ``level_seen[7]`` or on the core reset would fail the scan
       check.
     - medium
     - Nets reached from a QN through buffers and inverters feed only NAND2, NOR2, AO22
       or XOR2 inputs of spares (Design Plan, sections 12.3 and 12.4).
     - the scan check on the routed revision 2 netlists (``make rev2-checks``), which
       lists the flag flop as an unscanned functional flop, and the check's self-test
       with a spare buffer and a spare NAND2 inserted into a chain (``make
       check-selftest``)
   * - DR-29
     - The flag register sets one edge after ``level_seen`` reaches 128, so a fetch in
       between read 0x00000080, and the rule that 128 entries come with bit 31 was lost.
     - low
     - Bit 31 is the OR of the register and ``level_seen[7]`` (Interface
       Specification, section 5.5).
     - model tests of the cycles around the first fill and of every cycle of a fill at
       3 to 6 bytes a cycle (``make rev2-model``), and the revision 2 benches'
       assertion on every acknowledged ``LEVEL`` read

6 Faults Found in Directed Cases of Release 1.3
===============================================

Directed cases at the ports of release 1.3, worked against the Interface Specification,
showed the faults in the following table. Each test failed on the sources of release 1.3
and passes on the mended ones. A lane testbench run is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - A read of ``BYTES`` and a read of ``DROP_CREDIT`` of station 0, sent 12 ring
       cycles apart and each sent again as it came back, were refused on every pass.
       Each read cleared the other's fetched value and started its own fetch. Any two
       status reads, or a status read and an unused address, 5 to 13 cycles apart did
       the same, and a later read could take a free fetch ahead of an earlier one.
     - high
     - The station keeps its refused frames in the order first received, tells a frame
       sent again from a new one by the master's rules, and fetches for its oldest
       status read alone. A read with ``k`` earlier status reads outstanding is answered
       by pass 2k + 2 (Interface Specification, section 5.2).
     - ``+test=ring_pair`` (the case above, every spacing from 1 to 18 cycles, a status
       read with an unused address, three reads of one register, two lanes),
       ``+test=ring_random`` (random frames to three stations with random delays) and
       ``+test=ring_deep`` (a full record of refused frames at every station), with the
       bound and the values checked, in the cluster and the lane testbench
   * - DR-31
     - A beat without credit sampled at the edge that drove its lane's first credit
       after a core reset was hashed. ``BEATS`` read 1, ``DROP_CREDIT`` 0, and the
       sender received 129 pulses of the lane.
     - medium
     - The foot counts a credit as held from the edge that ends its pulse on
       ``in_credit`` (Interface Specification, section 4.1).
     - ``+test=first_credit``, and the ingress and credit latency check (``make
       check-latency``)
   * - DR-32
     - An idle lane takes 60 back-to-back segments of one context. Segments of 1 to 3
       bytes took 96 cycles from the first beat to the last credit against 67, those of
       17 and 18 bytes took 486 against 368, and those of 33, 50 and 99 bytes took 59 to
       118 cycles more than section 4.4 of the Interface Specification allows. Eight
       480-byte files that end in an empty close beat took 15 cycles more than with the
       close on the last full beat, against 8. The aligner read the next entry only
       while at most one was held or arriving, so a cycle that used up its entries left
       it idle while the next ones were read.
     - medium
     - The aligner keeps four entries and reads while at most three are held or
       arriving. The read depends only on flops.
     - cases ``rate_short`` and ``rate_long`` of the lane run
       ``throughput,rate_short,rate_long`` (every length from 1 to 99 bytes, 17, 18 and
       33-byte segments alternating with short ones, random lengths, and closed files
       with and without an empty close beat, each held to the stated cost)
