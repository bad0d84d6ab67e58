Run 16: release 1.1
===================

Run 16 is the release run of release 1.1: release 1.0 rebuilt from a clean checkout, the iteration-limit ECO
(``CTRL.MAX_ITERATIONS``) built on its final database, and both signed off. It holds two whole clean ``make signoff``
runs, the release bars on both configurations, and the fix between them. The second clean run, of the release's
sources, passed both configurations and every own step.

Each checkout was a ``git worktree`` of the commit named, with an empty build folder, and with the locked limits
beside it, so that sign-off's lock check compared them. Every command ran at ``NUM_CORES=8`` with nothing resumed.

The runs
--------

============================================================== ======== =========== =========== ==========================
command                                                        commit   start (UTC) end (UTC)   result
============================================================== ======== =========== =========== ==========================
``make signoff NUM_CORES=8`` (first checkout)                  2c9929a  15:02       17:51       release 1.0: 10 of 10
                                                                                                steps pass; ECO: 9 of 10,
                                                                                                sign-off fails
                                                                                                ``rebuilt``
``make views NUM_CORES=8`` (same checkout)                     98b4b18  17:51       17:55       every view equal to the
                                                                                                committed one
``signoff run signoff/askeaton.toml --release``                98b4b18  17:56       18:09       SIGNOFF PASS, release
``signoff run signoff/askeaton_eco_iterations.toml --release`` 98b4b18  17:56       18:10       SIGNOFF PASS, release
``make signoff NUM_CORES=8`` (second checkout)                 98b4b18  17:19       19:57       both: SIGNOFF PASS, 10
                                                                                                of 10 steps pass
============================================================== ======== =========== =========== ==========================

The first ``make signoff`` took 169 minutes:

- synthesis of release 1.0 (checksum 3c3db003e72a, 48,608 cells), floorplan, placement, clock tree, global route,
  the first detailed route (21:56), the repair stage (1,723 nets changed; +0.278 ns setup before and after its
  repair, hold -0.003 ns at the fast corner on one endpoint before and +0.100 ns after), the second detailed route
  (21:14), final and GDS, 15:02 to 16:10. **The final DEF is run 14's byte for byte (MD5 cfb332ba...)**, and
  ``6_final.odb`` is byte for byte the one from which run 15 started;
- the ECO, 16:10 to 16:24: the patched copy, its synthesis (1_synth.odb byte for byte run 15's, 48,682 cells) and
  ``eco/iterations/eco.tcl``, which counted the same edit as run 15 (33 logic cells added with the antenna diode,
  1 removed, 471 fill cells out and 430 in, 0 moved, 0 resized). **The ECO's final DEF is run 15's byte for byte (MD5
  74129aa9...)**;
- ``flow/signoff.sh`` on release 1.0, 16:24 to 17:12, then ``eco/iterations/signoff.sh`` on the ECO, 17:12 to 17:51.

Verdicts of the first run
-------------------------

Release 1.0 (``flow/signoff.sh``, compared with ``runs/signoff.csv``, not written):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS askeaton: 32 passed; not applicable: frozen, levels

The ten own steps passed: the final database, sign-off, the views, check_views (worst -2.6 ps), four-state,
half-words, floorplan, scan shift (chains 237 and 6 x 847 + 846), clocks and idle power.

The ECO (``eco/iterations/signoff.sh``):

.. code-block:: text

   FAIL  rebuilt      3 of 4 items passed, 0 s
           fail views/eco_iterations/askeaton_typ.lib: 20 entries differ from build/views_eco_iterations/askeaton_typ.lib:
           askeaton/cfg_rst_n/timing/related_pin (cfg_clk against core_clk), ...
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  frozen       6 of 6 items passed, 172 s
   PASS  drc          3 of 3 items passed, 1584 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL askeaton_eco_iterations (not signed off): 32 passed; failed: rebuilt; not applicable: levels

Every other check passed, and so did the nine other own steps. **The one failure was the order of the timing
groups in the ECO's typical Liberty view.** The rebuilt view had ``core_clk``'s groups ahead of ``cfg_clk``'s on
the 4 pins timed against both clocks (8 groups), where the committed view of run 15 had them the other way round.
The values were the same.

- The database and the SPEF were the same as run 15's: the ODB byte for byte, and the SPEF except for its date line.
- The same timing view was written five more times from this database, outside ``make``, in both checkouts. It
  gave ``cfg_clk`` first each time.
- ``make views`` in this checkout gave ``core_clk`` first, here and again later (below).
- The writer's order therefore varies between runs, not with the database.

Commit 98b4b18 passes each Liberty file that ``make views`` writes through ``scripts/liberty_order.py``. The script
puts ``core_clk``'s groups ahead of ``cfg_clk``'s and changes nothing else. It commits the ECO's typical view in that
order, which is byte for byte this run's view. Release 1.0's Liberty files were already in that order and did not
change.

The release bars
----------------

The first checkout then moved to 98b4b18, with its build folder kept. ``make views`` wrote both sets of views, and
all eight files equalled the committed ones. The script moved no group (this time the writer had put ``core_clk``
first).

Both release runs then ran side by side, each in an output folder of its own:

.. code-block:: text

   signoff 1.6d: askeaton (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  drc          3 of 3 items passed, 718 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS askeaton: 32 passed; not applicable: frozen, levels

   signoff 1.6d: askeaton_eco_iterations (block, ihp-sg13g2)
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  frozen       6 of 6 items passed, 244 s
   PASS  drc          3 of 3 items passed, 736 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS askeaton_eco_iterations: 33 passed; not applicable: levels

Both reports mark the run as a release run, with nothing open and nothing left unrun (``release`` true,
``not_run`` empty). Every check of each configuration passed. Frozen is not applicable to release 1.0, which has no
start database, and levels to both, since the block is one flat level.

The second clean run
--------------------

A second whole clean ``make signoff`` of 98b4b18 ran in a checkout of its own, started right after the fix and
alongside the release runs (17:19 to 19:57, 158 minutes):

- release 1.0 to GDS, 17:19 to 18:21. The first detailed route took 18:15 and the second 23:13. **The final DEF
  is again run 14's byte for byte (cfb332ba...)**;
- the ECO, 18:21 to 18:34, with the same counts. **Its final DEF is again run 15's byte for byte (74129aa9...)**;
- ``make views`` moved no timing group in either set of views.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1494 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS askeaton: 32 passed; not applicable: frozen, levels

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  frozen       6 of 6 items passed, 144 s
   PASS  drc          3 of 3 items passed, 1520 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS askeaton_eco_iterations: 33 passed; not applicable: levels

``flow/signoff.sh`` passed 10 of 10 steps on release 1.0, and ``eco/iterations/signoff.sh`` passed 10 of 10 on the
ECO. The ECO's steps:

- the final database;
- sign-off;
- the views and check_views (worst -2.6 ps);
- four-state and half-words;
- floorplan, with scan chains of 240, 5 x 847, 851 and 846;
- scan shift, 915 cycles with 0 errors;
- clocks, with the largest clock-pin slew 171.1 ps at the slow corner;
- idle power, ratio 0.0358. Some of its lines:

.. code-block:: text

   timing: worst difference -2.6 ps (dec_data[11] (fall) late clock-to-output at fast), tolerance 10 ps
   chain 0 length 240: 676 bits compared, 0 mismatches, 0 unknown
   chain 6 length 851: 65 bits compared, 0 mismatches, 0 unknown
   915 cycles shifted, 0 errors
   clock pins: largest slew 171.1 ps at P1.rd_pending$_DFF_P_/CLK (reported only)
   ratio      0.0358 idle to workload (limit 0.15)

Figures
-------

Every figure of both configurations equals run 14's (release 1.0) and run 15's (the ECO), since both final databases
are theirs byte for byte, and sign-off's record check compared each configuration's 18 recorded figures with
``runs/signoff.csv`` and passed.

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
burst cycles at the reset value             5,452          5,452
cells added, removed, moved, resized        —              32, 1, 0, 0
nets rerouted                               —              518
coverage, lines and branches                99.6%, 98.9%   99.6%, 98.9%
mutants, all and control (first draw)       96.7%, 80.0%   96.7%, 80.0%
DRC, LVS                                    clean          clean
scan chains                                 237, 846..847  240, 846..851
check_views worst (ps)                      -2.6           -2.6
=========================================== ============== ==============

The second mutant draw on the patched RTL
-----------------------------------------

``signoff run signoff/askeaton_eco_iterations.toml --only mutants --seed 2``, in the project's checkout at 2c9929a
(the bench of this release), started at 15:03:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 131 s
           note: survivor 1 (all): .../rtl/loop_ctrl.sv:389: u_core_reset_hold.held_rst_n stuck at 1 in '~held_rst_n', in the logic of u_loop_ctrl.u_status_gate.enable
           note: survivor 93 (control): .../rtl/det_ctrl.sv:84: bit 0 of a constant inverted in 'value >= low', in the logic of u_det_top.u_ctrl.backward_enable

All mutants: 96.7% (29 of 30). Control mutants: 95.0% (19 of 20).

- The two survivors are those of release 1.0's second draw, under the same numbers. The Askeaton-IDD verification
  document gives their reasons, in its section Surviving mutants.
- No mutant of this draw falls in the logic that the ECO adds.

What failed on the way
----------------------

- The first run's ECO sign-off failed ``rebuilt`` on the order of timing groups in a Liberty view (above).
- No other check failed in either clean run or in the release runs.

Not checked
-----------

- DRT-1231 did not occur in either ECO run, so the script's retry for it has still not run.
- Release 1.1 keeps the open items of release 1.0 and of run 15:
  - no density check or fill;
  - the memories are black boxes to DRC and LVS;
  - glitch power is left out;
  - the five mutants of the first draw survive;
  - 430 clock nets lose the TAPER keyword on their vias;
  - the free window after a configuration reset is untested;
  - both fields latched one cycle late together are not caught;
  - the workload at limits 0 to 2 is outside the twelve bench runs.
