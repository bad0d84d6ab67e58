Askeaton-IDD physical design notes
===================================

Askeaton-IDD is laid out as one flat hard macro of 2095.68 by 1406.16 um on IHP SG13G2. The eight SRAMs stand in four
rows along the east edge of the core. The decoder fills the band between the edge memories and the posterior memories,
and the detector fills the band between the posterior memories and S together with the strip along the west edge.
Signals are routed on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5 straps over the memories and
TopMetal1 straps, and the TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.

The floorplan is not drawn by hand. The generator (``flow/floorplan.py``) reads the synthesized netlist and places the
memories, the pin channels and the pins in a fixed outline by the rules below, and the flow's hooks apply its plan.
The outline was derived from the netlist until the RTL freeze and is fixed since (section Outline).

The figures are those of run 13, a whole ``make signoff`` of the synthesis ``3c3db003e72a`` (the first 12 digits that
the flow prints for ``1_synth``), which holds the detector's fetch register and is timed with the corner parasitics
of section Flow. The release run (run 14) rebuilt the same final database byte for byte, so its figures equal run
13's. Each table and figure names its run and stage. Figures of earlier runs are kept where they explain a
rule, and name their runs too.

Outline
-------

The outline is fixed at a core of 2075.52 by 1383.48 um and a die of 2095.68 by 1406.16 um (2.947 mm2), the figures
that the 8-lane netlist ``1e6b052c639c`` gave at the RTL freeze. They were derived as follows. The core area is the
scan-inserted standard-cell area plus the memory area, divided by 0.53. The core is a rectangle of 1.5 to 1, with its
height rounded up to whole rows (3.78 um) and its width to whole sites (0.48 um). The generator now checks each
netlist against the fixed core instead, and stops when the scan-inserted cells and the memories fill more than 0.545
of it.

The scan-inserted area counts every cell of the netlist except the buffers that synthesis adds (the flow removes them
before placement). Each flip-flop is counted as its scan twin, and each constant input as one tie cell, because the
flow gives every constant load its own tie. Most flip-flops have no reset, so their reset pin is such a load.

=============================================== ================= =================
item                                            derivation,       run 13,
                                                ``1e6b052c639c``  ``3c3db003e72a``
=============================================== ================= =================
standard cells after synthesis                  48,462            48,608
standard-cell area after synthesis (um2)        703,911           704,686
flip-flops                                      6,131             6,165
scan-inserted standard-cell area (um2)          752,628           755,583
memories, one 1P 256x64, seven 2P 256x32 (um2)  767,047           767,047
core area wanted, (cells + memories) / 0.53     2,867,310         n/a
core, 4324 sites by 366 rows (um2)              2,871,440         2,871,440
planned utilization                             0.529             0.530
=============================================== ================= =================

Run 13's netlist leaves 0.015 of the core below the generator's limit. The die adds a margin of 10.08 um (21 sites)
on the west and east and 11.34 um (3 rows) on the south and north, which keeps the pins and their wires clear of the
memories on the core's edges. The flow's initial floorplan puts the core on whole rows and sites from the die's
origin, so both margins are whole rows and sites too.

The synthesized units of run 13 and their share of the area are below (memory wrappers are the capture registers and
clock gates in ``S``, ``P0`` to ``P3`` and ``E0`` to ``E2``). Against the netlist of the freeze, the detector has 33
more flip-flops (the fetch register and its enable) and the sample buffer one more (a copy of ``CTRL.ENABLE``).

================== ======== ============= ============== ==========
unit               cells    area (um2)    scan-inserted  flip-flops
                                          area (um2)
================== ======== ============= ============== ==========
``u_det_top``      39,014   531,988       533,513        4,014
``u_dec_top``      6,940    114,465       136,399        1,323
``u_regfile``      1,109    19,171        22,303         229
memory wrappers    302      14,649        18,917         294
``u_loop_ctrl``    808      13,127        14,775         119
``u_smp_buffer``   364      9,894         13,044         166
top level          71       1,392         16,633         20
================== ======== ============= ============== ==========

The scan-inserted area of the top level holds the tie cells of the constant inputs that lie at the top. A west strip
narrower than 300 um stops the generator too.

Memory rows
-----------

The rows follow the data flow of a burst. The detector reads the samples from S and reads and writes the posterior
memories, and the decoder reads and writes the posterior and the edge memories. The four posterior memories therefore
stand in the middle, back to back, with ``P0`` and ``P1`` facing the decoder and ``P2`` and ``P3`` facing the detector.
The edge memories ``E0`` and ``E1`` face the decoder from the north edge, and S faces the detector from the south edge.

Each row's pins (Metal2, on the macro's bottom edge) face a logic band, so the macros are placed R0 or MX and never
rotated. Rows 1 and 4 touch the north and south core edges, so that no short row of cells forms beside them. The
positions below are those of run 13's plan, unchanged since the outline was fixed.

===== ============================ ============ ========== ========= ================
row   instances, west to east      orientation  pins face  y (um)    x (um)
===== ============================ ============ ========== ========= ================
1     ``E0.u_ram``, ``E1.u_ram``   R0           south      1257.85   558.98, 1342.45
2     ``P0.u_ram``, ``P1.u_ram``   MX           north      830.71    558.98, 1342.45
3     ``P2.u_ram``, ``P3.u_ram``   R0           south      691.74    558.98, 1342.45
4     ``S.u_ram``, ``E2.u_ram``    MX           north      11.34     477.33, 1342.45
===== ============================ ============ ========== ========= ================

``E2`` is the one memory of the decoder that does not face its band, because a band has room for the pins of four
memories only. Its read data and the write nets that reach it cross the detector band and the posterior rows.

Each row leaves vertical routing channels: 80.64 um between its two memories and 40.32 um between its east memory
and the east core edge. No cell row is left in these channels, because the rows are cut 40.32 um beside every
memory's side, so they carry wires only. Across the two channels beside the stacked rows, Metal2 and Metal4 give about
300 vertical tracks at the global router's derating (0.65 on Metal2, 0.15 on Metal4). The strip west of the stacked
rows carries crossing wires too.

Rows 2 and 3 stand back to back, 2.00 um apart, which is the gap that puts the outer edges of both rows on the row grid
(2 x 136.97 um is 2.00 um short of 73 rows). ``S`` is 784.48 um wide against 702.83 um for the others, so row 4 reaches
81.65 um further west and sets the strip's east edge at 477.33 um.

Bands and strip
---------------

Band 1 lies between rows 1 and 2 and holds the decoder. It is sized for its own units at a density of 0.50 of the
scan-inserted area, so that the placer finds no room in it for the detector. Band 2, between rows 3 and 4, and the
strip of 467.25 um west of the memories take the rest of the core. The strip beside band 1 holds the register file by
its north pins and the decoder's west end.

========================== ============================================== ============= =========
region                     units                                          free area     density
                                                                          (um2)
========================== ============================================== ============= =========
band 1 (y 967.68 to        decoder, outer loop with ``bit_out``, wrappers 324,075       0.49
1257.85, 290.17 um high)   of ``E0``, ``E1``, ``P0`` and ``P1``
band 2 (y 148.31 to        detector, wrappers of ``S``, ``P2``, ``P3``    1,539,244     0.39
691.74) and the strip      and ``E2``, register file, sample buffer, top
========================== ============================================== ============= =========

The densities are those of run 13's scan-inserted cells in the plan. Repair at placement takes the core from 0.530
to 0.546 with every cell, and the clock tree and its repair raise it to 0.597 (run 13, ``3_place`` and ``4_cts``).
Band 1 holds cells on 0.49 of its free area after placement, 0.61 after the clock tree and 0.62 after global route,
above the 0.60 that the placer aims at. Legalization placed every cell there at each stage.

No placement region is used. Regions were tried in this release of the placer and failed: cells of a fenced unit were
placed over the memories, and 3,669 buffers that repair added outside the fences could not be legalized. The division
follows from the row order and the band sizes alone. In run 13's placement (stage ``3_place``) the units sit as below.
The outer loop, which writes the posterior memories for both units, sits mostly in band 1.

===================== ================== ================== ==============================
unit                  band 1 and the     band 2 and the     5% to 95% of its cells,
                      strip beside it    rest of the strip  x by y (um)
===================== ================== ================== ==============================
``u_dec_top``         100.0%             0.0%               472 to 1825 by 1045 to 1193
``u_det_top``         0.4%               99.6%              92 to 1776 by 210 to 750
``u_loop_ctrl``       86.5%              13.5%              358 to 1685 by 641 to 1121
===================== ================== ================== ==============================

The shares are of each unit's logic area, without buffers, inverters and ties. Run 10 placed the netlist of the freeze
within 0.3 points and 40 um of these figures. With the previous rows (posterior memories north, edge memories and S
south) and that netlist (run 10), 23.0% of the decoder lay in its band and 31.4% of the detector lay in the decoder's
band and the strip beside it. In run 07 the detector's share there was 67.5%.

``scripts/unit_picture.py`` draws the placed cells of a database coloured by unit, with the memories outlined. The
picture ``runs/askeaton_units.png`` is drawn with it from the final database of run 13.

Nets across the rows
~~~~~~~~~~~~~~~~~~~~

``scripts/row_crossings.py`` counts the signal nets that cross each memory row. A net crosses a row when it has a pin
north of the row's y span and another south of it (memory pins count on their own edge), and rows that stand back to
back are counted as one stack (rows 2 and 3). A net that repair split with buffers counts once, and clock nets are
left out. The column over the stack counts the crossing nets whose x extent reaches over the stack rather than past
its west end. Stage 3_3 is global placement, 3_place the legalized placement after its setup repair, and 6_final the
routed block after the repair stage.

==================================== =========== ========= ========= =========
placement                            stage       stack     over the  row 4
                                                 crossed   stack     crossed
==================================== =========== ========= ========= =========
previous rows, 16 lanes, run 07      3_place     357       332       19
previous rows, 8 lanes, run 10       3_3         308       274       20
previous rows, 8 lanes, run 10       3_place     311       275       20
these rows, 8 lanes, run 10          3_3         337       319       20
these rows, 8 lanes, run 10          3_place     386       368       20
these rows, fetch register, run 13   3_3         334       315       19
these rows, fetch register, run 13   3_place     385       366       20
these rows, fetch register, run 13   6_final     387       368       20
==================================== =========== ========= ========= =========

In run 13's final layout 387 signal nets cross the stack, 368 of them over it, and 20 cross row 4. That is two more
than after placement, because a net that the later repairs buffer is still counted once.

The rows no longer split the decoder, but the count of crossing nets did not fall, and on the same netlist the previous
rows cross fewer nets. Each posterior memory's 32 read nets go to both the detector and the decoder, and the stacked
posterior rows now lie between the two, so all 128 cross. The detector's writes and control reach the outer loop in band
1 (77 nets in run 10), the outer loop writes ``P2`` and ``P3`` (54 nets each), and the decoder reads and writes ``E2``.
These nets run from a capture register or write port at one edge of the stack to a unit at the other, so they cross the
stack once and close to the strip and the channels. The count rises by about 50 between global placement and ``3_place``
(337 to 386 in run 10, 334 to 385 in run 13), where the capture registers are moved to their memories' pins and repair
adds buffers. The rise has not been traced to single nets.

Both row orders met setup at placement on the netlist of the freeze (run 10). Before the setup repair of detailed
placement the worst slack was +0.046 ns with the previous rows and +0.004 ns with these (slow corner, ideal clocks),
and after it +0.213 and +0.201 ns. The previous rows gave 2.2% less wirelength after legalization (2.429 against
2.482 m of half-perimeter wire). The placements with the previous rows used the previous generator unchanged.

Keep-outs and channels
----------------------

A soft placement blockage 40 um deep covers the pin edge of every memory over its full width, the gap to its eastern
neighbour included. The blockages keep bulk logic out of the channels and leave them to buffers, which the hold repair
of the memory inputs needs there.

============================ ======================= ===========================
channel                      y (um)                  x (um)
============================ ======================= ===========================
below row 1                  1217.85 to 1257.85      558.98 to 2045.28
above row 2                  967.68 to 1007.68       558.98 to 2045.28
below row 3                  651.74 to 691.74        558.98 to 2045.28
above ``S``                  130.12 to 170.12        477.33 to 1342.45
above ``E2``                 148.31 to 188.31        1342.45 to 2045.28
============================ ======================= ===========================

The floorplan check allows stray logic cells that legalization leaves in a channel up to 1% of its area. Buffers,
inverters, ties, delay cells and diodes are not counted. A memory's own wrapper cells, its capture registers among
them, are not counted in its channel either, because its read data arrives 5.2 to 5.5 ns after the clock and the
registers belong at its pins. ``post_detail_place.tcl`` moves them to the edge of the keep-out. In run 13 the 65
flip-flops of the wrapper of ``S`` stand with their centres 6 to 21 um above it (one at 47 um), below the detector
that fills the band above, and none is left inside.

In run 13's final database the check reports 13 stray logic cells, against 17 in run 11. None is there after
placement (``3_place``). They come with the clock tree and the repairs after it.

=================== ======= ==========================================================================
channel             cells   where
=================== ======= ==========================================================================
above ``E2``        8       detector gates (``nand2``, ``nor2``, ``xor2``, ``xnor2``) in the cell row at
                            y 185.22 to 189.00
below ``P2``        4       three gates of the outer loop in the cell row at y 650.16 to 653.94, and the
                            root gate ``u_core_clock_gate.u_icg`` at y 676.6 to 680.4
below ``P3``        1       a gate of the outer loop in the cell row at y 650.16 to 653.94
=================== ======= ==========================================================================

The channels are 40 um deep and not whole rows, so the edge farthest from the pins can cut a cell row, and a cell in
that row counts as in the channel when its centre lies inside the edge. Twelve of the 13 are such cells. They stand
37 to 38 um from the memory pins and leave the part of the channel next to the pins to the buffers. The root gate is
the one cell inside a channel proper, 11 um below the pins of ``P2``. The cells fill 0.27% of the channel above
``E2`` and 0.23% of the one below ``P2``, against the check's limit of 1%, so they may stay.

Pin order
---------

Each interface has its own edge. West and east pins are on Metal3, north and south pins on Metal2, all 1.00 um deep.
West and east pins run from south to north, north and south pins from west to east, each list in the order given.

===== ========== ================================================================ ============== ==========
edge  layer      ports, in order                                                  span (um)      pitch (um)
===== ========== ================================================================ ============== ==========
west  Metal3     ``smp_ready``, ``smp_valid``, ``smp_last``, ``smp_data[0]`` to   y 382.20 to    4.20
                 ``smp_data[15]``                                                 457.80
east  Metal3     ``dec_ready``, ``dec_valid``, ``dec_last``, ``dec_data[0]`` to   y 1074.78 to   4.20
                 ``dec_data[15]``                                                 1150.38
north Metal2     ``s_axi_awaddr[0..7]``, ``awvalid``, ``awready``,                x 149.28 to    1.92
                 ``wdata[0..31]``, ``wstrb[0..3]``, ``wvalid``, ``wready``,       337.44
                 ``bresp[0..1]``, ``bvalid``, ``bready``, ``araddr[0..7]``,
                 ``arvalid``, ``arready``, ``rdata[0..31]``, ``rresp[0..1]``,
                 ``rvalid``, ``rready``, ``irq``
south Metal2     ``scan_in[0..7]``, ``scan_en``, ``scan_mode``, ``cfg_rst_n``,    x 203.04 to    3.84
                 ``cfg_clk``, ``core_clk``, ``core_rst_n``, ``scan_out[0..7]``    283.68
===== ========== ================================================================ ============== ==========

The sample pins are centred on band 2, beside S and the sample buffer, and the decoded output pins on band 1, where
the outer loop with ``bit_out`` sits and the east edge is free of memories. The register and test pins are centred on
the strip. Every port has a buffer next to its pin, with three exceptions: the clock ports get theirs with the tree,
36 inputs that the RTL does not read (address bits 1:0, ``s_axi_wdata[31:3]``, ``s_axi_wstrb[3:1]``) drive nothing,
and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constants. ``scan_mode`` gets its buffer in the scan step, because
the port buffering skips inputs under case analysis.

Power grid
----------

============ ============================ =========== ============ =======================================
layer        use                          width (um)  pitch (um)   position
============ ============================ =========== ============ =======================================
Metal1       cell rails, along every row  0.44        7.56         on the cells' own rails
Metal5       straps across the memories   1.60        20.16        offset 4.00 um within each memory,
                                                                   VSS 10.08 um after VDD
TopMetal1    straps, the supply pins      3.20        50.40        VSS centred at x 22.68, VDD 25.20 um
                                                                   east of each VSS, 41 of each
============ ============================ =========== ============ =======================================

The rails join the TopMetal1 straps through via stacks at every crossing. The memories' supply pins ``VDD!``,
``VDDARRAY!`` and ``VSS!`` run upright on Metal4; the Metal5 straps cross them and rise to TopMetal1.
``VDDARRAY!`` is joined to ``VDD``. The flow checks after the grid that every shape of ``VDD`` and ``VSS`` reaches the
block pins, and the CI check that every supply pin of every cell and memory is on its net.

Sign-off solves the static drop of each rail on the routed block, with the power of every instance from its
workload at the typical corner. Each rail is fed only where the chip's TopMetal2 straps cross its TopMetal1 straps,
at the pitch and positions given in the Askeaton-IDD integration notes, section Supply, together with the limit of 3%.
Runs 11 and 13 below held every TopMetal1 strap at the supply over its whole length instead. Run 14, on the same
layout as run 13 with the feed points at the crossings, gave 0.094% on ``VSS`` and 0.081% on ``VDD``.

======= ============ ============ ============================== =======
rail    worst drop   worst drop   at (um)                        run
        (%)          (mV)
======= ============ ============ ============================== =======
``VSS`` 0.093        1.11         x 1025.76, y 684.18            13
``VDD`` 0.079        0.95         x 1028.62, y 680.89            13
``VSS`` 0.094        1.13         x 1010.16, y 683.79            11
``VDD`` 0.074        0.88         x 1118.16, y 680.91            11
======= ============ ============ ============================== =======

The worst points of both runs lie in the middle of the block, just below ``P2``, among the root clock gate and the
``buf_16`` cells at the top of the ``core_clk`` tree. Both rails stay far within the limit.

An early estimate on a placed design of 16 lanes, with sources on a grid of 50 by 100 um over the straps and 180 mW
at the typical corner, gave 1.6% on ``VDD`` and 1.8% on ``VSS``. The figures
above supersede it.

Clock structure
---------------

``core_clk`` and ``cfg_clk`` enter on the south edge at the middle of the strip. Every ``core_clk`` register sits behind
the root gate ``u_core_clock_gate`` (an ``sg13g2_slgcp_1``), and 120 hand-instantiated gates of the same cell stand in
front of registers with enables, the memory capture registers and the fetch register among them. ``cfg_clk`` has no
root gate. It runs into the register file, which has seven gates of its own, the wake controller, the root gate's
enable register and the reset synchronizers on that clock.

The tree is built with clusters of at most 8 sinks and buffers every 100 um, because the cells' fanout limit of 8
holds on clocks too. Only ``sg13g2_buf_16`` is used. The tree builder balances the registers straight on the gated
clock against the gated branches with chains of delay buffers, which puts the mean ``core_clk`` latency near 3.7 ns at
the slow corner and 1.7 ns at the fast one (run 13). Two steps then follow in ``flow/clock_balance.tcl``, before the
constraints are read again and timing is repaired.

* Each memory clock pin is moved up the delay chain that ends on it, to the buffer input that is nearest to 0.30 ns
  ahead of the mean latency of its capture registers at the slow corner. The read path from a memory binds, while its
  inputs have several nanoseconds to spare. Chain buffers that are left without a load are removed.
* ``cfg_clk`` drives a far smaller tree without a root gate and reaches its registers about 2.3 ns earlier than
  ``core_clk`` (slow, run 13).
  Because the two trees share no buffer, every crossing would carry that difference, so a chain of ``buf_16`` is put
  after the ``cfg_clk`` port. Its length is taken from a trial of ten buffers, so that the slow-corner means of the
  two clocks agree (24 buffers in run 13).

The tree builder clusters sinks only on the larger nets (from about 200 sinks), so the leaves of smaller gated nets
are not held to a cluster diameter. Such a leaf took registers on both sides of rows 2 and 3 and, routed round the
row, broke the clock-pin slew limit (run 07: 297.5 ps at the typical corner on ``u_dec_top/inverse_posterior[20]``,
limit 150 ps). Once the tree is built, every register or gate that lies across a memory row from its clock driver is
therefore moved to a copy of that driver on its own side, fed from the driver's input. A gate's far loads get a
``buf_16`` of their own instead. This step runs before the clock wires are split and before the two balancing steps
above. In run 13 it moved one register, below ``P0``, to a copy of its leaf driver.

``make clocks CHECK_ODB=...`` reports the latencies, the port registers against the mean, the memory clock pins against
their capture registers and the crossings. It fails if a clock net still has a register or gate across a memory row
from its driver, or a memory clock pin lags its capture registers at the slow corner, and it prints the largest
clock-pin slew of the loaded corners without judging it. The flow runs it after the clock tree with placement
estimates, and sign-off's script on the final database with the extracted parasitics at each corner's capacitance.

================================================ ======================== ========================
figure                                           after the tree (run 13)  final (run 13)
================================================ ======================== ========================
``core_clk`` mean latency, slow and fast (ns)    3.685, 1.698             3.511, 1.545
``core_clk`` skew, slow and fast (ns)            0.660, 0.303             0.924, 0.461
``cfg_clk`` mean less ``core_clk`` mean, slow    +0.066, +0.005           +0.088, +0.053
and fast (ns)
port registers, worst offset from their clock's  0.146                    0.166
mean (ns)
memory clock pins, lead on their capture         0.261 to 0.323           0.225 to 0.423
registers, slow (ns)
clock nets across a memory row                   0                        0
largest clock-pin slew (ps)                      138.9                    171.1
================================================ ======================== ========================

The first column is the flow's check after the tree (``clocks_4_cts.log``, placement estimates), the second the same
check on the final database with its SPEF at each corner's capacitance. The chain tracks the tree well but not
exactly over the corners, and the hold repair covers the difference. The largest clock-pin slew is taken over the
slow and fast corners (``P1.rd_pending`` in the final database). Sign-off judges clock-pin slew at the typical corner,
which the flow does not load, against 150 ps. It read 92.7 ps on the same pin in run 13, against 80.3 ps in run 11,
and its clock check passed.

Release 1.2 clock tree
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1's netlist function placed and routed again on release 1.0's plan, outline, pins and grid,
with a clock network built for power. The stock tree stage is replaced by ``flow/clock_power/cts.tcl`` in the flow
variant ``clock_power``. Everything before the tree (synthesis of the patched sources, plan, placement) and after it
(repair, routing, the repair stage, final) is release 1.0's flow.

The clock network of release 1.1 draws 23.16 mW of its 71.07 mW at the typical corner on the workload (sign-off's
``clock_power_mw``, run 17). ``make tree-power`` splits it by part, with the activity of each clock gate's output
taken from that workload run (``flow/clock_power/gate_activity.txt``, written by ``scripts/gate_activity.py``). A
net's switching power is shared between its sink pins and its wire by capacitance, and a buffer's or gate's own
internal power, leakage and the switching of its input pin go to its role.

=================================== ====== ========== ======== ============================================
part                                count  cap (pF)   mW       release 1.1's structure
=================================== ====== ========== ======== ============================================
register and memory clock pins      6,187  18.44      0.92     fixed by the design
leaf nets                           1,268  31.19      1.25     clusters of 4.9 sinks on average
leaf buffers                        1,260  21.82      6.91     every one ``sg13g2_buf_16``
trunk nets                          1,235  21.94      1.89     a buffer every 100 um
trunk buffers                       933    15.99      7.30     binary H-tree levels under every gate
balancing chains                    154    2.67       3.57     ``buf_16`` chains, 32 of them ungated
``cfg_clk`` chain                   26     0.45       0.30     24 ``buf_16`` after the port
dummy loads                         192    1.20       0.60     left by the tree builder
root gate                           1      0.005      0.01
local gates                         127    0.64       0.60
sum                                                   23.35    sign-off: 23.16
=================================== ====== ========== ======== ============================================

The parts add up to 0.8% more than sign-off's figure, because sign-off annotates every pin from the simulation and
``make tree-power`` propagates the gates' activity through the buffers. The buffers of the tree, the chains and the
dummy loads are 18.68 mW of the 23.35. The register pins, which no tree can change, are 0.92 mW. The 1,443 hold cells (1.42 mW) are data-path cells, outside the
clock network.

The release 1.2 tree is built as follows. ``flow/clock_balance.tcl`` and ``flow/post_cts.tcl`` of release 1.0 do not
run in this variant, and the stock tree builder is not called.

* Buffers that placement left on clock nets are removed. Each local gate is moved to the centre of the sinks it
  clocks, and the root gate to the centre of all registers, so that no gate drives a long wire to its own tree.
* Every clock net (the two ports and each gate output) gets a tree of its own with a fanout of 8 at most. A net's
  gates, memories and registers form separate subtrees. Leaves take up to eight sinks from one band between memory
  rows, and each memory's clock pins get a leaf of their own beside them. Within a band the sinks are split by
  recursive bisection along the longer side, each cut at a multiple of eight, so that almost every leaf is full. The
  levels above group eight at most, in groups of near-equal size. The memories and the registers of a net that also
  clocks gates each end in one top buffer, where their delay is put, and the gates' subtree takes the rest of the
  root buffer's fanout of 8. One root buffer stands beside the driver.
* A wire longer than 500 um gets a repeater every 500 um, in place of a buffer every 100 um.
* Every tree buffer starts as ``sg13g2_buf_4`` and grows one size at a time while the slew at its loads at the slow
  corner is above 100 ps at a leaf or 50 ps on the trunk. The trunk is held tighter because its stages set the
  insertion delay.
* Latency is balanced with delay cells (``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2``), in
  place of ``buf_16`` chains, in front of a gate's clock pin, a subtree's top buffer or a trunk buffer inside a
  registers subtree. Each cell's step at the slow corner is measured on the ``cfg_clk`` chain. ``core_clk``
  registers are brought within 0.45 ns below the latest one, in three measured rounds that put in half, then most,
  then all of what is missing, because a cell behind a heavily loaded buffer adds up to twice its step.
* Each memory clock pin is then delayed to lead the mean of its capture registers by 0.30 ns at slow, as in release
  1.0. On the gates' subtree alone it led by up to 0.74 ns, and the memory inputs lost that (Askeaton-IDD design
  review, section Release 1.2 clock review).
* ``cfg_clk`` registers are brought within 0.20 ns of each other, for the port budgets of the AXI4-Lite interface,
  and the ``cfg_clk`` root is delayed after the port to ``core_clk``'s mean, as before.
* The tree's nets are then held as built (do-not-touch) for the rest of the flow, apart from antenna diodes. The
  later repairs split wires at 400 um, and split the tree's 500 um wires into a spread of 1.34 ns in run 19.
* The repair stage of the routed block repairs setup to 0.35 ns in this variant instead of 0.20 ns, because the
  second detailed routing took 0.15 ns back in run 19.
* Before its repairs, the repair stage balances ``core_clk`` once more with the routed block's extracted parasitics
  (``flow/clock_power/eco_balance.tcl``, window 0.40 ns, two rounds). Routing had spread the tree stage's 0.507 ns
  to 0.831 ns (run 21): the placement estimates read the gated branches' 500 um trunk stages slower, and the ungated
  subtree's root net and delay cells faster, than the extraction did. Each round measures ``core_clk`` at slow,
  takes out, top down, each single-load delay cell in front of registers later than the window where everything
  below it stays no earlier than the earliest register, delays the earliest points if the window is still
  exceeded, and reads the extraction again as edited. Subtrees with a memory clock pin or ``cfg_clk`` registers are
  left alone, so the memory leads and the ``cfg_clk`` balance stay as the tree stage set them. On run 21's routed
  block it took out three delay cells (``runs/19_release_1_2.rst``), and the final spread was 0.456 ns (run 23).

The effect of each change, estimated at the clock-tree stage with placement parasitics and the same activity, is
below (runs 17 and 21). Release 1.0's tree at the same stage gives 23.10 mW, release 1.2's 8.56 mW.

=================================== ============== ===============================================================
change                              saving (mW)    effect
=================================== ============== ===============================================================
full leaves of 8, ``buf_4`` first   about 5.6      1,260 leaf buffers to 835; leaf slew up to 100 ps at slow
trunk of 8 with repeaters at 500 um about 5.7      trunk buffers 933 to 304, insertion about 1.2 ns shorter
gates at the centre of their sinks  part of both   no gate drives a repeated wire of its own
delay cells instead of chains       about 2.6      154 ``buf_16`` to 295 small cells, of which 40 lead the memories
``cfg_clk`` delay cells             about 0.3      24 ``buf_16`` to 9 cells
no dummy loads                      0.6
=================================== ============== ===============================================================

At the clock-tree stage (run 21) the ``core_clk`` mean latency at slow is 2.547 ns against 3.685 ns for release 1.0,
and the spread 0.507 ns against 0.660 ns. The largest clock-pin slew at slow is 120.2 ps against 138.9 ps, and the
tree's hold repair inserts 294 cells against 598. The port registers lie within 0.135 ns of their clock's mean at
slow (release 1.0: 0.146 ns), and the memories lead their capture registers by 0.15 to 0.29 ns. ``cfg_clk``'s mean is
0.19 ns after ``core_clk``'s at slow and 0.03 ns at fast, because the last delay cell after its port overshoots.
Gate cloning was not tried, because the gates themselves draw 0.6 mW and a cloned gate is a netlist change that the
equivalence check against the patched synthesis would have to cover.

``make clocks`` judges release 1.2 against three limits that the variant sets: the ``core_clk`` mean latency at slow
at most 2.5 ns, its spread (latest less earliest register) at most 0.60 ns, and the largest clock-pin slew at slow at
most release 1.1's 171.1 ps. Run on release 1.1's final database with the same limits, it fails on all three (mean
3.511 ns, spread 0.924 ns, slew 171.13 ps).

On release 1.2's final database (run 24) it passes: mean 2.393 ns, spread 0.456 ns (2.193 to 2.649 ns), largest
clock-pin slew 110.42 ps. Sign-off gives the clock network 8.73 mW of the block's 56.06 mW on the workload, and
``make tree-power`` 8.90 mW by part (``runs/19_release_1_2.rst``, section Before and after), with 688 hold cells
against release 1.1's 1,443.

Release 1.3, the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is built by the flow variant ``grade_150mhz`` (``make grade-150mhz``): release 1.1's patched sources with
the grade's patches (``grade/150mhz``), synthesized for 6,666 ps, on release 1.0's plan, outline, pins and grid, and
through release 1.2's clock plan and repair stages unchanged. The SDC takes the period from ``CORE_PERIOD_NS``, which
the variant and the grade's sign-off mode set to 6.666 ns. The census of the grade (run 25) and the fixes by path
class are in the Askeaton-IDD specification, section 150 MHz grade. The margins below are at the slow corner with
5% OCV and the setup uncertainty of 0.22 ns.

The memory read path holds the memory's clock-to-output, the net to its capture register and that register's
setup. The clock-to-output of the 256x32 memories is 5.31 ns at slow at this block's clock slew (0.08 ns) and load
(10 fF), 5.58 ns with the late derate. Of 6.666 ns less the uncertainty that leaves 0.87 ns. The capture register's
setup (0.31 ns for ``sg13g2_sdfrbpq_1``) and the derate on the clock branches below their common point (about
0.12 ns, less the 0.115 ns that reconvergence gives back) leave about 0.43 ns, before the memory's lead on its
capture register and the delay of the net between them. In releases 1.0 to 1.2 that net carried buffers: the
placement stage's design repair buffers the memory outputs while their registers still lie far from the pins, and
the hook that then moves each register to its pin takes the chain along (269 buffers on 111 outputs at the grade's
tree stage, up to 0.52 ns). In the grade the hook takes those buffers out and holds the nets as they are
(``MEMORY_READ_DIRECT``), so a read keeps about 0.43 ns plus its lead. The tree stage's lead of 0.30 ns is kept.

A lead is paid on the memory inputs. ``DIN``, ``MEN`` and ``REN`` bind first on setup (``MEN`` and ``WEN`` need 0.31
to 0.85 ns at slow, by their slew), and the inputs kept +0.195 ns in release 1.2 at 6.666 ns with its leads. The lead
eases the inputs' hold (0.89 to 0.94 ns for the address and 1.05 to 1.07 ns for data and mask at slow, at the block's
clock slews), which is why no memory may lag its capture registers (``make clocks`` fails on that).

The ACS recursion loses the 9-bit carry chain after the select (Askeaton-IDD specification, section 150 MHz grade).
In release 1.2 that path lost 0.12 ns between the tree stage and the final database, so the change must leave the
recursion positive at the tree stage by at least that, and by the repair stage's margin below.

A port path counts from ``core_clk``'s mean latency. With 3.65 ns outside, 0.22 ns of uncertainty, a setup of about
0.3 ns and the derate on both the mean and the capture clock (about 0.23 ns), a ``dec_*`` input keeps about 2.3 ns
for its buffer and logic, less what its capture register lies before the mean. A clock gate's clock pin lies before
its registers, so ``dec_ready`` no longer reaches a gate's enable in the grade (specification, section 150 MHz
grade). Release 1.2's routed-block balance took out delay cells above registers later than its window, which moved
some port registers earlier (+0.209 ns at the tree stage, -0.247 ns on the final database at 6.666 ns).

The repairs keep release 1.2's margins: setup to 0.10 ns at placement and global route, and to 0.35 ns in the repair
stage of the routed block, of which the second detailed routing took 0.15 ns back in release 1.2 (run 19). Before
routing, the placed and tree-stage timing must lie within 5% of the period (no worse than -0.33 ns).

Release 1.2's tree settings read a mean ``core_clk`` latency of 2.79 to 2.86 ns at the grade's tree stage, over the
clock check's 2.5 ns, because the balance rounds delay every branch to within their window of the latest point, and a
cell behind a loaded buffer adds more than its measured step, so the latest point rises. The grade's tree stage
balances to a window of 0.60 ns with repeaters every 800 um, and its routed-block balance closes the spread toward
0.55 ns (``runs/21_grade_builds.rst``, run 27). The check's spread limit of 0.60 ns is met by the routed-block
balance, which takes delay cells out above the latest registers.

On the final database of run 28, sign-off reads setup +0.295 ns at slow and hold +0.068 ns at fast, 60.82 mW on the
workload at 150 MHz with 8.54 mW in the clock network, and 0.072% IR drop; ``make clocks`` reads a mean ``core_clk``
latency of 2.302 ns, a spread of 0.545 ns and a largest clock-pin slew of 110.46 ps at slow, and the memories'
reads +0.554 ns or better. The tree has 1,325 buffers, 26 delay cells and the 128 gates
(``runs/askeaton_150mhz_tree.png``), against 1,412 buffers and 28 delay cells in release 1.2.

Release 1.4
~~~~~~~~~~~

Release 1.4 is built as release 1.3 (``make grade-150mhz``), from release 1.3's sources with the reset and flush
repair (``repair/resets``), on release 1.0's plan, outline, pins and grid, at 6.666 ns. Its synthesis is
``762e70f93521``. Three parts of the flow changed for it:

- The scan stitch and the floorplan check treat the first stages of ``reset_level_sync`` as they treat those of
  ``reset_sync``, so no chain ends on one.
- The routed-block balance raises a point that lies below its window by less than the smallest delay step by one
  more step, where its latest register stays no later than the latest point. In run 31 it had left two small groups
  below the window, the 16 status registers of ``loop_ctrl`` at 1.940 ns and the 17 output registers of ``bit_out``
  at 1.979 ns, because each needed less than the 0.114 ns of one ``sg13g2_buf_2`` in this block, and the clock check
  failed on a spread of 0.657 ns. With the change (run 32) both took a step in the first round and one large point
  in the second, and the balance ended at 2.049 to 2.598 ns.
- A slew stage follows the repair stage (``make slew``, ``flow/slew_eco.tcl``). The second detailed route follows
  global routes that the repair stage estimated, and a detour round a memory row can still leave a memory input
  over its slew limit of 0.595 ns at slow. The stage extracts the routed block in one session and lists the load
  pins over their limit. A second session starts from the routed database again, because extraction drops the
  router's minimum-area patches. It puts an ``sg13g2_buf_8`` beside each listed pin, 6 um out of a memory's
  outline, legalizes it into room taken from the fill with every other cell locked, and routes only the nets whose
  pins changed. In run 32 it found ``P2.u_ram/A_ADDR[3]`` at 0.661 ns, on a net that the repair stage had
  rebuffered, and after it the worst memory input reads 0.584 ns. Release 1.0's flow has no such stage.

On the final database of run 32 the flow's timing reads setup +0.233 ns at slow and hold +0.056 ns at fast, and
``make clocks`` reads a mean ``core_clk`` latency of 2.294 ns, a spread of 0.517 ns and a largest clock-pin slew of
108.54 ps at slow, and the memories' reads +0.512 ns or better.

Scan
----

Every flip-flop is replaced by its scan twin (``sg13g2_sdfrbpq``, ``sg13g2_sdfrbp``) after the floorplan and before the
grid, and its shift enable is tied to ``scan_en``. After global placement the flops are traced to their clock port and
stitched by location: each domain is ordered along rows 30 um high, alternately west to east and east to west, the
``core_clk`` sequence is cut into seven equal chains, and each chain starts at the end nearer its ``scan_in`` pin.
No chain ends on the first stage of a reset synchronizer. ``scan_in`` and ``scan_out`` get their own buffers, and the
tie that held ``scan_out`` low in the RTL is removed.

The chains of run 13 (``scripts/check_floorplan.py`` on the final database, as after placement) are below.

====== ========== =========
chain  clock      flip-flops
====== ========== =========
0      cfg_clk    237
1 to 6 core_clk   847
7      core_clk   846
====== ========== =========

Flow
----

The flow is OpenROAD-flow-scripts with the settings in ``flow/config.mk`` and a hook for each step that differs from
the stock flow.

========================= ===================================================================================
step                      project part
========================= ===================================================================================
synthesis                 slow-corner mapping with the area script, 7.30 ns target, unit boundaries kept
plan                      ``flow/floorplan.py``: rows, channels and pins in the fixed outline, from the
                          synthesized netlist, which it checks against the core's limit of 0.545
parasitics                ``flow/parasitics.tcl`` for every stage: the platform's layer and wire figures with
                          each corner's capacitance scale, the technology LEF's cut resistances for the
                          estimates, and each extracted SPEF read once a corner with its scale
floorplan                 ``outline.tcl`` (die and core), ``scan_replace.tcl`` (scan flops and the
                          ``scan_mode`` buffer), ``pins.tcl``, tracks of 0.48 by 0.42 um on Metal1 to Metal5
                          (``make_tracks.tcl``)
memories                  ``macros.tcl`` places them by master and name and draws the channel blockages;
                          ``tapcell.tcl`` cuts the rows
grid                      ``pdn.tcl``, then ``grid_check.tcl``
global placement          target density 0.60, timing-driven; ``scan_stitch.tcl`` afterwards, which also
                          buffers ``scan_mode`` again after the placer's ``remove_buffers``
detailed placement        ``post_detail_place.tcl`` moves every register that a memory output drives alone,
                          with any buffers on the way, to the edge of the keep-out at the pin and legalizes
                          with the keep-outs made hard for that pass, then repairs setup with ideal clocks to
                          a margin of 0.2 ns, legalizes again and connects the supplies of repair buffers
clock tree                ``post_cts.tcl`` reads the constraints again once the tree is built, copies leaf
                          drivers across memory rows, splits clock wires at 400 um, moves the memory clock
                          pins and delays ``cfg_clk`` (``clock_balance.tcl``), reads them again, holds the
                          port nets, splits signal wires at 400 um with margins of 20% on slew and 40% on
                          capacitance, repeats that with ``scan_mode`` free for the nets that switch only in
                          test, and repairs setup to a margin of 0.3 ns and hold to 0.05 ns
global routing            signals on Metal2 to Metal5, layer adjustments of 0.65 on Metal2, 0.50 on Metal3
                          and 0.15 above (``pre_global_route.tcl``), then the stock repair with a setup
                          margin of 0.1 ns and margins of 20% on slew and 40% on capacitance.
                          ``post_global_route.tcl`` gives each scan input that is still short of hold a delay
                          cell of its own, then repairs antennas
detailed routing          ``pre_detail_route.tcl`` places fill cells without decaps before the router;
                          ``post_detail_route.tcl`` swaps fill for diodes where antennas remain and routes
                          again
routed-block repair       ``eco.tcl`` (``make eco``): OpenRCX extraction of the routed block, read at each
                          corner's capacitance as sign-off reads it and laid over placement estimates, clock
                          and signal wires split at 400 um with margins of 20% on slew and 40% on
                          capacitance, a ``buf_8`` at the driver pin of each slew or capacitance miss that
                          repair leaves (memory pins are found among their instance's pins), setup and hold
                          repaired to 0.2 and 0.1 ns. The global routes of unchanged nets are kept and the
                          changed nets routed globally again, every signal wire is removed, and antennas are
                          repaired. That database then replaces the global-route one and goes through the
                          detailed-routing step once more (the first pass is kept under the suffix
                          ``_first``)
slew repair               ``slew_eco.tcl`` (``make slew``, release 1.4): a ``buf_8`` beside each load pin that
                          the second detailed route left over its slew limit, and routing of the changed
                          nets alone (section Release 1.4)
final                     the stock reports, then ``final_timing.tcl``, which reads the final SPEF at each
                          corner's capacitance and writes the worst setup and hold slack and the endpoints
                          below zero at both corners (``6_finish_corners.rpt``)
views                     ``make views`` writes the hand-off views from the final database (Askeaton-IDD
                          integration notes, section Views); sign-off's script builds them before sign-off
                          and holds them to the layout and to sign-off's extraction after it
========================= ===================================================================================

The repair stage exists because nets that cross a memory row are routed round it: their extracted slew, capacitance
and delay exceeded what placement and global-route estimates had shown (run 05: 103 slew misses at sign-off against 5
at global route). Detailed routing inside the repair session, in the stage's first form, wrote no minimum-area patch
(run 06), so the second detailed routing runs as the flow's own step. Routing only the nets that the repair changes
was tried twice on run 11's routed block and failed. With the wires of the 61 changed nets removed, the detailed
router stopped with DRT-1010 on 42 unchanged nets, at off-grid jogs of its own next to memory pins that it cannot read
back from a saved database. With every net at a memory or port pin removed as well (2,650 nets), its first pass left
418,516 violations and it was stopped, since the same kind of routing had not converged in three passes before.
The stage therefore removes every signal wire and routes the block again along the kept global routes.

Sign-off extracts the slow corner at 1.12 times the nominal wire capacitance and the fast corner at 0.88 (the
``*C_UNIT`` of its SPEF files). With nominal figures at both corners, the flow read the slowest paths of run 11's final
database 0.27 to 0.30 ns better than sign-off, and the repair stage, repairing to that view, did not converge in a
second pass (run 12). With the scales of ``flow/parasitics.tcl``, the 20 worst endpoints of sign-off at each corner
and check agree with the flow's to 0.1 ps on the same database (``flow/correlate.tcl``). The platform's via
resistances, a tenth of the technology LEF's, leave the extraction unchanged but not the estimates, so the estimates
take the LEF's.

The flow times ``constraints/func.sdc`` with ``scan_en`` and ``scan_in`` left free, so that the shift paths get hold
repair. ``scan_in`` then has the lower end of its shift budget (0.0 ns) on the clock of its chain. Its upper end
(16.0 ns of the 40 ns shift cycle) does not fit the functional period and is left out, because shift setup has over
9 ns to spare (run 07). Sign-off reads the same file with ``scan_en`` and ``scan_in`` held low, and
``constraints/shift.sdc`` for the shift mode.

The capacitance margin of 40% before routing comes from the worst detour seen: a net that the repair stage had seen
within its limit read 391.7 fF against 300 fF after the second detailed routing (run 07). A memory output may drive
64 fF, and ``S.u_ram/A_DOUT[15]``, whose capture register placement had left 255 um from the pin, read 65.75 fF at the
typical corner (run 08, on run 07's placement). Capture registers are therefore moved to the pin.

The CI target ``ci-flow`` runs synthesis through global placement and then the checks, in about 3 minutes on 8 threads.
It fails if a constraint of either mode names nothing, an endpoint is unconstrained or an input has no delay, a memory
is not fixed, not R0 or MX, off the grid, outside the core or overlapping another, a supply pin of any cell is open, or
``scripts/check_floorplan.py`` finds a memory out of its row, a channel filled with logic, less than 95% of the
decoder's logic area or more than 5% of the detector's in band 1 and the strip beside it, a port off its edge, signal
layers beyond Metal1 to Metal5, a grid strap on another layer, a utilization without buffers more than 0.02 off the
frozen 0.53 or above 0.62 with them, or scan chains that are not eight, mix clocks, miss a flop, differ by more than 10%
among chains 1 to 7 or end on a synchronizer's first stage.

Placement
---------

Run 13's placement, repaired and legalized, holds 0.546 of the core with every cell and 0.530 without buffers. The
placement stage repairs setup with ideal clocks to a margin of 0.2 ns, which took the worst slack at the slow corner
from +0.028 ns to +0.197 ns, with 29 endpoints inside the margin before and one after. The stage's hook took 14 s.

After the clock tree and its repair, with placement estimates, setup is met by +0.302 ns at the slow corner (from
+0.088 ns, with 105 endpoints inside the margin of 0.3 ns) and hold by +0.050 ns (from -0.441 ns on 642 endpoints,
with 598 delay buffers), as ``4_1_cts.log`` of run 13 gives them. The utilization is then 0.597. The stock report of
the stage (``4_cts_final.rpt``) is written before ``post_cts.tcl`` runs, so it reads the tree before balancing and
repair (-2.48 ns in run 13).

Routing
-------

Global routing of run 13 ends without overflow after 11 extra iterations. Its usage of the adjusted capacity is below,
with 4.37 m of global routes.

========= =============== ===============
layer     run 13 (%)      run 10 (%)
========= =============== ===============
Metal2    54.3            52.7
Metal3    51.4            51.2
Metal4    17.1            17.2
Metal5    20.9            18.8
========= =============== ===============

The stock repair at global route, with global-route parasitics, took the worst setup slack at the slow corner from
-0.508 ns on 358 endpoints to +0.070 ns, and hold to +0.050 ns with 206 delay buffers. Antenna repair then added 58
diodes and 28 jumpers, after which the stage's report reads -0.02 ns (TNS -0.04 ns) and one slew miss
(``P2.u_ram/B_DIN[19]``, 0.39 against 0.38 ns). No scan input was left short of hold.

The routed figures of run 13 are below. The repair stage reports each corner with the extracted parasitics at that
corner's capacitance (``5_4_eco.log``): the routed block as the first detailed routing left it, the block after its
repair, and the global routes that the second detailed routing follows. The final corner report
(``6_finish_corners.rpt``) times the final SPEF the same way.

================================================ =========================================== =======================
item                                             run 13                                      source
================================================ =========================================== =======================
first detailed route                             0 violations, 1,591 s on 8 threads          ``first_5_2_route.log``
routed block before repair, setup (slow)         +0.278 ns                                   ``5_4_eco.log``
routed block before repair, hold (fast)          -0.003 ns on 1 endpoint                     ``5_4_eco.log``
routed block before repair, slew and             5 slew misses on ``u_loop_ctrl`` (worst     ``5_4_eco.log``
capacitance (slow)                               3.05 against 2.51 ns), 2 on ``P2``
                                                 address pins, 1 capacitance miss on a
                                                 capture register of ``P2`` (0.32 against
                                                 0.30 pF)
repair                                           331 buffers in 317 nets, 4 nets buffered    ``5_4_eco.log``
                                                 at their driver, 28 hold buffers, 1,723
                                                 nets changed
routed block after repair, setup (slow)          +0.278 ns, no slew or capacitance miss      ``5_4_eco.log``
routed block after repair, hold (fast)           +0.100 ns                                   ``5_4_eco.log``
global routes after repair (estimates)           setup +0.786 ns (slow), hold -0.528 ns      ``5_4_eco.log``
                                                 (slow, 80 endpoints) and -0.232 ns (fast,
                                                 96 endpoints); 3 scan inputs delayed
second detailed route                            0 violations, 1,440 s on 8 threads          ``5_2_route.log``
final, setup (slow, fast)                        +0.211 ns, +2.528 ns, none below zero       ``6_finish_corners.rpt``
final, hold (slow, fast)                         +0.180 ns, +0.076 ns, none below zero       ``6_finish_corners.rpt``
final utilization                                0.606 with every cell, 0.531 without        ``check_floorplan.py``
                                                 buffers
================================================ =========================================== =======================

The routed block needed no setup repair. The repair stage changed nothing for setup and fixed the electrical misses,
most of them on pins of the outer loop, and the extracted hold miss. The hold misses of the global routes after repair
are estimates of wires that are not yet drawn, and the final extraction meets hold at both corners. The stock final
report, which reads the SPEF with nominal capacitance at both corners, lists two slew misses on ``P2.u_ram/B_DIN[22]``
and ``[23]`` (0.40 against 0.38 ns). Sign-off's electrical check, on its own extraction, passed on run 13's final
database.

In run 11 the repair stage read -0.289 ns of setup before repair, with nominal capacitance, and the final report
-0.28 ns where sign-off read -0.561 ns. Those were the a-priori paths, which the fetch register now splits
(Askeaton-IDD design review, section Fetch register review).
