include = "signoff/askeaton.limits.toml"
design = "design.json"
# gate-level runs of a 55,000-cell netlist take several times the default time-outs
patience = 4
# both clocks come from one source with aligned rising edges (integration notes, section Clocks), and the paths
# between them are timed as synchronous
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/askeaton/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/askeaton/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/askeaton/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_1", "u_cfg_reset_sync.stage_2", "u_core_cfg_reset_sync.stage_1", "u_core_cfg_reset_sync.stage_2"]
modes = ["func"]
reason = "asynchronous assertion, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_cfg_core_reset_sync.stage_1", "u_cfg_core_reset_sync.stage_2", "u_core_reset_sync.stage_1", "u_core_reset_sync.stage_2"]
modes = ["func"]
reason = "asynchronous assertion, released through a two-stage synchronizer in each domain"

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
names = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 2"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only"

# the half-word run's read-order check, on a decoder that reads partner groups before the other parity's write-back
[[fault]]
name = "partner_read_unheld"
patch = "tests/faults/partner_read_unheld.patch"
command = "python3 scripts/half_words_check.py --out build/half_words_fault"
says = "waits for its write-back"

# hand-off views, committed from the final database and built again by make views
[[rebuilt]]
committed = "views/askeaton.lef"
built = "build/views/askeaton.lef"

[[rebuilt]]
committed = "views/askeaton_*.lib"
built = "build/views/askeaton_*.lib"
