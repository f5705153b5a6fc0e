# DERIVATIVE D2
# The D2 slice and top build beside release 1.2 under their own level names, with the front end's
# release layout. Each level's flow folder, build folder, views and sign-off configuration carry the
# level's name, while the module keeps its own.
SLICE_D2_WORK    ?= build/acl_slice_d2
SLICE_D2_RESULTS  = $(SLICE_D2_WORK)/results/asap7/acl_slice_d2/base
SLICE_D2 = $(ORFS_RUN) DONT_USE_CELLS='$(PARTITION_DONT_USE) *_ASAP7_75t_SL' \
	DESIGN_CONFIG=flow/acl_slice_d2/config.mk WORK_HOME=$(SLICE_D2_WORK)
SLICE_D2_SRAM_LIBS = $(SLICE_D2_WORK)/lib/fakeram_256x64.lib $(SLICE_D2_WORK)/lib/fakeram7_128x64.lib

.PHONY: slice-d2-synth slice-d2-outline slice-d2-floorplan slice-d2-gpl slice-d2-place slice-d2-all \
	slice-d2-rounds slice-d2-timing

$(SLICE_D2_WORK)/lib/%.lib: $(SRAM_VIEWS)/%.lib flow/common/sram_lib.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/common/sram_lib.py $< $@

slice-d2-synth: $(SLICE_D2_SRAM_LIBS)
	$(SLICE_D2) synth
	cp $(SLICE_D2_RESULTS)/1_2_yosys.v $(SLICE_D2_WORK)/1_synth.v

# The D2 outline is derived from D2's own first synthesis and kept in its folder.
slice-d2-outline: slice-d2-synth
	$(PYTHON_EXE) flow/common/floorplan.py acl_slice_d2 --work $(SLICE_D2_WORK)

flow/acl_slice_d2/outline.mk:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) slice-d2-outline

slice-d2-floorplan: slice-d2-synth flow/acl_slice_d2/outline.mk
	$(SLICE_D2) floorplan

slice-d2-gpl: slice-d2-floorplan
	$(SLICE_D2) $(SLICE_D2_RESULTS)/3_3_place_gp.odb
	cp $(SLICE_D2_RESULTS)/3_3_place_gp.odb $(SLICE_D2_WORK)/3_3_place_gp.odb

slice-d2-place: slice-d2-floorplan
	$(SLICE_D2) place
	cp $(SLICE_D2_RESULTS)/3_place.odb $(SLICE_D2_WORK)/3_place.odb

slice-d2-all: slice-d2-floorplan
	$(SLICE_D2) NUM_CORES=$(SLICE_CORES) finish
	cp $(SLICE_D2_RESULTS)/1_2_yosys.v $(SLICE_D2_WORK)/1_synth.v
	cp $(SLICE_D2_RESULTS)/6_final.odb $(SLICE_D2_RESULTS)/6_final.gds $(SLICE_D2_WORK)/

slice-d2-rounds:
	$(MAKE) --no-print-directory slice-d2-eco
	$(MAKE) --no-print-directory slice-d2-patch

$(eval $(call partition_stages,slice-d2,SLICE_D2,SLICE_D2_RESULTS,SLICE_D2_WORK,acl_slice))
$(eval $(call partition_views,slice-d2,acl_slice_d2,SLICE_D2,SLICE_D2_RESULTS))

slice-d2-timing:
	$(SLICE_D2) REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=slow SIGNOFF_MODE=$(REPORT_MODE) \
		RUN_SCRIPT=flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE) run

# D2 TOP
# The top's recipes of flow/top.mk under the level acl_top_d2. The strips are derived in the
# specification's D2 section: the south strip holds the key register, tag line, merge and result
# and the lookup and winner buses, the north margin the configuration bus and the scan chains.
TOP_D2_SOUTH_STRIP  = 18.36
TOP_D2_NORTH_MARGIN = 12.96
TOP_D2_WORK = build/acl_top_d2
TOP_D2_RESULTS = $(TOP_D2_WORK)/results/asap7/acl_top_d2/base
TOP_D2_VIEWS = $(TOP_D2_WORK)/views
# The patch round's slack sessions read the SDC after the parasitics, so that the port budgets'
# reference register is chosen as sign-off chooses it (flow/common/eco_slacks.tcl). Its skew rule
# moves only port registers over 90% of the limit from the mean: H03's rule at 80% retapped 251
# registers and broke hold on the scan links to their unmoved neighbours.
TOP_D2_PATCH_SLACK_VARS = ECO_SDC_AFTER_SPEF=1
TOP_D2_SKEW_FRACTION = 0.9
TOP_D2 = $(MAKE) --no-print-directory -f flow/top.mk TOP_LEVEL=acl_top_d2 ACL_VIEWS=$(CURDIR)/$(TOP_D2_VIEWS) \
	TOP_PLAN_ARGS='--south-strip $(TOP_D2_SOUTH_STRIP) --north-margin $(TOP_D2_NORTH_MARGIN)' \
	TOP_PATCH_SLACK_VARS='$(TOP_D2_PATCH_SLACK_VARS)' TOP_SKEW_FRACTION=$(TOP_D2_SKEW_FRACTION)

.PHONY: top-d2-views top-d2-synth top-d2-floorplan top-d2-place top-d2-cts top-d2-grt top-d2-route top-d2-final \
	top-d2-patch

# The top's scripts find a partition's views under its module's name.
top-d2-views:
	mkdir -p $(TOP_D2_VIEWS)/acl_slice $(TOP_D2_VIEWS)/acl_frontend
	for kind in .lef .gds _SS.lib _TT.lib _FF.lib; do \
		ln -sfn $(CURDIR)/build/views/acl_slice_d2/acl_slice_d2$$kind $(TOP_D2_VIEWS)/acl_slice/acl_slice$$kind; \
		ln -sfn $(CURDIR)/build/views/acl_frontend/acl_frontend$$kind $(TOP_D2_VIEWS)/acl_frontend/acl_frontend$$kind; \
	done

top-d2-synth top-d2-floorplan top-d2-place top-d2-cts top-d2-grt top-d2-route top-d2-final top-d2-patch: top-d2-%: \
	top-d2-views
	$(TOP_D2) top-$*

# CONTINUOUS INTEGRATION
# The D2 slice through global placement with its checks, its views from that placement for the
# D2 top's synthesis, and the early sign-off of both D2 levels. They follow A0's steps, whose front
# end views they share.
ci-slice-d2-gpl: slice-d2-gpl
	$(SLICE_D2) GPL_CHECK_MODE=flow RUN_SCRIPT=flow/common/gpl_check.tcl RUN_LOG_NAME_STEM=gpl_check_flow run
	$(SLICE_D2) GPL_CHECK_MODE=func RUN_SCRIPT=flow/common/gpl_check.tcl RUN_LOG_NAME_STEM=gpl_check_func run
	$(SLICE_D2) GPL_CHECK_MODE=shift RUN_SCRIPT=flow/common/gpl_check.tcl RUN_LOG_NAME_STEM=gpl_check_shift run

ci-views-d2: ci-slice-d2-gpl
	@mkdir -p build/views/acl_slice_d2
	$(SLICE_D2) VIEW_STAGE=3_3_place_gp VIEW_CORNER=slow VIEW_LIB=build/views/acl_slice_d2/acl_slice_d2_SS.lib \
		VIEW_LEF=build/views/acl_slice_d2/acl_slice_d2.lef RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_slow run
	$(SLICE_D2) VIEW_STAGE=3_3_place_gp VIEW_CORNER=fast VIEW_LIB=build/views/acl_slice_d2/acl_slice_d2_FF.lib \
		VIEW_LEF= RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_fast run
	$(SLICE_D2) VIEW_STAGE=3_3_place_gp VIEW_CORNER=typical VIEW_LIB=build/views/acl_slice_d2/acl_slice_d2_TT.lib \
		VIEW_LEF= RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_typical run

early-acl_slice_d2: ci-slice-d2-gpl
	$(SIGNOFF) run signoff/acl_slice_d2.toml --early build/acl_slice_d2/3_3_place_gp.odb --out build/ci/early-acl_slice_d2

early-acl_top_d2: ci-views-d2
	$(MAKE) --no-print-directory top-d2-synth
	$(SIGNOFF) run signoff/acl_top_d2.toml --early $(TOP_D2_RESULTS)/1_2_yosys.v --out build/ci/early-acl_top_d2

test-steps-d2: ci-slice-d2-gpl check-floorplan-slice-d2 check-floorplan-fault-d2 early-acl_slice_d2 early-acl_top_d2

# CONGESTION MAP
# M3 and M5 usage of the D2 slice's global route, from its route guides (scripts/congestion_map.py).
slice-d2-congestion:
	$(OPENROAD_PY) scripts/congestion_map.py $(SLICE_D2_RESULTS)/5_1_grt.odb $(SLICE_D2_RESULTS)/route.guide \
		build/congestion/acl_slice_d2 --layers M3 M5

# HAND-OFF
# D2's views for chip integration in build/handoff/d2/<module>, by flow/handoff.mk. Its root links
# each level's final database and GDS under its module's name.
D2_ROOT  = build/d2_root
D2_VIEWS = $(TOP_D2_VIEWS)

.PHONY: d2-root handoff-d2

d2-root: top-d2-views
	mkdir -p $(D2_ROOT)
	ln -sfn ../acl_slice_d2 $(D2_ROOT)/acl_slice
	ln -sfn ../acl_frontend $(D2_ROOT)/acl_frontend
	ln -sfn ../acl_top_d2 $(D2_ROOT)/acl_top

handoff-d2: d2-root
	$(MAKE) --no-print-directory handoff-d2-acl_top

# D2 SIGN-OFF
# From a clean checkout, as one command: the front end's release layout and the D2 slice with their
# rounds side by side, then the D2 top, every sign-off as a release run, D2's own checks with their
# fault inputs and the hand-off views. As in make signoff, the top's detailed routing and each
# sign-off run take HEAVY_LOCK, each step leaves a stamp with its exit status, and the summary
# fails unless every sign-off passes and every step exits 0.
D2_STAMPS = build/stamps/d2
D2_STEPS = $(addprefix $(D2_STAMPS)/,so-acl_frontend so-acl_slice_d2 so-acl_top_d2 own handoff)

.PHONY: signoff-d2 signoff-summary-d2

signoff-d2:
	@mkdir -p $(D2_STAMPS)
	-$(MAKE) --no-print-directory -k -j4 $(D2_STEPS)
	$(MAKE) --no-print-directory signoff-summary-d2

$(D2_STAMPS)/frontend:
	@mkdir -p $(D2_STAMPS)
	$(MAKE) --no-print-directory frontend-all
	$(MAKE) --no-print-directory frontend-patch
	echo 0 > $@

$(D2_STAMPS)/slice:
	@mkdir -p $(D2_STAMPS)
	$(MAKE) --no-print-directory slice-d2-all
	$(MAKE) --no-print-directory slice-d2-rounds
	echo 0 > $@

$(D2_STAMPS)/top-routed: $(D2_STAMPS)/frontend $(D2_STAMPS)/slice
	$(MAKE) --no-print-directory frontend-views slice-d2-views
	$(MAKE) --no-print-directory top-d2-floorplan
	$(MAKE) --no-print-directory top-d2-grt
	$(HEAVY_LOCK) $(MAKE) --no-print-directory top-d2-route
	$(MAKE) --no-print-directory top-d2-final
	$(MAKE) --no-print-directory top-d2-patch HEAVY_LOCK='$(HEAVY_LOCK)'
	echo 0 > $@

$(D2_STAMPS)/so-acl_frontend: $(D2_STAMPS)/frontend
	$(HEAVY_LOCK) $(MAKE) --no-print-directory signoff-acl_frontend SIGNOFF_ARGS='$(SIGNOFF_RELEASE)'; echo $$? > $@

$(D2_STAMPS)/so-acl_slice_d2: $(D2_STAMPS)/slice
	$(HEAVY_LOCK) $(MAKE) --no-print-directory signoff-acl_slice_d2 SIGNOFF_ARGS='$(SIGNOFF_RELEASE)'; echo $$? > $@

$(D2_STAMPS)/so-acl_top_d2: $(D2_STAMPS)/top-routed $(D2_STAMPS)/so-acl_frontend $(D2_STAMPS)/so-acl_slice_d2
	$(HEAVY_LOCK) $(MAKE) --no-print-directory signoff-acl_top_d2 SIGNOFF_ARGS='$(SIGNOFF_RELEASE)'; echo $$? > $@

$(D2_STAMPS)/own: $(D2_STAMPS)/so-acl_top_d2
	$(HEAVY_LOCK) $(MAKE) --no-print-directory -k own-checks-d2 > $(D2_STAMPS)/own.log 2>&1; echo $$? > $@

$(D2_STAMPS)/handoff: $(D2_STAMPS)/top-routed
	$(MAKE) --no-print-directory handoff-d2 > $(D2_STAMPS)/handoff.log 2>&1; echo $$? > $@

D2_SUMMARY_RUNS = acl_frontend:build/signoff/acl_frontend acl_slice_d2:build/signoff/acl_slice_d2 \
	acl_top_d2:build/signoff/acl_top_d2

signoff-summary-d2:
	$(call signoff_summary,$(D2_SUMMARY_RUNS),$(D2_STAMPS),$(D2_STEPS))

# GLOBAL ROUTE FIGURES
# The D2 top judged at global route, at each corner in a session of its own
# (flow/acl_top_d2/grt_report.tcl): build/acl_top_d2/logs/.../top_timing_slow.log and _fast.log.
.PHONY: top-d2-grt-report
top-d2-grt-report: top-d2-views
	$(TOP_D2) top-timing TOP_TIMING_SCRIPT=$(CURDIR)/flow/acl_top_d2/grt_report.tcl \
		TOP_TIMING_ODB=$(CURDIR)/$(TOP_D2_RESULTS)/5_1_grt.odb > $(TOP_D2_WORK)/grt_report_slow.log 2>&1
	$(TOP_D2) top-timing TOP_TIMING_SCRIPT=$(CURDIR)/flow/acl_top_d2/grt_report.tcl \
		TOP_TIMING_ODB=$(CURDIR)/$(TOP_D2_RESULTS)/5_1_grt.odb TOP_TIMING_CORNER=fast > $(TOP_D2_WORK)/grt_report_fast.log 2>&1

# The D2 slice's patch moves an output port's far driver beside its port (eco_plan.py
# --port-reach). On G06 after its ECO round, win_rule[0] missed setup by 1.6 ps at SS in the
# patch's slow session: its BUFx16f and the inverter ahead of it stood 76.5 um from the port.
slice-d2-patch: PATCH_PLAN_ARGS += --port-reach 20

# On G06 the resizer's buffering move stopped the slice's ECO round in repair_timing with RSZ-0074:
# it found no route tree in the global routes of a register's output net that feeds one buffer in
# its own gcell and one in the next, although every net's parasitics were estimated from those
# routes without an error. The D2 slice's ECO round sizes, clones and splits loads only. (The
# level's config.mk cannot hold this: check_layout.py reads it and refuses a conditional.)
slice-d2-eco: export SETUP_MOVE_SEQUENCE = sizeup,clone,split
slice-d2-patch: PATCH_PLAN_ARGS += --moves flow/acl_slice_d2/eco_moves.txt
