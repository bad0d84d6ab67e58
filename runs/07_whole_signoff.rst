Run 07: whole clean sign-off run of the repaired flow
====================================================

Netlist: synthesis ``2b36ade670fb`` (RTL at daf431e, 54,264 cells after synthesis, 7,252 flip-flops), flow at
871db12, ``make signoff NUM_CORES=8`` in an empty ``build/flow``: clean, synthesis, floorplan, placement, clock tree,
global route, detailed route, routed-block repair and second detailed route, final, then ``flow/signoff.sh``
(``signoff run`` with ``--record``, which wrote ``runs/signoff.csv``, and the project's own checks). Nothing was resumed.

Flow figures
------------

====================================== ========================= =============================================
item                                   figure                    source
====================================== ========================= =============================================
clock tree, setup after repair (slow)  +0.083 ns                 ``4_1_cts.log``, placement parasitics
clock tree, port registers             -0.158 ns from the mean   ``clocks_4_cts.log`` (limit 0.5)
global route, setup after repair       +0.098 ns                 ``5_1_grt.log``, global-route parasitics
first detailed route                   0 violations, 1,940 s     ``first_5_2_route.log``
routed block before repair (OpenRCX)   -0.056 ns, hold -0.193    ``5_4_eco.log``
routed block after repair              +0.233 ns, hold +0.100    ``5_4_eco.log`` (repair's own view)
second detailed route                  0 violations, 1,778 s     ``5_2_route.log``
final report (OpenRCX, slow)           -0.33 ns, TNS -0.72       ``6_finish.rpt``
utilization, every cell                0.609                     ``check_floorplan.py`` (0.531 without buffers)
====================================== ========================= =============================================

The repair stage of this run still made a full global route again (the form at 871db12); it changed 6,475 nets and
moved cells up to 154.4 um in legalization.

Sign-off
--------

Verdict: SIGNOFF FAIL. Passed: lock, design, size, structure, placement, bench, antenna, grid, equiv, parasitics,
macros, corners, coverage, constrained, exceptions, gatesim, sdc, mutants, power, routing, rtl, ir, goals. Crossings,
LVS and DRC failed only because their pending rows from run 05 were still listed: nothing fails under them, so the
three rows are removed. Record: the figures were written, not compared (first record). Not judged: levels and faults
(nothing listed), frozen and rebuilt (not used). DRC notes that density was not checked.

====== ============= ============= ======================== ============= ========================
mode   corner        setup WNS     setup misses, TNS        hold WNS      hold misses, TNS
====== ============= ============= ======================== ============= ========================
func   slow          -0.677 ns     17, -3.342 ns            +0.015 ns     0
func   typical       +1.469 ns     0                        -0.053 ns     3, -0.107 ns
func   fast          +2.304 ns     0                        -0.094 ns     10, -0.451 ns
shift  slow          +9.610 ns     0                        -0.160 ns     1, -0.160 ns
shift  typical       +12.186 ns    0                        -0.121 ns     4, -0.228 ns
shift  fast          +13.643 ns    0                        -0.102 ns     11, -0.554 ns
====== ============= ============= ======================== ============= ========================

Misses, by class:

- Setup (func, slow): the worst path runs from ``u_det_top/u_ctrl.now[3]`` to ``u_det_top/u_ctrl.chunk_valid[2]``
  (-0.677 ns). Seven buffers that repair put on its long wires take 2.07 ns of it: the detector's control sits far
  from the registers that it drives. The other misses are the other ``chunk_valid`` registers, held samples of
  ``u_forward_branch``, ``forward_apriori[7]``, the enables of ``u_smp_buffer/u_hold_gate`` and ``u_shift_gate``, and
  a few more detector, sample-buffer and decoder registers (-0.597 to -0.006 ns).
- Hold: in func mode, scan-input (``SCD``) pins of the decoder's ``read_slot`` and ``write_slot`` registers, which sit
  behind the slot clock gates; in shift mode, ``scan_in[1]`` to the scan input of ``S.rd_data[2]`` (-0.160 ns at the
  slow corner). The flow's constraints hold ``scan_in`` at 0 by case analysis, so the flow never times the scan-input
  ports and no stage repairs that path.
- Electrical: 2 slew misses at the slow corner (worst 2.564 ns against 2.507 on ``u_dec_top/wire16211/A``) and 5
  capacitance misses (worst 391.7 fF against 300 on ``u_dec_top/_15963_/X``, which drives the bus-named net
  ``g_lane[2].u_lane.posterior_new[3]``). In this run the repair stage did not name that net: it was within its
  limit until the second detailed routing. (In the trial below the stage did name it and skipped it, because it looked
  the net up by the timer's plain name and found no database net; d599937 fixes that lookup. The message of d599937
  puts that skip in run 07, which is wrong: it happened in the trial.)
  In shift mode, the reset gate ``_35_`` drives 10 loads (limit 8): in func mode, which the flow times, ``scan_mode``
  is held at 0 and the gate's output is constant, so repair never sees that net.
- Clocks: clock-pin slew 297.5 ps at the typical corner on 8 of 7,252 pins (limit 150), worst
  ``u_dec_top/inverse_posterior[20]``, one register that the tree builder put in a leaf cluster on the far side of a
  memory row (run 06 showed the same register). Port skew passed.

Figures: power 75.15 mW (typical workload), static IR drop 0.14% (1.72 mV, VDD), wire length 3.53 m, cell area
1.119 mm2.

Own checks (``flow/signoff.sh``): four-state pass; floorplan pass (utilization 0.609 with every cell, 0.531 without
buffers; 7 logic cells in pin channels reported); scan shift pass (chain 0: 237 on ``cfg_clk``, chains 1 to 7: 1,003
and 1,002 on ``core_clk``, every chain shifted bit for bit); clocks pass (``smp_in`` registers within the limit, every
memory clock pin ahead of its capture registers, largest clock leaf fanout 8 without antenna diodes); idle power pass,
ratio 0.0331 (2.176 mW idle against 65.767 mW in the workload interval, 98.4% of pins from the dump, 720 drivers not
annotated by the SPEF, 625 s).

Trial of the repair stage
-------------------------

Before this run, the repaired stages were tried in a folder of their own from run 06's placement (clock tree, global
route, route, repair, final). There the routed block had slew misses on 5 pins before repair (21 in run 06), and
the sign-off slack, electrical and clocks checks ended with setup -2.088 ns on one decoder net whose pins stand 400 um
apart across a memory row: the repair stage's full global route had sent it round the row (0.39 pF, 4.96 ns of slew in
the final report). Routing passed, with the minimum-area patches back (104,931 rectangles). That trial led to the
incremental global route of the repair stage (3864f8e), which run 08 uses.
