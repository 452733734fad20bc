=======================================
Digest Cluster: Interface Specification
=======================================

1 Overview
==========

The digest cluster computes a 192-bit locality-sensitive digest record of every file
carried on one link direction. It accepts in-order payload beats for up to 2,048 open
files on a 128-bit credit-based ingress and returns one record per closed file on a
64-bit valid/ready egress. A register ring on its own clock reads the status of the top
and of each of the eight lanes.

This document gives what is seen at the ports and registers, and the record that each
file produces. It covers revisions 1 and 2 of the design, which differ only in the
registers of section 5.5. The reference model (``model/digest_model.py``) computes the same records
bit for bit. Sizes and constants live in ``rtl/digest_pkg.sv``.

2 Clocks and Resets
===================

2.1 Clocks
----------

The cluster has two clocks. They are asynchronous to each other.

========== ============ =================================================
Port       Frequency    Domain
========== ============ =================================================
clk        1.125 GHz    ingress, credits, lanes, egress (core domain)
ring_clk   100 MHz      register ring (ring domain)
========== ============ =================================================

In shift mode the scan shift clock (100 MHz) is applied on ``clk`` with ``scan_en`` at 1.

Cycles after an event are counted from the first rising edge of their clock after the
event, which begins the first cycle.

2.2 Core reset
--------------

``rst_n`` is asynchronous and active low. It must stay low for at least two ``clk``
cycles while ``clk`` runs. The foot synchronizes it in two stages and holds the internal
core reset for 64 cycles after the synchronized ``rst_n`` has risen. The reset climbs the
spine one station a cycle, so every lane receives it synchronously.

A core reset alone has the following effect:

* every core-domain queue is emptied, and every beat held in a lane buffer is discarded;
* a record being sent on the egress is abandoned (section 4.3);
* every lane clears all 256 of its contexts by a write sweep of its five context
  SRAMs, which takes 256 cycles after the lane's reset ends;
* ``in_valid`` is ignored while the foot is in reset, which covers the beats sampled
  at the first 67 rising ``clk`` edges after ``rst_n`` rises (68 when ``rst_n`` rises
  within a setup time of an edge);
* a beat sampled after that and before the first credit of its lane is checked as any
  other (section 4.1), so it is dropped under rule 1 and counted in ``DROP_CREDIT``;
* no credit is returned before the sweep of the lane has ended;
* each lane then returns its 128 initial credits, one pulse a cycle except while a
  close stops the lane (section 4.4);
* the status counters of the top and of each lane return to 0;
* in revision 2, the buffer-full flag of every lane is cleared (section 5.5);
* every ring station refuses the frames addressed to it and forwards all others
  (section 2.4).

``in_credit`` is low from the fourth ``clk`` cycle after ``rst_n`` falls (the fifth when
``rst_n`` falls within a setup time of an edge) until the sweep has ended. The sender
must clear its credit counters when it asserts ``rst_n``, and hold them at zero,
ignoring ``in_credit``, while ``rst_n`` is low and for 32 cycles after it rises. The
first credit after a reset arrives at least 320 cycles after ``rst_n`` rises.

2.3 Ring reset
--------------

``ring_rst_n`` is asynchronous and active low, with a minimum low time of two
``ring_clk`` cycles. The foot synchronizes it in two stages and holds the internal ring
reset for 16 ring cycles after the synchronized ``ring_rst_n`` has risen. A ring reset
alone returns ``SCRATCH`` and the fetch state of every station to their defaults. A
frame in flight when ``ring_rst_n`` falls is lost or returns whole, with the outcome of
its access. Hashing, credits and records are not disturbed, and in revision 2 the
buffer-full flag of each lane keeps its value. The status counters are core-domain
registers and keep counting through a ring reset, so a status register read after
``ring_ready`` rises gives the count since the last core reset, with the beats accepted
during the ring reset included.

``ring_ready`` falls at the second rising ``ring_clk`` edge after ``ring_rst_n`` falls,
or at the third when the first synchronizer stage misses a fall close to an edge, so it
is low at most three ring periods (30 ns) after the fall. It stays low until the last
station has left reset, and rises at the 22nd rising ``ring_clk`` edge after
``ring_rst_n`` rises, or at the 23rd when the first synchronizer stage misses the rise.
The ring master sends frames only while ``ring_ready`` is high. A frame sent while it is
low may be lost.

2.4 Resets across the two domains
---------------------------------

Each station's ring half receives its core reset through a synchronizer, and its core
half receives the ring reset likewise. While either reset is asserted, the station
starts no status fetch and serves no access of its own: a frame addressed to it returns
unchanged, with the acknowledge bit clear. The rest of each domain runs on. The status
counters keep counting through a ring reset, and every station forwards frames to other
stations through a core reset, so no such frame is lost or changed while ``ring_ready``
stays high. The core reset is held for 64 ``clk`` cycles (57 ns) because the ring half
needs up to three ring cycles (30 ns) to see it. The ring half therefore sees every core
reset before the core half leaves it. A status read answered before the station's ring
half has seen a core reset returns the value fetched before it. From then on the fetched
value is discarded, and a read sent again after the reset fetches afresh. Only status
values cross between the halves, so no reset of one side can cause a register write to
be repeated or invented.

3 Ports
=======

3.1 Cluster ports
-----------------

The ports of ``digest_cluster`` are listed in the following table. ``N`` is 36.

================== ===== ====== ===========================================================
Port               Width Dir    Function
================== ===== ====== ===========================================================
clk                1     in     core clock
rst_n              1     in     core reset, asynchronous, active low
in_valid           1     in     ingress beat valid
in_ctx             11    in     file context; lane ``in_ctx[2:0]``, slot ``in_ctx[10:3]``
in_bytes           5     in     valid bytes in the beat, 0 to 16
in_start           1     in     first beat of a segment
in_end             1     in     last beat of a segment
in_close           1     in     the file ends with this beat (end beats only)
in_data            128   in     payload, byte 0 in ``in_data[7:0]``
in_credit          8     out    one pulse returns one buffer entry of lane k
out_valid          1     out    egress beat valid
out_last           1     out    third beat of a record
out_data           64    out    egress beat
out_ready          1     in     the receiver takes a beat when ``out_valid`` and ``out_ready``
ring_clk           1     in     ring clock
ring_rst_n         1     in     ring reset, asynchronous, active low
ring_in_valid      1     in     ring frame valid
ring_in_data       44    in     ring frame
ring_out_valid     1     out    returning frame valid
ring_out_data      44    out    returning frame
ring_ready         1     out    every station is out of ring reset
scan_en            1     in     scan shift enable
scan_in            N     in     scan chain inputs
scan_out           N     out    scan chain outputs
================== ===== ====== ===========================================================

Ingress, credit, ring, reset, clock and scan ports sit at the foot of the spine on the
south edge. The egress ports sit at the north end of the spine.

3.2 Lane ports
--------------

The ports of ``digest_lane`` are listed in the following table. ``M`` is 4. Every input
is captured by a flop next to its pin and every output is driven by a flop next to its
pin, except ``clk``, ``ring_clk``, ``lane_id`` and the scan ports.

================== ===== ====== ===========================================================
Port               Width Dir    Function
================== ===== ====== ===========================================================
clk                1     in     core clock
rst_n              1     in     core reset, synchronous to ``clk``, active low
ring_clk           1     in     ring clock
ring_rst_n         1     in     ring reset, synchronous to ``ring_clk``, active low
lane_id            3     in     lane number, tied at the top
in_valid           1     in     beat valid
in_slot            8     in     context slot
in_bytes           5     in     valid bytes, 0 to 16
in_start           1     in     first beat of a segment
in_end             1     in     last beat of a segment
in_close           1     in     file ends with this beat
in_data            128   in     payload
in_credit          1     out    one pulse a freed buffer entry
rec_req            1     out    a record is queued and not yet granted
rec_grant          1     in     one pulse grants the lane one record
rec_valid          1     out    record beat valid
rec_data           64    out    record beat
ring_in_valid      1     in     ring frame valid
ring_in_data       44    in     ring frame
ring_out_valid     1     out    ring frame valid
ring_out_data      44    out    ring frame
scan_en            1     in     scan shift enable
scan_in            M     in     scan chain inputs
scan_out           M     out    scan chain outputs
================== ===== ====== ===========================================================

A lane answers each ``rec_grant`` pulse with exactly one record, as three beats with
``rec_valid`` high in consecutive cycles. The first beat leaves the ``rec_valid`` pin
exactly two cycles after the ``rec_grant`` pulse is seen at its pin. ``rec_req`` in the
cycle of the third beat already counts that record as sent. The top grants a lane only
while its ``rec_req`` is high, and grants it again only after its record has arrived.
A grant while ``rec_req`` is low is ignored.

Scan chains 0 to 2 of a lane are in the core domain and chain 3 in the ring domain.
Chain ``j`` of lane ``k`` is on cluster scan ports ``4k + j``. Cluster ports 32 to 34 carry
the top's core-domain chains and port 35 its ring-domain chain.

4 Data Path
===========

4.1 Ingress and credits
-----------------------

The sender holds a credit count for each lane. Lane ``k`` has 128 buffer entries of 16
bytes, and each beat sent to it takes one credit. A pulse on ``in_credit[k]`` returns one
credit. Beats of different lanes may interleave. Within one lane the beats of a segment
are contiguous, from its start beat to its end beat. A segment may be one beat with both
``in_start`` and ``in_end``.

A beat carries 1 to 16 valid bytes in its low bytes. Only an end beat may carry fewer
than 16. Only an end beat with ``in_close`` may carry none. ``in_close`` is legal only on
an end beat.

The foot keeps, for each lane, the number of credits that the sender holds and the
lane's open segment (an open bit and a context). Each beat with ``in_valid`` high is
checked in the following order, and the first rule that applies gives the outcome.

==== =============================================================== =========== ==================
Rule Condition                                                        Outcome     Credit
==== =============================================================== =========== ==================
1    the lane has no credit held by the sender                       dropped     none returned
2    ``in_bytes`` over 16; under 16 on a non-end beat; 0 without
     ``in_close``; ``in_close`` without ``in_end``                    dropped     returned by the foot
3    not a start beat, and the lane has no open segment              dropped     returned by the foot
4    not a start beat, and ``in_ctx`` differs from the open context  dropped     returned by the foot
5    a start beat while a segment of the lane is open                accepted    returned by the lane
6    otherwise                                                        accepted    returned by the lane
==== =============================================================== =========== ==================

An accepted start beat opens a segment with its context, and an accepted end beat closes
it. A dropped beat leaves the open segment as it was. Its bytes are missing from the
file's digest, and only the status counters show the loss. Under rule 5 the segment that
was open is cut: the lane marks its file with the error flag, and the new segment is
accepted. When the start beat has the context of the cut segment, the file goes on with
the error flag set and keeps the bytes already accepted. The foot counts each outcome in
the status registers of station 0.

Every accepted beat occupies one lane buffer entry until it has been hashed, and freeing
the entry returns the credit. This includes an end beat with no bytes, which the lane
takes in at most one hashing cycle. A dropped beat that had a credit has its credit
returned by the foot, through a count of pending returns for each lane that is merged
with the lane's own returns. ``in_credit[k]`` pulses at most once a cycle, so credits
that meet are sent in later cycles. A pulse on ``in_credit[k]`` can be spent by a beat
sampled at the end of its cycle or later. A beat sampled at the edge that starts the pulse
was sent without it, so it is checked as if the pulse had not come, and rule 1 drops it
when the lane has no other credit. No credit is lost or created while neither reset is
asserted: after the sender has sent its last beat, the credits that it holds reach 128
for every lane.

4.2 Digest of a file
--------------------

The bytes of a file are the valid bytes of its accepted beats, in order, over all its
segments. A file ends at its accepted close beat. The next accepted beat of the same
context starts a new file from zero state.

Let ``x[0]`` to ``x[n-1]`` be the bytes of a file. The digest is defined byte by byte
as follows.

*Length and checksum.* ``length`` is ``n`` modulo 2^32. The checksum has two 8-bit sums,
both modulo 256, starting from 0: for each byte, ``a = a + x[i]`` and then ``b = b + a``.

*Triplets and hash.* Each byte ``x[i]`` with ``i`` of 3 or more forms two triplets,

* ``tA = x[i] + 256 * x[i-1] + 65536 * x[i-2]``
* ``tB = x[i] + 256 * x[i-2] + 65536 * x[i-3]``

and each triplet gives a bucket index from 0 to 63:

* ``hA = (((tA XOR 0x2545F4) * 0x9E3779) mod 2^24) >> 18``
* ``hB = (((tB XOR 0x6A09E6) * 0x9E3779) mod 2^24) >> 18``

The bytes ``x[i-1]``, ``x[i-2]`` and ``x[i-3]`` may come from earlier segments.

*Counts and halving.* The file has 64 counts of 8 bits, all 0 at its start. For each
byte with ``i`` of 3 or more, in order, let ``inc[j]`` be the number of its two indices
equal to ``j`` (0, 1 or 2). If ``count[j] + inc[j]`` is over 255 for any ``j``, every
count is first halved, rounding down, and ``halvings`` is incremented, saturating at 15.
Then ``count[j] = count[j] + inc[j]`` for every ``j``.

The digest thus depends only on the file's bytes, not on how they are split into
segments and beats, nor on the number of bytes that a lane hashes a cycle.

*Quartiles and codes.* At close, let ``q1``, ``q2`` and ``q3`` be the 16th, 32nd and 48th
smallest of the 64 counts (the counts sorted in ascending order, taken at positions 16,
32 and 48 counting from 1). Each bucket ``j`` gets a 2-bit code: 0 if ``count[j]`` is at
most ``q1``, else 1 if at most ``q2``, else 2 if at most ``q3``, else 3.

*Error flag.* ``error`` is 1 when a segment of the file was cut under rule 5.

4.3 Records and the egress
--------------------------

Each closed file gives one record of three 64-bit beats, in the following layout.

====== ========== ==========================================================
Beat   Bits       Field
====== ========== ==========================================================
0      10:0       context
0      11         error
0      15:12      halvings
0      47:16      length
0      55:48      checksum ``a``
0      63:56      checksum ``b``
1      2j+1:2j    code of bucket ``j``, for ``j`` from 0 to 31
2      2j+1:2j    code of bucket ``32 + j``, for ``j`` from 0 to 31
====== ========== ==========================================================

A beat is transferred in each cycle in which ``out_valid`` and ``out_ready`` are both
high. ``out_last`` is high on beat 2. While ``out_valid`` is high and ``out_ready`` low,
``out_valid``, ``out_last`` and ``out_data`` hold. The three beats of a record are sent in
order and no other record's beat comes between them.

The records of one lane leave in the order in which their files closed. Records of
different lanes leave in grant order, which is round robin over the lanes that have a
record. The order of files that close in different lanes is therefore free. The rate at
which records leave is free.

After a core reset of the cluster alone, a record may be cut short on the egress, and
the receiver then discards every beat since the last ``out_last`` that it saw. It does so
at any time after the seventh ``clk`` cycle after ``rst_n`` falls and before it takes the
first beat after the reset. ``out_valid`` is low from the seventh ``clk`` cycle after
``rst_n`` falls (the eighth when ``rst_n`` falls within a setup time of an edge), while
the core reset is asserted, and until a whole record is ready to send.

4.4 Lane throughput and stalls
------------------------------

A lane hashes ``BYTES_PER_CYCLE`` bytes a cycle (3, set in ``rtl/digest_pkg.sv``). Every
segment starts a new cycle, so a segment of ``n`` bytes takes ``n / BYTES_PER_CYCLE``
cycles rounded up, and one cycle when ``n`` is 0. An empty end beat after full beats
may add one cycle. When a segment follows directly on another segment of the
same context, hashing continues with no lost cycle. A segment of another context costs at
most two cycles. A lone beat of 1 to 3 bytes sent to an idle lane, with an empty buffer
and no close under way, has its credit returned on ``in_credit[k]`` in the 11th ``clk``
cycle after the edge that samples the beat in lanes 0 to 3, and in the 13th in lanes 4
to 7. It comes two cycles earlier when the beat needs no context swap, and each further
``BYTES_PER_CYCLE`` bytes of the beat delay it by one cycle. A beat needs no swap when its
slot is that of the lane's previous segment, also after that segment's file has closed, or
slot 0 when the lane has taken no segment since its core reset.

While the quartile unit or the record queue of a lane is full, the lane stops hashing and
returns no credit, so backpressure reaches the sender only through credits. Each close
keeps the quartile unit full for 9 cycles, and longer while the record queue is full. A
lane takes at most one close in 15 cycles. A stopped lane holds back the credits of
entries that it has freed, and ``LEVEL`` no longer counts them. The foot returns the
credits of dropped beats meanwhile.

5 Register Ring
===============

5.1 Frames
----------

A ring frame has 44 bits, in the following layout.

========= ==================================================================
Bits      Field
========= ==================================================================
43        write (1) or read (0)
42        acknowledge
41:38     station: 0 is the top, ``k + 1`` is lane ``k``
37:32     register address
31:0      data
========= ==================================================================

The master sets the acknowledge bit to 0. Every station forwards every frame, in the
order station 0, lane 0, lane 1 and so on to lane 7, and the frame then returns on
``ring_out_valid`` and ``ring_out_data``. The foot registers the frame on the way in and
on the way out, station 0 holds it one ring cycle, and each lane two (its input and output
flops), so the latency from ``ring_in`` to ``ring_out`` is fixed at 19 ring cycles.

The station named by the frame executes the access and sets the acknowledge bit, unless
its core half is in reset or the access is a read that section 5.2 refuses. A frame that
comes back with the acknowledge bit clear had no effect, and the master sends it again.
A frame comes back in the ring cycle in which it is on ``ring_out_valid`` and
``ring_out_data``. From that cycle on, the master must send it again before it sends any
other frame to the same station, and it may do so in that same cycle. Where several
frames to one station have come back refused, the master sends them again in the order in
which it first sent them. After a ring reset, a frame counts as first sent when it is next
sent. A frame to a station number over 8 returns unchanged.

5.2 Access rules
----------------

A read of ``IDENT`` or ``SCRATCH`` is served at once. A write to ``SCRATCH`` takes
effect at once. A write to any other address is acknowledged and has no effect. An
acknowledged read replaces the data field, and an acknowledged write returns it unchanged.

A read of a status register fetches the value from the core domain. The station refuses
the read when it first receives it and answers it when it is sent again once its fetch is
done. Each station fetches one value at a time, always for its oldest status read not yet
answered, so it answers its status reads in the order in which they were first sent,
whatever their addresses. Two reads of the same register each get a fetch of their own,
and each acknowledged read uses its fetched value up. A read of an unused address (above
0x08 at station 0 and above 0x07 at a lane) is refused in the same way when first received.
It is answered with 0 when it is sent again, with no fetch and in any order.

A fetch delivers its value 4 ring cycles after it starts. It samples the register once,
2 to 3 core cycles after the ``ring_clk`` edge that follows its start, and the
acknowledged read returns that sample even where the register has changed since. A read
that finds no earlier status read outstanding at its station, and the crossing idle,
starts its fetch at the edge at which the station receives it. For station ``s`` that is the (2s + 1)th rising
``ring_clk`` edge after the one at which the frame is sampled at ``ring_in``, so the
sample follows the (2s + 2)th. A read that waits behind an earlier one starts its fetch 1
to 3 ring cycles after the earlier read is answered, since the crossing must first return
to idle. When the waiting read is itself back at the master at that moment, its fetch
starts in the ring cycle after the station receives it again.

The station tells a frame sent again from a new one by the rules of section 5.1. It keeps
the frames that it has refused, at most 19, in the order first received, with the ring
cycles since each was last refused. A frame comes again at the earliest 19 ring cycles
after it was refused, and while any refused frame is back, the next frame to the station
must be the first of them. A frame that does not fit that order shows that the master left
frames unsent, and the station then discards its record of refused frames. The record is
also kept empty while the core half is in reset, so a frame refused then is not recorded.
In both cases the frame counts as first sent when it is next sent.

The bound on the passes of a status read ``R`` follows from this. Let ``k`` be the number
of status reads to the same station that were first sent before ``R`` and are not yet
answered when the station first receives ``R``. Then ``R`` is answered at the latest on
pass 2k + 2, counting its first sending as pass 1, so a read with none before it is
answered on pass 2. A read of an unused address is answered on pass 2, and every other
access on pass 1. The bound holds for a master that keeps the rules of section 5.1, while
neither reset is asserted and once every frame refused during a core reset has been
answered. The argument is as follows.

* A read that has become the oldest is answered at the latest on its second arrival after
  that. If it is in flight, its value comes within 7 ring cycles, 3 for the crossing to
  return to idle and 4 for the fetch, which is less than the 19 cycles before it can arrive
  again. If it is back at the master, its next arrival starts the fetch and the one after
  finds the value.
* Between two arrivals of an earlier read that is refused, ``R`` arrives at most once.
  Its arrivals are at least 19 ring cycles apart, and once the earlier read has come back,
  ``R`` may not be sent until the earlier read has been sent again.
* ``R`` therefore arrives at most twice while each earlier read is the oldest, and at most
  twice once it is the oldest itself.

5.3 Station 0 registers
-----------------------

The registers of the top are listed in the following table. Counters are 32 bits, wrap
around, and return to 0 only on a core reset. ``SCRATCH`` returns to 0 on a ring reset.

======= ================ ===== ==========================================================
Address Name             Type  Content
======= ================ ===== ==========================================================
0x00    IDENT            RO    revision code of the top (section 5.5)
0x01    SCRATCH          RW    free for the ring master
0x02    BEATS            RO    beats accepted under rules 5 and 6
0x03    BYTES            RO    bytes of the beats accepted
0x04    DROP_CREDIT      RO    beats dropped under rule 1
0x05    DROP_FRAME       RO    beats dropped under rules 3 and 4
0x06    DROP_COUNT       RO    beats dropped under rule 2
0x07    CUT              RO    segments cut under rule 5
0x08    RECORDS          RO    records whose last beat left the egress
======= ================ ===== ==========================================================

5.4 Lane registers
------------------

The registers of lane ``k`` (station ``k + 1``) are listed in the following table.

======= ================ ===== ===================================================================
Address Name             Type  Content
======= ================ ===== ===================================================================
0x00    IDENT            RO    revision code of lane k (section 5.5)
0x01    SCRATCH          RW    free for the ring master
0x02    SEGMENTS         RO    end beats hashed
0x03    BYTES            RO    bytes hashed
0x04    RECORDS          RO    records queued
0x05    HALVINGS         RO    every halving of any file, also after a file's own count saturates
0x06    CUT              RO    segments cut under rule 5, as seen by the lane
0x07    LEVEL            RO    buffer entries in use when the value was fetched, and in
                               revision 2 the buffer-full flag (section 5.5)
======= ================ ===== ===================================================================

5.5 Revisions
-------------

Revision 2 adds a buffer-full flag to ``LEVEL`` of every lane and changes ``IDENT``, by
which alone the ring master tells the two revisions apart. Every other port, register and
timing of this document holds for both. Releases up to 1.3 differ from this document
where the Design Review Record lists a repair made in release 1.4. ``IDENT`` reads as
given in the following table.

================ ================= =================
Station          Revision 1        Revision 2
================ ================= =================
0 (top)          0x44430001        0x44430002
k + 1 (lane k)   0x444C0100 + k    0x444C0200 + k
================ ================= =================

The fields of a lane's ``LEVEL`` register in each revision are given in the following
table.

====== ================================ ================================
Bits   Revision 1                       Revision 2
====== ================================ ================================
31     0                                buffer-full flag
30:8   0                                0
7:0    buffer entries in use, 0 to 128  buffer entries in use, 0 to 128
====== ================================ ================================

``LEVEL`` takes a value in every core cycle, and a fetch samples the value of one of
them (section 5.2). In revision 2, bit 31 of the value in a cycle is 1 when bits 7:0 of
that value read 128, or when bits 7:0 read 128 in any earlier cycle since the lane's
core reset ended. Otherwise it is 0. Bit 31 and bits 7:0 of a read therefore come from
the same cycle, and a read of 128 entries always has bit 31 set. The flag stays set
while the buffer drains, so an idle lane whose buffer has been full reads 0x80000000.
A core reset clears the flag with the rest of ``LEVEL``, and a ring reset leaves it
unchanged. The count of entries in use rises by at most one a cycle, so the value before
the first 128 always holds 127.

The outcome of a ``LEVEL`` read in revision 2 is given in the following table for each
cycle in which its fetch can sample near the setting or clearing of the flag, where the
flag was clear before. ``n`` is the number of entries in use in the sampled value.

============================================================ ==============================
Fetch samples                                                Read returns
============================================================ ==============================
in the cycle before bits 7:0 first read 128                  0x0000007F
in the first cycle in which bits 7:0 read 128                0x80000080
in the cycle after that                                      0x80000000 + n, n from 126
                                                             to 128
in any later cycle up to the next core reset                 0x80000000 + n
while the lane's core reset is asserted                      no sample, the frame is
                                                             refused (section 2.4)
in the first cycle after the lane's core reset ends          0x00000000
in the first cycle after a ring reset ends, flag set before  0x80000000 + n
before the flag is set, read acknowledged once it is set     n with bit 31 clear, since
                                                             the sample stands
                                                             (section 5.2)
============================================================ ==============================

A core reset asserted in the cycle in which bits 7:0 first read 128 clears the flag,
and the lane then reads 0x00000000 as after any other core reset.

6 Ordering Where Requests Meet
==============================

The following table gives the outcome wherever two requests can meet on one address or
resource.

=========================================== ==================================================
Case                                        Outcome
=========================================== ==================================================
Next segment of the same context directly   continues from the write-back path, no lost cycle
behind the current one
A swap reads a slot whose write-back is     the read is served from the write-back register,
still pending                               so it sees the latest state
Close, then the same context directly       the new file starts from zero; the closing file's
                                            length, checksum and flags travel with its counts
Two lanes with a record at once             round robin; each record whole
Credit return from the lane and from the    both are sent, one pulse a cycle
foot's drop count in one cycle
A ring access while the station's core      acknowledge bit clear, no effect
half is in reset
A ring read of a status register while a    refused, and the station answers its status
fetch of another address is pending         reads in the order first sent, one fetch at a
                                            time (section 5.2)
Two reads of one status register in flight  each gets a fetch of its own and is answered in
                                            the order first sent (section 5.2)
A status read and a read of an unused       the unused read returns 0 when sent again, in any
address in flight to one station            order, and the status read in its own turn
                                            (section 5.2)
Core reset while a record is on the egress  the record is cut (section 4.3)
Core reset with credits in flight           no credit reaches ``in_credit`` (section 2.2)
A frame to another station passes a         forwarded unchanged (section 2.4)
station whose core half is in reset
Ring reset while beats are counted          counted, the value is kept (section 2.3)
A ``LEVEL`` fetch in the cycle in which     bit 31 and bits 7:0 come from the same sample
bits 7:0 first read 128 (revision 2)        (section 5.5)
A beat after the foot leaves reset and      dropped under rule 1, counted in ``DROP_CREDIT``
before the lane's first credit              (section 2.2)
A beat sampled at the edge that starts a    checked without that credit, so dropped under
credit pulse of its lane                    rule 1 when no other is held (section 4.1)
=========================================== ==================================================
