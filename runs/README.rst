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
=== ============== ================= ========= ========== ========= ========== ======= ========== ===========

(1) Ideal clocks, before the hold repair of the clock tree step.
(2) Detailed placement with the new setup repair.
(3) Stopped during setup repair when the new detector and decoder RTL arrived.

Area is the utilization of the core with every cell and the memories, fill excluded.

============================= ====================================================================================
record                        content
============================= ====================================================================================
``01_placement_repair.rst``   setup repair moved into the placement stage
``02_clock_balance.rst``      cfg_clk balanced to core_clk, memory clocks moved ahead of their capture registers
============================= ====================================================================================
