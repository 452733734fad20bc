===========================
Digest Lane: Functional ECO
===========================

1 Method
========

A functional change to the signed-off lane is made on its frozen layout. The RTL,
constraints and flow scripts of the frozen design stay as they are, so that make still
rebuilds the frozen lane. The change is written as one or more patches in this folder,
which make applies to a copy of the frozen sources under ``build/eco/tree``. The patched
copy is synthesized with the lane's own script and settings. The functions that differ
from the frozen netlist are then added to the frozen final database, and the router lays
only the nets that were touched. The result is judged by its own sign-off configuration,
``signoff/digest_lane_functional.toml``, which includes the lane's locked limits.

2 Taking a Change
=================

A change is taken in the following steps:

#. Edit a scratch copy of the checkout and write the difference as a unified diff with
   ``a/`` and ``b/`` prefixes, named ``NN_subject.patch`` (``01_ident_value.patch``).
   Text above the first ``---`` line is ignored by patch and can state the reason.
   Patches apply in the order of their names, and a patch that does not apply stops the
   build.
#. Run ``make eco``. With no patch in this folder the target does nothing.
#. Read ``build/eco/route/diff.log`` and ``change.log``: the number of changed cone ends,
   and the cells added and removed.
#. Set the ``keep`` list of the ``[frozen]`` table for the change, and run
   ``make eco-signoff``.
#. Commit the patch with the configuration. ``make signoff`` then builds and judges the
   ECO after the frozen lane.

The steps that ``make eco`` runs are listed in the following table. Each step is skipped
when the content of its inputs is unchanged.

================ ===================================================== ==================================
Target           Work                                                  Result under ``build``
================ ===================================================== ==================================
``eco-tree``     copy of ``rtl``, ``tb``, ``tests``, ``sdc``,          ``eco/tree``,
                 ``designs`` and ``model``, patches applied            ``eco/digest_lane.json``
``eco-synth``    synthesis of the patched copy                         ``eco/synth/digest_lane.v``
``eco-layout``   changed functions found and added to the frozen       ``eco/route/digest_lane.odb``
                 final database, touched nets routed
``eco-final``    fill, final database, netlist, parasitics and GDS     ``eco/final``
``eco-signoff``  sign-off of the ECO lane                              ``signoff/digest_lane_functional``
================ ===================================================== ==================================

3 Netlist Change
================

Synthesis may restructure the whole lane for a small change, so gate and net names of
the two netlists can't be paired. Registers, clock gates, macros and ports keep their
names, and the cones between them are compared by function. Both netlists are simulated
on the same 65,536 random values at these leaves. A cone end whose values differ has
changed. Its new logic is built from the new netlist, and every net of the new logic
that already exists in the layout, by its values, is taken from the layout instead of
copied. New cells are placed at the middle of the pins that they join and legalized
with every other cell locked. Gates that fed only the replaced ends are removed.

A difference that random values never reach is missed, and the final netlist then
fails the ``equiv`` check of sign-off. ``build/eco/route/change.tcl`` lists every added
cell and every rewired cone end.

4 Limits
========

The netlist change stops with a message when the patch adds or removes a register, a
clock gate, a macro or a port, or changes what clocks a register, because the frozen
scan chains, clock tree and pins can't follow. Such a change needs a new layout.

New cells are not buffered or sized for timing, so slack and slew are first seen in
the ECO's sign-off. The ECO lane is judged on its own. The cluster is still built from
the frozen lane's GDS and views.

An ECO that changes nothing writes a final layout equal to the frozen one, and the
``frozen`` check of sign-off then refuses to compare the layout with itself.

5 Revision 2 Metal-Only Steps
=============================

Release 1.3 made revision 2 on the spare cells of both levels' final layouts, with the
patches and recipes in ``revision2/``, the targets of ``revision2.mk`` and
``revision2_layout.mk``, and the scripts ``spare_map.py``, ``metal_only.tcl`` and
``path_timing.tcl``. The sources now hold revision 2, so the
patches no longer apply to them, and the Makefile does not include these targets. They
run at commit bead299, whose Design Plan, section 12, describes them, and whose
configurations ``signoff/digest_lane_eco.toml`` and ``signoff/digest_cluster_eco.toml``
judge their result.
