Iteration limit ECO
===================

Release 1.1 is release 1.0 with ``CTRL.MAX_ITERATIONS`` (bits 3:2), which bounds the outer iterations of a burst
(Askeaton-IDD specification, section Outer loop). It is made as an ECO on the routed and signed-off database of
release 1.0, so ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``constraints/`` and ``flow/`` stay as release 1.0 has them and
``make signoff`` still rebuilds that database first.

================== =================================================================================================
file               contents
================== =================================================================================================
``rtl.patch``      ``regfile``: the two CTRL bits, their reset value 3 and read-back. ``loop_ctrl``: the core's copy
                   of the limit beside the early-stop copy, the burst's setting on the burst clock gate, and the last
                   iteration compared with the setting. ``askeaton``: the wiring.
``model.patch``    the reference model's limit, and the cases it writes under ``tests/cases/limits``
``bench.patch``    the testbench's checks of the limit (Askeaton-IDD verification, section Release 1.1 testbench)
``eco.tcl``        the edit of the routed database
``timing.tcl``     sign-off's modes at three corners on a routed database, for ``make eco-iterations-timing``
``signoff.sh``     sign-off of the ECO'd block and the project's own checks on it
================== =================================================================================================

The patches are unified diffs against the frozen files (``diff -ruN``, with ``a/`` and ``b/`` as the two trees), and
the case files in ``model.patch`` are written by the patched ``python3 model/askeaton_model.py --cases``.

Build
-----

``make eco-iterations`` builds the ECO from release 1.0's final database in ``build/flow/results/.../base``:

1. ``scripts/eco_source.py`` copies the frozen sources to ``build/eco_iterations/src``, applies the patches there and
   writes ``build/eco_iterations/design.json``, which names the patched copy.
2. The patched RTL is synthesized with the frozen settings into the variant ``eco_iterations``. That netlist is the
   reference of the ECO's equivalence check (``files.synth`` of ``signoff/askeaton_eco_iterations.toml``).
3. ``eco.tcl`` edits release 1.0's ``6_final.odb`` and writes ``5_1_grt.odb``, ``5_2_route.odb`` and
   ``6_1_fill.odb`` of the variant. ``ECO_FROM=route`` or ``ECO_FROM=final`` starts again from the database that the
   stage before saved.
4. The flow's final report and GDS stages write ``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.gds``.

``bash eco/iterations/signoff.sh`` then runs sign-off on the ECO's configuration and the project's own checks on its
final database, as ``flow/signoff.sh`` does for release 1.0. ``make views`` writes the ECO'd block's views into
``build/views_eco_iterations``.

The edit
--------

The script finds every object by query: registers by the names that synthesis gives them, the gates it rewires
through the pins of the registers next to them, and the seven new registers as those of the new netlist that
release 1.0's database lacks.

============================ ============================================================================================
step                         what changes
============================ ============================================================================================
write data                   ``s_axi_wdata[3]`` gets an input buffer like bit 2, and the slave's write-data register for
                             bit 3, which release 1.0 had dropped as unread
CTRL bits 3:2                two registers beside ``cfg_early_stop``, loaded through the same "no CTRL write" select,
                             and set by the held configuration reset
read-back                    ``read_index == CTRL`` is rebuilt from the two halves that select ``cfg_early_stop`` and
                             ORed into the read-data registers of bits 2 and 3
core copy and burst setting  ``max_copy`` beside ``early_copy`` and ``max_iterations`` beside ``early_stop``, both with
                             inverted data because they reset to 3, loaded from the same hold select
last iteration               ``iteration == max_iterations + 1`` from three XNORs, driving the net of the old decode of
                             ``iteration == 4``, whose gate is removed
============================ ============================================================================================

Each new register takes its neighbour's cell, clock net (or the nearest leaf of the same depth with a free load, since
the leaves are at the fanout limit of 8), scan enable and reset net, and is stitched into the scan chain right after
its neighbour. Hold and electrical repair then run with every other net and cell held, and every new endpoint still
short of 0.2 ns of hold slack gets a delay cell. The new cells are legalized into room taken from the fill around
them, with every start cell locked, and the fill is put back. Only the nets that gained or lost a pin are routed
again: the incremental global route, then detailed routing with the other nets' wires in place. A DRT-1231 on a net
that was not touched takes that net's wires too, and the clock trunks drop their non-default rule while the router
runs, because it reads their tapered vias as spacing faults. The database is written before extraction, which drops
the router's minimum-area patches.
