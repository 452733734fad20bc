==========================
R5: Lane Routed and Signed
==========================

The lane was taken from placement through the clock tree, global and detailed routing
to its final GDS and views (commit 02622b8, RTL of e0d1de3, 4 threads, 8 for detailed
routing). Every stage met timing at both corners, and the full sign-off run passed.

The first full sign-off run on this lane failed three checks. The ``scan_en`` tree missed
the clock-edge limit at SS on 30 pins (376 ps against 320 ps at ``rebuffer421/A``),
because the flow read the SDC again after the tree without removing the case analysis on
``scan_en``, and the repair step leaves a net under case analysis unbuffered. The
post-tree hook now removes it before repair. The crossings check found 42 unlisted
crossings, the ring station's request and acknowledge synchronizers and the two reset
crossings, which the lane's sign-off configuration now lists. The record check had no
row, and the second run wrote one with ``--record``.

The figures of each stage are given in the following table (``func`` mode, ps, SS unless
marked, hold buffers as a share of cell area).

=========== ======= === ======= ======= ================= ====== ======== ===== ==========
Stage       WNS     TNS Hold SS Hold FF Overflow, DRC     Area   Hold buf SLVT  Insertion
=========== ======= === ======= ======= ================= ====== ======== ===== ==========
CTS         +25.2   0   +34.5   +10.0   n/a               5,202  2.2%     6.1%  248-276
Global rt.  +11.4   0   +35.1   +10.2   0 edges short     5,286  3.4%     7.7%  243-291
Route       +37.3   0   +33.4   +9.5    0 DRC, 0 antenna  5,286  3.4%     7.7%  220-257
Final       +37.2   0   +33.4   +9.5    0                 5,286  3.4%     7.7%  220-257
=========== ======= === ======= ======= ================= ====== ======== ===== ==========

Skew within the lane at SS is 36.4 ps on 5,953 clock pins, and the SRAM clock pins
arrive at 229 to 247 ps at SS, among the registers, because they hang on the register
tree. At FF the tree spans 133 to 164 ps. Global routing leaves 13 tracks over the
adjusted capacity on 12 to 13 edges under and beside the pin edges of B1 and B2, one
track each, with free tracks left on every edge, and detailed routing is clean.

Sign-off of the routed lane (``runs/signoff/digest_lane.txt``) gave::

  setup/func/SS   +46.0 ps   u_quartile.match[44] to u_quartile.remaining[5]
  hold/func/FF    +9.9 ps    u_quartile.match[118] to u_quartile.remaining[8]/SI
  drop/VDD        0.987 %    (at most 1) at u_buffer.u_entry_ram_1
  SIGNOFF PASS digest_lane: 27 passed

The ECO stage was run once on the routed lane to exercise it (32 nets rerouted, 15 hold
buffers, 0 DRC, FF hold +12.4 ps). Nothing needed repair, so the final lane is taken from
the routed database and the ECO result is not used.

Open: the FF hold margin of 9.9 ps is small beside the 4 to 6 ps that flat timing can
read worse inside a block, and the IR drop uses 98.7% of the lane's share. The run left
the global route's 13 adjusted-capacity tracks unrepaired.
