================
R7: Lane Margins
================

The routed lane of R5 passed sign-off with three thin margins: static drop on both rails
at 98.7% of the lane's 1% share, input hold at the lane pins 4.4 ps over the lane's
budget in the worst placed context, and hold at FF of 9.9 ps. The lane was rebuilt from
its synthesized netlist with a fix for each (working tree on 66e8c33, 4 threads, 8 for
detailed routing, outline and pins unchanged) and judged by a sign-off run of the
``power``, ``ir`` and ``slack`` checks. The port-budget and flat timing checks were run
against a top rebuilt on the new lane's views.

1 Supply Drop
=============

Sign-off placed the worst node of both rails at the middle of ``u_entry_ram_1``::

  ir      drop/VDD     0.98651 % (at most 1), 6.21 mV at u_buffer.u_entry_ram_1.u_regfile (66.228, 70.752)

The analysis gives each regfile 8.7 mW and each 256x128 RAM 7.2 mW. At the grid's M5
pitch of 5.4 um only one strap of each rail crosses the 8.36 um regfile, so its whole
current (13.8 mA) came down that one strap from the M6 straps and through one via into
each M4 rail. The current file shows 2.1 to 2.3 mA in each M5 to M6 via of that
strap and up to 0.78 mA in a single M4 to M5 via. A 256x128 RAM shares its current among
three straps. The regfiles now get a macro grid of their own with four M5 pairs at a
2.16 um pitch.

That rebuild read 0.54% and 0.57%, with the worst node moved to the row ends beside the
regfiles (``clkbuf_leaf_2_clk`` at 73.008, 24.57). The macro halo cuts the rows 4.2 to
4.5 um from the nearest M5 pair, and those rows are fed along 18 nm rails, where the
regfile clock buffers stand. One more pair is now placed over the outer 0.6 um of the
rows on either side of each regfile. The final rebuild read::

  ir      drop/VDD     0.52381 % (at most 1), 3.3 mV at sram_clock_buffer_2 (133.164, 86.67)
  ir      drop/VSS     0.56 % (at most 1), 3.53 mV at clkbuf_3_1__f_clk (133.164, 31.86)

The regfile nodes now drop 3.05 mV. The new worst nodes are clock buffers at the row ends
east of B0, the same case at a 256x128 RAM, which was left as it is.

2 Hold at FF
============

The worst hold path at FF was a scan stitch inside the quartile unit::

  slack   hold/func/FF   0.009857 ns (at least 0), u_quartile.match[118]$_SDFFE_PP0P_/QN to u_quartile.remaining[8]$_SDFFE_PP0P_/SI

A scan path from ``QN`` straight into ``SI`` gets all of its hold from repair buffers,
and repair stops at its margin of 10 ps, so the shortest paths of the lane all ended
there (92 endpoints within 16 ps at FF). Flat timing reads hold inside a lane up to 6 ps
worse than the lane alone, so ``HOLD_SLACK_MARGIN`` is now 20 ps. It cost 9 um2 of hold
buffers.

3 Input Hold at the Lane Pins
=============================

The port-budget check found the top's early arrival at ``u_lane_1/in_slot[5]`` only
4.4 ps after the lane's mean clock arrival at FF, against an input ``-min`` of 0. The
spine flops are clocked close to the lane's mean arrival and reach the lane pins over a
short wire, so every lane read 4.4 to 13.8 ps. Inside the lane, the input paths still had
15.7 ps of hold at FF. The lane constraints now let core inputs change up to 10 ps
before the mean clock arrival, so that the lane repairs against that and the top keeps
at least the 10 ps that hold repair leaves at each level. The ring-clock ports keep a
``-min`` of 0.

4 Results
=========

The figures before and after are given in the following table (ps). Rows marked
sign-off come from its run, input hold from the port-budget check, and the rest from
the flow's final report.

============================== ============== ==============
Figure                         R5             R7
============================== ============== ==============
Drop VDD, sign-off             0.987%         0.524%
Drop VSS, sign-off             0.986%         0.560%
Setup SS, sign-off             +46.0          +41.9
Hold SS, sign-off              +32.0          +47.7
Hold FF, sign-off              +9.9           +17.9
Input hold, func, 8 contexts   +4.4           +19.8
Input hold, shift, 8 contexts  +4.4           +1.2
Cells                          36,219         36,254
Cell area um2                  5,286          5,280
Hold buffers                   3.4%           3.6%
SLVT                           7.7%           6.0%
Utilization                    53.9%          53.9%
Global route over capacity     13 tracks      4 tracks
============================== ============== ==============

The input-hold rows of R7 come from a top rebuilt on the R7 lane views. Its worst shift
pin is ``u_lane_1/scan_in[3]``, a ring-clock port whose budget was not changed.

5 Open
======

Flat timing on that pair failed at the top's ingress, ``in_data[4]`` to
``u_ingress.data_q[4]`` at -0.9 ps (R6: +5.0). The top's input budget counts from the
mean clock arrival, which the lane registers dominate, and the mean of the R7 lane in
place was 13 ps later at SS than that of R5 (443 ps against 430 ps). A second lane
build with the hold and constraint changes but without the grid change gave 435 ps (on
the flow's own extraction), and its pair passed flat timing (+22.7 ps) and read 26.4 ps and 14.5 ps of input hold. The
lane's insertion thus moves by about 10 ps from one build to the next, and the top's
ingress margin moves with it.

The top took its balance target from the middle of the lane view's shortest and longest
tree paths, not from the mean of the lane's registers, which sets the reference of flat
timing. The lane's views step now writes that mean, and the top is balanced against it
(f60607f). The rebuild of both levels that followed is R11.

On the R7 lane, sign-off's ``power``, ``ir``, ``slack``, ``sdc``, ``constrained``,
``exceptions``, ``clocks`` and ``electrical`` checks passed. The full sign-off run, its
routing, DRC and LVS checks, and the project's checks other than port budgets and flat
timing were not run.
