Run 02: clock tree with balanced cfg_clk and early memory clocks
================================================================

Netlist: synthesis ``4415767a5f3b``, placed and repaired as in run 01. Stage 4_1 (clock tree) with
``NUM_CORES=6``.

Cause
-----

The earlier trial of the tree (``flow/post_cts.tcl`` with repair only) gave these mean register latencies, read with
``make clocks CHECK_ODB=4_1_cts.odb``::

    clock core_clk slow  registers  6172  min 3.668  mean 3.987  max 4.245
    clock core_clk fast  registers  6172  min 1.871  mean 1.972  max 2.196
    clock cfg_clk  slow  registers   237  min 1.354  mean 1.445  max 1.491
    clock cfg_clk  fast  registers   237  min 0.711  mean 0.767  max 0.795

Every ``core_clk`` register lies behind the root gate and, for most, a second gate, and the tree builder balances
the register branch of the gated clock against the gated branches with chains of up to 14 ``buf_16``. The
``cfg_clk`` tree has none of this, so the two clocks were 2.54 ns apart at the slow corner and 1.21 ns at the fast
one. The two clocks share no buffer, so every crossing carries the whole difference. The cfg_clk-to-core_clk paths
then need the difference as hold delay. That was where most of the 703 hold buffers of the trial went. The memory
clock pins sat at the end of such delay chains, 20 to 70 ps after their capture registers. The read path of the
memories is the one that binds, while their inputs have several nanoseconds to spare.

Fix
---

``flow/clock_balance.tcl``, sourced by ``flow/post_cts.tcl`` before the constraints are read again:

* each memory clock pin moves up the delay chain that ends on it, to the buffer input that is nearest to 0.30 ns
  ahead of the mean of its capture registers (slow corner), and chain buffers left without a load are removed
* a chain of ``buf_16`` is put after the ``cfg_clk`` port, sized from a trial of ten buffers so that the slow-corner
  means of the two clocks agree

The first attempt stopped on the hook's scope (``Error: cts.tcl, 90 can't read "block": no such variable``), because
ORFS sources hooks inside a procedure. The chain state now lives in one global dictionary.

::

    [INFO FLW-0931] clocks: S.u_ram E0.u_ram moved to delaynet_93_core_clk, 3.679 ns against captures at 3.966 ns
    [INFO FLW-0931] clocks: P3.u_ram moved to delaynet_52_core_clk, 3.634 ns against captures at 3.955 ns
    [INFO FLW-0932] clocks: slow mean core_clk 3.955 ns, cfg_clk 1.444 ns before and 3.987 ns after 27 buffers
    [INFO FLW-0932] clocks: fast mean core_clk 1.958 ns, cfg_clk 0.766 ns before and 1.894 ns after 27 buffers

Result
------

======================================= =============== ===============
figure                                  trial           this run
======================================= =============== ===============
cfg_clk against core_clk, slow (ns)     -2.54           +0.03
cfg_clk against core_clk, fast (ns)     -1.21           -0.06
memory clock pins ahead of captures     -0.07 to +0.02  +0.25 to +0.35
largest fanout on a clock leaf net      8               8
setup WNS after the tree (ns)           -8.04           -1.54
======================================= =============== ===============

Setup repair after the tree moved WNS only from -1.54 to -1.29 ns (TNS -600 to -427 ns) in 1,950 passes over
14 minutes, all on the same detector endpoint, ``u_det_top/backward[0].u_branch.projection[26]``. The run was stopped
there, before hold repair, when the new detector and decoder RTL arrived. Hold figures with the balanced clocks come
from run 03.
