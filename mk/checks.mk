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
# Simulations
# ----------------------------------------------------------------------------

-include tools/checks.mk
