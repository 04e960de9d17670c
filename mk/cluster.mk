# ----------------------------------------------------------------------------
# cluster.mk   Cluster synthesis, layout stages and early sign-off
# ----------------------------------------------------------------------------

.PHONY: cluster-synth cluster-views cluster-floorplan cluster-scan cluster-grid
.PHONY: cluster-global cluster-place cluster-cts cluster-global-route cluster-route cluster-final
.PHONY: cluster-gds cluster-hand-off cluster-image cluster-routed-image

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The Makefile includes this file ahead of its own settings, so the paths
# that prerequisites need are spelled out here
CLUSTER           := build/tsc_cluster
CLUSTER_PARTITION := build/tsc_partition
CLUSTER_TECH      := build/tech/$(or $(VARIANT),base)
SDC_tsc_cluster   := constraints/tsc_cluster.sdc
CLUSTER_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The cluster runs beside the partition flow on cores of its own
CLUSTER_THREADS ?= 8
CLUSTER_CPUS    ?= 7-14
$(CLUSTER)/%: THREADS = $(CLUSTER_THREADS)
$(CLUSTER)/%: PIN     = taskset -c $(CLUSTER_CPUS)
ci-cluster-early ci-partition-early cluster-image cluster-routed-image: THREADS = $(CLUSTER_THREADS)
ci-cluster-early ci-partition-early cluster-image cluster-routed-image: PIN     = taskset -c $(CLUSTER_CPUS)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The partition's own views once they are written, taken as they stand: the
# cluster never reruns the partition's flow, whose stages its own make runs.
# Until then the cluster synthesizes against its ports alone and lays out
# against early views taken from the placed partition.
PARTITION_VIEWS ?= $(CLUSTER_PARTITION)/views
ifneq ($(wildcard $(PARTITION_VIEWS)/tsc_partition.lef),)
CLUSTER_BLOCK_DIR   := $(PARTITION_VIEWS)
CLUSTER_VIEWS_STAMP :=
CLUSTER_SYNTH_LIB   := $(PARTITION_VIEWS)/tsc_partition_slow.lib
else
CLUSTER_BLOCK_DIR   := $(CLUSTER)/partition
CLUSTER_VIEWS_STAMP := $(CLUSTER)/partition.stamp
CLUSTER_SYNTH_LIB   :=
endif
CLUSTER_CORNERS   := slow typical fast
CLUSTER_BLOCK_LEF := $(CLUSTER_BLOCK_DIR)/tsc_partition.lef
CLUSTER_BLOCK_LIB := $(CLUSTER_BLOCK_DIR)/tsc_partition_slow.lib
CLUSTER_BLOCK_LIBS := $(foreach corner,$(CLUSTER_CORNERS),$(CLUSTER_BLOCK_DIR)/tsc_partition_$(corner).lib)

cluster-views: $(CLUSTER_VIEWS_STAMP)

# Early views follow whatever placement the partition has, one corner a
# session; its flow runs from here only when it has none
$(CLUSTER)/partition.stamp: $(if $(wildcard $(CLUSTER_PARTITION)/placed.def),,$(CLUSTER_PARTITION)/placed.stamp) FORCE
	@mkdir -p $(CLUSTER)/partition $(CLUSTER)/logs
	@$(STAMP) $@ --inputs $(PARTITION)/placed.def $(PARTITION)/placed.v $(SDC_tsc_partition) $(TECH_TCL) \
	    flow/tsc_cluster/partition_views.tcl \
	    --outputs $(CLUSTER_BLOCK_LEF) $(CLUSTER_BLOCK_LIBS) \
	    -- 'for corner in $(CLUSTER_CORNERS); do \
	        $(call logged,env TECH_TCL=$(TECH_TCL) LEVEL=tsc_partition BUILD_DIR=$(PARTITION) \
	            FLOW_SDC=$(SDC_tsc_partition) VIEW_DIR=$(CLUSTER)/partition VIEW_CORNER=$$corner \
	            $(call layout,flow/tsc_cluster/partition_views.tcl),$(CLUSTER)/logs/partition_views_$$corner.log) \
	        || exit 1; done'

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

cluster-synth: $(CLUSTER)/synth.stamp

$(CLUSTER)/synth.stamp: $(CLUSTER_TECH)/tech.stamp FORCE
	@mkdir -p $(@D)/logs
	@printf '%s\n' $(CLUSTER_RTL) > $(@D)/sources.f
	@$(STAMP) $@ --inputs $(CLUSTER_RTL) $(SDC_tsc_cluster) $(SYNTH_SCRIPT) $(TECH_TCL) $(@D)/sources.f \
	    $(CLUSTER_SYNTH_LIB) --settings "$(SYNTH_EFFORT)" --outputs $(@D)/synth.v \
	    -- '$(call logged,$(call synthesize,tsc_cluster,$(@D)/sources.f,$(SDC_tsc_cluster),$(@D)/synthesis,tsc_partition,$(CLUSTER_SYNTH_LIB)),$(@D)/logs/synth.log) && cp $(@D)/synthesis/synth.v $(@D)/synth.v && python3 flow/count_cells.py $(@D)/synthesis/cells.rpt | tee $(@D)/reports_synth_cells.txt'

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

cluster_env = env TECH_TCL=$(TECH_TCL) LEVEL=tsc_cluster BUILD_DIR=$(CLUSTER) FLOW_SDC=$(SDC_tsc_cluster) \
    BLOCK_LEFS=$(CLUSTER_BLOCK_LEF) BLOCK_LIBS=$(CLUSTER_BLOCK_LIB) PARTITION_VIEWS=$(CLUSTER_BLOCK_DIR) \
    THREADS=$(THREADS)

# $(call cluster_stage,SCRIPT,LOG): one layout stage of the cluster
cluster_stage = $(call logged,$(cluster_env) $(call layout,$(1)),$(CLUSTER)/logs/$(2).log) && \
    $(CHECK_LOG) $(CLUSTER)/logs/$(2).log

cluster_inputs = $(FLOW_COMMON) $(SDC_tsc_cluster) $(TECH_TCL) flow/tsc_cluster/settings.tcl \
    $(CLUSTER_BLOCK_LEF) $(CLUSTER_BLOCK_LIBS)

cluster-floorplan: $(CLUSTER)/floorplan.stamp
cluster-scan:      $(CLUSTER)/scan.stamp
cluster-grid:      $(CLUSTER)/grid.stamp
cluster-global:    $(CLUSTER)/global.stamp
cluster-place:     $(CLUSTER)/placed.stamp

$(CLUSTER)/floorplan.stamp: $(CLUSTER)/synth.stamp $(CLUSTER_VIEWS_STAMP) FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/synth.v $(cluster_inputs) flow/floorplan.tcl flow/tsc_cluster/floorplan.tcl \
	    --outputs $(CLUSTER)/floorplan.odb -- '$(call cluster_stage,flow/floorplan.tcl,floorplan)'

$(CLUSTER)/scan.stamp: $(CLUSTER)/floorplan.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/floorplan.def $(CLUSTER)/floorplan.v $(cluster_inputs) flow/scan.tcl \
	    --outputs $(CLUSTER)/scan.odb -- '$(call cluster_stage,flow/scan.tcl,scan)'

$(CLUSTER)/grid.stamp: $(CLUSTER)/scan.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/scan.def $(CLUSTER)/scan.v $(cluster_inputs) flow/grid.tcl \
	    flow/tsc_cluster/grid.tcl --outputs $(CLUSTER)/grid.odb -- '$(call cluster_stage,flow/grid.tcl,grid)'

$(CLUSTER)/global.stamp: $(CLUSTER)/grid.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/grid.def $(CLUSTER)/grid.v $(cluster_inputs) \
	    flow/tsc_cluster/load.tcl flow/place_global.tcl flow/tsc_cluster/banks.tcl \
	    flow/tsc_cluster/reset_synchroniser.tcl flow/tsc_cluster/place_global.tcl flow/spares.tcl \
	    flow/scan_stitch.tcl \
	    --outputs $(CLUSTER)/global.odb -- '$(call cluster_stage,flow/place_global.tcl,place_global)'

$(CLUSTER)/placed.stamp: $(CLUSTER)/global.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/global.def $(CLUSTER)/global.v $(cluster_inputs) flow/tsc_cluster/load.tcl \
	    flow/place_detail.tcl flow/tsc_cluster/place_detail.tcl flow/tsc_cluster/congestion.tcl \
	    flow/tsc_cluster/channels.tcl \
	    --outputs $(CLUSTER)/placed.odb $(CLUSTER)/reports/congestion.rpt \
	    -- '$(call cluster_stage,flow/place_detail.tcl,place_detail) && \
	        $(call cluster_stage,flow/tsc_cluster/congestion.tcl,congestion)'

cluster-cts:          $(CLUSTER)/cts.stamp
cluster-global-route: $(CLUSTER)/global_route.stamp
cluster-route:        $(CLUSTER)/routed.stamp
cluster-final:        $(CLUSTER)/final.stamp

cluster_route_inputs = $(cluster_inputs) flow/tsc_cluster/load.tcl

$(CLUSTER)/cts.stamp: $(CLUSTER)/placed.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/placed.def $(CLUSTER)/placed.v $(cluster_route_inputs) \
	    flow/tsc_cluster/cts.tcl --outputs $(CLUSTER)/cts.odb \
	    -- '$(call cluster_stage,flow/tsc_cluster/cts.tcl,cts)'

$(CLUSTER)/global_route.stamp: $(CLUSTER)/cts.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/cts.def $(CLUSTER)/cts.v $(cluster_route_inputs) \
	    flow/route_global.tcl flow/tsc_cluster/route_channels.tcl flow/tsc_cluster/channels.tcl \
	    --outputs $(CLUSTER)/global_route.odb $(CLUSTER)/reports/route_channels.rpt \
	    -- '$(call cluster_stage,flow/route_global.tcl,route_global)'

$(CLUSTER)/routed.stamp: $(CLUSTER)/global_route.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/global_route.def $(CLUSTER)/global_route.v $(cluster_route_inputs) \
	    flow/route_detail.tcl --outputs $(CLUSTER)/routed.odb \
	    -- '$(call cluster_stage,flow/route_detail.tcl,route_detail)'

$(CLUSTER)/final.stamp: $(CLUSTER)/routed.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/routed.def $(CLUSTER)/routed.v $(cluster_route_inputs) \
	    flow/tsc_cluster/final.tcl flow/tsc_cluster/final_shift.tcl flow/extract.tcl flow/slew_buffers.tcl \
	    --outputs $(CLUSTER)/final.odb $(CLUSTER)/final.def $(CLUSTER)/final.v $(CLUSTER)/final.spef \
	    -- '$(call cluster_stage,flow/tsc_cluster/final.tcl,final) && \
	        $(call cluster_stage,flow/tsc_cluster/final_shift.tcl,final_shift)'

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The partition's layout joins the kit's cells; its fakeregfile and fakeram
# macros have no layout in the kit and stay empty
CLUSTER_PARTITION_GDS ?= $(CLUSTER_PARTITION)/final.gds
CLUSTER_ALLOW_EMPTY   ?= fake.*

cluster-gds: $(CLUSTER)/gds.stamp

$(CLUSTER)/gds.stamp: $(CLUSTER)/final.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/final.def $(CLUSTER_PARTITION_GDS) $(CLUSTER_BLOCK_LEF) \
	    flow/tsc_cluster/merge_gds.py $(CLUSTER_TECH)/tech.mk --settings "$(CLUSTER_ALLOW_EMPTY)" \
	    --outputs $(CLUSTER)/final.gds \
	    -- '$(call logged,$(PIN) klayout -zz -r flow/tsc_cluster/merge_gds.py \
	        -rd layout_def=$(CLUSTER)/final.def -rd gds=$(CLUSTER)/final.gds -rd tech=$(KLAYOUT_TECH) \
	        -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(CLUSTER_BLOCK_LEF))" \
	        -rd "cells=$(abspath $(CLUSTER_PARTITION_GDS)) $(CELL_GDS)" \
	        -rd "allow_empty=$(CLUSTER_ALLOW_EMPTY)",$(CLUSTER)/logs/gds.log)'

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# LEF, netlist and SDC with the slow corner; Liberty and SPEF at every
# corner, each in a session of its own; GDS copied from the final merge
cluster-hand-off: $(CLUSTER)/views.stamp

$(CLUSTER)/views.stamp: $(CLUSTER)/gds.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/final.def $(CLUSTER)/final.v $(CLUSTER)/final.spef $(CLUSTER)/final.gds \
	    $(cluster_route_inputs) flow/tsc_cluster/views.tcl \
	    --outputs $(CLUSTER)/views/tsc_cluster.lef $(CLUSTER)/views/tsc_cluster.v $(CLUSTER)/views/tsc_cluster.sdc \
	    $(CLUSTER)/views/tsc_cluster.gds \
	    $(foreach corner,$(CLUSTER_CORNERS),$(CLUSTER)/views/tsc_cluster_$(corner).lib $(CLUSTER)/views/tsc_cluster_$(corner).spef) \
	    -- 'mkdir -p $(CLUSTER)/views && for corner in $(CLUSTER_CORNERS); do \
	        $(call logged,$(cluster_env) VIEW_CORNER=$$corner $(call layout,flow/tsc_cluster/views.tcl),$(CLUSTER)/logs/views_$$corner.log) \
	        || exit 1; done && cp $(CLUSTER)/final.gds $(CLUSTER)/views/tsc_cluster.gds'

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

CLUSTER_IMAGE_RESOLUTION ?= 0.25

cluster-image: $(CLUSTER)/placed.stamp
	$(call logged,env QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_TCL) IMAGE_DEF=$(CLUSTER)/placed.def \
	    IMAGE_PNG=$(CLUSTER)/placed.png IMAGE_RESOLUTION=$(CLUSTER_IMAGE_RESOLUTION) \
	    BLOCK_LEFS=$(CLUSTER_BLOCK_LEF) \
	    $(PIN) openroad -threads $(THREADS) -no_splash -exit flow/tsc_cluster/image.tcl,$(CLUSTER)/logs/image.log)
	@echo "picture: $(CLUSTER)/placed.png"

# The routed picture goes into runs/, so it is drawn coarser to stay small
CLUSTER_ROUTED_RESOLUTION ?= 0.5

cluster-routed-image: $(CLUSTER)/final.stamp
	$(call logged,env QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_TCL) IMAGE_DEF=$(CLUSTER)/final.def \
	    IMAGE_PNG=$(CLUSTER)/routed.png IMAGE_RESOLUTION=$(CLUSTER_ROUTED_RESOLUTION) \
	    BLOCK_LEFS=$(CLUSTER_BLOCK_LEF) \
	    $(PIN) openroad -threads $(THREADS) -no_splash -exit flow/tsc_cluster/image.tcl,$(CLUSTER)/logs/routed_image.log)
	@echo "picture: $(CLUSTER)/routed.png"

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

ci-cluster-early: $(CLUSTER)/synth.stamp
	$(PIN) env -u CORE_PERIOD signoff run -j $(THREADS) signoff/tsc_cluster.toml --early $(CLUSTER)/synth.v --out $(CI_OUT)/cluster_early

ci-partition-early: $(CLUSTER_PARTITION)/global.stamp
	$(PIN) env -u CORE_PERIOD signoff run -j $(THREADS) signoff/tsc_partition.toml --early $(PARTITION)/global.def --out $(CI_OUT)/partition_early

# ----------------------------------------------------------------------------
# Channel delays
# ----------------------------------------------------------------------------

.PHONY: channel-budget

# Longest channel at SS and shortest at FF from the column registers to the
# partition pins, on the kit update's ECO'd cluster and its extraction: the
# partition's input budgets are taken from them
channel-budget:
	@mkdir -p $(CHECKS_OUT)/channel
	@for corner in slow fast; do \
	    $(call logged,env TECH_TCL=$(ECO_TECH_TCL) CHANNEL_CORNER=$$corner CHANNEL_DB=$(ECO_CLUSTER)/final.odb \
	        CHANNEL_SPEF=$(ECO_CLUSTER)/final.spef PARTITION_VIEWS=$(ECO_PARTITION)/views FLOW_SDC=$(SDC_tsc_cluster) \
	        CHANNEL_OUT=$(CHECKS_OUT)/channel/$$corner.rpt $(call layout,flow/tsc_cluster/channel_budget.tcl),\
	        $(CHECKS_OUT)/channel/$$corner.log) || exit 1; \
	    grep "^channel" $(CHECKS_OUT)/channel/$$corner.log; \
	done
