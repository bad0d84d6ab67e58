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
