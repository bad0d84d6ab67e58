Run 06: cut rows at the memories, repair stage on the routed block
=================================================================

Netlist: synthesis ``2b36ade670fb`` (as run 05), flow as committed at be8d834 (rows cut at the memories, routed-block
repair stage ``flow/eco.tcl`` in its first form), ``make clean place cts grt route eco final`` with ``NUM_CORES=8`` in
a folder of its own, then ``signoff run signoff/askeaton.toml`` on its final database. This is not a whole
``make signoff`` run; it tested the two fixes of run 05.

What the repair stage did
-------------------------

On the router's database, with OpenRCX parasitics (``5_4_eco.log``):

============================ ============ ============
item                         before       after
============================ ============ ============
setup WNS, slow (ns)         -0.471       -0.438
setup TNS, slow (ns)         -0.549       -0.491
hold WNS (ns)                -0.125       -0.030
============================ ============ ============

It inserted 13 repair and 357 hold buffers and routed every net again in the same session (0 router violations).
Repair printed ``EST-0027`` (no estimated parasitics): each net that it changed had lost its extracted parasitics and
was timed with no wire, so its own figures after repair (setup +0.125 ns) were far from the routed result.

Sign-off of the final database
------------------------------

Verdict: SIGNOFF FAIL. Passed: lock, design, size, structure, bench, placement, antenna, grid, equiv, coverage,
parasitics, corners, macros, power, constrained, exceptions, sdc, gatesim, ir, rtl, mutants, goals. LVS and crossings
failed only on their stale pending rows (nothing fails under them): the cut rows cleared run 05's four LVS faults, and
the two reset ``[[crossing]]`` entries and ``related_clocks`` cleared the 85 crossings.

====== ============= ============= ===========================
mode   corner        setup WNS     hold WNS
====== ============= ============= ===========================
func   slow          -0.786 ns     +0.023 ns
func   typical       +1.135 ns     -0.003 ns
func   fast          +2.240 ns     -0.036 ns
shift  slow          +9.639 ns     -0.056 ns
shift  typical       +12.234 ns    -0.065 ns
shift  fast          +13.705 ns    -0.072 ns
====== ============= ============= ===========================

- Setup: 29 endpoints, -5.96 ns in all. The worst runs from ``smp_valid`` to the enable of
  ``u_smp_buffer/u_shift_gate`` and ends in ``fanout14607`` (``sg13g2_buf_1``) driving 323.5 fF at 2.04 ns of slew;
  the others are the decoder's slot clock-gate enables, ``u_smp_buffer/count``, decoder ``lane_posterior`` registers
  and a few detector registers (-0.42 to -0.001 ns).
- Hold: one or two endpoints a corner, from ``u_smp_buffer/s_wr_data[43]`` to ``S.u_ram/A_DIN[43]``, and in shift
  mode from ``scan_in[1]`` to the scan input of ``S.rd_data[2]``.
- Electrical: 71 slew misses at the slow corner (worst 3.631 ns against 2.507 at the decoder's slot clock-gate
  enables, driven by an ``sg13g2_nor4_2`` about 1 mm away), 62 capacitance misses (worst 466.7 fF against 300 on a
  decoder register output).
- Clocks: clock-pin slew 431.9 ps at the typical corner on 45 of 7,252 pins (limit 150). The worst pins hang on
  level-5 tree nets such as ``clknet_5_4_0_E0.clk_regs``, whose driver sits at y = 798 um and whose loads at y = 207 to
  310 um, across the memory rows. Port skew passed.
- Routing: 9,617 minimum-area faults on Metal2 to Metal4 and 9 Metal2 spacing faults; DRC: ``M2.d`` 49,885,
  ``M3.d`` 7,397, ``M4.d`` 2,467, ``M2.b`` 3. Run 05, which had no repair stage, had none of these. The routed
  database of run 06 holds no minimum-area patch at all (0 rectangles in the wires of 63,886 nets, against 101,960 in
  run 05's), so the detailed routing inside the repair session wrote none.
- The NWell and pSD faults of run 05 are gone.
- Record: no row in ``runs/signoff.csv`` yet.

Power 72.64 mW (typical workload).

What changed for run 07
-----------------------

- After the tree, clock wires and signal wires are split at 400 um (``repair_clock_nets``, ``repair_design
  -max_wire_length 400``), with 20% slew and capacitance margins; repair at global route keeps a setup margin of
  0.1 ns.
- The repair stage lays placement estimates under the extraction, so that a changed net is timed with its estimate,
  splits wires at 400 um, buffers at the driver pin each slew or capacitance miss that ``repair_design`` leaves, and
  repairs to margins of 0.2 ns (setup) and 0.1 ns (hold).
- The repaired block is routed globally in the repair session and then goes through the flow's own detailed-routing
  stage, which writes the minimum-area patches.
