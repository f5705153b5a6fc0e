# PARTITION FLOWS
# The flow's Makefile runs with -j1: under a parallel make it looks for the floorplan's SDC before
# the step that writes it.
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_CORES ?= 4

# The platform overwrites DONT_USE_CELLS after the design's config, so it is given here.
# DFFHQx4 has no scan twin. The scan flops stay usable, so that repair can size them.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS_RUN = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES)
ORFS = $(ORFS_RUN) DONT_USE_CELLS='$(PARTITION_DONT_USE)'

SLICE_WORK    ?= build/acl_slice
FRONTEND_WORK ?= build/acl_frontend
SLICE_RESULTS    = $(SLICE_WORK)/results/asap7/acl_slice/base
FRONTEND_RESULTS = $(FRONTEND_WORK)/results/asap7/acl_frontend/base

SLICE    = $(ORFS_RUN) DONT_USE_CELLS='$(PARTITION_DONT_USE) *_ASAP7_75t_SL' \
	DESIGN_CONFIG=flow/acl_slice/config.mk WORK_HOME=$(SLICE_WORK)
FRONTEND = $(ORFS) DESIGN_CONFIG=flow/acl_frontend/config.mk WORK_HOME=$(FRONTEND_WORK)

SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

include flow/patch.mk

.PHONY: slice-synth slice-outline slice-floorplan slice-place slice-gpl slice-views slice-timing \
	frontend-synth frontend-outline frontend-floorplan frontend-place frontend-views frontend-timing \
	ci-slice-gpl partitions-place partitions-views

# SRAM VIEWS
# The SRAM Liberty carries about 3 mW of internal power a macro. The specification counts the
# macros' power itself, so the flow reads a copy without it.
$(SLICE_WORK)/lib/%.lib: $(SRAM_VIEWS)/%.lib flow/common/sram_lib.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/common/sram_lib.py $< $@

SLICE_SRAM_LIBS = $(SLICE_WORK)/lib/fakeram_256x64.lib $(SLICE_WORK)/lib/fakeram7_128x64.lib

# SYNTHESIS
slice-synth: $(SLICE_SRAM_LIBS)
	$(SLICE) synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/1_synth.v

frontend-synth:
	$(FRONTEND) synth
	cp $(FRONTEND_RESULTS)/1_2_yosys.v $(FRONTEND_WORK)/1_synth.v

# OUTLINE
# Derived once from the first synthesis and kept in the level's folder.
slice-outline: slice-synth
	$(PYTHON_EXE) flow/common/floorplan.py acl_slice --work $(SLICE_WORK)

frontend-outline: frontend-synth
	$(PYTHON_EXE) flow/common/floorplan.py acl_frontend --work $(FRONTEND_WORK)

flow/acl_slice/outline.mk:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) slice-outline

flow/acl_frontend/outline.mk:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) frontend-outline

# FLOORPLAN AND PLACEMENT
slice-floorplan: slice-synth flow/acl_slice/outline.mk
	$(SLICE) floorplan

slice-gpl: slice-floorplan
	$(SLICE) $(SLICE_RESULTS)/3_3_place_gp.odb
	cp $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_WORK)/3_3_place_gp.odb

slice-place: slice-floorplan
	$(SLICE) place
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_WORK)/3_place.odb

frontend-floorplan: frontend-synth flow/acl_frontend/outline.mk
	$(FRONTEND) floorplan

frontend-place: frontend-floorplan
	$(FRONTEND) place
	cp $(FRONTEND_RESULTS)/3_place.odb $(FRONTEND_WORK)/3_place.odb

partitions-place: slice-place frontend-place

# CLOCK TREE, ROUTING AND GDS
# Each stage is started from the saved database of the stage before, and the level's final
# database, GDS and netlist are copied beside the flow's results for sign-off.
define partition_stages
$(1)-cts:
	$$($(2)) cts
	cp $$($(3))/4_cts.odb $$($(4))/4_cts.odb

$(1)-grt:
	$$($(2)) $$($(3))/5_1_grt.odb

$(1)-route:
	$$($(2)) route

$(1)-final:
	$$($(2)) finish
	cp $$($(3))/6_final.odb $$($(3))/6_final.gds $$($(4))/

# An ECO round on the routed database, in the flow variant eco, whose final database, parasitics
# and GDS then take the place of the level's own. The database before it stays as eco/6_eco_in.odb.
$(1)-eco:
	mkdir -p $$($(3))/../eco
	cp $$($(3))/6_final.odb $$($(3))/../eco/6_eco_in.odb
	cp $$($(3))/6_final.sdc $$($(3))/../eco/6_eco_in.sdc
	$$($(2)) FLOW_VARIANT=eco ECO_PORT_BUFFER=BUFx2_ASAP7_75t_L ECO_HOLD_BUFFER_PS=15 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L ECO_SDC=$(CURDIR)/constraints/$(5).sdc RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=eco run
	$$($(2)) FLOW_VARIANT=eco do-6_report do-gds
	for file in odb gds spef v def; do cp $$($(3))/../eco/6_final.$$$$file $$($(3))/6_final.$$$$file; done
	cp $$($(3))/../eco/6_1_fill.sdc $$($(3))/6_final.sdc
	cp $$($(3))/6_final.odb $$($(3))/6_final.gds $$($(4))/

# A patch on the routed database (variant patch): slacks from one-corner sessions, a plan of
# bounded edits (scripts/eco_plan.py), and a route of the touched nets only. Its final database,
# parasitics and GDS then take the place of the level's own, as after the ECO round. A further
# round takes PATCH_NO_MOVES, since the level's own moves and retaps are made once.
$(1)-patch:
	rm -rf $$($(3))/../patch
	mkdir -p $$($(3))/../patch
	for file in odb sdc spef; do cp $$($(3))/6_final.$$$$file $$($(3))/../patch/6_eco_in.$$$$file; done
	$$($(2)) FLOW_VARIANT=patch ECO_SDC=$(CURDIR)/constraints/$(5).sdc ECO_CORNER=slow \
		ECO_SLACK_OUT=$(CURDIR)/$$($(3))/../patch/slacks_slow.txt $$(PATCH_SLACK_VARS) \
		RUN_SCRIPT=flow/common/eco_slacks.tcl RUN_LOG_NAME_STEM=patch_slacks_slow run
	$$($(2)) FLOW_VARIANT=patch ECO_SDC=$(CURDIR)/constraints/$(5).sdc ECO_CORNER=fast \
		ECO_SLACK_OUT=$(CURDIR)/$$($(3))/../patch/slacks_fast.txt $$(PATCH_SLACK_VARS) \
		ECO_SETUP_FILE=$(CURDIR)/$$($(3))/../patch/slacks_slow.txt \
		RUN_SCRIPT=flow/common/eco_slacks.tcl RUN_LOG_NAME_STEM=patch_slacks_fast run
	$(PYTHON_EXE) scripts/eco_plan.py $$(PATCH_PLAN_ARGS) $$(if $$(PATCH_NO_MOVES),,$$(patsubst %,--moves %,$$(wildcard flow/$(5)/eco_moves.txt))) \
		--database $$($(3))/../patch/6_eco_in.odb \
		--slow $$($(3))/../patch/slacks_slow.txt --fast $$($(3))/../patch/slacks_fast.txt \
		--out $$($(3))/../patch/plan.txt
	$$($(2)) FLOW_VARIANT=patch ECO_PLAN=$(CURDIR)/$$($(3))/../patch/plan.txt \
		ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L ECO_REPEATER=BUFx4_ASAP7_75t_L RUN_SCRIPT=flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=patch run
	$$($(2)) FLOW_VARIANT=patch do-6_report do-gds
	for file in odb gds spef v def; do cp $$($(3))/../patch/6_final.$$$$file $$($(3))/6_final.$$$$file; done
	cp $$($(3))/../patch/6_1_fill.sdc $$($(3))/6_final.sdc
	cp $$($(3))/6_final.odb $$($(3))/6_final.gds $$($(4))/
endef

$(eval $(call partition_stages,slice,SLICE,SLICE_RESULTS,SLICE_WORK,acl_slice))
$(eval $(call partition_stages,frontend,FRONTEND,FRONTEND_RESULTS,FRONTEND_WORK,acl_frontend))

# TIMING AT A STAGE
REPORT_STAGE ?= 3_place
REPORT_MODE ?= func

slice-timing:
	$(SLICE) REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=slow SIGNOFF_MODE=$(REPORT_MODE) \
		RUN_SCRIPT=flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE) run

frontend-timing:
	$(FRONTEND) REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=slow SIGNOFF_MODE=$(REPORT_MODE) \
		RUN_SCRIPT=flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE) run

# PARTITION VIEWS
# One session a corner, from an SDC without driving cells, on the final database and its
# extracted parasitics. The GDS goes beside them for the top's merge.
VIEW_STAGE ?= 6_final
VIEW_SCRIPT = flow/common/write_views.tcl

define partition_views
$(1)-views:
	@mkdir -p build/views/$(2)
	$$($(3)) VIEW_STAGE=$$(VIEW_STAGE) VIEW_CORNER=slow \
		VIEW_LIB=build/views/$(2)/$(2)_SS.lib VIEW_LEF=build/views/$(2)/$(2).lef \
		RUN_SCRIPT=$$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_slow run
	$$($(3)) VIEW_STAGE=$$(VIEW_STAGE) VIEW_CORNER=fast \
		VIEW_LIB=build/views/$(2)/$(2)_FF.lib VIEW_LEF= \
		RUN_SCRIPT=$$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_fast run
	$$($(3)) VIEW_STAGE=$$(VIEW_STAGE) VIEW_CORNER=typical \
		VIEW_LIB=build/views/$(2)/$(2)_TT.lib VIEW_LEF= \
		RUN_SCRIPT=$$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_typical run
	cp $$($(4))/6_final.gds build/views/$(2)/$(2).gds
endef

$(eval $(call partition_views,slice,acl_slice,SLICE,SLICE_RESULTS))
$(eval $(call partition_views,frontend,acl_frontend,FRONTEND,FRONTEND_RESULTS))

partitions-views: slice-views frontend-views

# CONTINUOUS INTEGRATION
# acl_slice through global placement, then the placed database is held to its constraints,
# macro placement and supply connections.
ci-slice-gpl: slice-gpl
	$(SLICE) GPL_CHECK_MODE=flow RUN_SCRIPT=flow/common/gpl_check.tcl RUN_LOG_NAME_STEM=gpl_check_flow run
	$(SLICE) GPL_CHECK_MODE=func RUN_SCRIPT=flow/common/gpl_check.tcl RUN_LOG_NAME_STEM=gpl_check_func run
	$(SLICE) GPL_CHECK_MODE=shift RUN_SCRIPT=flow/common/gpl_check.tcl RUN_LOG_NAME_STEM=gpl_check_shift run

# PATH BREAKDOWN
# REPORT_ODB, REPORT_SPEF, REPORT_FROM and REPORT_TO name the database and the path's cells.
REPORT_FROM ?= u_priority.group_*
REPORT_TO ?= u_priority.win_*
REPORT_LVT ?= 0
slice-path:
	$(SLICE) REPORT_CORNER=slow REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_SPEF=$(abspath $(REPORT_SPEF)) \
		REPORT_FROM='$(REPORT_FROM)' REPORT_TO='$(REPORT_TO)' REPORT_OUT=$(abspath $(REPORT_OUT)) REPORT_LVT=$(REPORT_LVT) \
		RUN_SCRIPT=flow/common/report_path.tcl RUN_LOG_NAME_STEM=path run
