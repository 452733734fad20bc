===============================
R2: First Placement of the Lane
===============================

The first lane placement (RTL of commit 5814630, ``BYTES_PER_CYCLE`` 4) had RVT and LVT
cells only in layout repair, as in synthesis. After global placement and repair it
missed by 58.6 ps (TNS -527.6 ps). The worst paths were the low half of the hash
product and the count update::

  u_align.token_bytes[3] -> u_hash.low_part[11]        slack -58.6 ps
  u_counts.update_double[7] -> u_counts.working[85]    slack -51.2 ps

The endpoints lie in the two units whose logic is deepest per cycle. Layout repair was
then allowed SLVT cells (synthesis still maps to RVT and LVT), and the same placement
met setup with +14.8 ps, hold +16.1 ps, with 11.6% of cells SLVT against the limit of
25%. The worst paths moved to the quartile search (``u_quartile.match`` to
``u_quartile.remaining``).

R4 repeated the flow from committed files at ``BYTES_PER_CYCLE`` 3: 31,239 cells at
synthesis, a core of 271.2 by 88.3 um at 52.0%, 35,257 cells after placement (10.7%
SLVT, utilization 53.2%), WNS +12.5 ps and hold +16.4 ps, again on the quartile search.
The floorplan check passed, and the equivalence proof of the placed netlist against the
RTL passed (with the reference's out-of-range array reads taken as free values).

Open: clocks are still ideal. The tree, hold repair and routing follow.
