Askeaton-IDD integration notes
==============================

Askeaton-IDD is delivered as a flat hard macro on IHP SG13G2, with a core clock of 7.30 ns (137 MHz). Its signal pins
lie on the die edge, on Metal2 along the north and south edges and on Metal3 along the west and east edges. Its
supply pins are TopMetal1 straps over the whole block. The block routes its signals on Metal1 to Metal5 and leaves
TopMetal2 to the chip.

The outline has been fixed since the RTL freeze. The layout figures below (outline, pins, supply straps, antenna
figures, clock insertion delays and scan chains) and the sign-off figures come from run 14, the release run. Its
final database is byte for byte that of run 13. Each table names the run that made it. The outline, pin, supply and
antenna tables are generated from the layout by ``scripts/pin_table.py`` and must not be edited by hand.

Release 1.1
-----------

Release 1.1 adds ``CTRL.MAX_ITERATIONS`` (bits 3:2, Askeaton-IDD interface specification, section Register
interface), made as an ECO on the routed layout of release 1.0. For the chip, these change:

- ``CTRL`` resets to 0x0000000F. Software that writes ``CTRL`` must set bits 3:2 (3 for the behaviour of release
  1.0), because a write of 0x00000003, the usual value for release 1.0, limits every later burst to one iteration.
- ``s_axi_wdata[3]`` is read now. Its pin carries an antenna gate area (0.1807 um2) in the abstract, and its Liberty
  pin has setup and hold arcs to ``cfg_clk``. These two are the only differences of the abstract from release 1.0's.
- The Liberty arcs of the other pins move by at most 66 ps at the slow corner (``scan_out[0]``, whose chain gained
  two registers, and ``s_axi_rdata[20]``), 37 ps at the typical and 20 ps at the fast corner, because seven new
  registers joined clock leaves of the tree.
- In every Liberty file, a pin timed against both clocks lists ``core_clk``'s timing groups ahead of ``cfg_clk``'s
  (``scripts/liberty_order.py``, since run 16). The order carries no meaning; the values are those of the timing
  writer.

Pins, outline, supply straps, clocks, resets, the memories and the port budgets are those of release 1.0. The
figures and tables below are release 1.0's (run 14) unless a sentence names run 15, the ECO's run. The scan chains
hold 240 registers (cfg) and 846 to 851 (core) in release 1.1 (run 15, and run 16, which rebuilt the same database).

Outline
-------

The block is a rectangle with its origin at the lower left corner of the die. The core is 2075.52 by 1383.48 um and
is inset 10.08 um from the west and east die edges and 11.34 um from the south and north edges (Askeaton-IDD
physical design notes, section Outline). No cell lies in that margin. It carries the pin wires, the ends of the
TopMetal1 straps and a few of the block's own signal wires (eight nets in run 14).

.. begin generated outline
.. written by
   python3 scripts/pin_table.py --run 14 --def build/flow/results/ihp-sg13g2/askeaton/base/6_final.def \
       --lef build/views/askeaton.lef --update doc/integration.rst

============================== ==================
item                           figure
============================== ==================
origin, lower left corner (um) 0.00, 0.00
upper right corner (um)        2095.68, 1406.16
size (um)                      2095.68 by 1406.16
area (mm2)                     2.9469
signal pins                    159
supply pins                    2
============================== ==================

Generated from the final DEF of run 14.

The outline, pin, supply and antenna tables of these notes are written by this command::

   python3 scripts/pin_table.py --run 14 --def build/flow/results/ihp-sg13g2/askeaton/base/6_final.def \
       --lef build/views/askeaton.lef --update doc/integration.rst

.. end generated outline

The pin layers follow the preferred directions of the kit (Metal2 and TopMetal1 vertical, Metal3 and TopMetal2
horizontal). The block must be placed without a quarter turn (R0, R180, MX or MY), so that the chip's TopMetal2
straps cross the block's TopMetal1 straps (section Supply).

Pins
----

Each interface has its own edge. West and east pins are listed from south to north, north and south pins from west to
east. The centres are those of the pin rectangles, whose width along the edge and depth into the block the last
column gives.

.. begin generated pins
.. written by
   python3 scripts/pin_table.py --run 14 --def build/flow/results/ihp-sg13g2/askeaton/base/6_final.def \
       --lef build/views/askeaton.lef --update doc/integration.rst

===== ====== ==== =================== ================ ==================== ========== ============
edge  layer  pins first               last             centres (um)         pitch (um) pin (um)
===== ====== ==== =================== ================ ==================== ========== ============
west  Metal3 19   ``smp_ready``       ``smp_data[15]`` y 382.20 to 457.80   4.20       0.20 by 1.00
east  Metal3 19   ``dec_ready``       ``dec_data[15]`` y 1074.78 to 1150.38 4.20       0.20 by 1.00
north Metal2 99   ``s_axi_awaddr[0]`` ``irq``          x 149.28 to 337.44   1.92       0.20 by 1.00
south Metal2 22   ``scan_in[0]``      ``scan_out[7]``  x 203.04 to 283.68   3.84       0.20 by 1.00
===== ====== ==== =================== ================ ==================== ========== ============

Generated from the final DEF of run 14.

.. end generated pins

Every port has a buffer next to its pin, with three exceptions. The clock ports are buffered by the clock tree. The
36 inputs that the block does not read (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:3]`` and
``s_axi_wstrb[3:1]``) reach no gate, so the chip may drive them with any value. ``s_axi_bresp[0]`` and
``s_axi_rresp[0]`` are driven low by tie cells.

The full list follows.

.. begin generated pin list
.. written by
   python3 scripts/pin_table.py --run 14 --def build/flow/results/ihp-sg13g2/askeaton/base/6_final.def \
       --lef build/views/askeaton.lef --update doc/integration.rst

=================== ========= ===== ====== ======= =======
port                direction edge  layer  x (um)  y (um)
=================== ========= ===== ====== ======= =======
``smp_ready``       output    west  Metal3 0.50    382.20
``smp_valid``       input     west  Metal3 0.50    386.40
``smp_last``        input     west  Metal3 0.50    390.60
``smp_data[0]``     input     west  Metal3 0.50    394.80
``smp_data[1]``     input     west  Metal3 0.50    399.00
``smp_data[2]``     input     west  Metal3 0.50    403.20
``smp_data[3]``     input     west  Metal3 0.50    407.40
``smp_data[4]``     input     west  Metal3 0.50    411.60
``smp_data[5]``     input     west  Metal3 0.50    415.80
``smp_data[6]``     input     west  Metal3 0.50    420.00
``smp_data[7]``     input     west  Metal3 0.50    424.20
``smp_data[8]``     input     west  Metal3 0.50    428.40
``smp_data[9]``     input     west  Metal3 0.50    432.60
``smp_data[10]``    input     west  Metal3 0.50    436.80
``smp_data[11]``    input     west  Metal3 0.50    441.00
``smp_data[12]``    input     west  Metal3 0.50    445.20
``smp_data[13]``    input     west  Metal3 0.50    449.40
``smp_data[14]``    input     west  Metal3 0.50    453.60
``smp_data[15]``    input     west  Metal3 0.50    457.80
``dec_ready``       input     east  Metal3 2095.18 1074.78
``dec_valid``       output    east  Metal3 2095.18 1078.98
``dec_last``        output    east  Metal3 2095.18 1083.18
``dec_data[0]``     output    east  Metal3 2095.18 1087.38
``dec_data[1]``     output    east  Metal3 2095.18 1091.58
``dec_data[2]``     output    east  Metal3 2095.18 1095.78
``dec_data[3]``     output    east  Metal3 2095.18 1099.98
``dec_data[4]``     output    east  Metal3 2095.18 1104.18
``dec_data[5]``     output    east  Metal3 2095.18 1108.38
``dec_data[6]``     output    east  Metal3 2095.18 1112.58
``dec_data[7]``     output    east  Metal3 2095.18 1116.78
``dec_data[8]``     output    east  Metal3 2095.18 1120.98
``dec_data[9]``     output    east  Metal3 2095.18 1125.18
``dec_data[10]``    output    east  Metal3 2095.18 1129.38
``dec_data[11]``    output    east  Metal3 2095.18 1133.58
``dec_data[12]``    output    east  Metal3 2095.18 1137.78
``dec_data[13]``    output    east  Metal3 2095.18 1141.98
``dec_data[14]``    output    east  Metal3 2095.18 1146.18
``dec_data[15]``    output    east  Metal3 2095.18 1150.38
``s_axi_awaddr[0]`` input     north Metal2 149.28  1405.66
``s_axi_awaddr[1]`` input     north Metal2 151.20  1405.66
``s_axi_awaddr[2]`` input     north Metal2 153.12  1405.66
``s_axi_awaddr[3]`` input     north Metal2 155.04  1405.66
``s_axi_awaddr[4]`` input     north Metal2 156.96  1405.66
``s_axi_awaddr[5]`` input     north Metal2 158.88  1405.66
``s_axi_awaddr[6]`` input     north Metal2 160.80  1405.66
``s_axi_awaddr[7]`` input     north Metal2 162.72  1405.66
``s_axi_awvalid``   input     north Metal2 164.64  1405.66
``s_axi_awready``   output    north Metal2 166.56  1405.66
``s_axi_wdata[0]``  input     north Metal2 168.48  1405.66
``s_axi_wdata[1]``  input     north Metal2 170.40  1405.66
``s_axi_wdata[2]``  input     north Metal2 172.32  1405.66
``s_axi_wdata[3]``  input     north Metal2 174.24  1405.66
``s_axi_wdata[4]``  input     north Metal2 176.16  1405.66
``s_axi_wdata[5]``  input     north Metal2 178.08  1405.66
``s_axi_wdata[6]``  input     north Metal2 180.00  1405.66
``s_axi_wdata[7]``  input     north Metal2 181.92  1405.66
``s_axi_wdata[8]``  input     north Metal2 183.84  1405.66
``s_axi_wdata[9]``  input     north Metal2 185.76  1405.66
``s_axi_wdata[10]`` input     north Metal2 187.68  1405.66
``s_axi_wdata[11]`` input     north Metal2 189.60  1405.66
``s_axi_wdata[12]`` input     north Metal2 191.52  1405.66
``s_axi_wdata[13]`` input     north Metal2 193.44  1405.66
``s_axi_wdata[14]`` input     north Metal2 195.36  1405.66
``s_axi_wdata[15]`` input     north Metal2 197.28  1405.66
``s_axi_wdata[16]`` input     north Metal2 199.20  1405.66
``s_axi_wdata[17]`` input     north Metal2 201.12  1405.66
``s_axi_wdata[18]`` input     north Metal2 203.04  1405.66
``s_axi_wdata[19]`` input     north Metal2 204.96  1405.66
``s_axi_wdata[20]`` input     north Metal2 206.88  1405.66
``s_axi_wdata[21]`` input     north Metal2 208.80  1405.66
``s_axi_wdata[22]`` input     north Metal2 210.72  1405.66
``s_axi_wdata[23]`` input     north Metal2 212.64  1405.66
``s_axi_wdata[24]`` input     north Metal2 214.56  1405.66
``s_axi_wdata[25]`` input     north Metal2 216.48  1405.66
``s_axi_wdata[26]`` input     north Metal2 218.40  1405.66
``s_axi_wdata[27]`` input     north Metal2 220.32  1405.66
``s_axi_wdata[28]`` input     north Metal2 222.24  1405.66
``s_axi_wdata[29]`` input     north Metal2 224.16  1405.66
``s_axi_wdata[30]`` input     north Metal2 226.08  1405.66
``s_axi_wdata[31]`` input     north Metal2 228.00  1405.66
``s_axi_wstrb[0]``  input     north Metal2 229.92  1405.66
``s_axi_wstrb[1]``  input     north Metal2 231.84  1405.66
``s_axi_wstrb[2]``  input     north Metal2 233.76  1405.66
``s_axi_wstrb[3]``  input     north Metal2 235.68  1405.66
``s_axi_wvalid``    input     north Metal2 237.60  1405.66
``s_axi_wready``    output    north Metal2 239.52  1405.66
``s_axi_bresp[0]``  output    north Metal2 241.44  1405.66
``s_axi_bresp[1]``  output    north Metal2 243.36  1405.66
``s_axi_bvalid``    output    north Metal2 245.28  1405.66
``s_axi_bready``    input     north Metal2 247.20  1405.66
``s_axi_araddr[0]`` input     north Metal2 249.12  1405.66
``s_axi_araddr[1]`` input     north Metal2 251.04  1405.66
``s_axi_araddr[2]`` input     north Metal2 252.96  1405.66
``s_axi_araddr[3]`` input     north Metal2 254.88  1405.66
``s_axi_araddr[4]`` input     north Metal2 256.80  1405.66
``s_axi_araddr[5]`` input     north Metal2 258.72  1405.66
``s_axi_araddr[6]`` input     north Metal2 260.64  1405.66
``s_axi_araddr[7]`` input     north Metal2 262.56  1405.66
``s_axi_arvalid``   input     north Metal2 264.48  1405.66
``s_axi_arready``   output    north Metal2 266.40  1405.66
``s_axi_rdata[0]``  output    north Metal2 268.32  1405.66
``s_axi_rdata[1]``  output    north Metal2 270.24  1405.66
``s_axi_rdata[2]``  output    north Metal2 272.16  1405.66
``s_axi_rdata[3]``  output    north Metal2 274.08  1405.66
``s_axi_rdata[4]``  output    north Metal2 276.00  1405.66
``s_axi_rdata[5]``  output    north Metal2 277.92  1405.66
``s_axi_rdata[6]``  output    north Metal2 279.84  1405.66
``s_axi_rdata[7]``  output    north Metal2 281.76  1405.66
``s_axi_rdata[8]``  output    north Metal2 283.68  1405.66
``s_axi_rdata[9]``  output    north Metal2 285.60  1405.66
``s_axi_rdata[10]`` output    north Metal2 287.52  1405.66
``s_axi_rdata[11]`` output    north Metal2 289.44  1405.66
``s_axi_rdata[12]`` output    north Metal2 291.36  1405.66
``s_axi_rdata[13]`` output    north Metal2 293.28  1405.66
``s_axi_rdata[14]`` output    north Metal2 295.20  1405.66
``s_axi_rdata[15]`` output    north Metal2 297.12  1405.66
``s_axi_rdata[16]`` output    north Metal2 299.04  1405.66
``s_axi_rdata[17]`` output    north Metal2 300.96  1405.66
``s_axi_rdata[18]`` output    north Metal2 302.88  1405.66
``s_axi_rdata[19]`` output    north Metal2 304.80  1405.66
``s_axi_rdata[20]`` output    north Metal2 306.72  1405.66
``s_axi_rdata[21]`` output    north Metal2 308.64  1405.66
``s_axi_rdata[22]`` output    north Metal2 310.56  1405.66
``s_axi_rdata[23]`` output    north Metal2 312.48  1405.66
``s_axi_rdata[24]`` output    north Metal2 314.40  1405.66
``s_axi_rdata[25]`` output    north Metal2 316.32  1405.66
``s_axi_rdata[26]`` output    north Metal2 318.24  1405.66
``s_axi_rdata[27]`` output    north Metal2 320.16  1405.66
``s_axi_rdata[28]`` output    north Metal2 322.08  1405.66
``s_axi_rdata[29]`` output    north Metal2 324.00  1405.66
``s_axi_rdata[30]`` output    north Metal2 325.92  1405.66
``s_axi_rdata[31]`` output    north Metal2 327.84  1405.66
``s_axi_rresp[0]``  output    north Metal2 329.76  1405.66
``s_axi_rresp[1]``  output    north Metal2 331.68  1405.66
``s_axi_rvalid``    output    north Metal2 333.60  1405.66
``s_axi_rready``    input     north Metal2 335.52  1405.66
``irq``             output    north Metal2 337.44  1405.66
``scan_in[0]``      input     south Metal2 203.04  0.50
``scan_in[1]``      input     south Metal2 206.88  0.50
``scan_in[2]``      input     south Metal2 210.72  0.50
``scan_in[3]``      input     south Metal2 214.56  0.50
``scan_in[4]``      input     south Metal2 218.40  0.50
``scan_in[5]``      input     south Metal2 222.24  0.50
``scan_in[6]``      input     south Metal2 226.08  0.50
``scan_in[7]``      input     south Metal2 229.92  0.50
``scan_en``         input     south Metal2 233.76  0.50
``scan_mode``       input     south Metal2 237.60  0.50
``cfg_rst_n``       input     south Metal2 241.44  0.50
``cfg_clk``         input     south Metal2 245.28  0.50
``core_clk``        input     south Metal2 249.12  0.50
``core_rst_n``      input     south Metal2 252.96  0.50
``scan_out[0]``     output    south Metal2 256.80  0.50
``scan_out[1]``     output    south Metal2 260.64  0.50
``scan_out[2]``     output    south Metal2 264.48  0.50
``scan_out[3]``     output    south Metal2 268.32  0.50
``scan_out[4]``     output    south Metal2 272.16  0.50
``scan_out[5]``     output    south Metal2 276.00  0.50
``scan_out[6]``     output    south Metal2 279.84  0.50
``scan_out[7]``     output    south Metal2 283.68  0.50
=================== ========= ===== ====== ======= =======

Generated from the final DEF of run 14.

.. end generated pin list

Port timing
-----------

The budget of a port is one period of its clock, from a register of the chip to a register of the block or back. The
chip's share is the delay outside the block, and the block takes the rest. Both shares count from the mean arrival of
the port's clock at the block's registers, not from the clock port, so the chip closes its side of each interface
against that arrival (section Clocks gives it). The table gives the chip's share in each mode, as the largest delay
outside the block. The smallest is 0 ns on every port in both modes.

===================================== ========== ============ ================== ============
ports                                 clock      period (ns)  functional (ns)    shift (ns)
===================================== ========== ============ ================== ============
``smp_*``                             core_clk   7.30         2.90               16.0
``dec_*``                             core_clk   7.30         3.65               16.0
``s_axi_*``, ``irq``                  cfg_clk    14.60        8.0                16.0
``scan_in[0]``, ``scan_out[0]``       cfg_clk    14.60        held, not read     16.0
``scan_in[7:1]``, ``scan_out[7:1]``   core_clk   7.30         held, not read     16.0
===================================== ========== ============ ================== ============

The shift-mode period is 40 ns on both clocks. The block was timed with a ``sg13g2_buf_4`` driving every input and
10 fF on every output, at the slow, typical and fast corners, with derates of 0.95 and 1.05 on cells and wires. A chip
that drives an input more weakly or loads an output more heavily must time that port again with the timing models
(section Views).

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and have no share. Inside the block each is bounded to 7.30 ns in
functional mode and to 16.0 ns in shift mode, counted from the port, and has no hold check.

Release 1.2
-----------

Release 1.2 has release 1.1's function, registers and abstract: its LEF pins, their order and its outline equal
release 1.1's (``scripts/lef_pins_check.py``), and its netlist is release 1.1's patched synthesis placed and routed
again. Only the clock network and the repair buffers of the data paths change. For the chip, these change:

- The clock insertion delays fall by about 1.1 ns at the slow corner and 0.5 ns at the fast one (section Clocks), so
  the chip's clock balancing must take the new figures, and every Liberty arc that counts from a clock moves with
  them.
- The Liberty views are release 1.2's own (``views/clock_power``), written from its final database.
- The block draws 56.1 mW on the workload at the typical corner instead of 71.1 mW, of which the clock network
  8.7 mW instead of 23.2 mW (run 24).

Release 1.4
-----------

Release 1.4 takes the place of every earlier release, which are withdrawn. It is the 150 MHz grade with the repair of
three faults of the reset crossings and the flush (Askeaton-IDD design review, section Reset and flush review), and
it serves a chip at 137 MHz as well. Its LEF pins, their order and its outline equal release 1.0's
(``scripts/lef_pins_check.py``, and sign-off's frozen check against release 1.0's final database). Against release
1.3, these change for the chip:

- At the ports, as the Askeaton-IDD interface specification gives them: a ``CTRL`` or ``COMMAND`` write whose later
  handshake comes before ``cfg_rst_n`` falls is performed and taken by the core; counters, ``IRQ_STATUS`` and
  ``LAST_STATUS`` follow a status beat 4 or 5 ``core_clk`` cycles after its handshake, one cycle later than before;
  ``STATUS.CORE_RESET`` follows ``core_rst_n`` two ``cfg_clk`` edges late; a burst taken in the first six
  ``core_clk`` cycles after ``cfg_rst_n`` rises may run with either value of ``CTRL``; a flush that drops a burst in
  mid-pass ends that pass at once, so the core can sleep within 8 ``cfg_clk`` cycles.
- ``cfg_rst_n`` reaches ``cfg_clk`` registers alone, so its Liberty pin has arcs to ``cfg_clk`` only.
  ``core_rst_n`` keeps arcs to both clocks. The minimum length of either reset stays 6 ``cfg_clk`` cycles.
- The views are release 1.4's own (``views/grade_150mhz``), written at the grade's constraints from the final
  database of run 32. The port budgets are those of release 1.3 below.
- The block draws 60.9 mW on the workload at the typical corner at 150 MHz, of which the clock network 8.2 mW
  (run 32).

Its trees (``make clocks CHECK_ODB=6_final.odb FLOW_VARIANT=grade_150mhz``, run 32) give:

========== ========= ========== ========== ========== ==========
clock      corner    registers  least (ns) mean (ns)  most (ns)
========== ========= ========== ========== ========== ==========
core_clk   slow      5,942      2.045      2.294      2.562
core_clk   fast      5,942      0.877      1.003      1.186
cfg_clk    slow      242        2.072      2.192      2.257
cfg_clk    fast      242        0.898      0.953      0.981
========== ========= ========== ========== ========== ==========

Release 1.3, the 150 MHz grade (withdrawn)
------------------------------------------

Release 1.3 is a faster grade of release 1.2 for the same place in the chip: release 1.1's function, registers and
abstract, with ``core_clk`` at 6.666 ns and ``cfg_clk`` at 13.332 ns from the same source. Its LEF pins, their order
and its outline equal release 1.2's (``scripts/lef_pins_check.py``); only the ports' antenna figures in the LEF
differ, because the cells behind them are new. For the chip, these change:

- Both clocks run about 9% faster. The outside delays of the ports stay as section Port timing gives them, so the
  chip's share is unchanged and the block keeps the rest of the shorter period: 3.766 ns after ``smp_*`` inputs,
  3.016 ns after ``dec_*`` inputs and 5.332 ns after ``s_axi_*`` inputs. The resets are bounded to 6.666 ns.
- The clock insertion delays are those below; at slow the means are 0.09 ns (``core_clk``) and 0.28 ns (``cfg_clk``)
  shorter than release 1.2's.
- The Liberty views are the grade's own (``views/grade_150mhz``), written at its constraints from its final
  database (run 28).
- The burst rate is 14.1 Msymbol/s against 12.9 (36.3 us a burst of 5,452 cycles).
- The block draws 60.8 mW on the workload at the typical corner at 150 MHz, of which the clock network 8.5 mW
  (run 28, rebuilt in run 29).

The grade's trees (``make clocks CHECK_ODB=6_final.odb FLOW_VARIANT=grade_150mhz``, run 28) give:

========== ========= ========== ========== ========== ==========
clock      corner    registers  least (ns) mean (ns)  most (ns)
========== ========= ========== ========== ========== ==========
core_clk   slow      5,932      1.990      2.302      2.536
core_clk   fast      5,932      0.912      1.038      1.187
cfg_clk    slow      240        2.103      2.258      2.304
cfg_clk    fast      240        0.917      0.982      1.001
========== ========= ========== ========== ========== ==========

Clocks
------

``core_clk`` (7.30 ns) and ``cfg_clk`` (14.60 ns) must come from one source, so that every second rising edge of
``core_clk`` coincides with a rising edge of ``cfg_clk`` at the block's ports. The block times the two as synchronous
clocks and has no data synchronizer between them.

The rising edges of the two clock ports may be at most 0.10 ns apart, at every corner and in both modes. The figure
allows for two matched branches of the chip's clock distribution of about 1 ns insertion delay each, which differ by
up to 5% (0.05 ns) from local variation, and for up to 0.05 ns between the outputs of the divider that makes
``cfg_clk`` and the buffer that passes ``core_clk``. The block's constraints add the 0.10 ns to the uncertainty of
every path between the two clocks in both directions, so setup uncertainty rises from 0.22 to 0.32 ns and hold
uncertainty from 0.05 to 0.15 ns. A chip that cannot hold the ports within 0.10 ns must time the crossings again with
its own figure.

Both clocks run whenever the block is powered, in sleep too. The block stops its core clock itself, at the root gate
behind the ``core_clk`` port. In test both ports run at the 40 ns shift period with the same alignment.

The clock trees inside the block give the insertion delays below, from the port to the clock pins of the registers.
They are the figures of ``make clocks CHECK_ODB=6_final.odb`` on the final database of run 14, with its extracted
parasitics scaled for each corner as sign-off scales them. The port budgets count from the means.

========== ========= ========== ========== ========== ==========
clock      corner    registers  least (ns) mean (ns)  most (ns)
========== ========= ========== ========== ========== ==========
core_clk   slow      5,928      3.199      3.511      4.123
core_clk   fast      5,928      1.415      1.545      1.877
cfg_clk    slow      237        3.520      3.599      3.634
cfg_clk    fast      237        1.560      1.599      1.621
========== ========= ========== ========== ========== ==========

Release 1.2's trees (``make clocks CHECK_ODB=6_final.odb FLOW_VARIANT=clock_power``, run 24) give:

========== ========= ========== ========== ========== ==========
clock      corner    registers  least (ns) mean (ns)  most (ns)
========== ========= ========== ========== ========== ==========
core_clk   slow      5,932      2.193      2.393      2.649
core_clk   fast      5,932      0.944      1.041      1.193
cfg_clk    slow      240        2.406      2.533      2.605
cfg_clk    fast      240        1.031      1.087      1.118
========== ========= ========== ========== ========== ==========

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asserted asynchronously. ``core_rst_n`` is released through
two-stage synchronizers on both clocks, and ``cfg_rst_n`` through two-stage synchronizers on ``cfg_clk`` alone, from
which the core takes it. Each reset must be held low for at least 6 ``cfg_clk`` cycles (12 ``core_clk`` cycles), with
both clocks running, which covers the synchronizer stages, the hold time of the registers that cross between the
domains and the opening of the core's root clock gate. A port accepts a transfer again from the first cycle in which
its ready output is high after the reset.

The two resets are independent. ``core_rst_n`` drops the bursts held by the core and keeps the registers, and
``cfg_rst_n`` returns the registers to their defaults and lets a burst in flight complete (Askeaton-IDD interface
specification, section Resets seen at the ports). In test, ``scan_mode`` high makes every synchronizer pass its reset
port straight through.

Supply
------

The supply pins are TopMetal1 straps that run the full height of the core. Each net is one pin with every strap as a
shape of it.

.. begin generated supply
.. written by
   python3 scripts/pin_table.py --run 14 --def build/flow/results/ihp-sg13g2/askeaton/base/6_final.def \
       --lef build/views/askeaton.lef --update doc/integration.rst

======= ========= ========== ========== ===== =============== =============== ==================
net     layer     width (um) pitch (um) count westmost centre eastmost centre extent
======= ========= ========== ========== ===== =============== =============== ==================
``VDD`` TopMetal1 3.20       50.40      41    x 47.88         x 2063.88       y 11.12 to 1395.04
``VSS`` TopMetal1 3.20       50.40      41    x 22.68         x 2038.68       y 10.71 to 1395.45
======= ========= ========== ========== ===== =============== =============== ==================

Generated from the final DEF of run 14.

.. end generated supply

The chip joins the block from TopMetal2 straps that run east to west across it, at most 100.80 um apart and none
more than 50.40 um from the block's north or south edge, each landing with TopVia2 on every block strap of its net
that it crosses. These crossings are the block's feed points. The static drop inside the block, from the feed points to
any cell or memory supply pin, must stay within 3% of the supply on each rail. Memories take ``VDD`` for both ``VDD!``
and ``VDDARRAY!``.

Sign-off judges the drop with the feed points at exactly these crossings. Its configuration lists 14 chip straps at
the full pitch of 100.80 um, centred on the die (y 47.88 to 1358.28 um), and one feed point where each crosses a block
strap, 574 for each net. The list is written from the final DEF by ``python3 scripts/feed_points.py``. Sign-off of
run 14 gave a worst drop of 0.094% (1.13 mV) on ``VSS`` and 0.081% (0.97 mV) on ``VDD``, against 0.093% and 0.079%
in run 13, which held every strap at the supply over its whole length, on the same layout. Along a TopMetal1 strap the
current loses little between two crossings.

The block takes 71.05 mW at the typical corner during sign-off's workload (run 14). With the core clock stopped, its
standard cells take 1.871 mW against 52.464 mW over the same interval of the workload (run 14's final database).

Routing over the block and keep-outs
------------------------------------

Metal1 to Metal5 and TopMetal1 belong to the block, and the abstract obstructs each of them over the whole outline.
The chip places no cell on the block, routes no signal across it and reaches each signal pin from outside the edge on
the pin's own layer. TopMetal2 is free over the whole block for the chip's grid and wires, and TopVia2 may land on
the TopMetal1 straps of the matching net.

The block asks for no halo. Its cells stay inside the core, which is inset from the die edge as section Outline
gives, and the chip's DRC on the merged layout covers the spacing across the edge. The eight placement blockages in
the DEF are the block's own channels beside its memories and are not part of the abstract.

Antenna figures
---------------

Each signal pin of the abstract carries the antenna figures of its net inside the block (section Abstract). The
chip's router and antenna check read them pin by pin, and the table gives the largest of each port class. The abstract
was written from the final database by the layout step of ``make views``.

.. begin generated antenna
.. written by
   python3 scripts/pin_table.py --run 14 --def build/flow/results/ihp-sg13g2/askeaton/base/6_final.def \
       --lef build/views/askeaton.lef --update doc/integration.rst

================== ========= ==== ============================ ============================ ==============
ports              direction pins largest gate area (um2)      largest diffusion area (um2) without either
================== ========= ==== ============================ ============================ ==============
clocks             input     2    1.4508 (``cfg_clk``)         none                         0
resets             input     2    0.1807 (``cfg_rst_n``)       2.0154 (``cfg_rst_n``)       0
sample stream      input     18   0.1807 (``smp_data[0]``)     2.0154 (``smp_last``)        0
sample stream      output    1    none                         0.7086 (``smp_ready``)       0
decoded stream     input     1    0.7254 (``dec_ready``)       2.0154 (``dec_ready``)       0
decoded stream     output    18   none                         2.8272 (``dec_data[0]``)     0
register interface input     57   0.1807 (``s_axi_araddr[2]``) none                         36
register interface output    42   none                         0.7086 (``irq``)             0
test               input     10   0.2132 (``scan_in[0]``)      none                         0
test               output    8    none                         0.7068 (``scan_out[0]``)     0
================== ========= ==== ============================ ============================ ==============

Generated from the abstract LEF of run 14.

.. end generated antenna

The inputs without either figure are the 36 unread inputs of section Pins. The diffusion on some inputs is an antenna
diode that the block's own routing needed. Sign-off's antenna check passed on the block alone in run 14.

Fill and density
----------------

The block is not filled (runs 11, 13 and 14). Its rows hold filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``,
without decoupling capacitance), but the layout has no metal or active fill. Sign-off's DRC of run 14 ran 862 rules
with no violation, took the memories as black boxes and did not check density. Fill and every density rule of the kit
are left to the chip. The chip's fill step must cover the block's area on each layer that it fills, and the chip's
density check judges the block with the chip.

Scan
----

The block has full scan in eight chains. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` returns it. Chain 0
holds the ``cfg_clk`` registers and chains 1 to 7 the ``core_clk`` registers. The lengths below are traced in the
final database of run 14 by ``scripts/check_floorplan.py``.

====== ========== ==========
chain  clock      flip-flops
====== ========== ==========
0      cfg_clk    237
1      core_clk   847
2      core_clk   847
3      core_clk   847
4      core_clk   847
5      core_clk   847
6      core_clk   847
7      core_clk   846
====== ========== ==========

The tester holds ``scan_mode`` high for the whole test, which bypasses the reset synchronizers. It shifts with
``scan_en`` high and both clock ports at 40 ns, and its share of every port is 16.0 ns of that period, as section
Port timing gives. Sign-off times the functional and shift modes only, so capture cycles (``scan_en`` low,
``scan_mode`` high) are not timed as a mode of their own.

In functional mode the chip must hold ``scan_en``, ``scan_mode`` and every ``scan_in`` low, because the block's
functional constraints take them as constants. ``scan_out`` then carries register values that nobody reads, and its
timing is not guaranteed.

Idle behaviour
--------------

With no burst queued the block stops the core clock at its root, and only the register file, the wake controller and
the reset synchronizers keep switching on ``cfg_clk``. The outputs stay driven. ``smp_ready`` and ``dec_valid`` are
low and the register interface answers as usual. A sample, a register command or a core reset starts the core clock
again. The chip needs no action to put the block to sleep or to wake it, and must keep both clock ports running
throughout.

Views
-----

The block is handed over as the views below, which ``make views`` writes from the final database into
``build/views``. Each is derived from the routed layout that sign-off judged, with no edit by hand.

========================== =========================================================================================
file                       contents
========================== =========================================================================================
``askeaton.gds``           the layout with the memories merged, as sign-off reads it (the flow's final GDS)
``askeaton.lef``           abstract: outline, signal pins, TopMetal1 supply straps, obstructions, antenna figures
``askeaton_slow.lib``      timing model at the slow corner (cells ``slow_1p08V_125C``, memories likewise)
``askeaton_typ.lib``       timing model at the typical corner (``typ_1p20V_25C`` for both)
``askeaton_fast.lib``      timing model at the fast corner (cells ``fast_1p32V_m40C``, memories ``fast_1p32V_m55C``)
``askeaton.v``             gate-level netlist without supply pins
``askeaton_pg.v``          gate-level netlist with ``VDD`` and ``VSS`` on every cell
``askeaton_<corner>.spef`` extracted parasitics at each of the three corners, equal to sign-off's
``askeaton_func.sdc``      functional constraints as sign-off read them, written back by the timer
``askeaton_shift.sdc``     shift-mode constraints, likewise
``askeaton_budgets.txt``   the input and output delays, clock and exceptions of each port group in both modes
========================== =========================================================================================

The netlists leave out the physical-only cells (fill, decap and antenna diodes) and keep the tie cells.

Abstract
~~~~~~~~

The abstract is OpenROAD's, with every layer that the block uses (Metal1 to Metal5 and TopMetal1) obstructed over
the whole outline. The chip therefore routes no signal across the block and reaches each signal pin from outside the
edge. TopMetal2 is left free for the chip's grid, which lands on the TopMetal1 supply pins as section Supply
describes.

Each signal pin carries the antenna figures of its net inside the block, which the chip's router and antenna check
read. ``ANTENNAGATEAREA`` is the sum of the gate areas of the cell pins on the net, as their LEF gives them, and
``ANTENNADIFFAREA`` the sum of the diffusion areas of the drivers and antenna diodes on it. Every output has a
diffusion area. The inputs that reach no gate, which are the unread bits of the register interface, have neither
figure.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in a session of its own, with only that corner's Liberty
loaded, the corner's parasitics read and the clocks propagated. The functional constraints are read without their
driving cell, which the model would otherwise count into every arc. A model holds, for each port:

- at an input, a setup and a hold arc against the rising edge of its clock port, which include the path inside the
  block and the block's clock tree
- at an output, the clock-to-output delay from its clock port as a table over the load, in which the pin's own
  ``capacitance`` (the net inside the block) is part of the load
- at each clock port, the least and greatest insertion delay of its tree

The models carry none of the block's own derates or clock uncertainty, and no outside driver or load, which the chip
applies itself. The clock-to-output delay is the latest arrival at the output, which the chip's timer also takes
for hold. The block's outputs come from registers through a buffer, and their earliest arrival lies within the
tolerance of the check below.

The resets ``core_rst_n`` and ``cfg_rst_n`` are asynchronous. Their arcs are the recovery at the reset synchronizers
against the clock port. The block's own constraint on them is the bound from the port (section Port timing), which
no arc against a clock can express.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The parasitics are extracted as sign-off extracts them: OpenRCX with the kit's rules and the cut resistances of the
technology LEF. The one extraction is written three times, with the capacitance scaled by 1.12 at the slow corner
and by 0.88 at the fast corner through the file's ``C_UNIT``.

The constraint files are the project's SDC as read at the slow corner and written back, so that the port budgets
name the register whose clock arrival is nearest the mean (``-reference_pin``). Sign-off chooses that register at
each corner on its own, and may name another one at the typical and fast corners with the same budgets.

Check
~~~~~

``make check-views`` (``scripts/check_views.py``) holds the views to the layout. It passes when:

- the abstract's size equals the final DEF's die, and its pins equal the DEF's pins by name, direction, layer and
  every shape
- each parasitics file equals sign-off's at that corner, units included
- at each corner, every port time through the model, placed alone in a wrapper netlist, agrees within 10 ps with
  the flat block timed with its parasitics. The times are the latest and earliest arrival that each input allows
  and the latest and earliest arrival at each output, for a rising and a falling port apart, under the functional
  constraints without driving cell and derates on both sides.

A missing view, a line that it cannot read or a failing timer session fails the check.

The 10 ps is a fifth of the smallest hold uncertainty, and below the 25 ps that a driving cell counted into the
arcs would add. The model reads each output's net as one lumped load where the flat block sees the extracted wire,
which leaves a few picoseconds between them. The resets are not compared, for the reason above.
``python3 scripts/check_views.py --selftest`` runs the check on a small block of its own and then on copies with
one pin moved, an unknown line, a missing file and one hold arc 30 ps longer, each of which must fail.
