# ----------------------------------------------------------------------------
# checks.mk   Project checks beside sign-off
# ----------------------------------------------------------------------------

.PHONY: check-models check-rejects

# Every check's bad inputs, each of which must be rejected
check-rejects: scan-sim-rejects reset-sim-rejects check-layout-rejects check-ir-rejects check-clock-rejects \
               update-timing-rejects floorplan-check-rejects

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

CHECKS_OUT     ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_CPUS    ?= 11-14
CHECKS_PIN     := taskset -c $(CHECKS_CPUS)

# Set-up that the timing sessions read. Another variant's is named here and
# never through TECH_TCL, whose set-up rule would then rewrite the base one.
CHECKS_TECH_TCL ?= $(TECH_TCL)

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

# Plan figures: 52% starting utilization of the partition, held to 51 to
# 53%, and the requirements' estimate of about 190,000 cells, reported only
UTILIZATION_START ?= 52
UTILIZATION_SPAN  ?= 1
CELLS_ESTIMATE    ?= 190000
SLVT_MAX_PCT      ?= 32

UTILIZATION = python3 tests/checks/utilization.py --lef $(CHECKS_LEFS) \
    --start-target $(UTILIZATION_START) --start-tolerance $(UTILIZATION_SPAN) \
    --cells-estimate $(CELLS_ESTIMATE)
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
IR_PARTITION_CONFIG ?= signoff/tsc_partition.toml
IR_CLUSTER_CONFIG   ?= signoff/tsc_cluster.toml

# The 1.20 GHz grade, judged with each macro's planning power scaled from
# the locked 4 mW and 2 mW by the clock, 1.20 over 1.06 GHz
IR_GRADE_PARTITION_REPORT ?= build/signoff/tsc_partition_grade/report.json
IR_GRADE_CLUSTER_REPORT   ?= build/signoff/tsc_cluster_grade/report.json
IR_GRADE_PARTITION_CONFIG ?= signoff/tsc_partition_grade.toml
IR_GRADE_CLUSTER_CONFIG   ?= signoff/tsc_cluster_grade.toml
IR_GRADE_PLANNING         ?= fakeram_256x64=4.53 fakeregfile_64x64=2.26 fakeregfile_128x64=2.26 \
                             fakeregfile_32x46=2.26

IR_SPLIT = python3 tests/checks/ir_split.py --corner $(IR_CORNER) --total-pct $(IR_TOTAL_PCT)
IR_GRADE = $(IR_SPLIT) --label grade --planning-mw $(IR_GRADE_PLANNING)

# Both lines run, so that each gives its verdict
check-ir:
	@failed=0; \
	$(IR_SPLIT) --level tsc_partition $(IR_PARTITION_REPORT) $(IR_PARTITION_CONFIG) \
	    --level tsc_cluster $(IR_CLUSTER_REPORT) $(IR_CLUSTER_CONFIG) || failed=1; \
	$(IR_GRADE) --level tsc_partition $(IR_GRADE_PARTITION_REPORT) $(IR_GRADE_PARTITION_CONFIG) \
	    --level tsc_cluster $(IR_GRADE_CLUSTER_REPORT) $(IR_GRADE_CLUSTER_CONFIG) || failed=1; \
	test $$failed -eq 0

# A partition over its share, a cluster within its share only at the locked
# planning power, and a cluster run that counted no power for its partitions
IR_CASES := tests/cases/ir_grade

check-ir-rejects:
	@mkdir -p $(CHECKS_OUT)
	@for case in "$(IR_SPLIT) --level tsc_partition tests/cases/ir_over_partition.json signoff/tsc_partition.toml\
	        |IR FAIL: tsc_partition: ir_drop_pct" \
	    "$(IR_GRADE) --level tsc_partition $(IR_CASES)/partition/report.json $(IR_GRADE_PARTITION_CONFIG) \
	        --level tsc_cluster $(IR_CASES)/cluster/report.json $(IR_GRADE_CLUSTER_CONFIG)\
	        |IR FAIL: grade: tsc_cluster: ir_drop_pct" \
	    "$(IR_GRADE) --level tsc_partition $(IR_CASES)/partition/report.json $(IR_GRADE_PARTITION_CONFIG) \
	        --level tsc_cluster $(IR_CASES)/uncounted/report.json $(IR_GRADE_CLUSTER_CONFIG)\
	        |IR FAIL: grade: tsc_cluster: macro power"; do \
	    command=$${case%|*}; reason=$${case##*|}; log=$(CHECKS_OUT)/ir_rejects.log; \
	    if $$command > $$log 2>&1; then \
	        cat $$log; echo "drop check passed: $$command"; exit 1; \
	    elif [ $$(grep -c "IR FAIL" $$log) -ne 1 ] || ! grep -q "$$reason" $$log; then \
	        cat $$log; echo "drop check failed for another reason: $$command"; exit 1; \
	    else \
	        echo "rejects: $$(grep -m1 'IR FAIL' $$log)"; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Clock tree and flat timing
# ----------------------------------------------------------------------------

.PHONY: check-clock-partition check-clock-cluster check-clock-rejects check-flat-timing

# Routed netlists and parasitics only; a missing one fails the session
CHECKS_PARTITION_ROUTED ?= build/tsc_partition/final.v
CHECKS_PARTITION_SPEF   ?= build/tsc_partition/final.spef
CHECKS_CLUSTER_ROUTED   ?= build/tsc_cluster/final.v
CHECKS_CLUSTER_SPEF     ?= build/tsc_cluster/views/tsc_cluster_slow.spef

CLOCK_LIMITS = --max-insertion 595 --max-skew-partition 80 --max-skew-cluster 100

# The frozen layouts are timed at 943 ps, where they are signed off on the
# base kit; the ECO'd ones at the grade, as update-checks sets
CHECKS_PERIOD ?= 943

# $(call sta_session,SCRIPT,TOP,NETLISTS,SDC,MODE,CORNER,TOP_SPEF,BLOCK_SPEF,OUT,LOG)
sta_session = env CORE_PERIOD=$(CHECKS_PERIOD) TECH_TCL=$(CHECKS_TECH_TCL) CHECK_TOP=$(strip $(2)) CHECK_NETLISTS="$(strip $(3))" \
    CHECK_SDC=$(strip $(4)) CHECK_MODE=$(strip $(5)) CHECK_CORNER=$(strip $(6)) \
    CHECK_TOP_SPEF="$(strip $(7))" CHECK_BLOCK_SPEF="$(strip $(8))" CHECK_OUT=$(strip $(9)) \
    $(CHECKS_PIN) sta -threads $(CHECKS_THREADS) -no_splash -exit $(1) > $(strip $(10)) 2>&1 || \
    { tail -n 3 $(strip $(10)); echo "session failed, see $(strip $(10))"; exit 1; }

check-clock-partition:
	@mkdir -p $(CHECKS_OUT)/clock
	@for corner in slow fast; do \
	    $(call sta_session,tests/checks/clock_arrivals.tcl,tsc_partition,$(CHECKS_PARTITION_ROUTED),\
	        constraints/tsc_partition.sdc,func,$$corner,$(CHECKS_PARTITION_SPEF),,\
	        $(CHECKS_OUT)/clock/partition_$$corner.tsv,$(CHECKS_OUT)/clock/partition_$$corner.log); \
	done
	python3 tests/checks/clock_tree.py --level partition $(CLOCK_LIMITS) \
	    --corner slow $(CHECKS_OUT)/clock/partition_slow.tsv --corner fast $(CHECKS_OUT)/clock/partition_fast.tsv

# Flat, from the cluster's clk pin through every partition
check-clock-cluster:
	@mkdir -p $(CHECKS_OUT)/clock
	@for corner in slow fast; do \
	    $(call sta_session,tests/checks/clock_arrivals.tcl,tsc_cluster,\
	        $(CHECKS_CLUSTER_ROUTED) $(CHECKS_PARTITION_ROUTED),constraints/tsc_cluster.sdc,func,$$corner,\
	        $(CHECKS_CLUSTER_SPEF),$(CHECKS_PARTITION_SPEF),\
	        $(CHECKS_OUT)/clock/cluster_$$corner.tsv,$(CHECKS_OUT)/clock/cluster_$$corner.log); \
	done
	python3 tests/checks/clock_tree.py --level cluster $(CLOCK_LIMITS) \
	    --corner slow $(CHECKS_OUT)/clock/cluster_slow.tsv --corner fast $(CHECKS_OUT)/clock/cluster_fast.tsv

# One flop 130 ps late must break the partition's skew limit
check-clock-rejects:
	@mkdir -p $(CHECKS_OUT)
	@if python3 tests/checks/clock_tree.py --level partition $(CLOCK_LIMITS) --corner slow tests/cases/clock_late_flop.tsv \
	        --corner fast tests/cases/clock_late_flop.tsv > $(CHECKS_OUT)/clock_rejects.log 2>&1; then \
	    cat $(CHECKS_OUT)/clock_rejects.log; echo "clock check passed tests/cases/clock_late_flop.tsv"; exit 1; \
	elif ! grep -q "CLOCK FAIL: slow: partition skew" $(CHECKS_OUT)/clock_rejects.log; then \
	    cat $(CHECKS_OUT)/clock_rejects.log; echo "clock check failed for another reason"; exit 1; \
	else \
	    echo "rejects tests/cases/clock_late_flop.tsv: $$(grep -m1 'CLOCK FAIL' $(CHECKS_OUT)/clock_rejects.log)"; \
	fi

# Both levels' netlists, each partition with its own parasitics, in every
# mode at both corners, one session each
check-flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	    ( $(call sta_session,tests/checks/flat_timing.tcl,tsc_cluster,\
	        $(CHECKS_CLUSTER_ROUTED) $(CHECKS_PARTITION_ROUTED),constraints/tsc_cluster.sdc,$$mode,$$corner,\
	        $(CHECKS_CLUSTER_SPEF),$(CHECKS_PARTITION_SPEF),\
	        $(CHECKS_OUT)/flat/$${mode}_$$corner.rpt,$(CHECKS_OUT)/flat/$${mode}_$$corner.log) ) \
	        || failed=$$((failed + 1)); \
	    grep -h "^flat:" $(CHECKS_OUT)/flat/$${mode}_$$corner.log; \
	done; done; \
	echo "flat timing: 4 sessions, $$failed failed"; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

-include tools/checks.mk
