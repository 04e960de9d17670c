# ----------------------------------------------------------------------------
# bench.mk   Testbench builds in Verilator, also at six partitions
# ----------------------------------------------------------------------------

.PHONY: bench-checks p6 first-tree first-tree-rejects

BENCH_OUT     ?= build/bench
BENCH_THREADS ?= 4
BENCH_KIT     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS   ?= $(BENCH_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(BENCH_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
                 $(BENCH_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_RTL     := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/sram/*.sv)) \
                 $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/cluster/*.sv))
BENCH_MODELS  := $(sort $(wildcard rtl/macros/*.v))
BENCH_FILES   := tb/tsc_tb_pkg.sv tb/tsc_tb.sv
P6_RUNS       ?= test=registers test=workload test=framing test=reset_core
BENCH_RUNS    ?= test=workload test=random,seed=1 test=random,seed=2 test=odd_trees \
                 test=stalls test=credit_late,delay=5 test=credit_late,delay=9 \
                 test=reset_core test=reset_apb test=framing test=registers test=config
CHECK_FILES   := $(filter-out tests/assertions/tsc_binds.sv,$(sort $(wildcard tests/assertions/*.sv))) \
                 tests/assertions/tsc_binds.sv

verilate_top = verilator --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module $(2) -Mdir $(1) -o $(2)
verilate     = $(call verilate_top,$(1),tsc_tb)

# bench-run DIR,RUN: one plusargs entry, passing on a last line of BENCH PASS
bench-run = plusargs="+$$(echo $(2) | sed 's/,/ +/g')"; \
    log=$(1)/$$(echo $(2) | tr '=,' '_-').log; \
    $(1)/tsc_tb $$plusargs +period_ns=0.943 > $$log 2>&1; status=$$?; \
    last=$$(grep -v -e '^\s*$$' -e '^- ' $$log | tail -n 1); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $(2)"; \
    else echo "FAIL $(2) (exit $$status, see $$log)"; tail -n 5 $$log; exit 1; fi

# ----------------------------------------------------------------------------
# Six partitions: the same RTL with the top's default set to 6
# ----------------------------------------------------------------------------

# The bench may not override the top's parameter, so this test builds a copy
# of tsc_cluster.sv whose default is 6 and leaves every other file as it is
p6:
	@mkdir -p $(BENCH_OUT)/p6
	@sed 's/parameter int PARTITIONS = 8/parameter int PARTITIONS = 6/' rtl/cluster/tsc_cluster.sv \
	    > $(BENCH_OUT)/p6/tsc_cluster.sv
	@grep -q 'parameter int PARTITIONS = 6' $(BENCH_OUT)/p6/tsc_cluster.sv || \
	    { echo "p6: the top's PARTITIONS default was not found"; exit 1; }
	@$(call verilate,$(BENCH_OUT)/p6/obj) $(BENCH_FILES) \
	    $(filter-out rtl/cluster/tsc_cluster.sv,$(BENCH_RTL)) $(BENCH_OUT)/p6/tsc_cluster.sv \
	    $(BENCH_MODELS) $(BENCH_CELLS) > $(BENCH_OUT)/p6/build.log 2>&1 || \
	    { tail -n 20 $(BENCH_OUT)/p6/build.log; exit 1; }
	@failed=0; for run in $(P6_RUNS); do \
	    ( $(call bench-run,$(BENCH_OUT)/p6/obj,$$run) ) || failed=$$((failed + 1)); \
	done; test $$failed -eq 0
	@grep -h 'FIGURE' $(BENCH_OUT)/p6/obj/*.log

# ----------------------------------------------------------------------------
# Every bench run with the design's invariant checks bound in
# ----------------------------------------------------------------------------

bench-checks:
	@mkdir -p $(BENCH_OUT)/checks
	@$(call verilate,$(BENCH_OUT)/checks/obj) $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) \
	    $(CHECK_FILES) > $(BENCH_OUT)/checks/build.log 2>&1 || \
	    { tail -n 20 $(BENCH_OUT)/checks/build.log; exit 1; }
	@failed=0; for run in $(BENCH_RUNS); do \
	    ( $(call bench-run,$(BENCH_OUT)/checks/obj,$$run) ) || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# ----------------------------------------------------------------------------
# First tree of a tile sent after the tile's documents
# ----------------------------------------------------------------------------

FIRST_TREE_FILES := tb/tsc_tb_pkg.sv tests/directed/first_tree_tb.sv

# first-tree-build DIR,RTL and first-tree-run DIR
first-tree-build = mkdir -p $(1) && $(call verilate_top,$(1)/obj,first_tree_tb) $(FIRST_TREE_FILES) $(2) \
    $(BENCH_MODELS) $(BENCH_CELLS) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
first-tree-run = $(1)/obj/first_tree_tb > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log; \
    grep -h -e FIGURE -e MISMATCH -e '^exit' $(1)/run.log

first-tree:
	@$(call first-tree-build,$(BENCH_OUT)/first_tree,$(BENCH_RTL))
	@$(call first-tree-run,$(BENCH_OUT)/first_tree)
	@grep -v -e '^\s*$$' -e '^- ' -e '^exit' $(BENCH_OUT)/first_tree/run.log | tail -n 1 | grep -qx "BENCH PASS" && \
	    grep -qx "exit 0" $(BENCH_OUT)/first_tree/run.log || \
	    { echo "first-tree: the run did not end in BENCH PASS"; exit 1; }

# The bench must fail on a sequencer that starts a tile's first tree before
# it is whole, by its own timing and hold checks
FIRST_TREE_BAD    := $(BENCH_OUT)/first_tree_bad
FIRST_TREE_SOURCE := rtl/cluster/tsc_sequencer.sv

first-tree-rejects:
	@mkdir -p $(FIRST_TREE_BAD)
	@sed "s/(\$$signed(trees_whole) > 3'sd0)/(\$$signed(trees_whole) >= 3'sd0)/" $(FIRST_TREE_SOURCE) \
	    > $(FIRST_TREE_BAD)/tsc_sequencer.sv
	@grep -q "signed(trees_whole) >= 3'sd0" $(FIRST_TREE_BAD)/tsc_sequencer.sv || \
	    { echo "first-tree-rejects: the start condition was not found"; exit 1; }
	@$(call first-tree-build,$(FIRST_TREE_BAD),$(filter-out $(FIRST_TREE_SOURCE),$(BENCH_RTL)) \
	    $(FIRST_TREE_BAD)/tsc_sequencer.sv)
	@$(call first-tree-run,$(FIRST_TREE_BAD))
	@if grep -qx "BENCH FAIL.*" $(FIRST_TREE_BAD)/run.log \
	    && grep -q "MISMATCH.*started before its last beat landed" $(FIRST_TREE_BAD)/run.log \
	    && grep -q "MISMATCH.*HOLDS reads [1-9]" $(FIRST_TREE_BAD)/run.log; then \
	    echo "first-tree rejects the early start by timing and by HOLDS"; \
	else echo "first-tree passed a sequencer that starts a partial tree"; exit 1; fi
