# Bengaline-ACL build and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
LEVELS := acl_slice acl_frontend acl_top

.PHONY: check-ir-top check-ir-top-fault revision-b1
.PHONY: test test-flow test-steps signoff signoff-% early-% function eco-plan-check handoff clean-ci levels-final partitions-final slice-all slice-rounds \
	frontend-all own-checks scan-shift flat-timing flat-timing-fault fourstate ci-own-checks fourstate-fault

# FLOW TARGETS
include flow/flow.mk
include flow/top.mk
include eco/b1.mk
include eco/b1_test.mk
include flow/b1.mk
include flow/pins.mk
include flow/handoff.mk

# CI
# Function checks, the slice through global placement, early sign-off of every level and the
# floorplan and scan target check. The function checks run beside the rest, since the coverage
# model alone takes about 15 minutes to compile.
test:
	$(MAKE) --no-print-directory -j2 function test-flow

test-flow:
	$(MAKE) --no-print-directory -j1 test-steps

test-steps: ci-slice-gpl frontend-synth ci-top-synth early-acl_slice early-acl_frontend early-acl_top check-floorplan \
	check-floorplan-fault ci-own-checks fourstate fourstate-fault eco-plan-check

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
# From a clean checkout: both partitions to GDS, their routed views, the top to GDS, then the
# sign-off command on every level and the project's own checks. Every own check runs even where
# one fails (-k), and make then exits with an error.
signoff: levels-final
	$(MAKE) --no-print-directory signoff-acl_slice signoff-acl_frontend
	$(MAKE) --no-print-directory signoff-acl_top
	$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory -k revision-b1

# B1: the patched tree and its synthesis, the metal-only change on each partition's routed A0
# database, the top streamed again with the B1 views, the spare count, sign-off of every level,
# the layout XOR against A0 and the hand-off views of both revisions.
revision-b1:
	$(MAKE) --no-print-directory b1-synth
	$(MAKE) --no-print-directory b1-frontend-eco b1-slice-eco
	$(MAKE) --no-print-directory b1-views b1-top b1-spares
	$(MAKE) --no-print-directory signoff-b1-acl_frontend signoff-b1-acl_slice
	$(MAKE) --no-print-directory signoff-b1-acl_top
	$(MAKE) --no-print-directory -k xor-acl_frontend xor-acl_slice xor-acl_top xor-fault handoff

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

own-checks: $(foreach level,$(LEVELS),check-slvt-$(level) check-spares-$(level) check-layout-$(level)) \
	scan-shift flat-timing flat-timing-fault fourstate check-ir-top check-ir-top-fault \
	check-partition-pins check-partition-pins-fault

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

# The top SDC without its flat reference, which must fail on a port reference inside a partition.
flat-timing-fault:
	tests/faults/flat_timing_reference.sh --levels build/signoff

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
	echo 'read_db $(CI_SLICE_ODB); write_verilog -remove_cells {} build/ci/acl_slice_gpl.v' | openroad -no_init -exit
	scripts/scan_shift_sim.py build/ci/acl_slice_gpl.v --work build/ci/scan
	tests/faults/scan_shift_bad.py build/ci/scan_faults build/ci/acl_slice_gpl.v

fourstate-fault:
	tests/faults/fourstate_bad.sh build/fourstate_bad

# The floorplan check must fail on a slice with a macro turned away from the spine and a cut chain.
check-floorplan-fault: ci-slice-gpl
	openroad -no_init -exit -python tests/faults/floorplan_bad.py build/acl_slice/3_3_place_gp.odb build/ci/floorplan_bad.odb
	! openroad -no_init -exit -python scripts/check_floorplan.py build/ci/floorplan_bad.odb flow/acl_slice/config.mk
