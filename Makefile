# Bengaline-ACL build and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
LEVELS := acl_slice acl_frontend acl_top

.PHONY: test signoff signoff-% early-% function handoff clean-ci

# FLOW TARGETS
include flow/flow.mk
include flow/top.mk

# CI
# Function checks, the slice through global placement, early sign-off of every level and the
# floorplan and scan target check.
test: function ci-slice-gpl frontend-synth ci-top-synth early-acl_slice early-acl_frontend early-acl_top check-floorplan check-floorplan-fault

function:
	$(SIGNOFF) run signoff/acl_top.toml --only lock,design,bench,mutants --out build/ci/function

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
signoff: $(addprefix signoff-,$(LEVELS))

signoff-%:
	$(SIGNOFF) run signoff/$*.toml --out build/signoff/$*

# The floorplan check must fail on a slice with a macro turned away from the spine and a cut chain.
check-floorplan-fault: ci-slice-gpl
	openroad -no_init -exit -python tests/faults/floorplan_bad.py build/acl_slice/3_3_place_gp.odb build/ci/floorplan_bad.odb
	! openroad -no_init -exit -python scripts/check_floorplan.py build/ci/floorplan_bad.odb flow/acl_slice/config.mk
