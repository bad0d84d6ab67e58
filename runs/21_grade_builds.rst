Runs 26 to 29: the 150 MHz grade through the whole flow, and its release run
=============================================================================

Release 1.3 was built twice from its own sources. Run 26 carried the ACS change alone through release 1.2's flow,
and showed three faults outside the timing plan: buffers on the memory read nets, a clock tree too late for the
clock check, and two faults of the repair stage that release 1.2 had never reached. Run 27 tried clock settings at
the tree stage on run 26's placement, and run 28 built the grade with every fix. Every run used ``NUM_CORES=8``;
setup is at the slow corner and hold at the fast one, with the flow's extraction at sign-off's corner capacitance.

Run 26
------

Synthesis ``78b3360f546c`` (the ACS change of the grade's first patch) placed and built its tree with release 1.2's
settings. Before the tree stage's repair the worst path was ``E2.rd_data[8]`` at -0.065 ns, and the clock check
failed::

    clocks: FAIL core_clk slow mean latency 2.859 ns above 2.500 ns; clock-pin slew 151.58 ps above 150.0 ps
    E2.u_ram slack, read -0.021, input setup 1.953, input hold 0.191

The memory reads carried buffers (``runs/20_grade_census.rst``; design review row G1). The balance rounds had
delayed every branch to within 0.45 ns of a latest point that they themselves pushed from 2.977 ns to 3.168 ns: a
cell behind a loaded buffer adds more than its measured step. Global routing had no overflow (Metal2 54.9%, Metal3
50.5%).

The repair stage stopped twice on its routed block. Its balance put delay cells in front of the earliest points for
the first time on this design (33 points in the first round, 8 in the second), and then looked the escaped instance
name ``u_det_top/backward\[1\].u_acs.u_metric_gate.u_icg`` up among the extraction's plain names (FLW-0957). With that
fixed, the scan hold step of ``post_global_route.tcl``, which runs again in the repair stage, tried to create
``scan_hold_0`` a second time and stopped on the NULL that came back. Both are fixed; neither renames a cell or net
where releases 1.0 to 1.2 ran. The stage then ran from the first detailed route:

============================================ ============== =============== ============================
point                                        setup (ns)     hold (ns)       ``core_clk`` at slow (ns)
============================================ ============== =============== ============================
first detailed route                         -0.232 (3)     +0.006          2.481 to 3.615, mean 2.790
after the balance, two rounds                n/a            n/a             2.708 to 3.218, mean 2.912
after the repairs                            +0.182         +0.100          n/a
final                                        +0.156         +0.010          2.671 to 3.162, mean 2.892
============================================ ============== =============== ============================

Every path class was positive on the final database, the memory reads the worst (``P1.rd_data[26]``, +0.156 ns).
The clock check failed on the mean alone (2.892 ns; spread 0.491 ns, slew 132.96 ps). Sign-off on this database
(not a whole run, without views or record) read setup +0.156 ns, hold +0.0098 ns and 64.0 mW, and failed two items:
``P2.u_ram/A_ADDR[6]`` had a slew of 0.6044 ns at slow against its pin's 0.5952 ns, and the clock network drew
11.019 mW against the goal of 11.0 mW, with 141 delay cells in its tree.

Run 27
------

Trials of the tree stage (``TREE_ONLY``) on run 26's placement with the memory read nets unbuffered, read by
``make clocks`` with placement estimates:

===== ================== ================ ================ =========== =========== ============
trial window (ns)        repeaters (um)   leaf slew (ps)   mean (ns)   spread (ns) slew (ps)
===== ================== ================ ================ =========== =========== ============
C     0.45 (release 1.2) 500              100              2.837       0.508       151.58
A     0.60               500              100              2.525       0.641       151.58
B     0.45               800              100              2.553       0.511       159.56
D     0.60               800              100              2.445       0.642       159.58
E     0.60               800              90               2.448       0.639       160.22
===== ================== ================ ================ =========== =========== ============

A wider window takes 0.31 ns off the mean, because fewer cells go in and fewer overshoot; longer repeater spans
take another 0.08 ns. The largest slew is at one register (``u_ctrl.apriori_source[1]``) in every trial and did not
follow the leaf target. Trial D's settings were taken, with a routed-block balance window of 0.55 ns so that the
spread that routing adds is closed mostly by taking delay cells out. Every memory read was +0.47 ns or better in
these trials, against -0.021 ns in run 26.

Run 28
------

Synthesis ``b7ae00cdd3a8`` (both grade changes, ``det_acs`` and the status gate of ``loop_ctrl``) with the committed
flow, ``make grade-150mhz`` in 48 minutes. The placement hook took 291 buffers out of the memory read nets. At the
tree stage the mean was 2.513 ns and the spread 0.655 ns, with the largest slew 108.47 ps; the worst setup path before
the tree's repair was ``u_loop_ctrl/burst_status[1]`` at -0.242 ns, +0.132 ns after it. The repair stage's balance
read the first detailed route at 1.966 to 2.790 ns and took seven delay cells out, which left 1.966 to 2.506 ns and
no point to delay. The detailed routes took 13:53 and 12:36.

============================================ ============== =============== ============================
point                                        setup (ns)     hold (ns)       ``core_clk`` at slow (ns)
============================================ ============== =============== ============================
first detailed route                         +0.070         +0.018          1.966 to 2.790, mean 2.295
after the repairs                            +0.355         +0.100          1.966 to 2.506, mean 2.283
final                                        +0.295         +0.068          1.990 to 2.536, mean 2.302
============================================ ============== =============== ============================

``make clocks`` on the final database passes: mean 2.302 ns, spread 0.545 ns, largest clock-pin slew 110.46 ps at
slow, every memory read +0.554 ns or better with leads that no memory lags. The final DEF's MD5 is 7879137e...

Before and after by path class
------------------------------

Worst setup slack at slow in ns: release 1.2 as signed off at 7.30 ns (run 24, the census script on its final
database plus the 0.634 ns, 1.268 ns for ``cfg_clk``), the census at 6.666 ns (run 25, tree stage before repair) and
release 1.3 (run 28, final database with its extraction), with the number of failing endpoints.

======================== ================ ================ ================ ==========================================
path class               release 1.2,     census,          release 1.3,     worst endpoint of release 1.3
                         7.30 ns          6.666 ns         6.666 ns
======================== ================ ================ ================ ==========================================
ACS recursion            +0.356           +0.004           +0.441           ``backward[1].u_acs.recursion[23]``
detector LLR             +0.372           +0.352           +0.295           ``u_llr.half_best[60]``
alpha store              +0.736           +0.224           +0.473           ``u_alpha_store.entry[11]``
detector control         +0.564           +0.515           +0.826           ``u_ctrl.difference_read_select[11]``
memory read              +0.619           -0.025 (8)       +0.554           ``E0.rd_data[6]``
memory inputs            +0.829           +1.552           +0.930           ``P1.u_ram/B_DIN[30]``
decoder                  +1.719           -0.678 (1)       +1.166           ``u_dec_top/write_data[52]``
ports                    +0.387           +0.315           +0.542           ``u_loop_ctrl/burst_status[1]``
``cfg_clk``              +9.001           +7.541           +7.962           ``u_regfile/g_counter[1].value[31]``
crossing, core to cfg    +4.945           +4.265           +3.936           ``u_regfile/abort_seen[1]``
crossing, cfg to core    +3.370           +2.180           +2.788           ``u_smp_buffer/smp_ready``
======================== ================ ================ ================ ==========================================

Run 29: the release run
-----------------------

A whole clean ``make signoff`` of c1acd71 from an empty build folder, with ``NUM_CORES=8`` for each build, from
09:11. Release 1.0 and its ECO were built in one line, and releases 1.2 and 1.3 beside them in two more, all four
from release 1.0's synthesis; the builds ended at 10:43, and the four sign-offs then ran, releases 1.2 and 1.3 beside
the line of releases 1.0 and 1.1. The whole run took 205 minutes and ended with status 0.

======== ========================================= ===============================================
release  final DEF MD5                             equal to
======== ========================================= ===============================================
1.0      cfb332baca7f1d0552a71b7046ee8cef          run 14
1.1      74129aa9f2b9f9e0c16e6df985f9c302          run 15
1.2      d5e79f7884be93f6527c378846b8697c          run 24
1.3      7879137eaf89595b76c0d9d1b911ca11          run 28
======== ========================================= ===============================================

Sign-off and the project's own checks:

- ``SIGNOFF PASS askeaton: 32 passed; not applicable: frozen, levels``, own steps 10 of 10;
- ``SIGNOFF PASS askeaton_eco_iterations: 33 passed; not applicable: levels``, own steps 10 of 10;
- ``SIGNOFF PASS askeaton_clock_power: 33 passed; not applicable: levels``, own steps 12 of 12 (now through
  ``scripts/variant_signoff.sh``);
- ``SIGNOFF PASS askeaton_150mhz: 32 passed; not applicable: levels, record``, own steps 12 of 12. The record was not
  applicable because this checkout had no row for the grade yet, and the run wrote one; its 16 figures equal the
  committed record of run 28.

``signoff run --release`` on release 1.3's configuration, on this run's databases and views, at 192a539 (documents
and pictures since c1acd71)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS askeaton_150mhz: 33 passed; not applicable: levels

Its report gives release true and nothing unrun or open. The grade's figures are run 28's: setup +0.295 ns, hold
+0.068 ns, 60.82 mW with 8.54 mW in the clock network, 0.072% IR drop, 52,379 synthesized cells, and the views
within 1.9 ps of the flat block (``check_views``).

What was not checked
--------------------

- The trials of run 27 are tree-stage estimates only; none was routed apart from trial D's settings in run 28.
- The balance's branch that delays the earliest points ran in run 26 only, where it raised the mean; in run 28 the
  removals alone brought the spread inside the window and the branch did not run.
- Run 26's sign-off miss on ``A_ADDR[6]``'s slew was not traced to its cause; run 28's sign-off has no slew miss.
