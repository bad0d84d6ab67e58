Run 08: routed-block repair with an incremental global route
============================================================

Netlist and stages up to the first detailed route: those of run 07 (synthesis ``2b36ade670fb``), copied into a folder
of their own. Those stages did not change between run 07's flow (871db12) and this run's (3864f8e), which changes only
``flow/eco.tcl``, and they run on a fixed thread count, so they are the stages that a clean ``make signoff`` at
3864f8e gives. Then ``make eco final NUM_CORES=8`` and ``signoff run`` on the final database, through a copy of
``signoff/askeaton.toml`` whose ``[files]`` name that folder. This is not a whole ``make signoff`` run.

The repair stage now keeps the routed block's global routes and routes only the changed nets again
(``global_route -start_incremental`` on the guides in the database), and locks unchanged cells around legalization.
It changed 2,293 nets (run 07: 6,475). New cells still moved up to 172.1 um in legalization. Second detailed route: 0
violations, 1,832 s. Final report (OpenRCX, slow): setup +0.13 ns, no setup or hold miss.

Sign-off
--------

Verdict: SIGNOFF FAIL. Passed as in run 07, with routing clean; crossings, LVS and DRC failed only on their stale
pending rows (nothing fails under them; DRC notes that density was not checked). Record failed: setup slack moved from
the -0.677 ns of run 07's record to -0.160 ns, more than the 0.146 ns that the record allows either way, so the record
is to be written again by the next whole run. Power 74.91 mW, static IR drop 0.13% (1.56 mV), wire length 3.49 m.

====== ============= ============= ======================== ============= ========================
mode   corner        setup WNS     setup misses, TNS        hold WNS      hold misses, TNS
====== ============= ============= ======================== ============= ========================
func   slow          -0.160 ns     9, -0.681 ns             +0.213 ns     0
func   typical       +1.529 ns     0                        +0.107 ns     0
func   fast          +2.266 ns     0                        +0.030 ns     0
shift  slow          +9.570 ns     0                        -0.179 ns     1, -0.179 ns
shift  typical       +12.155 ns    0                        -0.138 ns     1, -0.138 ns
shift  fast          +13.623 ns    0                        -0.117 ns     2, -0.117 ns
====== ============= ============= ======================== ============= ========================

- Setup: detector control (``u_ctrl.chunk_valid[0..2]``, ``delivery_apriori``, ``forward_apriori[7]``, a branch
  peak register) and the enable of ``u_smp_buffer/u_hold_gate``, -0.160 to -0.0003 ns.
- Hold: only ``scan_in[1]`` to the scan input of ``S.rd_data[2]`` (and a second endpoint at the fast corner), which
  the flow does not time (``runs/07_whole_signoff.rst``).
- Electrical: 4 capacitance misses at the slow corner (worst ``u_dec_top/_15963_/X`` 331.1 fF; the repair stage saw
  the net within its limit before the second detailed routing), ``S.u_ram/A_DOUT[15]`` at 65.75 fF against 64 at the
  typical corner (the stage could not find that memory pin by name and left it), and fanout 10 on ``_35_`` in shift
  mode. No slew miss.
- Clocks: clock-pin slew 263.5 ps at the typical corner on 2 pins (``u_dec_top/inverse_posterior[20]`` and
  ``[65]``).

Own checks on the final database: scan shift pass (1,067 cycles shifted, 0 errors), floorplan pass (utilization
0.609 with every cell, 0.531 without buffers), clocks pass (``smp_in`` registers -0.171 ns from the ``core_clk`` mean
at the slow corner). The idle power check ran on run 09's final database, which has the same checksum: ratio
0.0332 (2.177 mW idle against 65.520 mW in the workload interval, 624 s). The four-state check is an RTL check and was
not repeated.

Run 09: the same at the last commit
-----------------------------------

The same stages were run again at d599937 (the repair stage with the escaped net-name lookup), from the same copy of
run 07's stages. The repair stage buffered the same 4 nets and changed the same 2,293 nets, and the second detailed
route, fill and final databases have the same checksum as run 08's (``a4a64c6cecaf``). So the committed flow gives
run 08's routed block, and run 08's sign-off figures stand for it; ``signoff run`` was not repeated on run 09.
