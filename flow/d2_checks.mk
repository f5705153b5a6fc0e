# D2 OWN CHECKS
# A0's own checks on the D2 levels: the slice and the top of D2 with the front end's release
# layout. build/d2_levels links each level's sign-off run under its module's name, since the
# scripts find a partition's run by its master.
D2_LEVELS = build/d2_levels
D2_PARTS = slice frontend top
D2_LEVEL_slice = acl_slice_d2
D2_LEVEL_frontend = acl_frontend
D2_LEVEL_top = acl_top_d2
D2_SLICE_PLACED ?= build/acl_slice_d2/3_3_place_gp.odb
D2_TOP_PLACED ?= build/acl_top_d2/results/asap7/acl_top_d2/base/3_3_place_gp.odb
# A0's slice as placed by CI, or else at its floorplan, which a D2 build makes for this alone.
D2_A0_SLICE_PLACED ?= $(firstword $(wildcard build/acl_slice/3_3_place_gp.odb \
	build/acl_slice/results/asap7/acl_slice/base/3_3_place_gp.odb) build/acl_slice/results/asap7/acl_slice/base/2_floorplan.odb)
D2_IR_INPUTS = --power $(D2_LEVELS)/acl_top/power/instances.tsv --sources signoff/acl_top_d2.bumps.toml \
	--limits signoff/acl_top_d2.limits.toml --levels $(D2_LEVELS) --configs signoff
D2_PINS = PINS_NETLIST=$(D2_LEVELS)/acl_top/layout/final.v PINS_VIEWS=build/views \
	PINS_LEVELS=acl_slice=acl_slice_d2 PINS_TOP_LEVEL=acl_top_d2

D2_LAYOUT_CHECKS = $(foreach check,slvt spares layout,$(foreach part,$(D2_PARTS),check-$(check)-$(part)-d2))

.PHONY: own-checks-d2 levels-d2 $(D2_LAYOUT_CHECKS) scan-shift-d2 flat-timing-d2 flat-timing-fault-d2 \
	check-ir-top-d2 check-ir-top-fault-d2 check-ir-top-scaled-d2 scan-shift-fault-d2 check-partition-pins-d2 \
	check-partition-pins-fault-d2 check-floorplan-d2 check-floorplan-slice-d2 check-floorplan-top-d2 check-floorplan-fault-d2

own-checks-d2: $(D2_LAYOUT_CHECKS) $(foreach part,$(D2_PARTS),check-layout-faults-$(part)-d2) scan-shift-d2 \
	scan-shift-fault-d2 flat-timing-d2 flat-timing-fault-d2 check-ir-top-d2 check-ir-top-fault-d2 \
	check-ir-top-scaled-d2 check-partition-pins-d2 check-partition-pins-fault-d2 check-floorplan-d2 \
	check-floorplan-fault-d2

levels-d2:
	mkdir -p $(D2_LEVELS)
	ln -sfn ../signoff/acl_top_d2 $(D2_LEVELS)/acl_top
	ln -sfn ../signoff/acl_slice_d2 $(D2_LEVELS)/acl_slice
	ln -sfn ../signoff/acl_frontend $(D2_LEVELS)/acl_frontend

# FINAL DATABASES
$(filter check-slvt-%,$(D2_LAYOUT_CHECKS)): check-slvt-%-d2:
	$(OPENROAD_PY) scripts/check_slvt.py build/$(D2_LEVEL_$*)/6_final.odb

$(filter check-spares-%,$(D2_LAYOUT_CHECKS)): check-spares-%-d2:
	$(OPENROAD_PY) scripts/check_spares.py build/$(D2_LEVEL_$*)/6_final.odb

$(filter check-layout-%,$(D2_LAYOUT_CHECKS)): check-layout-%-d2:
	$(OPENROAD_PY) scripts/check_layout.py build/$(D2_LEVEL_$*)/6_final.odb flow/$(D2_LEVEL_$*)/config.mk \
		$(call FLOORPLAN_JSON,$(D2_LEVEL_$*))

# The layout faults of flow/own_faults.mk on each D2 level's final database.
$(foreach part,$(D2_PARTS),check-layout-faults-$(part)-d2): check-layout-faults-%-d2:
	$(call layout_faults,build/$(D2_LEVEL_$*)/6_final.odb,flow/$(D2_LEVEL_$*)/config.mk,$(call FLOORPLAN_JSON,$(D2_LEVEL_$*)),build/faults/d2/$*,$(if $(filter frontend,$*),,channels))

# SCAN SHIFT
scan-shift-fault-d2: levels-d2
	$(call scan_faults,$(D2_LEVELS),build/faults/d2/scan)

scan-shift-d2: levels-d2
	scripts/scan_shift_sim.py $(D2_LEVELS)/acl_slice/layout/final.v --work build/scan/d2_slice
	scripts/scan_shift_sim.py $(D2_LEVELS)/acl_frontend/layout/final.v --work build/scan/d2_frontend
	scripts/scan_shift_sim.py $(D2_LEVELS)/acl_top/layout/final.v \
		$(D2_LEVELS)/acl_slice/layout/final.v $(D2_LEVELS)/acl_frontend/layout/final.v --work build/scan/d2_top

# FLAT TIMING
flat-timing-d2: levels-d2
	scripts/flat_timing.sh --levels $(D2_LEVELS) --out build/flat/d2

flat-timing-fault-d2: levels-d2
	$(call flat_faults,$(D2_LEVELS),build/faults/d2/flat)

# TOP STATIC DROP
# With D2's bump points and limits. The fault input is A0's: the M5-M6 vias over the upper half of
# u_slice0 removed, which must fail.
check-ir-top-d2: levels-d2
	$(OPENROAD_PY) scripts/check_ir_top.py --odb $(D2_LEVELS)/acl_top/layout/final.odb $(D2_IR_INPUTS) \
		--out build/ir_top_d2

check-ir-top-fault-d2: levels-d2
	@mkdir -p build/ir_top_bad_d2
	$(OPENROAD_PY) tests/faults/ir_top_bad.py $(D2_LEVELS)/acl_top/layout/final.odb build/ir_top_bad_d2/final.odb
	! $(OPENROAD_PY) scripts/check_ir_top.py --odb build/ir_top_bad_d2/final.odb $(D2_IR_INPUTS) \
		--out build/ir_top_bad_d2 > build/ir_top_bad_d2/check.log 2>&1
	grep '^FAIL ir-top: worst static drop' build/ir_top_bad_d2/check.log

check-ir-top-scaled-d2: check-ir-top-d2
	$(call ir_scaled_fault,build/ir_top_d2,$(D2_LEVELS)/acl_top/power/instances.tsv,$(D2_LEVELS),build/faults/d2/ir_scaled,--odb $(D2_LEVELS)/acl_top/layout/final.odb --sources signoff/acl_top_d2.bumps.toml --limits signoff/acl_top_d2.limits.toml --configs signoff)

# PARTITION PINS
# The slice's views and limits carry its level's name, acl_slice_d2.
check-partition-pins-d2: levels-d2
	$(MAKE) --no-print-directory check-partition-pins $(D2_PINS) \
		PINS_PARASITICS=$(D2_LEVELS)/acl_top/parasitics PINS_OUT=build/pins/d2

check-partition-pins-fault-d2: levels-d2
	$(D2_PINS) PINS_SPEF=$(D2_LEVELS)/acl_top/parasitics/SS.spef tests/faults/partition_pins_bad.sh build/pins/faults_d2

# FLOORPLAN
# The placed slice and top against D2's targets. A0's slice outline must fail them on its starting
# utilization and its die area.
check-floorplan-d2: check-floorplan-slice-d2 check-floorplan-top-d2

check-floorplan-slice-d2:
	$(OPENROAD_PY) scripts/check_floorplan.py $(D2_SLICE_PLACED) flow/acl_slice_d2/config.mk

check-floorplan-top-d2:
	$(OPENROAD_PY) scripts/check_floorplan.py $(D2_TOP_PLACED) flow/acl_top_d2/config.mk

check-floorplan-fault-d2:
	@mkdir -p build/ci
	test -s $(D2_A0_SLICE_PLACED) || $(MAKE) --no-print-directory slice-floorplan
	test -s $(D2_A0_SLICE_PLACED)
	! $(OPENROAD_PY) scripts/check_floorplan.py $(D2_A0_SLICE_PLACED) flow/acl_slice_d2/config.mk \
		> build/ci/floorplan_d2_fault.log 2>&1
	grep '^FAIL utilization: .*starting target 65.0%' build/ci/floorplan_d2_fault.log
	grep '^FAIL outline: die area .* over the goal' build/ci/floorplan_d2_fault.log

# TRIAL DROP
# The top's drop on a placed D2 top before its outline was fixed, with A0's partition runs and
# A0's top power spread over the trial's own cells (scripts/trial_power.py). Each partition's
# power goes evenly over its straps, since A0's partition layouts do not fit the D2 outline.
D2_TRIAL_ODB ?= $(TOP_D2_RESULTS)/3_place.odb
D2_TRIAL_A0_RUNS ?= build/signoff

check-ir-top-d2-trial:
	@mkdir -p build/ir_top_d2_trial
	$(OPENROAD_PY) scripts/trial_power.py $(D2_TRIAL_A0_RUNS)/acl_top/power/instances.tsv $(D2_TRIAL_ODB) \
		build/ir_top_d2_trial/instances.tsv
	$(OPENROAD_PY) scripts/check_ir_top.py --odb $(D2_TRIAL_ODB) --power build/ir_top_d2_trial/instances.tsv \
		--sources signoff/acl_top_d2.bumps.toml --limits signoff/acl_top_d2.limits.toml \
		--levels $(D2_TRIAL_A0_RUNS) --spread even --out build/ir_top_d2_trial
