Run 01: setup repair in the placement stage
===========================================

Netlist: synthesis ``4415767a5f3b``, 51,767 cells. Stage 3_5 (detailed placement) run again from the saved
``3_4_place_resized.odb`` with ``NUM_CORES=6``.

Cause
-----

The stock placement stage runs ``repair_design`` only, so the placed database carried the fanout trees that the
placement repair builds from the smallest buffer, and setup missed by 7.47 ns. The previous trial of the clock tree
step repaired from -8.04 ns after the tree and spent 938 s in ``repair_timing`` alone.

Fix
---

``flow/post_detail_place.tcl`` now runs ``repair_timing -setup`` with placement parasitics and ideal clocks after
detailed placement, then legalizes again. Hold is left to the clock tree step, because it depends on the tree. Setup
is repaired here and not only after the tree because the big restructuring then happens before the tree is built
over the cells, and the clock tree step only has to repair what the tree's latencies add. Repair at global route is
the slowest of the three, so it should start close to closure.

::

       0* |  0 |    0 |   0 | 0 |   0 | +0.0% | -7.474 | -777.1 | -3344.0 | 2033 | u_dec_top/g_lane\[11\]...
    final | 44 | 1468 | 888 | 0 | 380 | +1.0% | -0.903 | -344.8 |  -234.6 |  735 | u_det_top/backward\[0\]...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Took 284 seconds: source /work/main/flow/post_detail_place.tcl

Result
------

Figures from ``make timing CHECK_ODB=3_place.odb`` (slow corner, ``func.sdc`` as sign-off reads it, ideal clocks,
placement parasitics).

============================ ============== ==============
figure                       before repair  after repair
============================ ============== ==============
setup WNS (ns)               -7.47          -1.01
setup TNS (ns)               -3,344         -240
hold WNS (ns), ideal clocks  -0.62          -0.63
failing endpoints (groups)   2,033          749
utilization, every cell      0.542          0.547
stage time                   59 s           351 s
============================ ============== ==============

The ten worst groups by the units of start and end:

============================== ======== ======= ==========================================================
group                          slack    failing worst endpoint
============================== ======== ======= ==========================================================
u_det_top -> u_det_top         -1.009   648     ``u_det_top/backward[0].u_branch.projection[25]``
u_dec_top -> u_dec_top         -0.775   82      ``u_dec_top/g_lane[2].u_lane.accumulated[6]``
smp_valid -> u_smp_buffer      -0.726   18      ``u_smp_buffer/write_addr[3]``
u_loop_ctrl -> u_det_top       -0.248   1       ``u_det_top/u_ctrl.sample_valid``
dec_ready -> u_loop_ctrl       0.007    0       ``u_loop_ctrl/bursts_held[1]``
P3 -> P3                       0.550    0       ``P3.rd_data[26]``
P1 -> P1                       0.675    0       ``P1.rd_data[30]``
S -> S                         0.676    0       ``S.rd_data[55]``
P0 -> P0                       0.812    0       ``P0.rd_data[4]``
E2 -> E2                       0.818    0       ``E2.rd_data[7]``
============================== ======== ======= ==========================================================

What is left is logic depth. The worst path runs from ``u_det_top/u_ctrl.read_address[1]`` through 35 cells
(6.1 ns) to the branch projection, and its last gate (``o21ai_1``) drives 0.10 pF of wire to a single flop with a
1.5 ns slew, which also raises the scan flop's setup time to 0.64 ns. The ``smp_valid`` path enters through a
``buf_1`` port buffer that drives 0.14 pF (0.68 ns) before 2.9 ns of logic in ``u_smp_buffer``. Both units are
being shortened in the RTL. The memory read paths keep at least 0.55 ns with ideal clocks.
