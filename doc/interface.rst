Askeaton-IDD interface specification
====================================

This document gives what is seen at the ports and registers of ``askeaton``, fully enough to verify the block from it.
The arithmetic behind the decoded bits is defined in the Askeaton-IDD specification and computed by the reference
model.

Ports
-----

========================= ====== ===== ========= ================================================================
port                      dir    width clock     use
========================= ====== ===== ========= ================================================================
``core_clk``              in     1               core clock, 7.30 ns
``cfg_clk``               in     1               configuration clock, 14.60 ns, edges aligned with ``core_clk``
``core_rst_n``            in     1     async     core reset, active low
``cfg_rst_n``             in     1     async     configuration reset, active low
``smp_valid``             in     1     core_clk  sample valid
``smp_ready``             out    1     core_clk  sample ready
``smp_data``              in     16    core_clk  I in 15:8, Q in 7:0, signed
``smp_last``              in     1     core_clk  last sample of a burst
``dec_valid``             out    1     core_clk  output valid
``dec_ready``             in     1     core_clk  output ready
``dec_data``              out    16    core_clk  decoded bits or status
``dec_last``              out    1     core_clk  status beat
``s_axi_awaddr``          in     8     cfg_clk   write address
``s_axi_awvalid``         in     1     cfg_clk
``s_axi_awready``         out    1     cfg_clk
``s_axi_wdata``           in     32    cfg_clk
``s_axi_wstrb``           in     4     cfg_clk
``s_axi_wvalid``          in     1     cfg_clk
``s_axi_wready``          out    1     cfg_clk
``s_axi_bresp``           out    2     cfg_clk
``s_axi_bvalid``          out    1     cfg_clk
``s_axi_bready``          in     1     cfg_clk
``s_axi_araddr``          in     8     cfg_clk   read address
``s_axi_arvalid``         in     1     cfg_clk
``s_axi_arready``         out    1     cfg_clk
``s_axi_rdata``           out    32    cfg_clk
``s_axi_rresp``           out    2     cfg_clk
``s_axi_rvalid``          out    1     cfg_clk
``s_axi_rready``          in     1     cfg_clk
``irq``                   out    1     cfg_clk   interrupt, active high, level
``scan_en``               in     1     test      shift enable, 0 in functional mode
``scan_mode``             in     1     test      test mode, 0 in functional mode
``scan_in``               in     8     test      chain inputs
``scan_out``              out    8     test      chain outputs
========================= ====== ===== ========= ================================================================

Both streams transfer a beat on a rising ``core_clk`` edge at which valid and ready are both high. A source holds
valid and its data until the beat is taken.

Sample stream
-------------

A burst is 512 samples, the last one marked by ``smp_last``. Symbol ``n`` of the burst is the ``n``-th sample.

================================= ==========================================================================
case                              outcome
================================= ==========================================================================
512 samples, ``smp_last`` on the  normal burst
last
``smp_last`` on sample ``n``,     short burst: samples ``n + 1`` to 511 are taken as zero, the burst is
``n < 511``                       decoded and its status has bit 8 set
no ``smp_last`` on sample 511     long burst: the burst ends at sample 511, further samples up to and
                                  including the next ``smp_last`` are taken and dropped, status bit 9 is set
``CTRL.ENABLE`` low               no new burst is started; a burst being received completes
two bursts held                   ``smp_ready`` stays low until a slot is released
================================= ==========================================================================

The core holds at most two received bursts in S and at most three bursts in all (``STATUS.HELD``), counted from
their last sample to their status beat. While three are held no new burst is started, so ``smp_ready`` can stay low
after a slot in S has been released. After a period with no work (``STATUS.IDLE`` set), ``smp_ready``
rises only after ``smp_valid`` has been high for four ``core_clk`` edges at which the core's clock ran. ``smp_ready``
is low during a core reset and for the first cycle after it.

Decoded stream
--------------

Each burst sends 33 beats in the order the bursts arrived. Beat ``t`` (0 to 31) holds decoded bits ``16t`` to
``16t + 15``, bit ``16t + i`` in ``dec_data[i]``. Beat 32 is the status word with ``dec_last`` high:

======= ================================================
bits    meaning
======= ================================================
3:0     decoder passes run (1 to 8)
6:4     iterations run (1 to 4)
7       the last decoder pass was clean
8       short burst
9       long burst
15:10   zero
======= ================================================

With ``m`` the value of ``CTRL.MAX_ITERATIONS`` that the burst latched, a burst with early stop on whose first clean
pass is pass ``p``, with ``p`` at most ``2 (m + 1)``, reports ``p`` passes and ``ceil(p / 2)`` iterations. Every other
burst reports ``2 (m + 1)`` passes and ``m + 1`` iterations. At the reset value of ``CTRL`` the largest number of
``core_clk`` cycles between the status beats of consecutive bursts, with input always valid and output always ready,
is at most 5,800. A lower limit shortens the bursts in proportion to their iterations: with early stop off the
workload's bursts follow each other every 1,360, 2,724, 4,088 and 5,452 cycles at ``m`` = 0 to 3 (run 15).

Register interface
------------------

AXI4-Lite with 32-bit data and an 8-bit byte address. Bits 1:0 of an address are ignored. The slave takes one write
and one read at a time and they are independent: a write address and its data are accepted in either order or
together, and the write is performed when both are held. The register changes, and ``s_axi_bvalid`` rises, at the
first ``cfg_clk`` edge after the edge of the later of the two handshakes. A read in the same cycle as a write to the
same register returns the value from before the write. Responses are OKAY, except SLVERR for an address not in the
map, whose write changes nothing and whose read returns 0. ``s_axi_wstrb`` selects the bytes written in read-write
registers and is ignored by every other register. The ready outputs are low during a configuration reset.

======= ================= ====== =========== ========================================================================
address register          access reset       fields
======= ================= ====== =========== ========================================================================
0x00    ID                RO     0x49444431  block identifier
0x04    CTRL              RW     0x0000000F  bit 0 ENABLE (accept bursts), bit 1 EARLY_STOP, bits 3:2
                                             MAX_ITERATIONS (iterations of a burst at most, less one)
0x08    COMMAND           WO     0           bit 0 FLUSH; reads return 0
0x0C    STATUS            RO     see below   bit 0 IDLE, bit 1 CLOCK_ON, bit 2 COMMAND_PENDING, bit 3
                                             CORE_RESET, bits 5:4 HELD (bursts held by the core)
0x10    IRQ_STATUS        W1C    0           bit 0 DONE, bit 1 FRAMING, bit 2 ABORT
0x14    IRQ_ENABLE        RW     0           bits 2:0, as IRQ_STATUS
0x18    BURST_COUNT       RO/WC  0           bursts whose status beat was sent
0x1C    CLEAN_COUNT       RO/WC  0           of those, bursts whose last pass was clean
0x20    FRAMING_COUNT     RO/WC  0           of those, short or long bursts
0x24    ABORT_COUNT       RO/WC  0           bursts dropped by FLUSH or by a core reset
0x28    LAST_STATUS       RO     0           status word of the last burst, bits 15:0
======= ================= ====== =========== ========================================================================

RO/WC: a write of any data clears the counter. Counters are 32 bits and wrap. ``IRQ_STATUS.DONE`` is set for every
status beat sent, ``IRQ_STATUS.FRAMING`` for every one with bit 8 or 9 set, and ``IRQ_STATUS.ABORT`` whenever
``ABORT_COUNT`` grows, by a flush or by a core reset. Counters, IRQ_STATUS and LAST_STATUS change at the second
``cfg_clk`` edge after the ``core_clk`` edge at which the core reports the event, which is the edge after a status
beat's handshake (so 4 or 5 ``core_clk`` cycles after the handshake) or the edge after the core takes a flush (so 4
``cfg_clk`` cycles after the FLUSH write's later handshake). The aborts of a core reset are counted at the fourth
``cfg_clk`` edge after ``core_rst_n`` falls.

``CTRL.EARLY_STOP`` and ``CTRL.MAX_ITERATIONS`` are latched together by the core when a burst's decoding starts (the
``core_clk`` edge at which the outer loop takes the burst from S). A write applies to every burst taken after the
register changes, including one that is still being received or waits in S, and a burst being decoded keeps the values
it latched. A burst runs with the value that CTRL held before the edge at which it is taken, so a write that changes
CTRL at that same edge applies from the next burst, and a burst never mixes the fields of two writes. An idle core
takes a complete burst at the second ``core_clk`` edge after its last sample is accepted, so at the ports a write whose
later handshake comes at least one ``core_clk`` cycle before the last sample applies to that burst, and a later one to
the next. A short burst of ``n`` samples, with ``n`` not a multiple of four, is taken once the zeros that complete its
last word of S are written, so its take and this bound come ``4 - (n mod 4)`` ``core_clk`` cycles later.
``CTRL.MAX_ITERATIONS`` is the largest number of outer iterations of a burst less one: 0 runs one iteration of two
decoder passes and 3 runs four, as the Outer loop section of the specification tabulates. Other bits of CTRL,
IRQ_ENABLE and the unused bits of every register read 0.

Release 1.0 has no ``MAX_ITERATIONS`` field. Its CTRL resets to 0x00000003 and bits 3:2 read 0. Software written for
release 1.0 that writes CTRL must now set bits 3:2 too, to 3 for the behaviour of release 1.0, because a write of
0x00000003 limits every later burst to one iteration.

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is a register and follows a change one ``cfg_clk``
cycle later.

Commands
~~~~~~~~

A write of 1 to ``COMMAND.FLUSH`` sends a flush to the core and sets ``STATUS.COMMAND_PENDING`` until the core
returns it. A flush drops the burst being decoded, whose detector or decoder pass ends at once, and a complete burst
waiting in S. A burst being received and a burst whose decoding has finished (its output has started or waits for
the previous burst's) are kept. Decoding does not go on while the previous burst's output is stalled: after its first
detector pass a burst waits until beat 30 of the previous burst has been taken, and a flush in that time drops it as
being decoded. At the ports a FLUSH whose later handshake comes 2 or more ``core_clk`` cycles before a burst's last
sample keeps that burst, one at the last sample or later drops it, and one 1 cycle before may do either. For a short
burst of ``n`` samples these bounds come ``4 - (n mod 4)`` cycles later, as its take does. ``ABORT_COUNT`` grows by
the number of bursts dropped. A write of ``FLUSH`` while a command is pending is ignored.

Collisions
~~~~~~~~~~

======================================================= ===========================================================
case                                                    outcome
======================================================= ===========================================================
write and read in the same cycle                        both proceed; the read returns the old value
AW before W, W before AW, AW and W together             one write, when both are held; the other channel stays
                                                        ready until its own beat is taken
counter event and a clearing write in one cycle         the counter reads 1 afterwards: the clear is applied
                                                        first and the event is counted
IRQ_STATUS event and a W1C of the same bit in one cycle the bit stays set
write of CTRL during a burst                            takes effect from the next burst, both fields together
write of CTRL that changes it at the edge at which a    the burst runs with the old EARLY_STOP and
burst is taken                                          MAX_ITERATIONS; the new value applies from the next burst
write of CTRL during a configuration reset              not accepted while the ready outputs are low; after the
                                                        reset CTRL reads 0x0000000F
CTRL written just before a configuration reset, with a  bursts taken during the reset run with the value that
burst taken during the reset                            CTRL held when the core saw the reset, also when the core
                                                        clock was stopped, unless a core reset came in between,
                                                        after which they run with the defaults (see Resets)
FLUSH while a flush is pending                          ignored
FLUSH with nothing to drop                              returned at once, ABORT_COUNT unchanged
======================================================= ===========================================================

Resets seen at the ports
------------------------

``core_rst_n`` alone drops every burst held by the core, including one being received and one whose output has
started (``dec_valid`` falls). ``ABORT_COUNT`` grows by ``STATUS.HELD`` as it was before the reset, where a burst
counts as held from its last sample to its status beat. The configuration registers keep their values, and a
pending FLUSH is completed by the reset. The configuration side sees the reset through a synchronizer, so
``STATUS.CORE_RESET`` rises and falls two ``cfg_clk`` edges after ``core_rst_n`` does.

``cfg_rst_n`` alone returns every register to its reset value. The core goes on, and a burst in flight completes with
the settings that it latched. A burst whose status beat is sent during the configuration reset is not counted. A CTRL
or COMMAND write whose later handshake comes before ``cfg_rst_n`` falls is performed: bursts taken during the reset
run with the value written, and a flush written then drops what it would have dropped without the reset. The end of
the reset reaches the core through its synchronizer, so a burst taken in the first six ``core_clk`` cycles after
``cfg_rst_n`` rises may run with that held value or with the reset value of CTRL.

Both resets are at least 6 ``cfg_clk`` cycles long, with both clocks running. After a reset ends, the ports accept a
transfer from the first cycle in which their ready is high.

Power states
------------

With no burst queued the core reports ``STATUS.IDLE`` and its clock is stopped at the root (``STATUS.CLOCK_ON`` low)
within 8 ``cfg_clk`` cycles of the last event. The tail of a long burst keeps the core busy with its clock running
(``STATUS`` 0x02) until the ``smp_last`` that ends the tail. The register interface stays awake. A sample, a command
or a core reset starts the clock again, with no loss of data.
