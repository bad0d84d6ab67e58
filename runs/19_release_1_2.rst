Runs 22 to 24: the routed-block clock balance and the release run of release 1.2
==================================================================================

Run 21 met release 1.2's three sign-off goals, but its ``core_clk`` registers spread over 0.831 ns at the slow corner
on the final database, against the project's limit of 0.60 ns (``18_release_1_2_builds.rst``). Its tree stage had
read 0.507 ns. These runs find where routing moved the registers, balance the tree again in the repair stage of the
routed block with its extracted parasitics, and make the release run. Every run used ``NUM_CORES=8``.

Where the spread came from
--------------------------

Each ``core_clk`` register's latency at slow was read on run 21's tree-stage database (placement estimates) and on its
final database (extracted parasitics), with the path of tree cells above it. The median fell from 2.535 to 2.379 ns,
but not evenly:

- The earliest registers, 2.199 to 2.24 ns, sit in gated branches behind ``clkbuf_gate8_gates_*``, whose stages
  with 500 um wires read 0.07 to 0.11 ns faster after routing than estimated (for example ``clkrep_1085_0_1``,
  0.255 ns estimated, 0.155 ns extracted). These registers came 0.15 to 0.23 ns earlier.
- The latest, 2.79 to 3.03 ns, sit in the ungated registers subtree of the root gate, behind the delay cells that
  the tree stage put there (``clkdly_146``, a ``dlygate4sd1``, then ``clkdly_147`` to ``clkdly_149`` and
  ``clkdly_153``). The root net of that subtree read 0.21 pF estimated and 0.38 pF extracted, and ``clkdly_146``'s
  stage rose from 0.250 to 0.380 ns. These registers came up to 0.16 ns later.

The repair stage's first extraction (``5_4_eco_before.spef``) read every register's latency within 0.047 ns of the
final database, so that extraction is a sound base for a second balance: the second detailed routing keeps the
clock wires' courses.

Run 22
------

``flow/clock_power/eco_balance.tcl``, sourced by ``flow/eco.tcl`` where ``ECO_CLOCK_WINDOW_NS`` is above 0 (only the
``clock_power`` variant sets it, to 0.40 ns), on run 21's databases up to the first detailed route, with one round
(``make eco final`` with ``ECO_CLOCK_ROUNDS=1`` in a worktree, run 21's first-pass databases copied in)::

    [INFO FLW-0953] eco clock balance: round 1, core_clk 2.205 to 3.018 ns, mean 2.426 ns, window 0.400 ns
    [INFO FLW-0954] eco clock balance: clkdly_146 (sg13g2_dlygate4sd1_1) taken out, 542 registers 0.281 ns earlier
    [INFO FLW-0954] eco clock balance: clkdly_153 (sg13g2_buf_2) taken out, 64 registers 0.186 ns earlier
    [INFO FLW-0956] eco clock balance: 2 delay cells taken out, 0 points delayed; forecast 2.205 to 2.660 ns,  mean 2.398 ns
    [INFO FLW-0958] eco clock balance: extraction read again with the tree's edits, 2.206 to 2.733 ns,  mean 2.408 ns

The first attempt re-estimated the changed nets from placement instead of editing the extraction, and read every
register 0.2 to 0.28 ns early, because the changed nets are the root gate's own output net and a trunk net; the
repairs then stopped with EST-0104 until the parasitics were set again. The committed stage edits the extraction as
it edits the tree: the driver's net reaches the removed cell's load where the cell stood.

The final database (DEF MD5 97c6b834...) read, with ``make clocks``: ``core_clk`` at slow 2.208 / 2.398 / 2.703 ns
(least, mean, most), spread 0.495 ns; the flow's final timing setup +0.357 ns, hold +0.080 ns. The same run made
again with the stage's committed form (the rounds as a loop, one round) gave the same DEF byte for byte.

Run 23
------

As run 22 with two rounds, the committed setting (``make eco final`` in a worktree of 4affc36's flow files)::

    [INFO FLW-0953] eco clock balance: round 2, core_clk 2.206 to 2.733 ns, mean 2.408 ns, window 0.400 ns
    [INFO FLW-0954] eco clock balance: clkdly_148 (sg13g2_buf_2) taken out, 222 registers 0.119 ns earlier
    [INFO FLW-0956] eco clock balance: 1 delay cells taken out, 0 points delayed; forecast 2.206 to 2.660 ns,  mean 2.404 ns
    [INFO FLW-0958] eco clock balance: extraction read again with the tree's edits, 2.206 to 2.660 ns,  mean 2.405 ns

No point was delayed in either round: after the removals the earliest registers lay less than the smallest delay
cell's step (``buf_2``, 0.117 ns) under the window, so the insertion branch of the stage has not run on this design.

============================= ============= ================= ================== ==========
figure                        run 21        run 22 (1 round)  run 23 (2 rounds)  limit
============================= ============= ================= ================== ==========
core_clk least, slow          2.199 ns      2.208 ns          2.193 ns
core_clk mean, slow           2.419 ns      2.398 ns          2.393 ns           2.5 ns
core_clk most, slow           3.030 ns      2.703 ns          2.649 ns
core_clk spread, slow         0.831 ns      0.495 ns          0.456 ns           0.60 ns
largest clock-pin slew, slow  110.08 ps     not read          110.42 ps          171.1 ps
flow setup, slow              +0.336 ns     +0.357 ns         +0.356 ns
flow hold, fast               +0.085 ns     +0.080 ns         +0.078 ns
``make tree-power``           8.90 mW       not run           8.895 mW
hold cells                    720           not counted       688
============================= ============= ================= ================== ==========

The forecast of the step model (2.660 ns) was 0.07 ns short of the extraction read again after round 1 (2.733 ns),
and the final database then read 0.03 ns under the last reading. ``make clocks`` passed on run 23 (memory leads 0.109
to 0.338 ns at slow, port registers within 0.166 ns of their mean, largest clock-pin slew 110.42 ps). Release 1.2's
Liberty views in ``views/clock_power`` were written from run 23's final database; its LEF was unchanged.

Run 24: the release run
-----------------------

A whole clean ``make signoff`` of 329da93 in a checkout of its own with an empty build folder, started at 03:40 (the
first run of ``scripts/signoff_all.sh``, which builds release 1.2 beside releases 1.0 and 1.1 and signs it off beside
them):

- release 1.0 to GDS, 03:40 to 04:41; **its final DEF is run 14's byte for byte (MD5 cfb332ba...)**;
- the ECO of release 1.1 on it, to 04:54; **its final DEF is run 15's byte for byte (MD5 74129aa9...)**;
- release 1.2 beside them, 03:46 (after release 1.0's synthesis) to 04:27: tree 03:54, first global route 04:00,
  first detailed route 04:13, repair stage 04:16, second detailed route (6:55) and final. The repair stage's clock
  balance wrote run 23's lines word for word, and **the final DEF is run 23's byte for byte (MD5 d5e79f78...)**. Its
  tree-stage database equals run 21's byte for byte, and its first global route equals run 21's in DEF.
- sign-off of release 1.0 (04:55 to 05:45) and release 1.1 (05:45 to 06:26) one after the other, and of release 1.2
  beside them (04:55 to 05:46). The whole run ended at 06:26 with status 0, in 166 minutes.

Releases 1.0 and 1.1 gave ``SIGNOFF PASS askeaton: 32 passed; not applicable: frozen, levels`` and ``SIGNOFF PASS
askeaton_eco_iterations: 33 passed; not applicable: levels``, with their record checks passing (18 of 18 each), and
every own step passed, 10 of 10 on each. Their figures are those of runs 14 and 15 (setup +0.212 ns, hold +0.076 and
+0.077 ns, clock power 23.16 mW).

The sign-off of release 1.2::

    signoff 1.6d: askeaton_clock_power (block, ihp-sg13g2)
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 251 s
    PASS  power        4 of 4 items passed, 318 s
    PASS  lvs          11 of 11 items passed, 545 s
    PASS  drc          3 of 3 items passed, 1789 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS askeaton_clock_power: 32 passed; not applicable: levels, record

(29 other checks passed and are left out here.) This first whole run of the configuration wrote its 16 figures to
``runs/signoff.csv`` (``--record``), which later runs are compared with. The committed views equalled the rebuilt
ones entry for entry, and the frozen ports, pins, pin order and outline equal release 1.1's final database. The own
steps of ``flow/clock_power/signoff.sh`` passed 12 of 12: database, views, lef_pins (161 pins), signoff, check_views
(worst -3.7 ps against 10 ps), fourstate, half_words, floorplan (chains 240, 847 to 848), scan_shift, clocks,
tree_power and idle_power (ratio 0.0202).

================================ ============== ================ ==============================================
figure                           goal or limit  release 1.1      release 1.2 (run 24)
================================ ============== ================ ==============================================
clock power, workload (typical)  16.0 mW        23.16 mW         8.73 mW (sign-off)
power, workload (typical)        64.0 mW        71.07 mW         56.06 mW (sign-off)
setup, func, slow                +0.10 ns       +0.212 ns        +0.331 ns (sign-off)
hold, all modes and corners      0 ns           +0.077 ns        +0.078 ns (sign-off, func and shift, fast)
core_clk mean latency, slow      2.5 ns         3.511 ns         2.393 ns (``make clocks``)
core_clk spread, slow            0.60 ns        0.924 ns         0.456 ns (``make clocks``; sign-off's skew
                                                                 0.456 ns)
largest clock-pin slew, slow     171.1 ps       171.13 ps        110.42 ps (``make clocks``)
clock-pin slew, typical          150 ps         92.7 ps          69.9 ps (sign-off)
port registers from their mean   0.50 ns        0.166 ns         0.166 ns (sign-off, core_clk, slow)
static IR drop                   3%             0.094%           0.085% (VSS)
idle to workload, standard cells 15%            3.6%             2.0%
================================ ============== ================ ==============================================

Before and after, by part of the clock network
----------------------------------------------

``make tree-power`` on release 1.1's final database (run 17) and on release 1.2's (run 24), with the workload's
clock-gate activity. The hold cells are data-path cells, listed for the hold repair that the tree sets.

================================= ======= ======== ======= ======= ======== =======
part                              1.1     1.1      1.1     1.2     1.2      1.2
                                  count   pF       mW      count   pF       mW
================================= ======= ======== ======= ======= ======== =======
register and memory clock pins    6,187   18.44    0.92    6,187   18.44    0.92
leaf nets                         1,268   31.19    1.25    850     25.61    0.88
leaf buffers                      1,260   21.82    6.91    835     5.69     1.59
trunk nets                        1,235   21.94    1.89    720     20.37    1.82
trunk buffers                     933     15.99    7.30    304     4.66     2.14
balancing chains (delay cells)    154     2.67     3.57    292     0.75     0.94
``cfg_clk`` chain                 26      0.45     0.30    9       0.02     0.02
dummy loads                       192     1.20     0.60    3       0.003    0.00
root gate                         1       0.005    0.01    1       0.005    0.01
local gates                       127     0.64     0.60    127     0.64     0.59
sum of the parts                                   23.35                    8.90
sign-off's ``clock_power_mw``                      23.16                    8.73
hold cells                        1,443            1.42    688              0.69
================================= ======= ======== ======= ======= ======== =======

Release 1.2's three "dummy loads" are antenna diodes (``sg13g2_antennanp``) that the routing stages put on held clock
nets; they have no output, which is how ``make tree-power`` sorts its parts. Release 1.1's were the tree builder's
dummy buffers.

The release bars
----------------

``signoff run signoff/askeaton_clock_power.toml --release`` ran in the same checkout at e4b9a0b, which commits the
records above, on run 24's databases and views, in an output folder of its own (06:36 to 06:46)::

    signoff 1.6d: askeaton_clock_power (block, ihp-sg13g2)
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 199 s
    PASS  drc          3 of 3 items passed, 514 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS askeaton_clock_power: 33 passed; not applicable: levels

(26 other checks passed and are left out here.) The report marks the run as a release run, with nothing open and
nothing left unrun (``release`` true, ``not_run`` empty). The record check compared all 18 figures with the ones run
24 wrote. Levels is not applicable, since the block is one flat level.

A trial of ``.ci/run`` on a clean clone of e4b9a0b, with an empty ``HOME`` and ``NUM_CORES=4``, passed 15 of 15
steps in 12 minutes, among them release 1.2's placement with ``signoff run --early`` and its LEF pins against
release 1.1's.
