Askeaton-IDD design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set
of cases was raised later from the same two documents. Each finding below was worked as a concrete failing case
against the plan. The fix is now part of the Askeaton-IDD specification, and the last column names the test, check or
flow run that covers it. Bench runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every trellis offset is even, so the even and odd states never meet. With the carrier on one grid the halves
       drift apart by more than 256 within about 20 symbols, a 9-bit modulo compare then picks the wrong half and the
       LLRs saturate with arbitrary sign.
     - serious
     - The halves are never compared modulo. A 10-bit saturating half difference per recursion, updated from the
       modular change of each half's maximum, offsets the odd half before the maximum across halves.
     - model self-test (fixed point against a float max-log detector, carrier on each grid); bench ``workload``
       (carriers on both grids, bit-exact)
   * - R2
     - Full-scale a-priori terms make the candidates into one state differ by more than 256, so the modulo compare
       selects a wrong metric.
     - serious
     - The a-priori term is the LLR shifted right by two (at most 32 per bit) and the projection is scaled to at most
       45, which bounds the candidate spread at 218. The model asserts the bound on every symbol.
     - model self-test with saturated a-priori inputs; bench ``saturate``
   * - R3
     - The first detector pass of a burst reads the bank of the burst two earlier (or unknown values after power-up),
       which biases every LLR of the new burst.
     - serious
     - In the first iteration the a-priori term is zero and the detector writes its output as the posterior without
       reading the bank.
     - bench ``workload`` (four back-to-back bursts, bit-exact); gate simulation from random starts
   * - R4
     - With 8 lanes, edge and posterior words of two groups alias and a full-word write destroys the partner group's
       values.
     - serious for the fallback
     - Built with 8 lanes. A decoder write enables one parity of the posterior word and one half of the edge word
       through the macros' bit masks, and detector writes enable the whole word (Eight-lane review below).
     - bench ``half_words`` (masks, untouched partner bytes, partner reads in flight) and every bit-exact run; a
       posterior mask forced to all ones fails bench ``noise``
   * - R5
     - The last burst before a quiet period ends while ``dec_ready`` is low, and the core sleeps with beats pending.
     - minor
     - ``core_idle`` requires the status beat to have been accepted.
     - bench ``sleep`` (``dec_ready`` low across the end of the last burst)
   * - R6
     - A reset of one domain alone clears a toggle or a copy and makes or loses an event in the other domain, and an
       asynchronous assertion moves crossing signals between clock edges.
     - serious
     - Crossing registers are reset synchronously after a hold time, receiving copies follow incoming toggles while
       either side is in reset, and each domain sees the other's reset through a synchronizer.
     - bench ``core_reset``, ``cfg_reset``, ``both_resets``
   * - R7
     - The wake controller closes the root gate on a stale idle one cycle after a command opened it, and the command is
       left half done.
     - serious
     - Wake sources are levels (a command not yet returned, ``smp_valid`` while enabled, a core reset), and the gate
       closes only when none is active and 8 ``cfg_clk`` cycles have passed since it opened.
     - bench ``sleep`` (register access in each cycle around the closing), ``flush``
   * - R8
     - The configuration registers cannot fill a chain as long as the core chains.
     - minor
     - Chains 1 to 7 are balanced within 10% and chain 0 is shorter.
     - floorplan and scan check in CI; scan shift check on the final database of run 07 (chain 0: 237 on
       ``cfg_clk``, chains 1 to 7: 1,002 to 1,003 on ``core_clk``, every chain shifted bit for bit)
   * - R9
     - The west strip cannot hold the detector at the planned density.
     - serious
     - The detector is placed in band 2 beside S and runs into the south of the strip. Band and strip sizes follow
       the synthesized areas of the units.
     - placed run's density map and global-route overflow (runs/)
   * - R10
     - The outline was sized before scan, which adds about 0.13 mm2 and raises the starting utilization above 53%.
     - serious
     - The core area is the scan-inserted cell area plus the macro area, divided by 0.53, and is derived again at each
       synthesis until the RTL freeze.
     - utilization check in CI on the placed design
   * - R11
     - The ``cfg_clk`` register that samples ``smp_valid`` can miss the port-register skew when the small cfg tree
       arrives early.
     - minor
     - The cfg tree is balanced to the core tree, or the register is listed as clocked apart with its reason.
     - sign-off clocks check on the final database of run 07: port-register skew passed in both modes at every
       corner; ``flow/clocks.tcl`` on the same database puts the ``smp_in`` registers on ``cfg_clk`` within the
       0.5 ns limit of the ``cfg_clk`` mean (-0.093 ns slow, -0.035 ns fast)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A core reset falls between two core edges while the burst-done toggle and the cfg copy are both 1. The toggle
       is reset at the next core edge, before the cfg side sees the reset, and a burst that never finished is counted.
       A cfg reset in the last core cycle before a cfg edge gives the core a false command in the same way.
     - serious
     - Outgoing toggles and levels are held until their domain has been in reset for 8 ``core_clk`` or 4 ``cfg_clk``
       cycles, so the other side already sees the reset, and only then reset synchronously. The minimum reset is 6
       ``cfg_clk`` cycles.
     - bench ``both_resets`` (one-domain resets swept over both clock phases around a burst-done event and a FLUSH)
   * - C2
     - ``smp_valid`` rises one core cycle before the gate closes. The core raises ``smp_ready`` at the same edge at
       which the controller closes the gate, and two samples are taken while the core has no clock.
     - serious
     - After reporting idle the core raises ``smp_ready`` only after seeing ``smp_valid`` on four of its clock edges,
       and drops ``core_idle`` when it does.
     - bench ``sleep`` (``smp_valid`` rising at several offsets around the closing, bit-exact output)
   * - C3
     - A wake that brings no burst (a command, or a cfg reset alone) leaves idle high, so the rule "idle has been low
       since the gate opened" never lets the gate close again.
     - serious
     - The controller ignores idle for 8 ``cfg_clk`` cycles after each opening and then may close the gate.
     - bench ``sleep`` (FLUSH with nothing to drop while asleep)
   * - C4
     - The two clock ports can be misaligned by the chip's unshared clock branches, which no constraint includes, so a
       crossing closed at zero hold slack fails in the chip.
     - serious
     - The integration notes state the allowed misalignment, and the constraints add it to the setup and hold
       uncertainty between ``core_clk`` and ``cfg_clk`` in both directions.
     - ``func`` mode constraints, timed in every placed run

Eight-lane review
-----------------

The change from 16 to 8 lanes changed the decoder's word maps, schedule and writes, so the changed sections of the
specification were reviewed again before the 8-lane RTL was frozen, from the requirements and the plan only, by working
the cases below with cycle numbers. Group ``g`` of layer position ``L`` reads place ``p`` in cycle ``48L + 6g + p`` of
a pass and writes it in ``48L + 6g + 12 + p``. No case gave a wrong LLR, a lost message or a stall, and the faults found
are in the text of the specification and in one model check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - case
     - severity
     - fix
     - covered by
   * - L1
     - R4 on layer 0, column 0 (shift 17), word 1: group 0 reads it in cycle 0 and writes the even parity in 12, group
       4 reads it in 24 and writes the odd parity in 36. No partner write falls between a group's read and its write,
       so the stated reason for the masks (a whole-word write would restore values read before the partner's write)
       was wrong. The masks are needed because the write data hold only the group's own values, duplicated.
     - minor
     - The specification gives the right reason.
     - bench ``half_words``; a posterior mask forced to all ones fails bench ``noise``
   * - L2
     - The two-port macros have no conflict handling, and the kit's simulation model returns the old word when port A
       reads the word that port B writes. The specification did not state the rule that the design relies on.
     - minor
     - The specification forbids a port-A read of the word written in the same cycle. The scoreboard keeps it in P and
       the 14-cycle spacing of the partner groups keeps it in E.
     - bench ``half_words``
   * - L3
     - A read of a word whose other parity is still pending: the partner reads 12 cycles after the first write, and
       layers 7 and 0 (column 8) meet 17 cycles apart back to back or 31 with the changeover. The one-bit-a-word
       scoreboard stalls only from a loop of 19 cycles, so the budget's 0 stalls holds. The specification did not say
       that at most one write per word is pending, which the one-bit scoreboard needs.
     - minor
     - The specification states it, and that the groups run in order (pairing the partners costs 224 stalls a pass).
     - model self-test (schedule, 0 stalls)
   * - L4
     - The model's check that the scoreboard stalls on a long loop used a loop of 30 cycles, where at 8 lanes it stalls
       only on the false link between partner parities.
     - minor
     - The check uses a scoreboard with a bit a parity and a loop of 48 cycles, which meets a true hazard on column
       8. It fails with the scoreboard removed.
     - model self-test (schedule)
   * - L5
     - The edge read and write cycles were not given, although partner groups share edge words without a scoreboard.
     - minor
     - The edge word is read with the posterior word and written 10 cycles later, 14 cycles before the partner's read.
     - bench ``half_words``
   * - L6
     - First pass with half words: every half of all 192 edge words is written in each first pass, and a stale half
       (older burst, unknown after power-up) is read only in a first pass, where it is forced to zero.
     - none
     - none needed
     - model self-test (stale bank); bench ``workload``
   * - L7
     - ``bit_out`` and the detector: the posterior word map did not change, so ``bit_out`` reads the same words, and
       the detector writes whole words. The rule that the posterior mask is all ones outside decoder writes was not
       stated.
     - minor
     - The specification states it.
     - bench ``half_words`` (detector writes enable whole words); bench ``workload``
   * - L8
     - The budget: 4 x 565 + 8 x 396 + 12 x 2 = 5,452 cycles, 348 under 5,800 (4 x 566, 5,456 and 344 since the
       fetch register). The decoder pass is 8 layers of 8 groups
       of 6 reads and 12 cycles of drain.
     - none
     - none needed
     - bench ``workload`` (``FIGURE burst_cycles``)

Fetch register review
---------------------

The posterior word that the detector selects is registered before its a-priori arithmetic (the fetch register), and
each later detector pass reads the posterior one cycle earlier and takes one cycle more. The change came after the RTL
freeze, because the routed block missed setup on the a-priori path (run 11). It was reviewed against the specification
and the RTL before integration, with cycle numbers counted from ``det_start`` of a later pass. Read ``f`` is issued in
cycle ``f + 1``, selected from its capture register in ``f + 3``, held in the fetch register in ``f + 4`` and written
to its a-priori slot by ``f + 5``. Every a-priori slot write and detector posterior write was the same in value and
order as before the change in 11 bench runs, one cycle later in later passes. No case gave a wrong result.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - case
     - severity
     - fix
     - covered by
   * - A1
     - The bench's budget constant stayed at 5,452 while the regenerated budget is 5,456, and the workload run now
       measures 5,452, so the check passed with no margin against a stale figure.
     - minor
     - The bench's budget is 5,456.
     - bench ``workload`` (``FIGURE burst_cycles``)
   * - A2
     - The verification plan and L8 gave 5,452 as the schedule's total.
     - text
     - Both give 5,456.
     - none (text)
   * - A3
     - The README gave the RTL as frozen at 019393a and the throughput of run 11.
     - text
     - The freeze moves with this change, whose commit names run 11's path report as the reason. The throughput comes
       from the next whole run.
     - none (text)
   * - A4
     - The model adds one cycle to all four detector passes, but the first pass reads no posterior and does not change
       in the RTL (561 cycles from ``det_start`` to ``det_done``). Later passes go from 566 to 567 cycles, so a burst
       takes 3 cycles more (5,449 to 5,452) and the model 4 more (5,452 to 5,456).
     - none
     - none needed. The model stays an upper bound.
     - model self-test (budget); bench ``workload``
   * - A5
     - ``fetch_enable`` held at 1 loads the fetch register in every cycle. Every write stays the same and only the
       clock power changes, so a mutant there would survive.
     - minor
     - Listed with the mutants if a draw takes it.
     - none: no functional test can see it
   * - A6
     - Narrowed or shifted fetch windows, and a select one cycle late, were each run against the bench. ``noise`` and
       ``handshake`` fail on all of them, and ``workload`` and ``half_words`` fail on none.
     - none
     - none needed
     - bench ``noise`` and ``handshake``
   * - A7
     - A comment joined two facts with a colon, and one line of the model ran past 120 characters.
     - text
     - Rewritten.
     - none (text)

Configuration copies review
---------------------------

The bench's configuration reset run was extended to clear ``CTRL.ENABLE`` while the root gate is closed, and failed:
a burst waiting with the bit cleared started during the following configuration reset. A first fix made a ``CTRL``
write a wake source. It was reviewed against the specification and the RTL before the block was laid out again, and
the review showed that a ``CTRL`` write within about three core cycles of a configuration reset still failed, because
the core's copies were not loaded on the first edge of the reset. That fix was withdrawn and the copies follow the
rule of the specification's Resets section instead.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - case
     - severity
     - fix
     - covered by
   * - C1
     - ``CTRL.ENABLE`` cleared while the core sleeps, then a configuration reset with a burst waiting: the core kept
       the stale 1 and took the burst during the reset. The copy in ``smp_buffer`` (and ``early_copy`` in
       ``loop_ctrl``) loaded only while the core saw no configuration reset, so the first edge of the reset, which
       wakes the core, did not load it.
     - serious
     - Both copies load on every edge up to and including the first edge at which the core sees the configuration
       reset, and are held from the next edge on, as for the command toggle.
     - bench ``cfg_reset`` (step with the bit cleared while the root gate is closed); it fails on the RTL before the
       fix
   * - C2
     - A ``CTRL`` write up to three core cycles before a configuration reset, with the core awake or asleep: the same
       stale value (one cycle wide before the wake fix, three with it).
     - serious
     - as C1
     - bench ``cfg_reset`` (``CTRL.ENABLE`` cleared 0 to 8 core cycles ahead of the reset, with the root gate closed
       and with a status beat held); it fails on the RTL before the fix
   * - C3
     - The ``CTRL.EARLY_STOP`` copy has no bench step through a configuration reset.
     - minor
     - none in the RTL
     - bench ``cfg_reset`` (``CTRL.EARLY_STOP`` cleared ahead of the reset, a burst offered during it reports 8
       passes); it fails on the RTL before the fix
   * - C4
     - A core reset that overlaps a configuration reset and ends first brings both copies back at 1, so a burst can
       be taken while ``CTRL.ENABLE`` reads 0 on the configuration side until its reset ends.
     - minor
     - none in the RTL. The specification's Resets section states that the core uses the defaults of ``CTRL``
       there.
     - none

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - With edge messages zeroed only in the first pass of a burst and the detector writing ``sat(La + Le, 8)``, a
       converged burst saturates its posteriors near 127, ``P - D`` then holds only part of the decoder's messages,
       and the next pass subtracts the full old messages. Decided bits flip: one burst had no error after iteration 3
       and 197 after the next pass, and 28 of 30 bursts failed at 5 dB.
     - serious
     - The detector writes ``P = Le`` in every iteration and the decoder forces the old messages to zero in the first
       pass of every iteration, so each iteration rebuilds the posterior from the detector output. No burst of 30 at
       5 to 7 dB then failed on either carrier grid.
     - model self-test; bench ``workload`` and ``noise`` (bit-exact, early stop off and on)

Release 1.1 review
------------------

The iteration limit of release 1.1 (``CTRL.MAX_ITERATIONS``) was reviewed the same way, from the requirements, the
specification and the change alone, before the ECO was built. Cycle figures come from the cycle budget (566 cycles a
detector pass, 396 a decoder pass, 1,364 an iteration). Bench runs are those of the ECO's patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - Early stop on, a burst clean after pass 1. The first draft released the burst's slot in S only after the
       detector pass of iteration ``m + 1``, which such a burst never runs, so two such bursts would hold both slots
       and stop the sample stream for good.
     - serious
     - The specification's Outer loop section releases the slot after that detector pass, or when the burst ends or
       is dropped, whichever comes first, as release 1.0 does.
     - bench ``noise`` (the limits stream with early stop on at every limit, and its slot-release check)
   * - I2
     - Software written for release 1.0 writes CTRL = 0x00000003 to enable early stop. Bits 3:2 are then 0, and every
       later burst runs one iteration, with no error.
     - serious
     - None in the RTL: the encoding and reset value are the chip team's. The interface specification's Register
       interface section and the integration notes state that CTRL writes must now carry bits 3:2 (3 for the
       behaviour of release 1.0).
     - bench ``registers`` (read-back of every value of bits 3:2, and strobes other than byte 0 leave them)
   * - I3
     - A CTRL write one core edge before, at and after the edge at which a burst is taken: the take edge is internal,
       so a testbench cannot tell which burst a write reaches.
     - minor
     - The interface specification gives the take edge in port terms (the second ``core_clk`` edge after the last
       sample of an idle core's burst) and states that a write changing CTRL at that edge applies from the next burst.
     - bench ``registers`` (write swept from 3 cycles before to 5 after the last sample, one boundary, both fields
       switch together)
   * - I4
     - A limit written while burst B is still being received: "latched when the burst starts" read as reception gives
       B the old limit, read as decoding gives it the new one.
     - minor
     - The specification and the interface specification say that both fields are latched when the burst is taken
       from S, so a write applies to bursts still being received or waiting.
     - bench ``registers`` (limit written in mid-burst)
   * - I5
     - A core reset during a long configuration reset: the Collisions table gave the value held when the core saw the
       configuration reset, the Resets section the defaults.
     - minor
     - The Collisions row now defers to the Resets section: after a core reset inside the configuration reset the core
       runs with the defaults.
     - bench ``both_resets``
   * - I6
     - The core clock is stopped when a configuration reset begins, so the core's copies of CTRL are loaded only when
       the root gate opens, which the documents did not place against the return of CTRL to its defaults.
     - minor
     - The specification's Resets section states that the configuration reset opens the root gate before the hold
       time ends, so the copies take CTRL as it was, as for a running core.
     - bench ``cfg_reset`` (limit 1 with early stop off written 0 and 40 cycles, and a limit of 2 written 2 cycles,
       ahead of a reset with the root gate closed, then a burst taken during the reset must run 4 or 6 passes)
   * - I7
     - A CTRL write just before ``cfg_rst_n`` falls, and a burst taken just after it rises: whether the write is
       performed and which value the burst runs were not stated at the ports.
     - minor
     - The interface specification's Resets section states that such a write is performed and held for the bursts
       taken during the reset, and that a burst taken in the first few ``core_clk`` cycles after the reset may run
       with the held value or the reset value, and gives that window.
     - bench ``cfg_reset`` (limits written 0, 2 and 40 cycles ahead of a reset, held for a burst taken during it); the
       free window after the reset is not tested
   * - I8
     - The burst bound was given at the reset value of CTRL only, so throughput at a lower limit could not be checked.
     - minor
     - The interface specification gives the spacing of the workload's bursts at every limit.
     - bench ``workload`` with ``+max_iterations=0`` to ``2`` (outside the twelve sign-off runs, run 15), which also
       holds each burst to ``1,364 (m + 1)`` cycles
   * - I9
     - The documents stated a rule of release 1.0 ("every burst reports 8 passes") and overrode it in the next
       sentence.
     - minor
     - Each rule is stated once in terms of ``m``, with the difference of release 1.0 in one note.
     - none (wording)


Release 1.2 clock review
------------------------

The clock plan of release 1.2 (Askeaton-IDD physical design notes, section Clock structure) was reviewed from the
requirements, the specification and that plan alone, at the figures of its clock-tree stage. The cases below were
worked from those figures. Runs are those of the Askeaton-IDD runs record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The largest clock-pin slew at the slow corner read 157.9 ps at the tree stage. Release 1.0's grew by a factor
       of 1.23 from the tree stage to the final database, which would give about 194 ps, over the variant's limit of
       171.1 ps. The pin was a posterior memory's: one leaf drove the four clock pins of ``P2`` and ``P3``, about
       800 um apart, because each memory was placed at its centre rather than at its pins.
     - serious
     - Each memory's clock pins get a leaf of their own at the pins, and leaves are sized to 100 ps at slow instead
       of 110 ps. The tree stage then reads 120.2 ps. The requirement's slow-corner rule applies where the
       constraints limit clock-path slew, which they do not; sign-off judges 150 ps at the typical corner, and the
       variant's own check holds 171.1 ps at slow.
     - ``make clocks`` on the final database (slew at slow), sign-off's clock check (typical), run 21
   * - C2
     - The window of 0.45 ns left 0.51 ns of spread at the tree stage, because a registers subtree was delayed as a
       whole while its own branches differed. Release 1.0's spread grew by 0.26 ns after routing, which would give
       0.77 ns against the limit of 0.60 ns.
     - serious
     - Every trunk buffer inside a registers subtree is a balance point of its own, and the rounds measure again
       after each partial insertion. The window stays at 0.45 ns, because a tighter one raises the mean above its
       limit of 2.5 ns (2.547 ns at the tree stage). The case was borne out in run 19 for another reason: the later
       repairs split the tree's 500 um wires at their own limit of 400 um, and the final spread was 1.34 ns. The
       tree's nets are now held as built after the tree stage. Held, the tree still spread to 0.831 ns after
       routing (run 21). The repair stage of the routed block now balances ``core_clk`` again with the extracted
       parasitics (``flow/clock_power/eco_balance.tcl``): the final spread was 0.456 ns and the mean 2.393 ns
       (run 23).
     - ``make clocks`` on the final database (spread and mean at slow), runs 21, 23 and 24
   * - C3
     - The root gate at the centre of the registers puts the port's wire, its root buffer and two repeaters ahead
       of the gate, where they toggle while the gate is closed.
     - minor
     - Kept at the centre. The root gate beside the port was tried at the tree stage (run 17): the mean latency rose
       from 2.547 to 2.573 ns and the tree's power on the workload from 8.57 to 9.04 mW. Release 1.1 had 40
       ``buf_16`` ahead of its root gate.
     - own step ``idle_power`` on the final database, run 21
   * - C4
     - The grouping rules conflict: groups of even size cannot hold an odd number of leaves, and a cut at a multiple
       of eight can put sinks from both sides of a memory row in one leaf.
     - minor
     - The plan states the order: sinks are first split by band between memory rows (and by memory), then cut at
       multiples of eight within a band. Levels above are of near-equal size, not even.
     - ``make clocks`` (clock nets across a memory row, largest leaf fanout), run 21
   * - C5
     - The insertion delay seen by the chip falls by about 1 ns, and the port registers moved to 0.27 ns from their
       clock's mean at slow.
     - minor
     - ``cfg_clk`` registers are balanced to 0.20 ns, the views are written again from the final database, and the
       integration notes give release 1.2's clock insertion table.
     - sign-off's port skew figure and views check, ``check_views``, run 21
   * - C6
     - The plan did not say whether release 1.0's memory-pin and ``cfg_clk`` chain steps still run in the variant.
     - minor
     - They do not: the variant runs ``flow/clock_power/cts.tcl`` in place of the stock stage and its hook. The
       plan says so.
     - the variant's tree log (no ``FLW-0931`` or ``FLW-0932`` lines), run 21
   * - C7
     - The power table's buffer total did not add up (18.4 mW stated, 18.08 mW summed).
     - minor
     - The text gives 18.68 mW for the tree's buffers, chains and dummy loads together.
     - none (wording)
   * - C8
     - Memory capture: on the gates' subtree the memory clock pins led their capture registers by up to 0.74 ns,
       with no upper bound. After the first routing of the variant (run 18), ``P3``'s ``A_MEN`` missed setup by 0.41
       ns.
     - serious
     - Each memory clock pin is delayed to lead the mean of its capture registers by 0.30 ns at slow, as in release
       1.0.
     - ``make clocks`` (memory lead and input slacks), sign-off's setup check, run 21
   * - C9
     - Delay cells and buffers scale differently over the corners, and the plan gave no fast-corner figure, so hold
       between the clocks at the fast corner could not be judged.
     - minor
     - The fast corner's means and spread are reported by ``make clocks``; hold is repaired by the flow at both
       corners with the shift paths free.
     - sign-off's hold check at the fast corner in both modes, run 21

150 MHz grade review
--------------------

The plan of release 1.3 (Askeaton-IDD specification, section 150 MHz grade, and the physical design notes, section
Release 1.3, the 150 MHz grade) was reviewed from the requirements, the grade's statement of work, the plan, the
census of run 25 and the grade's RTL change, with the grade's tree-stage database of run 26. The cases below were
worked through on those. Runs are those of the Askeaton-IDD runs record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The memory reads do not fail by the clock alone. ``E2``'s ``A_DOUT[16]`` reached its capture register, 49 um
       away, through five ``buf_8`` of the placement stage's design repair (0.52 ns, slack -0.028 ns at the tree
       stage); 111 of the 288 memory outputs carried such a chain.
     - serious
     - The placement hook takes the chains out and holds the memory read nets (``MEMORY_READ_DIRECT``, grade only).
       Every memory read +0.47 ns or better at the tree stage of the trials on run 26's placement.
     - ``make clocks`` (read slack per memory), sign-off's setup check, run 28
   * - G2
     - The lead rule of 0.30 ns was not derived: with the capture register's setup (0.31 ns) and the derate on the
       unshared clock branches, a read keeps about 0.43 ns plus its lead less the net's delay, so a register at the
       pin needs no lead and a buffered one more than 0.30 ns. The tree stage gave ``E2`` a lead of 0.126 ns.
     - minor
     - The physical notes derive the read budget. With the nets unbuffered (G1) the tree stage's target of 0.30 ns
       is kept.
     - ``make clocks`` (lead and read slack per memory), run 28
   * - G3
     - The one-hot assertion that the grade's ``det_acs`` first carried fires on a reachable state: the second
       backward unit steps for 16 cycles of a pass before its first start, on metrics from reset or from the last
       pass, where the modulo compares can form a cycle. The four-state run printed 240 assertion errors and still
       passed, because its check read only the bench's own error lines.
     - serious
     - The assertion is removed and the specification states where the two forms can differ (metrics that no
       output reads, replaced at the start). The four-state check now fails on the simulator's error lines too; it
       was seen to fail on the asserting RTL.
     - ``scripts/fourstate_check.py`` (failed once with 240 error lines, passes on the grade's RTL), the locked
       bench on the grade's RTL, netlists and final netlist (sign-off's bench and gate-level runs)
   * - G4
     - ``dec_ready`` reaches the enable of ``u_loop_ctrl/u_status_gate``, and a gate's clock pin lies before its
       registers, so no rule on the capture registers' latency closes that path (+0.482 ns at 7.30 ns in run 24,
       -0.152 ns at 6.666 ns).
     - serious
     - The gate opens on ``dec_valid & dec_last``, and ``dec_ready`` selects the write of ``burst_status``, at no
       cycle cost.
     - the locked bench (``handshake`` and ``workload`` runs), sign-off's setup check on the ports, run 28
   * - G5
     - The plan named ``MEN`` and ``WEN`` as the memory inputs that bind on setup; at the grade's tree stage
       ``DIN`` binds first, then ``MEN`` and ``REN``, and the hold figures it gave were the tables' fastest entries.
     - minor
     - The physical notes name ``DIN``, ``MEN`` and ``REN`` and give the hold at the block's clock slews.
     - ``make clocks`` (input setup and hold per memory), run 28
   * - G6
     - The census's release 1.2 columns named no database; the release 1.2 results in the working build folder
       were those of run 19, which read every class worse.
     - minor
     - The run record names run 24's final DEF MD5 and its build folder.
     - the run record of run 25
   * - G7
     - The grade's tree stage fails the clock check: mean 2.859 ns against 2.5 ns, largest clock-pin slew at slow
       151.58 ps against 150 ps, with release 1.2's clock plan unchanged.
     - serious
     - The grade's tree window is 0.60 ns with repeaters every 800 um (mean 2.445 ns at the tree stage in the
       trials), and its routed-block balance window 0.55 ns. The slew is judged on the final database.
     - ``make clocks`` on the final database, run 28
   * - G8
     - The plan said that every path loses 0.634 ns; ``cfg_clk`` paths and the AXI4-Lite ports lose 1.268 ns. The
       start value was called the projection plus 64, where it is the projection itself, and the census's decoder
       row held every decoder endpoint, its worst a clock gate's enable rather than the posterior loop.
     - minor
     - The texts are corrected.
     - none (wording)

Reset and flush review
----------------------

Three faults of the reset crossings and of the flush were found in release 1.3 after its release, and are in every
earlier release, because none of them touched these lines (F1 to F3). Their repair, release 1.4
(``repair/resets``), was then reviewed from the faults, the RTL before and after it, the specification, the
interface specification and the testbench, and the cases R1 to R4 were worked through on those. Runs are those of the
Askeaton-IDD runs record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``CTRL`` = 0xF, core idle. A write of 0x5 is handshaked at ``cfg_clk`` edge h, and ``cfg_rst_n`` falls between
       ``core_clk`` edges h+1 and h+2 for 3,000 cycles. The write's held halves and address were cleared by the
       asynchronous reset, so the load enables of ``CTRL`` and ``cmd_flush_toggle`` fell before their edge: a burst
       taken during the reset ran with 0xF, a FLUSH written so was lost, and with unequal delays ``CTRL`` could take
       some bits of the new value. The core also ignored a command from its second edge in the reset, before the
       configuration side's last write.
     - serious
     - The held halves are ``event_sync`` registers and the address register has no reset. Both are cleared, and the
       write is stopped, by the configuration reset's level (``reset_level_sync``), which the core also reads as its
       view of that reset, so its first edge in the reset comes after the last write.
     - bench ``cfg_reset`` (write steps, which fail on release 1.3's RTL with 6 errors), reset data check, run 30
   * - F2
     - ``core_rst_n`` falls less than about 1 ns before a ``cfg_clk`` edge with two bursts held. The configuration
       side's view of the core reset fell at once and was data for ``core_reset_seen``, ``abort_seen``,
       ``core_clock_enable`` and ``s_axi_rdata[3]``, so ``ABORT_COUNT`` could miss the two bursts or count them twice.
       In the core, ``done_toggle`` and ``bursts_held`` took ``status_accept``, which the reset clears, so a beat
       could count as sent and aborted, or as neither.
     - serious
     - The configuration side sees the core reset through a ``reset_level_sync`` on ``cfg_clk``. The core takes the
       status beat, the burst's end and the flush into one ``event_sync`` register, and the held registers follow
       from it one edge later. ``dec_data`` has no reset, because ``burst_status`` takes it.
     - reset data check (46 violations on release 1.3's RTL, none on release 1.4's), run 30
   * - F3
     - ``CTRL`` = 0x5. A FLUSH 0 to 32 or 1,354 to 1,396 ``core_clk`` cycles after a burst's last sample drops the
       burst, but the outer loop reported idle while the dropped pass still ran, the root gate stopped it, and the
       next burst was taken only once that pass had ended: up to 41 cycles late (run 30), with a ``CTRL`` written
       after its last sample.
     - serious
     - The flush ends the dropped pass at once: the outer loop returns to idle and ``det_abort`` or ``dec_abort``
       clears the detector's schedule or the decoder's sequences, tags, pending write-backs and lane rings.
     - bench ``flush`` (mid-pass steps, which fail on release 1.3's RTL with 2 errors), run 30
   * - R1
     - The root gate's enable keeps its value for two edges of a configuration reset, and took ``valid_sample`` and
       ``open_count``, which ``cfg_rst_n`` cleared at once. With the wake cone 0.3 ns and the close cone 0.9 ns, a
       fall 0.6 ns before an edge with the gate open, the core just idle and a sample waiting closed the gate for two
       cycles, or could leave its enable metastable.
     - serious
     - ``valid_sample`` and ``open_count`` are reset synchronously from the configuration level, as the enable is.
     - reset data check, which counts a register cleared by a ``reset_level_sync`` as held; it failed with that one
       violation on the RTL before the fix (run 30)
   * - R2
     - A burst in the detector, a second waiting in S, two held, and a core reset at the edge that takes a flush. The
       clear of ``slot_held`` raises ``waiting_second`` before the other clears land, so the drop count can be taken
       as 3: ``bursts_held`` wraps to 3 and ``ABORT_COUNT`` grows by 6.
     - serious
     - The core limits the drop to the bursts held, so any count taken at that edge leaves each held burst counted
       once, by the flush or by the reset.
     - none: a zero-delay simulation cannot race the clears, and no check judges what an ``event_sync`` register
       takes (Askeaton-IDD verification, section Release 1.4 checks)
   * - R3
     - A long burst's tail, and a core reset at the edge that takes its ``smp_last``. Clearing ``phase`` from
       ``DISCARD`` to ``IDLE`` raises the body-sample term before ``smp_ready`` falls, so ``burst_end`` can pulse and
       count a burst that never existed in ``STATUS.HELD`` and ``ABORT_COUNT``.
     - serious
     - The phases that take a body sample are also kept in a register that resets to 0, so the reset can only clear
       ``burst_end``.
     - none, as R2; the locked bench's runs pass with the register
   * - R4
     - The specification said that ``smp_ready`` is low while ``core_idle`` is high and that the core drops
       ``core_idle`` when it raises ``smp_ready``. With ``core_idle`` behind an ``event_sync`` it falls one cycle
       later, and the ``sleep`` run shows six such cycles.
     - minor
     - The specification gives the cycle. ``smp_valid`` is high in it and keeps the gate open.
     - bench ``sleep``
