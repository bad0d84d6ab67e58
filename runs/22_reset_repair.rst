Runs 30 to 34: the reset and flush repair, and release 1.4
==========================================================

Release 1.4 is release 1.3 with the repair of three faults of the reset crossings and the flush (``repair/resets``;
Askeaton-IDD design review, section Reset and flush review). Run 30 tested the repair on the RTL, run 31 built
release 1.4 beside release 1.0, and run 32 took run 31's first detailed route through the repair stage again with a
fix to the clock balance and added the slew stage. Run 33, a whole clean ``make signoff`` without the locked copies,
failed one own step, and run 34, the same at 92c1dfa beside the locked copies, signed release 1.4 off. Every build
used ``NUM_CORES=8``.

Run 30: the repair on the RTL
-----------------------------

The bench patch's new steps were run on release 1.3's sources and on the repaired ones, with Verilator at 6.666 ns,
and the reset data check on releases 1.0, 1.3 and 1.4. On release 1.3::

    ERROR: cfg_rst_n falling 0.15 core cycles after the handshake of CTRL 0x5 while asleep: the burst taken during
           the reset reported 0x00c8, not 0x0024 (CTRL 0x5)
    ERROR: cfg_rst_n falling 0.15 core cycles after the handshake of a FLUSH: the burst being decoded was kept
           (STATUS 0x12)
    ERROR: FLUSH mid-pass: the next burst ran with CTRL 0x1, written after its last sample, for FLUSH at 0, 3, ...,
           30, 1360, ..., 1393
    ERROR: FLUSH mid-pass: the next burst was taken up to 41 core cycles late for FLUSH at 0, ..., 36, 1360, ..., 1399
    reset data check FAILED: 46 violations

======================================== ================= ================= ==================================
check                                    release 1.3       release 1.4       note
======================================== ================= ================= ==================================
``+test=cfg_reset`` (with write steps)   6 errors          pass              delays 0.15 and 1.15 fail, asleep
                                                                             and awake, and both FLUSH steps
``+test=flush`` (with mid-pass steps)    2 errors          pass              wrong setting and late take
``+test=scan_mode``                      pass              pass              the step for mutant 18
other nine locked runs                   pass              pass
reset data check                         46 violations     pass              release 1.0: 43 violations
======================================== ================= ================= ==================================

The first repaired RTL passed these and went to review. The review worked four cases through it (rows R1 to R4).
R1, the root gate's enable behind ``valid_sample`` and ``open_count``, was outside the check, which then counted
registers cleared by ``reset_level_sync`` as held and failed on it with one violation; R2 and R3 are races of the
reset's clears into an ``event_sync`` register, shown only on small delay models outside the repository. All three
were fixed and the tests above run again with the same results. On the final RTL sign-off's function checks
(``--only lock,design,bench,coverage,mutants``) passed: 12 of 12 runs, lines 99.62%, branches 98.87%, all mutants
30 of 30 and control 16 of 20 (seed 1); the first draw, before the ``scan_mode`` step, had left mutant 18 alive.
The second draw (``--seed 2``) caught 29 of 30 (one set aside) and 18 of 20. The four-state and half-word checks
passed.

Run 31: the builds
------------------

Release 1.0 was built from an empty build folder, ``make synth`` then its stages one by one, from 22:04 to 23:13.
Its synthesis is ``3c3db003e72a`` and its final DEF ``cfb332baca7f1d0552a71b7046ee8cef``, byte for byte run 14's.
It gives release 1.4 its plan and the start of its frozen check.

Release 1.4 was first built from the RTL before the review's three fixes and stopped at global route when they
came. The build of the final RTL (``make grade-150mhz``, synthesis ``762e70f93521``) ran beside release 1.0 from
22:36 to 23:36. The placement hook took 321 buffers out of the memory read nets. At the tree stage the mean was
2.452 ns and the spread 0.674 ns (reported, judged on the final database), every memory read +0.482 ns or better;
global routing had no overflow (Metal2 54.6%, Metal3 52.0%) and no setup or hold miss after its repair. The
routed-block balance read the first detailed route at 1.918 to 2.733 ns and ended at 1.954 to 2.588 ns::

    [INFO FLW-0956] eco clock balance: 1 delay cells taken out, 1 points delayed; forecast 1.959 to 2.587 ns,  mean 2.227 ns
    clocks: FAIL core_clk slow spread 0.657 ns above 0.600 ns

The final database (DEF ``8d644792...``) read setup +0.307 ns at slow and hold +0.044 ns at fast with the flow's
extraction, but ``make clocks`` failed on the spread: the earliest registers were the 16 status registers of
``loop_ctrl`` (1.940 ns) and the 17 output registers of ``bit_out`` (1.979 ns), each group short of the window by
less than the balance's smallest step, a ``buf_2`` of 0.114 ns here, which it never used for less than a whole step.


Run 32: the repair stage again, the slew stage and sign-off
-----------------------------------------------------------

Run 32 took run 31's first detailed route back through the repair stage with the balance's last step
(``flow/clock_power/eco_balance.tcl``), then the second detailed route and final, from 23:40 to 00:08. The balance
now raised the two small groups by one ``buf_2`` each in its first round and one large point in its second::

    [INFO FLW-0955] eco clock balance: 1 delay cells in front of u_loop_ctrl/u_bit_out.u_output_gate.u_icg, 17 registers 0.115 ns later
    [INFO FLW-0955] eco clock balance: 1 delay cells in front of u_loop_ctrl/u_status_gate.u_icg, 16 registers 0.115 ns later
    [INFO FLW-0958] eco clock balance: extraction read again with the tree's edits, 2.049 to 2.598 ns,  mean 2.300 ns

Sign-off on that database (stopped in DRC) failed three checks: ``rebuilt`` (the committed views were release
1.3's), ``crossings`` (the level synchronizers' second stages, which no reset reaches, were named in the reset
crossings) and ``electrical``::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst P2.u_ram/A_ADDR[3] 0.6611 ns (at most 0.5952)

The net had been driven by a ``buf_8`` after the first route. The repair stage had rebuffered it, and after the
second route a ``buf_4`` drove it over a detour round the memory row; the global-route estimate before that route
did not place it among the 20 slowest memory inputs. The slew stage (``make slew``, ``flow/slew_eco.tcl``) now puts
a buffer beside such a pin. Its first try left the buffer on the memory's edge, where legalization found no room
(DPL-0036), and its second counted a net's pins instead of comparing them and would have left the old net's wires
in place; the third, from the same routed database, gave::

    [INFO FLW-0965] slew: 1 load pins over their limit
    [INFO FLW-0969] slew: 2 nets to route: net24681 slew_net_024987
    [INFO DRT-0199]   Number of violations = 0.

Final then gave DEF ``22ac4d87de2ed5a6953ffa0d521f9817``, and the views were written from it and committed. The
whole sign-off, ``bash grade/150mhz/signoff.sh`` from 00:44, passed:

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 131 s
   PASS  electrical   19 of 19 items passed, 154 s
   PASS  drc          3 of 3 items passed, 2341 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 216 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS askeaton_150mhz: 32 passed; not applicable: levels, record

======================================== ================= ================= =================
figure                                   release 1.3       run 31            run 32
======================================== ================= ================= =================
setup, slow (ns)                         +0.295            +0.307 (flow)     +0.233
hold, fast (ns)                          +0.068            +0.044 (flow)     +0.056
``core_clk`` mean, spread (ns)           2.302, 0.545      2.225, 0.657      2.294, 0.517
largest clock-pin slew, slow (ps)        110.46            108.95            108.54
worst memory input slew, slow (ns)       n/a               not measured      0.584 (0.661 before
                                                                             the slew stage)
power, clock power (mW)                  60.82, 8.54       n/a               60.94, 8.23
static IR drop                           0.072%            n/a               0.070%
synthesized cells                        52,379            52,264            52,264
======================================== ================= ================= =================

Of the project's own steps 12 of 13 passed. ``tree_power`` failed with ``FLW-0961 tree power: no activity for the clock
gates u_regfile.u_axi_lite_slave.u_address_gate.u_icg``, because it read release 1.1's clock-gate activity. The activity
of run 32's workload (``flow/clock_power/gate_activity_1_4.txt``, ``scripts/gate_activity.py``) now serves the grade,
and with it the step passed: 8.432 mW in the clock network's parts, 841 leaf and 281 trunk buffers, 160 balancing cells,
7 in the ``cfg_clk`` chain, and 693 hold cells. The idle standard-cell power is 1.7% of the workload's (0.695 of 40.64
mW).

Run 33: a whole clean make signoff of 036fa9b
----------------------------------------------

A whole clean ``make signoff`` of 036fa9b (flow, sources and views of run 32; the record of release 1.3 removed),
in a fresh clone with an empty build folder and ``NUM_CORES=8`` for each build, ran from 00:49 for 142 minutes,
beside run 32's sign-off for its first 50. The clone had no locked copies beside it.

======== ========================================= ===============================================
release  final DEF MD5                             equal to
======== ========================================= ===============================================
1.0      cfb332baca7f1d0552a71b7046ee8cef          run 14, byte for byte
1.4      22ac4d87de2ed5a6953ffa0d521f9817          run 32, byte for byte
======== ========================================= ===============================================

The balance and the slew stage printed run 32's lines, and sign-off gave ``SIGNOFF PASS askeaton_150mhz: 31 passed;
not applicable: lock, levels, record``; the 16 figures that it recorded equal run 32's committed record. The own
steps ended 12 of 13, with ``tree_power`` failing on release 1.1's activity as in run 32, so ``make signoff`` ended
with status 2. With release 1.4's activity (``make tree-power`` of the current commit on this run's final database)
the step passed with run 32's figures: 8.432 mW and 693 hold cells. The idle ratio was 0.0171 again.


Run 34: the sign-off run
------------------------

A whole clean ``make signoff`` of 92c1dfa (run 33's flow, sources and views, with release 1.4's clock-gate activity
and ``TREE_ACTIVITY`` of f841e63, and document changes), in a fresh clone beside the locked copies with an empty build
folder and ``NUM_CORES=8`` for each build, ran from 04:09 to 07:02 (173 minutes).

======== ========================================= ===============================================
release  final DEF MD5                             equal to
======== ========================================= ===============================================
1.0      cfb332baca7f1d0552a71b7046ee8cef          run 14, byte for byte
1.4      22ac4d87de2ed5a6953ffa0d521f9817          run 32, byte for byte
======== ========================================= ===============================================

Sign-off, from ``build/signoff/askeaton_150mhz.log``::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  frozen       4 of 4 items passed, 252 s
   PASS  drc          3 of 3 items passed, 2718 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS askeaton_150mhz: 33 passed; not applicable: levels

Its figures equal run 32's: setup +0.2328 ns at slow, hold +0.0556 ns at fast, 60.94 mW with 8.23 mW in the clock
network, IR drop 0.070%, lines 99.63% and branches 98.65%, mutants 100% and control 80.0%, 52,264 synthesized cells.
The project's own steps, from ``build/signoff_grade_150mhz.log``, passed 13 of 13 (database, views, lef_pins,
signoff, check_views, fourstate, half_words, reset_data, floorplan, scan_shift, clocks, tree_power, idle_power)::

   timing: worst difference -1.9 ps (dec_data[4] (fall) late clock-to-output at fast), tolerance 10 ps
   core_clk slow mean latency 2.294 ns, limit 2.500 ns, ok
   core_clk slow spread       0.517 ns, limit 0.600 ns, ok
   clock pins: largest slew 108.54 ps at P3.rd_data[8]$_DFF_P_/CLK, limit 150.0 ps, ok
   tree power: parts 8.432 mW, clock-driving instances 8.432 mW
   hold cells: 693, 0.871 mW
   ratio      0.0171 idle to workload (limit 0.15)
   signoff askeaton_150mhz:
   13 passed, 0 failed

The tree stage's own clock report, which the flow prints and judges only on the final database, read a spread of
0.674 ns there, as in run 33. The exit status of ``make signoff`` was not captured; the script ends with
status 0 when both builds finish and every step passes, as they did here.

What was not checked
--------------------

- The glitch cases R2 and R3 have no test and no check; their fixes rest on the argument in the design review.
- The slew stage ran on this design for one pin. Its legalization next to other macros and its routing of more
  than two nets have not been tried.
- The first attempt at release 1.4's build and the first two tries of the slew stage were stopped; none of their
  databases is used.
