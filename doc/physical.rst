Askeaton-IDD physical design notes
===================================

Askeaton-IDD is laid out as one flat hard macro of 2095.68 by 1406.16 um on IHP SG13G2. The eight SRAMs stand in four
rows along the east edge of the core. The decoder fills the band between the edge memories and the posterior memories,
and the detector fills the band between the posterior memories and S together with the strip along the west edge.
Signals are routed on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5 straps over the memories and
TopMetal1 straps, and the TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.

The floorplan is not drawn by hand. The generator (``flow/floorplan.py``) reads the synthesized netlist and places the
memories, the pin channels and the pins in a fixed outline by the rules below, and the flow's hooks apply its plan.
The outline was derived from the netlist until the RTL freeze and is fixed since (section Outline). The figures from
Outline to Pin order come
from the 8-lane synthesis whose database has the checksum 1e6b052c639c (the first 12 digits that the flow prints for
``1_synth``), placed in run 10 with the timing-driven placer. The later sections still give the figures of
the 16-lane synthesis 13bf57dc69d2.

Outline
-------

The outline is fixed at a core of 2075.52 by 1383.48 um and a die of 2095.68 by 1406.16 um (2.947 mm2), the figures
that the 8-lane netlist gave at the RTL freeze. They were derived as follows. The core area is the scan-inserted
standard-cell area plus the memory area, divided by 0.53. The core is a rectangle of 1.5 to 1, with its height rounded
up to whole rows (3.78 um) and its width to whole sites (0.48 um). The generator now checks the netlist against the
fixed core instead, and stops when the scan-inserted cells and the memories fill more than 0.545 of it.

The scan-inserted area counts every cell of the netlist except the buffers that synthesis adds (the flow removes them
before placement). Each flip-flop is counted as its scan twin, and each constant input as one tie cell, because the
flow gives every constant load its own tie. Most flip-flops have no reset, so their reset pin is such a load.

=========================================================== ============= ===========
item                                                        cells         area (um2)
=========================================================== ============= ===========
standard cells after synthesis                              48,462        703,911
scan-inserted standard cells, 6,131 flip-flops                            752,628
memories (one 1P 256x64, seven 2P 256x32)                   8             767,047
core area wanted, (752,628 + 767,047) / 0.53                              2,867,310
core, 2075.52 by 1383.48 um (4324 sites by 366 rows)                      2,871,440
=========================================================== ============= ===========

The rounding leaves a planned utilization of 0.529. The die adds a margin of 10.08 um (21 sites) on the west and east
and 11.34 um (3 rows) on the south and north, which keeps the pins and their wires clear of the memories on the core's
edges. The flow's initial floorplan puts the core on whole rows and sites from the die's origin, so both margins are
whole rows and sites too.

The synthesized units and their share of the area are below (memory wrappers are the capture registers and clock
gates in ``S``, ``P0`` to ``P3`` and ``E0`` to ``E2``).

================== ======== ============= ============== ==========
unit               cells    area (um2)    scan-inserted  flip-flops
                                          area (um2)
================== ======== ============= ============== ==========
``u_det_top``      38,903   531,523       530,817        3,981
``u_dec_top``      6,945    114,431       136,436        1,323
``u_regfile``      1,067    18,946        22,056         229
memory wrappers    302      14,650        18,917         294
``u_loop_ctrl``    811      13,133        14,796         119
``u_smp_buffer``   363      9,838         12,973         165
top level          71       1,392         16,633         20
================== ======== ============= ============== ==========

The scan-inserted area of the top level holds the tie cells of the constant inputs that lie at the top.

A west strip narrower than 300 um stops the generator too.

Memory rows
-----------

The rows follow the data flow of a burst. The detector reads the samples from S and reads and writes the posterior
memories, and the decoder reads and writes the posterior and the edge memories. The four posterior memories therefore
stand in the middle, back to back, with ``P0`` and ``P1`` facing the decoder and ``P2`` and ``P3`` facing the detector.
The edge memories ``E0`` and ``E1`` face the decoder from the north edge, and S faces the detector from the south edge.

Each row's pins (Metal2, on the macro's bottom edge) face a logic band, so the macros are placed R0 or MX and never
rotated. Rows 1 and 4 touch the north and south core edges, so that no short row of cells forms beside them.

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

The densities are those of the scan-inserted cells. Repair at placement takes the core from 0.529 to 0.543 with every
cell, and the clock tree and its repair add 15 to 20% to the cell area, which keeps band 1 below the 60% that the
placer aims at.

No placement region is used. Regions were tried in this release of the placer and failed: cells of a fenced unit were
placed over the memories, and 3,669 buffers that repair added outside the fences could not be legalized. The division
follows from the row order and the band sizes alone. In the placement of the synthesis above (run 10,
stage ``3_place``), the units sit as below. The outer loop, which writes the posterior memories for both units, sits
mostly in band 1.

===================== ================== ================== ==============================
unit                  band 1 and the     band 2 and the     5% to 95% of its cells,
                      strip beside it    rest of the strip  x by y (um)
===================== ================== ================== ==============================
``u_dec_top``         100.0%             0.0%               450 to 1851 by 1038 to 1193
``u_det_top``         0.4%               99.6%              84 to 1802 by 210 to 747
``u_loop_ctrl``       86.8%              13.2%              340 to 1647 by 637 to 1125
===================== ================== ================== ==============================

The shares are of each unit's logic area, without buffers, inverters and ties. With the previous rows (posterior
memories north, edge memories and S south) and the same netlist (run 10), 23.0% of the decoder lay in its
band and 31.4% of the detector lay in the decoder's band and the strip beside it. In run 07 the detector's share there
was 67.5%.

``scripts/unit_picture.py`` draws the placed cells of a database coloured by unit, with the memories outlined. The
picture ``runs/askeaton_units.png`` is drawn with it from the final database of run 11.

Nets across the rows
~~~~~~~~~~~~~~~~~~~~

``scripts/row_crossings.py`` counts the signal nets that cross each memory row. A net crosses a row when it has a pin
north of the row's y span and another south of it (memory pins count on their own edge), and rows that stand back to
back are counted as one stack (rows 2 and 3). A net that repair split with buffers counts once, and clock nets are
left out. The column over the stack counts the crossing nets whose x extent reaches over the stack rather than past
its west end. Stage 3_3 is global placement, 3_place the legalized placement after its setup repair.

==================================== =========== ========= ========= =========
placement                            stage       stack     over the  row 4
                                                 crossed   stack     crossed
==================================== =========== ========= ========= =========
previous rows, 16 lanes, run 07      3_place     357       332       19
previous rows, 8 lanes, run 10       3_3         308       274       20
previous rows, 8 lanes, run 10       3_place     311       275       20
these rows, 8 lanes, run 10          3_3         337       319       20
these rows, 8 lanes, run 10          3_place     386       368       20
==================================== =========== ========= ========= =========

The rows no longer split the decoder, but the count of crossing nets did not fall, and on the same netlist the
previous rows cross fewer nets. Each posterior memory's 32 read nets go to both the detector and the decoder, and the
stacked posterior rows now lie between the two, so all 128 cross. The detector's writes and control reach the outer
loop in band 1 (77 nets), the outer loop writes ``P2`` and ``P3`` (54 nets each), and the decoder reads and writes
``E2``. These nets run from a capture register or write port at one edge of the stack to a unit at the other, so they
cross the stack once and close to the strip and the channels. The count rises from 337 to 386 between global
placement and ``3_place``, where the capture registers are moved to their memories' pins and repair adds buffers.
The rise has not been traced to single nets.

Both row orders meet setup at placement on this netlist. Before the setup repair of detailed placement the worst
slack is +0.046 ns with the previous rows and +0.004 ns with these (slow corner, ideal clocks), and after it +0.213 and
+0.201 ns. The previous rows give 2.2% less wirelength after legalization (2.429 against 2.482 m of half-perimeter
wire). The placements with the previous rows use the previous generator unchanged.

The channels carry the crossing nets. Global routing of this placement after the clock tree (run 10, stage
``5_1_grt``) ends without overflow after 10 extra iterations, with Metal2 at 52.7%, Metal3 at 51.2%, Metal4 at 17.2%
and Metal5 at 18.8% of their adjusted capacity. The stock repair there leaves no setup miss at the slow corner with
global-route parasitics (from -0.485 ns on 537 endpoints before it).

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

The floorplan check allows stray logic cells that legalization leaves in a channel up to 1% of its area. A memory's
own wrapper cells, its capture registers among them, are not counted in its channel, because its read data arrives
5.2 to 5.5 ns after the clock and the registers belong at its pins. ``post_detail_place.tcl`` moves them to the edge
of the keep-out, and legalization leaves about half of those of ``S`` inside it (5.9% of its area), below the
detector that fills the band above.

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
                                                                   east of each VSS, 42 of each
============ ============================ =========== ============ =======================================

The rails join the TopMetal1 straps through via stacks at every crossing. The memories' supply pins ``VDD!``,
``VDDARRAY!`` and ``VSS!`` run upright on Metal4; the Metal5 straps cross them and rise to TopMetal1.
``VDDARRAY!`` is joined to ``VDD``. The flow checks after the grid that every shape of ``VDD`` and ``VSS`` reaches the
block pins, and the CI check that every supply pin of every cell and memory is on its net.

A first estimate on the placed design, with sources on a grid of 50 by 100 um over the straps in place of the feed
points that the integration notes state, gave a worst static drop of 1.6% on ``VDD`` and 1.8% on ``VSS``. It took
180 mW from the typical corner with every input toggling at 0.1, and the flow's layer resistances. The sign-off figure
comes after routing.

Clock structure
---------------

``core_clk`` and ``cfg_clk`` enter on the south edge at the middle of the strip. Every ``core_clk`` register sits behind
the root gate ``u_core_clock_gate`` (an ``sg13g2_slgcp_1``), and 125 hand-instantiated gates of the same cell stand in
front of registers with enables, the memory capture registers among them. ``cfg_clk`` runs free into the register
file, the wake controller, the root gate's enable register and the reset synchronizers on that clock.

The tree is built with clusters of at most 8 sinks and buffers every 100 um, because the cells' fanout limit of 8
holds on clocks too. Only ``sg13g2_buf_16`` is used. The tree builder balances the registers straight on the gated
clock against the gated branches with chains of delay buffers, which puts the mean ``core_clk`` latency near 4.0 ns at
the slow corner and 2.0 ns at the fast one. Two steps then follow in ``flow/clock_balance.tcl``, before the
constraints are read again and timing is repaired.

* Each memory clock pin is moved up the delay chain that ends on it, to the buffer input that is nearest to 0.30 ns
  ahead of the mean latency of its capture registers at the slow corner. The read path from a memory binds, while its
  inputs have several nanoseconds to spare. Chain buffers that are left without a load are removed.
* ``cfg_clk`` has no gates and reaches its registers about 2.5 ns earlier than ``core_clk`` (slow). Because the two
  trees share no buffer, every crossing would carry that difference, so a chain of ``buf_16`` is put after the
  ``cfg_clk`` port. Its length is taken from a trial of ten buffers, so that the slow-corner means of the two clocks
  agree (27 buffers on the current netlist).

The tree builder clusters sinks only on the larger nets (from about 200 sinks), so the leaves of smaller gated nets
are not held to a cluster diameter. Such a leaf took registers on both sides of rows 2 and 3 and, routed round the
row, broke the clock-pin slew limit (run 07: 297.5 ps at the typical corner on ``u_dec_top/inverse_posterior[20]``,
limit 150 ps). Once the tree is built, every register or gate that lies across a memory row from its clock driver is
therefore moved to a copy of that driver on its own side, fed from the driver's input. A gate's far loads get a
``buf_16`` of their own instead. This step runs before the clock wires are split and before the two balancing steps
above.

The chain tracks the tree well but not exactly over the corners: ``cfg_clk`` ends within 0.03 ns of ``core_clk`` at
the slow corner and about 0.09 ns early at the fast corner, which hold repair covers. The registers on port paths stay
within 0.12 ns of their clock's mean at both corners. ``make clocks CHECK_ODB=...`` reports the latencies, the port
registers against the mean, the memory clock pins against their capture registers and the crossings. It fails if a
clock net still has a register or gate across a memory row from its driver, and it prints the largest clock-pin slew
of the loaded corners without judging it.

Scan
----

Every flip-flop is replaced by its scan twin (``sg13g2_sdfrbpq``, ``sg13g2_sdfrbp``) after the floorplan and before the
grid, and its shift enable is tied to ``scan_en``. After global placement the flops are traced to their clock port and
stitched by location: each domain is ordered along rows 30 um high, alternately west to east and east to west, the
``core_clk`` sequence is cut into seven equal chains, and each chain starts at the end nearer its ``scan_in`` pin.
No chain ends on the first stage of a reset synchronizer. ``scan_in`` and ``scan_out`` get their own buffers, and the
tie that held ``scan_out`` low in the RTL is removed.

====== ========== =========
chain  clock      flip-flops
====== ========== =========
0      cfg_clk    237
1 to 4 core_clk   989
5 to 7 core_clk   988
====== ========== =========

Flow
----

The flow is OpenROAD-flow-scripts with the settings in ``flow/config.mk`` and a hook for each step that differs from
the stock flow.

========================= ===================================================================================
step                      project part
========================= ===================================================================================
synthesis                 slow-corner mapping with the area script, 7.30 ns target, unit boundaries kept
plan                      ``flow/floorplan.py``: outline, rows, channels and pins from the synthesized netlist
floorplan                 ``outline.tcl`` (die and core), ``scan_replace.tcl`` (scan flops and the
                          ``scan_mode`` buffer), ``pins.tcl``, tracks of 0.48 by 0.42 um on Metal1 to Metal5
                          (``make_tracks.tcl``)
memories                  ``macros.tcl`` places them by master and name and draws the channel blockages;
                          ``tapcell.tcl`` cuts the rows
grid                      ``pdn.tcl``, then ``grid_check.tcl``
global placement          target density 0.60, timing-driven; ``scan_stitch.tcl`` afterwards, which also
                          buffers ``scan_mode`` again after the placer's ``remove_buffers``
detailed placement        ``post_detail_place.tcl`` moves every register that a memory output drives alone,
                          with any buffers on the way, to the edge of the keep-out at the pin and legalizes with
                          the keep-outs made hard for that pass, then repairs setup with ideal clocks to a margin
                          of 0.2 ns, legalizes again and connects the supplies of repair buffers
clock tree                ``post_cts.tcl`` reads the constraints again once the tree is built, copies leaf
                          drivers across memory rows, splits clock wires at 400 um, moves the memory clock pins
                          and delays ``cfg_clk`` (``clock_balance.tcl``), reads them again, holds the port nets,
                          splits signal wires at 400 um with margins of 20% on slew and 40% on capacitance,
                          repeats that with ``scan_mode`` free for the nets that switch only in test, and
                          repairs setup to a margin of 0.3 ns and hold to 0.05 ns
global routing            signals on Metal2 to Metal5, layer adjustments of 0.65 on Metal2, 0.50 on Metal3 and
                          0.15 above (``pre_global_route.tcl``), then the stock repair with a setup margin of
                          0.1 ns and margins of 20% on slew and 40% on capacitance. ``post_global_route.tcl``
                          gives each scan input that is still short of hold a delay cell of its own, then
                          repairs antennas
detailed routing          ``pre_detail_route.tcl`` places fill cells without decaps before the router;
                          ``post_detail_route.tcl`` swaps fill for diodes where antennas remain and routes again
routed-block repair       ``eco.tcl`` (``make eco``): OpenRCX extraction of the routed block laid over placement
                          estimates, clock and signal wires split at 400 um with margins of 20% on slew and 40%
                          on capacitance, a ``buf_8`` at the driver pin of each slew or capacitance miss that
                          repair leaves (memory pins are found among their instance's pins), setup and hold
                          repaired to 0.2 and 0.1 ns; every wire removed and the block routed globally again,
                          with antenna repair.
                          That database then replaces the global-route one and goes through the detailed-routing
                          step once more (the first pass is kept under the suffix ``_first``)
========================= ===================================================================================

The repair stage exists because nets that cross a memory row are routed round it: their extracted slew, capacitance
and delay exceeded what placement and global-route estimates had shown (run 05: 103 slew misses at sign-off against 5
at global route). Detailed routing inside the repair session, in the stage's first form, wrote no minimum-area patch
(run 06), so the second detailed routing runs as the flow's own step.

The flow times ``constraints/func.sdc`` with ``scan_en`` and ``scan_in`` left free, so that the shift paths get hold
repair. ``scan_in`` then has the lower end of its shift budget (0.0 ns) on the clock of its chain. Its upper end
(16.0 ns of the 40 ns shift cycle) does not fit the functional period and is left out, because shift setup has over
9 ns to spare (run 07). Sign-off reads the same file with ``scan_en`` and ``scan_in`` held low, and
``constraints/shift.sdc`` for the shift mode.

The capacitance margin of 40% before routing comes from the worst detour seen: a net that the repair stage had seen
within its limit read 391.7 fF against 300 fF after the second detailed routing (run 07). A memory output may drive
64 fF, and ``S.u_ram/A_DOUT[15]``, whose capture register placement had left 255 um from the pin, read 65.75 fF at the
typical corner (run 08, on run 07's placement). Capture registers are therefore moved to the pin.

The CI target ``ci-flow`` runs synthesis through global placement and then the checks, in about 3 minutes on 8
threads. It fails if a constraint of
either mode names nothing, an endpoint is unconstrained or an input has no delay, a memory is not fixed, not R0 or MX,
off the grid, outside the core or overlapping another, a supply pin of any cell is open, or ``scripts/check_floorplan.py``
finds a memory out of its row, a channel filled with logic, less than 95% of the decoder's logic area or more than 5%
of the detector's in band 1 and the strip beside it, a port off its edge, signal layers beyond Metal1 to Metal5,
a grid strap on another layer, a utilization without buffers more than 0.02 off the target or above 0.62 with them, or
scan chains that are not eight, mix clocks, miss a flop, differ by more than 10% among chains 1 to 7 or end on a
synchronizer's first stage.

Placement
---------

The synthesis above, placed, repaired and legalized, holds 0.546 of the core with every cell and 0.530 without
buffers. The placement stage repairs setup with ideal clocks to a margin of 0.2 ns, which took the worst slack from
-3.47 ns to +0.03 ns at the slow corner in 94 s. After the clock tree and its repair, setup misses by 0.36 ns on 48
endpoints of ``u_det_top/u_llr.combine`` (total -6.0 ns) and hold is met by 0.05 ns at the fast corner, with
placement parasitics. The utilization is then 0.595.

Routing
-------

Global routing has no overflow, with Metal2 at 54% and Metal3 at 49% of their adjusted capacity. It reads the tree
about 1 ns worse for hold at the fast corner than the placement estimate does, because tree nets that cross from one
logic band to the next run through the 20 um gap between the two memories of a row and are detoured there by up to
2 mm. Restricting clock nets to Metal4 and Metal5 left 71 overflows in the gaps. The block has not yet been routed
in detail.
