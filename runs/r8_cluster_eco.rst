=========================
R8: Timing ECO of the Top
=========================

The top has a timing ECO stage between detailed route and the final stage, as the lane
has (``make cluster-eco``, database in ``digest_cluster/eco``). It extracts the routed
top, reads the extraction into both corners, repairs setup and then hold with 5 ps
margins, and routes again only the nets of new, resized or moved cells. The final stage
takes the routed database unless ``CLUSTER_FINAL_SOURCE=eco`` is given.

An earlier trial of such a stage left 45 nets open (``ring_out_data``, ``ring_out_valid``
and ``scan_in`` bits among them) and 78 router violations, and the stage was removed.
That trial ran on the final database and its cause was not found. The stage now locks every cell that the repair did not add or resize while the
legalizer runs, and frees them again after it. Removed fill goes back with the cells it
was made of. The stage fails on any violation that the router leaves, and the extraction
of its report fails on any open net.

1 Run
=====

The stage ran once on the routed top of build f of R9 (4 threads, under a minute with
its reports). The repair found nothing under its margins, but padded
82 endpoints that it judged too close for coupling and variation::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  [INFO RSZ-9495] 82 endpoints meet hold too narrowly for coupling and variation.
  [INFO RSZ-0132] Resized 40 instances.
  [INFO RSZ-0032] Inserted 8 hold buffers.
  eco: 8 cells added, 96 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

No cell but the new and resized ones moved (total displacement 0.0 um), the router's 9
violations of its first passes were gone by the sixth, and the extraction found no
open net. The figures before and after the ECO are given in the following table, from
the stage reports with extracted parasitics (``func`` mode, top alone with the lanes as
views).

========================== ============== ==============
Figure                     Routed         ECO
========================== ============== ==============
setup, SS                  +22.7 ps       +13.6 ps
hold, SS                   +44.3 ps       +47.0 ps
hold, FF                   +10.8 ps       +12.8 ps
router violations          0              0
open nets                  0              0
========================== ============== ==============

Six of the eight new cells are delay cells on ingress inputs (``in_data[53]``, ``[81]``,
``[83]``, ``[92]``, ``[96]`` and ``in_ctx[2]``, ``[3]``), and setup at the ingress fell by
9 ps. With the lanes as views, the top's own timing reads ingress hold about 19 ps tighter
at FF than flat timing does (R9, section 2), so these cells buy hold that the flat design
does not need and spend the setup margin that it does.

The ECO is therefore kept out of the chain: the final stage reads the routed database,
and ``make signoff`` does not run the stage. It stands ready for a repair that sign-off
asks for. Neither flat timing nor sign-off was run on the ECO database, and the router's
recovery from a pin without access (DRT-1231) is not scripted, because this run did not
meet it.
