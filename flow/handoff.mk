# LAYOUT XOR AND HAND-OFF
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Final databases and GDS of each revision, as <root>/<level>/6_final.odb and .gds. B1 keeps
# the top's A0 database and streams it out again with the new partition layouts, so its top
# database is A0's unless the ECO writes one of its own.
A0_ROOT  ?= build
A0_VIEWS ?= build/views
B1_ROOT  ?= build/b1
B1_VIEWS ?= build/b1/views

B1_TOP_ODB ?= $(firstword $(wildcard $(B1_ROOT)/acl_top/6_final.odb) $(A0_ROOT)/acl_top/6_final.odb)

# The SDC is written from constraints/ as it stands, or as it stood at the commit given here, so
# that a revision can be handed off with the constraints it was signed off with.
A0_SDC_COMMIT ?=
B1_SDC_COMMIT ?=

.PHONY: xor-fault handoff handoff-a0 handoff-b1

# LAYOUT XOR
# Every layer of B1 against A0 under the level's top cell, and none may differ below M1.
XOR_DIR = build/xor
A0_GDS ?= $(A0_ROOT)/$*/6_final.gds
B1_GDS ?= $(B1_ROOT)/$*/6_final.gds

xor-%:
	nice -n 10 $(PYTHON_EXE) scripts/gds_xor.py $(A0_GDS) $(B1_GDS) --top $* --out $(XOR_DIR)/$*

# The XOR must fail on a copy of A0 with one standard cell moved four sites.
XOR_FAULT_LEVEL ?= acl_frontend

xor-fault: xor-fault-$(XOR_FAULT_LEVEL)

xor-fault-%:
	@mkdir -p $(XOR_DIR)/fault-$*
	nice -n 10 $(PYTHON_EXE) tests/faults/gds_moved_cell.py $(A0_ROOT)/$*/6_final.gds $(XOR_DIR)/fault-$*/moved.gds
	! nice -n 10 $(PYTHON_EXE) scripts/gds_xor.py $(A0_ROOT)/$*/6_final.gds $(XOR_DIR)/fault-$*/moved.gds \
		--top $* --out $(XOR_DIR)/fault-$* > $(XOR_DIR)/fault-$*/xor.log 2>&1
	grep -E '^XOR FAIL $*: [0-9]+ differing shapes, [1-9][0-9]* below M1$$' $(XOR_DIR)/fault-$*/xor.txt

# HAND-OFF
# Views of each revision for chip integration, in build/handoff/<rev>/<level>/. Every session
# runs in the flow's environment on a copy of the final database under build/handoff/<rev>/work.
HANDOFF_DIR = build/handoff
HANDOFF_CORES ?= 2
HANDOFF_FLOW = nice -n 10 $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(HANDOFF_CORES)
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_MODES = func shift
HANDOFF_SRAMS = fakeram_256x64 fakeram7_128x64

handoff_root = $(if $(filter b1,$(1)),$(B1_ROOT),$(if $(filter d2,$(1)),$(D2_ROOT),$(A0_ROOT)))
handoff_views = $(if $(filter b1,$(1)),$(B1_VIEWS),$(if $(filter d2,$(1)),$(D2_VIEWS),$(A0_VIEWS)))
handoff_odb = $(if $(filter b1-acl_top,$(1)-$(2)),$(B1_TOP_ODB),$(call handoff_root,$(1))/$(2)/6_final.odb)
handoff_out = $(HANDOFF_DIR)/$(1)/$(2)
handoff_work = $(CURDIR)/$(HANDOFF_DIR)/$(1)/work/$(2)
handoff_commit = $(if $(filter b1,$(1)),$(B1_SDC_COMMIT),$(A0_SDC_COMMIT))
# B1 is handed off once the ECO has written all of its databases and views, and a part of them is
# an error.
B1_INPUTS = $(foreach level,acl_slice acl_frontend,$(B1_ROOT)/$(level)/6_final.odb $(B1_VIEWS)/$(level)/$(level)_SS.lib) \
	$(B1_ROOT)/acl_top/6_final.gds
B1_FOUND = $(wildcard $(B1_INPUTS))

handoff: handoff-a0
ifeq ($(B1_FOUND),)
handoff:
	@echo "handoff-b1 not built: no B1 databases or views at $(B1_ROOT) and $(B1_VIEWS)"
else ifeq ($(words $(B1_FOUND)),$(words $(B1_INPUTS)))
handoff: handoff-b1
else
handoff:
	@echo "handoff-b1: B1 is not complete, missing $(filter-out $(B1_FOUND),$(B1_INPUTS))"; exit 1
endif

handoff-a0: handoff-a0-acl_top
handoff-b1: handoff-b1-acl_top

# The level targets go through pattern rules and write no file of their name, so they are kept
# from being removed as intermediates.
.SECONDARY: $(foreach rev,a0 b1 d2,$(foreach level,acl_slice acl_frontend acl_top,handoff-$(rev)-$(level)))

# Inputs of one level: the final database into the work folder, its GDS into the views.
define handoff_inputs
	rm -rf $(call handoff_out,$*,$(1)) $(call handoff_work,$*,$(1))
	mkdir -p $(call handoff_out,$*,$(1)) $(call handoff_work,$*,$(1))/results/asap7/$(1)/base
	cp $(call handoff_odb,$*,$(1)) $(call handoff_work,$*,$(1))/results/asap7/$(1)/base/6_final.odb
	cp $(call handoff_root,$*)/$(1)/6_final.gds $(call handoff_out,$*,$(1))/$(1).gds
	$(if $(call handoff_commit,$*),git show $(call handoff_commit,$*):constraints/$(1).sdc,cat constraints/$(1).sdc) \
		> $(call handoff_work,$*,$(1))/$(1).sdc
endef

# Netlist and parasitics, then the SDC of each mode at each corner. The kit has one set of
# extraction rules, so the same SPEF serves SS, TT and FF.
define handoff_sessions
	$(2) WORK_HOME=$(call handoff_work,$*,$(1)) SDC_FILE=$(call handoff_work,$*,$(1))/$(1).sdc HANDOFF_VERILOG=$(CURDIR)/$(call handoff_out,$*,$(1))/$(1).v \
		HANDOFF_SPEF=$(CURDIR)/$(call handoff_out,$*,$(1))/$(1).spef \
		RUN_SCRIPT=$(CURDIR)/flow/common/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist run
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		$(2) WORK_HOME=$(call handoff_work,$*,$(1)) SDC_FILE=$(call handoff_work,$*,$(1))/$(1).sdc SIGNOFF_MODE=$$mode HANDOFF_CORNER=$${corner%:*} \
			HANDOFF_SPEF=$(CURDIR)/$(call handoff_out,$*,$(1))/$(1).spef \
			HANDOFF_SDC=$(CURDIR)/$(call handoff_out,$*,$(1))/$(1)_$${mode}_$${corner#*:}.sdc \
			RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$${corner#*:} run \
			|| exit 1; \
	done; done
endef

# Every view must be there and not empty, and the sources of each are listed with their sums.
define handoff_check
	cd $(call handoff_out,$*,$(1)) && for file in $(1).gds $(1).lef $(1).v $(1).spef \
		$(foreach corner,SS TT FF,$(1)_$(corner).lib $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).sdc)); do \
		test -s $$file || { echo "handoff $*: $(1)/$$file missing or empty"; exit 1; }; done
	echo "commit $$(git rev-parse HEAD), constraints from $(or $(call handoff_commit,$*),the work tree)" \
		> $(call handoff_out,$*,$(1))/sources.md5
	md5sum $(call handoff_odb,$*,$(1)) $(call handoff_root,$*)/$(1)/6_final.gds $(call handoff_work,$*,$(1))/$(1).sdc \
		$(if $(filter acl_top,$(1)),,$(call handoff_views,$*)/$(1)/*) >> $(call handoff_out,$*,$(1))/sources.md5
	cd $(call handoff_out,$*,$(1)) && md5sum $(1).* $(1)_* > views.md5
endef

# PARTITIONS
# LEF and Liberty are the views that partition_views wrote from the same database (flow/flow.mk).
# The slice's flow reads its own copies of the SRAM Liberty from the work folder.
define handoff_partition
	$(call handoff_inputs,$(1))
	$(if $(filter acl_slice,$(1)),mkdir -p $(call handoff_work,$*,$(1))/lib)
	$(if $(filter acl_slice,$(1)),for ram in $(HANDOFF_SRAMS); do $(PYTHON_EXE) flow/common/sram_lib.py \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM/$$ram.lib $(call handoff_work,$*,$(1))/lib/$$ram.lib || exit 1; done)
	cp $(call handoff_views,$*)/$(1)/$(1).lef $(foreach corner,SS TT FF,$(call handoff_views,$*)/$(1)/$(1)_$(corner).lib) \
		$(call handoff_out,$*,$(1))/
	$(call handoff_sessions,$(1),$(HANDOFF_FLOW) DESIGN_CONFIG=flow/$(1)/config.mk)
	$(call handoff_check,$(1))
endef

handoff-%-acl_slice:
	$(call handoff_partition,acl_slice)

handoff-%-acl_frontend:
	$(call handoff_partition,acl_frontend)

# TOP
# The top is timed with the handed-off partition views of its own revision. Its Liberty and LEF
# are written here, one session a corner (flow/common/top_views.tcl).
HANDOFF_TOP = $(HANDOFF_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/acl_top/config.mk ACL_VIEWS=$(CURDIR)/$(HANDOFF_DIR)/$* \
	'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(foreach block,acl_slice acl_frontend,$(CURDIR)/$(HANDOFF_DIR)/$*/$(block)/$(block)_TT.lib)'

handoff-%-acl_top: handoff-%-acl_slice handoff-%-acl_frontend
	$(call handoff_inputs,acl_top)
	$(call handoff_sessions,acl_top,$(HANDOFF_TOP))
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_TOP) WORK_HOME=$(call handoff_work,$*,acl_top) SDC_FILE=$(call handoff_work,$*,acl_top)/acl_top.sdc VIEW_CORNER=$${corner%:*} \
			HANDOFF_SPEF=$(CURDIR)/$(call handoff_out,$*,acl_top)/acl_top.spef \
			VIEW_LIB=$(CURDIR)/$(call handoff_out,$*,acl_top)/acl_top_$${corner#*:}.lib \
			VIEW_LEF=$$(test $${corner%:*} = slow && echo $(CURDIR)/$(call handoff_out,$*,acl_top)/acl_top.lef) \
			RUN_SCRIPT=$(CURDIR)/flow/common/top_views.tcl RUN_LOG_NAME_STEM=handoff_views_$${corner#*:} run || exit 1; \
	done
	$(call handoff_check,acl_top)
	@echo "handoff $*: $(HANDOFF_DIR)/$*"
