Askeaton-IDD specification
==========================

Askeaton-IDD is the decode core of the gateway's return-link burst demodulator. It receives one burst of 512 DQPSK
symbols at a time, runs up to four outer iterations of a noncoherent max-log APP detector and a layered offset min-sum
LDPC decoder, and sends the 512 information bits followed by one status beat. It is one flat hard macro (top module
``askeaton``) on IHP SG13G2 with two clocks, ``core_clk`` at 7.30 ns and ``cfg_clk`` at 14.60 ns.

The ports and registers are specified in the Askeaton-IDD interface specification. This document defines the
arithmetic that the reference model (``model/``) computes bit for bit, the units and their memories, the clocking,
resets, power and test structure, and the floorplan.

Burst format
------------

A burst carries one codeword ``c[0..1023]`` of the code below. Symbol ``n`` (0 to 511) carries the code bits
``c[2n]`` (first bit) and ``c[2n+1]`` (second bit) as a phase increment ``d`` of ``d`` times 90 degrees, Gray mapped:

===== ========== ===========
d     first bit  second bit
===== ========== ===========
0     0          0
1     0          1
2     1          1
3     1          0
===== ========== ===========

The transmitted phase starts from an arbitrary reference that the receiver does not know. The channel adds a carrier
phase and noise. Each sample is signed 8-bit I and Q (I in ``smp_data[15:8]``).

Code
----

The code is a rate-1/2 quasi-cyclic LDPC code of length 1,024 with circulant size 64. Its 8 by 16 base matrix holds the
shift ``s`` of each circulant, or ``-`` where the block is zero. A circulant with shift ``s`` connects row ``r`` of its
block row to bit ``64 j + ((r + s) mod 64)`` of its block column ``j``.

=== === === === === === === === === === === === === === === === ===
row  0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
=== === === === === === === === === === === === === === === === ===
0   17   -   8   -  32   -  15   -   1   0   -   -   -   -   -   -
1   63   -  57   -  60   -  48   -   -   0   0   -   -   -   -   -
2    -  26   -  12   -  62   -   3   -   -   0   0   -   -   -   -
3    -  49   -  55   -   0   -  57   -   -   -   0   0   -   -   -
4   34   -  29   -  13   -   -   -   0   -   -   -   0   0   -   -
5   40   -   3   -   2   -   3   -   -   -   -   -   -   0   0   -
6    -   1   -  48   -  27   -  54   -   -   -   -   -   -   0   0
7    -   3   -  28   -  56   -  63   1   -   -   -   -   -   -   0
=== === === === === === === === === === === === === === === === ===

Block columns 0 to 7 hold the information bits ``c[0..511]`` and columns 8 to 15 the parity bits, so the code is
systematic and the decoded output is ``c[0..511]``. Column 8 has weight 3 and columns 9 to 15 form a dual diagonal, so
the sum of all block rows gives the first parity block directly and the other parity blocks follow row by row. Every
block row has six circulants (48 in all), and no two rows form a cycle of length four.

Layers are the block rows, processed in the order below in every pass. Layers that follow each other in this order
share no block column, except the last and the first of the next pass (column 8). The order of the circulants within
each layer puts column 8 first in layer 7 and last in layer 0, so this pair does not stall either.

======== ========= ===========================
position block row circulant order (columns)
======== ========= ===========================
0        0         0, 2, 4, 6, 9, 8
1        2         1, 3, 5, 7, 10, 11
2        4         0, 2, 4, 8, 12, 13
3        6         1, 3, 5, 7, 14, 15
4        1         0, 2, 4, 6, 9, 10
5        3         1, 3, 5, 7, 11, 12
6        5         0, 2, 4, 6, 13, 14
7        7         8, 1, 3, 5, 7, 15
======== ========= ===========================

The circulant index ``e`` runs from 0 to 47 in this order (``e = 6 position + place``) and addresses the edge memory.

Arithmetic
----------

All arithmetic is two's complement. ``sat(x, n)`` limits ``x`` to the range of an ``n``-bit signed number
(-2^(n-1) to 2^(n-1)-1). ``x >>> k`` is an arithmetic shift right, which rounds toward minus infinity. ``wrap9(x)``
is ``x mod 512`` and ``signed9(x)`` reads a 9-bit value as signed (-256 to 255).

A log-likelihood ratio (LLR) is ``log P(bit = 0) / P(bit = 1)``, so a positive LLR favours 0. A hard decision is 1
exactly when the LLR is negative.

=================================== ============ ==========================================
quantity                            format       range
=================================== ============ ==========================================
sample I, Q                         8-bit signed -128 to 127
posterior P, detector output D      8-bit signed -128 to 127
a-priori term A                     6-bit signed -32 to 31
projection Lambda                   7-bit signed -45 to 45
state metric alpha, beta            9-bit        modulo 512
half difference H                   10-bit       -512 to 511, saturating
edge message R                      6-bit signed -31 to 31
=================================== ============ ==========================================

Detector
--------

Trellis
~~~~~~~

The detector state is the received phase, carrier included, quantized to 45 degrees: state ``s`` (0 to 7) stands for
``s`` times 45 degrees. A symbol with increment ``d`` moves state ``s'`` to ``s = (s' + 2d) mod 8``. Every increment
is even, so the even states and the odd states form two halves that never meet. Each half has four states and every
state of a half is reachable from every state of the same half in one symbol.

Branch terms
~~~~~~~~~~~~

The projection of sample ``n`` on state ``s`` uses a fixed 8-bit rotation table:

=== ==== ====
s      C    S
=== ==== ====
0    127    0
1     90   90
2      0  127
3    -90   90
4   -127    0
5    -90  -90
6      0 -127
7     90  -90
=== ==== ====

``Lambda_n(s) = (I_n C[s] + Q_n S[s]) >>> 9``. Samples that lie beyond a short burst's end are taken as ``I = Q = 0``.

The a-priori term of symbol ``n`` comes from the LLRs of its two bits. In the first iteration ``A0 = A1 = 0``. In later
iterations ``La_k = sat(P_k - D_k, 8)`` for each bit ``k`` of the symbol (posterior less the detector's own previous
output) and ``A_k = La_k >>> 2``. The term of increment ``d`` is

``a_n(d) = (A0 if the first bit of d is 0, else 0) + (A1 if the second bit of d is 0, else 0)``.

Recursions
~~~~~~~~~~

All metrics are 9-bit and wrap. A comparison of two metrics ``x`` and ``y`` takes ``x`` as the larger when
``signed9(x - y) >= 0``, and ``max`` below means this modulo maximum.

Forward: ``alpha_-1(s) = 0`` and ``alpha_n(s) = wrap9(Lambda_n(s) + max over d of [alpha_n-1(s - 2d) + a_n(d)])``.

Backward: for a start symbol ``e``, ``beta_e(s) = 0`` and
``beta_n(s) = wrap9(max over d of [beta_n+1(s + 2d) + a_n+1(d) + Lambda_n+1(s + 2d)])`` for ``n < e``.

Half maxima and half difference: for each recursion and each half ``h``, ``M_h`` is the modulo maximum of the four
metrics of the half. The half difference ``H`` is the true difference of the even half's maximum and the odd half's
maximum, kept in a saturating register, because modulo metrics of the two halves can never be compared. It starts at 0
together with its recursion, and each symbol adds the modular change of each half's maximum:

``H_n = sat(H_prev + signed9(M_even,n - M_even,prev) - signed9(M_odd,n - M_odd,prev), 10)``,

where ``prev`` is the previous symbol of that recursion (``n - 1`` forward, ``n + 1`` backward) and ``M`` of the start
is 0.

Windows
~~~~~~~

The forward recursion runs over the whole burst from ``alpha_-1``. The burst is cut into 32 windows of 16 symbols. The
backward metrics ``beta_n`` used for window ``w`` (symbols ``16w`` to ``16w + 15``) come from a backward recursion that
starts at ``e = min(16w + 31, 511)`` with ``beta_e = 0`` and ``H = 0``: it trains over window ``w + 1`` and delivers
over window ``w``. Window 31 starts at the burst's end and needs no training. Two backward recursion units alternate,
one per window.

Output
~~~~~~

For symbol ``n`` the detector normalizes each half to its maximum, with no wrap-around left:

``alpha^_n-1(s) = signed9(alpha_n-1(s) - M_h,n-1)`` and ``beta^_n(s) = signed9(beta_n(s) - M_h,n)``,

where ``h`` is the half of ``s`` and ``M`` is that recursion's half maximum. The odd half is offset by
``off_odd = -(H_alpha,n-1 + H_beta,n)`` and the even half by 0. For each increment ``d``

``U(d) = max over s' of [alpha^_n-1(s') + Lambda_n(s' + 2d) + beta^_n(s' + 2d) + off(s')]``

in exact signed arithmetic (13 bits suffice). The extrinsic metrics leave out each bit's own a-priori term:

``E0 = max(U(0) + A1, U(1)) - max(U(2), U(3) + A1)``

``E1 = max(U(0) + A0, U(3)) - max(U(1) + A0, U(2))``

and the detector output of bit ``k`` is ``Le_k = sat(4 E_k, 8)``, in the units of the posterior.

Write-back: in every iteration ``D_k = Le_k`` and ``P_k = Le_k``, and in the first iteration nothing is read from the
bank. The posterior restarts from the detector output because the decoder restarts its edge messages in every
iteration. A saturated 8-bit posterior no longer holds the old messages, so subtracting them from ``La_k + Le_k``
would flip decided bits and a burst that has converged would diverge in later iterations.

Metric spread
~~~~~~~~~~~~~

Modulo comparison is correct only while the compared values differ by less than 256. Within one half, with
``|A_k| <= 32`` the a-priori terms of one symbol span at most ``|A0| + |A1| <= 64``, and the projections span at most
90 (two odd states give ``2 x 45``). A forward metric of a half lies within ``64 + 90 = 154`` of the half's maximum,
because every state can be reached from the best state in one step. The four candidates into one state therefore
differ by at most ``154 + 64 = 218``. Backward metrics of one half differ by at most 64 (every state reaches the same
four successors), and their candidates by at most ``64 + 64 + 90 = 218``. The change of a half maximum from one symbol
to the next is at most 154. All of these are below 256, and the reference model asserts each of them on every symbol
it computes.

Decoder
-------

Groups and lanes
~~~~~~~~~~~~~~~~

A layer's 64 check rows are processed as eight groups of ``LANES = 8`` rows, in group order. Group ``g`` (0 to 7)
holds rows ``r = g + 8l`` for lane ``l`` (0 to 7). For the circulant of column ``j`` with shift ``s``, lane ``l`` of
group ``g`` meets bit ``64j + ((g + 8l + s) mod 64)``. With ``q = g + s`` and ``t = floor(q / 4) mod 16`` this bit lies
in posterior word ``(j, k = q mod 4)`` at position ``m = (t + 2l) mod 16``. A group therefore reads one word per
circulant and uses the eight LLRs of one parity of it, the parity of ``t``. The decoder selects that parity, so that
byte ``i`` holds position ``2i + (t mod 2)``, and lane ``l`` takes byte ``(l + floor(t / 2)) mod 8`` of the selection.
The new posteriors are turned back by the negative amount and written through the macros' bit masks to the positions
of that parity only.

Groups ``g`` and ``g + 4`` of a layer read the same posterior words (``q`` differs by 4, so ``k`` is the same and ``t``
differs by one) and use their two parities. They also share the edge words of the layer, in the word's two halves. The
write data carry only the group's own values, each new LLR in both bytes of its pair and the new messages in both
halves, so the bit masks are what leave the partner group's values in place.

The rows of one layer are independent, so the decoded bits do not depend on the number of lanes. The reference model
decodes every test case with 8 lanes to the same bits as with 16.

Lane arithmetic
~~~~~~~~~~~~~~~

For each edge ``i`` (the circulants of the layer in the order above) of a row:

1. ``Q_i = sat(P_i - R_old,i, 8)``, where ``R_old`` is forced to 0 in the first decoder pass of each iteration.
2. ``mag_i = min(|Q_i|, 127)`` and ``sgn_i = 1`` when ``Q_i < 0``.
3. ``min1`` and ``min2`` are the smallest and the second smallest ``mag`` (equal when the smallest occurs twice), and
   ``idx`` is the first edge whose ``mag`` equals ``min1``.
4. ``m_i = min2`` for ``i = idx``, else ``min1``. ``|R_new,i| = min(max(m_i - 1, 0), 31)``, and its sign is the
   exclusive or of ``sgn`` over the other edges of the row.
5. ``P_new,i = sat(Q_i + R_new,i, 8)``.

Stop rule
~~~~~~~~~

A decoder pass is clean when every row's new posteriors have an even number of negative values and no posterior
written in the pass has a sign bit different from the one read. The hard decisions then stayed fixed over the whole pass
and satisfy every check, so a clean pass means a zero syndrome.

Outer loop
----------

A burst runs at most ``m + 1`` outer iterations, where ``m`` is ``CTRL.MAX_ITERATIONS`` (0 to 3, reset value 3). Each
iteration is one detector pass followed by two decoder passes. With early stop enabled (``CTRL.EARLY_STOP``), the
burst ends after its first clean decoder pass, and otherwise after decoder pass ``2 (m + 1)``. Both settings are
latched together when the outer loop takes the burst from S, where its decoding starts. A change of CTRL therefore
applies to every burst taken after it, including one that is still being received or waits in S, and a burst being
decoded keeps the values it latched. The burst's slot in S is released at the end of the detector pass of iteration
``m + 1``, or when the burst ends or is dropped, whichever comes first. A flush that drops the burst in the loop ends
its pass at once: the outer loop returns to idle, and one cycle later ``det_abort`` or ``dec_abort`` stops the
detector's schedule or clears the decoder's read and write sequences, pipeline tags, pending write-backs and lane
rings. The last write of the ended pass reaches its memory at the second edge after the flush is taken, the edge at
which a new burst's pass can start at the earliest. The output is the hard decision of ``P`` for
bits 0 to 511.

=============== ================== ====================== ======================================
``m``           iterations at most decoder passes at most  slot in S released at the latest after
=============== ================== ====================== ======================================
0               1                  2                      detector pass of iteration 1
1               2                  4                      detector pass of iteration 2
2               3                  6                      detector pass of iteration 3
3 (reset value) 4                  8                      detector pass of iteration 4
=============== ================== ====================== ======================================

Release 1.0 has no ``MAX_ITERATIONS`` field and always runs as ``m = 3``. The field was added in release 1.1 as an ECO
on the release 1.0 layout.

The status beat (``dec_data`` of the beat with ``dec_last``) is:

======= ================================================
bits    meaning
======= ================================================
3:0     decoder passes run (1 to 8)
6:4     iterations run (1 to 4)
7       the last decoder pass was clean
8       short burst (``smp_last`` before the 512th sample)
9       long burst (no ``smp_last`` on the 512th sample)
15:10   zero
======= ================================================

Units
-----

=============== ====================================================================== ========
unit            modules                                                                clock
=============== ====================================================================== ========
sample buffer   ``smp_buffer``                                                         core
detector        ``det_top``, ``det_branch``, ``det_acs`` (three), ``det_alpha_store``,  core
                ``det_llr``, ``det_ctrl``
decoder         ``dec_top``, ``dec_schedule``, ``dec_rotator``, ``dec_lane`` (8),       core
                ``dec_hazard``, ``dec_syndrome``
outer loop      ``loop_ctrl``, ``bit_out``                                             core
register file   ``regfile``, ``axi_lite_slave``                                        cfg
wrappers        ``sram_sp_256x64``, ``sram_tp_256x32``, ``clock_gate``,
                ``reset_sync``, ``reset_level_sync``, ``reset_hold``,
                ``event_sync``
=============== ====================================================================== ========

A burst flows west to east. ``smp_buffer`` writes the samples into S. The detector reads them, with the a-priori LLRs
from the posterior memory, and writes its output and the new posteriors. The decoder then runs its two passes over the
posterior and edge memories. After the last pass ``bit_out`` reads the hard decisions and sends them east. The
detector and the decoder never run at the same time.

Size
~~~~

The block was planned at about 31,000 cells with 16 lanes. The flow's synthesis at 16 lanes gave 55,195 cells, so the
lanes were set to 8, the fewest allowed, within the 5,800 cycles a burst that the requirements give for 8 lanes. The flow's synthesis
at 8 lanes (database checksum 1e6b052c639c) gives the counts below, memories included.

================== ========== ==============
unit               cells      area (um2)
================== ========== ==============
``u_det_top``      38,903     531,000
``u_dec_top``      6,945      114,000
``u_regfile``      1,067      18,900
``u_loop_ctrl``    811        13,100
``u_smp_buffer``   363        9,840
top level          381        783,000
total              48,470     1,470,000
================== ========== ==============

The top level holds the eight memories (767,047 um2), their wrappers and the reset and clock cells. The detector
alone is about 39,000 cells: three radix-4 add-compare-select units with their branch terms, the LLR unit, the sample
and a-priori window buffers and the alpha store, none of which depend on the lane count. The planned size is therefore
corrected to about 48,500 cells. No unit was cut or padded to approach the first estimate.

Memories
--------

======== ================================= ========= ==============================================
instance macro                             count     contents
======== ================================= ========= ==============================================
S        RM_IHPSG13_1P_256x64_c2_bm_bist   1         samples, two slots of 128 words
P0 to P3 RM_IHPSG13_2P_256x32_c2_bm_bist   4         posteriors and detector outputs, 8-bit LLRs
E0 to E2 RM_IHPSG13_2P_256x32_c2_bm_bist   3         edge messages, 6-bit
======== ================================= ========= ==============================================

Sample word: address ``{slot, word}`` with ``word`` 0 to 127. Symbol ``4 word + i`` lies in bits
``16i + 15 : 16i`` (I in the upper byte).

Posterior word: address ``{bank, region, j, k}`` (1, 1, 4 and 2 bits). ``bank`` is the burst number's parity,
``region`` 0 holds ``P`` and region 1 holds ``D``. Word ``(j, k)`` holds the LLRs of bits ``64j + k + 4m`` for
``m = 0`` to 15, with ``m`` in bits ``8m + 7 : 8m`` of the 128-bit word. Macro ``Pi`` holds ``m = 4i`` to
``4i + 3``. The eight symbols ``8i`` to ``8i + 7`` of a block column therefore lie in macro ``Pi`` alone, in its four
words ``k = 0`` to 3. A decoder write enables the bytes of one parity of ``m`` in every macro (mask ``00FF00FF`` for
even, ``FF00FF00`` for odd), and a detector write enables the whole word.

Edge word: address ``4e + (g mod 4)`` (0 to 191) for edge ``e`` (0 to 47, in layer order) and group ``g``. Groups 0 to
3 use the lower half (bits 47:0) and groups 4 to 7 the upper half (bits 95:48). Lane ``l``'s message lies in bits
``48h + 6l + 5 : 48h + 6l`` of the 96-bit word for half ``h``, and macro ``Ei`` holds bits ``32i + 31 : 32i``. A write
enables the bits of its half only:

====== ============ ============ ============
half   ``E0``       ``E1``       ``E2``
====== ============ ============ ============
lower  ``FFFFFFFF`` ``0000FFFF`` ``00000000``
upper  ``00000000`` ``FFFF0000`` ``FFFFFFFF``
====== ============ ============ ============

Lane 5 of the lower half and lane 2 of the upper half straddle two macros.

The two-port macros have no conflict handling, so a port-A read must never address the word that port B writes in the
same cycle. In P the hazard scoreboard keeps this rule, and in E the spacing of the partner groups keeps it.

Every macro is wrapped with a capture register on its read data, and no logic lies between the macro's output and that
register, because read data arrives 5.2 to 5.5 ns after the clock at the slow corner. A read requested in cycle ``c``
is in the capture register in cycle ``c + 2``. The two-port macros read on port A and write on port B. ``A_DLY`` and
``B_DLY`` are tied to 1 and the BIST inputs to 0.

Unit interfaces
---------------

The units meet in ``askeaton``. All of these signals are on the gated ``core_clk`` and registered at their source
unless marked.

Sample buffer to outer loop: ``slot_full[1:0]`` (a complete burst waits in the slot), ``slot_length_0``,
``slot_length_1`` (10 bits, samples written, 1 to 512), ``slot_short[1:0]``, ``slot_long[1:0]``, and from the outer
loop ``slot_release[1:0]`` (one-cycle pulse). Bursts are taken in arrival order. The sample buffer also gives
``burst_end``, which is not registered and is high in the cycle in which the last sample of a burst is taken. The outer
loop gives it ``loop_idle`` (no burst in the loop or in ``bit_out``) and ``bursts_held``, and the sample buffer drives
``core_idle``. The sample buffer owns S. The detector
reads it through ``det_s_rd_en``, ``det_s_rd_addr[7:0]`` and ``s_rd_data[63:0]`` (latency 2) and has priority. It
requests at most every second cycle, so the sample buffer, which writes one word for four samples and holds one packed
word, never loses a write slot.

Detector control: ``det_start`` (pulse), ``det_first``, ``det_bank``, ``det_slot``, ``det_length[9:0]``, held from
``det_start`` to ``det_done`` (pulse in the cycle of the last write).

Detector posterior access: ``det_p_rd_en[3:0]`` and ``det_p_rd_addr[31:0]`` (one 8-bit address per macro, macro ``i``
in bits ``8i + 7 : 8i``), ``det_p_wr_en[3:0]``, ``det_p_wr_addr[31:0]``, ``det_p_wr_data[127:0]``. Read data is
``p_rd_data[127:0]`` (macro ``i`` in bits ``32i + 31 : 32i``), latency 2. Detector reads are never refused.

Decoder control: ``dec_start`` (pulse), ``dec_first`` (force ``R_old`` to 0), ``dec_bank``, held to ``dec_done``
(pulse after the last write is issued) with ``dec_clean`` valid in the same cycle.

Decoder memory access: ``dec_p_rd_en``, ``dec_p_rd_addr[7:0]``, ``dec_p_wr_en``, ``dec_p_wr_addr[7:0]``,
``dec_p_wr_data[127:0]`` (all four posterior macros together, each new LLR in both bytes of its pair),
``dec_p_wr_half`` (the parity written), and ``dec_e_rd_en``, ``dec_e_rd_addr[7:0]``, ``e_rd_data[95:0]``,
``dec_e_wr_en``, ``dec_e_wr_addr[7:0]``, ``dec_e_wr_data[95:0]`` (the new messages in both halves) and
``dec_e_wr_half``. The masks are formed at the top level from the two half signals. The posterior mask is all ones
unless ``dec_p_wr_en`` is high, and it reaches the macros in the same cycle as the data that the outer loop passes to
port B. The outer loop gives the decoder the posterior ports alone for a whole pass.

Output reads: ``bit_out`` reads macro ``Pi`` on port A in any cycle in which the decoder is not running a pass and the
detector does not read that macro. The decoder does not start a pass while ``bit_out`` still has words to read.

Configuration and events (between the domains): ``cfg_enable``, ``cfg_early_stop``, ``cfg_max_iterations[1:0]`` (from
release 1.1), ``cmd_flush_toggle`` and the configuration reset's level to the core, and ``done_toggle`` with
``burst_status[15:0]``, ``cmd_ack_toggle`` with ``flush_dropped[1:0]``, ``core_idle`` and ``bursts_held[1:0]`` to the
configuration side. The core takes a command when ``cmd_flush_toggle`` differs from its own copy, and ``cmd_ack_toggle``
follows that copy one edge later to return it. ``flush_dropped`` and ``burst_status`` change in the same cycle as their
toggle and hold until its next change. The configuration side sees a burst-done event or a returned command when a
toggle differs from its own copy, and then reads the level that came with it.

Pipeline and cycle budget
-------------------------

The detector handles one symbol a cycle in each recursion. A backward unit runs 32 symbols for its window (16 training
and 16 delivering), so a pass takes the 512 symbols, two windows of fill and the memory latency. The decoder reads one
posterior word a cycle: a layer takes 8 groups of 6 cycles, and the last writes of a pass trail the last read by the
posterior loop's latency.

From a posterior read to its write-back at most 7 cycles pass beyond the group's own six reads: the macro read, the
capture register, the rotator, subtract and minimum update, the new message, the new posterior, and the inverse
rotation into the write register. No two consecutive layers share a block column, so with this latency no read waits
for a write. The hazard unit still holds a read of any word whose write-back is pending. The bit of a word is set by
the read and cleared when the write data are loaded into the write register, and a held read is never issued, so at
most one write per word is pending. The unit keeps one bit a word (64 words of a bank's posterior region), not one a
parity, so a read of a word whose other parity is still pending waits too. That costs nothing in the schedule, because
the groups run in order and groups ``g`` and ``g + 4`` read a word 24 cycles apart, 12 cycles after the first group's
write. An order that paired the partners would hold every second partner's reads. A loop of up to 18 cycles gives no
stall.

The edge memory is read in the cycle of the posterior read of the same place and written 10 cycles later
(``t + 5 + p`` for a group whose last read is in ``t``), 14 cycles before the partner group reads the word.

The reference model's schedule gives the budget below (``python3 model/askeaton_model.py --budget``).

.. include:: budget.rst

Clocks
------

``core_clk`` (7.30 ns) and ``cfg_clk`` (14.60 ns) come from one source, and every second rising edge of ``core_clk``
coincides with a rising edge of ``cfg_clk``. The two are timed together as synchronous clocks, and no data
synchronizer lies between them. Every signal from the core to the configuration side is a register held for at least
two core cycles, or a toggle that changes at most once in two core cycles. Every signal the other way is a
configuration register. The core turns a command into a one-cycle pulse by comparing the toggle with its own copy.
The allowed misalignment of the two clocks at the block's ports is given in the integration notes, and the
constraints add it to the uncertainty between the two clocks.

The core clock is gated at its root by one ``clock_gate`` whose enable is a ``cfg_clk`` register. Registers with an
enable and more than a few bits sit behind their own ``clock_gate``. In shift mode ``scan_en`` opens every gate
through its test enable.

150 MHz grade
-------------

Release 1.3 is a speed grade of release 1.2 for the same socket. ``core_clk`` runs at 6.666 ns and ``cfg_clk`` at
13.332 ns, still from one source at 2 to 1. Function, pins, outline and cycle counts are release 1.1's: a burst takes
5,452 cycles, 36.3 us at 150 MHz (14.1 Msymbol/s against 12.9 at 137 MHz). The outside delays of the ports stay in
nanoseconds (Askeaton-IDD integration notes, section Port timing), so every ``core_clk`` path, every crossing and
every core port has exactly 0.634 ns less than at 7.30 ns, and every ``cfg_clk`` path and AXI4-Lite port 1.268 ns
less.

The grade's timing census (run 25) and release 1.2's final database read at 6.666 ns show where that time is
missing. Each path class is closed as below, and none spends a cycle.

======================== ============================================================ ==========================
path class               fix                                                          where
======================== ============================================================ ==========================
ACS recursion            projection added to each candidate before the compare        RTL (``det_acs``)
memory read              no buffer between the pin and its capture register, and the  flow, clock tree
                         memory clock pins ahead of their capture registers
memory inputs            none needed; the memory lead is held so that ``DIN``,        clock tree
                         ``MEN`` and ``REN`` keep their setup
detector LLR, alpha      sizing and placement; no logic moves                         flow
store, control
clock-gate enables       sizing, and each gate at the centre of its registers         flow
ports (``dec_ready``)    the status clock gate opens without ``dec_ready``, which     RTL (``loop_ctrl``),
                         only selects its register's write; the other port registers  clock tree
                         no earlier than the clock's mean
crossings                none needed (over 2 ns in the census)                        none
======================== ============================================================ ==========================

ACS recursion
~~~~~~~~~~~~~

In releases 1.0 to 1.2 each state adds its branch terms to the four predecessors, compares the four candidates,
selects one and then adds the state's projection (``Lambda``) in one cycle. Both copies of the new metric (the loop
copy and the output copy) end in that last 9-bit addition. In the grade each candidate takes the projection before
the compare, as a carry-save sum of the predecessor, the branch term and the projection with the projection's carry
as the carry-in, so that only the select lies between the compare and the registers.

The change is exact. The projection is common to the four candidates of a state, so every difference that the
compare forms is unchanged modulo 512, and so is every select bit. The selected candidate then already holds the
projection, and the AND-OR select gives the same value as before as long as exactly one candidate is selected. Once
a recursion's metrics descend from a start, the metric spread (section Metric spread) keeps the four candidates
within 218 of each other, so the modulo compares order them consistently and the lowest-numbered maximum is the only
one selected. A start selects none, and the backward unit's start value is the projection itself (64 plus the gain,
which is the projection less 64), as before. The second backward unit steps for the 16 cycles of a pass before its
first start on metrics that no output reads, and the start replaces them. There the two forms can differ, which is
why the RTL carries no one-hot assertion.

Latency is unchanged: the registers, their enables and the cycle in which each metric is written are release 1.1's,
and the bound of 7 cycles from a posterior read to its write-back is untouched, since the decoder is not changed.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asserted asynchronously. Each clears its domain's registers at once
and is released through a two-stage ``reset_sync`` on its own free-running clock. Where a reset is used as data it
comes through ``reset_level_sync``, two stages that pass both of its edges, so that it changes only on a clock edge.
Each domain counts its hold time from its own level. The configuration level also clears the held halves of the
register interface's write channel, and the core reads it as its view of the configuration reset, a ``cfg_clk``
register timed like ``CTRL``. The configuration side sees the core reset through a ``reset_level_sync`` on
``cfg_clk``. In ``scan_mode`` each synchronizer passes its reset port through.

Registers that drive the other domain are reset synchronously, and only once their domain's level has been low for a
hold time (``reset_hold``: 8 ``core_clk`` cycles, 4 ``cfg_clk`` cycles), by which time the other domain sees the reset.
No register that keeps its value through a reset takes, at its input, a signal that the reset's assertion changes
between edges. Where a reset can clear the source of an event just before an edge (a status beat taken, a burst's last
sample, a command taken or returned in the core, and a handshake on the write channel), the event is taken into one
register (``event_sync``), and every register that keeps its value follows from that register alone. Each event is
formed from terms that the reset can only clear, so it cannot pulse while the clears race through its logic
(``smp_buffer`` keeps the phases that take a body sample in a register of its own that resets to 0). The count of bursts
that a flush drops is the one multi-bit event, and the core limits it to the bursts held, so that each is counted once,
by the flush or by the reset. An event that meets a reset's fall is therefore counted once or not at all, and a write is
performed whole or not at all, never with bits of two writes. The core takes each event one ``core_clk`` edge after it,
so ``done_toggle``, ``cmd_ack_toggle`` and their levels change one edge later than the event.

While either domain is in reset, the receiving side's copies of incoming toggles follow the toggles and incoming levels
are ignored (the last value is kept), so a reset of one domain neither makes nor loses an event or a command. The
receiving side still takes a toggle or level on the first edge at which it sees the other domain's reset, and follows
or holds from the next edge on. The hold time keeps the values valid on that edge, so an event that just preceded the
reset is counted exactly once. The core's first edge that sees a configuration reset comes after the last write that
the configuration side performs in it, so a ``CTRL`` or ``COMMAND`` write performed then is taken. A core that leaves
its own reset while the configuration side is still in reset uses
the defaults of ``CTRL`` until the configuration reset ends. A core whose clock is stopped when the configuration reset
begins takes its copies in the same way, because the configuration reset opens the root gate a few ``cfg_clk`` cycles
before the hold time ends and ``CTRL`` returns to its defaults. The root
gate's enable is reset synchronously to open.

================ ==================================================================================================
reset            effect
================ ==================================================================================================
``core_rst_n``   Drops every burst that the core holds, clears the sample buffer, the decoder and the output
                 stream. The configuration side counts each dropped burst as aborted. Registers keep their values.
``cfg_rst_n``    Returns the registers to their defaults. A burst in flight completes with the configuration that
                 it latched at its start, and an event that arrives during the reset is not counted.
================ ==================================================================================================

No port accepts a transfer while the logic behind it is in reset: ``smp_ready`` is low during a core reset and the
AXI ready signals are low during a configuration reset. The minimum length of either reset is 6 ``cfg_clk`` cycles
(12 ``core_clk`` cycles), with both clocks running. This covers the two stages of the level synchronizer, the hold time
and the opening of the root gate: the configuration side's registers are reset at the seventh ``cfg_clk`` edge of its
reset and the core's at the eleventh ``core_clk`` edge of its own, and each level stays low for two edges after its
port rises.

Sleep and wake
--------------

The core reports ``core_idle`` when it holds no burst, no burst is being received, the decoder is done and the last
status beat has been accepted. After reporting idle, the core raises ``smp_ready`` only once it has seen
``smp_valid`` high on four of its clock edges, whether or not its clock stopped in between. ``core_idle`` follows the
core's own view of idle one edge later, through an ``event_sync`` (section Resets), so it rises one cycle after the
core goes idle and falls one cycle after ``smp_ready`` rises. In that cycle ``smp_valid`` is high and keeps the wake
controller from closing the gate.

The wake controller in ``regfile`` owns the root gate's enable. Its wake sources are ``smp_valid`` sampled on
``cfg_clk`` while ``CTRL.ENABLE`` is set, a command that the core has not yet returned, and a core reset as its
``reset_level_sync`` shows it. It opens the gate in the cycle after a wake source appears. It closes the gate when
``core_idle`` is high, no wake source is active and at least 8 ``cfg_clk`` cycles have passed since the gate last opened
(or since a configuration reset), which is longer than the core needs to drop ``core_idle``. The enable, the sampled
``smp_valid`` and the count are reset synchronously from the configuration reset's level, so the gate opens at the third
``cfg_clk`` edge of that reset. While the gate is closed only the register file, the wake controller, the root gate and
the reset synchronizers run.

Scan
----

The block has full scan in eight chains. Chain 0 holds the ``cfg_clk`` registers, chains 1 to 7 the ``core_clk``
registers, balanced within 10% of each other. No chain mixes the two clocks or ends on a synchronizer's first stage.
In shift mode (``scan_en`` high, 40 ns on both clock ports) ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]``
returns it. ``scan_mode`` is held high for the whole test and bypasses the reset synchronizers.

Floorplan
---------

The floorplan, power grid and pin order are derived in the Askeaton-IDD physical design notes.
