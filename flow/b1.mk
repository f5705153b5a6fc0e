# B1 LAYOUT
# Each B1 change is a metal-only stage on a partition's routed A0 database, in the flow variant b1
# of its own work folder (B1_ECO_WORK): net slacks at the slow corner, a plan of spare gates
# (scripts/b1_eco_plan.py) and a route of the touched nets only (flow/common/b1_eco.tcl). The flow
# then writes the final database, parasitics and GDS, which are copied to B1_ECO_DIR/LEVEL. The top
# keeps its A0 database and is streamed again with the B1 partitions' views and GDS.
.PHONY: b1-frontend-eco b1-slice-eco b1-views b1-frontend-views b1-slice-views b1-top b1-spares b1-frontend-timing b1-slice-timing \
	b1-spares-fault b1-abstract-fault signoff-b1-acl_frontend signoff-b1-acl_slice signoff-b1-acl_top

B1_ECO_DIR    ?= build/b1
B1_ECO_WORK   ?= $(B1_ECO_DIR)/eco
B1_ECO_CORES  ?= 2
B1_ECO_RUN     = nice -n 10 $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(B1_ECO_CORES) DONT_USE_CELLS='$(PARTITION_DONT_USE)' FLOW_VARIANT=b1
B1_ECO_OPENROAD_PY = nice -n 10 openroad -no_init -exit -threads $(B1_ECO_CORES) -python

# A0 INPUTS
# The routed A0 databases and their SDC. The main build keeps the SDC beside the flow's results.
B1_FRONTEND_A0     ?= build/acl_frontend/6_final.odb
B1_FRONTEND_A0_SDC ?= $(firstword $(wildcard $(B1_FRONTEND_A0:.odb=.sdc)) build/acl_frontend/results/asap7/acl_frontend/base/6_final.sdc)
B1_SLICE_A0        ?= build/acl_slice/6_final.odb
B1_SLICE_A0_SDC    ?= $(firstword $(wildcard $(B1_SLICE_A0:.odb=.sdc)) build/acl_slice/results/asap7/acl_slice/base/6_final.sdc)
B1_TOP_A0          ?= build/acl_top/6_final.odb
B1_TOP_A0_SDC      ?= $(firstword $(wildcard $(B1_TOP_A0:.odb=.sdc)) build/acl_top/results/asap7/acl_top/base/6_final.sdc)
B1_TOP_A0_DEF      ?= $(firstword $(wildcard $(B1_TOP_A0:.odb=.def)) build/acl_top/results/asap7/acl_top/base/6_final.def)

# The frozen A0 snapshot, copied into each work folder's a0/ as its A0 input, with the SDCs and the
# view script that its sign-off used (the partitions' from 1c02383, the top's from 808b922).
# B1_A0_INPUT=snapshot points every target at those copies.
B1_SNAPSHOT ?= build/a0_snapshot
B1_SNAPSHOT_CONTEXT = $(B1_ECO_WORK)/snapshot
ifeq ($(B1_A0_INPUT),snapshot)
B1_FRONTEND_A0     = $(B1_ECO_WORK)/acl_frontend/a0/6_final.odb
B1_FRONTEND_A0_SDC = $(B1_ECO_WORK)/acl_frontend/a0/6_final.sdc
B1_SLICE_A0        = $(B1_ECO_WORK)/acl_slice/a0/6_final.odb
B1_SLICE_A0_SDC    = $(B1_ECO_WORK)/acl_slice/a0/6_final.sdc
B1_TOP_A0          = $(B1_ECO_WORK)/acl_top/a0/6_final.odb
B1_TOP_A0_SDC      = $(B1_ECO_WORK)/acl_top/a0/6_final.sdc
B1_TOP_A0_DEF      = $(B1_ECO_WORK)/acl_top/a0/6_final.def
B1_A0_VIEWS        = $(B1_SNAPSHOT)/views
B1_ECO_SDC_DIR     = $(CURDIR)/$(B1_SNAPSHOT_CONTEXT)
B1_ECO_VIEW_SCRIPT = $(B1_SNAPSHOT_CONTEXT)/write_views.tcl
endif
B1_A0_VIEWS ?= build/views
B1_ECO_SDC_DIR ?= $(CURDIR)/constraints
B1_ECO_VIEW_SCRIPT ?= $(VIEW_SCRIPT)

.PHONY: b1-a0-snapshot
b1-a0-snapshot:
	for level in acl_frontend acl_slice acl_top; do \
		mkdir -p $(B1_ECO_WORK)/$$level/a0 && cp $(B1_SNAPSHOT)/$$level/6_final.* $(B1_ECO_WORK)/$$level/a0/ || exit 1; \
	done
	mkdir -p $(B1_SNAPSHOT_CONTEXT)
	git show 1c02383:constraints/acl_slice.sdc > $(B1_SNAPSHOT_CONTEXT)/acl_slice.sdc
	git show 1c02383:constraints/acl_frontend.sdc > $(B1_SNAPSHOT_CONTEXT)/acl_frontend.sdc
	git show 808b922:constraints/acl_top.sdc > $(B1_SNAPSHOT_CONTEXT)/acl_top.sdc
	git show 1c02383:flow/common/write_views.tcl > $(B1_SNAPSHOT_CONTEXT)/write_views.tcl

# SRAM VIEWS
$(B1_ECO_WORK)/acl_slice/lib/%.lib: $(SRAM_VIEWS)/%.lib flow/common/sram_lib.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/common/sram_lib.py $< $@

# CHANGES
# The planner reads the kit's typical Liberty for the cells' functions. A net that a change loads
# keeps 40 ps of setup slack at SS, which is about what a spare gate's wire adds to it. The slice's
# select is SLVT, so both flavours are read.
B1_ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*LVT_TT_*.lib*
B1_ECO_SLACK_MIN_PS ?= 40

define b1_change
$(1)_B1_RESULTS = $(B1_ECO_WORK)/$(2)/results/asap7/$(2)/b1
$(1)_B1_FLOW = $(B1_ECO_RUN) DESIGN_CONFIG=flow/$(2)/config.mk WORK_HOME=$(B1_ECO_WORK)/$(2)

b1-$(3)-eco: $(4)
	rm -rf $$($(1)_B1_RESULTS)
	mkdir -p $$($(1)_B1_RESULTS)
	cp $$(B1_$(1)_A0) $$($(1)_B1_RESULTS)/6_eco_in.odb
	cp $$(B1_$(1)_A0_SDC) $$($(1)_B1_RESULTS)/6_eco_in.sdc
	$$($(1)_B1_FLOW) B1_SDC=$(B1_ECO_SDC_DIR)/$(2).sdc B1_SLACK_OUT=$(CURDIR)/$$($(1)_B1_RESULTS)/slacks.txt \
		RUN_SCRIPT=flow/common/b1_slacks.tcl RUN_LOG_NAME_STEM=b1_slacks run
	$$(B1_ECO_OPENROAD_PY) scripts/b1_eco_plan.py --odb $$($(1)_B1_RESULTS)/6_eco_in.odb --change $(3) \
		--liberty '$$(B1_ECO_LIBERTY)' --slacks $$($(1)_B1_RESULTS)/slacks.txt --slack-min $$(B1_ECO_SLACK_MIN_PS) \
		--out $$($(1)_B1_RESULTS)/plan.txt | tee $$($(1)_B1_RESULTS)/plan.log
	$$($(1)_B1_FLOW) B1_PLAN=$(CURDIR)/$$($(1)_B1_RESULTS)/plan.txt RUN_SCRIPT=flow/common/b1_eco.tcl RUN_LOG_NAME_STEM=b1_eco run
	$$($(1)_B1_FLOW) do-6_report do-gds
	mkdir -p $(B1_ECO_DIR)/$(2)
	for file in odb gds v def spef; do cp $$($(1)_B1_RESULTS)/6_final.$$$$file $(B1_ECO_DIR)/$(2)/6_final.$$$$file; done
	cp $$($(1)_B1_RESULTS)/6_1_fill.sdc $(B1_ECO_DIR)/$(2)/6_final.sdc

# PARTITION VIEWS
# One session a corner, as flow/flow.mk writes A0's, with the GDS beside them for the top's merge.
# The top keeps its A0 routing and the abstract that it was routed with: the B1 abstract must have
# A0's outline and pins and lie inside A0's obstructions (scripts/b1_abstract.py), and A0's is then
# the view. The fault input grows one of A0's obstructions by 30 nm, as the first front-end change
# did (K01), which must fail.
b1-$(3)-views:
	@mkdir -p $(B1_ECO_DIR)/views/$(2)
	$$($(1)_B1_FLOW) SDC_FILE=$(B1_ECO_SDC_DIR)/$(2).sdc VIEW_STAGE=6_final VIEW_CORNER=slow VIEW_LIB=$(B1_ECO_DIR)/views/$(2)/$(2)_SS.lib \
		VIEW_LEF=$(B1_ECO_DIR)/views/$(2)/$(2).b1.lef RUN_SCRIPT=$$(B1_ECO_VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_slow run
	$$($(1)_B1_FLOW) SDC_FILE=$(B1_ECO_SDC_DIR)/$(2).sdc VIEW_STAGE=6_final VIEW_CORNER=fast VIEW_LIB=$(B1_ECO_DIR)/views/$(2)/$(2)_FF.lib \
		VIEW_LEF= RUN_SCRIPT=$$(B1_ECO_VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_fast run
	$$($(1)_B1_FLOW) SDC_FILE=$(B1_ECO_SDC_DIR)/$(2).sdc VIEW_STAGE=6_final VIEW_CORNER=typical VIEW_LIB=$(B1_ECO_DIR)/views/$(2)/$(2)_TT.lib \
		VIEW_LEF= RUN_SCRIPT=$$(B1_ECO_VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_typical run
	cp $$($(1)_B1_RESULTS)/6_final.gds $(B1_ECO_DIR)/views/$(2)/$(2).gds
	$(PYTHON_EXE) scripts/b1_abstract.py $$(B1_A0_VIEWS)/$(2)/$(2).lef $(B1_ECO_DIR)/views/$(2)/$(2).b1.lef \
		$(B1_ECO_DIR)/views/$(2)/$(2).lef
endef

$(eval $(call b1_change,FRONTEND,acl_frontend,frontend,))
$(eval $(call b1_change,SLICE,acl_slice,slice,$(B1_ECO_WORK)/acl_slice/lib/fakeram_256x64.lib $(B1_ECO_WORK)/acl_slice/lib/fakeram7_128x64.lib))

b1-views: b1-frontend-views b1-slice-views

b1-abstract-fault:
	@mkdir -p $(B1_ECO_WORK)/abstract_fault
	sed '/^  OBS/,/^  END$$/s/RECT  \(\S*\) \(\S*\) 30.305 /RECT  \1 \2 30.335 /' $(B1_A0_VIEWS)/acl_frontend/acl_frontend.lef \
		> $(B1_ECO_WORK)/abstract_fault/acl_frontend.b1.lef
	! $(PYTHON_EXE) scripts/b1_abstract.py $(B1_A0_VIEWS)/acl_frontend/acl_frontend.lef $(B1_ECO_WORK)/abstract_fault/acl_frontend.b1.lef \
		$(B1_ECO_WORK)/abstract_fault/acl_frontend.lef > $(B1_ECO_WORK)/abstract_fault/check.log
	grep '^FAIL b1-abstract: .* outside A0' $(B1_ECO_WORK)/abstract_fault/check.log

# TOP
# The A0 database goes in as this variant's fill stage, and the flow's final report and stream
# write it out again with the B1 views: the same top, merged with the B1 partitions' GDS.
B1_TOP_WORK    = $(CURDIR)/$(B1_ECO_WORK)/acl_top
B1_TOP_RESULTS = $(B1_TOP_WORK)/results/asap7/acl_top/b1
B1_TOP_FLOW = nice -n 10 $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/acl_top/config.mk WORK_HOME=$(B1_TOP_WORK) \
	ACL_VIEWS=$(CURDIR)/$(B1_ECO_DIR)/views NUM_CORES=$(B1_ECO_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=b1

b1-top:
	rm -rf $(B1_TOP_RESULTS)
	mkdir -p $(B1_TOP_RESULTS)
	cp $(B1_TOP_A0) $(B1_TOP_RESULTS)/6_1_fill.odb
	cp $(B1_TOP_A0_SDC) $(B1_TOP_RESULTS)/6_1_fill.sdc
	$(B1_TOP_FLOW) do-6_report do-gds
	mkdir -p $(B1_ECO_DIR)/acl_top
	for file in odb gds v def spef; do cp $(B1_TOP_RESULTS)/6_final.$$file $(B1_ECO_DIR)/acl_top/6_final.$$file; done
	cp $(B1_TOP_RESULTS)/6_1_fill.sdc $(B1_ECO_DIR)/acl_top/6_final.sdc

# SPARE COUNT
# Spare gates used by each change, against the A0 database that it started from, and the fault
# input: a B1 slice with one cell outside the spare groups moved by a site, which must fail.
b1-spares:
	$(B1_ECO_OPENROAD_PY) scripts/count_spares_used.py --a0 $(FRONTEND_B1_RESULTS)/6_eco_in.odb \
		--b1 $(B1_ECO_DIR)/acl_frontend/6_final.odb --change frontend
	$(B1_ECO_OPENROAD_PY) scripts/count_spares_used.py --a0 $(SLICE_B1_RESULTS)/6_eco_in.odb \
		--b1 $(B1_ECO_DIR)/acl_slice/6_final.odb --change slice

b1-spares-fault:
	@mkdir -p $(B1_ECO_WORK)/acl_slice/fault
	$(B1_ECO_OPENROAD_PY) tests/faults/b1_moved_cell.py $(B1_ECO_DIR)/acl_slice/6_final.odb $(B1_ECO_WORK)/acl_slice/fault/6_final.odb
	! $(B1_ECO_OPENROAD_PY) scripts/count_spares_used.py --a0 $(SLICE_B1_RESULTS)/6_eco_in.odb \
		--b1 $(B1_ECO_WORK)/acl_slice/fault/6_final.odb --change slice > $(B1_ECO_WORK)/acl_slice/fault/check.log 2>&1
	grep '^FAIL b1-spares: moved' $(B1_ECO_WORK)/acl_slice/fault/check.log

# SIGN-OFF
# Each run has its own folder, and its frozen checks compare with the A0 layout given above: the
# partitions' databases, and the top's DEF, since its B1 database is A0's file.
signoff-b1-acl_frontend: B1_SIGNOFF_A0 = $(B1_FRONTEND_A0)
signoff-b1-acl_slice: B1_SIGNOFF_A0 = $(B1_SLICE_A0)
signoff-b1-acl_top: B1_SIGNOFF_A0 = $(B1_TOP_A0_DEF)

# SIGNOFF_ARGS=--record renews the B1 rows of runs/signoff.csv, as for A0.
B1_SIGNOFF_ONLY ?=

signoff-b1-acl_frontend signoff-b1-acl_slice signoff-b1-acl_top: signoff-b1-%:
	nice -n 10 $(SIGNOFF) run signoff/$*_b1.toml -D a0_start=$(B1_SIGNOFF_A0) \
		$(if $(filter snapshot,$(B1_A0_INPUT)),-D constraints=$(B1_SNAPSHOT_CONTEXT)) \
		$(if $(B1_SIGNOFF_ONLY),--only $(B1_SIGNOFF_ONLY)) --out build/b1_signoff_$*$(B1_SIGNOFF_SUFFIX) $(SIGNOFF_ARGS)

# TIMING OF EACH CHANGE
# B1 and its A0 start at the slow and the fast corner, one session each, in func mode with the SDC
# of the change (B1_ECO_SDC_DIR): worst slacks and the slack at every register input on a B1 net.
define b1_timing
b1-$(3)-timing:
	for corner in slow fast; do \
		$$($(1)_B1_FLOW) B1_SDC=$$(B1_ECO_SDC_DIR)/$(2).sdc B1_TIMING_CORNER=$$$$corner \
			B1_TIMING_ODB=$(CURDIR)/$(B1_ECO_DIR)/$(2)/6_final.odb B1_TIMING_OUT=$(CURDIR)/$$($(1)_B1_RESULTS)/timing_b1_$$$$corner.txt \
			B1_TIMING_PINS_OUT=$(CURDIR)/$$($(1)_B1_RESULTS)/timing_pins.txt \
			RUN_SCRIPT=flow/common/b1_timing.tcl RUN_LOG_NAME_STEM=b1_timing_b1_$$$$corner run || exit 1; \
		$$($(1)_B1_FLOW) B1_SDC=$$(B1_ECO_SDC_DIR)/$(2).sdc B1_TIMING_CORNER=$$$$corner \
			B1_TIMING_ODB=$(CURDIR)/$$($(1)_B1_RESULTS)/6_eco_in.odb B1_TIMING_OUT=$(CURDIR)/$$($(1)_B1_RESULTS)/timing_a0_$$$$corner.txt \
			B1_TIMING_PINS=$(CURDIR)/$$($(1)_B1_RESULTS)/timing_pins.txt \
			RUN_SCRIPT=flow/common/b1_timing.tcl RUN_LOG_NAME_STEM=b1_timing_a0_$$$$corner run || exit 1; \
	done
	@for corner in slow fast; do for revision in a0 b1; do echo "== $(2) $$$$revision"; cat $$($(1)_B1_RESULTS)/timing_$$$${revision}_$$$$corner.txt; done; done
endef

$(eval $(call b1_timing,FRONTEND,acl_frontend,frontend))
$(eval $(call b1_timing,SLICE,acl_slice,slice))
