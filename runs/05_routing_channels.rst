Run 05: routing channels, first routed block and first whole sign-off
=====================================================================

Netlist: synthesis ``2b36ade670fb`` of the RTL at commit daf431e (54,264 cells after synthesis, 7,252 flip-flops), flow at d07bfe1,
``make signoff NUM_CORES=8`` in ``build/flow``. The run stopped once in the global-route hook (below) and was
resumed from the clock-tree database after the fix, with ``make grt route final`` and ``flow/signoff.sh``. Nothing
before the global-route stage changed, and the stages run on a fixed thread count, so the resumed run is the run that a
clean ``make signoff`` gives.

Cause and fix
-------------

Run 04 overflowed global route by 67 over ``E1`` and ``P3``. The decoder reads and writes all seven 2P memories, whose
pins face both logic bands, and about 350 nets ran from band 1 to band 2 with every pin east of the strip. They had only
the 20 um gaps between the memories of a row to cross the back-to-back rows 2 and 3. The plan now leaves 80.64 um
between the memories of a row and 40.32 um east of each row, both free of cell rows::

    Metal2          188150         81836           43.49%             0 /  0 /  0
    Metal4          485806        102497           21.10%             0 /  0 /  0
    Total          1690323        480719           28.44%             0 /  0 /  0

The first pass stopped in the antenna step at global route (``ODB-0373``, a diode on the don't-touch ``scan_mode``
net). The port nets now lose their don't-touch before antenna repair.

Results
-------

===================================== ================== ==================================================
item                                  figure             source
===================================== ================== ==================================================
global route overflow                 0                  ``5_1_grt.log``
setup, global route (slow)            -0.38 ns, -0.97    ``5_global_route.rpt``
hold, global route                    0 misses           ``5_global_route.rpt``
detailed route                        0 violations       ``5_2_route.log``, 17 min 25 s on 8 threads
setup, final (slow)                   -3.12 ns, -15.1    ``6_finish.rpt``
signoff setup (slow, func)            -4.024 ns          ``signoff run``, 45 of 15,063 endpoints
signoff hold (fast, func)             -0.074 ns          19 endpoints, worst on a ``u_core_reset_hold`` scan path
signoff DRC                           1,477 in 6 rules   NWell and pSD at the pin edges of ``E0``, ``E1``, ``P2``, ``P3``
signoff LVS                           4 faults           Metal1 rail touching the memories' Metal1, same places
power (typical, workload)             71.86 mW           ``signoff run``, 12.35 mW of it in the memories
static IR drop                        1.51% (18.1 mV)    ``signoff run``, fed at the TopMetal1 pins
clock skew, port skew (signoff)       0.946, 0.621 ns    ``signoff run``
idle standard-cell power ratio        0.032              ``scripts/idle_power.py`` (limit 0.15)
===================================== ================== ==================================================

The setup misses sit on decoder nets between the bands that no repair saw at their routed length: an
``sg13g2_a21oi_1`` drives 415 fF over about 2 mm, because the net goes round the stacked rows (3.81 ns in one
stage). Global route had read 5 slew misses; the extracted block had 103. Such nets are repaired on the routed block
from run 06 on (``flow/eco.tcl``).

The DRC and LVS faults come from the cell row whose edge coincides with the memories' pin edge (rows 2 and 3 sit on
the row grid): its Metal1 rail and wells overlap the memories' own layers. Rows that touch a memory are cut from run 06
on (``cut_rows -halo_width_y 0.50``).

Clock figures from ``flow/clocks.tcl`` on ``6_final.odb``: ``core_clk`` 3.37 to 4.29 ns (slow), ``cfg_clk`` 3.80 to
3.90 ns, ``smp_in`` registers 0.585 ns from the ``core_clk`` mean (FAIL), ``E2.u_ram`` 0.063 ns later than its
capture registers (FAIL). Signoff's own clock check found 49 clock pins above 150 ps of slew at the typical corner,
where level-5 tree nets cross the memory rows.

Passed in this run: lock, design, size, bench, coverage, mutants, sdc, constrained, exceptions, gatesim, equiv, rtl,
structure, placement, macros, grid, routing, antenna, power, ir, corners, parasitics, goals, and the own four-state,
scan shift and idle power checks. Not judged: levels and faults (nothing listed), frozen and rebuilt (not used).

Timing by mode and corner (``signoff run``, extracted parasitics, 5% OCV):

====== ============= ============= ======================== ============= ========================
mode   corner        setup WNS     setup misses, TNS        hold WNS      hold misses, TNS
====== ============= ============= ======================== ============= ========================
func   slow          -4.024 ns     45, -32.62 ns            -0.107 ns     3, -0.231 ns
func   typical       +0.787 ns     0                        -0.059 ns     2, -0.111 ns
func   fast          +2.590 ns     0                        -0.074 ns     19, -0.458 ns
shift  slow          +9.482 ns     0                        -0.107 ns     3, -0.231 ns
shift  typical       +11.973 ns    0                        -0.059 ns     2, -0.111 ns
shift  fast          +13.377 ns    0                        -0.074 ns     20, -0.468 ns
====== ============= ============= ======================== ============= ========================

The worst hold path in every mode and corner runs from ``u_smp_buffer/enable_copy`` to the scan input of
``u_core_reset_hold.history[3]``.
