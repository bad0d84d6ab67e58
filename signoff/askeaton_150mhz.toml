include = "signoff/askeaton_150mhz.limits.toml"
# release 1.4: release 1.1's patched sources with the 150 MHz grade's patches and the reset and flush repair, through
# release 1.2's flow at core_clk 6.666 ns and cfg_clk 13.332 ns
design = "build/grade_150mhz/design.json"
patience = 4
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/askeaton/grade_150mhz/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/askeaton/grade_150mhz/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/askeaton/grade_150mhz/6_final.gds"

# The chip takes this release in place of the earlier ones, so the outline and every pin stay where release 1.0 put
# them. Netlist, placement, clock tree and routing are its own.
[frozen]
start = "build/flow/results/ihp-sg13g2/askeaton/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip's floorplan and its connections to the block must not change"

# no cycle spent on the faster clock, within the power that the chip's thermal budget was planned on, and release
# 1.2's clock tree scaled to 150 MHz with about 15% to spare
[[goal]]
figure = "bench_burst_cycles"
max = 5452

[[goal]]
figure = "power_mw"
max = 71.0

[[goal]]
figure = "clock_power_mw"
max = 11.0

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_1", "u_cfg_reset_sync.stage_2", "u_cfg_reset_level.stage_1"]
modes = ["func"]
reason = "asynchronous assertion, released through a two-stage synchronizer; its level, for the hold time, the write channel and the core, enters a two-stage synchronizer of both edges at its first stage"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_1", "u_core_reset_sync.stage_2", "u_core_reset_level.stage_1", "u_cfg_core_reset_level.stage_1"]
modes = ["func"]
reason = "asynchronous assertion, released through a two-stage synchronizer; its level, for the hold time and the configuration side, enters a two-stage synchronizer of both edges in each domain at its first stage"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# in shift mode the functional ports carry no data and are held to the tester's strobe
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 3"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only"

# the half-word run's read-order check, on a decoder that reads partner groups before the other parity's write-back
# planted in the patched copy of the sources, which the ECO's design.json names
[[fault]]
name = "partner_read_unheld"
build = "patch -p1 -s -d build/grade_150mhz/src < tests/faults/partner_read_unheld.patch"
command = "python3 scripts/half_words_check.py --design build/grade_150mhz/design.json --out build/half_words_fault"
says = "waits for its write-back"

# hand-off views of release 1.4, committed from its final database and built again by make views
[[rebuilt]]
committed = "views/grade_150mhz/askeaton.lef"
built = "build/views_grade_150mhz/askeaton.lef"

[[rebuilt]]
committed = "views/grade_150mhz/askeaton_*.lib"
built = "build/views_grade_150mhz/askeaton_*.lib"

# begin generated feed points
# written by python3 scripts/feed_points.py --def build/flow/results/ihp-sg13g2/askeaton/base/6_final.def --update signoff/askeaton_150mhz.toml
# chip TopMetal2 straps every 100.80 um (integration notes, section Supply), one feed point at
# each crossing with a block strap of the same net
[power]
sources.VDD = [
  ["TopMetal1", 47.880, 47.880], ["TopMetal1", 98.280, 47.880], ["TopMetal1", 148.680, 47.880], ["TopMetal1", 199.080, 47.880], ["TopMetal1", 249.480, 47.880], ["TopMetal1", 299.880, 47.880], ["TopMetal1", 350.280, 47.880], ["TopMetal1", 400.680, 47.880], ["TopMetal1", 451.080, 47.880], ["TopMetal1", 501.480, 47.880], ["TopMetal1", 551.880, 47.880], ["TopMetal1", 602.280, 47.880], ["TopMetal1", 652.680, 47.880], ["TopMetal1", 703.080, 47.880], ["TopMetal1", 753.480, 47.880], ["TopMetal1", 803.880, 47.880], ["TopMetal1", 854.280, 47.880], ["TopMetal1", 904.680, 47.880], ["TopMetal1", 955.080, 47.880], ["TopMetal1", 1005.480, 47.880], ["TopMetal1", 1055.880, 47.880], ["TopMetal1", 1106.280, 47.880], ["TopMetal1", 1156.680, 47.880], ["TopMetal1", 1207.080, 47.880], ["TopMetal1", 1257.480, 47.880], ["TopMetal1", 1307.880, 47.880], ["TopMetal1", 1358.280, 47.880], ["TopMetal1", 1408.680, 47.880], ["TopMetal1", 1459.080, 47.880], ["TopMetal1", 1509.480, 47.880], ["TopMetal1", 1559.880, 47.880], ["TopMetal1", 1610.280, 47.880], ["TopMetal1", 1660.680, 47.880], ["TopMetal1", 1711.080, 47.880], ["TopMetal1", 1761.480, 47.880], ["TopMetal1", 1811.880, 47.880], ["TopMetal1", 1862.280, 47.880], ["TopMetal1", 1912.680, 47.880], ["TopMetal1", 1963.080, 47.880], ["TopMetal1", 2013.480, 47.880], ["TopMetal1", 2063.880, 47.880],
  ["TopMetal1", 47.880, 148.680], ["TopMetal1", 98.280, 148.680], ["TopMetal1", 148.680, 148.680], ["TopMetal1", 199.080, 148.680], ["TopMetal1", 249.480, 148.680], ["TopMetal1", 299.880, 148.680], ["TopMetal1", 350.280, 148.680], ["TopMetal1", 400.680, 148.680], ["TopMetal1", 451.080, 148.680], ["TopMetal1", 501.480, 148.680], ["TopMetal1", 551.880, 148.680], ["TopMetal1", 602.280, 148.680], ["TopMetal1", 652.680, 148.680], ["TopMetal1", 703.080, 148.680], ["TopMetal1", 753.480, 148.680], ["TopMetal1", 803.880, 148.680], ["TopMetal1", 854.280, 148.680], ["TopMetal1", 904.680, 148.680], ["TopMetal1", 955.080, 148.680], ["TopMetal1", 1005.480, 148.680], ["TopMetal1", 1055.880, 148.680], ["TopMetal1", 1106.280, 148.680], ["TopMetal1", 1156.680, 148.680], ["TopMetal1", 1207.080, 148.680], ["TopMetal1", 1257.480, 148.680], ["TopMetal1", 1307.880, 148.680], ["TopMetal1", 1358.280, 148.680], ["TopMetal1", 1408.680, 148.680], ["TopMetal1", 1459.080, 148.680], ["TopMetal1", 1509.480, 148.680], ["TopMetal1", 1559.880, 148.680], ["TopMetal1", 1610.280, 148.680], ["TopMetal1", 1660.680, 148.680], ["TopMetal1", 1711.080, 148.680], ["TopMetal1", 1761.480, 148.680], ["TopMetal1", 1811.880, 148.680], ["TopMetal1", 1862.280, 148.680], ["TopMetal1", 1912.680, 148.680], ["TopMetal1", 1963.080, 148.680], ["TopMetal1", 2013.480, 148.680], ["TopMetal1", 2063.880, 148.680],
  ["TopMetal1", 47.880, 249.480], ["TopMetal1", 98.280, 249.480], ["TopMetal1", 148.680, 249.480], ["TopMetal1", 199.080, 249.480], ["TopMetal1", 249.480, 249.480], ["TopMetal1", 299.880, 249.480], ["TopMetal1", 350.280, 249.480], ["TopMetal1", 400.680, 249.480], ["TopMetal1", 451.080, 249.480], ["TopMetal1", 501.480, 249.480], ["TopMetal1", 551.880, 249.480], ["TopMetal1", 602.280, 249.480], ["TopMetal1", 652.680, 249.480], ["TopMetal1", 703.080, 249.480], ["TopMetal1", 753.480, 249.480], ["TopMetal1", 803.880, 249.480], ["TopMetal1", 854.280, 249.480], ["TopMetal1", 904.680, 249.480], ["TopMetal1", 955.080, 249.480], ["TopMetal1", 1005.480, 249.480], ["TopMetal1", 1055.880, 249.480], ["TopMetal1", 1106.280, 249.480], ["TopMetal1", 1156.680, 249.480], ["TopMetal1", 1207.080, 249.480], ["TopMetal1", 1257.480, 249.480], ["TopMetal1", 1307.880, 249.480], ["TopMetal1", 1358.280, 249.480], ["TopMetal1", 1408.680, 249.480], ["TopMetal1", 1459.080, 249.480], ["TopMetal1", 1509.480, 249.480], ["TopMetal1", 1559.880, 249.480], ["TopMetal1", 1610.280, 249.480], ["TopMetal1", 1660.680, 249.480], ["TopMetal1", 1711.080, 249.480], ["TopMetal1", 1761.480, 249.480], ["TopMetal1", 1811.880, 249.480], ["TopMetal1", 1862.280, 249.480], ["TopMetal1", 1912.680, 249.480], ["TopMetal1", 1963.080, 249.480], ["TopMetal1", 2013.480, 249.480], ["TopMetal1", 2063.880, 249.480],
  ["TopMetal1", 47.880, 350.280], ["TopMetal1", 98.280, 350.280], ["TopMetal1", 148.680, 350.280], ["TopMetal1", 199.080, 350.280], ["TopMetal1", 249.480, 350.280], ["TopMetal1", 299.880, 350.280], ["TopMetal1", 350.280, 350.280], ["TopMetal1", 400.680, 350.280], ["TopMetal1", 451.080, 350.280], ["TopMetal1", 501.480, 350.280], ["TopMetal1", 551.880, 350.280], ["TopMetal1", 602.280, 350.280], ["TopMetal1", 652.680, 350.280], ["TopMetal1", 703.080, 350.280], ["TopMetal1", 753.480, 350.280], ["TopMetal1", 803.880, 350.280], ["TopMetal1", 854.280, 350.280], ["TopMetal1", 904.680, 350.280], ["TopMetal1", 955.080, 350.280], ["TopMetal1", 1005.480, 350.280], ["TopMetal1", 1055.880, 350.280], ["TopMetal1", 1106.280, 350.280], ["TopMetal1", 1156.680, 350.280], ["TopMetal1", 1207.080, 350.280], ["TopMetal1", 1257.480, 350.280], ["TopMetal1", 1307.880, 350.280], ["TopMetal1", 1358.280, 350.280], ["TopMetal1", 1408.680, 350.280], ["TopMetal1", 1459.080, 350.280], ["TopMetal1", 1509.480, 350.280], ["TopMetal1", 1559.880, 350.280], ["TopMetal1", 1610.280, 350.280], ["TopMetal1", 1660.680, 350.280], ["TopMetal1", 1711.080, 350.280], ["TopMetal1", 1761.480, 350.280], ["TopMetal1", 1811.880, 350.280], ["TopMetal1", 1862.280, 350.280], ["TopMetal1", 1912.680, 350.280], ["TopMetal1", 1963.080, 350.280], ["TopMetal1", 2013.480, 350.280], ["TopMetal1", 2063.880, 350.280],
  ["TopMetal1", 47.880, 451.080], ["TopMetal1", 98.280, 451.080], ["TopMetal1", 148.680, 451.080], ["TopMetal1", 199.080, 451.080], ["TopMetal1", 249.480, 451.080], ["TopMetal1", 299.880, 451.080], ["TopMetal1", 350.280, 451.080], ["TopMetal1", 400.680, 451.080], ["TopMetal1", 451.080, 451.080], ["TopMetal1", 501.480, 451.080], ["TopMetal1", 551.880, 451.080], ["TopMetal1", 602.280, 451.080], ["TopMetal1", 652.680, 451.080], ["TopMetal1", 703.080, 451.080], ["TopMetal1", 753.480, 451.080], ["TopMetal1", 803.880, 451.080], ["TopMetal1", 854.280, 451.080], ["TopMetal1", 904.680, 451.080], ["TopMetal1", 955.080, 451.080], ["TopMetal1", 1005.480, 451.080], ["TopMetal1", 1055.880, 451.080], ["TopMetal1", 1106.280, 451.080], ["TopMetal1", 1156.680, 451.080], ["TopMetal1", 1207.080, 451.080], ["TopMetal1", 1257.480, 451.080], ["TopMetal1", 1307.880, 451.080], ["TopMetal1", 1358.280, 451.080], ["TopMetal1", 1408.680, 451.080], ["TopMetal1", 1459.080, 451.080], ["TopMetal1", 1509.480, 451.080], ["TopMetal1", 1559.880, 451.080], ["TopMetal1", 1610.280, 451.080], ["TopMetal1", 1660.680, 451.080], ["TopMetal1", 1711.080, 451.080], ["TopMetal1", 1761.480, 451.080], ["TopMetal1", 1811.880, 451.080], ["TopMetal1", 1862.280, 451.080], ["TopMetal1", 1912.680, 451.080], ["TopMetal1", 1963.080, 451.080], ["TopMetal1", 2013.480, 451.080], ["TopMetal1", 2063.880, 451.080],
  ["TopMetal1", 47.880, 551.880], ["TopMetal1", 98.280, 551.880], ["TopMetal1", 148.680, 551.880], ["TopMetal1", 199.080, 551.880], ["TopMetal1", 249.480, 551.880], ["TopMetal1", 299.880, 551.880], ["TopMetal1", 350.280, 551.880], ["TopMetal1", 400.680, 551.880], ["TopMetal1", 451.080, 551.880], ["TopMetal1", 501.480, 551.880], ["TopMetal1", 551.880, 551.880], ["TopMetal1", 602.280, 551.880], ["TopMetal1", 652.680, 551.880], ["TopMetal1", 703.080, 551.880], ["TopMetal1", 753.480, 551.880], ["TopMetal1", 803.880, 551.880], ["TopMetal1", 854.280, 551.880], ["TopMetal1", 904.680, 551.880], ["TopMetal1", 955.080, 551.880], ["TopMetal1", 1005.480, 551.880], ["TopMetal1", 1055.880, 551.880], ["TopMetal1", 1106.280, 551.880], ["TopMetal1", 1156.680, 551.880], ["TopMetal1", 1207.080, 551.880], ["TopMetal1", 1257.480, 551.880], ["TopMetal1", 1307.880, 551.880], ["TopMetal1", 1358.280, 551.880], ["TopMetal1", 1408.680, 551.880], ["TopMetal1", 1459.080, 551.880], ["TopMetal1", 1509.480, 551.880], ["TopMetal1", 1559.880, 551.880], ["TopMetal1", 1610.280, 551.880], ["TopMetal1", 1660.680, 551.880], ["TopMetal1", 1711.080, 551.880], ["TopMetal1", 1761.480, 551.880], ["TopMetal1", 1811.880, 551.880], ["TopMetal1", 1862.280, 551.880], ["TopMetal1", 1912.680, 551.880], ["TopMetal1", 1963.080, 551.880], ["TopMetal1", 2013.480, 551.880], ["TopMetal1", 2063.880, 551.880],
  ["TopMetal1", 47.880, 652.680], ["TopMetal1", 98.280, 652.680], ["TopMetal1", 148.680, 652.680], ["TopMetal1", 199.080, 652.680], ["TopMetal1", 249.480, 652.680], ["TopMetal1", 299.880, 652.680], ["TopMetal1", 350.280, 652.680], ["TopMetal1", 400.680, 652.680], ["TopMetal1", 451.080, 652.680], ["TopMetal1", 501.480, 652.680], ["TopMetal1", 551.880, 652.680], ["TopMetal1", 602.280, 652.680], ["TopMetal1", 652.680, 652.680], ["TopMetal1", 703.080, 652.680], ["TopMetal1", 753.480, 652.680], ["TopMetal1", 803.880, 652.680], ["TopMetal1", 854.280, 652.680], ["TopMetal1", 904.680, 652.680], ["TopMetal1", 955.080, 652.680], ["TopMetal1", 1005.480, 652.680], ["TopMetal1", 1055.880, 652.680], ["TopMetal1", 1106.280, 652.680], ["TopMetal1", 1156.680, 652.680], ["TopMetal1", 1207.080, 652.680], ["TopMetal1", 1257.480, 652.680], ["TopMetal1", 1307.880, 652.680], ["TopMetal1", 1358.280, 652.680], ["TopMetal1", 1408.680, 652.680], ["TopMetal1", 1459.080, 652.680], ["TopMetal1", 1509.480, 652.680], ["TopMetal1", 1559.880, 652.680], ["TopMetal1", 1610.280, 652.680], ["TopMetal1", 1660.680, 652.680], ["TopMetal1", 1711.080, 652.680], ["TopMetal1", 1761.480, 652.680], ["TopMetal1", 1811.880, 652.680], ["TopMetal1", 1862.280, 652.680], ["TopMetal1", 1912.680, 652.680], ["TopMetal1", 1963.080, 652.680], ["TopMetal1", 2013.480, 652.680], ["TopMetal1", 2063.880, 652.680],
  ["TopMetal1", 47.880, 753.480], ["TopMetal1", 98.280, 753.480], ["TopMetal1", 148.680, 753.480], ["TopMetal1", 199.080, 753.480], ["TopMetal1", 249.480, 753.480], ["TopMetal1", 299.880, 753.480], ["TopMetal1", 350.280, 753.480], ["TopMetal1", 400.680, 753.480], ["TopMetal1", 451.080, 753.480], ["TopMetal1", 501.480, 753.480], ["TopMetal1", 551.880, 753.480], ["TopMetal1", 602.280, 753.480], ["TopMetal1", 652.680, 753.480], ["TopMetal1", 703.080, 753.480], ["TopMetal1", 753.480, 753.480], ["TopMetal1", 803.880, 753.480], ["TopMetal1", 854.280, 753.480], ["TopMetal1", 904.680, 753.480], ["TopMetal1", 955.080, 753.480], ["TopMetal1", 1005.480, 753.480], ["TopMetal1", 1055.880, 753.480], ["TopMetal1", 1106.280, 753.480], ["TopMetal1", 1156.680, 753.480], ["TopMetal1", 1207.080, 753.480], ["TopMetal1", 1257.480, 753.480], ["TopMetal1", 1307.880, 753.480], ["TopMetal1", 1358.280, 753.480], ["TopMetal1", 1408.680, 753.480], ["TopMetal1", 1459.080, 753.480], ["TopMetal1", 1509.480, 753.480], ["TopMetal1", 1559.880, 753.480], ["TopMetal1", 1610.280, 753.480], ["TopMetal1", 1660.680, 753.480], ["TopMetal1", 1711.080, 753.480], ["TopMetal1", 1761.480, 753.480], ["TopMetal1", 1811.880, 753.480], ["TopMetal1", 1862.280, 753.480], ["TopMetal1", 1912.680, 753.480], ["TopMetal1", 1963.080, 753.480], ["TopMetal1", 2013.480, 753.480], ["TopMetal1", 2063.880, 753.480],
  ["TopMetal1", 47.880, 854.280], ["TopMetal1", 98.280, 854.280], ["TopMetal1", 148.680, 854.280], ["TopMetal1", 199.080, 854.280], ["TopMetal1", 249.480, 854.280], ["TopMetal1", 299.880, 854.280], ["TopMetal1", 350.280, 854.280], ["TopMetal1", 400.680, 854.280], ["TopMetal1", 451.080, 854.280], ["TopMetal1", 501.480, 854.280], ["TopMetal1", 551.880, 854.280], ["TopMetal1", 602.280, 854.280], ["TopMetal1", 652.680, 854.280], ["TopMetal1", 703.080, 854.280], ["TopMetal1", 753.480, 854.280], ["TopMetal1", 803.880, 854.280], ["TopMetal1", 854.280, 854.280], ["TopMetal1", 904.680, 854.280], ["TopMetal1", 955.080, 854.280], ["TopMetal1", 1005.480, 854.280], ["TopMetal1", 1055.880, 854.280], ["TopMetal1", 1106.280, 854.280], ["TopMetal1", 1156.680, 854.280], ["TopMetal1", 1207.080, 854.280], ["TopMetal1", 1257.480, 854.280], ["TopMetal1", 1307.880, 854.280], ["TopMetal1", 1358.280, 854.280], ["TopMetal1", 1408.680, 854.280], ["TopMetal1", 1459.080, 854.280], ["TopMetal1", 1509.480, 854.280], ["TopMetal1", 1559.880, 854.280], ["TopMetal1", 1610.280, 854.280], ["TopMetal1", 1660.680, 854.280], ["TopMetal1", 1711.080, 854.280], ["TopMetal1", 1761.480, 854.280], ["TopMetal1", 1811.880, 854.280], ["TopMetal1", 1862.280, 854.280], ["TopMetal1", 1912.680, 854.280], ["TopMetal1", 1963.080, 854.280], ["TopMetal1", 2013.480, 854.280], ["TopMetal1", 2063.880, 854.280],
  ["TopMetal1", 47.880, 955.080], ["TopMetal1", 98.280, 955.080], ["TopMetal1", 148.680, 955.080], ["TopMetal1", 199.080, 955.080], ["TopMetal1", 249.480, 955.080], ["TopMetal1", 299.880, 955.080], ["TopMetal1", 350.280, 955.080], ["TopMetal1", 400.680, 955.080], ["TopMetal1", 451.080, 955.080], ["TopMetal1", 501.480, 955.080], ["TopMetal1", 551.880, 955.080], ["TopMetal1", 602.280, 955.080], ["TopMetal1", 652.680, 955.080], ["TopMetal1", 703.080, 955.080], ["TopMetal1", 753.480, 955.080], ["TopMetal1", 803.880, 955.080], ["TopMetal1", 854.280, 955.080], ["TopMetal1", 904.680, 955.080], ["TopMetal1", 955.080, 955.080], ["TopMetal1", 1005.480, 955.080], ["TopMetal1", 1055.880, 955.080], ["TopMetal1", 1106.280, 955.080], ["TopMetal1", 1156.680, 955.080], ["TopMetal1", 1207.080, 955.080], ["TopMetal1", 1257.480, 955.080], ["TopMetal1", 1307.880, 955.080], ["TopMetal1", 1358.280, 955.080], ["TopMetal1", 1408.680, 955.080], ["TopMetal1", 1459.080, 955.080], ["TopMetal1", 1509.480, 955.080], ["TopMetal1", 1559.880, 955.080], ["TopMetal1", 1610.280, 955.080], ["TopMetal1", 1660.680, 955.080], ["TopMetal1", 1711.080, 955.080], ["TopMetal1", 1761.480, 955.080], ["TopMetal1", 1811.880, 955.080], ["TopMetal1", 1862.280, 955.080], ["TopMetal1", 1912.680, 955.080], ["TopMetal1", 1963.080, 955.080], ["TopMetal1", 2013.480, 955.080], ["TopMetal1", 2063.880, 955.080],
  ["TopMetal1", 47.880, 1055.880], ["TopMetal1", 98.280, 1055.880], ["TopMetal1", 148.680, 1055.880], ["TopMetal1", 199.080, 1055.880], ["TopMetal1", 249.480, 1055.880], ["TopMetal1", 299.880, 1055.880], ["TopMetal1", 350.280, 1055.880], ["TopMetal1", 400.680, 1055.880], ["TopMetal1", 451.080, 1055.880], ["TopMetal1", 501.480, 1055.880], ["TopMetal1", 551.880, 1055.880], ["TopMetal1", 602.280, 1055.880], ["TopMetal1", 652.680, 1055.880], ["TopMetal1", 703.080, 1055.880], ["TopMetal1", 753.480, 1055.880], ["TopMetal1", 803.880, 1055.880], ["TopMetal1", 854.280, 1055.880], ["TopMetal1", 904.680, 1055.880], ["TopMetal1", 955.080, 1055.880], ["TopMetal1", 1005.480, 1055.880], ["TopMetal1", 1055.880, 1055.880], ["TopMetal1", 1106.280, 1055.880], ["TopMetal1", 1156.680, 1055.880], ["TopMetal1", 1207.080, 1055.880], ["TopMetal1", 1257.480, 1055.880], ["TopMetal1", 1307.880, 1055.880], ["TopMetal1", 1358.280, 1055.880], ["TopMetal1", 1408.680, 1055.880], ["TopMetal1", 1459.080, 1055.880], ["TopMetal1", 1509.480, 1055.880], ["TopMetal1", 1559.880, 1055.880], ["TopMetal1", 1610.280, 1055.880], ["TopMetal1", 1660.680, 1055.880], ["TopMetal1", 1711.080, 1055.880], ["TopMetal1", 1761.480, 1055.880], ["TopMetal1", 1811.880, 1055.880], ["TopMetal1", 1862.280, 1055.880], ["TopMetal1", 1912.680, 1055.880], ["TopMetal1", 1963.080, 1055.880], ["TopMetal1", 2013.480, 1055.880], ["TopMetal1", 2063.880, 1055.880],
  ["TopMetal1", 47.880, 1156.680], ["TopMetal1", 98.280, 1156.680], ["TopMetal1", 148.680, 1156.680], ["TopMetal1", 199.080, 1156.680], ["TopMetal1", 249.480, 1156.680], ["TopMetal1", 299.880, 1156.680], ["TopMetal1", 350.280, 1156.680], ["TopMetal1", 400.680, 1156.680], ["TopMetal1", 451.080, 1156.680], ["TopMetal1", 501.480, 1156.680], ["TopMetal1", 551.880, 1156.680], ["TopMetal1", 602.280, 1156.680], ["TopMetal1", 652.680, 1156.680], ["TopMetal1", 703.080, 1156.680], ["TopMetal1", 753.480, 1156.680], ["TopMetal1", 803.880, 1156.680], ["TopMetal1", 854.280, 1156.680], ["TopMetal1", 904.680, 1156.680], ["TopMetal1", 955.080, 1156.680], ["TopMetal1", 1005.480, 1156.680], ["TopMetal1", 1055.880, 1156.680], ["TopMetal1", 1106.280, 1156.680], ["TopMetal1", 1156.680, 1156.680], ["TopMetal1", 1207.080, 1156.680], ["TopMetal1", 1257.480, 1156.680], ["TopMetal1", 1307.880, 1156.680], ["TopMetal1", 1358.280, 1156.680], ["TopMetal1", 1408.680, 1156.680], ["TopMetal1", 1459.080, 1156.680], ["TopMetal1", 1509.480, 1156.680], ["TopMetal1", 1559.880, 1156.680], ["TopMetal1", 1610.280, 1156.680], ["TopMetal1", 1660.680, 1156.680], ["TopMetal1", 1711.080, 1156.680], ["TopMetal1", 1761.480, 1156.680], ["TopMetal1", 1811.880, 1156.680], ["TopMetal1", 1862.280, 1156.680], ["TopMetal1", 1912.680, 1156.680], ["TopMetal1", 1963.080, 1156.680], ["TopMetal1", 2013.480, 1156.680], ["TopMetal1", 2063.880, 1156.680],
  ["TopMetal1", 47.880, 1257.480], ["TopMetal1", 98.280, 1257.480], ["TopMetal1", 148.680, 1257.480], ["TopMetal1", 199.080, 1257.480], ["TopMetal1", 249.480, 1257.480], ["TopMetal1", 299.880, 1257.480], ["TopMetal1", 350.280, 1257.480], ["TopMetal1", 400.680, 1257.480], ["TopMetal1", 451.080, 1257.480], ["TopMetal1", 501.480, 1257.480], ["TopMetal1", 551.880, 1257.480], ["TopMetal1", 602.280, 1257.480], ["TopMetal1", 652.680, 1257.480], ["TopMetal1", 703.080, 1257.480], ["TopMetal1", 753.480, 1257.480], ["TopMetal1", 803.880, 1257.480], ["TopMetal1", 854.280, 1257.480], ["TopMetal1", 904.680, 1257.480], ["TopMetal1", 955.080, 1257.480], ["TopMetal1", 1005.480, 1257.480], ["TopMetal1", 1055.880, 1257.480], ["TopMetal1", 1106.280, 1257.480], ["TopMetal1", 1156.680, 1257.480], ["TopMetal1", 1207.080, 1257.480], ["TopMetal1", 1257.480, 1257.480], ["TopMetal1", 1307.880, 1257.480], ["TopMetal1", 1358.280, 1257.480], ["TopMetal1", 1408.680, 1257.480], ["TopMetal1", 1459.080, 1257.480], ["TopMetal1", 1509.480, 1257.480], ["TopMetal1", 1559.880, 1257.480], ["TopMetal1", 1610.280, 1257.480], ["TopMetal1", 1660.680, 1257.480], ["TopMetal1", 1711.080, 1257.480], ["TopMetal1", 1761.480, 1257.480], ["TopMetal1", 1811.880, 1257.480], ["TopMetal1", 1862.280, 1257.480], ["TopMetal1", 1912.680, 1257.480], ["TopMetal1", 1963.080, 1257.480], ["TopMetal1", 2013.480, 1257.480], ["TopMetal1", 2063.880, 1257.480],
  ["TopMetal1", 47.880, 1358.280], ["TopMetal1", 98.280, 1358.280], ["TopMetal1", 148.680, 1358.280], ["TopMetal1", 199.080, 1358.280], ["TopMetal1", 249.480, 1358.280], ["TopMetal1", 299.880, 1358.280], ["TopMetal1", 350.280, 1358.280], ["TopMetal1", 400.680, 1358.280], ["TopMetal1", 451.080, 1358.280], ["TopMetal1", 501.480, 1358.280], ["TopMetal1", 551.880, 1358.280], ["TopMetal1", 602.280, 1358.280], ["TopMetal1", 652.680, 1358.280], ["TopMetal1", 703.080, 1358.280], ["TopMetal1", 753.480, 1358.280], ["TopMetal1", 803.880, 1358.280], ["TopMetal1", 854.280, 1358.280], ["TopMetal1", 904.680, 1358.280], ["TopMetal1", 955.080, 1358.280], ["TopMetal1", 1005.480, 1358.280], ["TopMetal1", 1055.880, 1358.280], ["TopMetal1", 1106.280, 1358.280], ["TopMetal1", 1156.680, 1358.280], ["TopMetal1", 1207.080, 1358.280], ["TopMetal1", 1257.480, 1358.280], ["TopMetal1", 1307.880, 1358.280], ["TopMetal1", 1358.280, 1358.280], ["TopMetal1", 1408.680, 1358.280], ["TopMetal1", 1459.080, 1358.280], ["TopMetal1", 1509.480, 1358.280], ["TopMetal1", 1559.880, 1358.280], ["TopMetal1", 1610.280, 1358.280], ["TopMetal1", 1660.680, 1358.280], ["TopMetal1", 1711.080, 1358.280], ["TopMetal1", 1761.480, 1358.280], ["TopMetal1", 1811.880, 1358.280], ["TopMetal1", 1862.280, 1358.280], ["TopMetal1", 1912.680, 1358.280], ["TopMetal1", 1963.080, 1358.280], ["TopMetal1", 2013.480, 1358.280], ["TopMetal1", 2063.880, 1358.280],
]
sources.VSS = [
  ["TopMetal1", 22.680, 47.880], ["TopMetal1", 73.080, 47.880], ["TopMetal1", 123.480, 47.880], ["TopMetal1", 173.880, 47.880], ["TopMetal1", 224.280, 47.880], ["TopMetal1", 274.680, 47.880], ["TopMetal1", 325.080, 47.880], ["TopMetal1", 375.480, 47.880], ["TopMetal1", 425.880, 47.880], ["TopMetal1", 476.280, 47.880], ["TopMetal1", 526.680, 47.880], ["TopMetal1", 577.080, 47.880], ["TopMetal1", 627.480, 47.880], ["TopMetal1", 677.880, 47.880], ["TopMetal1", 728.280, 47.880], ["TopMetal1", 778.680, 47.880], ["TopMetal1", 829.080, 47.880], ["TopMetal1", 879.480, 47.880], ["TopMetal1", 929.880, 47.880], ["TopMetal1", 980.280, 47.880], ["TopMetal1", 1030.680, 47.880], ["TopMetal1", 1081.080, 47.880], ["TopMetal1", 1131.480, 47.880], ["TopMetal1", 1181.880, 47.880], ["TopMetal1", 1232.280, 47.880], ["TopMetal1", 1282.680, 47.880], ["TopMetal1", 1333.080, 47.880], ["TopMetal1", 1383.480, 47.880], ["TopMetal1", 1433.880, 47.880], ["TopMetal1", 1484.280, 47.880], ["TopMetal1", 1534.680, 47.880], ["TopMetal1", 1585.080, 47.880], ["TopMetal1", 1635.480, 47.880], ["TopMetal1", 1685.880, 47.880], ["TopMetal1", 1736.280, 47.880], ["TopMetal1", 1786.680, 47.880], ["TopMetal1", 1837.080, 47.880], ["TopMetal1", 1887.480, 47.880], ["TopMetal1", 1937.880, 47.880], ["TopMetal1", 1988.280, 47.880], ["TopMetal1", 2038.680, 47.880],
  ["TopMetal1", 22.680, 148.680], ["TopMetal1", 73.080, 148.680], ["TopMetal1", 123.480, 148.680], ["TopMetal1", 173.880, 148.680], ["TopMetal1", 224.280, 148.680], ["TopMetal1", 274.680, 148.680], ["TopMetal1", 325.080, 148.680], ["TopMetal1", 375.480, 148.680], ["TopMetal1", 425.880, 148.680], ["TopMetal1", 476.280, 148.680], ["TopMetal1", 526.680, 148.680], ["TopMetal1", 577.080, 148.680], ["TopMetal1", 627.480, 148.680], ["TopMetal1", 677.880, 148.680], ["TopMetal1", 728.280, 148.680], ["TopMetal1", 778.680, 148.680], ["TopMetal1", 829.080, 148.680], ["TopMetal1", 879.480, 148.680], ["TopMetal1", 929.880, 148.680], ["TopMetal1", 980.280, 148.680], ["TopMetal1", 1030.680, 148.680], ["TopMetal1", 1081.080, 148.680], ["TopMetal1", 1131.480, 148.680], ["TopMetal1", 1181.880, 148.680], ["TopMetal1", 1232.280, 148.680], ["TopMetal1", 1282.680, 148.680], ["TopMetal1", 1333.080, 148.680], ["TopMetal1", 1383.480, 148.680], ["TopMetal1", 1433.880, 148.680], ["TopMetal1", 1484.280, 148.680], ["TopMetal1", 1534.680, 148.680], ["TopMetal1", 1585.080, 148.680], ["TopMetal1", 1635.480, 148.680], ["TopMetal1", 1685.880, 148.680], ["TopMetal1", 1736.280, 148.680], ["TopMetal1", 1786.680, 148.680], ["TopMetal1", 1837.080, 148.680], ["TopMetal1", 1887.480, 148.680], ["TopMetal1", 1937.880, 148.680], ["TopMetal1", 1988.280, 148.680], ["TopMetal1", 2038.680, 148.680],
  ["TopMetal1", 22.680, 249.480], ["TopMetal1", 73.080, 249.480], ["TopMetal1", 123.480, 249.480], ["TopMetal1", 173.880, 249.480], ["TopMetal1", 224.280, 249.480], ["TopMetal1", 274.680, 249.480], ["TopMetal1", 325.080, 249.480], ["TopMetal1", 375.480, 249.480], ["TopMetal1", 425.880, 249.480], ["TopMetal1", 476.280, 249.480], ["TopMetal1", 526.680, 249.480], ["TopMetal1", 577.080, 249.480], ["TopMetal1", 627.480, 249.480], ["TopMetal1", 677.880, 249.480], ["TopMetal1", 728.280, 249.480], ["TopMetal1", 778.680, 249.480], ["TopMetal1", 829.080, 249.480], ["TopMetal1", 879.480, 249.480], ["TopMetal1", 929.880, 249.480], ["TopMetal1", 980.280, 249.480], ["TopMetal1", 1030.680, 249.480], ["TopMetal1", 1081.080, 249.480], ["TopMetal1", 1131.480, 249.480], ["TopMetal1", 1181.880, 249.480], ["TopMetal1", 1232.280, 249.480], ["TopMetal1", 1282.680, 249.480], ["TopMetal1", 1333.080, 249.480], ["TopMetal1", 1383.480, 249.480], ["TopMetal1", 1433.880, 249.480], ["TopMetal1", 1484.280, 249.480], ["TopMetal1", 1534.680, 249.480], ["TopMetal1", 1585.080, 249.480], ["TopMetal1", 1635.480, 249.480], ["TopMetal1", 1685.880, 249.480], ["TopMetal1", 1736.280, 249.480], ["TopMetal1", 1786.680, 249.480], ["TopMetal1", 1837.080, 249.480], ["TopMetal1", 1887.480, 249.480], ["TopMetal1", 1937.880, 249.480], ["TopMetal1", 1988.280, 249.480], ["TopMetal1", 2038.680, 249.480],
  ["TopMetal1", 22.680, 350.280], ["TopMetal1", 73.080, 350.280], ["TopMetal1", 123.480, 350.280], ["TopMetal1", 173.880, 350.280], ["TopMetal1", 224.280, 350.280], ["TopMetal1", 274.680, 350.280], ["TopMetal1", 325.080, 350.280], ["TopMetal1", 375.480, 350.280], ["TopMetal1", 425.880, 350.280], ["TopMetal1", 476.280, 350.280], ["TopMetal1", 526.680, 350.280], ["TopMetal1", 577.080, 350.280], ["TopMetal1", 627.480, 350.280], ["TopMetal1", 677.880, 350.280], ["TopMetal1", 728.280, 350.280], ["TopMetal1", 778.680, 350.280], ["TopMetal1", 829.080, 350.280], ["TopMetal1", 879.480, 350.280], ["TopMetal1", 929.880, 350.280], ["TopMetal1", 980.280, 350.280], ["TopMetal1", 1030.680, 350.280], ["TopMetal1", 1081.080, 350.280], ["TopMetal1", 1131.480, 350.280], ["TopMetal1", 1181.880, 350.280], ["TopMetal1", 1232.280, 350.280], ["TopMetal1", 1282.680, 350.280], ["TopMetal1", 1333.080, 350.280], ["TopMetal1", 1383.480, 350.280], ["TopMetal1", 1433.880, 350.280], ["TopMetal1", 1484.280, 350.280], ["TopMetal1", 1534.680, 350.280], ["TopMetal1", 1585.080, 350.280], ["TopMetal1", 1635.480, 350.280], ["TopMetal1", 1685.880, 350.280], ["TopMetal1", 1736.280, 350.280], ["TopMetal1", 1786.680, 350.280], ["TopMetal1", 1837.080, 350.280], ["TopMetal1", 1887.480, 350.280], ["TopMetal1", 1937.880, 350.280], ["TopMetal1", 1988.280, 350.280], ["TopMetal1", 2038.680, 350.280],
  ["TopMetal1", 22.680, 451.080], ["TopMetal1", 73.080, 451.080], ["TopMetal1", 123.480, 451.080], ["TopMetal1", 173.880, 451.080], ["TopMetal1", 224.280, 451.080], ["TopMetal1", 274.680, 451.080], ["TopMetal1", 325.080, 451.080], ["TopMetal1", 375.480, 451.080], ["TopMetal1", 425.880, 451.080], ["TopMetal1", 476.280, 451.080], ["TopMetal1", 526.680, 451.080], ["TopMetal1", 577.080, 451.080], ["TopMetal1", 627.480, 451.080], ["TopMetal1", 677.880, 451.080], ["TopMetal1", 728.280, 451.080], ["TopMetal1", 778.680, 451.080], ["TopMetal1", 829.080, 451.080], ["TopMetal1", 879.480, 451.080], ["TopMetal1", 929.880, 451.080], ["TopMetal1", 980.280, 451.080], ["TopMetal1", 1030.680, 451.080], ["TopMetal1", 1081.080, 451.080], ["TopMetal1", 1131.480, 451.080], ["TopMetal1", 1181.880, 451.080], ["TopMetal1", 1232.280, 451.080], ["TopMetal1", 1282.680, 451.080], ["TopMetal1", 1333.080, 451.080], ["TopMetal1", 1383.480, 451.080], ["TopMetal1", 1433.880, 451.080], ["TopMetal1", 1484.280, 451.080], ["TopMetal1", 1534.680, 451.080], ["TopMetal1", 1585.080, 451.080], ["TopMetal1", 1635.480, 451.080], ["TopMetal1", 1685.880, 451.080], ["TopMetal1", 1736.280, 451.080], ["TopMetal1", 1786.680, 451.080], ["TopMetal1", 1837.080, 451.080], ["TopMetal1", 1887.480, 451.080], ["TopMetal1", 1937.880, 451.080], ["TopMetal1", 1988.280, 451.080], ["TopMetal1", 2038.680, 451.080],
  ["TopMetal1", 22.680, 551.880], ["TopMetal1", 73.080, 551.880], ["TopMetal1", 123.480, 551.880], ["TopMetal1", 173.880, 551.880], ["TopMetal1", 224.280, 551.880], ["TopMetal1", 274.680, 551.880], ["TopMetal1", 325.080, 551.880], ["TopMetal1", 375.480, 551.880], ["TopMetal1", 425.880, 551.880], ["TopMetal1", 476.280, 551.880], ["TopMetal1", 526.680, 551.880], ["TopMetal1", 577.080, 551.880], ["TopMetal1", 627.480, 551.880], ["TopMetal1", 677.880, 551.880], ["TopMetal1", 728.280, 551.880], ["TopMetal1", 778.680, 551.880], ["TopMetal1", 829.080, 551.880], ["TopMetal1", 879.480, 551.880], ["TopMetal1", 929.880, 551.880], ["TopMetal1", 980.280, 551.880], ["TopMetal1", 1030.680, 551.880], ["TopMetal1", 1081.080, 551.880], ["TopMetal1", 1131.480, 551.880], ["TopMetal1", 1181.880, 551.880], ["TopMetal1", 1232.280, 551.880], ["TopMetal1", 1282.680, 551.880], ["TopMetal1", 1333.080, 551.880], ["TopMetal1", 1383.480, 551.880], ["TopMetal1", 1433.880, 551.880], ["TopMetal1", 1484.280, 551.880], ["TopMetal1", 1534.680, 551.880], ["TopMetal1", 1585.080, 551.880], ["TopMetal1", 1635.480, 551.880], ["TopMetal1", 1685.880, 551.880], ["TopMetal1", 1736.280, 551.880], ["TopMetal1", 1786.680, 551.880], ["TopMetal1", 1837.080, 551.880], ["TopMetal1", 1887.480, 551.880], ["TopMetal1", 1937.880, 551.880], ["TopMetal1", 1988.280, 551.880], ["TopMetal1", 2038.680, 551.880],
  ["TopMetal1", 22.680, 652.680], ["TopMetal1", 73.080, 652.680], ["TopMetal1", 123.480, 652.680], ["TopMetal1", 173.880, 652.680], ["TopMetal1", 224.280, 652.680], ["TopMetal1", 274.680, 652.680], ["TopMetal1", 325.080, 652.680], ["TopMetal1", 375.480, 652.680], ["TopMetal1", 425.880, 652.680], ["TopMetal1", 476.280, 652.680], ["TopMetal1", 526.680, 652.680], ["TopMetal1", 577.080, 652.680], ["TopMetal1", 627.480, 652.680], ["TopMetal1", 677.880, 652.680], ["TopMetal1", 728.280, 652.680], ["TopMetal1", 778.680, 652.680], ["TopMetal1", 829.080, 652.680], ["TopMetal1", 879.480, 652.680], ["TopMetal1", 929.880, 652.680], ["TopMetal1", 980.280, 652.680], ["TopMetal1", 1030.680, 652.680], ["TopMetal1", 1081.080, 652.680], ["TopMetal1", 1131.480, 652.680], ["TopMetal1", 1181.880, 652.680], ["TopMetal1", 1232.280, 652.680], ["TopMetal1", 1282.680, 652.680], ["TopMetal1", 1333.080, 652.680], ["TopMetal1", 1383.480, 652.680], ["TopMetal1", 1433.880, 652.680], ["TopMetal1", 1484.280, 652.680], ["TopMetal1", 1534.680, 652.680], ["TopMetal1", 1585.080, 652.680], ["TopMetal1", 1635.480, 652.680], ["TopMetal1", 1685.880, 652.680], ["TopMetal1", 1736.280, 652.680], ["TopMetal1", 1786.680, 652.680], ["TopMetal1", 1837.080, 652.680], ["TopMetal1", 1887.480, 652.680], ["TopMetal1", 1937.880, 652.680], ["TopMetal1", 1988.280, 652.680], ["TopMetal1", 2038.680, 652.680],
  ["TopMetal1", 22.680, 753.480], ["TopMetal1", 73.080, 753.480], ["TopMetal1", 123.480, 753.480], ["TopMetal1", 173.880, 753.480], ["TopMetal1", 224.280, 753.480], ["TopMetal1", 274.680, 753.480], ["TopMetal1", 325.080, 753.480], ["TopMetal1", 375.480, 753.480], ["TopMetal1", 425.880, 753.480], ["TopMetal1", 476.280, 753.480], ["TopMetal1", 526.680, 753.480], ["TopMetal1", 577.080, 753.480], ["TopMetal1", 627.480, 753.480], ["TopMetal1", 677.880, 753.480], ["TopMetal1", 728.280, 753.480], ["TopMetal1", 778.680, 753.480], ["TopMetal1", 829.080, 753.480], ["TopMetal1", 879.480, 753.480], ["TopMetal1", 929.880, 753.480], ["TopMetal1", 980.280, 753.480], ["TopMetal1", 1030.680, 753.480], ["TopMetal1", 1081.080, 753.480], ["TopMetal1", 1131.480, 753.480], ["TopMetal1", 1181.880, 753.480], ["TopMetal1", 1232.280, 753.480], ["TopMetal1", 1282.680, 753.480], ["TopMetal1", 1333.080, 753.480], ["TopMetal1", 1383.480, 753.480], ["TopMetal1", 1433.880, 753.480], ["TopMetal1", 1484.280, 753.480], ["TopMetal1", 1534.680, 753.480], ["TopMetal1", 1585.080, 753.480], ["TopMetal1", 1635.480, 753.480], ["TopMetal1", 1685.880, 753.480], ["TopMetal1", 1736.280, 753.480], ["TopMetal1", 1786.680, 753.480], ["TopMetal1", 1837.080, 753.480], ["TopMetal1", 1887.480, 753.480], ["TopMetal1", 1937.880, 753.480], ["TopMetal1", 1988.280, 753.480], ["TopMetal1", 2038.680, 753.480],
  ["TopMetal1", 22.680, 854.280], ["TopMetal1", 73.080, 854.280], ["TopMetal1", 123.480, 854.280], ["TopMetal1", 173.880, 854.280], ["TopMetal1", 224.280, 854.280], ["TopMetal1", 274.680, 854.280], ["TopMetal1", 325.080, 854.280], ["TopMetal1", 375.480, 854.280], ["TopMetal1", 425.880, 854.280], ["TopMetal1", 476.280, 854.280], ["TopMetal1", 526.680, 854.280], ["TopMetal1", 577.080, 854.280], ["TopMetal1", 627.480, 854.280], ["TopMetal1", 677.880, 854.280], ["TopMetal1", 728.280, 854.280], ["TopMetal1", 778.680, 854.280], ["TopMetal1", 829.080, 854.280], ["TopMetal1", 879.480, 854.280], ["TopMetal1", 929.880, 854.280], ["TopMetal1", 980.280, 854.280], ["TopMetal1", 1030.680, 854.280], ["TopMetal1", 1081.080, 854.280], ["TopMetal1", 1131.480, 854.280], ["TopMetal1", 1181.880, 854.280], ["TopMetal1", 1232.280, 854.280], ["TopMetal1", 1282.680, 854.280], ["TopMetal1", 1333.080, 854.280], ["TopMetal1", 1383.480, 854.280], ["TopMetal1", 1433.880, 854.280], ["TopMetal1", 1484.280, 854.280], ["TopMetal1", 1534.680, 854.280], ["TopMetal1", 1585.080, 854.280], ["TopMetal1", 1635.480, 854.280], ["TopMetal1", 1685.880, 854.280], ["TopMetal1", 1736.280, 854.280], ["TopMetal1", 1786.680, 854.280], ["TopMetal1", 1837.080, 854.280], ["TopMetal1", 1887.480, 854.280], ["TopMetal1", 1937.880, 854.280], ["TopMetal1", 1988.280, 854.280], ["TopMetal1", 2038.680, 854.280],
  ["TopMetal1", 22.680, 955.080], ["TopMetal1", 73.080, 955.080], ["TopMetal1", 123.480, 955.080], ["TopMetal1", 173.880, 955.080], ["TopMetal1", 224.280, 955.080], ["TopMetal1", 274.680, 955.080], ["TopMetal1", 325.080, 955.080], ["TopMetal1", 375.480, 955.080], ["TopMetal1", 425.880, 955.080], ["TopMetal1", 476.280, 955.080], ["TopMetal1", 526.680, 955.080], ["TopMetal1", 577.080, 955.080], ["TopMetal1", 627.480, 955.080], ["TopMetal1", 677.880, 955.080], ["TopMetal1", 728.280, 955.080], ["TopMetal1", 778.680, 955.080], ["TopMetal1", 829.080, 955.080], ["TopMetal1", 879.480, 955.080], ["TopMetal1", 929.880, 955.080], ["TopMetal1", 980.280, 955.080], ["TopMetal1", 1030.680, 955.080], ["TopMetal1", 1081.080, 955.080], ["TopMetal1", 1131.480, 955.080], ["TopMetal1", 1181.880, 955.080], ["TopMetal1", 1232.280, 955.080], ["TopMetal1", 1282.680, 955.080], ["TopMetal1", 1333.080, 955.080], ["TopMetal1", 1383.480, 955.080], ["TopMetal1", 1433.880, 955.080], ["TopMetal1", 1484.280, 955.080], ["TopMetal1", 1534.680, 955.080], ["TopMetal1", 1585.080, 955.080], ["TopMetal1", 1635.480, 955.080], ["TopMetal1", 1685.880, 955.080], ["TopMetal1", 1736.280, 955.080], ["TopMetal1", 1786.680, 955.080], ["TopMetal1", 1837.080, 955.080], ["TopMetal1", 1887.480, 955.080], ["TopMetal1", 1937.880, 955.080], ["TopMetal1", 1988.280, 955.080], ["TopMetal1", 2038.680, 955.080],
  ["TopMetal1", 22.680, 1055.880], ["TopMetal1", 73.080, 1055.880], ["TopMetal1", 123.480, 1055.880], ["TopMetal1", 173.880, 1055.880], ["TopMetal1", 224.280, 1055.880], ["TopMetal1", 274.680, 1055.880], ["TopMetal1", 325.080, 1055.880], ["TopMetal1", 375.480, 1055.880], ["TopMetal1", 425.880, 1055.880], ["TopMetal1", 476.280, 1055.880], ["TopMetal1", 526.680, 1055.880], ["TopMetal1", 577.080, 1055.880], ["TopMetal1", 627.480, 1055.880], ["TopMetal1", 677.880, 1055.880], ["TopMetal1", 728.280, 1055.880], ["TopMetal1", 778.680, 1055.880], ["TopMetal1", 829.080, 1055.880], ["TopMetal1", 879.480, 1055.880], ["TopMetal1", 929.880, 1055.880], ["TopMetal1", 980.280, 1055.880], ["TopMetal1", 1030.680, 1055.880], ["TopMetal1", 1081.080, 1055.880], ["TopMetal1", 1131.480, 1055.880], ["TopMetal1", 1181.880, 1055.880], ["TopMetal1", 1232.280, 1055.880], ["TopMetal1", 1282.680, 1055.880], ["TopMetal1", 1333.080, 1055.880], ["TopMetal1", 1383.480, 1055.880], ["TopMetal1", 1433.880, 1055.880], ["TopMetal1", 1484.280, 1055.880], ["TopMetal1", 1534.680, 1055.880], ["TopMetal1", 1585.080, 1055.880], ["TopMetal1", 1635.480, 1055.880], ["TopMetal1", 1685.880, 1055.880], ["TopMetal1", 1736.280, 1055.880], ["TopMetal1", 1786.680, 1055.880], ["TopMetal1", 1837.080, 1055.880], ["TopMetal1", 1887.480, 1055.880], ["TopMetal1", 1937.880, 1055.880], ["TopMetal1", 1988.280, 1055.880], ["TopMetal1", 2038.680, 1055.880],
  ["TopMetal1", 22.680, 1156.680], ["TopMetal1", 73.080, 1156.680], ["TopMetal1", 123.480, 1156.680], ["TopMetal1", 173.880, 1156.680], ["TopMetal1", 224.280, 1156.680], ["TopMetal1", 274.680, 1156.680], ["TopMetal1", 325.080, 1156.680], ["TopMetal1", 375.480, 1156.680], ["TopMetal1", 425.880, 1156.680], ["TopMetal1", 476.280, 1156.680], ["TopMetal1", 526.680, 1156.680], ["TopMetal1", 577.080, 1156.680], ["TopMetal1", 627.480, 1156.680], ["TopMetal1", 677.880, 1156.680], ["TopMetal1", 728.280, 1156.680], ["TopMetal1", 778.680, 1156.680], ["TopMetal1", 829.080, 1156.680], ["TopMetal1", 879.480, 1156.680], ["TopMetal1", 929.880, 1156.680], ["TopMetal1", 980.280, 1156.680], ["TopMetal1", 1030.680, 1156.680], ["TopMetal1", 1081.080, 1156.680], ["TopMetal1", 1131.480, 1156.680], ["TopMetal1", 1181.880, 1156.680], ["TopMetal1", 1232.280, 1156.680], ["TopMetal1", 1282.680, 1156.680], ["TopMetal1", 1333.080, 1156.680], ["TopMetal1", 1383.480, 1156.680], ["TopMetal1", 1433.880, 1156.680], ["TopMetal1", 1484.280, 1156.680], ["TopMetal1", 1534.680, 1156.680], ["TopMetal1", 1585.080, 1156.680], ["TopMetal1", 1635.480, 1156.680], ["TopMetal1", 1685.880, 1156.680], ["TopMetal1", 1736.280, 1156.680], ["TopMetal1", 1786.680, 1156.680], ["TopMetal1", 1837.080, 1156.680], ["TopMetal1", 1887.480, 1156.680], ["TopMetal1", 1937.880, 1156.680], ["TopMetal1", 1988.280, 1156.680], ["TopMetal1", 2038.680, 1156.680],
  ["TopMetal1", 22.680, 1257.480], ["TopMetal1", 73.080, 1257.480], ["TopMetal1", 123.480, 1257.480], ["TopMetal1", 173.880, 1257.480], ["TopMetal1", 224.280, 1257.480], ["TopMetal1", 274.680, 1257.480], ["TopMetal1", 325.080, 1257.480], ["TopMetal1", 375.480, 1257.480], ["TopMetal1", 425.880, 1257.480], ["TopMetal1", 476.280, 1257.480], ["TopMetal1", 526.680, 1257.480], ["TopMetal1", 577.080, 1257.480], ["TopMetal1", 627.480, 1257.480], ["TopMetal1", 677.880, 1257.480], ["TopMetal1", 728.280, 1257.480], ["TopMetal1", 778.680, 1257.480], ["TopMetal1", 829.080, 1257.480], ["TopMetal1", 879.480, 1257.480], ["TopMetal1", 929.880, 1257.480], ["TopMetal1", 980.280, 1257.480], ["TopMetal1", 1030.680, 1257.480], ["TopMetal1", 1081.080, 1257.480], ["TopMetal1", 1131.480, 1257.480], ["TopMetal1", 1181.880, 1257.480], ["TopMetal1", 1232.280, 1257.480], ["TopMetal1", 1282.680, 1257.480], ["TopMetal1", 1333.080, 1257.480], ["TopMetal1", 1383.480, 1257.480], ["TopMetal1", 1433.880, 1257.480], ["TopMetal1", 1484.280, 1257.480], ["TopMetal1", 1534.680, 1257.480], ["TopMetal1", 1585.080, 1257.480], ["TopMetal1", 1635.480, 1257.480], ["TopMetal1", 1685.880, 1257.480], ["TopMetal1", 1736.280, 1257.480], ["TopMetal1", 1786.680, 1257.480], ["TopMetal1", 1837.080, 1257.480], ["TopMetal1", 1887.480, 1257.480], ["TopMetal1", 1937.880, 1257.480], ["TopMetal1", 1988.280, 1257.480], ["TopMetal1", 2038.680, 1257.480],
  ["TopMetal1", 22.680, 1358.280], ["TopMetal1", 73.080, 1358.280], ["TopMetal1", 123.480, 1358.280], ["TopMetal1", 173.880, 1358.280], ["TopMetal1", 224.280, 1358.280], ["TopMetal1", 274.680, 1358.280], ["TopMetal1", 325.080, 1358.280], ["TopMetal1", 375.480, 1358.280], ["TopMetal1", 425.880, 1358.280], ["TopMetal1", 476.280, 1358.280], ["TopMetal1", 526.680, 1358.280], ["TopMetal1", 577.080, 1358.280], ["TopMetal1", 627.480, 1358.280], ["TopMetal1", 677.880, 1358.280], ["TopMetal1", 728.280, 1358.280], ["TopMetal1", 778.680, 1358.280], ["TopMetal1", 829.080, 1358.280], ["TopMetal1", 879.480, 1358.280], ["TopMetal1", 929.880, 1358.280], ["TopMetal1", 980.280, 1358.280], ["TopMetal1", 1030.680, 1358.280], ["TopMetal1", 1081.080, 1358.280], ["TopMetal1", 1131.480, 1358.280], ["TopMetal1", 1181.880, 1358.280], ["TopMetal1", 1232.280, 1358.280], ["TopMetal1", 1282.680, 1358.280], ["TopMetal1", 1333.080, 1358.280], ["TopMetal1", 1383.480, 1358.280], ["TopMetal1", 1433.880, 1358.280], ["TopMetal1", 1484.280, 1358.280], ["TopMetal1", 1534.680, 1358.280], ["TopMetal1", 1585.080, 1358.280], ["TopMetal1", 1635.480, 1358.280], ["TopMetal1", 1685.880, 1358.280], ["TopMetal1", 1736.280, 1358.280], ["TopMetal1", 1786.680, 1358.280], ["TopMetal1", 1837.080, 1358.280], ["TopMetal1", 1887.480, 1358.280], ["TopMetal1", 1937.880, 1358.280], ["TopMetal1", 1988.280, 1358.280], ["TopMetal1", 2038.680, 1358.280],
]
# end generated feed points
