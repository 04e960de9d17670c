# ----------------------------------------------------------------------------
# cluster.mk   Cluster synthesis, layout stages and early sign-off
# ----------------------------------------------------------------------------

.PHONY: cluster-synth cluster-views cluster-floorplan cluster-scan cluster-grid
.PHONY: cluster-global cluster-place cluster-image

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
CLUSTER_THREADS ?= 4
CLUSTER_CPUS    ?= 8-11
$(CLUSTER)/%: THREADS = $(CLUSTER_THREADS)
$(CLUSTER)/%: PIN     = taskset -c $(CLUSTER_CPUS)
ci-cluster-early ci-partition-early cluster-image: THREADS = $(CLUSTER_THREADS)
ci-cluster-early ci-partition-early cluster-image: PIN     = taskset -c $(CLUSTER_CPUS)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The partition's own views once they are written; until then the cluster
# synthesizes against its ports alone and lays out against early views
# taken from the placed partition
PARTITION_VIEWS ?= $(CLUSTER_PARTITION)/views
ifneq ($(wildcard $(PARTITION_VIEWS)/tsc_partition.lef),)
CLUSTER_BLOCK_LEF   := $(PARTITION_VIEWS)/tsc_partition.lef
CLUSTER_BLOCK_LIB   := $(PARTITION_VIEWS)/tsc_partition_slow.lib
CLUSTER_VIEWS_STAMP := $(CLUSTER_PARTITION)/views.stamp
CLUSTER_SYNTH_LIB   := $(CLUSTER_BLOCK_LIB)
else
CLUSTER_BLOCK_LEF   := $(CLUSTER)/partition/tsc_partition.lef
CLUSTER_BLOCK_LIB   := $(CLUSTER)/partition/tsc_partition_slow.lib
CLUSTER_VIEWS_STAMP := $(CLUSTER)/partition.stamp
CLUSTER_SYNTH_LIB   :=
endif

cluster-views: $(CLUSTER_VIEWS_STAMP)

# Early views follow whatever placement the partition has; its flow runs
# from here only when it has none
$(CLUSTER)/partition.stamp: $(if $(wildcard $(CLUSTER_PARTITION)/placed.def),,$(CLUSTER_PARTITION)/placed.stamp) FORCE
	@mkdir -p $(CLUSTER)/partition $(CLUSTER)/logs
	@$(STAMP) $@ --inputs $(PARTITION)/placed.def $(PARTITION)/placed.v $(SDC_tsc_partition) $(TECH_TCL) \
	    flow/tsc_cluster/partition_views.tcl \
	    --outputs $(CLUSTER_BLOCK_LEF) $(CLUSTER_BLOCK_LIB) \
	    -- '$(call logged,env TECH_TCL=$(TECH_TCL) LEVEL=tsc_partition BUILD_DIR=$(PARTITION) \
	        FLOW_SDC=$(SDC_tsc_partition) VIEW_DIR=$(CLUSTER)/partition \
	        $(call layout,flow/tsc_cluster/partition_views.tcl),$(CLUSTER)/logs/partition_views.log)'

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
    BLOCK_LEFS=$(CLUSTER_BLOCK_LEF) BLOCK_LIBS=$(CLUSTER_BLOCK_LIB)

# $(call cluster_stage,SCRIPT,LOG): one layout stage of the cluster
cluster_stage = $(call logged,$(cluster_env) $(call layout,$(1)),$(CLUSTER)/logs/$(2).log) && \
    $(CHECK_LOG) $(CLUSTER)/logs/$(2).log

cluster_inputs = $(FLOW_COMMON) $(SDC_tsc_cluster) $(TECH_TCL) flow/tsc_cluster/settings.tcl \
    $(CLUSTER_BLOCK_LEF) $(CLUSTER_BLOCK_LIB)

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
	    flow/tsc_cluster/place_global.tcl flow/tsc_cluster/scan_stitch.tcl \
	    --outputs $(CLUSTER)/global.odb -- '$(call cluster_stage,flow/tsc_cluster/place_global.tcl,place_global)'

$(CLUSTER)/placed.stamp: $(CLUSTER)/global.stamp FORCE
	@$(STAMP) $@ --inputs $(CLUSTER)/global.def $(CLUSTER)/global.v $(cluster_inputs) flow/place_detail.tcl \
	    flow/tsc_cluster/congestion.tcl --outputs $(CLUSTER)/placed.odb $(CLUSTER)/reports/congestion.rpt \
	    -- '$(call cluster_stage,flow/place_detail.tcl,place_detail) && \
	        $(call cluster_stage,flow/tsc_cluster/congestion.tcl,congestion)'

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

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

ci-cluster-early: $(CLUSTER)/synth.stamp
	$(PIN) signoff run -j $(THREADS) signoff/tsc_cluster.toml --early $(CLUSTER)/synth.v --out $(CI_OUT)/cluster_early

ci-partition-early: $(CLUSTER_PARTITION)/global.stamp
	$(PIN) signoff run -j $(THREADS) signoff/tsc_partition.toml --early $(PARTITION)/global.def --out $(CI_OUT)/partition_early
