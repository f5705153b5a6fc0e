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
test: function ci-slice-gpl frontend-synth top-synth early-acl_slice early-acl_frontend early-acl_top check-floorplan check-floorplan-fault

function:
	$(SIGNOFF) run signoff/acl_top.toml --only lock,design,bench,mutants --out build/ci/function

early-acl_slice: ci-slice-gpl
	$(SIGNOFF) run signoff/acl_slice.toml --early build/acl_slice/3_3_place_gp.odb --out build/ci/early-acl_slice

early-acl_frontend: frontend-synth
	$(SIGNOFF) run signoff/acl_frontend.toml --early build/acl_frontend/1_synth.v --out build/ci/early-acl_frontend

early-acl_top: top-synth
	$(SIGNOFF) run signoff/acl_top.toml --early build/acl_top/1_synth.v --out build/ci/early-acl_top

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
