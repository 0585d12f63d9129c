KNOLL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD ?= $(shell command -v openroad)
# thread counts are pinned, since a stage repeats exactly only at the same count:
# synthesis and finishing at FLOW_CORES, placement through global routing at PLACE_CORES, detailed routing
# at ROUTE_CORES, the closure ECO at ECO_CORES
FLOW_CORES ?= 4
PLACE_CORES ?= 4
ROUTE_CORES ?= 8
ECO_CORES ?= 8
FLOW_VARIANT ?= base

FLOW_BUILD = $(KNOLL_ROOT)/build/flow
FLOW_KIT = $(KNOLL_ROOT)/build/kit/ihp-sg13g2
FLOW_PLAN = $(FLOW_BUILD)/plan/$(FLOW_VARIANT)
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/knoll_stx/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/knoll_stx/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/knoll_stx/$(FLOW_VARIANT)
# the repair ECO is a variant of its own
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/knoll_stx/$(ECO_VARIANT)

ORFS_AT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(KNOLL_ROOT)/flow/config.mk \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(OPENROAD) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	PYTHON_EXE=$(PYTHON_EXE)
ORFS = $(ORFS_AT) NUM_CORES=$(FLOW_CORES)
ORFS_PLACE = $(ORFS_AT) NUM_CORES=$(PLACE_CORES)
ORFS_ECO = $(ORFS_AT) NUM_CORES=$(ECO_CORES)
ORFS_ROUTE = $(ORFS_AT) NUM_CORES=$(ROUTE_CORES)

.PHONY: kit synth plan floorplan place timing cts grt route finish flow-ci check-floorplan check-floorplan-bad flow-clean

# rule-applied copy of the platform
kit: $(FLOW_KIT)/rules/pin_dense_masters.tcl

$(FLOW_KIT)/rules/pin_dense_masters.tcl: $(KNOLL_ROOT)/flow/kit/prepare_kit.py
	$(PYTHON_EXE) $< --source $(FLOW_HOME)/platforms/ihp-sg13g2 --target $(FLOW_KIT)

synth: kit
	$(ORFS) synth

# outline, macro and pin placement from the synthesized netlist
plan: synth
	$(OPENROAD) -python -exit $(KNOLL_ROOT)/flow/floorplan.py \
		--odb $(FLOW_RESULTS)/1_synth.odb --kit $(FLOW_KIT) --out $(FLOW_PLAN)

floorplan: plan
	$(ORFS) floorplan

# the clock tree starts from the repaired placement (3_6), which the stock flow leaves unread; 3_6 is made
# again only when the detailed placement or its constraints change
place: floorplan
	$(ORFS_PLACE) place
	$(ORFS_PLACE) place_repair_timing
	cmp -s $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb || \
		cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS_PLACE) run RUN_SCRIPT=$(KNOLL_ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_7_timing

# slack of a placed database, 3_6 unless TIMING_ODB and TIMING_SDC name others
TIMING_LOG ?= 3_7_timing
timing:
	$(ORFS) run RUN_SCRIPT=$(KNOLL_ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(TIMING_LOG)

cts: place
	$(ORFS_PLACE) cts

# the clock nets above the leaf level are routed first and held, in a session of their own, on the global
# route's database (flow/route_tree_first.tcl, which leaves a database that holds them already as it is)
grt: cts
	$(ORFS_PLACE) grt
	$(ORFS_PLACE) run RUN_SCRIPT=$(KNOLL_ROOT)/flow/route_tree_first.tcl RUN_LOG_NAME_STEM=5_1_tree

route: grt
	$(ORFS_ROUTE) route

finish: route
	$(ORFS) finish

# synthesis through global placement, with the constraint, macro and grid checks
flow-ci: floorplan
	$(ORFS_PLACE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(KNOLL_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check
	$(PYTHON_EXE) $(KNOLL_ROOT)/scripts/check_floorplan.py --logs $(FLOW_LOGS) $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan:
	$(PYTHON_EXE) $(KNOLL_ROOT)/scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb

# the check must refuse a database with one ring macro moved off its edge
check-floorplan-bad:
	$(PYTHON_EXE) $(KNOLL_ROOT)/scripts/check_floorplan.py --expect-failure --move-macro 20 \
		$(FLOW_RESULTS)/3_3_place_gp.odb

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_PLAN)

# hand-off views, each corner's timing model in a session of its own
# every path can be set on the command line, so that the views of another build can be made elsewhere
VIEWS ?= $(KNOLL_ROOT)/build/views
VIEW_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEW_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEW_KIT ?= $(FLOW_KIT)
VIEW_PARASITICS ?= $(KNOLL_ROOT)/build/signoff/knoll_stx/parasitics
VIEW_CORNERS = slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_SDC_DIR = $(KNOLL_ROOT)/flow/constraints
# the functional constraints hold the scan pins, which the flow's own settings would free
VIEW_SESSION = env -u SCAN_PINS_FREE VIEW_DIR=$(VIEWS) VIEW_ODB=$(VIEW_ODB) PLATFORM_DIR=$(VIEW_KIT) \
	$(OPENROAD) -exit -no_init -threads 4 $(KNOLL_ROOT)/flow/views.tcl

.PHONY: views
views:
	mkdir -p $(VIEWS)
	for pair in $(VIEW_CORNERS); do \
		corner=$${pair%%:*}; spef=$(VIEW_PARASITICS)/$${pair#*:}.spef; \
		VIEW_CORNER=$$corner VIEW_MODE=func VIEW_SPEF=$$spef VIEW_SDC=$(VIEW_SDC_DIR)/knoll_stx_func.sdc \
			VIEW_WRITE_SDC=$$(test $$corner = typical && echo 1 || echo 0) \
			$(VIEW_SESSION) > $(VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
		test -s $(VIEWS)/knoll_stx_$$corner.lib || exit 1; \
		cp $$spef $(VIEWS)/knoll_stx_$$corner.spef; \
	done
	VIEW_CORNER=typical VIEW_MODE=shift VIEW_SPEF=$(VIEW_PARASITICS)/typ_1p20V_25C.spef \
		VIEW_SDC=$(VIEW_SDC_DIR)/knoll_stx_shift.sdc VIEW_WRITE_SDC=1 \
		$(VIEW_SESSION) > $(VIEWS)/views_shift.log 2>&1 || { tail -20 $(VIEWS)/views_shift.log; exit 1; }
	test -s $(VIEWS)/knoll_stx_func.sdc && test -s $(VIEWS)/knoll_stx_shift.sdc && test -s $(VIEWS)/knoll_stx.v
	$(PYTHON_EXE) $(KNOLL_ROOT)/flow/open_reserved_tracks.py $(VIEWS)/knoll_stx.raw.lef $(VIEWS)/knoll_stx.lef
	cp $(VIEW_GDS) $(VIEWS)/knoll_stx.gds
# a rule that fails is recorded in the report and left to make check-rules, but a check that cannot run
# stops the views
	$(PYTHON_EXE) $(KNOLL_ROOT)/scripts/check_rules.py $(VIEW_ODB) --kit $(VIEW_KIT) \
		--report $(VIEWS)/knoll_stx_rules.rst > $(VIEWS)/rules.log 2>&1 || \
		grep -q "^product rule check failed" $(VIEWS)/rules.log
	test -s $(VIEWS)/knoll_stx_rules.rst
	$(PYTHON_EXE) $(KNOLL_ROOT)/scripts/pin_table.py $(VIEWS)/knoll_stx.lef --check > $(VIEWS)/pins.log 2>&1 || \
		{ cat $(VIEWS)/pins.log; exit 1; }
	$(PYTHON_EXE) $(KNOLL_ROOT)/scripts/spare_list.py $(VIEW_ODB) --out $(VIEWS)/knoll_stx_spares.txt \
		> $(VIEWS)/spares.log 2>&1 || { cat $(VIEWS)/spares.log; exit 1; }

# repair ECO on the finished database, timed with the sign-off's parasitics, as a variant of its own
ECO_SPEF = $(KNOLL_ROOT)/build/signoff/knoll_stx/parasitics
# eco_closure.tcl is the flow's ECO; eco_repair.tcl made the layout of r07, eco_antennas.tcl the trial of r09
ECO_SCRIPT ?= $(KNOLL_ROOT)/flow/eco_closure.tcl
.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(OPENROAD) -python -exit -no_splash -threads 1 $(KNOLL_ROOT)/flow/detoured_clocks.py \
		$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/detoured_clocks.txt
	$(ORFS_ECO) FLOW_VARIANT=$(ECO_VARIANT) KNOLL_PLAN=$(FLOW_BUILD)/plan/base run RUN_SCRIPT=$(ECO_SCRIPT) \
		RUN_LOG_NAME_STEM=6_eco ECO_DETOUR_LIST=$(ECO_RESULTS)/detoured_clocks.txt ECO_DRC_REPORT=$(FLOW_REPORTS)/5_route_drc.rpt \
		ECO_SPEF_SLOW=$(ECO_SPEF)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(ECO_SPEF)/fast_1p32V_m40C.spef
# the tree's nets that the ECO's routes took below Metal4 are routed again on Metal4 and Metal5, in a session
# of their own
	$(ORFS_ECO) FLOW_VARIANT=$(ECO_VARIANT) KNOLL_PLAN=$(FLOW_BUILD)/plan/base run \
		RUN_SCRIPT=$(KNOLL_ROOT)/flow/eco_tree_layers.tcl RUN_LOG_NAME_STEM=6_eco_tree
# the signal nets that the ECO's routes left with router markers are routed again below Metal5, alone, in a
# session of their own
	$(ORFS_ECO) FLOW_VARIANT=$(ECO_VARIANT) KNOLL_PLAN=$(FLOW_BUILD)/plan/base run \
		RUN_SCRIPT=$(KNOLL_ROOT)/flow/eco_markers.tcl RUN_LOG_NAME_STEM=6_eco_markers
	$(ORFS_ECO) FLOW_VARIANT=$(ECO_VARIANT) KNOLL_PLAN=$(FLOW_BUILD)/plan/base do-6_final.sdc do-6_report do-gds

# metal-only ECO on the released database, as a variant of its own: the spares that ECO_PATCH names are
# connected and only the changed nets routed again (flow/eco_metal.tcl); METAL_FROM holds the start's 6_final.odb
# and its constraints
METAL_VARIANT ?= metal
METAL_FROM ?= $(ECO_RESULTS)
METAL_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/knoll_stx/$(METAL_VARIANT)
METAL_CORES ?= 4
ORFS_METAL = $(ORFS_AT) NUM_CORES=$(METAL_CORES) FLOW_VARIANT=$(METAL_VARIANT) KNOLL_PLAN=$(FLOW_BUILD)/plan/base
.PHONY: eco-metal
eco-metal:
	@test -f "$(ECO_PATCH)" || { echo "eco-metal: ECO_PATCH must name a patch file"; exit 1; }
	mkdir -p $(METAL_RESULTS)
	cp $(METAL_FROM)/6_final.odb $(METAL_RESULTS)/6_eco_start.odb
	cp $(METAL_FROM)/6_final.sdc $(METAL_FROM)/6_1_fill.sdc $(METAL_RESULTS)/
	cp $(ECO_PATCH) $(METAL_RESULTS)/eco.patch
	$(ORFS_METAL) run RUN_SCRIPT=$(KNOLL_ROOT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_eco_metal \
		ECO_PATCH=$(METAL_RESULTS)/eco.patch
	$(ORFS_METAL) do-6_report do-gds
