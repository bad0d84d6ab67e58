Run 15: iteration-limit ECO
===========================

Run 15 builds release 1.1, ``CTRL.MAX_ITERATIONS``, as an ECO on the final database of release 1.0 and signs it
off with ``signoff/askeaton_eco_iterations.toml``. The start is the base database in the project's build folder,
whose final DEF is run 14's byte for byte (MD5 cfb332ba...). The ECO ran from commit a0d9645 in that checkout. It is
not yet the whole clean ``make signoff`` from an empty build folder that the release needs.

The run
-------

=================================================================== =========== =========== ========================
command                                                             start (UTC) end (UTC)   result
=================================================================== =========== =========== ========================
``make eco-iterations NUM_CORES=8``                                 13:12       13:28       6_final.odb and GDS
``bash eco/iterations/signoff.sh``                                  13:28       14:16       see Verdicts
``signoff run signoff/askeaton_eco_iterations.toml`` (again)        13:52       14:20       SIGNOFF PASS
``signoff run eco/iterations/power/limitN.toml --only power``       13:31       13:37       N = 0, 1, 2
``signoff run signoff/askeaton_eco_iterations.toml --release``      14:28       14:37       SIGNOFF PASS, release
=================================================================== =========== =========== ========================

``make eco-iterations`` copied and patched the sources (three patches), synthesized the patched RTL (48,682 cells,
6,172 flip-flops, 7 more than release 1.0) and ran ``eco/iterations/eco.tcl`` on release 1.0's ``6_final.odb``
(14 minutes, 8 threads), then the flow's final report and GDS stages.

The edit
--------

The script found the seven registers that the new netlist has and the database lacks, and every gate it rewired,
through queries from register names (``eco/iterations/README.rst``). Its own count, from ``6_0_eco.log``:

.. code-block:: text

   [INFO FLW-0992] eco: logic_added 33 u_regfile/hold26665 ANTENNA_82 {s_axi_wdata_in_buffer\[3\]} ...
   [INFO FLW-0992] eco: logic_removed 1 u_loop_ctrl/_0828_
   [INFO FLW-0992] eco: fill_added 430
   [INFO FLW-0992] eco: fill_removed 471
   [INFO FLW-0992] eco: moved 0
   [INFO FLW-0992] eco: resized 0

=============================== ======= =======================================================================
cells                           count   which
=============================== ======= =======================================================================
flip-flops added                7       ``cfg_max_iterations[1:0]``, the slave's ``write_data[3]``,
                                        ``max_copy[1:0]``, ``max_iterations[1:0]``, all ``sg13g2_sdfrbpq_1``
gates added                     18      input buffer of ``s_axi_wdata[3]``; per CTRL bit a ``mux2`` and a
                                        ``nand2b``; the CTRL read select (``nor2``) and an ``a21o`` per read bit;
                                        per core bit a ``nand2`` and an ``o21ai``; the compare (``xor2``,
                                        ``nor2``, three ``xnor2``, ``nand3``)
delay cells added               7       2 from ``repair_timing -hold``, 5 from the 0.2 ns top-up on new endpoints
antenna diode added             1       on ``u_loop_ctrl/max_seen_inverted[1]`` (ratio 283.75, limit 200)
gates removed                   1       the ``nand2`` of the old ``iteration == 4`` decode
fill taken out, put back        471/430 within 10 um and two rows of each new cell
start cells moved or resized    0
=============================== ======= =======================================================================

.. image:: eco_iterations_cells.png
   :width: 600

The new cells lie beside the register file and the outer loop in the north-west corner. The picture marks the 33
logic cells of the edit, the antenna diode among them (``scripts/unit_picture.py`` given release 1.0's database as
the start).

The script routed 64 nets again (33 old nets whose pins changed and 31 new ones). Detailed routing also moved 24
neighbouring old nets near the change, and 430 clock nets came back with the same shapes but without the TAPER keyword
on their vias, which they lose while their non-default rule is lifted for the router. Sign-off's frozen check counts
518 nets rerouted.

Targets
-------

The goals of the ECO's configuration were set from the change before the edit was judged:

- cells_added at most 34: 7 flip-flops, 18 gates of their logic (2 per CTRL bit for the write and reset, 3 for the
  read-back, 2 per core bit for the copy and its select, 6 for ``iteration == max_iterations + 1``, 1 input
  buffer) and up to 9 repair cells, one for each of the 7 new scan links and the 2 new paths from the configuration
  side to the core. Sign-off does not count the antenna diode: 32.
- cells_removed at most 3, the gates of the decode of ``iteration == 4``: 1.
- cells_moved at most 0, because new cells go into room taken from the fill: 0.
- nets_rerouted at most 1,000: about 65 nets that gain or lose a pin, and the nets that detailed routing takes up
  again in the same routing windows, allowed 15 for each: 518.

[frozen] keeps ports, pins, pin order, outline and the clock tree, whose only change is the seven new sinks
(``frozen.except``). Placement is not kept because the change removes one start gate, netlist and logic because it
adds registers and logic, and base layers because it adds cells.

Verdicts
--------

``eco/iterations/signoff.sh`` ran sign-off first with ``--record``, since ``runs/signoff.csv`` had no row of the
configuration, and wrote its 16 figures there. That run failed only ``rebuilt``: the views of the ECO were copied into
``views/eco_iterations`` two minutes after it had compared them.

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/eco_iterations/askeaton.lef
   PASS  drc          3 of 3 items passed, 1813 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL askeaton_eco_iterations (not signed off): 31 passed; failed: rebuilt; not applicable: levels, record

The whole configuration then ran again on the same database, with the views committed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  frozen       6 of 6 items passed, 220 s
   PASS  drc          3 of 3 items passed, 1755 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS askeaton_eco_iterations: 33 passed; not applicable: levels

Equivalence proved the next states of all 6,173 registers, the clocks and resets of all 6,172 flip-flops and the 61
outputs against the synthesis of
the patched RTL, in functional mode. The frozen check found no change of ports, pins, pin order and outline, and
only the seven new sinks on the clock tree. Levels is not applicable because the block is one flat level.

The release bars on the same database and views (``signoff run signoff/askeaton_eco_iterations.toml --release``,
14:28 to 14:37) gave the same verdict, with the report marked as a release run and nothing open or left unrun:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 562 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS askeaton_eco_iterations: 33 passed; not applicable: levels

This is a preview only: the release of 1.1 needs these bars on the database of a whole clean ``make signoff``.

Own steps of ``eco/iterations/signoff.sh`` on the ECO's database: 9 of 10 passed (the final database, the views,
check_views, four-state, half-word, floorplan, scan shift, clocks and idle power), and its sign-off step failed on
``rebuilt`` as above. The script took 48 minutes. Some of their lines:

.. code-block:: text

   timing: worst difference -2.6 ps (dec_data[11] (fall) late clock-to-output at fast), tolerance 10 ps
   chain 0 length 240: 676 bits compared, 0 mismatches, 0 unknown
   chain 6 length 851: 65 bits compared, 0 mismatches, 0 unknown
   915 cycles shifted, 0 errors
   clock pins: largest slew 171.1 ps at P1.rd_pending$_DFF_P_/CLK (reported only)
   idle          1.4918     0.3732     0.0149     1.8799     0.0013
   workload     34.5523    17.9206     0.0149    52.4878    21.2250
   ratio      0.0358 idle to workload (limit 0.15)

Figures
-------

Timing from sign-off, release 1.0 (run 14) against the ECO (run 15). The worst path of every mode and corner is the
same path in both: setup at the slow corner on the detector's ACS recursion
(``backward[0].u_acs.recursion[37]`` to ``metric[44]``), setup at the typical and fast corners from ``dec_ready`` to
the status clock gate, hold on the lanes' ``final_state`` registers.

====== ======= =========== =========== =========== ===========
mode   corner  setup r14   setup r15   hold r14    hold r15
====== ======= =========== =========== =========== ===========
func   slow    +0.212      +0.212      +0.180      +0.180
func   typ     +1.961      +1.943      +0.136      +0.136
func   fast    +2.483      +2.472      +0.076      +0.077
shift  slow    +11.605     +11.604     +0.180      +0.180
shift  typ     +13.322     +13.321     +0.136      +0.136
shift  fast    +14.296     +14.295     +0.076      +0.077
====== ======= =========== =========== =========== ===========

=========================================== ============== ==============
figure                                      release 1.0    release 1.1
=========================================== ============== ==============
setup, func, slow (ns)                      +0.212         +0.212
hold, fast (ns)                             +0.076         +0.077
clock-pin slew, typical, sign-off (ps)      92.7           92.7
clock-pin slew, slow, clock check (ps)      171.1          171.1
port registers from their clock's mean (ns) 0.166          0.166
IR drop                                     0.094%         0.094%
idle ratio                                  3.6%           3.6%
power, workload, typical (mW)               71.05          71.07
DRC, LVS                                    clean          clean
scan chains                                 237, 846..847  240, 846..851
check_views worst (ps)                      -2.6           -2.6
=========================================== ============== ==============

The workload at each limit, early stop off: the cycles between status beats from the bench that sign-off built in
this run, run with ``+test=workload +max_iterations=N`` (each ended with BENCH PASS), and sign-off's power check on
the ECO's final netlist with that run as its workload (typical corner, ``eco/iterations/power/limitN.toml``, which only
sets ``[power] workload`` on top of the ECO's configuration, run from a copy under ``build/`` that differs only by
its comment):

===== =================== ========== ============ ================
limit status beats apart  power (mW) window (us)  energy per burst
===== =================== ========== ============ ================
0     1,360 cycles        62.39      45.5         709 nJ
1     2,724 cycles        68.13      85.3         1,453 nJ
2     4,088 cycles        69.87      125.1        2,185 nJ
3     5,452 cycles        71.07      164.9        2,930 nJ
===== =================== ========== ============ ================

The energy is the run's over its four bursts. The power falls less than the energy because the sample loading and
output of each burst do not shrink with the limit.

What failed on the way
----------------------

- Extraction inside the ECO session rewrote the wires without the router's minimum-area patches (93,671 on release
  1.0's block), so DRC would have failed. The script writes ``6_1_fill.odb`` before it extracts.
- The first detailed route read the clock trunks' tapered vias as spacing faults (537 on Metal1 at iteration 0) and
  routed 379 old nets across the die again, memory pin jogs among them. The trunks now drop their non-default rule
  while the changed nets are routed and get it back after, which leaves the TAPER keyword off their vias.
- Repair stopped with EST-0104 until the changed nets were estimated again after the SPEF was read.
- A new path read 0.10 ns of hold slack before routing and 0.044 ns after (``max_iterations[1]/D``). Every new endpoint
  under 0.2 ns now gets a delay cell before routing.
- The rerouted net ``max_seen_inverted[1]`` broke the antenna rule; the script's antenna round added a diode.

Not checked
-----------

- The whole clean ``make signoff`` of release 1.0 and the ECO from an empty build folder, and ``signoff run --release``
  on both configurations, were not run in this run. Release 1.1 waits for them.
- DRT-1231 did not occur, so the script's retry for it has not run.
- Two new registers are on a sibling leaf of their neighbour's clock net, because the neighbour's leaf was at the
  fanout limit; ``max_iterations[1]`` adds a branch of about 330 um to the burst clock gate's tree.
- The workload runs at limits 0 to 2 are outside the twelve bench runs, so sign-off's bench and gate-level checks do
  not repeat them; the power check simulated them on the final netlist.
