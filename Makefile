# Bengaline-ACL build and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
LEVELS := acl_slice acl_frontend acl_top

.PHONY: check-ir-top check-ir-top-fault revision-b1
.PHONY: test test-flow test-steps signoff signoff-% early-% function eco-plan-check handoff clean-ci levels-final partitions-final slice-all slice-rounds \
	frontend-all own-checks scan-shift flat-timing flat-timing-fault fourstate ci-own-checks fourstate-fault \
	race-test race-design race-fault slice-rules-test slice-rules-fault

# FLOW TARGETS
include flow/flow.mk
include flow/top.mk
include eco/b1.mk
include eco/b1_test.mk
include flow/b1.mk
include flow/pins.mk
include flow/handoff.mk
include flow/d2.mk
include flow/d2_checks.mk
include flow/own_faults.mk

# CI
# Function checks, the slice through global placement, early sign-off of every level and the
# floorplan and scan target check, then the same for the D2 levels (flow/d2.mk). The function checks run beside the rest, since the coverage
# model alone takes about 15 minutes to compile.
test:
	$(MAKE) --no-print-directory -j2 function test-flow

test-flow:
	$(MAKE) --no-print-directory -j1 test-steps

test-steps: ci-slice-gpl frontend-synth ci-top-synth early-acl_slice early-acl_frontend early-acl_top check-floorplan \
	check-floorplan-fault ci-own-checks fourstate fourstate-fault race-test slice-rules-test slice-rules-fault \
	eco-plan-check test-steps-d2

# The sign-off configurations name the flow's run-time copies of the SRAM views.
function: $(SLICE_SRAM_LIBS)
	$(SIGNOFF) run signoff/acl_top.toml --only lock,design,bench,mutants,coverage --out build/ci/function

# The patch planner (scripts/eco_plan.py) on a case with a known plan, and on a cut input.
eco-plan-check:
	tests/eco_plan_check.sh build/ci/eco_plan

# The top's synthesis reads the partitions' Liberty for their modules. CI writes those views from
# the slice's global placement and the front end's floorplan; a release writes them from the routed
# databases.
ci-views: ci-slice-gpl frontend-floorplan
	@mkdir -p build/views/acl_slice build/views/acl_frontend
	$(SLICE) VIEW_STAGE=3_3_place_gp VIEW_CORNER=slow VIEW_LIB=build/views/acl_slice/acl_slice_SS.lib \
		VIEW_LEF=build/views/acl_slice/acl_slice.lef RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_slow run
	$(SLICE) VIEW_STAGE=3_3_place_gp VIEW_CORNER=fast VIEW_LIB=build/views/acl_slice/acl_slice_FF.lib \
		VIEW_LEF= RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_fast run
	$(SLICE) VIEW_STAGE=3_3_place_gp VIEW_CORNER=typical VIEW_LIB=build/views/acl_slice/acl_slice_TT.lib \
		VIEW_LEF= RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_typical run
	$(FRONTEND) VIEW_STAGE=2_floorplan VIEW_CORNER=slow VIEW_LIB=build/views/acl_frontend/acl_frontend_SS.lib \
		VIEW_LEF=build/views/acl_frontend/acl_frontend.lef RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_slow run
	$(FRONTEND) VIEW_STAGE=2_floorplan VIEW_CORNER=fast VIEW_LIB=build/views/acl_frontend/acl_frontend_FF.lib \
		VIEW_LEF= RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_fast run
	$(FRONTEND) VIEW_STAGE=2_floorplan VIEW_CORNER=typical VIEW_LIB=build/views/acl_frontend/acl_frontend_TT.lib \
		VIEW_LEF= RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_typical run

ci-top-synth: ci-views
	$(MAKE) --no-print-directory top-synth

early-acl_slice: ci-slice-gpl
	$(SIGNOFF) run signoff/acl_slice.toml --early build/acl_slice/3_3_place_gp.odb --out build/ci/early-acl_slice

early-acl_frontend: frontend-synth
	$(SIGNOFF) run signoff/acl_frontend.toml --early build/acl_frontend/1_synth.v --out build/ci/early-acl_frontend

early-acl_top: ci-top-synth
	$(SIGNOFF) run signoff/acl_top.toml --early build/acl_top/results/asap7/acl_top/base/1_2_yosys.v --out build/ci/early-acl_top

check-floorplan: ci-slice-gpl
	openroad -no_init -exit -python scripts/check_floorplan.py build/acl_slice/3_3_place_gp.odb flow/acl_slice/config.mk

# SIGN-OFF
# From a clean checkout, as one command: both partitions to GDS with their rounds, then three
# lines side by side: the top (views, floorplan, route, patch
# round), A0's partition sign-offs, and B1's synthesis and partition changes with their sign-offs. The top's
# sign-off follows its partitions', since the levels and power checks read their runs; then the
# own checks, B1's top, the layout XOR and the hand-off views. Every sign-off run is a release run
# (SIGNOFF_RELEASE), so each level of each revision is run once, with the release bars.
#
# The top's detailed routing (23.5 GB at 8 threads) and the coverage model's compile inside each
# sign-off run (about 20 GB) must never overlap on this 47 GB machine, as the memory killer showed:
# each of them, and the own checks, take HEAVY_LOCK. Each step leaves a stamp under
# build/stamps with its exit status, every step runs even where another fails, and make exits
# with an error unless every sign-off says SIGNOFF PASS and every own check passes
# (signoff-summary).
STAMPS = build/stamps
SIGNOFF_RELEASE ?= --release
HEAVY_LOCK = flock $(CURDIR)/build/.heavy.lock
SIGNOFF_STEPS = $(addprefix $(STAMPS)/,so-acl_slice so-acl_frontend so-acl_top own \
	so-b1-acl_frontend so-b1-acl_slice so-b1-acl_top own-b1 xor handoff)

.PHONY: signoff-summary

signoff:
	@mkdir -p $(STAMPS)
	-$(MAKE) --no-print-directory -k -j8 $(SIGNOFF_STEPS)
	$(MAKE) --no-print-directory signoff-summary

# A stamp holds the step's exit status; a failed build step stops its line.
$(STAMPS)/partitions:
	@mkdir -p $(STAMPS)
	$(MAKE) --no-print-directory partitions-final
	echo 0 > $@

$(STAMPS)/top-routed: $(STAMPS)/partitions
	$(MAKE) --no-print-directory partitions-views
	$(MAKE) --no-print-directory -f flow/top.mk top-floorplan
	$(MAKE) --no-print-directory -f flow/top.mk top-grt
	$(HEAVY_LOCK) $(MAKE) --no-print-directory -f flow/top.mk top-route
	$(MAKE) --no-print-directory -f flow/top.mk top-final
	$(MAKE) --no-print-directory -f flow/top.mk top-patch HEAVY_LOCK='$(HEAVY_LOCK)'
	$(MAKE) --no-print-directory -f flow/top.mk top-skew HEAVY_LOCK='$(HEAVY_LOCK)'
	echo 0 > $@

$(STAMPS)/b1-partitions: $(STAMPS)/partitions
	$(MAKE) --no-print-directory b1-synth
	$(MAKE) --no-print-directory -j2 b1-frontend-eco b1-slice-eco
	$(MAKE) --no-print-directory b1-views
	$(MAKE) --no-print-directory b1-spares
	echo 0 > $@

$(STAMPS)/b1-top: $(STAMPS)/top-routed $(STAMPS)/b1-partitions
	$(MAKE) --no-print-directory b1-top
	echo 0 > $@

# Sign-off runs: the verdict is read from each report by signoff-summary.
$(STAMPS)/so-acl_slice $(STAMPS)/so-acl_frontend: $(STAMPS)/so-%: $(STAMPS)/partitions
	$(HEAVY_LOCK) $(MAKE) --no-print-directory signoff-$* SIGNOFF_ARGS='$(SIGNOFF_RELEASE)'; echo $$? > $@

$(STAMPS)/so-acl_top: $(STAMPS)/top-routed $(STAMPS)/so-acl_slice $(STAMPS)/so-acl_frontend
	$(HEAVY_LOCK) $(MAKE) --no-print-directory signoff-acl_top SIGNOFF_ARGS='$(SIGNOFF_RELEASE)'; echo $$? > $@

$(STAMPS)/so-b1-acl_frontend $(STAMPS)/so-b1-acl_slice: $(STAMPS)/so-b1-%: $(STAMPS)/b1-partitions
	$(HEAVY_LOCK) $(MAKE) --no-print-directory signoff-b1-$* SIGNOFF_ARGS='$(SIGNOFF_RELEASE)'; echo $$? > $@

$(STAMPS)/so-b1-acl_top: $(STAMPS)/b1-top $(STAMPS)/so-b1-acl_frontend $(STAMPS)/so-b1-acl_slice
	$(HEAVY_LOCK) $(MAKE) --no-print-directory signoff-b1-acl_top SIGNOFF_ARGS='$(SIGNOFF_RELEASE)'; echo $$? > $@

$(STAMPS)/own: $(STAMPS)/so-acl_top
	$(HEAVY_LOCK) $(MAKE) --no-print-directory -k own-checks > $(STAMPS)/own.log 2>&1; echo $$? > $@

$(STAMPS)/own-b1: $(STAMPS)/so-b1-acl_top
	$(HEAVY_LOCK) $(MAKE) --no-print-directory -k own-checks-b1 > $(STAMPS)/own-b1.log 2>&1; echo $$? > $@

$(STAMPS)/xor: $(STAMPS)/b1-top
	$(MAKE) --no-print-directory -k xor-acl_frontend xor-acl_slice xor-acl_top xor-fault b1-spares-fault \
		> $(STAMPS)/xor.log 2>&1; echo $$? > $@

$(STAMPS)/handoff: $(STAMPS)/b1-top
	$(MAKE) --no-print-directory handoff > $(STAMPS)/handoff.log 2>&1; echo $$? > $@

# Each sign-off's last line and each step's status; exit 1 unless all pass.
SUMMARY_RUNS = acl_slice:build/signoff/acl_slice acl_frontend:build/signoff/acl_frontend acl_top:build/signoff/acl_top \
	acl_frontend_b1:build/b1_signoff_acl_frontend acl_slice_b1:build/b1_signoff_acl_slice acl_top_b1:build/b1_signoff_acl_top

# $(1) runs as NAME:FOLDER, $(2) the stamps folder, $(3) the steps.
define signoff_summary
	@status=0; \
	for run in $(1); do \
		name=$${run%%:*}; dir=$${run#*:}; \
		verdict=$$($(PYTHON) -c 'import json,sys; r=json.load(open(sys.argv[1])); print(r["verdict"], "release" if r.get("release") else "")' \
			$$dir/report.json 2>/dev/null || echo MISSING); \
		echo "signoff $$name: $$verdict"; \
		case "$$verdict" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	for step in $(notdir $(3)); do \
		result=$$(cat $(2)/$$step 2>/dev/null || echo missing); \
		echo "step $$step: exit $$result"; \
		[ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status
endef

signoff-summary:
	$(call signoff_summary,$(SUMMARY_RUNS),$(STAMPS),$(SIGNOFF_STEPS))

# B1's own checks, as A0's on the B1 sign-off runs and databases (build/b1_levels links each
# level's B1 run under its level's name, as the scripts read them).
own-checks-b1: $(foreach level,$(LEVELS),check-slvt-b1-$(level) check-spares-b1-$(level) check-layout-b1-$(level) \
	check-layout-faults-b1-$(level)) scan-shift-b1 scan-shift-fault-b1 flat-timing-b1 flat-timing-fault-b1 \
	check-ir-top-b1 check-ir-top-fault-b1 check-ir-top-scaled-b1 check-partition-pins-b1 check-partition-pins-fault-b1

build/b1_levels:
	mkdir -p $@
	for level in $(LEVELS); do ln -sfn ../b1_signoff_$$level $@/$$level; done

check-slvt-b1-%:
	$(OPENROAD_PY) scripts/check_slvt.py build/b1/$*/6_final.odb

check-spares-b1-%:
	$(OPENROAD_PY) scripts/check_spares.py build/b1/$*/6_final.odb

check-layout-b1-%:
	$(OPENROAD_PY) scripts/check_layout.py build/b1/$*/6_final.odb flow/$*/config.mk $(call FLOORPLAN_JSON,$*)

scan-shift-b1: build/b1_levels
	scripts/scan_shift_sim.py build/b1_levels/acl_slice/layout/final.v --work build/scan/b1_slice
	scripts/scan_shift_sim.py build/b1_levels/acl_frontend/layout/final.v --work build/scan/b1_frontend
	scripts/scan_shift_sim.py build/b1_levels/acl_top/layout/final.v \
		build/b1_levels/acl_slice/layout/final.v build/b1_levels/acl_frontend/layout/final.v --work build/scan/b1_top

flat-timing-b1: build/b1_levels
	scripts/flat_timing.sh --levels build/b1_levels --out build/flat/b1

check-ir-top-b1: build/b1_levels
	$(OPENROAD_PY) scripts/check_ir_top.py --odb build/b1_levels/acl_top/layout/final.odb \
		--power build/b1_levels/acl_top/power/instances.tsv --levels build/b1_levels --out build/ir_top_b1

check-partition-pins-b1: build/b1_levels
	$(MAKE) --no-print-directory check-partition-pins PINS_NETLIST=build/b1_levels/acl_top/layout/final.v \
		PINS_PARASITICS=build/b1_levels/acl_top/parasitics PINS_VIEWS=build/b1/views PINS_OUT=build/pins/b1

levels-final: partitions-final
	$(MAKE) --no-print-directory partitions-views
	$(MAKE) --no-print-directory -f flow/top.mk top-floorplan
	$(MAKE) --no-print-directory -f flow/top.mk top-final
	$(MAKE) --no-print-directory -f flow/top.mk top-patch

# The slice gets one ECO round on its routed database, then each partition a patch round
# (flow/patch.mk) before its views are written, and the top a patch round after its route. The
# front end's and the top's ECO rounds (frontend-eco, top-eco) made timing worse (E06, E07) and
# stay out.
# The two partitions build side by side (8 and 4 threads), then their rounds (4 and 4 threads).
partitions-final:
	$(MAKE) --no-print-directory -j2 slice-all frontend-all
	$(MAKE) --no-print-directory -j2 slice-rounds frontend-patch

slice-rounds:
	$(MAKE) --no-print-directory slice-eco
	$(MAKE) --no-print-directory slice-patch

# The detailed router repeats exactly only at a fixed thread count: the slice's flow to GDS runs
# at 8 threads (as R04 did), its rounds and the front end at FLOW_CORES (4).
SLICE_CORES ?= 8

slice-all: slice-floorplan
	$(SLICE) NUM_CORES=$(SLICE_CORES) finish
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/1_synth.v
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/

frontend-all: frontend-floorplan
	$(FRONTEND) finish
	cp $(FRONTEND_RESULTS)/1_2_yosys.v $(FRONTEND_WORK)/1_synth.v
	cp $(FRONTEND_RESULTS)/6_final.odb $(FRONTEND_RESULTS)/6_final.gds $(FRONTEND_WORK)/

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
signoff-%:
	$(SIGNOFF) run signoff/$*.toml --out build/signoff/$* $(SIGNOFF_ARGS)

# OWN CHECKS
# What the sign-off command does not measure, on the final databases and netlists.
OPENROAD_PY = openroad -no_init -exit -python
FLOORPLAN_JSON = build/$(1)/logs/asap7/$(1)/base/2_1_floorplan.json

own-checks: $(foreach level,$(LEVELS),check-slvt-$(level) check-spares-$(level) check-layout-$(level) \
	check-layout-faults-$(level)) scan-shift scan-shift-fault flat-timing flat-timing-fault fourstate fourstate-fault \
	check-ir-top check-ir-top-fault check-ir-top-scaled check-partition-pins check-partition-pins-fault

# The top's static drop with each partition's power on its own M5 straps, and its fault input:
# the M5-M6 vias over the upper half of u_slice0 removed, which must fail.
check-ir-top:
	$(OPENROAD_PY) scripts/check_ir_top.py --out build/ir_top

check-ir-top-fault:
	@mkdir -p build/ir_top_bad
	$(OPENROAD_PY) tests/faults/ir_top_bad.py build/signoff/acl_top/layout/final.odb build/ir_top_bad/final.odb
	! $(OPENROAD_PY) scripts/check_ir_top.py --odb build/ir_top_bad/final.odb --out build/ir_top_bad > build/ir_top_bad/check.log 2>&1
	grep '^FAIL ir-top: worst static drop' build/ir_top_bad/check.log

check-slvt-%:
	$(OPENROAD_PY) scripts/check_slvt.py build/$*/6_final.odb

check-spares-%:
	$(OPENROAD_PY) scripts/check_spares.py build/$*/6_final.odb

check-layout-%:
	$(OPENROAD_PY) scripts/check_layout.py build/$*/6_final.odb flow/$*/config.mk $(call FLOORPLAN_JSON,$*)

# The scan netlists come from the sign-off runs' final layouts.
scan-shift:
	scripts/scan_shift_sim.py build/signoff/acl_slice/layout/final.v
	scripts/scan_shift_sim.py build/signoff/acl_frontend/layout/final.v
	scripts/scan_shift_sim.py build/signoff/acl_top/layout/final.v \
		build/signoff/acl_slice/layout/final.v build/signoff/acl_frontend/layout/final.v

flat-timing:
	scripts/flat_timing.sh --levels build/signoff --out build/flat/run


fourstate:
	scripts/fourstate_sim.sh --out build/fourstate

# Own checks on the slice's global placement, each with its fault input, which must fail.
CI_SLICE_ODB = build/acl_slice/3_3_place_gp.odb

ci-own-checks: ci-slice-gpl
	$(OPENROAD_PY) scripts/check_slvt.py $(CI_SLICE_ODB)
	$(OPENROAD_PY) tests/faults/slvt_bad.py $(CI_SLICE_ODB) build/ci/slvt_bad.odb
	! $(OPENROAD_PY) scripts/check_slvt.py build/ci/slvt_bad.odb
	$(OPENROAD_PY) scripts/check_spares.py $(CI_SLICE_ODB)
	$(OPENROAD_PY) tests/faults/spares_bad.py $(CI_SLICE_ODB) build/ci/spares_bad.odb
	! $(OPENROAD_PY) scripts/check_spares.py build/ci/spares_bad.odb
	$(OPENROAD_PY) tests/faults/spares_diagonal.py $(CI_SLICE_ODB) build/ci/spares_diagonal.odb
	! $(OPENROAD_PY) scripts/check_spares.py build/ci/spares_diagonal.odb > build/ci/spares_diagonal.log 2>&1
	grep '^FAIL spares: worst' build/ci/spares_diagonal.log
	echo 'read_db $(CI_SLICE_ODB); write_verilog -remove_cells {} build/ci/acl_slice_gpl.v' | openroad -no_init -exit
	scripts/scan_shift_sim.py build/ci/acl_slice_gpl.v --work build/ci/scan
	tests/faults/scan_shift_bad.py build/ci/scan_faults build/ci/acl_slice_gpl.v

fourstate-fault:
	tests/faults/fourstate_bad.sh build/fourstate_bad

# RACE RUNS
# The core_reset, ring_reset and resets runs with a synchronizer model that takes two or three
# cycles at random for each change (tb/acl_sync_jitter.sv), on the RTL and on a copy whose
# handshake toggles clear at once, which must fail. The sign-off bench compiles rtl/acl_sync.sv
# and cannot take the model, so these runs are built here with Verilator.
RACE_SEEDS ?= 1 2 3 4 5 6 7 8

race-test:
	$(MAKE) --no-print-directory -k -j2 race-design race-fault

race-design:
	scripts/race_sim.sh --out build/race/design --seeds '$(RACE_SEEDS)'

race-fault:
	tests/faults/race_bad.sh build/race/fault '$(RACE_SEEDS)'

# SLICE RULE RANGE
# A 48-rule slice must drop a COMMIT of rule 48 or 63 received while idle, on the A0 RTL and on the
# B1 tree's, and a copy of the A0 RTL without the rule compare must fail. The B1 tree is made in
# this folder, so that the runs leave build/b1 alone.
SLICE_RULES_DIR ?= build/slice_rules

slice-rules-test:
	mkdir -p $(SLICE_RULES_DIR)
	status=0; \
	scripts/slice_rules_sim.sh --out $(SLICE_RULES_DIR)/a0 || status=1; \
	$(MAKE) --no-print-directory b1-tree B1_DIR=$(SLICE_RULES_DIR)/b1 > $(SLICE_RULES_DIR)/b1_tree.log 2>&1 \
		|| { tail -20 $(SLICE_RULES_DIR)/b1_tree.log; exit 1; }; \
	scripts/slice_rules_sim.sh --rtl $(SLICE_RULES_DIR)/b1/tree/rtl --revision b1 --out $(SLICE_RULES_DIR)/b1/sim \
		|| status=1; \
	exit $$status

slice-rules-fault:
	tests/faults/slice_rules_bad.sh $(SLICE_RULES_DIR)/fault

# The floorplan check must fail on a slice with a macro turned away from the spine and a cut chain.
check-floorplan-fault: ci-slice-gpl
	openroad -no_init -exit -python tests/faults/floorplan_bad.py build/acl_slice/3_3_place_gp.odb build/ci/floorplan_bad.odb
	! openroad -no_init -exit -python scripts/check_floorplan.py build/ci/floorplan_bad.odb flow/acl_slice/config.mk
