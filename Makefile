SIGNOFF ?= signoff
CONFIG := signoff/knoll_stx.toml
JOBS ?= 8
# the bars of the whole run in make signoff: a release's, with nothing open
BARS ?= --release

.PHONY: all bench mutants coverage ci-checks cases model-test early ci signoff power-split clock-tree-report clean \
	check-flow-messages check-flow-messages-bad check-spare-mix check-spare-mix-bad

all: bench

# sources only
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

ci-checks:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci

cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model

include flow/flow.mk
-include scripts/checks.mk

# constraints and taps on the globally placed database
early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early

# the whole sign-off from a clean checkout: the flow to GDS, the views, which the command compares with the
# committed ones, the command at the release bars and the own checks
signoff: finish
	$(SIGNOFF) run $(CONFIG) -D variant=base --only parasitics -j $(JOBS) --out build/signoff/knoll_stx
	$(MAKE) --no-print-directory eco
	$(SIGNOFF) run $(CONFIG) --only parasitics -j $(JOBS) --out build/signoff/knoll_stx
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) run $(CONFIG) $(BARS) -j $(JOBS) --out build/signoff/knoll_stx || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory power-split || status=1; \
	$(MAKE) --no-print-directory clock-tree-report || status=1; \
	exit $$status

# the workload's power by cell kind, from the sign-off's power of each instance
power-split:
	mkdir -p build/checks
	python3 scripts/power_split.py build/signoff/knoll_stx/power/instances.tsv > build/checks/power_split.txt || \
		{ cat build/checks/power_split.txt; exit 1; }
	cat build/checks/power_split.txt

# the clock trees by level, with their loads and the workload's power, from the sign-off's layout and power
clock-tree-report:
	mkdir -p build/checks
	rm -f build/signoff/knoll_stx/power/clock_tree.tsv
	python3 scripts/clock_tree_report.py --out build/checks/clock_tree_report.rst > /dev/null
	head -30 build/checks/clock_tree_report.rst

# flow message numbers, each used once, and their list
check-flow-messages:
	python3 scripts/flow_messages.py --check

# a second message under a number already taken
check-flow-messages-bad:
	mkdir -p build/checks
	sed 's/utl::info FLW 902 /utl::info FLW 901 /' flow/kit/padding.tcl > build/checks/padding_duplicate.tcl
	@$(call expect_failure,python3 scripts/flow_messages.py --check flow/kit/reserve_metal5.tcl \
		build/checks/padding_duplicate.tcl,build/checks/flow_messages_bad.log,"number used twice")

# the flow's spare mix against the plan's table
check-spare-mix:
	python3 scripts/spare_mix.py --check

# a plan whose table names another cell
check-spare-mix-bad:
	mkdir -p build/checks
	sed 's/sg13g2_xor2_1/sg13g2_xnor2_1/' doc/plan.rst > build/checks/plan_other_mix.rst
	@$(call expect_failure,python3 scripts/spare_mix.py --check --plan build/checks/plan_other_mix.rst,\
		build/checks/spare_mix_bad.log,"differs from the table")

# what CI runs on every landing
ci: model-test check-flow-messages check-flow-messages-bad check-spare-mix check-spare-mix-bad ci-checks flow-ci \
	early check-floorplan-bad

clean:
	rm -rf build/signoff build/flow
