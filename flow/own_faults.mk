# OWN CHECKS' FAULT INPUTS
# Each own check runs with its fault inputs wherever it runs, and each fault must fail it. The
# work folders are under build/faults/REVISION.

# FINAL DATABASES
# $(1) database, $(2) configuration, $(3) floorplan metrics, $(4) work folder. Macros and
# partitions move only where a level has them, so channels are asked for by $(5).
define layout_faults
	@mkdir -p $(4)
	$(OPENROAD_PY) tests/faults/slvt_bad.py $(1) $(4)/slvt_bad.odb
	! $(OPENROAD_PY) scripts/check_slvt.py $(4)/slvt_bad.odb > $(4)/slvt_bad.log 2>&1
	grep '^FAIL slvt:' $(4)/slvt_bad.log
	$(OPENROAD_PY) tests/faults/spares_bad.py $(1) $(4)/spares_bad.odb
	! $(OPENROAD_PY) scripts/check_spares.py $(4)/spares_bad.odb > $(4)/spares_bad.log 2>&1
	grep '^FAIL spares: worst' $(4)/spares_bad.log
	$(OPENROAD_PY) tests/faults/spares_diagonal.py $(1) $(4)/spares_diagonal.odb
	! $(OPENROAD_PY) scripts/check_spares.py $(4)/spares_diagonal.odb > $(4)/spares_diagonal.log 2>&1
	grep '^FAIL spares: worst' $(4)/spares_diagonal.log
	$(OPENROAD_PY) tests/faults/layout_bad.py $(1) $(3) $(4)/layout_bad.odb $(4)/layout_bad.json
	! $(OPENROAD_PY) scripts/check_layout.py $(4)/layout_bad.odb $(2) $(4)/layout_bad.json > $(4)/layout_bad.log 2>&1
	for item in utilization pins layers 'supply pins' $(5); do grep "^FAIL $$item:" $(4)/layout_bad.log || exit 1; done
endef

LAYOUT_FAULT_CHANNELS_acl_slice = channels
LAYOUT_FAULT_CHANNELS_acl_top = channels

.PHONY: scan-shift-fault scan-shift-fault-b1 flat-timing-fault-b1 check-ir-top-scaled check-ir-top-scaled-b1 \
	check-ir-top-fault-b1 check-partition-pins-fault-b1

check-layout-faults-%:
	$(call layout_faults,build/$*/6_final.odb,flow/$*/config.mk,$(call FLOORPLAN_JSON,$*),build/faults/a0/$*,$(LAYOUT_FAULT_CHANNELS_$*))

check-layout-faults-b1-%:
	$(call layout_faults,build/b1/$*/6_final.odb,flow/$*/config.mk,$(call FLOORPLAN_JSON,$*),build/faults/b1/$*,$(LAYOUT_FAULT_CHANNELS_$*))

# SCAN SHIFT
# $(1) levels folder, $(2) work folder.
define scan_faults
	tests/faults/scan_shift_bad.py $(2)/slice $(1)/acl_slice/layout/final.v
	tests/faults/scan_shift_bad.py $(2)/frontend $(1)/acl_frontend/layout/final.v
	tests/faults/scan_shift_bad.py $(2)/top $(1)/acl_top/layout/final.v \
		$(1)/acl_slice/layout/final.v $(1)/acl_frontend/layout/final.v
endef

scan-shift-fault:
	$(call scan_faults,build/signoff,build/faults/a0/scan)

scan-shift-fault-b1: build/b1_levels
	$(call scan_faults,build/b1_levels,build/faults/b1/scan)

# FLAT TIMING
# The stock reference, a partition register as the reference, a core clock of 600 ps and a slice
# SPEF without 20 nets.
define flat_faults
	tests/faults/flat_timing_reference.sh --work $(2)/reference --levels $(1)
	tests/faults/flat_timing_partition_reference.sh --work $(2)/partition_reference --levels $(1)
	tests/faults/flat_timing_period.sh --work $(2)/period --levels $(1)
	tests/faults/flat_timing_spef.sh --work $(2)/spef --levels $(1)
endef

flat-timing-fault:
	$(call flat_faults,build/signoff,build/faults/a0/flat)

flat-timing-fault-b1: build/b1_levels
	$(call flat_faults,build/b1_levels,build/faults/b1/flat)

# TOP STATIC DROP
# Besides the vias cut over u_slice0, every power scaled so that the clean run's worst point lands
# 5% over the limit. $(1) clean run's folder, $(2) top power, $(3) levels, $(4) work folder,
# $(5) the check's other options.
define ir_scaled_fault
	@mkdir -p $(4)
	$(PYTHON_EXE) tests/faults/ir_top_scaled.py --clean $(1) --power $(2) --levels $(3) --out $(4)
	! $(OPENROAD_PY) scripts/check_ir_top.py --power $(4)/instances.tsv --levels $(4)/levels $(5) \
		--out $(4) > $(4)/check.log 2>&1
	grep '^FAIL ir-top: worst static drop' $(4)/check.log
endef

check-ir-top-scaled: check-ir-top
	$(call ir_scaled_fault,build/ir_top,build/signoff/acl_top/power/instances.tsv,build/signoff,build/faults/a0/ir_scaled,)

check-ir-top-scaled-b1: check-ir-top-b1
	$(call ir_scaled_fault,build/ir_top_b1,build/b1_levels/acl_top/power/instances.tsv,build/b1_levels,build/faults/b1/ir_scaled,--odb build/b1_levels/acl_top/layout/final.odb)

check-ir-top-fault-b1: build/b1_levels
	@mkdir -p build/faults/b1/ir_vias
	$(OPENROAD_PY) tests/faults/ir_top_bad.py build/b1_levels/acl_top/layout/final.odb build/faults/b1/ir_vias/final.odb
	! $(OPENROAD_PY) scripts/check_ir_top.py --odb build/faults/b1/ir_vias/final.odb \
		--power build/b1_levels/acl_top/power/instances.tsv --levels build/b1_levels \
		--out build/faults/b1/ir_vias > build/faults/b1/ir_vias/check.log 2>&1
	grep '^FAIL ir-top: worst static drop' build/faults/b1/ir_vias/check.log

# PARTITION PINS
check-partition-pins-fault-b1: build/b1_levels
	PINS_NETLIST=build/b1_levels/acl_top/layout/final.v PINS_SPEF=build/b1_levels/acl_top/parasitics/SS.spef \
		PINS_VIEWS=build/b1/views tests/faults/partition_pins_bad.sh build/faults/b1/pins
