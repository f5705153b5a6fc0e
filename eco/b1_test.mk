# B1 DIRECTED TESTS
# make b1-test               directed benches and the A0 suite (B1 scoreboard) on the B1 tree's RTL
# make b1-test NETLISTS="build/b1/acl_frontend/6_final.v build/b1/acl_slice/6_final.v"
#                            directed benches with those netlists in place of their partitions' RTL
# make b1-test-a0            directed benches on A0 RTL, where every B1-only check must fail
# make b1-test-faults        directed benches on B1 RTL with each eco/faults/b1_test_*.patch, which
#                            must fail
# make b1-test-tree          own B1 tree in build/b1_test/tree (then B1_TREE=build/b1_test/tree)
B1_TREE ?= build/b1/tree
B1_TEST_DIR := build/b1_test
B1_SCRATCH_TREE := $(B1_TEST_DIR)/tree
B1_A0_NETLISTS := build/acl_frontend/results/asap7/acl_frontend/base/6_final.v build/acl_slice/results/asap7/acl_slice/base/6_final.v
NETLISTS ?=
B1_BENCH := eco/tb/run_b1_bench.sh

.PHONY: b1-test b1-test-a0 b1-test-a0-netlists b1-test-faults b1-test-tree b1-test-check-tree

b1-test-check-tree:
	@test -f $(B1_TREE)/rtl/acl_slice.sv || { echo "b1-test: no tree at $(B1_TREE); run make b1-tree, or pass B1_TREE=$(B1_SCRATCH_TREE) after make b1-test-tree"; exit 1; }

ifeq ($(strip $(NETLISTS)),)
b1-test: b1-test-check-tree
	$(B1_BENCH) --tree $(B1_TREE) --out $(B1_TEST_DIR)/rtl --suite --a0-suite
else
b1-test: b1-test-check-tree
	$(B1_BENCH) --tree $(B1_TREE) --out $(B1_TEST_DIR)/netlist --netlists "$(abspath $(NETLISTS))"
endif

# The committed A0 RTL under the B1 benches and vectors: the run passes when the benches fail in
# every B1-only check and in no common one.
b1-test-a0: b1-test-check-tree
	rm -rf $(B1_TEST_DIR)/a0_rtl
	mkdir -p $(B1_TEST_DIR)/a0_rtl
	git archive HEAD rtl | tar -xf - -C $(B1_TEST_DIR)/a0_rtl
	$(B1_BENCH) --tree $(B1_TREE) --rtl $(B1_TEST_DIR)/a0_rtl/rtl --out $(B1_TEST_DIR)/a0 --expect a0

b1-test-a0-netlists: b1-test-check-tree
	$(B1_BENCH) --tree $(B1_TREE) --out $(B1_TEST_DIR)/a0_netlist --expect a0 --netlists "$(B1_A0_NETLISTS)"

# Each fault patch goes onto a copy of the tree's B1 RTL.
B1_TEST_FAULTS := $(sort $(wildcard eco/faults/b1_test_*.patch))

b1-test-faults: b1-test-check-tree
	@set -e; test -n "$(B1_TEST_FAULTS)"; for fault in $(B1_TEST_FAULTS); do \
		name=$$(basename $$fault .patch); work=$(B1_TEST_DIR)/faults/$$name; \
		rm -rf $$work; mkdir -p $$work; cp -a $(B1_TREE)/rtl $$work/rtl; \
		(cd $$work && patch -p1 -F0 -s < $(CURDIR)/$$fault); \
		if $(B1_BENCH) --tree $(B1_TREE) --rtl $$work/rtl --out $$work > $$work.log 2>&1; then \
			echo "b1-test-faults: $$name passes the B1 benches"; exit 1; fi; \
		grep -q '^FAIL' $$work/summary.txt || { echo "b1-test-faults: $$name did not run, see $$work.log"; exit 1; }; \
		echo "$$name: $$(grep '^FAIL' $$work/summary.txt | cut -d' ' -f2 | tr '\n' ' ')"; \
	done

# An own B1 tree, made by the b1-tree recipe in this folder, for when build/b1/tree is in use.
b1-test-tree:
	$(MAKE) --no-print-directory b1-tree B1_DIR=$(B1_TEST_DIR)
