Askeaton-IDD verification
=========================

The block is verified against the Askeaton-IDD interface specification by one self-checking testbench,
``tb/askeaton_tb.sv``, which signoff's bench, coverage and mutant checks run, and by a four-state check of the reset
that the project runs itself. The bench drives the ports only. It compares every output beat with the reference
model's vectors in ``tests/cases`` and checks the register interface, the resets, the power states and the port rules
as the interface specification gives them. Where the bench relies on a number from the Askeaton-IDD specification, the
section is named below.

Testbench
---------

A sample source, a decoded-stream sink and two AXI4-Lite agents run on the two clocks, which are generated with
aligned rising edges. Inputs change 15% of a period after a rising edge, and outputs are sampled 15% of a period
before the next.
A scoreboard holds the expected beats of every burst sent and removes a burst when a FLUSH or a core reset is expected
to drop it. Monitors check throughout every run that:

- ``smp_ready`` is low during a core reset and in the first cycle after it, and ``dec_valid`` falls in it,
- the AXI ready outputs are low during a configuration reset,
- an output beat, a write response and read data are held unchanged until they are taken,
- ``s_axi_bvalid`` and ``s_axi_rvalid`` rise only for an access that is outstanding,
- ``smp_ready`` does not rise after an idle period before ``smp_valid`` has been high on four edges.

After traffic, a run reads BURST_COUNT, CLEAN_COUNT, FRAMING_COUNT, ABORT_COUNT and LAST_STATUS and compares them with
its own tally of status beats and dropped bursts. A watchdog ends a run that hangs. A run passes when its last line is
``BENCH PASS``.

Runs
----

The runs are listed in ``design.json`` (``bench.plusargs``). Together they simulate in about 3.8 s.

================================ ==================================================================================
run                              checks
================================ ==================================================================================
``+test=workload``               the 4 bursts of the workload case (early stop off) with input always valid and
                                 output always ready. The largest interval between status beats must be at most
                                 5,800 cycles, the bound of the cycle budget in the Askeaton-IDD specification,
                                 section Pipeline and cycle budget, and at most 5,456 cycles, the total of the
                                 schedule given there. The total applies to a burst of eight passes, which the case
                                 must contain.
``+test=noise``                  the 6 bursts of the noise case (early stop on), counters and IRQ_STATUS
``+test=handshake +seed=1``      the noise case with random gaps on both streams, long stalls and random data
                                 while ``smp_valid`` is low
``+test=registers``              reset values, access types, strobes, unmapped addresses, ignored address bits,
                                 write channel order, a read and a write in one cycle, responses held by
                                 ``s_axi_bready`` and ``s_axi_rready``, interrupts and W1C, counter clears,
                                 ``CTRL.ENABLE`` and a CTRL write during a burst, FLUSH with nothing to drop,
                                 collisions of events with clearing writes, ABORT_COUNT after a core reset
``+test=framing``                the framing case: short and long bursts, status bits 8 and 9
``+test=core_reset``             core resets with a burst being received, one waiting and one whose output has
                                 started, ABORT_COUNT growing by STATUS.HELD, STATUS.CORE_RESET, an access in the
                                 first cycle after the reset
``+test=cfg_reset``              configuration resets with bursts in flight and with a status beat sent during the
                                 reset, defaults, a burst completing with its latched settings. Then ``CTRL.ENABLE``
                                 is cleared while a burst decodes, and again while the root gate is closed, and
                                 each time a burst offered after the core has gone to sleep must not be taken during
                                 a configuration reset, because the core keeps the last value of the bit
                                 (Askeaton-IDD specification, section Resets). It is decoded after the reset, with
                                 the bit at its default. ``CTRL.ENABLE`` is then cleared so that the register
                                 changes 0 to 8 core cycles before ``cfg_rst_n`` falls, once with the root gate
                                 closed and once with a status beat held, and a burst valid from the second core
                                 edge after the change must not be taken before the reset ends. Last,
                                 ``CTRL.EARLY_STOP`` is cleared 0, 2 and 40 core cycles ahead of a reset with the
                                 gate closed and 0 cycles ahead with a status beat held. A burst offered during the
                                 reset, which is held until the burst's output starts, must report 8 passes
                                 (status ``0x01C8``).
``+test=both_resets +seed=1``    random traffic and then both resets from an arbitrary state, then core and
                                 configuration resets swept cycle by cycle around a FLUSH and around a status beat
``+test=sleep``                  the root clock stops within 8 ``cfg_clk`` cycles of the last event, after a burst and
                                 after a FLUSH. An idle window follows, then register accesses and samples offered
                                 around the gate closing. A burst offered with ``CTRL.ENABLE`` low is not taken,
                                 even while a FLUSH runs the clock, and is decoded once the bit is set.
``+test=flush``                  FLUSH with a burst decoding and one waiting, with output started, with a burst
                                 being received, with the decoder waiting for the previous output, during a
                                 decoder pass, and with a status beat held and the next burst decoded. A burst is
                                 also decoded behind a held last data beat. FLUSH is then swept one core cycle apart
                                 across the end of decoding. Each burst is either dropped (ABORT_COUNT grows and no
                                 beat is sent) or sent in full, and the outcome changes once, from dropped to kept,
                                 between two adjacent cycles.
``+test=saturate``               the saturate case (samples at full scale)
``+test=scan_mode``              ``scan_mode`` high and ``scan_en`` low for the whole run, so that the resets reach
                                 the registers without their synchronizers. The run sends bursts, takes an
                                 interrupt, writes FLUSH, applies a core reset with a status beat held and a
                                 configuration reset with a burst in the core, and lets the clock stop.
================================ ==================================================================================

The bench has three more tests, which are not in the list. ``+test=flush_decoded`` runs the last step of
``+test=flush`` on its own. ``+test=half_words`` needs a bench built for it (below). ``+test=cfg_reset_asleep``
runs on its own the ``CTRL.ENABLE`` step of ``+test=cfg_reset`` in which the bit is cleared while the root gate is
closed.

Half-word writes
~~~~~~~~~~~~~~~~

With 8 lanes, groups ``g`` and ``g + 4`` of a layer share every posterior word (one parity each) and every edge word
(one half each), so only the bit masks of the memories keep the partner group's values (Askeaton-IDD specification,
sections Groups and lanes and Memories). ``+test=half_words`` checks this at the write and read ports of ``P0`` to
``P3`` and ``E0`` to ``E2``. It runs the 4 bursts of the workload case (32 decoder passes) and compares the output
with the vectors. A posterior write is taken as the decoder's when an edge write lies within 6 cycles of it, because
the detector never writes the edge memory. The run checks that:

- every decoder write enables all four posterior macros at one address in region 0 with mask ``00FF00FF`` or
  ``FF00FF00``, and every detector write enables the whole word,
- every edge write enables exactly one half at one address below 192 (``E0`` whole and ``E1`` with ``0000FFFF``
  for the lower half, ``E1`` with ``FFFF0000`` and ``E2`` whole for the upper half),
- every macro word keeps its bits outside the mask across a write, and takes the written data inside it, compared
  with a copy taken before the write,
- every decoder posterior write has an edge write of a group whose word and parity it is, from the shift of the
  circulant and the group given by the edge address and half, and the reverse,
- within each layer every edge word is written exactly once in each half and every posterior word exactly once in
  each parity, and a pass holds 384 writes of each kind,
- no decoder read of a posterior word is issued between an earlier read of that word and its write-back, and every
  write-back follows its read by at most 13 cycles.

The run also counts the half writes that are followed, within 24 cycles and in the same layer, by the partner
group's read of the word and then by its write of the other half. A run without such an event fails, because it
would not have exercised the shared words.

The watch reaches into the memory macros, which the bench that sign-off runs must not do, because the same bench
also runs on the netlists. It is therefore compiled only when ``MEMORY_WATCH`` is defined, and the test fails in a
bench built without it. For the same reason, and because sign-off takes at most twelve runs, the run is not in
``bench.plusargs``. ``scripts/half_words_check.py`` builds the bench with ``MEMORY_WATCH`` and the kit's memory and
cell models (Verilator), runs ``+test=half_words`` and fails on any error line, on a missing ``BENCH PASS`` or on a run
with no partner read after a half write. It prints the first 20 error lines. CI and ``make signoff`` run it. With
``--rtl`` it takes the RTL from another folder, which is how most of the failures below were seen.

================================================= =================================================================
input                                             result
================================================= =================================================================
RTL                                               pass. 12,288 posterior and 12,288 edge half-word writes in 256
                                                  layers, 8,192 detector writes. Every posterior write follows its
                                                  edge write by 2 cycles and its read by at most 12 cycles. 6,144
                                                  posterior events (partner read at least 12 cycles after the
                                                  write) and 3,072 edge events (at least 14 cycles). The edge
                                                  memory is read in 16 of the 32 passes.
posterior mask tied to all ones                   fail (30 errors, first below). The workload run fails on the same
                                                  copy with wrong output beats from burst 0.
edge masks tied to all ones                       fail (30 errors, first below). The workload run passes on this
                                                  copy, and the noise, framing, saturate and handshake runs fail on
                                                  it.
partner groups read in pairs (0, 4, 1, 5, 2, 6,   fail (30 errors, first below). Every output beat matches the
3, 7) and the hazard unit's hold tied low         vectors, so only the read-order check sees the fault.
bench built without ``MEMORY_WATCH``              fail at the start of the run
================================================= =================================================================

The masks were tied in copies of the RTL made outside the repository, at their assignment in ``askeaton``.

The read order can only be seen to fail with a schedule in which a read meets a pending write-back, which the real
schedule never produces. The fault ``tests/faults/partner_read_unheld.patch`` changes the group order in ``dec_top``
so that group ``g + 4`` reads its words 6 cycles after group ``g``, before the write-back of the other parity, and
ties the hold of ``dec_hazard`` low. The rows of a layer are independent and the bit masks keep the other parity, so
the decoded bits do not change. Sign-off plants the patch in a copy of the project and expects
``scripts/half_words_check.py`` to fail with the read-order error. The first errors were::

    ERROR at 8564.0 ns: decoder write of P word 0x01 in cycle 1167: mask 0xffffffff is not one parity
    ERROR at 8549.4 ns: edge write in cycle 1165: E0 to E2 enabled 111, addresses 0x000000, masks 0xffffffffffffffffffffffff
    ERROR at 164942.4 ns: decoder read of P word 0x01 in cycle 1161 while the read of cycle 1155 waits for its write-back

Four-state check
----------------

``scripts/fourstate_check.py`` compiles the RTL of ``design.json`` with Icarus Verilog 13 (``iverilog -g2012``),
together with the kit's SRAM models (``-DFUNCTIONAL``) and the kit's standard-cell Verilog for the clock-gate cell,
both read from ``$PDK_ROOT``. The bench ``tests/fourstate_tb.sv`` starts every register and memory unknown, applies
both resets for 6 ``cfg_clk`` cycles with both clocks running, and then checks between every two ``core_clk`` edges that
``smp_ready``, ``dec_valid``, ``dec_last``, the AXI ready and valid outputs and ``irq`` are known, and that
``dec_data``, ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` are known while their valid is high. The traffic is
200 idle cycles with every register read once, a short burst of 24 samples, its 33 output beats and a few more
accesses. The script fails on any unknown, on traffic that does not complete within 8,000 cycles, on a compile error,
on a missing tool, model or file, and on an Icarus Verilog older than version 13, which leaves the delayed inputs of
the kit cells undriven so that no gated clock would run.

=========================================================== ======================================================
input                                                       result
=========================================================== ======================================================
RTL                                                         pass, 4,450 cycles checked with 24 samples, 33 beats,
                                                            13 reads and 2 writes, in about 2 s
copy of the RTL, ``address_held`` in ``axi_lite_slave``     fail (exit 1), ``s_axi_awready`` unknown from cycle 23
without its reset                                           and the traffic incomplete
copy of the RTL, ``reading`` in ``bit_out`` without its     fail (exit 1), traffic incomplete, no output unknown
reset
Icarus Verilog 12                                           fail (exit 1), delayed inputs of the kit cells undriven
no ``iverilog`` on the path                                 fail (exit 1)
=========================================================== ======================================================

The bad copies were made under ``build/`` and are not part of the repository. The check is run with
``python3 scripts/fourstate_check.py``, and ``--rtl DIR`` takes every RTL file from another folder.

Coverage and mutants
--------------------

The figures below come from ``signoff run signoff/askeaton.toml --only bench,coverage,mutants`` and, for the second
draw of mutants, ``--only mutants --seed 2`` (signoff 1.6d). Both were run on the 12 runs above, with the steps that
write ``CTRL`` ahead of a configuration reset, and the RTL with the fetch register and the first-edge loading of the
``CTRL`` copies.

======================= ================= ================= =========
figure                  result            bar               draw
======================= ================= ================= =========
lines                   99.61 %           90 %
branches                98.86 %           90 %
mutants, all            96.7 % (29/30)    85 %              seed 1
mutants, control        80 % (16/20)      70 %              seed 1
mutants, all            96.7 % (29/30)    85 %              seed 2
mutants, control        95 % (19/20)      70 %              seed 2
bench_burst_cycles      5,452             5,456 (budget)
======================= ================= ================= =========

The branches not taken in ``dec_top`` are the held read (the hazard unit never holds one in the real schedule). The
lines not reached cannot be reached: the ``default`` arm of ``dec_schedule`` and the ``default`` state of
``loop_ctrl`` cover codes that are never produced, and ``loop_ctrl`` moves from one decoder pass to a wait for
``bit_out`` only if ``bit_out`` is reading, which cannot happen between two decoder passes of one burst because the
first of them does not start while ``bit_out`` reads.

Surviving mutants
~~~~~~~~~~~~~~~~~

Every survivor of the first draw was traced to the ports. None of them changes port behaviour under the inputs that
the interface specification allows, so none has a test. The draw follows the text of the RTL, so the numbers below
are those of the draw on the 8-lane RTL. Mutant 17 (16 lanes, an earlier RTL), the bank mutant listed as 101 at
commit daf431e and the ``smp_buffer`` wake mutant listed as 109 at commit a713955 are no longer drawn; their analysis
is kept because the logic is unchanged in function. Mutant 103 of the current draw (the core's use of
``CTRL.ENABLE`` always taken from its copy, one cycle late) is caught by the ``CTRL.ENABLE`` steps of the cfg_reset
run with a status beat held.

====== =========================================== ===================================================================
mutant change                                      reason no test catches it
====== =========================================== ===================================================================
7      ``smp_buffer``: ``valid_edges`` never reset The count advances only while ``core_idle`` is high. Every legal
                                                   core reset clears ``core_idle`` through the held reset after 8 of
                                                   its at least 12 cycles, with the clock running because the reset is
                                                   a wake source, and the count is cleared on the next edge. Inside the
                                                   reset the mutant can drop ``core_idle`` a few cycles early, which
                                                   no port shows: ``smp_ready`` is held low, the root gate is held
                                                   open, and STATUS keeps the level taken on the reset's first edge.
--     ``dec_hazard``: ``pending`` never set       The hazard unit never holds a read. Consecutive layers share no
                                                   block column, layers 7 and 0 hold column 8 at opposite ends, and
                                                   passes are separated by a changeover (Askeaton-IDD specification,
                                                   sections Code and Pipeline and cycle budget).
92     ``loop_ctrl``: ``clean`` loaded in every    ``dec_clean`` settles with the last posterior of a pass, three
       decoder cycle except the one of             cycles before ``dec_done``, and holds until the next start, so the
       ``dec_done``                                mutant loads the same value one cycle earlier.
97     ``det_ctrl``: ``difference_write`` never    The register is recomputed on every edge from registers that are
       reset                                       reset. It can differ only on the first edge of a core reset, where
                                                   it may write one entry of the forward difference store, and every
                                                   pass writes that entry before it reads it.
--     ``loop_ctrl``: the bank toggles when FLUSH  The burst is dropped either way. The next burst then uses the other
       meets a decoded burst in the cycle          bank, but the detector, the decoder and ``bit_out`` take the bank
       ``bit_out`` would accept it                 from the same register, and that bank holds only a burst whose
                                                   output has been read completely. The FLUSH sweep reaches this
                                                   cycle and the output stays correct.
101    ``bit_out``: yields to the detector's reads ``bit_out`` reads while the loop is idle, runs the first detector
       of the wrong macro                          pass of the next burst, which reads no posterior, or waits for
                                                   ``bit_out`` before its first decoder pass. A posterior read of the
                                                   detector never meets a read of ``bit_out``, so the arbitration
                                                   never acts.
106    ``bit_out``: ``accepting`` ignores          ``reading`` is set only together with ``status_held`` and clears
       ``reading``                                 before it, so the term is redundant in every reachable state.
--     ``smp_buffer``: ``wake`` without            The mutant differs only when the idle count has reached 3 and
       ``core_idle & smp_valid``                   ``smp_valid`` has since fallen without a transfer. The stream rule
                                                   (a source holds valid until the beat is taken) excludes this,
                                                   because ``smp_ready`` is low while the core is idle.
====== =========================================== ===================================================================

The second draw (``--seed 2``) leaves two survivors. Its mutant 101 (the core's copy of ``CTRL.ENABLE`` inverted) is
caught by the cfg_reset run. Mutant 10 (``s_axi_bvalid`` falling while ``s_axi_bready`` is low) is caught by the
checks of held responses in the registers run. Mutant 16, which holds a clock gate of the decoder open, was set aside
by signoff's rule for changes that reach no output and is not counted.

====== =========================================== ===================================================================
mutant change                                      reason no test catches it
====== =========================================== ===================================================================
1      ``loop_ctrl``: ``burst_status`` not         The configuration side reads ``burst_status`` only with a
       cleared by the held core reset              burst-done event, and the first event after a reset loads a new
                                                   status on the same edge as its toggle. The toggle itself returns
                                                   to 0 in the held reset, 8 core cycles into the reset, when the
                                                   configuration side already follows it without counting.
93     ``det_ctrl``: ``backward_enable`` one cycle Backward unit 0 is loaded in that cycle, and its clock runs on load
       late at the start of a pass                 or enable. Unit 1 skips one step on metrics that its own load
                                                   replaces 16 cycles later, before it delivers any of them.
====== =========================================== ===================================================================

Known weaknesses
----------------

- A design fault found by ``+test=flush_decoded`` (a FLUSH dropped a decoded burst that waited for the previous
  burst's output, which the interface specification keeps) was corrected in ``loop_ctrl`` at commit daf431e. The
  test now runs at the end of ``+test=flush``, after a reset of both domains.
- A FLUSH that reaches the core in the cycle in which a decoded burst would be handed to ``bit_out`` drops it. The
  interface does not place the boundary to the cycle, so the FLUSH sweep accepts either outcome there and checks only
  that the outcome changes once.
- The cycle bound of 5,800 and the schedule's total of 5,456 cycles are copied from the Askeaton-IDD specification
  into the workload run. If the budget is regenerated, the bench must follow.
- ``+test=half_words`` is not run by sign-off, so it counts toward neither coverage nor mutants. It runs in CI and in
  ``make signoff`` through ``scripts/half_words_check.py``. Its read-order check fails only on a changed schedule
  (the fault under Half-word writes), because in the real schedule the hazard unit never holds a read. The same
  schedule with the hazard unit intact has not been checked, because its workload run outlasts the bench's wait of
  28,000 cycles.
- The collision of a FLUSH with a pending FLUSH is not reached: the first command returns before a second write can
  follow, and the registers run prints a note instead of checking it.
- The wake check counts ``smp_valid`` on every ``core_clk`` edge, because the bench cannot see whether the gated clock
  ran. It therefore checks a weaker bound than the rule in the interface specification.
- The scan chains are stitched in the flow, so the RTL bench checks test mode only with shift off. Shift itself is
  checked on the placed netlist by the scan shift check below.
- The four-state check runs one short burst from one start. Unknowns hidden by an ``if`` condition in the RTL, such as
  a lost reset of ``reading`` in ``bit_out``, show only as traffic that does not complete.
- Five mutants of the first draw survive (listed above), and the control bar is met with two mutants to spare.
- ``+test=cfg_reset`` found that the core's copies of ``CTRL.ENABLE`` and ``CTRL.EARLY_STOP`` were not loaded on the
  first core edge of a configuration reset, against the rule of the Askeaton-IDD specification, section Resets. A
  change to ``CTRL`` made while the root gate was closed, or within a few cycles of the reset, therefore never reached
  the core, and a burst waiting with ``CTRL.ENABLE`` cleared started during the reset. Both copies now take the level
  on that first edge. The run passes on the RTL with the fix. On the RTL before it (commit ec3e493, where a ``CTRL``
  write wakes the core) it fails with 7 errors: the ``CTRL.ENABLE`` steps 0 to 2 core cycles ahead of the reset with
  the root gate closed and 0 cycles ahead with a status beat held take a sample during the reset, and the
  ``CTRL.EARLY_STOP`` steps 0 and 2 cycles ahead with the gate closed and 0 cycles ahead with a status beat held
  report status ``0x0191`` instead of ``0x01C8``. On the RTL before either change (commit 95cadff) it fails with 15
  errors, among them every step with the gate closed. The steps 1 to 8 cycles ahead with a status beat held pass on
  both, because the running core takes the level before the reset.
- The ``CTRL.ENABLE`` steps expect ``smp_ready`` to be low at the second core edge after ``CTRL`` changes. The
  specification gives no latency for the bit. The bench takes it from the Askeaton-IDD specification, section Clocks,
  by which the level reaches the core with no synchronizer, and ``smp_ready`` is a register.
- Release 1.0's bench does not step a configuration reset that falls between the handshake of a ``CTRL`` write and
  the change of the register. Release 1.4's bench does (section Release 1.4 checks).

Release 1.1 testbench
---------------------

Release 1.1 adds ``CTRL.MAX_ITERATIONS`` as an ECO. The frozen bench, model and cases of release 1.0 stay as they are,
and ``eco/iterations`` holds the change as patches that ``make eco-iterations-source`` applies to a copy under
``build/eco_iterations/src``. The copy's ``design.json`` (``build/eco_iterations/design.json``) names the patched
RTL and bench, and the ECO's sign-off configuration ``signoff/askeaton_eco_iterations.toml`` runs them.

The patched model runs at most ``max_iterations + 1`` iterations, and its case generator adds the ``limits`` stream
(five bursts whose first clean pass is pass 3, 4, 8, 6 and 2) at every limit with early stop off and on, and the
workload case at limits 0 to 2, under ``tests/cases/limits``. The cases of release 1.0 are written byte for byte as
before. Every ``CTRL`` write of the bench carries bits 3:2, because a value of 0 there now means one iteration. The
run list is the same twelve runs, and the new checks went into them:

================================ ==================================================================================
run                              added checks
================================ ==================================================================================
``+test=noise``                  after the noise case, the ``limits`` stream at each limit 0 to 3 with early stop
                                 off and on: output bits, status words, counters, IRQ_STATUS and ``irq``, and the
                                 release of a burst's slot in S once its last detector pass has run
``+test=registers``              reset value 0x0000000F, read-back of every value of bits 3:2, strobes other than
                                 byte 0 leave them, a limit written in mid-burst, and a CTRL write swept from 3
                                 core cycles before to 5 after a burst's last sample. Each field must switch from
                                 this burst to the next exactly once, both at the same step, and a burst must never
                                 mix the fields of two writes.
``+test=core_reset``             CTRL keeps a limit of 1 through a core reset, and the next burst runs with it
``+test=cfg_reset``              a burst in flight at limit 1 completes with it, CTRL reads 0x0000000F after the
                                 reset, and later bursts run with the defaults. Limits written 0, 2 and 40 cycles
                                 ahead of a reset with the root gate closed are held for a burst taken during the
                                 reset, and CTRL reads 0x0000000F after each of those resets.
``+test=both_resets +seed=1``    a core that leaves its reset while the configuration side is still in reset runs
                                 with the defaults
================================ ==================================================================================

The workload run takes ``+max_iterations=N`` (default 3) and then runs the workload case at that limit with early
stop off, held to ``1,364 (N + 1)`` cycles between status beats. ``+test=limits`` runs the limits stream on its own.
Neither is in the sign-off list.

Figures of the patched bench, from ``signoff run signoff/askeaton_eco_iterations.toml`` with ``--only
lock,design,bench`` and then ``--only coverage,mutants`` (signoff 1.6d, run 15; the second draw in run 16):

======================= ================= ================= =========
figure                  result            bar               draw
======================= ================= ================= =========
lines                   99.62 %           90 %
branches                98.87 %           90 %
mutants, all            96.7 % (29/30)    85 %              seed 1
mutants, control        80 % (16/20)      70 %              seed 1
mutants, all            96.7 % (29/30)    85 %              seed 2
mutants, control        95 % (19/20)      70 %              seed 2
bench_burst_cycles      5,452             5,800
======================= ================= ================= =========

The survivors of the first draw are those of release 1.0, under numbers one higher from 102 on (a new mutation point
in ``loop_ctrl`` comes first): 7, 92, 97, 102 and 107 are 7, 92, 97, 101 and 106 above, with the same reasons. The one
mutant drawn in the new logic (98, the load condition of the core's copy of the limit) is caught by ``cfg_reset``.
The second draw (``--only mutants --seed 2``, run 16, on the bench of commit 2c9929a) leaves the two survivors of
release 1.0's second draw, under the same numbers (1 and 93, with the reasons given above), and draws no mutant in
the new logic.

The new checks were seen to fail on copies of the patched RTL, kept under ``build/`` only. The step with a limit
written 40 cycles ahead of a configuration reset and the read of CTRL after each such reset were added after run 15;
the bench then passed its 12 runs again (``signoff run signoff/askeaton_eco_iterations.toml --only
lock,design,bench``), and a copy whose ``max_copy`` ignores the first-edge rule failed ``cfg_reset`` with 4 errors,
the new step among them.

============================================================ =======================================================
bad copy                                                     failing runs
============================================================ =======================================================
``last_iteration`` stuck at iteration 4 (the limit ignored)  ``noise``, ``registers``, ``core_reset``, ``cfg_reset``
                                                             and the workload at ``+max_iterations`` 0 to 2
the core ignores its copy of the limit                       ``cfg_reset``
the copy resets to 1 instead of 3                            ``both_resets``
the limit latched one cycle late                             ``registers``
``EARLY_STOP`` taken from its copy, one cycle late           ``registers``
the slot released only after the detector pass of iteration  ``noise``
4
============================================================ =======================================================

Weaknesses of the release 1.1 checks:

- The take edge is not visible at the ports, so the sweep in ``+test=registers`` finds the boundary from the outcome.
  Both fields latched one cycle late together would move the boundary by one step and pass.
- A burst taken in the first few core cycles after a configuration reset (the window that the interface
  specification gives) may run with either value, and the bench does not step that window.
- The workload runs at limits 0 to 2 are run for the record, outside the twelve runs, so sign-off's bench check does
  not repeat them.

Scan shift check
----------------

``scripts/scan_shift_check.py`` flushes every scan chain of the laid-out netlist. It reads an OpenROAD database of the
flow (by default ``6_final.odb`` if present, otherwise the newer of ``4_cts.odb`` and ``3_place.odb``) and prints which
one it used. OpenROAD writes the netlist without the physical-only cells (fill, decap, antenna). The script then traces
each ``scan_in[i]`` through buffers and inverters to the ``SCD`` pin of a scan flop, from its ``Q`` to the next ``SCD``,
and so on until ``scan_out[i]``. A chain fails when it breaks, forks, loops, ends on another ``scan_out`` or inverts. It
also fails when its flops do not all trace back to one clock port through the clock tree and clock gates, when a flop's
``SCE`` does not come from ``scan_en``, or when any flop of the netlist is on no chain. The traced lengths are printed.

The netlist is then simulated with Icarus Verilog 13 and the bench ``tests/scan_shift_tb.sv``, together with the kit's
standard-cell Verilog and its SRAM models (``-DFUNCTIONAL``), both read from ``$PDK_ROOT``. Both clock ports run at
40 ns with aligned edges, ``scan_mode`` and ``scan_en`` are high, both resets are released and the other inputs are
low. Every cycle a new pseudo-random byte (xorshift, ``+seed``) is driven on ``scan_in`` on the falling edge. The bench
shifts for the longest chain plus 64 cycles (``+margin``) and checks on every falling edge, from cycle ``length - 1``
on, that ``scan_out[i]`` is known and equals the bit that entered chain ``i`` exactly ``length`` edges earlier. The
lengths are passed as ``+length0`` to ``+length7``. The script fails on any mismatch or unknown, and on a missing tool,
file or kit model, a tool error or a time-out (300 s for each tool).

The kit's cell models have no delays, so a flop early in the clock tree would pass its new value to a flop that is
clocked a delta cycle later. The script therefore gives every flop of a run-time copy of the netlist a ``Q`` delay of
0.1 ns through a generated wrapper around the kit's own model. Without it, chains 1 to 7 of ``4_cts.odb`` lost about
half of their bits (236 errors).

Runs on the flow's databases gave these chain lengths and results:

================ ====== ===== ===== ===== ===== ===== ===== ===== ============ =========
database         0      1     2     3     4     5     6     7     result       runtime
================ ====== ===== ===== ===== ===== ===== ===== ===== ============ =========
``3_place.odb``  237    989   989   989   989   988   988   988   pass         36 s
``4_cts.odb``    237    989   989   989   989   988   988   988   pass         47 s
================ ====== ===== ===== ===== ===== ===== ===== ===== ============ =========

Chain 0 is on ``cfg_clk`` and chains 1 to 7 are on ``core_clk``, 7,157 flops in all. The run shifts 1,053 cycles and
compares 817 bits of chain 0 and 65 or 66 bits of each other chain. Of the runtime, writing the netlist takes about
3 s, tracing 2 s, compiling 4 s and the simulation the rest.

The check was seen to fail (exit 1) on scratch copies of the ``4_cts.odb`` netlist kept under ``build/``:

=================================================================== =================================================
bad input                                                           result
=================================================================== =================================================
``SCD`` of one flop of chain 3 left open                            chain 3 broken after the flop before it, 489
                                                                    flops on no chain
``SCD`` of flop 400 of chain 2 and of chain 4 exchanged             chains 2 and 4 end on each other's ``scan_out``
``CLK`` of flop 100 of chain 0 and of chain 1 exchanged             chains 0 and 1 mix clocks
``RESET_B`` of one flop of chain 5 tied low                         chain 5: 40 mismatches in 66 bits
``RESET_B`` of one flop of chain 6 on an undriven net               chain 6: 36 unknowns in 66 bits
netlist without the ``Q`` delay (simulated by hand)                 chains 1 to 7: 236 mismatches
Icarus Verilog 12 first on the path                                 delayed inputs of the kit cells undriven
missing database or netlist                                         missing file
=================================================================== =================================================

The check is run with ``python3 scripts/scan_shift_check.py [DATABASE]``. ``--netlist FILE`` takes a netlist instead
of a database, and ``--out DIR`` moves the run folder from ``build/scan``.

The check is functional only. The zero-delay simulation says nothing about hold on the shift paths, which is left to
static timing. Only buffers and inverters are traced between flops, so a chain with lockup latches would be reported
broken. The order of the flops inside a chain does not change a flush and is not checked, and only 65 bits of the
pattern pass through the whole of each long chain.

Clock check
-----------

``flow/clocks.tcl`` checks the insertion delay and skew of both clock trees, the registers on port paths and the
memory clock pins of a laid-out database. It is run with ``make clocks CHECK_ODB=DATABASE``, and the ``cts`` target
runs it on ``4_cts.odb`` after the tree is built. The database is read from the flow's results folder (``WORK_HOME``
moves it) and timed with ``constraints/func.sdc``, with ``scan_en`` held low and every clock propagated, at the slow
and fast corners in one session.

The parasitics follow the database, and the check prints which it used:

================================================ ==============================================================
database                                         parasitics
================================================ ==============================================================
``6_final.odb`` with ``6_final.spef`` beside it  the SPEF, read with ``read_spef -corner`` for slow and for fast
a database that holds global routes              global-route estimate
any other                                        placement estimate
================================================ ==============================================================

A SPEF left beside an earlier database is not read, because its nets belong to the final one. When the SPEF is read,
every driver that OpenSTA reports as unannotated, fully or partly, is traced to its net, and a net that feeds a clock
pin fails the check. Drivers without a net, such as the dummy loads of the tree and the unused memory outputs, are
passed.

The latency of a register is the midpoint of the early and late arrival of its active clock edge, the same figure
from which the constraints take each clock's mean arrival. Clock gates and memories are not counted among the
registers. For each clock and corner the check prints the number of registers, the smallest, mean and largest
latency and the skew (largest less smallest), and for each corner the difference of the two means. These figures
carry no limit.

Each port group below is traced to its registers through the netlist, and the register furthest from the mean of
its own clock is compared with the limit at each corner. A group may hold registers of both clocks (the ``cfg_clk``
register that samples ``smp_valid`` is one), and each clock is judged on its own.

========== ================================================ ================ ============
group      ports                                            registers        limit
========== ================================================ ================ ============
smp_in     ``smp_valid``, ``smp_last``, ``smp_data``        fan-out ends     0.50 ns
smp_out    ``smp_ready``                                    fan-in starts    0.50 ns
dec_in     ``dec_ready``                                    fan-out ends     0.50 ns
dec_out    ``dec_valid``, ``dec_last``, ``dec_data``        fan-in starts    0.50 ns
axi_in     ``s_axi_*`` inputs                               fan-out ends     0.50 ns
axi_out    ``s_axi_*`` outputs, ``irq``                     fan-in starts    0.50 ns
========== ================================================ ================ ============

The 0.10 ns of the Askeaton-IDD integration notes (section Clocks) bounds the misalignment of the two clock ports
outside the block. The constraints add it to the uncertainty of every path between the clocks, and it is not a limit
on the registers. No project document gives a tighter limit for the port registers than 0.50 ns.

The eight memories (``S``, ``P0`` to ``P3``, ``E0`` to ``E2``) are found by name, and any other block instance fails
the check. For each memory the arrival of ``core_clk`` at ``A_CLK``, and at ``B_CLK`` on the two-port memories, is
compared with the mean latency of the capture registers that ``A_DOUT`` reaches. The lead is that mean less the
``A_CLK`` arrival. It serves the read path, whose setup binds at the slow corner (Askeaton-IDD physical design notes,
section Clock structure), so a memory fails when its lead is negative at the slow corner. The fast-corner lead and
the ``B_CLK`` arrival, which clocks only the write port, are printed without a limit. The worst read slack and input
setup and hold slack of each memory are printed too.

The check also prints the worst setup and hold slack between the two clocks in each direction and the largest fanout
of a register's clock net, antenna diodes aside, without a limit (sign-off's electrical check judges fanout).

A missing clock pin, memory, port group or register group, a clock that reaches no register, a latency missing at a
corner, a memory without a read path, a pair of clocks without a crossing path and an annotation report that cannot
be read are all failures. The last line is ``clocks: pass`` or ``clocks: FAIL`` with the failing items, and on a
failure the script exits with 1, so ``make clocks`` fails. ``make cts`` reports the result and goes on, and ``make signoff`` judges the final
database. A missing database or a tool error also
ends the run with exit 1, without the last line.

The constraints set no maximum transition on any path, clocks included, so the check has no slew limit to apply and
does not measure clock-pin slew. That is left to sign-off. Because the block is timed flat, one session sees every
register and memory of both trees, and no timing across a hierarchy of blocks is needed.

Results
~~~~~~~

Run 04 (``4_cts.odb``, netlist ``2b36ade670fb``), placement estimate, ``make clocks
WORK_HOME=build/r04/flow CHECK_ODB=4_cts.odb NUM_CORES=2``:

========== ====== ========== ========== ========== ========== ==========
clock      corner registers  min (ns)   mean (ns)  max (ns)   skew (ns)
========== ====== ========== ========== ========== ========== ==========
core_clk   slow   7,015      3.666      3.930      4.256      0.591
core_clk   fast   7,015      1.838      1.946      2.146      0.308
cfg_clk    slow   237        3.944      3.983      4.050      0.106
cfg_clk    fast   237        1.898      1.919      1.949      0.051
========== ====== ========== ========== ========== ========== ==========

The mean of ``core_clk`` is 0.053 ns earlier than that of ``cfg_clk`` at the slow corner and 0.028 ns later at the
fast corner. The port registers lie within 0.078 ns of their clock's mean (``smp_in``, ``core_clk``, slow), and every
group passes.

========== ============= ============= ============= ====================
memory     A_CLK slow    captures      lead slow     lead fast
           (ns)          mean (ns)     (ns)          (ns)
========== ============= ============= ============= ====================
S          3.746         3.933         0.187         0.041
P0         3.621         3.953         0.333         0.152
P1         3.638         3.931         0.294         0.136
P2         3.642         3.946         0.304         0.131
P3         3.568         3.878         0.310         0.148
E0         3.749         3.887         0.138         0.003
E1         3.635         3.939         0.304         0.139
E2         3.835         4.090         0.256         0.149
========== ============= ============= ============= ====================

``B_CLK`` of ``E0`` arrives at 3.950 ns and that of ``E2`` at 3.724 ns (slow), apart from their ``A_CLK``. The
narrowest crossing is 0.103 ns of hold slack from ``core_clk`` to ``cfg_clk`` at ``u_regfile/last_status[9]``, and
the largest clock leaf fanout is 8. The result is a pass, in 30 to 36 s on 2 threads.

The SPEF branch was run on a scratch copy of the same database named ``6_final.odb``, with a ``6_final.spef`` written
from the placement estimate (``estimate_parasitics -placement -spef_file``). It gave the same figures and passed, with
no clock net unannotated.

The check was seen to fail on scratch copies kept under ``build/clock_check/``, each laid out like the flow's work
folder and passed by ``WORK_HOME``. Every run ended with exit 1 from the script and exit 2 from ``make``.

=================================================================== =================================================
bad input (from run 04's ``4_cts.odb``)                             result
=================================================================== =================================================
one ``sg13g2_dlygate4sd3_1`` between the clock net and ``CLK`` of   ``smp_in`` and ``dec_in``, ``core_clk``, slow:
``u_loop_ctrl/bursts_held[0]``, a register behind ``smp_valid`` and offset 0.561 ns against 0.50 ns (fast 0.223 ns)
``dec_ready``
``A_CLK`` and ``B_CLK`` of ``P0.u_ram`` moved to the leaf net of    ``P0.u_ram`` lead -0.578 ns at slow (pin 4.531
the latest ``core_clk`` register (4.256 ns, slow)                   ns, captures 3.953 ns), read slack -0.609 ns
``A_CLK`` of ``E1.u_ram`` disconnected                              no ``core_clk`` at ``E1.u_ram/A_CLK`` at either
                                                                    corner, no read path
SPEF branch copy with the ``*D_NET`` of the clock leaf net          clock net without parasitics
``clknet_5_31_0_u_det_top/u_forward.metric_clk`` removed
no database in the results folder                                   ``ORD-0007``, exit 1
=================================================================== =================================================

Known weaknesses
~~~~~~~~~~~~~~~~

- The check has not yet run on a detailed-routed database with an extracted SPEF, because the block has not been
  routed. The SPEF branch was run only on a SPEF written from the placement estimate.
- The flow's SPEF comes from one extraction, which is read for both corners. The corners then differ in cell delays
  only.
- A copy of a ``5_1_grt.odb`` from a flow run that has no record yet fails the memory rule on global-route estimates.
  ``E2.u_ram`` is 0.056 ns later than its capture registers at the slow corner, although its read slack there is
  0.762 ns. The same copy puts the ``smp_in`` registers 0.488 ns from the ``core_clk`` mean, close to the limit. The
  tree is balanced on placement estimates, so routing can move both figures.
- The 0.50 ns port limit has no source in the project's documents.
- The memory rule judges the slow corner only, and the fast-corner lead of ``E0`` on run 04 is 0.003 ns. ``B_CLK``
  carries no limit, so a write clock moved alone is seen only through the input slack.
- The figures are taken in one session with both corners loaded, not one session a corner.

Idle power check
----------------

``scripts/idle_power.py`` checks the idle-power target on the laid-out netlist. The standard-cell power while the
block is idle must be at most 0.15 of the standard-cell power during the workload, both taken from bench activity. The
eight SRAM macros are left out of both figures and their power is printed beside them.

The script reads an OpenROAD database (by default the flow's ``6_final.odb``, otherwise ``--odb``) and writes its
netlist without the physical-only cells, as the scan shift check does. Every flop of the simulated copy gets the same
0.1 ns ``Q`` delay as there. The bench is compiled with Verilator 5.046, because Icarus Verilog does not compile it.
Verilator ignores specify blocks, and the kit's cell models take their inputs through the delayed signals of
``$setuphold``, so the cells are modelled by Yosys (``read_liberty``) from the typical Liberty instead. The reader
makes no model of the integrated clock gate ``sg13g2_slgcp_1``, which is written out in
``tests/idle_power_cells.sv``. The SRAMs use the kit's models (``-DFUNCTIONAL``). ``tests/idle_power_probe.sv`` is
bound into ``askeaton``. It prints the time of every status beat accepted on ``core_clk`` and dumps a VCD of the whole
block from ``+dump_from_ns`` on.

Activity windows
~~~~~~~~~~~~~~~~

Each figure is taken over one window of one bench run:

=========== ================== ========================================================== ======================
window      run                rule                                                       ``6_final.odb``
=========== ================== ========================================================== ======================
idle        ``+test=sleep``    from ``FIGURE idle_start_ns`` to ``FIGURE idle_end_ns``,   11,277 to 40,472 ns
                               4,000 core cycles with the root gate closed
workload    ``+test=workload`` the first of the longest intervals between two accepted    33,843 to 62,408 ns
                               status beats, which must equal ``FIGURE burst_cycles``     (3,913 cycles)
=========== ================== ========================================================== ======================

The workload interval runs from the status beat of the first burst to that of the second. A window must be known
before the gate-level run starts, so both runs are made on the RTL first. The gate-level runs must then end with
``BENCH PASS`` and print the same ``FIGURE`` and status-beat lines as the RTL runs. The two gate-level runs go side by
side. Verilator ignores ``$dumpoff`` and dumps until the run ends, so the script cuts each VCD at the end of its
window and closes it with the end time, which ``read_vcd`` takes as the end of the activity. The window times are
whole nanoseconds.

``read_vcd`` stops with ``stoll`` on a value of 64 bits or more whose top bit is set, such as a sample word at the
pins of ``S``, and on a real value that does not begin with a binary digit, such as the probe's window end. The script
therefore splits every bus of 64 bits or more into 32-bit parts under new identifier codes and drops the real and
event variables, none of which is a net of the block. Run 11's check failed on this before the change.

Power
~~~~~

OpenROAD reads the typical Liberty of the standard cells and of the SRAMs (1.20 V, 25 C), the database,
``constraints/func.sdc`` with ``::clock_tree_built`` set and propagated clocks, and the SPEF that the flow writes next
to the database (``6_final.spef`` beside ``6_final.odb``). Without a SPEF the parasitics are estimated from placement
with the platform's ``setRC.tcl``. The script prints which parasitics it used. ``read_vcd`` annotates the activity
under ``askeaton_tb/dut``, and ``report_power`` gives the total. The standard-cell power is the total less the eight
SRAM instances (``report_power -instances``), whose sum must match the report's Macro group.

The activity must come from the dump for at least 95% of all pins and of all flop clock pins. On ``6_final.odb``
196,697 of 199,985 pins (98.4%) are annotated, and all 7,267 flop clock pins. The remainder is of three kinds:

- 3,447 pins of clock buffers whose instance names contain both ``/`` and ``[``, which ``read_vcd`` does not resolve.
  Their activity is propagated from the annotated clock-gate outputs.
- 1,032 SRAM data outputs and the ``D`` pins of the capture flops behind them, for which the analysis keeps no
  activity, so the internal power of those inputs is left out on both sides.
- 258 pins on the free-running ``cfg_clk`` tree and on the ``core_clk`` tree ahead of the root gate, which take the
  clock's own activity, which matches the dumped activity there.

The check fails when the ratio exceeds 0.15 or the annotation falls short. It also fails on a missing tool, file or
FIGURE line, fewer than two status beats, a bench failure, a difference between the RTL and gate-level lines, an
OpenROAD error, an unparsed line in either power report and a time-out (3,600 s for each tool run, ``--timeout``).

Results
~~~~~~~

=================== ================ ============ ============ ======== ====== ==========
database            parasitics       idle (mW)    workload     ratio    result runtime
                                                  (mW)
=================== ================ ============ ============ ======== ====== ==========
``4_cts.odb``, run  placement        1.988        61.073       0.0325   pass   596 s
04                  estimate
``6_final.odb``     ``6_final.spef`` 1.997        62.391       0.0320   pass   639 s
``6_final.odb``,    ``6_final.spef`` 1.979        51.584       0.0384   pass   205 s
run 11 (8 lanes)
=================== ================ ============ ============ ======== ====== ==========

The first two rows are of the 16-lane netlist. On the 16-lane ``6_final.odb`` the idle figure is 1.560 mW internal, 0.422 mW switching and 0.016 mW leakage power. The workload
figure is 41.191 mW internal, 21.185 mW switching and 0.016 mW leakage power, and the SRAMs add 13.451 mW to it. Of the
idle power, 87% is in the clock network that keeps running (the ``cfg_clk`` tree and the ``core_clk`` tree up to the
root gate). Of the runtime, building the gate-level simulator takes about 420 s at 4 jobs, the RTL simulator 30 s, the
two gate-level runs 140 s side by side and the two power analyses about 35 s. The script keeps both simulators under
``build/idle_power`` and builds them again only when an input changes, so a second run on the same database takes
about 170 s.

The check was seen to fail (exit 1) on these inputs, with ``6_final.odb``:

================================================================ ========================================================
bad input                                                        result
================================================================ ========================================================
idle activity taken from the workload window                     idle 62.391 mW, ratio 1.0000
(``--idle-from-workload``)
netlist copy with the root gate enable tied high (``GATE`` of    first status beat of the gate-level workload run at
``u_core_clock_gate.u_icg`` on ``1'b1``, ``--netlist``)          33,814 ns, of the RTL run at 33,843 ns (4 core cycles
                                                                 later). With the idle window taken from the copy's own
                                                                 sleep run, it idles at 18.471 mW, 0.296 of the
                                                                 workload figure above.
missing database                                                 missing database
``verilator`` not on the path                                    verilator not found
================================================================ ========================================================

The bad netlist was made under ``build/`` and is not part of the repository. The check is run with
``python3 scripts/idle_power.py``. ``--odb FILE`` takes another database, ``--netlist FILE`` simulates another netlist
with the instance names of the database, and ``--out DIR`` moves the run folder from ``build/idle_power``.

The simulation has zero delay apart from the flop delay, so it shows no glitches. The workload figure is therefore
low, which makes the ratio pessimistic. The check covers one workload interval with one seed and the typical corner
only. The figures on ``4_cts.odb`` come from placement parasitics, and 685 drivers of ``6_final.odb`` have no net in
the SPEF (open outputs and unused inputs). The cell models come from the Liberty and the clock-gate model is written by
hand, so the kit's own cell models are not used in this check.

Release 1.2 checks
------------------

Release 1.2 changes no RTL, bench, model or case: its sign-off configuration runs release 1.1's patched bench on the
patched sources, and ``signoff lock`` compares the bench, its cases and the ECO's bench and model patches with the
locked copies. Three checks of the project's own were added or changed for it, and each was seen to fail on a bad
input.

=================================================== ================================== ==================================
check                                               bad input                          outcome
=================================================== ================================== ==================================
``make clocks`` with release 1.2's limits (mean     release 1.1's final database with  fail: mean 3.511 ns, spread
latency and spread of ``core_clk`` at slow, largest the same limits on the command     0.924 ns, slew 171.13 ps, all over
clock-pin slew at slow)                             line                               their limits
``scripts/lef_pins_check.py`` (pins, their order    its self-test: a moved pin, two    each fails with its own message;
and the size against a reference LEF)               pins swapped, a pin without shape  the same LEF passes
``scripts/gate_activity.py`` (clock-gate and port   its self-test: an activity file    fails, naming the port
activity of a sign-off power run)                   without the ``cfg_clk`` port
=================================================== ================================== ==================================

``make clocks`` takes its limits from ``CLOCK_MEAN_MAX_NS``, ``CLOCK_SPREAD_MAX_NS`` and ``CLOCK_SLEW_MAX_PS``, which
only the release 1.2 flow variant sets. The clock-pin slew is the largest over the slow and fast corners that the
check loads, which is the slow corner's. ``scripts/check_floorplan.py`` now traces scan flip-flops to their clock port
through delay cells too; without that it found no clock for any chain of release 1.2 (run 19).

The routed-block clock balance of release 1.2 (``flow/clock_power/eco_balance.tcl``) is a flow stage, not a check:
``make clocks`` judges its result on the final database. It stops the flow (``FLW-0952``, ``FLW-0957``,
``FLW-0959``, ``FLW-0962``) when a tree pin has no ``core_clk`` arrival or when a net or pin that it edits is missing
from the extraction; none of these was provoked on a bad input. Its branch that puts delay cells in front of the
earliest points has not run on this design (runs 22 to 24 only took cells out), so it is untested. It first ran in
release 1.3's run 26, where it stopped on ``FLW-0957`` (section Release 1.3 checks).

``make tree-power`` splits the clock network's power by part. It is a report and judges nothing, and it propagates
the gates' activity through the buffers rather than reading every pin's activity from the simulation, so its sum
differs from sign-off's ``clock_power_mw`` (23.35 against 23.16 mW on release 1.1).

Release 1.3 checks
------------------

Release 1.3 runs the locked bench of release 1.1 (the patched ``tb/``, ``tests/cases/`` and the ECO's bench and
model patches) on the grade's sources, which are release 1.1's with the grade's two RTL changes (``det_acs`` and
``loop_ctrl``, Askeaton-IDD specification, section 150 MHz grade). The bench, the model and the cases are not
changed; the grade's design file states the periods of 6.666 and 13.332 ns, so every bench run is clocked at the
grade's period. On the grade's RTL (``signoff run signoff/askeaton_150mhz.toml --only
lock,design,bench,coverage,mutants``):

======================= ================= ================= =========
figure                  result            bar               draw
======================= ================= ================= =========
bench runs              12 of 12 pass
lines                   99.62 %           90 %
branches                98.86 %           90 %
mutants, all            96.7 % (29/30)    85 %              seed 1
mutants, control        80 % (16/20)      70 %              seed 1
bench_burst_cycles      5,452             5,452 (goal)
======================= ================= ================= =========

The survivors are release 1.1's five, with the reasons given above: its 7 is 6 here, and 92, 97, 102 and 107 keep
their numbers. The one mutant drawn in ``det_acs`` (the load condition of the
half maxima) is caught by ``saturate``; none is drawn in the grade's new logic, so the carry-save candidates and the
status gate's write select are tested by the bench's results and by sign-off's equivalence and gate-level runs alone.
The bench cannot change in this release, so no better test was written for the survivors.

The ACS change is exact only once a recursion's metrics descend from a start (specification, section 150 MHz
grade). A one-hot assertion on the select, first written into the grade's ``det_acs``, fired 240 times in the
four-state run, on the second backward unit's 16 steps before its first start of a pass, and was removed. That run
also showed that the four-state check read only the bench's own error lines. ``scripts/fourstate_check.py`` now
fails on the simulator's ``ERROR:`` and ``FATAL:`` lines too, and it failed on that RTL with 240 error lines before
the assertion came out. No other check was added for the grade. ``make clocks`` holds the grade to a mean of 2.5
ns, a spread of 0.60 ns and a slew of 150 ps at slow (``CLOCK_SLEW_MAX_PS`` of the variant); the census
(``flow/census.tcl``) is a report and judges nothing.

The routed-block balance's branch that delays the earliest points ran in run 26 and stopped on ``FLW-0957``: it
looked an escaped instance name up among the extraction's plain names. Fixed, it ran two rounds there (33 and 8
points delayed) and raised the mean, which is why the grade's balance window is 0.55 ns. In run 28 it did not run.

Release 1.4 checks
------------------

Release 1.4 runs the locked bench of release 1.1 with the steps of the reset and flush repair
(``repair/resets/bench.patch``) on release 1.3's sources with the repair (``repair/resets/rtl.patch``). The model and
the cases are not changed. The bench patch adds three groups of steps to existing runs, so sign-off still runs the
twelve locked runs:

- ``cfg_reset`` ends with the write steps (also ``+test=cfg_reset_write``). A write of ``CTRL`` = 0x5 is handshaked,
  and ``cfg_rst_n`` falls 0.15, 1.15, 2.15 or 3.15 ``core_clk`` cycles later and stays low for 3,000 cycles. A burst
  of noise taken during the reset must report 0x0024, the status of ``CTRL`` = 0x5, and ``CTRL`` must read its default
  after the reset. Each delay runs with the core asleep and with a status beat held. The same delays follow a
  FLUSH handshaked 300 cycles after the last sample of a noise burst being decoded at ``CTRL`` = 0xD, and that burst
  must be dropped.
- ``flush`` ends with the mid-pass steps (also ``+test=flush_mid_pass``). At ``CTRL`` = 0x5 a FLUSH is handshaked 0
  to 33 (every third cycle), 1,354 to 1,396 (every third cycle) or 36, 40, 700, 1,350, 1,399, 1,402 and 1,408
  ``core_clk`` cycles after a burst's last sample, which covers the start of its first and of its second detector
  pass in both ``cfg_clk`` phases. The core must sleep within 8 ``cfg_clk`` cycles. A second burst 300 cycles later
  has ``CTRL`` = 0x1 written 3 to 6 cycles after its last sample, and it must run with 0x5 and give its first beat no
  later than an undisturbed burst does (2,732 cycles after its last sample at 0x5, 1,368 at 0x1).
- ``scan_mode`` reads ``STATUS`` at the first ``cfg_clk`` edge of a core reset in test mode, where the synchronizers
  pass the port, and expects ``CORE_RESET`` set.

On release 1.3's sources with the bench patch (run 30) ``cfg_reset_write`` fails with 6 errors: at delays 0.15 and
1.15 the burst reports 0x00C8 instead of 0x0024, asleep and awake, and the FLUSH keeps the burst being decoded
(STATUS 0x12). ``flush_mid_pass`` fails with 2 errors: for a FLUSH 0 to 30 and 1,360 to 1,393 cycles after the last
sample the next burst runs with 0x1, and for 0 to 36 and 1,360 to 1,399 its first beat comes up to 41 cycles late.
Both pass on the repaired RTL, as do the other ten runs.

A zero-delay simulation cannot show a reset whose assertion reaches a register's input just before an edge.
``scripts/reset_data_check.py`` finds such paths in the RTL. It elaborates the design with Yosys, follows each reset's
asynchronous assertion from its port through the registers that it clears and through combinational logic, and fails on
every register that keeps its value through that reset (no reset, a synchronous or a held reset, or the other domain's
reset) and takes such a path at its data or enable input. Only the synchronizer stages may take a reset as data. It is
structural: a path that no input sequence can sensitize is still flagged, registers with no reset in the reset's own
domain are left out and listed as not checked, and a register cleared by ``reset_hold`` or ``reset_level_sync`` counts
as held. Its self-test design holds three unlawful paths, which it flags, and four lawful ones, which it does not.

======================================== ============================== =============================================
sources (run 30)                         result                         violations
======================================== ============================== =============================================
release 1.0 (``design.json``)            fail, 43 violations            14 of ``core_rst_n`` (34 bits), 29 of
                                                                        ``cfg_rst_n`` (49 bits)
release 1.3                              fail, 46 violations            14 of ``core_rst_n`` (34 bits), 32 of
                                                                        ``cfg_rst_n`` (55 bits)
release 1.4                              pass                           0; 1 allowed (``u_cfg_core_reset_level``'s
                                                                        first stage)
======================================== ============================== =============================================

Among the violations of release 1.3 are those of the faults that the repair removes: the write channel's held
halves cleared by ``cfg_rst_n`` ahead of ``CTRL`` and ``cmd_flush_toggle``, the core reset used as data by
``core_reset_seen``, ``abort_seen``, ``core_clock_enable`` and ``s_axi_rdata[3]``, ``status_accept`` at
``done_toggle`` and ``bursts_held``, and the core's view of the configuration reset, which fell at once, at the
outer loop's state and ``smp_buffer``'s copies.

On release 1.4's RTL (``signoff run signoff/askeaton_150mhz.toml --only lock,design,bench,coverage,mutants``, run 30,
and ``--only mutants --seed 2``):

======================= ================= ================= =========
figure                  result            bar               draw
======================= ================= ================= =========
bench runs              12 of 12 pass
lines                   99.63 %           90 %
branches                98.65 %           90 %
mutants, all            100 % (30/30)     85 %              seed 1
mutants, control        80 % (16/20)      70 %              seed 1
mutants, all            96.7 % (29/30)    85 %              seed 2
mutants, control        90 % (18/20)      70 %              seed 2
bench_burst_cycles      5,452             5,452 (goal)
======================= ================= ================= =========

The lines and branches not reached are those of release 1.3 and one more: the branch of ``loop_ctrl`` that limits a
flush's drop to the bursts held. Only a core reset that races the edge of a flush reaches it, and a zero-delay
simulation cannot make that race.

The first draw on the repaired RTL, before the ``scan_mode`` step was added, left mutant 18 of the all draw alive
(the scan bypass of ``u_cfg_core_reset_level`` removed, so that the configuration side saw a core reset two edges
late in test mode). The step catches it. The survivors of the control draw:

====== =========================================== ===================================================================
mutant change                                      reason no test catches it
====== =========================================== ===================================================================
93     ``loop_ctrl``: ``dec_abort`` pulsed on a    In every other state the decoder is idle: the outer loop starts a
       command in every state, not only in         decoder pass only in ``DECODE``, and it leaves ``DECODE`` when the
       ``DECODE``                                  pass ends. Clearing an idle decoder's sequences and tags changes
                                                   nothing.
100    ``det_ctrl``: ``difference_write`` never    As mutant 97 of release 1.1 above.
       reset
104    ``bit_out``: yields to the detector's reads As mutant 101 of release 1.1 above.
       of the wrong macro
105    ``loop_ctrl``: bit 3 of ``passes`` set when A command in ``DECODE`` drops the burst, and a take loads
       a command drops the burst in ``DECODE``     ``passes`` with 0 before any use.
====== =========================================== ===================================================================

The second draw leaves three survivors, one set aside by signoff's rule for changes that reach no output:

====== =========================================== ===================================================================
mutant change                                      reason no test catches it
====== =========================================== ===================================================================
1      ``loop_ctrl``: the status gate does not     As mutant 1 of release 1.1's second draw above (``burst_status``
       open for the held core reset                not cleared by the held reset).
94     ``dec_top``: ``pass_end_write`` not cleared A pass's end then reaches ``dec_done`` two edges after the abort,
       by ``dec_abort``                            when the outer loop is idle or in the next burst's first detector
                                                   pass, and both ignore ``dec_done``.
95     ``det_ctrl``: ``backward_enable`` one cycle As mutant 93 of release 1.1's second draw above.
       late at the start of a pass
====== =========================================== ===================================================================

The four-state and half-word checks pass on release 1.4's sources (run 30).

Weaknesses of the release 1.4 checks:

- ``event_sync`` and ``reset_level_sync`` are there for metastability, which no simulation here models. Their
  effect is checked only structurally, by the reset data check.
- No check judges the value that an ``event_sync`` register takes while a reset's clears race through the logic in
  front of it. Two such faults of the repair (design review, rows R2 and R3) were found by working cases through
  small delay models outside the repository, and their fixes rest on the argument given there. The reset data check
  also leaves out registers without a reset in the reset's own domain, and ``event_sync`` is one of them.
- A sweep of the FLUSH over every cycle from 0 to 2,721 after a burst's last sample at ``CTRL`` = 0x5, run during
  that review with a probe bench that is not in the repository, found the next burst taken on time at every offset
  and no posterior write of the ended pass after the second edge. It was not run at other settings of ``CTRL``, with a
  second burst ending its reception around the FLUSH, or on the E memories' writes.
- The write steps step the fall of ``cfg_rst_n`` in whole ``core_clk`` cycles from 0.15 of a cycle after the
  handshake. The fall between the handshake edge and 0.15 of a cycle after it is not stepped.
- The mid-pass steps place the FLUSH against the start of detector passes. A FLUSH against the start or the end of a
  decoder pass is reached only by the FLUSH sweep of ``flush``, which judges the outcome, not the take of the next
  burst.
- The bench checks that the core sleeps after a mid-pass FLUSH, not that the ended pass makes no memory write after
  the second edge. The next burst's results would show a write into its own data.
