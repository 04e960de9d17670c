# ----------------------------------------------------------------------------
# checks.mk   Project checks beside sign-off
# ----------------------------------------------------------------------------

.PHONY: check-models

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

CHECKS_OUT     ?= /var/cache/grapevine-tsc/checks
CHECKS_THREADS ?= 4
CHECKS_CPUS    ?= 11-14
CHECKS_PIN     := taskset -c $(CHECKS_CPUS)

# Latest netlist of a level; a level with none gives its final netlist's
# path, so that the check fails on the missing file
latest_netlist = $(or $(firstword $(wildcard $(addprefix $(1)/,final.v placed.v global.v))),$(1)/final.v)

CHECKS_PARTITION_NETLIST ?= $(call latest_netlist,build/tsc_partition)
CHECKS_CLUSTER_NETLIST   ?= $(call latest_netlist,build/tsc_cluster)

# Cluster RTL without the partition's own files, for runs with its netlist
CHECKS_CLUSTER_RTL := $(shell python3 -c 'import json; \
    partition = set(json.load(open("designs/tsc_partition.json"))["files"]); \
    print(" ".join(name for name in json.load(open("design.json"))["files"] if name not in partition))')

# ----------------------------------------------------------------------------
# Cell models for gate-level runs
# ----------------------------------------------------------------------------

CHECKS_KIT_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MODEL_DIR    := $(CHECKS_OUT)/models
CHECKS_MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))
CHECKS_MODELS       := $(addprefix $(CHECKS_MODEL_DIR)/cells_,R.v L.v SL.v) $(CHECKS_MACRO_MODELS)

check-models: $(CHECKS_MODEL_DIR)/cells.f

$(CHECKS_MODEL_DIR)/cells.f: tests/checks/gate_models.py
	python3 tests/checks/gate_models.py --kit $(CHECKS_KIT_MODELS) --out $(CHECKS_MODEL_DIR)

# ----------------------------------------------------------------------------
# Utilization, cell counts and SLVT share
# ----------------------------------------------------------------------------

.PHONY: check-utilization check-slvt check-layout-rejects

latest_def = $(or $(firstword $(wildcard $(addprefix $(1)/,final.def placed.def global.def))),$(1)/final.def)

CHECKS_PARTITION_DEF ?= $(call latest_def,build/tsc_partition)
CHECKS_CLUSTER_DEF   ?= $(call latest_def,build/tsc_cluster)
CHECKS_LEFS           = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CLUSTER_BLOCK_LEF)

# Plan figures: 52% starting utilization of the partition, about 190,000
# placed cells in all
UTILIZATION_START ?= 52
UTILIZATION_SPAN  ?= 3
CELLS_PLANNED     ?= 190000
CELLS_SPAN_PCT    ?= 10
SLVT_MAX_PCT      ?= 32

UTILIZATION = python3 tests/checks/utilization.py --lef $(CHECKS_LEFS) \
    --start-target $(UTILIZATION_START) --start-tolerance $(UTILIZATION_SPAN) \
    --cells-target $(CELLS_PLANNED) --cells-tolerance $(CELLS_SPAN_PCT)
SLVT_SHARE  = python3 tests/checks/slvt_share.py --lef $(CELL_LEFS) $(MACRO_LEFS) $(CLUSTER_BLOCK_LEF) \
    --max-pct $(SLVT_MAX_PCT)

check-utilization:
	$(UTILIZATION) --partition $(CHECKS_PARTITION_DEF) --partition-start build/tsc_partition/floorplan.def \
	    --cluster $(CHECKS_CLUSTER_DEF)

check-slvt:
	$(SLVT_SHARE) --def $(CHECKS_PARTITION_DEF) $(CHECKS_CLUSTER_DEF)

# A sparse partition with half its cells SLVT must fail both
check-layout-rejects:
	@mkdir -p $(CHECKS_OUT)
	@for case in "$(UTILIZATION) --partition $(CHECKS_PARTITION_DEF) --partition-start tests/cases/level_sparse.def \
	        --cluster $(CHECKS_CLUSTER_DEF)|partition starting utilization" \
	    "$(SLVT_SHARE) --def tests/cases/level_sparse.def|tsc_partition: SLVT"; do \
	    command=$${case%|*}; reason=$${case##*|}; log=$(CHECKS_OUT)/layout_rejects.log; \
	    if $$command > $$log 2>&1; then \
	        cat $$log; echo "passed tests/cases/level_sparse.def: $$command"; exit 1; \
	    elif ! grep -q "FAIL: $$reason" $$log; then \
	        cat $$log; echo "failed tests/cases/level_sparse.def for another reason"; exit 1; \
	    else \
	        echo "rejects tests/cases/level_sparse.def: $$(grep -m1 "FAIL: $$reason" $$log)"; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Static drop split
# ----------------------------------------------------------------------------

.PHONY: check-ir check-ir-rejects

# Each level's share is the ir_drop_pct of its sign-off limits
IR_CORNER           ?= SS
IR_TOTAL_PCT        ?= 3.0
IR_PARTITION_REPORT ?= build/signoff/tsc_partition/report.json
IR_CLUSTER_REPORT   ?= build/signoff/tsc_cluster/report.json

IR_SPLIT = python3 tests/checks/ir_split.py --corner $(IR_CORNER) --total-pct $(IR_TOTAL_PCT)

check-ir:
	$(IR_SPLIT) --level tsc_partition $(IR_PARTITION_REPORT) signoff/tsc_partition.toml \
	    --level tsc_cluster $(IR_CLUSTER_REPORT) signoff/tsc_cluster.toml

check-ir-rejects:
	@mkdir -p $(CHECKS_OUT)
	@if $(IR_SPLIT) --level tsc_partition tests/cases/ir_over_partition.json signoff/tsc_partition.toml \
	        > $(CHECKS_OUT)/ir_rejects.log 2>&1; then \
	    cat $(CHECKS_OUT)/ir_rejects.log; echo "drop check passed tests/cases/ir_over_partition.json"; exit 1; \
	elif ! grep -q "IR FAIL: tsc_partition: ir_drop_pct" $(CHECKS_OUT)/ir_rejects.log; then \
	    cat $(CHECKS_OUT)/ir_rejects.log; echo "drop check failed for another reason"; exit 1; \
	else \
	    echo "rejects tests/cases/ir_over_partition.json: $$(grep -m1 'IR FAIL' $(CHECKS_OUT)/ir_rejects.log)"; \
	fi

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

-include tools/checks.mk
