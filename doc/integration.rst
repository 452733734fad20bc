====================================
Digest Cluster: Integration Notes
====================================

1 Instances
===========

A chip places two instances of ``digest_cluster``, one for each link direction. Each
is a hard block of about 550 um by 422 um that contains its eight lanes. Ingress, credit,
ring, reset, clock and scan pins sit at the foot of the spine on the south edge, and the
egress pins at the north end of the spine. The block uses every layer up to M9 (signals
to M7, power on M8 and M9), so chip signals route around it.

2 Ports and Budgets
===================

The ports are specified in the Interface Specification, section 3.1. Their timing
budgets in ``func`` mode are given in the following table. Each budget counts from the
mean clock arrival at the block's port registers, and the chip must meet the rest of the
period outside the block.

========================================= ============ ============= ====================
Ports                                     Input delay  Output delay  Clock
========================================= ============ ============= ====================
``in_valid``, ``in_ctx``, ``in_bytes``,   578 ps                     ``clk``
``in_start``, ``in_end``, ``in_close``,
``in_data``
``in_credit``                                          578 ps        ``clk``
``out_ready``                             400 ps                     ``clk``
``out_valid``, ``out_last``, ``out_data``              400 ps        ``clk``
``ring_in_valid``, ``ring_in_data``       5 ns                       ``ring_clk``
``ring_out_valid``, ``ring_out_data``,                 5 ns          ``ring_clk``
``ring_ready``
``scan_in``, ``scan_out`` (shift mode)    5 ns         5 ns          scan shift clock
========================================= ============ ============= ====================

The ingress and credit budgets leave the chip 65% of the core period, because the
reassembler is across the die. Each port is modelled with a ``BUFx4`` driver and a 5 fF
load.

3 Sender
========

The reassembler keeps a credit counter for each of the eight lanes. It sends a beat of
context ``c`` only while the counter of lane ``c[2:0]`` is above zero, decrements that
counter for each beat sent, and increments it for each cycle in which ``in_credit[k]``
is high. The counters start at zero and reach 128 from the credits that each lane
returns after its reset sweep. Beats of different lanes may interleave, but within one
lane a segment's beats must be contiguous, and each beat must satisfy the byte-count and
framing rules of the Interface Specification, section 4.1.

On a core reset the sender follows the rule of the Interface Specification, section
2.2. It clears its counters when it asserts ``rst_n``, and holds them at zero, ignoring
``in_credit``, while ``rst_n`` is low and for 32 cycles after it rises.

4 Receiver
==========

The receiver takes a beat in each cycle in which ``out_valid`` and ``out_ready`` are
both high, and may hold ``out_ready`` low for as long as it needs. A record is the three
beats up to and including the beat with ``out_last``. After a core reset of the cluster
the receiver discards every beat since the last ``out_last`` that it saw. Records of one
lane arrive in the order in which their files closed, and records of different lanes in
grant order.

5 Ring Master
=============

The ring master sends frames only while ``ring_ready`` is high. Each frame returns after
a fixed latency (Interface Specification, section 5.1). A frame that returns with the
acknowledge bit clear had no effect, and the master sends it again before it sends any
other frame to the same station. A read of a status register is always refused once,
while the station fetches the value, and is answered when it is sent again.

6 Resets and Clocks
===================

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each must stay low for at least two
cycles of its own clock while that clock runs. Either reset may be asserted alone, at
any time. At power-up both are asserted and both clocks run. No transfer is accepted at
a port while the logic behind it is in reset, and the first credit after a core reset
arrives no earlier than the Interface Specification, section 2.2, states.

``clk`` runs at 1.125 GHz and ``ring_clk`` at 100 MHz, and the two are asynchronous. In
shift mode the scan shift clock of 100 MHz is applied on ``clk`` with ``scan_en`` high,
and ``ring_clk`` must run as well to shift the ring-domain chains. The insertion delay
from the block's ``clk`` pin to its registers is at most 595 ps. The chip's clock tree
balances the block's ``clk`` pin against the insertion delay given in the block's
Liberty view.

7 Scan
======

The block has 36 scan chains, each with its own input and output port. Chain ``j`` of
lane ``k`` is on port ``4k + j``, and ports 32 to 35 carry the top's chains. The chains
are listed by clock domain in the following table.

=================================== ==================
Ports                               Shift clock
=================================== ==================
``4k``, ``4k + 1``, ``4k + 2``      ``clk``
``4k + 3``                          ``ring_clk``
32, 33, 34                          ``clk``
35                                  ``ring_clk``
=================================== ==================

8 Power
=======

The block is fed by a bump array of each rail on a 50 um pitch over its M9 straps. The
static IR drop inside the block is limited to 3% of the 0.63 V supply (1% in each lane
and 2% in the top), so the chip's grid up to the bumps is budgeted separately. The
estimated macro power is 25 mW for each lane and 200 mW for the block, and the logic's
power follows the activity of the sustained workload.

9 Hand-off Views
================

The repository's Makefile builds the views of the block that chip integration receives.
They are listed in the following table.

============ ==========================================================
View         Content
============ ==========================================================
GDS          merged layout of the cluster with its lanes and macros
LEF          abstract with pins, blockages and supply pins
Liberty      timing views at SS, TT and FF
netlist      routed Verilog netlist of the cluster
SPEF         extracted parasitics of the routed cluster
SDC          constraints of ``func`` and ``shift`` modes at the ports
============ ==========================================================

The figures in this document are the specification's targets, not measured results.
