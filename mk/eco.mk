# ----------------------------------------------------------------------------
# eco.mk   Kit update ECO of each level and its sign-off
# ----------------------------------------------------------------------------

.PHONY: partition-update cluster-update signoff-partition-update signoff-cluster-update
.PHONY: signoff-partition-grade signoff-cluster-grade
.PHONY: partition-update-check cluster-update-check eco-check-rejects
.PHONY: eco-planted eco-planted-rejects

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The Makefile includes this file ahead of update.mk and its own settings,
# so the paths that prerequisites need are spelled out here
ECO_TECH_DIR  := build/update/tech/update
ECO_TECH_TCL  := $(ECO_TECH_DIR)/tech.tcl
ECO_THREADS   ?= 3
ECO_CPUS      ?= 0-2
ECO_JOBS      ?= 3
ECO_MAX_PCT   ?= 5
ECO_CORNERS   := slow typical fast
ECO_CHECK     := python3 tests/checks/eco_changes.py

ECO_PARTITION := build/tsc_partition_update
ECO_CLUSTER   := build/tsc_cluster_update

eco_targets := $(ECO_PARTITION)/% $(ECO_CLUSTER)/% partition-update cluster-update \
               signoff-partition-update signoff-cluster-update signoff-partition-grade signoff-cluster-grade
$(eco_targets): THREADS = $(ECO_THREADS)
$(eco_targets): PIN     = taskset -c $(ECO_CPUS)

# Frozen database of each level, never rebuilt from here, and what the
# level's ECO needs besides
ECO_PARTITION_FROZEN ?= build/tsc_partition
ECO_CLUSTER_FROZEN   ?= build/tsc_cluster

eco_frozen_tsc_partition  = $(ECO_PARTITION_FROZEN)
eco_frozen_tsc_cluster    = $(ECO_CLUSTER_FROZEN)
eco_env_tsc_partition     =
eco_env_tsc_cluster       = PARTITION_VIEWS=$(ECO_PARTITION)/views BLOCK_LEFS=$(ECO_PARTITION)/views/tsc_partition.lef
eco_inputs_tsc_partition  = flow/tsc_partition/settings.tcl
eco_inputs_tsc_cluster    = flow/tsc_cluster/settings.tcl flow/tsc_cluster/load.tcl \
                             $(ECO_PARTITION)/views/tsc_partition.lef \
                             $(foreach corner,slow fast,$(ECO_PARTITION)/views/tsc_partition_$(corner).lib)

# $(call eco_env,LEVEL): the update's set-up on the level's ECO folder
eco_env = env TECH_TCL=$(ECO_TECH_TCL) LEVEL=$(1) BUILD_DIR=build/$(1)_update \
    FROZEN_DIR=$(eco_frozen_$(1)) FLOW_SDC=constraints/$(1).sdc THREADS=$(THREADS) $(eco_env_$(1))

eco_inputs = $(eco_frozen_$(1))/final.odb constraints/$(1).sdc $(ECO_TECH_TCL) $(FLOW_COMMON) \
    $(eco_inputs_$(1))

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

$(ECO_TECH_TCL): $(ECO_TECH_DIR)/tech.mk

build/%_update/eco.stamp: $(ECO_TECH_DIR)/tech.mk FORCE
	@mkdir -p build/$*_update/logs
	@$(STAMP) $@ --inputs $(call eco_inputs,$*) flow/eco_update.tcl flow/slew_buffers.tcl flow/extract.tcl \
	    --outputs build/$*_update/final.odb build/$*_update/final.def build/$*_update/final.v \
	    build/$*_update/final.spef \
	    -- '$(call logged,$(call eco_env,$*) $(call layout,flow/eco_update.tcl),build/$*_update/logs/eco.log) && \
	        $(CHECK_LOG) build/$*_update/logs/eco.log'

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Merged as the level's own GDS: the partition from the kit's cells, the
# cluster with the ECO'd partition's layout and abstract
eco_gds_tsc_partition = klayout -zz -r flow/gds.py -rd design=$(ECO_PARTITION)/final.def \
    -rd output=$(ECO_PARTITION)/final.gds -rd tech=$(KLAYOUT_TECH) \
    -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd "cells=$(CELL_GDS)" -rd "allow_empty=$(GDS_ALLOW_EMPTY)"
eco_gds_tsc_cluster = klayout -zz -r flow/tsc_cluster/merge_gds.py -rd layout_def=$(ECO_CLUSTER)/final.def \
    -rd gds=$(ECO_CLUSTER)/final.gds -rd tech=$(KLAYOUT_TECH) \
    -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(ECO_PARTITION)/views/tsc_partition.lef)" \
    -rd "cells=$(abspath $(ECO_PARTITION)/final.gds) $(CELL_GDS)" -rd "allow_empty=$(GDS_ALLOW_EMPTY)"
eco_gds_inputs_tsc_partition := flow/gds.py
eco_gds_inputs_tsc_cluster   := flow/tsc_cluster/merge_gds.py $(ECO_PARTITION)/final.gds \
                                $(ECO_PARTITION)/views/tsc_partition.lef

build/%_update/gds.stamp: build/%_update/eco.stamp FORCE
	@$(STAMP) $@ --inputs build/$*_update/final.def $(eco_gds_inputs_$*) $(ECO_TECH_DIR)/tech.mk \
	    --settings "$(GDS_ALLOW_EMPTY)" --outputs build/$*_update/final.gds \
	    -- '$(call logged,$(PIN) $(eco_gds_$*),build/$*_update/logs/gds.log)'

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One corner a session, so that each Liberty view keeps its corner's
# clock-to-output
build/%_update/views.stamp: build/%_update/gds.stamp FORCE
	@$(STAMP) $@ --inputs build/$*_update/final.odb build/$*_update/final.spef build/$*_update/final.gds \
	    $(call eco_inputs,$*) flow/eco_views.tcl \
	    --outputs build/$*_update/views/$*.lef build/$*_update/views/$*.v build/$*_update/views/$*.sdc \
	    build/$*_update/views/$*.gds \
	    $(foreach corner,$(ECO_CORNERS),build/$*_update/views/$*_$(corner).lib build/$*_update/views/$*_$(corner).spef) \
	    -- 'mkdir -p build/$*_update/views && for corner in $(ECO_CORNERS); do \
	        $(call logged,$(call eco_env,$*) VIEW_CORNER=$$corner $(call layout,flow/eco_views.tcl),build/$*_update/logs/views_$$corner.log) \
	        || exit 1; done && cp build/$*_update/final.gds build/$*_update/views/$*.gds'

partition-update: $(ECO_PARTITION)/views.stamp

# The cluster takes the partition's ECO views as its macro
$(ECO_CLUSTER)/eco.stamp: $(ECO_PARTITION)/views.stamp

cluster-update: $(ECO_CLUSTER)/views.stamp

# ----------------------------------------------------------------------------
# Changed share and banned cells
# ----------------------------------------------------------------------------

# $(call eco_compare,FROZEN_DEF,ECO_DEF)
eco_compare = $(ECO_CHECK) --frozen $(1) --eco $(2) --banned $(ECO_TECH_DIR)/dont_use.txt --max-pct $(ECO_MAX_PCT)

# $(call eco_check,LEVEL)
eco_check = $(call eco_compare,$(eco_frozen_$(1))/final.def,build/$(1)_update/final.def)

partition-update-check:
	$(call eco_check,tsc_partition)

cluster-update-check:
	$(call eco_check,tsc_cluster)

# Two cells of 19 changed, one banned cell left and one pin moved must each fail
eco-check-rejects:
	@mkdir -p $(CHECKS_OUT)
	@if $(ECO_CHECK) --frozen tests/cases/eco_frozen.def --eco tests/cases/eco_changed.def \
	        --banned tests/cases/eco_banned.txt --max-pct $(ECO_MAX_PCT) > $(CHECKS_OUT)/eco_check_rejects.log 2>&1; then \
	    cat $(CHECKS_OUT)/eco_check_rejects.log; echo "ECO check passed tests/cases/eco_changed.def"; exit 1; \
	elif [ $$(grep -c "ECO FAIL" $(CHECKS_OUT)/eco_check_rejects.log) -ne 3 ]; then \
	    cat $(CHECKS_OUT)/eco_check_rejects.log; echo "ECO check did not fail on all three counts"; exit 1; \
	else \
	    grep "ECO FAIL" $(CHECKS_OUT)/eco_check_rejects.log; echo "ECO check rejects tests/cases/eco_changed.def"; \
	fi

check-rejects: eco-check-rejects

# ----------------------------------------------------------------------------
# Planted banned cells
# ----------------------------------------------------------------------------

# The frozen designs hold no banned cell, so a copy of the partition gets a
# few, and the ECO stage must find and replace them. The frozen folders are
# only read.
PLANT        := build/eco_planted
PLANT_FROZEN := $(PLANT)/frozen
PLANT_UPDATE := $(PLANT)/update

plant_targets := $(PLANT_FROZEN)/% $(PLANT_UPDATE)/% eco-planted eco-planted-rejects
$(plant_targets): THREADS = $(ECO_THREADS)
$(plant_targets): PIN     = taskset -c $(ECO_CPUS)

plant_env = $(call eco_env,tsc_partition) BUILD_DIR=$(PLANT_FROZEN)
plant_eco_env = $(call eco_env,tsc_partition) FROZEN_DIR=$(PLANT_FROZEN) BUILD_DIR=$(PLANT_UPDATE)
plant_eco_inputs = $(filter-out $(ECO_PARTITION_FROZEN)/final.odb,$(call eco_inputs,tsc_partition)) \
    $(PLANT_FROZEN)/final.odb

$(PLANT_FROZEN)/plant.stamp: $(ECO_TECH_DIR)/tech.mk FORCE
	@mkdir -p $(PLANT_FROZEN)/logs
	@$(STAMP) $@ --inputs $(ECO_PARTITION_FROZEN)/final.odb $(ECO_TECH_TCL) $(FLOW_COMMON) \
	    flow/tsc_partition/settings.tcl flow/eco_plant.tcl \
	    --outputs $(PLANT_FROZEN)/final.odb $(PLANT_FROZEN)/final.def $(PLANT_FROZEN)/final.v \
	    -- '$(call logged,$(plant_env) $(call layout,flow/eco_plant.tcl),$(PLANT_FROZEN)/logs/plant.log)'

$(PLANT_UPDATE)/eco.stamp: $(PLANT_FROZEN)/plant.stamp FORCE
	@mkdir -p $(PLANT_UPDATE)/logs
	@$(STAMP) $@ --inputs $(plant_eco_inputs) flow/eco_update.tcl flow/slew_buffers.tcl flow/extract.tcl \
	    --outputs $(PLANT_UPDATE)/final.odb $(PLANT_UPDATE)/final.def $(PLANT_UPDATE)/final.v \
	    -- '$(call logged,$(plant_eco_env) $(call layout,flow/eco_update.tcl),$(PLANT_UPDATE)/logs/eco.log) && \
	        $(CHECK_LOG) $(PLANT_UPDATE)/logs/eco.log'

# At least one twin swap and one split are planted. The ECO must count
# exactly the planted cells, and the check must then find none of them left
eco-planted: $(PLANT_UPDATE)/eco.stamp
	@swaps=$$(sed -n 's/^plant: \([0-9]*\) banned instances to swap to a twin, \([0-9]*\) to split.*/\1/p' \
	        $(PLANT_FROZEN)/logs/plant.log); \
	splits=$$(sed -n 's/^plant: \([0-9]*\) banned instances to swap to a twin, \([0-9]*\) to split.*/\2/p' \
	        $(PLANT_FROZEN)/logs/plant.log); \
	if [ -z "$$swaps" ] || [ "$$swaps" -eq 0 ] || [ "$$splits" -eq 0 ]; then \
	    echo "ECO FAIL: $(PLANT_FROZEN)/logs/plant.log names no planted twin swap or no planted split"; exit 1; \
	fi; \
	grep "^plant: " $(PLANT_FROZEN)/logs/plant.log; \
	if ! grep -q "^eco: [0-9]* cells banned, $$swaps instances swapped to a twin, $$splits to split" \
	        $(PLANT_UPDATE)/logs/eco.log; then \
	    grep "^eco: " $(PLANT_UPDATE)/logs/eco.log; \
	    echo "ECO FAIL: the ECO did not replace the $$swaps swapped and $$splits split cells planted"; exit 1; \
	fi; \
	grep "^eco: \|^route: \|^timing: " $(PLANT_UPDATE)/logs/eco.log
	$(call eco_compare,$(PLANT_FROZEN)/final.def,$(PLANT_UPDATE)/final.def)

# The planted copy itself still holds its banned cells
eco-planted-rejects: $(PLANT_FROZEN)/plant.stamp
	@mkdir -p $(CHECKS_OUT)
	@if $(call eco_compare,$(PLANT_FROZEN)/final.def,$(PLANT_FROZEN)/final.def) \
	        > $(CHECKS_OUT)/eco_planted_rejects.log 2>&1; then \
	    cat $(CHECKS_OUT)/eco_planted_rejects.log; echo "ECO check passed the planted copy"; exit 1; \
	elif [ $$(grep -c "ECO FAIL" $(CHECKS_OUT)/eco_planted_rejects.log) -ne 1 ] || \
	        ! grep -q "ECO FAIL: [1-9][0-9]* banned instances left" $(CHECKS_OUT)/eco_planted_rejects.log; then \
	    cat $(CHECKS_OUT)/eco_planted_rejects.log; echo "ECO check failed the planted copy for another reason"; exit 1; \
	else \
	    grep "ECO FAIL" $(CHECKS_OUT)/eco_planted_rejects.log; echo "ECO check rejects the planted copy"; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-partition-update:
	$(PIN) env -u CORE_PERIOD signoff run signoff/tsc_partition_update.toml -j $(ECO_JOBS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/tsc_partition_update

signoff-cluster-update:
	$(PIN) env -u CORE_PERIOD signoff run signoff/tsc_cluster_update.toml -j $(ECO_JOBS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/tsc_cluster_update

# The same ECO'd databases at the 1.20 GHz grade. Their flags may differ
# from the other configurations', so that a release at 1.06 GHz can run
# them without --release while the grade stands open.
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff-partition-grade:
	$(PIN) env -u CORE_PERIOD signoff run signoff/tsc_partition_grade.toml -j $(ECO_JOBS) $(GRADE_SIGNOFF_FLAGS) \
	    --out build/signoff/tsc_partition_grade

signoff-cluster-grade:
	$(PIN) env -u CORE_PERIOD signoff run signoff/tsc_cluster_grade.toml -j $(ECO_JOBS) $(GRADE_SIGNOFF_FLAGS) \
	    --out build/signoff/tsc_cluster_grade
