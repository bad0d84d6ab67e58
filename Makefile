FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
ECO_ITERATIONS := build/eco_iterations
# Release 1.2 (clock_power) is built from release 1.1's patched copy of the sources, on release 1.0's plan
ifeq ($(FLOW_VARIANT),clock_power)
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/$(ECO_ITERATIONS)/src/rtl/*.sv))
PLAN_NETLIST ?= $(CURDIR)/build/flow/results/ihp-sg13g2/askeaton/base/1_synth.odb
endif
# Release 1.4 (grade_150mhz): release 1.1's patched copy of the sources with the 150 MHz grade's patches and the reset
# and flush repair applied in that order, on release 1.0's plan, with release 1.2's clock plan
GRADE := build/grade_150mhz
GRADE_PATCHES ?= eco/iterations grade/150mhz repair/resets
ifeq ($(FLOW_VARIANT),grade_150mhz)
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/$(GRADE)/src/rtl/*.sv))
PLAN_NETLIST ?= $(CURDIR)/build/flow/results/ihp-sg13g2/askeaton/base/1_synth.odb
# the grade's period, for the SDC in every openroad session that make starts itself (views)
export CORE_PERIOD_NS = 6.666
TREE_ACTIVITY ?= $(CURDIR)/flow/clock_power/gate_activity_1_4.txt
endif
TREE_ACTIVITY ?= $(CURDIR)/flow/clock_power/gate_activity.txt
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/askeaton/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/ihp-sg13g2/askeaton/$(FLOW_VARIANT)
PLAN := $(WORK_HOME)/plan/$(FLOW_VARIANT)/askeaton.plan
PLAN_NETLIST ?= $(RESULTS)/1_synth.odb

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)"

# openroad's status survives the flow's tee
ORFS_RUN = $(ORFS) SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c" run

.PHONY: synth plan floorplan place cts grt route eco slew final signoff ci-flow check-flow check-placed timing census clocks tree-power clean

synth:
	$(ORFS) synth

plan: synth
	mkdir -p $(dir $(PLAN))
	openroad -python -exit -no_splash $(CURDIR)/flow/floorplan.py \
		$(PLAN_NETLIST) $(PLAN).tcl $(PLAN).json

floorplan: plan
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

place: floorplan
	$(ORFS) clean_place
	$(ORFS) place
	$(MAKE) --no-print-directory check-placed

# each later stage starts again from the saved database of the one before
cts:
	$(ORFS) clean_cts
ifneq ($(filter clock_power grade_150mhz,$(FLOW_VARIANT)),)
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/clock_power/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb
else
	$(ORFS) do-cts
endif
	# the tree's clock check is reported here and judged on the final database
	-$(MAKE) --no-print-directory clocks CHECK_ODB=4_cts.odb

grt:
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair of the routed block with extracted parasitics, and global routing again (5_4_eco.odb); the repaired block
# then takes the place of the global-route database and goes through the flow's detailed-routing stage once more. The
# first pass's databases and logs are kept under the suffix _first.
eco:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	for stem in 5_1_grt 5_2_route 5_3_fillcell 5_route; do \
	  for ext in odb sdc; do \
	    if [ -f $(RESULTS)/$$stem.$$ext ]; then mv $(RESULTS)/$$stem.$$ext $(RESULTS)/$${stem}_first.$$ext; fi; \
	  done; \
	done
	for file in 5_2_route.log 5_2_route.json 5_3_fillcell.log 5_3_fillcell.json; do \
	  if [ -f $(LOGS)/$$file ]; then mv $(LOGS)/$$file $(LOGS)/first_$$file; fi; \
	done
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_1_grt.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Buffers at load pins that the second detailed route left over their slew limit, found with extracted parasitics
# in one session and placed and routed in another (flow/slew_eco.tcl); the routed database stays without a miss.
slew:
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_routed.odb
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/slew_eco.tcl RUN_LOG_NAME_STEM=5_5_slew_find SLEW_STEP=find
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/slew_eco.tcl RUN_LOG_NAME_STEM=5_5_slew_edit SLEW_STEP=edit

final:
	$(ORFS) do-finish
	$(ORFS) do-gds

# Release 1.4 from a clean build to GDS beside release 1.0, whose synthesis gives its plan and whose final database
# its frozen start, then its sign-off and the project's own checks (scripts/signoff_all.sh). It takes hours and is
# not in CI.
signoff:
	bash scripts/signoff_all.sh

# synthesis through global placement, with the constraint, memory, supply and floorplan checks
ci-flow: floorplan
	$(ORFS) clean_place
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-flow CHECK_ODB=3_3_place_gp.odb

CHECK_ODB ?= 3_place.odb
check-flow:
	for mode in func shift; do \
		$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=check_$$mode \
			CHECK_ODB=$(CHECK_ODB) CHECK_MODE=$$mode || exit 1; \
	done
	openroad -python -exit -no_splash $(CURDIR)/scripts/check_floorplan.py \
		$(RESULTS)/$(CHECK_ODB) $(PLAN).json

check-placed:
	$(MAKE) --no-print-directory check-flow CHECK_ODB=3_place.odb

timing:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_$(basename $(CHECK_ODB)) \
		CHECK_ODB=$(CHECK_ODB)

# setup endpoints of a database by path class, at the slow corner (flow/census.tcl)
CENSUS_OUT ?= $(LOGS)/census_$(basename $(CHECK_ODB)).tsv
census:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/census.tcl RUN_LOG_NAME_STEM=census_$(basename $(CHECK_ODB)) \
		CHECK_ODB=$(CHECK_ODB) CENSUS_OUT=$(CENSUS_OUT)

clocks:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/clocks.tcl RUN_LOG_NAME_STEM=clocks_$(basename $(CHECK_ODB)) \
		CHECK_ODB=$(CHECK_ODB)

clean:
	rm -rf $(WORK_HOME)/results/ihp-sg13g2/askeaton/$(FLOW_VARIANT) $(LOGS) \
		$(WORK_HOME)/reports/ihp-sg13g2/askeaton/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/ihp-sg13g2/askeaton/$(FLOW_VARIANT) $(dir $(PLAN))

# Release 1.1: the iteration limit of CTRL as an ECO on release 1.0's final database. The frozen sources are copied
# and patched under build/eco_iterations, the patched RTL is synthesised with the frozen settings as the reference
# netlist, and eco/iterations/eco.tcl edits the routed block.
ECO_ITERATIONS_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/askeaton/eco_iterations

.PHONY: eco-iterations eco-iterations-source eco-iterations-synth views-eco-iterations
eco-iterations-source:
	python3 scripts/eco_source.py --patches eco/iterations --out $(ECO_ITERATIONS)

eco-iterations-synth: eco-iterations-source
	$(MAKE) --no-print-directory clean FLOW_VARIANT=eco_iterations
	$(MAKE) --no-print-directory synth FLOW_VARIANT=eco_iterations \
		RTL_FILES="$$(ls $(CURDIR)/$(ECO_ITERATIONS)/src/rtl/*.sv | sort | tr '\n' ' ')"

eco-iterations: eco-iterations-synth
	$(MAKE) --no-print-directory eco-iterations-run FLOW_VARIANT=eco_iterations

# The routed block of release 1.0 is edited into the variant's own databases (5_1_grt, 5_2_route, 6_1_fill), then
# the flow's final report and GDS stages run on it. ECO_FROM = route or final starts again from the database that
# the stage before saved.
ECO_ITERATIONS_SCRIPTS ?= $(CURDIR)/eco/iterations
ECO_FROM ?= edit

.PHONY: eco-iterations-run eco-iterations-timing
# release 1.0's own results must never be the target
eco-iterations-run:
	test "$(FLOW_VARIANT)" = eco_iterations
	$(ORFS_RUN) RUN_SCRIPT=$(ECO_ITERATIONS_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_BASE=$(WORK_HOME)/results/ihp-sg13g2/askeaton/base ECO_FROM=$(ECO_FROM)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds

# sign-off's modes at its three corners, on release 1.0 and on the ECO
eco-iterations-timing:
	for label in base eco_iterations; do \
		for mode in func shift; do \
			$(ORFS_RUN) FLOW_VARIANT=eco_iterations RUN_SCRIPT=$(ECO_ITERATIONS_SCRIPTS)/timing.tcl \
				RUN_LOG_NAME_STEM=timing_$${label}_$$mode TIMING_LABEL=$$label TIMING_MODE=$$mode \
				TIMING_ODB=$(WORK_HOME)/results/ihp-sg13g2/askeaton/$$label/6_final.odb \
				TIMING_SPEF=$(WORK_HOME)/results/ihp-sg13g2/askeaton/$$label/6_final.spef || exit 1; \
		done; \
	done

# Release 1.2: release 1.1's patched sources through the whole flow, on release 1.0's plan, with the project's own
# clock tree (flow/clock_power)
.PHONY: clock-power clock-power-place
clock-power-place: eco-iterations-source
	$(MAKE) --no-print-directory clean FLOW_VARIANT=clock_power
	$(MAKE) --no-print-directory place FLOW_VARIANT=clock_power

clock-power: clock-power-place
	for stage in cts grt route eco final; do \
		$(MAKE) --no-print-directory $$stage FLOW_VARIANT=clock_power || exit 1; \
	done

# Release 1.4: the grade's sources, then the whole flow as release 1.2's
.PHONY: grade-source grade-150mhz grade-150mhz-place
grade-source:
	python3 scripts/eco_source.py $(foreach folder,$(GRADE_PATCHES),--patches $(folder)) --out $(GRADE)

grade-150mhz-place: grade-source
	$(MAKE) --no-print-directory clean FLOW_VARIANT=grade_150mhz
	$(MAKE) --no-print-directory place FLOW_VARIANT=grade_150mhz

grade-150mhz: grade-150mhz-place
	for stage in cts grt route eco slew final; do \
		$(MAKE) --no-print-directory $$stage FLOW_VARIANT=grade_150mhz || exit 1; \
	done

# the clock network's power by part, with the workload's clock-gate activity of release 1.1, or of release 1.4 for
# the grade, whose repair added a clock gate
tree-power:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/clock_power/tree_power.tcl RUN_LOG_NAME_STEM=tree_power_$(basename $(CHECK_ODB)) \
		CHECK_ODB=$(CHECK_ODB) TREE_ACTIVITY=$(TREE_ACTIVITY)

.PHONY: ci
# what continuous integration runs on every landing
ci:
	bash scripts/ci.sh

# hand-off views of the final database, one openroad session and log for each step
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_RUN = RESULTS=$(RESULTS) VIEWS_DIR=$(VIEWS_DIR) PROJECT_ROOT=$(CURDIR) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_splash -exit -threads 4
VIEWS_CLOCK_ORDER = core_clk,cfg_clk
views_log = > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }

.PHONY: views views-variant views-eco-iterations views-clock-power views-grade-150mhz check-views
# views of release 1.0 in build/views and of the ECO'd block of release 1.1 in build/views_eco_iterations
views:
	$(MAKE) --no-print-directory views-variant
	$(MAKE) --no-print-directory views-eco-iterations
	$(MAKE) --no-print-directory views-clock-power
	$(MAKE) --no-print-directory views-grade-150mhz

# the GDS is the flow's own, with the memories merged, as sign-off reads it
views-variant:
	mkdir -p $(VIEWS_DIR)/logs
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/askeaton.gds
	$(VIEWS_RUN) $(CURDIR)/flow/views.tcl $(call views_log,layout)
	for corner in slow typ fast; do \
		TIMING_VIEWS=1 VIEWS_CORNER=$$corner VIEWS_MODE=func \
			$(VIEWS_RUN) $(CURDIR)/flow/views_timing.tcl $(call views_log,timing_$$corner); \
	done
	# the writer's order of a pin's timing groups for its two clocks varies from run to run
	python3 $(CURDIR)/scripts/liberty_order.py --order $(VIEWS_CLOCK_ORDER) $(VIEWS_DIR)/askeaton_slow.lib \
		$(VIEWS_DIR)/askeaton_typ.lib $(VIEWS_DIR)/askeaton_fast.lib
	for mode in func shift; do \
		VIEWS_CORNER=slow VIEWS_MODE=$$mode $(VIEWS_RUN) $(CURDIR)/flow/views_timing.tcl $(call views_log,sdc_$$mode); \
	done
	tclsh $(CURDIR)/flow/views_budgets.tcl $(VIEWS_DIR)

views-eco-iterations:
	$(MAKE) --no-print-directory views-variant FLOW_VARIANT=eco_iterations VIEWS_DIR=$(CURDIR)/build/views_eco_iterations

views-clock-power:
	$(MAKE) --no-print-directory views-variant FLOW_VARIANT=clock_power VIEWS_DIR=$(CURDIR)/build/views_clock_power

views-grade-150mhz:
	$(MAKE) --no-print-directory views-variant FLOW_VARIANT=grade_150mhz VIEWS_DIR=$(CURDIR)/build/views_grade_150mhz

check-views:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --results $(RESULTS)
