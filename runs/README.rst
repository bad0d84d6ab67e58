Runs of the physical flow
=========================

Each run that decided something has a record in this folder. Setup figures are at the slow corner, hold figures at
the fast corner, both with the flow's own parasitics for the stage (placement estimate before routing, global-route
estimate at global route, extraction after detailed routing). The netlist is named by the first 12 digits of the
``1_synth`` checksum that the flow prints.

=== ============== ================= ========= ========== ========= ========== ======= ========== ===========
run netlist        stage reached     WNS (ns)  TNS (ns)   hold (ns) overflow   DRC     area       time
=== ============== ================= ========= ========== ========= ========== ======= ========== ===========
01  4415767a5f3b   placement         -1.01     -240       -0.63 (1) n/a        n/a     0.547      351 s (2)
02  4415767a5f3b   clock tree (3)    -1.29     -427       n/a       n/a        n/a     n/a        14 min
03  13bf57dc69d2   placement         0.03      0          -0.63 (1) n/a        n/a     0.546      2:45
03  13bf57dc69d2   clock tree        -0.355    -6.0       0.048     n/a        n/a     0.595      8:05
03  13bf57dc69d2   global route (4)  -0.377    -12.6      -0.385    0          n/a     n/a        16:34
03  13bf57dc69d2   global route (5)  n/a       n/a        n/a       0          n/a     n/a        4:36
03  13bf57dc69d2   global route (6)  n/a       n/a        n/a       71         n/a     n/a        4:30
04  2b36ade670fb   global route (7)  n/a       n/a        n/a       67         n/a     n/a        6:07
05  2b36ade670fb   global route      -0.38     -0.97      0 misses  0          n/a     n/a        8:59
05  2b36ade670fb   final (8)         -4.024    n/a        -0.107    0          1,477   0.594      17:25 (9)
06  2b36ade670fb   final (8)         -0.786    -5.96      -0.072    0          59,752  0.597      25:21 (10)
07  2b36ade670fb   final (8)         -0.677    -3.34      -0.160    0          0       0.609      32:20 (11)
08  2b36ade670fb   final (8, 12)     -0.160    -0.68      -0.179    0          0       0.609      30:32 (13)
10  1e6b052c639c   placement (14)    0.201     0          n/a       n/a        n/a     0.543      n/a
10  1e6b052c639c   global route (14) 0.00      0          0.050     0          n/a     n/a        n/a
11  1e6b052c639c   final (8)         -0.561    -67.15     0.0007    0          0       0.597      24:02 (15)
12  1e6b052c639c   final (16)        -0.549    -62.74     0.036     0          n/a     n/a        n/a
13  3c3db003e72a   global route (17) 0.070     0          0.050     0          n/a     n/a        10:39
13  3c3db003e72a   final (8)         0.212     0          0.076     0          0       0.606      24:00 (18)
14  3c3db003e72a   final (8)         0.212     0          0.076     0          0       0.606      19:30 (19)
15  eco            final (8, 20)     0.212     0          0.077     0          0       0.606      14 min (21)
16  3c3db003e72a   final (8)         0.212     0          0.076     0          0       0.606      21:14 (22)
16  eco            final (8, 20)     0.212     0          0.077     0          0       0.606      14 min (23)
17  5e2be46f2fd3   clock tree (24)   n/a       n/a        n/a       n/a        n/a     n/a        n/a
18  5e2be46f2fd3   repair stage (25) -0.415    n/a        -0.040    0          n/a     n/a        n/a
19  5e2be46f2fd3   final (8)         0.082     0          0.049     0          0       0.576      45 min (26)
20  5e2be46f2fd3   final (8, 27)     0.181     0          0.051     0          0       0.576      17 min
21  5e2be46f2fd3   final (28)        0.336     0          0.085     0          n/a     n/a        n/a (29)
22  5e2be46f2fd3   final (28, 30)    0.357     0          0.080     0          n/a     n/a        19 min
23  5e2be46f2fd3   final (28, 31)    0.356     0          0.078     0          n/a     n/a        20 min
24  3c3db003e72a   final (8)         0.212     0          0.076     0          0       0.606      61 min (32)
24  eco            final (8, 20)     0.212     0          0.077     0          0       0.606      13 min (33)
24  5e2be46f2fd3   final (8)         0.331     0          0.078     0          0       0.574      47 min (34)
25  5e2be46f2fd3   clock tree (35)   -0.678    -0.86      n/a       n/a        n/a     n/a        n/a
26  78b3360f546c   final (8, 36)     0.156     0          0.010     0          0       0.591      n/a (37)
27  78b3360f546c   clock tree (38)   n/a       n/a        n/a       n/a        n/a     n/a        n/a
28  b7ae00cdd3a8   final (8, 39)     0.295     0          0.068     0          0       0.582      48 min
29  3c3db003e72a   final (8)         0.212     0          0.076     0          0       0.606      205 min (40)
29  eco            final (8, 20)     0.212     0          0.077     0          0       0.606      n/a (41)
29  5e2be46f2fd3   final (8)         0.331     0          0.078     0          0       0.574      n/a (41)
29  b7ae00cdd3a8   final (8)         0.295     0          0.068     0          0       0.582      n/a (41)
31  3c3db003e72a   final (8)         0.212     0          0.076     0          0       0.606      69 min (42)
31  762e70f93521   global route      0.00      0          n/a       0          n/a     n/a        n/a
31  762e70f93521   final (28, 43)    0.307     0          0.044     0          n/a     n/a        60 min
32  762e70f93521   final (8, 44)     0.233     0          0.056     0          0       0.584      n/a (45)
33  3c3db003e72a   final (8)         0.212     0          0.076     0          0       0.606      142 min (46)
33  762e70f93521   final (8)         0.233     0          0.056     0          0       0.584      n/a (47)
34  3c3db003e72a   final (8)         0.212     0          0.076     0          0       0.606      173 min (48)
34  762e70f93521   final (8)         0.233     0          0.056     0          0       0.584      n/a (49)
=== ============== ================= ========= ========== ========= ========== ======= ========== ===========

(1) Ideal clocks, before the hold repair of the clock tree step.
(2) Detailed placement with the new setup repair.
(3) Stopped during setup repair when the new detector and decoder RTL arrived.
(4) After the stock repair at global route, with global-route parasitics; the run then stopped in the stock
    antenna step (DPL-0033), so no database was written.
(5) No repair at global route; antenna hook passed. Its timing was not read.
(6) Clock nets on Metal4 and Metal5; failed with congestion, and the setting was taken out again.
(7) Committed RTL and flow at d0626fa, run with ``NUM_CORES=6`` in a folder of its own; failed with congestion.
(8) Signoff's figures on the final database: setup at the slow corner, the worst hold of all corners, DRC from the
    kit's deck.
(9) Detailed routing alone, 8 threads.
(10) Detailed routing of the first pass alone, 8 threads; the repair stage then routed every net again. Its DRC
     count is minimum-area faults that the repair stage's routing left (``06_routed_repair.rst``).
(11) First detailed routing, 8 threads; the second, after the repair stage, took 29:38.
(12) Run 07's stages up to the first detailed route, then the repair stage with an incremental global route.
     Run 09 repeated it at d599937 and gave a final database with the same checksum (``08_incremental_repair.rst``).
(13) Second detailed routing, 8 threads.
(14) 8-lane netlist, new row order, trial with ``NUM_CORES=4`` (``10_eight_lanes.rst``); the setup figure at
     global route is after the stock repair, the hold figure at the fast corner before the tree's hold repair was
     judged. Its times were not recorded.
(15) Second detailed routing, 8 threads; the first took 23:22, and the whole run 119 minutes.
(16) Run 11's routed database through the repair stage, detailed route and final once more
     (``11_eight_lane_signoff.rst``).
(17) After the stock repair, with global-route parasitics at sign-off's corner capacitance (``13_closure.rst``).
(18) Second detailed routing, 8 threads; the first took 26:31, and the whole run 126 minutes.
(19) Release run of f073f81 (``14_release.rst``). Second detailed routing, 8 threads; the first took 20:49, and the
     whole run 110 minutes. Its final DEF equals run 13's byte for byte.
(20) The iteration-limit ECO of release 1.1 on run 14's final database (``15_eco_iterations.rst``); its own synthesis
     of the patched RTL is 48,682 cells.
(21) The whole edit script, 8 threads, with the detailed routing of the changed nets.
(22) Release run of release 1.1 (``16_release_1_1.rst``): the first whole clean ``make signoff``, at 2c9929a. Second
     detailed routing, 8 threads; the first took 21:56, and the flow to GDS 68 minutes. Its final DEF equals run
     14's byte for byte. The second clean run, at 98b4b18, took 18:15 and 23:13 for its detailed routes and 62
     minutes to GDS, and gave the same final DEF.
(23) The ECO in the same run, from its own clean build; its final DEF equals run 15's byte for byte.
(24) Release 1.2's clock plans at the tree stage on its placed database, judged by latency and by the clock
     network's power on the workload (``17_clock_power_plans.rst``). Release 1.2's synthesis is the ECO's.
(25) Release 1.2's first build; the repair stage of the routed block stopped with GRT-0703. The figures are the
     first detailed route's, with extracted parasitics (``18_release_1_2_builds.rst``).
(26) Release 1.2 to GDS, 8 threads; sign-off failed on its setup goal (+0.10 ns), and the project's clock check on
     the spread that the later repairs put into the tree.
(27) Run 19's first detailed route, then the repair stage with a setup margin of 0.35 ns, the second route and
     final.
(28) The flow's final timing (``final_timing.tcl``) with its extracted parasitics at sign-off's corner capacitance,
     which read release 1.0 within 1 ps of sign-off; sign-off read the same +0.336 ns and +0.085 ns without DRC.
(29) Restarted three times from a stage (``18_release_1_2_builds.rst``), so no whole time is given.
(30) Run 21's databases up to the first detailed route, then the repair stage with the routed-block clock balance
     in one round, the second route and final (``19_release_1_2.rst``); made twice, with the same final DEF.
(31) As run 22 with two rounds, the committed setting; release 1.2's views were written from it.
(32) Release run of release 1.2 (``19_release_1_2.rst``): the whole clean ``make signoff`` of 329da93, 8 threads
     for each build, with release 1.2 built beside releases 1.0 and 1.1. Release 1.0's final DEF equals run 14's
     byte for byte.
(33) The ECO in the same run; its final DEF equals run 15's byte for byte.
(34) Release 1.2 in the same run, from release 1.0's synthesis to GDS, beside the other builds; the second detailed
     route took 6:55. Its final DEF equals run 23's byte for byte.
(35) The census of the 150 MHz grade: release 1.2's flow and synthesis at 6.666 ns, timed at the tree stage before
     its repairs with placement estimates (``20_grade_census.rst``).
(36) The grade's first build, with the ACS change; sign-off (not a whole run) failed a memory address's slew and the
     clock power goal by 0.019 mW, and the project's clock check on the mean latency (``21_grade_builds.rst``).
(37) Restarted twice in the repair stage of the routed block after two fixes, so no whole time is given.
(38) Five tree-stage trials of clock settings on run 26's placement with the memory read nets unbuffered.
(39) The grade's second build, both RTL changes and the committed flow, 8 threads from synthesis to GDS; sign-off's
     whole run passed and wrote the configuration's record (``21_grade_builds.rst``).
(40) Release run of release 1.3 (``21_grade_builds.rst``): the whole clean ``make signoff`` of c1acd71, 8 threads for
     each build, with releases 1.2 and 1.3 built beside releases 1.0 and 1.1; the builds took 92 minutes together.
     Release 1.0's final DEF equals run 14's byte for byte.
(41) In the same run; the final DEFs equal runs 15, 24 and 28 byte for byte.
(42) Release 1.0 built again beside release 1.4 for its plan and frozen start (``22_reset_repair.rst``); its final
     DEF equals run 14's byte for byte.
(43) Release 1.4's first whole build, 8 threads from synthesis to GDS; ``make clocks`` failed on the spread of
     0.657 ns.
(44) Run 31's first detailed route through the repair stage again with the balance's last step, the second
     detailed route, the slew stage and final (``22_reset_repair.rst``); sign-off's whole run passed and wrote the
     configuration's record.
(45) Restarted from run 31's first detailed route, and the slew stage from the second after its first two tries
     stopped, so no whole time is given.
(46) A whole clean ``make signoff`` of 036fa9b without the locked copies (``22_reset_repair.rst``), 8 threads for
     each build; its ``tree_power`` step failed. Release 1.0's final DEF equals run 14's byte for byte.
(47) In the same run; its final DEF equals run 32's byte for byte.
(48) Sign-off run of release 1.4 (``22_reset_repair.rst``): the whole clean ``make signoff`` of 92c1dfa beside the
     locked copies, 8 threads for each build. Release 1.0's final DEF equals run 14's byte for byte.
(49) In the same run; its final DEF equals run 32's byte for byte, and sign-off and all 13 own steps passed.

Area is the utilization of the core with every cell and the memories, fill excluded.

============================= ====================================================================================
record                        content
============================= ====================================================================================
``01_placement_repair.rst``   setup repair moved into the placement stage
``02_clock_balance.rst``      cfg_clk balanced to core_clk, memory clocks moved ahead of their capture registers
``03_new_rtl.rst``            new RTL from synthesis to global route, the tree's detours between the bands
``04_committed_rtl.rst``      the committed RTL from synthesis to global route, which overflows on Metal4
``05_routing_channels.rst``   routing channels beside the memory rows, the first routed block and whole sign-off run
``06_routed_repair.rst``      rows cut at the memories, the first routed-block repair, and what it left
``07_whole_signoff.rst``      the first whole clean ``make signoff`` of the repaired flow
``08_incremental_repair.rst``  the repair stage again on run 07's routed block, with an incremental global route
``10_eight_lanes.rst``        the 8-lane netlist on two row orders, and the flow fixes on run 07's databases
``11_eight_lane_signoff.rst`` the first whole clean ``make signoff`` of the 8-lane netlist, and a second repair pass
``13_closure.rst``            the flow's timer against sign-off's, the fetch register, the routed-block repair, and
                              the whole clean ``make signoff`` that passed
``14_release.rst``            the release run of release 1.0
``15_eco_iterations.rst``     the iteration-limit ECO of release 1.1 on release 1.0's database, and its sign-off
``16_release_1_1.rst``        the release run of release 1.1: two whole clean ``make signoff`` runs of both
                              configurations, the Liberty order fix between them, and the release bars on both
``17_clock_power_plans.rst``  the clock power of release 1.1 by part, and release 1.2's clock plans at the tree stage
``18_release_1_2_builds.rst`` release 1.2 through the whole flow: the builds of runs 18 to 21 and their sign-off
``19_release_1_2.rst``        where routing spread release 1.2's tree, the routed-block clock balance (runs 22 and
                              23), and the release run of release 1.2 (run 24)
``signoff.csv``               figures of run 13 (``askeaton``), run 15 (``askeaton_eco_iterations``), run 24
                              (``askeaton_clock_power``) and run 32 (``askeaton_150mhz``, release 1.4), written by ``signoff run
                              --record`` (``flow/signoff.sh``, ``eco/iterations/signoff.sh``,
                              ``scripts/variant_signoff.sh``), the record that later runs of each configuration are
                              compared with
``askeaton_units.png``        the final database of run 13, placed cells coloured by unit and the memories outlined
                              (``scripts/unit_picture.py``)
``eco_iterations_cells.png``  the ECO's final database of run 15 in the same colours, with its 33 new logic cells
                              marked (``scripts/unit_picture.py`` with release 1.0's database as the start)
``askeaton_clock_power.png``  release 1.2's final database of run 24 in the same colours (``scripts/unit_picture.py``)
``20_grade_census.rst``       the timing census of the 150 MHz grade by path class (run 25)
``21_grade_builds.rst``       the grade's builds (runs 26 and 28), the clock trials of run 27, the before and
                              after table by path class, and the release run of release 1.3 (run 29)
``askeaton_150mhz.png``       release 1.3's final database of run 28 in the same colours (``scripts/unit_picture.py``)
``askeaton_150mhz_tree.png``  release 1.3's clock tree on the final database of run 28: nets by level from the ports,
                              buffers and delay cells, clock gates and the memories (``scripts/clock_tree_picture.py``)
``22_reset_repair.rst``       the reset and flush repair on the RTL (run 30), release 1.4's builds (runs 31 and 32),
                              the whole clean ``make signoff`` without the locked copies (run 33), and the sign-off
                              run (run 34)
``askeaton_1_4.png``          release 1.4's final database of run 32 in the same colours (``scripts/unit_picture.py``)
============================= ====================================================================================

