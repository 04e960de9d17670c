# ----------------------------------------------------------------------------
# views.mk   Hand-off views of both levels, frozen and ECO'd
# ----------------------------------------------------------------------------

.PHONY: views views-partition views-cluster views-partition-update views-cluster-update

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

VIEWS         ?= build/views
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift
VIEWS_THREADS ?= 1
VIEWS_CPUS    ?= 14

views_sets := tsc_partition tsc_cluster tsc_partition_update tsc_cluster_update

$(VIEWS)/%: THREADS = $(VIEWS_THREADS)
$(VIEWS)/%: PIN     = taskset -c $(VIEWS_CPUS)

# Each set starts from its level's final database and is never rebuilt from
# here: those folders belong to the levels' own flows
views_level  = $(patsubst %_revc,%,$(patsubst %_revb,%,$(patsubst %_update,%,$(1))))
views_source = build/$(1)

views_tech_tsc_partition        := build/tech/base/tech.tcl
views_tech_tsc_cluster          := build/tech/base/tech.tcl
views_tech_tsc_partition_update := $(ECO_TECH_TCL)
views_tech_tsc_cluster_update   := $(ECO_TECH_TCL)

views_script_tsc_partition        := flow/abstract.tcl
views_script_tsc_cluster          := flow/tsc_cluster/views.tcl
views_script_tsc_partition_update := flow/eco_views.tcl
views_script_tsc_cluster_update   := flow/eco_views.tcl

# The cluster reads the partition's hand-off of the same kit
views_env_tsc_cluster        := PARTITION_VIEWS=$(VIEWS)/tsc_partition
views_env_tsc_cluster_update := PARTITION_VIEWS=$(VIEWS)/tsc_partition_update

views_database_tsc_partition        := build/tsc_partition/final.odb build/tsc_partition/final.def
views_database_tsc_cluster          := build/tsc_cluster/final.odb build/tsc_cluster/final.def \
                                       build/tsc_cluster/final.spef
views_database_tsc_partition_update := build/tsc_partition_update/final.odb build/tsc_partition_update/final.def \
                                       build/tsc_partition_update/final.spef
views_database_tsc_cluster_update   := build/tsc_cluster_update/final.odb build/tsc_cluster_update/final.def \
                                       build/tsc_cluster_update/final.spef

views_blocks_tsc_cluster        := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/tsc_partition/tsc_partition_$(corner).lib)
views_blocks_tsc_cluster_update := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/tsc_partition_update/tsc_partition_$(corner).lib)

$(VIEWS)/tsc_partition/views.stamp $(VIEWS)/tsc_cluster/views.stamp: build/tech/base/tech.tcl
$(VIEWS)/tsc_partition_update/views.stamp $(VIEWS)/tsc_cluster_update/views.stamp: $(ECO_TECH_TCL)
$(VIEWS)/tsc_cluster/views.stamp: $(VIEWS)/tsc_partition/views.stamp
$(VIEWS)/tsc_cluster_update/views.stamp: $(VIEWS)/tsc_partition_update/views.stamp

# $(call views_files,SET): the views that the level's own flow writes
views_files = $(call views_level,$(1)).gds $(call views_level,$(1)).lef $(call views_level,$(1)).v \
    $(foreach corner,$(VIEWS_CORNERS),$(call views_level,$(1))_$(corner).lib $(call views_level,$(1))_$(corner).spef)

views_sdcs = $(foreach mode,$(VIEWS_MODES),$(call views_level,$(1))_$(mode).sdc)

views_env = env TECH_TCL=$(views_tech_$(1)) LEVEL=$(call views_level,$(1)) BUILD_DIR=$(call views_source,$(1)) \
    FLOW_SDC=constraints/$(call views_level,$(1)).sdc $(views_env_$(1))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The same merges as the levels' own, written into the hand-off folder; each
# cluster takes the partition's GDS and abstract from its hand-off
views_gds_tsc_partition = klayout -zz -r flow/gds.py -rd design=build/$(1)/final.def \
    -rd output=$(VIEWS)/$(1)/tsc_partition.gds -rd tech=$(KLAYOUT_TECH) \
    -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd "cells=$(CELL_GDS)" -rd "allow_empty=$(GDS_ALLOW_EMPTY)"
views_gds_tsc_cluster = klayout -zz -r flow/tsc_cluster/merge_gds.py -rd layout_def=build/$(1)/final.def \
    -rd gds=$(VIEWS)/$(1)/tsc_cluster.gds -rd tech=$(KLAYOUT_TECH) \
    -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(VIEWS)/$(2)/tsc_partition.lef)" \
    -rd "cells=$(abspath $(VIEWS)/$(2)/tsc_partition.gds) $(CELL_GDS)" -rd "allow_empty=$(GDS_ALLOW_EMPTY)"

views_gds = $(if $(filter tsc_partition,$(call views_level,$(1))),$(call views_gds_tsc_partition,$(1)),\
    $(call views_gds_tsc_cluster,$(1),$(subst tsc_cluster,tsc_partition,$(1))))

# ----------------------------------------------------------------------------
# Views of one set
# ----------------------------------------------------------------------------

# $(call views_need,SET): a level without its final database fails here,
# before anything is written
views_need = for file in $(views_database_$(1)); do test -f $$file || \
    { echo "views: $(1) has no final database, $$file is missing"; exit 1; }; done

# Views that the level's flow wrote after its final database are gathered as
# they stand. Where one is missing or older, every corner is written afresh
# into the hand-off folder, one session a corner, and the GDS merged there.
define views_build
stale=$$(for file in $(call views_files,$(1)); do \
    test build/$(1)/views/$$file -nt build/$(1)/final.odb || echo $$file; done); \
if [ -z "$$stale" ]; then \
    for file in $(call views_files,$(1)); do cp build/$(1)/views/$$file $(VIEWS)/$(1)/ || exit 1; done; \
    echo "views: $(1) gathered from build/$(1)/views"; \
else \
    echo "views: $(1) written from build/$(1)/final.odb, since build/$(1)/views lacks or holds older" $$stale; \
    for corner in $(VIEWS_CORNERS); do \
        $(call logged,$(call views_env,$(1)) VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS)/$(1) \
            $(call layout,$(views_script_$(1))),$(VIEWS)/$(1)/logs/views_$$corner.log) || exit 1; \
    done; \
    rm -f $(VIEWS)/$(1)/$(call views_level,$(1)).sdc; \
    if [ build/$(1)/final.gds -nt build/$(1)/final.odb ]; then \
        cp build/$(1)/final.gds $(VIEWS)/$(1)/$(call views_level,$(1)).gds || exit 1; \
    else \
        $(call logged,$(PIN) $(call views_gds,$(1)),$(VIEWS)/$(1)/logs/gds.log) || exit 1; \
    fi; \
fi; \
for mode in $(VIEWS_MODES); do \
    $(call logged,$(call views_env,$(1)) SIGNOFF_MODE=$$mode \
        VIEWS_SDC=$(VIEWS)/$(1)/$(call views_level,$(1))_$$mode.sdc \
        $(call layout,flow/views_sdc.tcl),$(VIEWS)/$(1)/logs/sdc_$$mode.log) || exit 1; \
done
endef

$(VIEWS)/%/views.stamp: FORCE
	@$(call views_need,$*)
	@mkdir -p $(VIEWS)/$*/logs
	@$(STAMP) $@ --inputs $(views_database_$*) $(views_blocks_$*) $(views_tech_$*) $(FLOW_COMMON) \
	    flow/$(call views_level,$*)/settings.tcl constraints/$(call views_level,$*).sdc \
	    $(views_script_$*) flow/views_sdc.tcl flow/gds.py flow/tsc_cluster/merge_gds.py \
	    --settings "$(GDS_ALLOW_EMPTY)" \
	    --outputs $(addprefix $(VIEWS)/$*/,$(call views_files,$*) $(call views_sdcs,$*)) \
	    -- '$(call views_build,$*)'
	@ls -l $(addprefix $(VIEWS)/$*/,$(call views_files,$*) $(call views_sdcs,$*)) | awk '{print "views:", $$5, $$9}'

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

views-partition:        $(VIEWS)/tsc_partition/views.stamp
views-cluster:          $(VIEWS)/tsc_cluster/views.stamp
views-partition-update: $(VIEWS)/tsc_partition_update/views.stamp
views-cluster-update:   $(VIEWS)/tsc_cluster_update/views.stamp

views: $(foreach set,$(views_sets),$(VIEWS)/$(set)/views.stamp)
