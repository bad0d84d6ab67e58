Run 04: committed RTL to global route
=====================================

Netlist: synthesis ``2b36ade670fb`` of the RTL at commit daf431e, flow files as committed in d0626fa, run with
``NUM_CORES=6`` under a work folder of its own (``make place cts grt WORK_HOME=build/r04/flow``).

Placement and the clock tree ran without error, the tree in 3:29. The clock check after the tree passed every item it
prints: port registers within 0.025 ns of their clock's mean at both corners, memory clock pins 0.003 to 0.33 ns ahead
of their capture registers, the narrowest crossing slack 0.103 ns (``core_clk`` to ``cfg_clk``, at
``u_regfile/last_status[9]``), and no clock leaf net above a fanout of 8. Setup after the tree was not read in this run.

Global route failed after its extra iterations::

    Metal2          193705        100024           51.64%             0 /  1 /  2
    Metal3          373084        191528           51.34%             1 /  0 /  3
    Metal4          476040        104895           22.03%             0 /  1 / 53
    Metal5          641418        145196           22.64%             1 /  0 /  9
    Total          1684247        541643           32.16%             2 /  2 / 67
    [ERROR GRT-0116] Global routing finished with congestion.

Run 03, on the netlist from about an hour earlier, routed globally with no overflow on the same flow, so the overflow
follows the newer netlist, whose changes were the timing fixes of the detector and decoder. The overflow is small and sits on the vertical layer with the most free capacity, which
points at a few crowded places rather than at a shortage: the 20 um gaps between the memories of a row, through which
the signals and clock nets between the two logic bands pass (run 03), are the first place to look. The congestion map
of this run was not read before the session ended, and no fix has been tried. Detailed routing has not run.
