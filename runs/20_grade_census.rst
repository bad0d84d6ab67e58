Run 25: timing census of the 150 MHz grade
==========================================

Release 1.3 is release 1.2 with ``core_clk`` at 6.666 ns and ``cfg_clk`` at 13.332 ns. The outside delays of the
ports stay in nanoseconds, so every register-to-register path and every port path of release 1.2 has exactly 0.634 ns
less. Before any change, release 1.2's flow was run at the grade's constraints to see which paths fail and why.

Method
------

Release 1.1's patched sources went through release 1.2's flow (the ``clock_power`` settings and release 1.0's plan)
as the variant ``grade_150mhz``, with the grade's period in the SDC (``CORE_PERIOD_NS=6.666``) and in synthesis
(``ABC_CLOCK_PERIOD_IN_PS=6666``)::

    make grade-150mhz-place GRADE_PATCHES=eco/iterations NUM_CORES=8
    TREE_ONLY=4_0_tree.odb make cts FLOW_VARIANT=grade_150mhz NUM_CORES=8
    make census FLOW_VARIANT=grade_150mhz CHECK_ODB=4_0_tree.odb

``TREE_ONLY`` saves the tree stage's database once the tree is built, sized and balanced, before the repairs that
follow it, so the census shows the placed logic against the planned clock latencies. ``flow/census.tcl`` times the
database at the slow corner with the placement's parasitic estimate, OCV and uncertainty, and sorts every setup
endpoint into a path class by its worst path. Release 1.2's own databases of run 24 (final DEF MD5 d5e79f78..., read in
that run's build folder) were read by the same script at 6.666 ns, its tree stage after repair with placement
estimates and its final database with the extraction (``CENSUS_SPEF``), so that the classes of the three columns
below match. The census databases were not kept; the
commands above make them again.

Results
-------

The grade's netlist (12-digit checksum not recorded) placed with a worst slack of +0.040 ns with ideal clocks. At the
tree stage, 9 of 14,095 endpoints fail::

    census of 4_0_tree.odb: core_clk 6.666 ns, corner slow, clocks propagated, parasitics placement estimate
    setup wns -0.678 ns, tns -0.86 ns
    decoder                     1   -0.678     -0.68  u_dec_top/valid_lane$_DFF_PN0_/Q -> u_dec_top/u_accumulate_gate.u_icg/GATE
    memory_read                 8   -0.025     -0.18  E2.u_ram/A_DOUT[4] -> E2.rd_data[4]$_DFF_P_/D
    acs                         0    0.004      0.00  u_det_top/u_forward_branch.term[50]$_DFF_P_/Q -> u_det_top/u_forward.recursion[29]$_DFF_P_/D

Worst setup slack by path class at the slow corner at 6.666 ns, in ns, with the number of endpoints below zero:

======================== ================= ================= ================= ===================================
path class               release 1.2,      release 1.2,      grade census      worst endpoint of the census
                         final database    tree stage        (run 25, tree
                         (run 24)          (run 24)          stage)
======================== ================= ================= ================= ===================================
ACS recursion            -0.278 (22)       -0.162 (83)       +0.004            ``u_forward.recursion[29]``
detector LLR             -0.262 (17)       -0.063 (3)        +0.352            ``u_llr.normalized[43]``
alpha store              +0.102            -0.119 (23)       +0.224            ``u_alpha_store.entry[4]``
detector control         -0.070 (4)        +0.475            +0.515            ``u_ctrl.difference_read_select[7]``
memory read              -0.015 (3)        -0.087 (1)        -0.025 (8)        ``E2.rd_data[4]``
memory inputs            +0.195            +0.935            +1.552            ``P1.u_ram/B_DIN[31]``
decoder                  +1.085            +1.156            -0.678 (1)        ``u_accumulate_gate.u_icg/GATE``
ports                    -0.247 (3)        +0.209            +0.315            ``u_loop_ctrl/bursts_held[1]``
``cfg_clk``              +7.733            +7.764            +7.541            ``u_regfile/g_counter[2].value[31]``
crossing, core to cfg    +4.311            +4.252            +4.265            ``u_regfile/abort_seen[1]``
crossing, cfg to core    +2.736            +2.594            +2.180            ``u_loop_ctrl/iteration[1]``
======================== ================= ================= ================= ===================================

Release 1.2's final database read 49 failing endpoints at 6.666 ns with the flow's extraction. At 7.30 ns each of its
figures is 0.634 ns higher, and the ``cfg_clk`` row 1.268 ns; sign-off, with its own extraction, read the ports at +0.331 ns there (-0.303 ns at
6.666 ns) and the ACS recursion at +0.356 ns. The crossings are register to register. The decoder row holds every
``u_dec_top`` endpoint, and its worst at the tree stage is a clock gate's enable, not the posterior loop. The shift mode (40 ns, the same in both releases) has +11.309 ns on run 24's
tree stage.

Reading
-------

- The ACS recursion passes at the tree stage only by the placement's estimate. Release 1.2 lost 0.12 ns on it from
  the tree stage to the final database, and the grade has no margin left there, so the recursion is fixed in the
  RTL.
- The memory reads carry buffers. The placement stage's design repair put 269 ``wire`` buffers on 111 of the 288
  memory outputs while their capture registers were still far from the pins, and the hook that then moves each
  register to its pin took the chain along (0.52 ns on ``E2``'s ``A_DOUT[16]``, 49 um from its register). Release
  1.2's final database has 380 on 144 outputs. The rest of the read is the memory's clock-to-output and the lead.
- The decoder's clock-gate enable fails because the gate's clock pin is reached about 0.7 ns before its registers'.
  The repairs after the tree stage size and move that path; in release 1.2 the same path passed with +1.7 ns.
- The port paths from ``dec_ready`` lose most between the tree stage and the final database (release 1.2: +0.209 ns
  at the tree stage, -0.247 ns at 6.666 ns on the final database). One of them ends on a clock gate's enable
  (``u_loop_ctrl/u_status_gate``, +0.482 ns at 7.30 ns in run 24's sign-off), whose clock pin the tree reaches
  earlier than the registers that the port budget counts from.
- The crossings between ``core_clk`` and ``cfg_clk`` keep more than 2 ns.
