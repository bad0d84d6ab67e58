Run 03: shortened detector and decoder, placement to global route
=================================================================

Netlist: synthesis ``13bf57dc69d2`` of the RTL with the shortened detector, decoder, ``loop_ctrl`` and
``smp_buffer`` (latest file written 07:23 UTC). 55,195 cells and 807,782 um2 before placement. The generator gave a
core of 2154.72 by 1436.40 um. ``NUM_CORES=8``.

Two earlier starts on this RTL are not counted. The first (``adae2cfa039f``) was placed and met timing with ideal
clocks (WNS -0.00 ns), but ``dec_lane.sv`` and ``dec_top.sv`` changed during its synthesis. The second stopped in
elaboration because the detector files were being replaced while Yosys read them. Each later start waited until no
file under ``rtl/`` had changed for two minutes.

Placement
---------

Repair in the placement stage (run 01), now with a setup margin of 0.2 ns, took the flow's figure from -3.465 ns
to +0.070 ns in 94 s (577 buffers, 411 resized). ``make timing CHECK_ODB=3_place.odb``::

    tns max 0.00
    wns max 0.00
    worst slack max 0.03
    worst slack min -0.63

All checks passed, with a utilization of 0.546 with every cell and 0.530 without buffers.

Clock tree
----------

The tree took 10 s, the hook 409 s and the stage 8:05. ``clock_balance.tcl`` moved the memory clock pins
0.21 to 0.31 ns ahead of their capture registers and put 27 buffers on ``cfg_clk``. Repair then left setup at
-0.296 ns (69 endpoints under the 0.3 ns margin) and met hold with a margin of 0.05 ns (601 hold buffers).

==================================== ============= =============
figure (``make timing``, ``clocks``)  slow          fast
==================================== ============= =============
setup WNS / TNS (ns)                 -0.355 / -6.0 2.235 / 0
hold WNS (ns)                        0.064         0.048
core_clk mean latency (ns)           3.996         1.985
cfg_clk mean latency (ns)            4.043         1.930
port registers, worst from the mean  0.10          0.06
==================================== ============= =============

The 48 failing endpoints are all in ``u_det_top/u_llr.combine``. The worst path starts at
``u_det_top/u_ctrl.delivery_unit`` (latency 4.30 ns) and ends on a register behind ``u_llr.u_pipeline_gate``
(3.68 ns), so 0.62 ns of skew is lost, and its last gate (``nand4_1``) drives 0.06 pF to the flop with a 1.08 ns slew.
``check_floorplan.py`` on ``4_cts.odb`` failed twice, on logic filling 1.5% of the E0 channel (capture registers and
gates pushed there by repair) and on ``s_axi_araddr[2]``, where hold repair put a delay cell between the port and its
buffer.

Global route, first attempt
---------------------------

No overflow after 16 extra iterations (Metal2 53.8%, Metal3 49.3%, Metal4 22.8%, Metal5 23.2%). With global-route
parasitics setup read -1.286 ns (268 endpoints), and repair took it to -0.377 ns. Hold read -0.866 ns on 591
endpoints, and repair stopped at -0.385 ns with 137 buffers (``RSZ-0064``). The 660 s of repair were lost because
the stock antenna step then failed::

    [INFO GRT-0015] Inserted 2 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    [WARNING DPL-0011] Padding check failed (1).
     P3.u_ram
    [ERROR DPL-0033] detailed placement checks failed.
    Elapsed time: 16:33.94

A separate global route of ``4_cts.odb`` showed the cause of the hold change: -1.26 ns hold (fast) and -2.73 ns
setup (slow) against +0.05 and -0.36 with placement parasitics. Tree nets that cross from one logic band to the next
run straight through the 20 um gap between the two memories of a row, where the signals between the bands also
pass. There they were detoured, for example::

    1    0.34    0.02    0.05    1.96 ^ u_dec_top/delaybuf_48_core_clk/X (sg13g2_buf_16)
    1    0.02    0.03    0.44    2.40 ^ u_dec_top/delaybuf_49_core_clk/X (sg13g2_buf_16)

The two buffers stand 304 um apart (x 1453, y 465 and 767), and the net carries 0.34 pF, about 2 mm of wire.
``clknet_3_4_0_E0.clk`` crosses the same gap the same way (0.28 pF).

Global route, second and third attempts
---------------------------------------

Both started from the same ``4_cts.odb`` with ``SKIP_INCREMENTAL_REPAIR=1`` given on the command line, to see the
routing and the antenna step before spending repair time again.

The second attempt routed with no overflow and the same demand as the first (4:36), and the new antenna hook passed
(127 violations, then 0, ``ANT-0001 Found 0 pin violations``). The clock layers had been set in ``fastroute.tcl``,
which the flow reads only at the floorplan, so clock nets were routed as before.

The third attempt set ``set_routing_layers -clock Metal4-Metal5`` in ``pre_global_route.tcl`` and failed with
congestion (4:30)::

    Metal2          193717         97639           50.40%             0 /  1 /  6
    Metal5          641011        150238           23.44%             4 /  0 / 52
    Total          1684297        541865           32.17%             5 /  2 / 71
    [ERROR GRT-0116] Global routing finished with congestion.

The clock nets alone do not fit through the gaps on two layers. That setting was taken out again. Detailed routing
was not started, because timing at global route was far from met and the day's time had run out.

Fixes kept in the flow
----------------------

* Antenna repair moved to ``flow/post_global_route.tcl`` (``SKIP_ANTENNA_REPAIR = 1``), where the diodes are
  legalized before the placement check. Seen to pass in the second attempt.
* ``flow/post_cts.tcl`` marks each port net with its own buffer as don't-touch before repair, so that hold buffers go
  behind the port buffer. It was checked only for its syntax on ``3_place.odb`` (119 port nets held).

Open
----

The tree's crossings between the logic bands are the next thing to fix. They need a path that global routing does not
detour, either wider gaps between the memories of a row (or a channel at the west end of the rows kept free for
them), or a tree whose trunk runs down the west strip and enters each band from there. Until then the placement
estimate of the tree is about 1 ns optimistic for hold at the fast corner, and repair after the tree works on the
wrong figures.
