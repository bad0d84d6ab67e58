Run 14: release 1.0
===================

Run 14 is the release run of commit f073f81. It is the first whole run with the static drop fed only at the chip's
TopMetal2 crossings (574 feed points a net, Askeaton-IDD integration notes, section Supply), and the first whose
bench holds the configuration-reset steps of commit 9677485. RTL, constraints and flow are those of run 13.

The run
-------

The commit was checked out on its own (``git worktree``) with an empty build folder and no other project files
beside it. Three commands ran one after the other, at ``NUM_CORES=8``, with nothing resumed:

=========================================================== =========== =========== ========================
command                                                     start (UTC) end (UTC)   result
=========================================================== =========== =========== ========================
``make signoff NUM_CORES=8``                                05:14       07:04       10 of 10 steps pass
``make views NUM_CORES=8``                                  07:07       07:09       every view written
``signoff run signoff/askeaton.toml --release``             07:09       07:33       SIGNOFF PASS, release
=========================================================== =========== =========== ========================

``make signoff`` took 110 minutes: clean, synthesis (checksum 3c3db003e72a, 48,608 cells, 6,165 flip-flops),
floorplan, placement, clock tree, global route, detailed route (20:49), the repair stage, the second detailed route
(19:30), final, then ``flow/signoff.sh`` with its ten steps. The final DEF is byte for byte the one of run 13
(MD5 cfb332ba...), so every layout figure below equals run 13's. The repair stage again changed 1,723 nets and saw
+0.278 ns setup before and after its repair, hold -0.003 ns (fast, one endpoint) before and +0.100 ns after.

Verdicts
--------

Sign-off inside ``make signoff`` (``flow/signoff.sh``, compared with ``runs/signoff.csv``, not written):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS askeaton: 31 passed; not applicable: lock, frozen, levels

The release run after ``make views``:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 462 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS askeaton: 31 passed; not applicable: lock, frozen, levels

Its report marks the run as a release run, with nothing open and nothing left unrun. Lock was not applicable
because the release checkout has no locked limits beside it. The same limits are committed in
``signoff/askeaton.limits.toml`` and read by the run, and ``signoff run --only lock`` in the project's own checkout
passed (2 of 2) after the run. Frozen is not applicable because the block has no ECO of
its own configuration, and levels because the block is one flat level with no hardened block inside.

The project's own steps in ``make signoff`` passed, 10 of 10: the final database, sign-off, the views and their
check, the four-state check, the half-word check, the floorplan check, the scan shift check, the clock check and the
idle power check.

Figures
-------

====== ============= ============= ============= ============
mode   corner        setup WNS     hold WNS      misses
====== ============= ============= ============= ============
func   slow          +0.212 ns     +0.180 ns     0
func   typical       +1.961 ns     +0.136 ns     0
func   fast          +2.483 ns     +0.076 ns     0
shift  slow          +11.605 ns    +0.180 ns     0
shift  typical       +13.322 ns    +0.136 ns     0
shift  fast          +14.296 ns    +0.076 ns     0
====== ============= ============= ============= ============

================================== ===================================================================================
item                               figure (sign-off of run 14 unless named)
================================== ===================================================================================
worst setup path (func, slow)      ``u_det_top/backward[0].u_acs.recursion[37]`` to ``metric[44]``, +0.212 ns
electrical                         0 slew, capacitance and fanout misses; worst slew 0.572 ns against 0.595
                                   (``P0.u_ram/B_DIN[23]``, slow), worst capacitance 264.3 fF against 300
clocks                             clock-pin slew 92.7 ps (limit 150), port registers within 0.166 ns of their
                                   clock's mean (limit 0.5)
routing                            0 violations, 0 opens, 0 shorts, 3.33 m of signal wire, 384,888 vias
DRC, LVS                           0 (862 rules), clean (160,467 instances, 59,345 nets, 161 ports)
static IR drop                     0.094% (1.13 mV, VSS) and 0.081% (0.97 mV, VDD), 574 feed points a net
power (typical, workload)          71.05 mW, of it 20.04 mW in the memories and 23.16 mW in the clock network
idle ratio                         0.0357 (1.871 of 52.464 mW, limit 0.15), idle power check
bench                              12 of 12 runs on the RTL, ``burst_cycles`` 5,452 (goal at most 5,800)
gate-level                         the 12 runs on the synthesized and on the final netlist, each from four start
                                   states (24 of 24 items)
equivalence                        6,166 registers, 61 outputs and 2,438 memory inputs proved equal
coverage                           99.61% lines, 98.86% branches
mutants                            96.7% of all and 80.0% of control mutants caught (bars 85% and 70%)
faults                             1 of 1 (``partner_read_unheld`` fails the half-word check)
scan                               chains of 237 (``cfg_clk``) and 6 x 847 + 846 (``core_clk``), all shifted bit
                                   for bit, scan shift check
views                              99 ports a corner, worst difference -2.6 ps (``dec_data[11]`` fall, clock to
                                   output, fast) against a tolerance of 10 ps, check_views
================================== ===================================================================================

Against run 13, only two figures moved. The static drop rose from 0.093% to 0.094% (``VSS``) with the feed points at
the crossings, in place of every strap over its whole length. Control mutants rose from 75.0% to 80.0% with the bench
steps of 9677485, which catch mutant 103.

Not done or not checked
-----------------------

- DRC did not check density, and the block is not filled (integration notes, section Fill and density). The memories
  are black boxes to DRC and LVS.
- The power figure leaves out glitch power.
- Five mutants of the first draw survive with their reasons (Askeaton-IDD verification, section Surviving
  mutants).
- The repair stage routes every net again. Routing only the nets that it touches failed twice (run 13's record).
