KNOLL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export KNOLL_FLOW := $(KNOLL_ROOT)/flow
KNOLL_BUILD ?= $(KNOLL_ROOT)/build
KNOLL_PLAN ?= $(KNOLL_BUILD)/flow/plan/$(or $(FLOW_VARIANT),base)
KNOLL_KIT ?= $(KNOLL_BUILD)/kit/ihp-sg13g2

# design
export DESIGN_NAME = knoll_stx
export DESIGN_NICKNAME = knoll_stx
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(KNOLL_KIT)
export WORK_HOME ?= $(KNOLL_BUILD)/flow

# rtl
RTL_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json,sys; d=json.load(open(sys.argv[1])); assert d["top"]=="knoll_stx"; print(" ".join(d["files"]))' $(KNOLL_ROOT)/design.json)
ifeq ($(strip $(RTL_FILES)),)
  $(error design.json lists no RTL files)
endif
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(KNOLL_ROOT)/$(file))
ifneq ($(filter-out $(wildcard $(VERILOG_FILES)),$(VERILOG_FILES)),)
  $(error missing RTL: $(filter-out $(wildcard $(VERILOG_FILES)),$(VERILOG_FILES)))
endif

# macros
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(KNOLL_KIT)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(KNOLL_KIT)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(KNOLL_KIT)/lib/$(name)_slow_1p08V_125C.lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KNOLL_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach name,$(SRAM_NAMES),$(KNOLL_KIT)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KNOLL_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach name,$(SRAM_NAMES),$(KNOLL_KIT)/lib/$(name)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# constraints
export SDC_FILE = $(KNOLL_FLOW)/constraints/knoll_stx_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(KNOLL_FLOW)/constraints/knoll_stx_shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8330
# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
export SCAN_PINS_FREE = 1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# sg13g2_buf_1 is kept out of the netlist: the repeaters that the timing-driven placement's repair and
# repair_design add for fanout, slew and wire length came out as the weakest buffer on the list wherever the
# library's limits allowed it (on release 1.3, 6,235 of 7,463 placement buffers and 1,659 of 1,662 fanout
# buffers), so long, loaded stages of the select fan-out trees and the register port's read select were
# chains of sg13g2_buf_1 at 0.3 to 1.4 ns of slew (runs/release-1.2.rst, run r23); sg13g2_buf_2 is the
# weakest buffer left
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_buf_1

# floorplan
-include $(KNOLL_PLAN)/floorplan.mk
export MAKE_TRACKS = $(KNOLL_FLOW)/make_tracks.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(KNOLL_FLOW)/post_floorplan.tcl
export IO_CONSTRAINTS = $(KNOLL_PLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(KNOLL_PLAN)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(KNOLL_FLOW)/tapcell.tcl
export PDN_TCL = $(KNOLL_FLOW)/pdn.tcl
export POST_PDN_TCL = $(KNOLL_FLOW)/post_pdn.tcl

# placement
# at 0.60 the placer packed the logic into the middle third of the band at up to 90% of its area, missed its
# own routability target, and global routing of the frozen netlist overflowed at the backpointer macro's ends
export PLACE_DENSITY = 0.50
# the SRAM inputs allow 0.595 ns of slew at the slow corner, which repair_design otherwise just misses
export SLEW_MARGIN = 10
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(KNOLL_FLOW)/kit/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(KNOLL_FLOW)/kit/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(KNOLL_FLOW)/post_global_place.tcl
# spare cells (flow/spares.tcl, doc/plan.rst section Spare cells), made at the end of POST_GLOBAL_PLACE_TCL:
# islands on a lattice of diamonds of this Manhattan radius in um where a diamond holds KNOLL_SPARE_FLOPS
# flip-flops, one more between two islands of a row where it holds more than KNOLL_SPARE_DENSE cells, and
# islands for the flip-flops still out of reach. The radius leaves 15 um of the reach target of 150 um for
# the island's own extent, legalisation and the repairs: at 140 um a trial's worst flip-flop came out at
# 149.0 um after detailed placement
export KNOLL_SPARE_REACH = 135
export KNOLL_SPARE_FLOPS = 25
export KNOLL_SPARE_DENSE = 1020
export PRE_RESIZE_TCL = $(KNOLL_FLOW)/kit/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(KNOLL_FLOW)/kit/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(KNOLL_FLOW)/kit/padding.tcl

# clock tree
export PRE_CTS_TCL = $(KNOLL_FLOW)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
# the builder's leaf clusters span at most this many um, its default. At 50 um, 73 free-running leaf
# buffers of release 1.3 drove fewer than four registers each where the registers lie sparse (the DP's
# lanes, the height unit). At 100 um (run r26) the tree had 1,719 leaf nets against 1,779, but its leaf
# balancing needed 236 delay stages and 152 leaves taken down against 31 and 18. The free-running leaves
# under four registers are merged into a sibling after the builder instead, within KNOLL_LEAF_MERGE_SPAN
# um in x and in y (flow/clock_leaves.tcl)
export CTS_CLUSTER_DIAMETER = 50
export KNOLL_LEAF_MERGE_SPAN = 100
# buffers of the builder's trees, sized to their loads (run r20): a leaf of eight clock pins and 20 to 50 fF
# of wire takes sg13g2_buf_4 (76 ps of transition at typical at 60 fF, and a quarter of the internal
# energy of sg13g2_buf_16); the builder's roots drive the longest wires. An sg13g2_buf_4 drives 200 um of
# Metal4 or Metal5 with its next buffer at under 70 ps, and every repeater adds a level: with repeaters
# every 100 um the registers' arrivals spread by 0.62 ns at the slow corner, every 200 um by 0.49 ns,
# before leaf balancing (trials ct2 and ct3 of run r21, placement estimate)
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_TREE_BUF = sg13g2_buf_4
export CTS_SINK_BUF = sg13g2_buf_4
export CTS_DUMMY_LOADS = 0
# leaf balancing (flow/clock_balance.tcl): a delay buffer in front of each leaf whose registers come more
# than the window ahead of the latest leaf's at the slow corner
export KNOLL_LEAF_DELAY = sg13g2_buf_2
export KNOLL_LEAF_WINDOW = 0.25
# masters of the trunk's root, taps and branch nodes (flow/clock_tree.tcl)
export KNOLL_ROOT_MASTER = sg13g2_buf_8
export KNOLL_TAP_MASTER = sg13g2_buf_8
export KNOLL_NODE_MASTER = sg13g2_buf_16
# the clock tree's transition target at the slow corner (flow/clock_leaves.tcl): 0.15 ns there is about
# 0.10 ns at typical, against the clock-pin limit of 0.15 ns at typical
export KNOLL_CLOCK_SLEW = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(KNOLL_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# the setup repairs after the tree, at global routing and in the closure ECO work to the release's guard
# band of 5% of the period, 0.42 ns, with 0.08 ns to spare for the change from each step's estimate to
# the next (releases 1.2 and 1.3 repaired to 0.05 ns and signed off with +0.078 ns)
export SETUP_SLACK_MARGIN = 0.5

# routing
# TopMetal1 carries signals as well as the supply straps, since it is the only free layer over the macros
# besides the two thirds of Metal5 that the chip leaves to the block
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(KNOLL_FLOW)/pre_global_route.tcl
# the overflow over the DP fell from 653 to 19 in the stock 30 iterations and was still moving
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(KNOLL_FLOW)/post_global_route.tcl
# the clock nets above the leaf level are routed first, after global routing, and held while the other nets
# are routed (flow/route_tree_first.tcl, run by make grt)
export POST_DETAIL_ROUTE_TCL = $(KNOLL_FLOW)/post_detail_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing
# decap cells break rule M1.b next to some cells, so the rows are filled with plain fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# reports
# stage metrics are skipped to save minutes a stage, since report_timing.tcl and the checks report instead
export SKIP_REPORT_METRICS = 1
