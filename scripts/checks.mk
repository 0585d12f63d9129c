CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS = $(CHECKS_ROOT)/build/checks
CHECK_RESULTS = $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/knoll_stx/base
CHECK_ECO = $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/knoll_stx/$(or $(ECO_VARIANT),eco)
CHECK_ODB ?= $(firstword $(wildcard $(CHECK_ECO)/6_final.odb $(CHECK_RESULTS)/6_final.odb $(CHECK_RESULTS)/5_route.odb) \
	$(CHECK_RESULTS)/4_cts.odb)
CHECK_SPEF ?=
# the sign-off's extraction, one file per corner, when a sign-off run has made it
CHECK_SPEF_DIR ?= $(wildcard $(CHECKS_ROOT)/build/signoff/knoll_stx/parasitics)
SPEF_slow = slow_1p08V_125C
SPEF_typical = typ_1p20V_25C
SPEF_fast = fast_1p32V_m40C
# the one named, else the corner's from the sign-off's extraction
CORNER_SPEF = $(or $(CHECK_SPEF),$(if $(CHECK_SPEF_DIR),$(CHECK_SPEF_DIR)/$(SPEF_$(1)).spef))
CHECK_GDS ?= $(firstword $(wildcard $(CHECK_ECO)/6_final.gds $(CHECK_RESULTS)/6_final.gds) $(CHECK_ECO)/6_final.gds)
CHECK_PYTHON ?= python3
CHECK_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD ?= openroad
CHECK_JOBS ?= 4
CHECK_CORNERS = slow typical fast
CHECK_MODES = func shift
CLOCK_TREE_LOGS = $(foreach corner,$(CHECK_CORNERS),\
	$(foreach mode,$(CHECK_MODES),$(CHECKS)/clock_tree/$(corner)_$(mode).log))
CLOCK_TREE = $(CHECK_OPENROAD) -exit -no_splash -threads 1 $(CHECKS_ROOT)/scripts/check_clock_tree.tcl
RESET_RACE_LOGS = $(foreach corner,$(CHECK_CORNERS),$(CHECKS)/reset_race/$(corner).log)
RESET_RACE = $(CHECK_OPENROAD) -exit -no_splash -threads 1 $(CHECKS_ROOT)/scripts/check_reset_race.tcl
CHECK_KIT ?= $(CHECKS_ROOT)/build/kit/ihp-sg13g2

# a bad input must fail, and with the named message
expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "FAIL: the bad input passed"; exit 1; fi; \
	cat $(2); grep -q $(3) $(2) || { echo "FAIL: the bad input failed for another reason"; exit 1; }; \
	echo "bad input refused as expected"

.PHONY: own-checks check-reset-x check-reset-x-bad check-rules check-rules-bad check-clock-tree \
	check-clock-tree-bad count-cells count-cells-bad check-scan check-scan-bad check-antennas check-antennas-bad \
	check-index-copies check-index-copies-bad check-spares check-spares-bad check-reset-race check-reset-race-bad

own-checks: count-cells count-cells-bad check-reset-x check-reset-x-bad check-rules check-rules-bad \
	check-clock-tree check-clock-tree-bad check-scan check-scan-bad check-antennas check-antennas-bad \
	check-index-copies check-index-copies-bad check-spares check-spares-bad check-reset-race check-reset-race-bad

# four-state reset of the rtl
check-reset-x:
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_reset_x.py --out $(CHECKS)/reset_x

# stx_valid loses its reset
check-reset-x-bad:
	rm -rf $(CHECKS)/reset_x_bad
	mkdir -p $(CHECKS)/reset_x_bad/source
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_ROOT)/design.json $(CHECKS)/reset_x_bad/source/
	sed -i "/^      stx_valid   <= 1'b0;$$/d" $(CHECKS)/reset_x_bad/source/rtl/stx_egress.sv
	! cmp -s $(CHECKS_ROOT)/rtl/stx_egress.sv $(CHECKS)/reset_x_bad/source/rtl/stx_egress.sv
	@$(call expect_failure,$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_reset_x.py \
		--root $(CHECKS)/reset_x_bad/source --out $(CHECKS)/reset_x_bad/sim,\
		$(CHECKS)/reset_x_bad.log,"FAIL: stx_valid")

# product rules
check-rules:
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_rules.py $(CHECK_ODB)

# a crowded cell, a wire on a reserved track, a low and a high trunk wire and a TopMetal2 wire
check-rules-bad:
	rm -rf $(CHECKS)/rules_bad
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_rules.py $(CHECK_ODB) --make-bad $(CHECKS)/rules_bad/bad.odb
	@$(call expect_failure,$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_rules.py $(CHECKS)/rules_bad/bad.odb,\
		$(CHECKS)/rules_bad.log,"FAIL: item a")
	@for item in b c d; do \
		grep -q "FAIL: item $$item" $(CHECKS)/rules_bad.log || { echo "FAIL: item $$item passed"; exit 1; }; \
	done
	@grep -q "FAIL: item c: .* on TopMetal1 .* above Metal5" $(CHECKS)/rules_bad.log || \
		{ echo "FAIL: item c passed a trunk wire on TopMetal1"; exit 1; }

# spare cells
check-spares:
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_spares.py $(CHECK_ODB)

# one spare input left open, then one island short of a cell, each made in memory
check-spares-bad:
	mkdir -p $(CHECKS)
	@$(call expect_failure,$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_spares.py $(CHECK_ODB) --bad open-input,\
		$(CHECKS)/spares_open_input.log,"FAIL: ties: open input")
	@$(call expect_failure,$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_spares.py $(CHECK_ODB) --bad missing-cell,\
		$(CHECKS)/spares_missing_cell.log,"FAIL: mix: incomplete island")

# clock tree, each corner and mode in a session of its own
check-clock-tree:
	rm -rf $(CHECKS)/clock_tree
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -j $(CHECK_JOBS) CHECK_ODB=$(CHECK_ODB) \
		CHECK_SPEF=$(CHECK_SPEF) CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) $(CLOCK_TREE_LOGS)
	@grep -h "^clock .* corner " $(CLOCK_TREE_LOGS)
	@grep -h "^parasitics" $(CLOCK_TREE_LOGS) | sort -u
	@test $$(grep -h "^clock .* corner " $(CLOCK_TREE_LOGS) | wc -l) -eq 12 || \
		{ echo "FAIL: clock tree lines missing"; exit 1; }

$(CHECKS)/clock_tree/%.log:
	mkdir -p $(@D)
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
		CHECK_SPEF=$(call CORNER_SPEF,$(word 1,$(subst _, ,$*))) \
		timeout 900 $(CLOCK_TREE) > $@.run 2>&1 || \
		{ tail -20 $@.run; exit 1; }
	grep -q "^clock tree check done" $@.run
	mv $@.run $@

# cfg_clk defined on a pin that clocks nothing
check-clock-tree-bad:
	rm -rf $(CHECKS)/clock_tree_bad
	mkdir -p $(CHECKS)/clock_tree_bad
	sed 's/\[get_ports cfg_clk\]/[get_ports cfg_req]/' $(CHECKS_ROOT)/flow/constraints/knoll_stx_func.sdc \
		> $(CHECKS)/clock_tree_bad/func.sdc
	! cmp -s $(CHECKS_ROOT)/flow/constraints/knoll_stx_func.sdc $(CHECKS)/clock_tree_bad/func.sdc
	@$(call expect_failure,CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=typical CHECK_MODE=func \
		CHECK_SDC=$(CHECKS)/clock_tree_bad/func.sdc timeout 900 $(CLOCK_TREE),\
		$(CHECKS)/clock_tree_bad.log,"FAIL: cfg_clk reaches no register")

# rst_n's clears reach the held read data later than rst_n reaches the first stage of its clear synchronizer,
# at each corner in a session of its own
check-reset-race:
	rm -rf $(CHECKS)/reset_race
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -j $(CHECK_JOBS) CHECK_ODB=$(CHECK_ODB) \
		CHECK_SPEF=$(CHECK_SPEF) CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) CHECK_KIT=$(CHECK_KIT) $(RESET_RACE_LOGS)
	@grep -h "^read data: " $(RESET_RACE_LOGS)
	@grep -h "^reset race corner " $(RESET_RACE_LOGS)
	@test $$(grep -h "^reset race corner " $(RESET_RACE_LOGS) | wc -l) -eq $(words $(CHECK_CORNERS)) || \
		{ echo "FAIL: reset race lines missing"; exit 1; }

$(CHECKS)/reset_race/%.log:
	mkdir -p $(@D)
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=$* CHECK_KIT=$(CHECK_KIT) \
		CHECK_SPEF=$(call CORNER_SPEF,$*) timeout 900 $(RESET_RACE) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	grep -q "^reset race check done" $@.run
	mv $@.run $@

# the wire into the first stage of rst_n's clear synchronizer 5 ns slow (scripts/reset_race_late_stage.tcl, after
# the functional SDC), so that the stage samples rst_n late
check-reset-race-bad:
	rm -rf $(CHECKS)/reset_race_bad
	mkdir -p $(CHECKS)/reset_race_bad
	cat $(CHECKS_ROOT)/flow/constraints/knoll_stx_func.sdc $(CHECKS_ROOT)/scripts/reset_race_late_stage.tcl \
		> $(CHECKS)/reset_race_bad/func.sdc
	@$(call expect_failure,CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=fast CHECK_KIT=$(CHECK_KIT) \
		CHECK_SPEF=$(call CORNER_SPEF,fast) CHECK_SDC=$(CHECKS)/reset_race_bad/func.sdc timeout 900 $(RESET_RACE),\
		$(CHECKS)/reset_race_bad.log,"FAIL: margin")

# cell counts
count-cells:
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/count_cells.py --odb $(CHECK_ODB) --netlist $(CHECK_RESULTS)/1_2_yosys.v

count-cells-bad:
	mkdir -p $(CHECKS)
	@$(call expect_failure,$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/count_cells.py \
		--odb $(CHECKS)/count_cells_bad/missing.odb --netlist $(CHECK_RESULTS)/1_2_yosys.v,\
		$(CHECKS)/count_cells_bad.log,"FAIL: missing")

# scan shift through every chain
check-scan:
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_sim.py --odb $(CHECK_ODB) --out $(CHECKS)/scan

# chain 3 loses its scan input at the first flip-flop
check-scan-bad:
	rm -rf $(CHECKS)/scan_bad
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_sim.py --odb $(CHECK_ODB) --out $(CHECKS)/scan_bad \
		--netlist-only
	sed "s/\.SCD(scan_in_net_3)/.SCD(1'b0)/" $(CHECKS)/scan_bad/$(basename $(notdir $(CHECK_ODB))).v \
		> $(CHECKS)/scan_bad/cut.v
	grep -q "SCD(1'b0)" $(CHECKS)/scan_bad/cut.v
	@$(call expect_failure,$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_sim.py \
		--netlist $(CHECKS)/scan_bad/cut.v --out $(CHECKS)/scan_bad,$(CHECKS)/scan_bad.log,"FAIL: chain 3")

# antenna rules on the GDS, protection counted layer by layer (about half an hour on one thread)
check-antennas:
	$(CHECK_KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/check_antennas.py $(CHECK_GDS) --top knoll_stx \
		--out $(CHECKS)/antennas

# one gate under a Metal2 plate with no diffusion on its net
check-antennas-bad:
	rm -rf $(CHECKS)/antennas_bad
	$(CHECK_KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/check_antennas.py $(CHECKS)/antennas_bad/bad.gds \
		--top antenna_bad --out $(CHECKS)/antennas_bad --make-bad
	@$(call expect_failure,$(CHECK_KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/check_antennas.py \
		$(CHECKS)/antennas_bad/bad.gds --top antenna_bad --out $(CHECKS)/antennas_bad,\
		$(CHECKS)/antennas_bad.log,"FAIL: Ant.b_Metal2")

# setup endpoints under the release's guard band of 0.42 ns at the slow corner, in each mode, grouped by
# unit and cause (scripts/endpoint_table.py), from the final layout and the sign-off's extraction
ENDPOINT_SLACK_NS ?= 0.42
ENDPOINT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
.PHONY: endpoint-table
endpoint-table:
	mkdir -p $(CHECKS)/endpoints
	for mode in func shift; do \
		EP_LIBS="$(ENDPOINT_LIBS)" EP_ODB=$(CHECK_ODB) EP_SPEF=$(CHECK_SPEF_DIR)/$(SPEF_slow).spef \
		EP_SDC=$(CHECKS_ROOT)/flow/constraints/knoll_stx_$$mode.sdc EP_SLACK_NS=$(ENDPOINT_SLACK_NS) \
		EP_OUT=$(CHECKS)/endpoints/$$mode.json \
		$(CHECK_OPENROAD) -exit -no_splash -no_init -threads 4 $(CHECKS_ROOT)/scripts/endpoint_table.tcl \
			> $(CHECKS)/endpoints/$$mode.log 2>&1 || { tail -5 $(CHECKS)/endpoints/$$mode.log; exit 1; }; \
		$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/endpoint_table.py $(CHECKS)/endpoints/$$mode.json \
			--threshold $(ENDPOINT_SLACK_NS) --title "$$mode, slow" > $(CHECKS)/endpoints/$$mode.rst || \
			{ cat $(CHECKS)/endpoints/$$mode.rst; exit 1; }; \
		cat $(CHECKS)/endpoints/$$mode.rst; \
	done

# the DP's copies of its issue index equal the index in every cycle after a reset, whatever its inputs do:
# a k-induction proof of scripts/formal/index_copies.sv on the RTL (SymbiYosys)
INDEX_COPIES_SBY = sed -e 's\#@DP@\#$(1)\#g' -e 's\#@RTL@\#$(CHECKS_ROOT)/rtl\#g' \
	-e 's\#@HERE@\#$(CHECKS_ROOT)/scripts/formal\#g' $(CHECKS_ROOT)/scripts/formal/index_copies.sby.in
check-index-copies:
	rm -rf $(CHECKS)/index_copies
	mkdir -p $(CHECKS)/index_copies
	$(call INDEX_COPIES_SBY,$(CHECKS_ROOT)/rtl/stx_dp.sv) > $(CHECKS)/index_copies/index_copies.sby
	cd $(CHECKS)/index_copies && sby -f index_copies.sby > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(CHECKS)/index_copies/sby.log || { tail -20 $(CHECKS)/index_copies/sby.log; exit 1; }
	tail -2 $(CHECKS)/index_copies/sby.log

# the accumulator's one-hot copy rotates the wrong way
check-index-copies-bad:
	rm -rf $(CHECKS)/index_copies_bad
	mkdir -p $(CHECKS)/index_copies_bad
	sed 's/issue_data_hot <= {issue_data_hot\[62:0\], issue_data_hot\[63\]};/issue_data_hot <= {issue_data_hot[0], issue_data_hot[63:1]};/' \
		$(CHECKS_ROOT)/rtl/stx_dp.sv > $(CHECKS)/index_copies_bad/stx_dp.sv
	! cmp -s $(CHECKS_ROOT)/rtl/stx_dp.sv $(CHECKS)/index_copies_bad/stx_dp.sv
	$(call INDEX_COPIES_SBY,$(CHECKS)/index_copies_bad/stx_dp.sv) > $(CHECKS)/index_copies_bad/index_copies.sby
	@$(call expect_failure,sh -c 'cd $(CHECKS)/index_copies_bad && sby -f index_copies.sby',\
		$(CHECKS)/index_copies_bad.log,"returned FAIL")
