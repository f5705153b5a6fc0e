# B1 RESPIN
# The B1 tree is a copy of the working files, so that it holds uncommitted work and needs no git,
# with every eco/b1_*.patch applied. The RTL patches (those that change rtl/) go first in name
# order, then the model's, then the testbench's, then any other in name order.
.PHONY: b1-tree b1-cases b1-synth b1-cells b1-bench b1-tree-fault

B1_DIR      ?= build/b1
B1_TREE      = $(B1_DIR)/tree
B1_WORK      = $(CURDIR)/$(B1_DIR)
B1_CONTENTS  = rtl tb model models tests designs constraints flow scripts signoff doc Makefile eco
B1_CORES    ?= 2

B1_ALL_PATCHES  = $(sort $(wildcard eco/b1_*.patch))
B1_RTL_PATCHES  = $(sort $(shell grep -l '^+++ b/rtl/' $(B1_ALL_PATCHES) /dev/null))
B1_LATE_PATCHES = $(filter $(B1_ALL_PATCHES),eco/b1_model.patch eco/b1_tb.patch)
B1_PATCHES     ?= $(B1_RTL_PATCHES) $(filter-out $(B1_RTL_PATCHES),$(B1_LATE_PATCHES)) \
	$(filter-out $(B1_RTL_PATCHES) $(B1_LATE_PATCHES),$(B1_ALL_PATCHES))

# A patch must apply without fuzz and must not be applied already. An offset is allowed, since the
# working files may hold uncommitted edits above a hunk, and is printed. Each patch is tried
# first, so that a failing one leaves the tree as the patches before it made it.
b1-tree:
	rm -rf $(B1_TREE)
	mkdir -p $(B1_TREE)
	cp -a $(B1_CONTENTS) $(B1_TREE)/
	@set -e; for patch in $(B1_PATCHES); do \
		echo "b1-tree: $$patch"; \
		if ! check=$$(cd $(B1_TREE) && patch -p1 -F0 -N --dry-run < $(CURDIR)/$$patch 2>&1); then \
			echo "$$check"; echo "b1-tree: $$patch does not apply"; exit 1; \
		fi; \
		grep -i 'offset' <<< "$$check" || true; \
		(cd $(B1_TREE) && patch -p1 -F0 -N -s --no-backup-if-mismatch < $(CURDIR)/$$patch); \
	done
	$(MAKE) --no-print-directory b1-cases

# B1 VECTORS
# The B1 designs run the A0 testbench with +revision=b1 and +cases naming these vectors, which the
# tree's model writes with B1's behaviour (designs/*_b1.json).
B1_CASES = $(B1_TREE)/tests/cases_b1

b1-cases:
	@test -f $(B1_TREE)/model/gen_cases.py || { echo "b1-cases: no tree at $(B1_TREE); run make b1-tree"; exit 1; }
	rm -rf $(B1_CASES)
	cd $(B1_TREE) && $(PYTHON_EXE) model/gen_cases.py --revision b1 --out tests/cases_b1

# SYNTHESIS
# The flow's settings are A0's (DONT_USE_CELLS and the SRAM Liberty copies as in flow/flow.mk),
# run inside the tree so that the configurations read the patched RTL.
B1_ORFS = nice -n 10 $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(B1_CORES) \
	DONT_USE_CELLS='$(PARTITION_DONT_USE)'

# Only the flow's own folders are emptied, since the level folders also take the patched layouts.
b1-synth: b1-tree
	for level in acl_frontend acl_slice; do \
		rm -rf $(addprefix $(B1_DIR)/$$level/,results logs objects reports lib 1_synth.v); \
	done
	mkdir -p $(B1_DIR)/acl_frontend $(B1_DIR)/acl_slice/lib
	cd $(B1_TREE) && for macro in fakeram_256x64 fakeram7_128x64; do \
		$(PYTHON_EXE) flow/common/sram_lib.py $(SRAM_VIEWS)/$$macro.lib $(B1_WORK)/acl_slice/lib/$$macro.lib || exit 1; \
	done
	cd $(B1_TREE) && $(B1_ORFS) DESIGN_CONFIG=flow/acl_frontend/config.mk WORK_HOME=$(B1_WORK)/acl_frontend synth
	cp $(B1_DIR)/acl_frontend/results/asap7/acl_frontend/base/1_2_yosys.v $(B1_DIR)/acl_frontend/1_synth.v
	cd $(B1_TREE) && $(B1_ORFS) DESIGN_CONFIG=flow/acl_slice/config.mk WORK_HOME=$(B1_WORK)/acl_slice synth
	cp $(B1_DIR)/acl_slice/results/asap7/acl_slice/base/1_2_yosys.v $(B1_DIR)/acl_slice/1_synth.v
	$(MAKE) --no-print-directory b1-cells

# Cell counts of each B1 netlist against A0's synthesis (B1_A0/LEVEL/1_synth.v), by cell type.
# Only the types whose counts differ are listed. ABC maps a whole level again after any change to
# its logic, so the gate types move by more than the change and only the flops differ by exactly it.
B1_A0 ?= build

b1-cells:
	@for level in acl_frontend acl_slice; do \
		for netlist in $(B1_A0)/$$level/1_synth.v $(B1_DIR)/$$level/1_synth.v; do \
			test -s $$netlist || { echo "b1-cells: no netlist $$netlist"; exit 1; }; \
		done; \
		echo "$$level: cell type, A0, B1, change"; \
		join -a1 -a2 -e0 -o 0,1.2,2.2 \
			<(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $(B1_A0)/$$level/1_synth.v | sort | uniq -c | awk '{print $$2, $$1}' | sort) \
			<(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $(B1_DIR)/$$level/1_synth.v | sort | uniq -c | awk '{print $$2, $$1}' | sort) \
			| awk '{a += $$2; b += $$3} $$2 != $$3 {printf "  %-24s %6d %6d %+5d\n", $$1, $$2, $$3, $$3 - $$2} \
				END {printf "  %-24s %6d %6d %+5d\n", "all", a, b, b - a}'; \
	done

# FUNCTION
# The top-level testbench on the B1 tree with the B1 vectors, design and bench checks only.
b1-bench: b1-tree
	nice -n 10 $(SIGNOFF) run signoff/acl_top_b1.toml --only design,bench --out build/b1_bench

# The tree must stop on a patch that no longer fits the RTL and on a patch given twice.
b1-tree-fault:
	@mkdir -p build/b1_fault
	! $(MAKE) --no-print-directory b1-tree B1_DIR=build/b1_fault B1_PATCHES=eco/faults/b1_stale.patch \
		> build/b1_fault/check.log 2>&1
	grep -q 'b1-tree: eco/faults/b1_stale.patch does not apply' build/b1_fault/check.log
	! $(MAKE) --no-print-directory b1-tree B1_DIR=build/b1_fault \
		B1_PATCHES='eco/b1_frontend.patch eco/b1_frontend.patch' > build/b1_fault/check.log 2>&1
	grep -q 'b1-tree: eco/b1_frontend.patch does not apply' build/b1_fault/check.log
