Askeaton-IDD physical design notes
===================================

Askeaton-IDD is laid out as one flat hard macro of 2174.88 by 1459.08 um on IHP SG13G2. The eight SRAMs stand in four
rows along the east edge of the core, and the logic fills the two bands between the rows and a strip along the west
edge. Signals are routed on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5 straps over the memories and
TopMetal1 straps, and the TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.

The floorplan is not drawn by hand. The generator (``flow/floorplan.py``) reads the synthesized netlist and derives the
outline, the memory positions, the pin channels and the pin positions from the rules below, and the flow's hooks apply
its plan. Every synthesis until the RTL freeze therefore gives a new outline. The figures in these notes come from the
synthesis whose database has the checksum 13bf57dc69d2 (the first 12 digits that the flow prints for ``1_synth``).

Outline
-------

The core area is the scan-inserted standard-cell area plus the memory area, divided by 0.53. The core is a rectangle of
1.5 to 1, with its height rounded up to whole rows (3.78 um) and its width to whole sites (0.48 um).

The scan-inserted area counts every cell of the netlist except the buffers that synthesis adds (the flow removes them
before placement). Each flip-flop is counted as its scan twin, and each constant input as one tie cell, because the
flow gives every constant load its own tie. Most flip-flops have no reset, so their reset pin is such a load.

=========================================================== ============= ===========
item                                                        cells         area (um2)
=========================================================== ============= ===========
standard cells after synthesis                              55,195        807,782
scan-inserted standard cells, 7,157 flip-flops                            871,919
memories (one 1P 256x64, seven 2P 256x32)                   8             767,047
core area wanted, (871,919 + 767,047) / 0.53                              3,092,388
core, 2154.72 by 1436.40 um (4489 sites by 380 rows)                      3,095,040
=========================================================== ============= ===========

The rounding leaves a planned utilization of 0.530. The die adds a margin of 10.08 um (21 sites) on the west and east
and 11.34 um (3 rows) on the south and north, which keeps the pins and their wires clear of the memories on the core's
edges. The flow's initial floorplan puts the core on whole rows and sites from the die's origin, so both margins are
whole rows and sites too.

The synthesized units and their share of the area are below (memory wrappers are the capture registers and clock
gates in ``S``, ``P0`` to ``P3`` and ``E0`` to ``E2``).

================== ======== ============= ============== ==========
unit               cells    area (um2)    scan-inserted  flip-flops
                                          area (um2)
================== ======== ============= ============== ==========
``u_det_top``      39,723   532,153       523,942        3,790
``u_dec_top``      12,830   217,498       260,844        2,540
``u_regfile``      1,090    19,138        22,252         229
memory wrappers    302      14,649        18,853         294
``u_loop_ctrl``    820      13,138        14,757         119
``u_smp_buffer``   362      9,836         12,971         165
top level          68       1,370         18,237         20
================== ======== ============= ============== ==========

The scan-inserted area of the top level holds the tie cells of the constant inputs that lie at the top.

If a synthesis gives a core wider than 2.2 mm, three memories fit a row, and the generator stops so that the rows are
redrawn. A west strip narrower than 300 um stops it too.

Memory rows
-----------

The memories stand in four rows at the east of the core. Each row's pins (Metal2, on the macro's bottom edge) face a
logic band, so the macros are placed R0 or MX and never rotated. Rows 1 and 4 touch the north and south core edges, so
that no short row of cells forms beside them.

===== ============================ ============ ========== ========= ================
row   instances, west to east      orientation  pins face  y (um)    x (um)
===== ============================ ============ ========== ========= ================
1     ``P0.u_ram``, ``P1.u_ram``   R0           south      1310.77   638.18, 1421.65
2     ``P2.u_ram``, ``P3.u_ram``   MX           north      656.83    638.18, 1421.65
3     ``E0.u_ram``, ``E1.u_ram``   R0           south      517.86    638.18, 1421.65
4     ``S.u_ram``, ``E2.u_ram``    MX           north      11.34     556.53, 1421.65
===== ============================ ============ ========== ========= ================

The decoder reads and writes all seven 2P memories, whose pins face both bands, so its logic straddles the back-to-back
rows 2 and 3 (277.94 um high). In run 04, about 350 nets ran from band 1 to band 2 with all their pins east of the
strip, and the 20.16 um gaps then left between the memories of a row could not carry them. Global routing overflowed
by 67, mostly on Metal4 over ``E1`` and ``P3``, and the clock nets took the same gaps.

Each row therefore leaves vertical routing channels: 80.64 um between its two memories and 40.32 um between its east
memory and the east core edge. No cell row is left in these channels, because the rows are cut 40.32 um beside every
memory's side, so they carry wires only. Across the two channels beside the stacked rows, Metal2 and Metal4 give about
300 vertical tracks at the global router's derating (0.65 on Metal2, 0.15 on Metal4).

Rows 2 and 3 stand back to back, 2.00 um apart, which is the gap that puts the outer edges of both rows on the row grid
(2 x 136.97 um is 2.00 um short of 73 rows). ``S`` is 784.48 um wide against 702.83 um for the others, so row 4 reaches
81.65 um further west and sets the strip's east edge at 556.53 um.

Bands and strip
---------------

The plan divides the free core area (core less memories and pin channels) into band 1, between rows 1 and 2, and the
rest: band 2, between rows 3 and 4, together with the strip of 647.25 um west of the memories. Band 1 is given the
share of the free area that its units take of the scan-inserted area, so that both parts reach the same density.

========================== ============================================== ============= =========
region                     units                                          area (um2)    density
========================== ============================================== ============= =========
band 1 (y 748.44 to        decoder, outer loop with ``bit_out``, wrappers 284,108       0.41
1310.77, 562.33 um high)   of ``P0`` to ``P3``
band 2 (y 148.31 to        detector, wrappers of ``S`` and ``E0`` to      587,810       0.42
472.50) and the strip      ``E2``, register file, sample buffer, top
========================== ============================================== ============= =========

The densities are those of the scan-inserted cells. The clock tree and timing repair add 15 to 20% to the area, which
brings both parts to about 50%, below the 60% that the bands are planned for.

The placer is not fenced to this division. In the placement of the synthesis above, the detector fills the strip and
the west of band 1, and most of the decoder sits in band 2 beside the edge memories' pins. Placement regions were tried
and failed in this release of the placer: cells of a fenced unit were placed over the memories, and 3,669 buffers that
repair added outside the fences could not be legalized.

Keep-outs and channels
----------------------

A soft placement blockage 40 um deep covers the pin edge of every memory over its full width, the gap to its eastern
neighbour included. The blockages keep bulk logic out of the channels and leave them to buffers, which the hold repair
of the memory inputs needs there. The capture registers of the read data sit just outside the channels.

============================ ======================= ===========================
channel                      y (um)                  x (um)
============================ ======================= ===========================
below row 1                  1270.77 to 1310.77      738.98 to 2164.80
above row 2                  748.44 to 788.44        738.98 to 2164.80
below row 3                  432.50 to 472.50        738.98 to 2164.80
above ``S``                  130.12 to 170.12        657.33 to 1461.97
above ``E2``                 148.31 to 188.31        1461.97 to 2164.80
============================ ======================= ===========================

The floorplan check allows stray logic cells that legalization leaves in a channel up to 1% of its area.

Pin order
---------

Each interface has its own edge. West and east pins are on Metal3, north and south pins on Metal2, all 1.00 um deep.
West and east pins run from south to north, north and south pins from west to east, each list in the order given.

===== ========== ================================================================ ============== ==========
edge  layer      ports, in order                                                  span (um)      pitch (um)
===== ========== ================================================================ ============== ==========
west  Metal3     ``smp_ready``, ``smp_valid``, ``smp_last``, ``smp_data[0]`` to   y 272.58 to    4.20
                 ``smp_data[15]``                                                 348.18
east  Metal3     ``dec_ready``, ``dec_valid``, ``dec_last``, ``dec_data[0]`` to   y 991.62 to    4.20
                 ``dec_data[15]``                                                 1067.22
north Metal2     ``s_axi_awaddr[0..7]``, ``awvalid``, ``awready``,                x 239.52 to    1.92
                 ``wdata[0..31]``, ``wstrb[0..3]``, ``wvalid``, ``wready``,       427.68
                 ``bresp[0..1]``, ``bvalid``, ``bready``, ``araddr[0..7]``,
                 ``arvalid``, ``arready``, ``rdata[0..31]``, ``rresp[0..1]``,
                 ``rvalid``, ``rready``, ``irq``
south Metal2     ``scan_in[0..7]``, ``scan_en``, ``scan_mode``, ``cfg_rst_n``,    x 293.28 to    3.84
                 ``cfg_clk``, ``core_clk``, ``core_rst_n``, ``scan_out[0..7]``    373.92
===== ========== ================================================================ ============== ==========

The sample pins are centred on band 2 and the decoded output pins on band 1, where the east edge is free of memories.
The register and test pins are centred on the strip. Every port has a buffer next to its pin, with three exceptions:
the clock ports get theirs with the tree, 36 inputs that the RTL does not read (address bits 1:0, ``s_axi_wdata[31:3]``,
``s_axi_wstrb[3:1]``) drive nothing, and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constants. ``scan_mode`` gets
its buffer in the scan step, because the port buffering skips inputs under case analysis.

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

The chain tracks the tree well but not exactly over the corners: ``cfg_clk`` ends within 0.03 ns of ``core_clk`` at
the slow corner and about 0.09 ns early at the fast corner, which hold repair covers. The registers on port paths stay
within 0.12 ns of their clock's mean at both corners. ``make clocks CHECK_ODB=...`` reports the latencies, the port
registers against the mean, the memory clock pins against their capture registers and the crossings.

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
global placement          target density 0.60, by wirelength; ``scan_stitch.tcl`` afterwards
detailed placement        ``post_detail_place.tcl`` repairs setup with ideal clocks to a margin of 0.2 ns,
                          legalizes again and connects the supplies of repair buffers
clock tree                ``post_cts.tcl`` reads the constraints again once the tree is built, splits clock
                          wires at 400 um, moves the memory clock pins and delays ``cfg_clk``
                          (``clock_balance.tcl``), reads them again, holds the port nets, splits signal wires at
                          400 um with 20% slew and capacitance margins, and repairs setup to a margin of 0.3 ns
                          and hold to 0.05 ns
global routing            signals on Metal2 to Metal5, layer adjustments of 0.65 on Metal2, 0.50 on Metal3 and
                          0.15 above (``pre_global_route.tcl``), then the stock repair with a setup margin of
                          0.1 ns and 20% slew and capacitance margins; antenna repair in ``post_global_route.tcl``
detailed routing          ``pre_detail_route.tcl`` places fill cells without decaps before the router;
                          ``post_detail_route.tcl`` swaps fill for diodes where antennas remain and routes again
routed-block repair       ``eco.tcl`` (``make eco``): OpenRCX extraction of the routed block laid over placement
                          estimates, clock and signal wires split at 400 um, a ``buf_8`` at the driver pin of
                          each slew or capacitance miss that repair leaves, setup and hold repaired to 0.2 and
                          0.1 ns; every wire removed and the block routed globally again, with antenna repair.
                          That database then replaces the global-route one and goes through the detailed-routing
                          step once more (the first pass is kept under the suffix ``_first``)
========================= ===================================================================================

The repair stage exists because nets that cross a memory row are routed round it: their extracted slew, capacitance
and delay exceeded what placement and global-route estimates had shown (run 05: 103 slew misses at sign-off against 5
at global route). Detailed routing inside the repair session, in the stage's first form, wrote no minimum-area patch
(run 06), so the second detailed routing runs as the flow's own step.

The flow times ``constraints/func.sdc`` with ``scan_en`` left free, so that the shift paths get hold repair. Sign-off
reads the same file with ``scan_en`` held low, and ``constraints/shift.sdc`` for the shift mode.

The CI target ``ci-flow`` runs synthesis through global placement and then the checks, in about 3 minutes on 8
threads. It fails if a constraint of
either mode names nothing, an endpoint is unconstrained or an input has no delay, a memory is not fixed, not R0 or MX,
off the grid, outside the core or overlapping another, a supply pin of any cell is open, or ``scripts/check_floorplan.py``
finds a memory out of its row, a channel filled with logic, a port off its edge, signal layers beyond Metal1 to Metal5,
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
