export PLATFORM = ihp-sg13g2
export DESIGN_NAME = askeaton
export DESIGN_NICKNAME = askeaton

export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)

# the flow times shift paths too, so that they get hold repair
export SCAN_EN_FREE = 1

# memories
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)

# corners, with synthesis mapping against the slow one
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300

# unit boundaries kept for their areas and names, under the module names that the reader gives
UNITS = regfile smp_buffer det_top dec_top loop_ctrl
UNIT_INSTANCES = u_regfile u_smp_buffer u_det_top u_dec_top u_loop_ctrl
export SYNTH_KEEP_MODULES = $(join $(UNITS),$(UNIT_INSTANCES:%=$$askeaton.%))

# floorplan
export PLAN_TCL = $(WORK_HOME)/plan/$(FLOW_VARIANT)/askeaton.plan.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/outline.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/make_tracks.tcl
# wire figures with sign-off's capacitance at each corner
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/parasitics.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/grid_check.tcl

# placement
export PLACE_DENSITY = 0.60
# Timing-driven. Scan data is stitched after global placement, but it only joins registers that are already placed
# and does not change the paths that the placer weighs. The detector control paths (u_ctrl.now to chunk_valid) then
# carry 3 repair buffers after the tree instead of 12 to 14. The placer's remove_buffers takes the scan_mode buffer
# with it, which scan_stitch.tcl puts back.
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_detail_place.tcl

# clock tree, held to the fanout limit of 8 like every net
# The builder clusters sinks (at 50 um at most) only on the larger nets, from about 200 sinks, so the cluster
# diameter does not reach the smaller gated nets whose leaves crossed a memory row. post_cts.tcl splits those leaves.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# extracted parasitics of the routed block read worse than global routing's: repair at global route keeps margins
export SETUP_SLACK_MARGIN = 0.10
export SLEW_MARGIN = 20
# a detour round a memory row raised a net to 1.3 times its capacitance limit after routing (392 fF, run 07)
export CAP_MARGIN = 40

# setup margin of the repair stage of the routed block (flow/eco.tcl), which detailed routing then partly takes back
export REPAIR_SETUP_MARGIN_NS ?= 0.20
# and it splits long clock wires, which a tree held as built does not allow
export ECO_SPLIT_CLOCK_NETS ?= 1
# and with a window above 0, it balances a held clock tree again with the routed block's parasitics
export ECO_CLOCK_WINDOW_NS ?= 0
export ECO_CLOCK_ROUNDS ?= 2

# routing, with fill and no decap placed before the detailed router
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_detail_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_detail_route.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_timing.tcl

# release 1.2: the project's own clock tree, planned for power (flow/clock_power/cts.tcl replaces the stock stage);
# the 150 MHz grade (releases 1.3 and 1.4) starts from the same plan
ifneq ($(filter clock_power grade_150mhz,$(FLOW_VARIANT)),)
export TREE_ROOT_GATE = centre
export TREE_REACH_UM = 500
export TREE_LEAF_SLEW_PS = 100
export TREE_TRUNK_SLEW_PS = 50
export TREE_WINDOW_NS = 0.45
export TREE_CFG_WINDOW_NS = 0.20
export TREE_MEMORY_LEAD_NS = 0.30
# the second detailed routing took 0.15 ns of the repair stage's setup back (run 19)
export REPAIR_SETUP_MARGIN_NS = 0.35
export ECO_SPLIT_CLOCK_NETS = 0
# routing spread the tree-stage balance of 0.507 ns to 0.831 ns (run 21), so the repair stage of the routed block
# balances core_clk again, in ECO_CLOCK_ROUNDS rounds, toward this window at the slow corner, below the check's
# 0.60 ns (0.456 ns on the final database of run 23)
export ECO_CLOCK_WINDOW_NS = 0.40
# the project's clock check (make clocks) holds release 1.2 to these
export CLOCK_MEAN_MAX_NS = 2.5
export CLOCK_SPREAD_MAX_NS = 0.60
export CLOCK_SLEW_MAX_PS = 171.1
endif

# the 150 MHz grade, releases 1.3 and 1.4 (core_clk 6.666 ns, cfg_clk 13.332 ns), with synthesis mapping for its period
ifeq ($(FLOW_VARIANT),grade_150mhz)
export CORE_PERIOD_NS = 6.666
export ABC_CLOCK_PERIOD_IN_PS = 6666
export CLOCK_SLEW_MAX_PS = 150
# the memory read path has no time for the repair's wire buffers (flow/post_detail_place.tcl)
export MEMORY_READ_DIRECT = 1
# Release 1.2's tree read a mean of 2.79 ns at the grade's tree stage against the check's 2.5 ns, since the rounds
# delayed every branch to within 0.45 ns of a latest that they themselves pushed up. A window of 0.60 ns and repeaters
# every 800 um read 2.445 ns (trials on run 26's placement); the routed-block balance then closes the spread toward
# 0.55 ns, inside the check's 0.60 ns, with fewer delay cells put in front of the earliest points.
export TREE_WINDOW_NS = 0.60
export TREE_REACH_UM = 800
export ECO_CLOCK_WINDOW_NS = 0.55
endif
