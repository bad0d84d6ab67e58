Askeaton-IDD integration notes
==============================

Askeaton-IDD is delivered as a flat hard macro of 2174.88 by 1459.08 um on IHP SG13G2. Its signal pins lie on the die
edge, on Metal2 along the north and south edges and on Metal3 along the west and east edges. Its supply pins are
TopMetal1 straps over the whole block. The block uses no TopMetal2, which is left to the chip's grid. The outline
follows the synthesized netlist until the RTL freeze, so the positions below hold for the current release only.

Pins
----

Each interface has one edge. West and east pins are listed from south to north, north and south pins from west to
east. Pins are 0.20 um wide and 1.00 um deep.

===== ========== =================================================================== ============== ==========
edge  layer      ports, in order                                                     span (um)      pitch (um)
===== ========== =================================================================== ============== ==========
west  Metal3     ``smp_ready``, ``smp_valid``, ``smp_last``, ``smp_data[0]`` to      y 272.58 to    4.20
                 ``smp_data[15]``                                                    348.18
east  Metal3     ``dec_ready``, ``dec_valid``, ``dec_last``, ``dec_data[0]`` to      y 991.62 to    4.20
                 ``dec_data[15]``                                                    1067.22
north Metal2     ``s_axi_awaddr[0]`` to ``[7]``, ``s_axi_awvalid``,                  x 239.52 to    1.92
                 ``s_axi_awready``, ``s_axi_wdata[0]`` to ``[31]``,                  427.68
                 ``s_axi_wstrb[0]`` to ``[3]``, ``s_axi_wvalid``, ``s_axi_wready``,
                 ``s_axi_bresp[0]``, ``[1]``, ``s_axi_bvalid``, ``s_axi_bready``,
                 ``s_axi_araddr[0]`` to ``[7]``, ``s_axi_arvalid``,
                 ``s_axi_arready``, ``s_axi_rdata[0]`` to ``[31]``,
                 ``s_axi_rresp[0]``, ``[1]``, ``s_axi_rvalid``, ``s_axi_rready``,
                 ``irq``
south Metal2     ``scan_in[0]`` to ``[7]``, ``scan_en``, ``scan_mode``,              x 293.28 to    3.84
                 ``cfg_rst_n``, ``cfg_clk``, ``core_clk``, ``core_rst_n``,           373.92
                 ``scan_out[0]`` to ``[7]``
===== ========== =================================================================== ============== ==========

Port timing
-----------

The block is timed with a ``sg13g2_buf_4`` driving every input and 10 fF on every output. Port delays count from the
mean arrival of the port's clock at the block's registers, so the chip closes its side of each interface against that
arrival. The minimum delay is 0 ns on every port.

=================================== ========== ============================= =============================
ports                               clock      chip's share, functional mode chip's share, shift mode
=================================== ========== ============================= =============================
``smp_*``                           core_clk   2.90 ns                       16.0 ns
``dec_*``                           core_clk   3.65 ns                       16.0 ns
``s_axi_*``, ``irq``                cfg_clk    8.0 ns                        16.0 ns
``scan_in[0]``, ``scan_out[0]``     cfg_clk    (held or not read)            16.0 ns
``scan_in[7:1]``, ``scan_out[7:1]`` core_clk   (held or not read)            16.0 ns
=================================== ========== ============================= =============================

``core_rst_n`` and ``cfg_rst_n`` are asynchronous. Inside the block each is bounded to one ``core_clk`` period in
functional mode and to 16.0 ns in shift mode, counted from the port.

Clocks
------

``core_clk`` (7.30 ns) and ``cfg_clk`` (14.60 ns) must come from one source, so that every second rising edge of
``core_clk`` coincides with a rising edge of ``cfg_clk`` at the block's ports. The block times the two as synchronous
clocks and has no data synchronizer between them.

The rising edges of the two clock ports may be at most 0.10 ns apart, at every corner. The figure allows for two
matched branches of the chip's clock distribution of about 1 ns insertion delay each, which differ by up to 5%
(0.05 ns) from local variation, and for up to 0.05 ns between the outputs of the divider that makes ``cfg_clk`` and
the buffer that passes ``core_clk``. The block's constraints add the 0.10 ns to the uncertainty of every path between
the two clocks in both directions, for setup (0.22 ns becomes 0.32 ns) and for hold (0.05 ns becomes 0.15 ns). A chip
that cannot hold the ports within 0.10 ns must time the crossings again with its own figure.

Both clocks run whenever the block is powered, in sleep too. The block stops its core clock itself, at the root gate
behind the ``core_clk`` port.

Supply
------

The supply pins are TopMetal1 straps that run the full height of the core.

====== ========== =========== ============ ============================== ======
net    layer      width (um)  pitch (um)   centre of the westmost strap   count
====== ========== =========== ============ ============================== ======
VSS    TopMetal1  3.20        50.40        x 22.68                        42
VDD    TopMetal1  3.20        50.40        x 47.88                        42
====== ========== =========== ============ ============================== ======

The chip joins the block from TopMetal2 straps that run east to west across it, at most 100.80 um apart, each landing
with TopVia2 on every block strap of its net that it crosses. These crossings are the block's feed points. The static
drop inside the block, from the feed points to any cell or memory supply pin, must stay within 3% of the supply on
each rail with feed points at these crossings. Memories take ``VDD`` for both ``VDD!`` and ``VDDARRAY!``.

Scan
----

The block has full scan in eight chains. The chip's tester drives ``scan_en`` and ``scan_mode`` high for the whole
test and runs both clock ports at the 40 ns shift period. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` returns
it.

====== ========== =========
chain  clock      flip-flops
====== ========== =========
0      cfg_clk    237
1 to 4 core_clk   989
5 to 7 core_clk   988
====== ========== =========

In functional mode the chip must hold ``scan_en``, ``scan_mode`` and every ``scan_in`` low, because the block's
functional constraints take them as constants. ``scan_out`` then carries register values that nobody reads, and its
timing is not guaranteed.

Idle behaviour
--------------

With no burst queued the block stops the core clock at its root, and only the register file, the wake controller and
the reset synchronizers keep switching on ``cfg_clk``. The outputs stay driven: ``smp_ready`` and ``dec_valid`` are low
and the register interface answers as usual. A sample, a register command or a core reset starts the core clock again.
The chip needs no action to put the block to sleep or to wake it, and must keep both clock ports running throughout.

Views
-----

The block is handed over as the views below, which ``make views`` writes from the final database into
``build/views``. Each is derived from the routed layout that sign-off judged, with no edit by hand.

========================== =========================================================================================
file                       contents
========================== =========================================================================================
``askeaton.gds``           the layout with the memories merged, as sign-off reads it (the flow's final GDS)
``askeaton.lef``           abstract: outline, signal pins, TopMetal1 supply straps, obstructions, antenna figures
``askeaton_slow.lib``      timing model at the slow corner (cells ``slow_1p08V_125C``, memories likewise)
``askeaton_typ.lib``       timing model at the typical corner (``typ_1p20V_25C`` for both)
``askeaton_fast.lib``      timing model at the fast corner (cells ``fast_1p32V_m40C``, memories ``fast_1p32V_m55C``)
``askeaton.v``             gate-level netlist without supply pins
``askeaton_pg.v``          gate-level netlist with ``VDD`` and ``VSS`` on every cell
``askeaton_<corner>.spef`` extracted parasitics at each of the three corners, equal to sign-off's
``askeaton_func.sdc``      functional constraints as sign-off read them, written back by the timer
``askeaton_shift.sdc``     shift-mode constraints, likewise
``askeaton_budgets.txt``   the input and output delays, clock and exceptions of each port group in both modes
========================== =========================================================================================

The netlists leave out the physical-only cells (fill, decap and antenna diodes) and keep the tie cells.

Abstract
~~~~~~~~

The abstract is OpenROAD's, with every layer that the block uses obstructed over the whole outline: Metal1 to
Metal5 and TopMetal1. The chip therefore routes no signal across the block and reaches each signal pin from outside
the edge. TopMetal2 is left free for the chip's grid, which lands on the TopMetal1 supply pins as the section Supply
describes.

Each signal pin carries the antenna figures of its net inside the block, which the chip's router and antenna check
read. ``ANTENNAGATEAREA`` is the sum of the gate areas of the cell pins on the net, as their LEF gives them, and
``ANTENNADIFFAREA`` the sum of the diffusion areas of the drivers and antenna diodes on it. Every output has a
diffusion area. The inputs that reach no gate, which are the unread bits of the register interface, have neither
figure.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in a session of its own, with only that corner's Liberty
loaded, the corner's parasitics read and the clocks propagated. The functional constraints are read without their
driving cell, which the model would otherwise count into every arc. A model holds, for each port:

- at an input, a setup and a hold arc against the rising edge of its clock port, which include the path inside the
  block and the block's clock tree;
- at an output, the clock-to-output delay from its clock port as a table over the load, in which the pin's own
  ``capacitance`` (the net inside the block) is part of the load;
- at each clock port, the least and greatest insertion delay of its tree.

The models carry none of the block's own derates or clock uncertainty, and no outside driver or load. The chip
applies its own. The clock-to-output delay is the latest arrival at the output, which the chip's timer also takes
for hold. The block's outputs come from registers through a buffer, and their earliest arrival lies within the
tolerance of the check below.

The resets ``core_rst_n`` and ``cfg_rst_n`` are asynchronous. Their arcs are the recovery at the reset synchronizers
against the clock port. The block's own constraint on them is the bound from the port in the budget table,
which no arc against a clock can express.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The parasitics are extracted as sign-off extracts them: OpenRCX with the kit's rules and the cut resistances of the
technology LEF. The one extraction is written three times, with the capacitance scaled by 1.12 at the slow corner
and by 0.88 at the fast corner through the file's ``C_UNIT``.

The constraint files are the project's SDC as read at the slow corner and written back, so that the port budgets
name the register whose clock arrival is nearest the mean (``-reference_pin``). Sign-off chooses that register at
each corner on its own, and may name another one at the typical and fast corners with the same budgets.

Check
~~~~~

``make check-views`` (``scripts/check_views.py``) holds the views to the layout. It passes when:

- the abstract's size equals the final DEF's die, and its pins equal the DEF's pins by name, direction, layer and
  every shape;
- each parasitics file equals sign-off's at that corner, units included;
- at each corner, every port time through the model, placed alone in a wrapper netlist, agrees within 10 ps with
  the flat block timed with its parasitics. The times are the latest and earliest arrival that each input allows
  and the latest and earliest arrival at each output, for a rising and a falling port apart, under the functional
  constraints without driving cell and derates on both sides.

A missing view, a line that it cannot read or a failing timer session fails the check.

The 10 ps is a fifth of the smallest hold uncertainty, and below the 25 ps that a driving cell counted into the
arcs would add. The model reads each output's net as one lumped load where the flat block sees the extracted wire,
which leaves a few picoseconds between them. The resets are not compared, for the reason above.
``python3 scripts/check_views.py --selftest`` runs the check on a small block of its own and then on copies with
one pin moved, an unknown line, a missing file and one hold arc 30 ps longer, each of which must fail.
