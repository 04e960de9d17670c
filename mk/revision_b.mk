# ----------------------------------------------------------------------------
# revision_b.mk   Revision B of the cluster, a metal-only functional ECO
# ----------------------------------------------------------------------------

.PHONY: revision-b-copy revision-b-synth

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

REVB         := build/revision_b
REVB_PATCHES := eco/revision_b/rtl.patch eco/revision_b/tb.patch
REVB_DESIGN  := eco/revision_b/design.json
REVB_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_DESIGN)"))["files"]))')
REVB_BENCH   := $(REVB)/tb/tsc_tb_pkg.sv $(REVB)/tb/tsc_tb.sv
REVB_SOURCES := $(CLUSTER_RTL) tb/tsc_tb_pkg.sv tb/tsc_tb.sv

REVB_THREADS ?= 8
REVB_CPUS    ?= 7-14
$(REVB)/%: THREADS = $(REVB_THREADS)
$(REVB)/%: PIN     = taskset -c $(REVB_CPUS)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Revision A's RTL and testbench stay as they are. The copy under build/
# takes both patches, and every file of revision B is read from there.
# $(call revision_copy,FOLDER,PATCHES)
revision_copy = rm -rf $(1)/rtl $(1)/tb && mkdir -p $(1)/rtl $(1)/tb && \
    cp -r rtl/common rtl/sram rtl/partition rtl/cluster $(1)/rtl/ && cp tb/*.sv $(1)/tb/ && \
    for file in $(2); do patch --batch --forward -p1 -d $(1) -i $(abspath $$file) || exit 1; done && \
    find $(1) -name "*.orig" -o -name "*.rej" | grep . && exit 1 || true

revision-b-copy: $(REVB)/copy.stamp

$(REVB)/copy.stamp: FORCE
	@mkdir -p $(REVB)
	@$(STAMP) $@ --inputs $(REVB_SOURCES) $(REVB_PATCHES) --outputs $(REVB_RTL) $(REVB_BENCH) \
	    -- '$(call revision_copy,$(REVB),$(REVB_PATCHES))'

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

# The same script, constraints and partition view as revision A's synthesis,
# so that the two netlists differ only where the RTL does
revision_synth_inputs = $(SDC_tsc_cluster) $(SYNTH_SCRIPT) $(TECH_TCL) $(CLUSTER_SYNTH_LIB)

# $(call revision_synth,FOLDER,FILES)
revision_synth = $(STAMP) $(1)/synth.stamp --inputs $(2) $(revision_synth_inputs) $(1)/sources.f \
    --settings "$(SYNTH_EFFORT)" --outputs $(1)/synth.v \
    -- '$(call logged,$(call synthesize,tsc_cluster,$(1)/sources.f,$(SDC_tsc_cluster),$(1)/synthesis,tsc_partition,$(CLUSTER_SYNTH_LIB)),$(1)/logs/synth.log) && cp $(1)/synthesis/synth.v $(1)/synth.v && python3 flow/count_cells.py $(1)/synthesis/cells.rpt | tee $(1)/synth_cells.txt'

revision-b-synth: $(REVB)/synth.stamp

$(REVB)/synth.stamp: $(REVB)/copy.stamp $(CLUSTER_TECH)/tech.stamp FORCE
	@mkdir -p $(@D)/logs
	@printf '%s\n' $(REVB_RTL) > $(@D)/sources.f
	@$(call revision_synth,$(REVB),$(REVB_RTL))

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

# Its own folder and stamps, so that the planted proof of the stage keeps
# build/tsc_cluster_metal as its regression
REVB_ECO      := build/tsc_cluster_revb
REVB_PATCH    ?= $(REVB_DERIVE)/metal.patch
REVB_ECO_CPUS ?= 12-14

.PHONY: revision-b-eco revision-b-extract revision-b-gds

$(REVB_ECO)/%: THREADS = 3
$(REVB_ECO)/%: PIN     = taskset -c $(REVB_ECO_CPUS)

# The stage's own files, beside a revision's start layout and patch
revision_eco_inputs = $(ECO_TECH_TCL) flow/tsc_cluster/settings.tcl $(metal_inputs_tsc_cluster) flow/eco_metal.tcl \
    flow/eco_metal_route.tcl flow/splice_def.py flow/eco_metal_final.tcl

revision-b-eco: $(REVB_ECO)/eco.stamp

$(REVB_ECO)/eco.stamp: $(REVB_DERIVE)/derive.stamp $(ECO_TECH_DIR)/tech.mk FORCE
	@mkdir -p $(REVB_ECO)/logs
	@$(STAMP) $@ --inputs $(METAL_START_tsc_cluster)/final.odb $(METAL_START_tsc_cluster)/final.def $(REVB_PATCH) \
	    $(revision_eco_inputs) \
	    --outputs $(REVB_ECO)/final.def $(REVB_ECO)/final.v $(REVB_ECO)/final.odb $(REVB_ECO)/touched.txt \
	    -- '$(call metal_patch,tsc_cluster,$(REVB_PATCH),$(REVB_ECO))'

# Parasitics of the patched layout with the update's rules, for the views
# and the project's own timing scripts. The open extractor writes them, as it
# does for the kit update ECO, so that all revisions are read alike.
# $(call revision_extract,FOLDER)
revision_extract = $(call logged,env TECH_TCL=$(ECO_TECH_TCL) BLOCK_LEFS=$(ECO_PARTITION)/views/tsc_partition.lef \
    EXTRACT_DEF=$(1)/final.def EXTRACT_SPEF=$(1)/final.spef \
    $(PIN) openroad -threads $(THREADS) -no_splash -exit flow/extract.tcl,$(1)/logs/extract.log)

revision_extract_inputs = $(ECO_TECH_TCL) flow/extract.tcl $(ECO_PARTITION)/views/tsc_partition.lef

revision-b-extract: $(REVB_ECO)/extract.stamp

$(REVB_ECO)/extract.stamp: $(REVB_ECO)/eco.stamp FORCE
	@$(STAMP) $@ --inputs $(REVB_ECO)/final.def $(revision_extract_inputs) --outputs $(REVB_ECO)/final.spef \
	    -- '$(call revision_extract,$(REVB_ECO))'

# Merged as the kit update ECO's GDS, with the same partition layout
# $(call revision_gds,FOLDER)
revision_gds = klayout -zz -r flow/tsc_cluster/merge_gds.py -rd layout_def=$(1)/final.def \
    -rd gds=$(1)/final.gds -rd tech=$(KLAYOUT_TECH) \
    -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(ECO_PARTITION)/views/tsc_partition.lef)" \
    -rd "cells=$(abspath $(ECO_PARTITION)/final.gds) $(CELL_GDS)" -rd "allow_empty=$(GDS_ALLOW_EMPTY)"

revision-b-gds: $(REVB_ECO)/gds.stamp

$(REVB_ECO)/gds.stamp: $(REVB_ECO)/eco.stamp FORCE
	@$(STAMP) $@ --inputs $(REVB_ECO)/final.def $(eco_gds_inputs_tsc_cluster) $(ECO_TECH_DIR)/tech.mk \
	    --settings "$(GDS_ALLOW_EMPTY)" --outputs $(REVB_ECO)/final.gds \
	    -- '$(call logged,$(PIN) $(call revision_gds,$(REVB_ECO)),$(REVB_ECO)/logs/gds.log)'

# ----------------------------------------------------------------------------
# Touched nets against the sign-off goal
# ----------------------------------------------------------------------------

# The goal on rerouted nets in both configurations is the count of the
# stage's touched-net list, which is written down in each file
# $(call revision_touched,FOLDER,CONFIGS)
revision_touched = count=$$(grep -c . $(1)/touched.txt); failed=0; \
    for config in $(2); do \
        goal=$$(sed -n '/figure = "nets_rerouted"/{n;s/^max *= *//p}' $$config); \
        if [ "$$goal" != "$$count" ]; then \
            echo "CHECK FAIL touched: $$config bounds rerouted nets at '$$goal', the stage touched $$count"; failed=1; \
        else \
            echo "CHECK PASS touched: $$config bounds rerouted nets at the stage's $$count touched nets"; \
        fi; \
    done; test $$failed -eq 0

.PHONY: revision-b-touched

revision-b-touched: $(REVB_ECO)/eco.stamp
	@$(call revision_touched,$(REVB_ECO),signoff/tsc_cluster_revb.toml signoff/tsc_cluster_revb_grade.toml)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: revision-b revision-b-electrical signoff-cluster-revb signoff-cluster-revb-grade revision-b-function

REVB_CPUS_SIGNOFF ?= 0-14
REVB_JOBS         ?= 8

revision-b: revision-b-gds revision-b-extract revision-b-touched

# $(call revb_signoff,CONFIG,FLAGS,OUT)
revb_signoff = taskset -c $(REVB_CPUS_SIGNOFF) env -u CORE_PERIOD signoff run signoff/$(1).toml -j $(REVB_JOBS) \
    $(2) --out build/signoff/$(3)

# The slew and load of the patched nets, ahead of the whole run
revision-b-electrical: revision-b
	$(call revb_signoff,tsc_cluster_revb,--only electrical,tsc_cluster_revb_electrical)

signoff-cluster-revb: revision-b
	$(call revb_signoff,tsc_cluster_revb,$(SIGNOFF_FLAGS),tsc_cluster_revb)

signoff-cluster-revb-grade: revision-b
	$(call revb_signoff,tsc_cluster_revb_grade,$(SIGNOFF_FLAGS),tsc_cluster_revb_grade)

# The patched copy's design description and bench runs, for the landing
# checks. It needs no layout, but the configuration's corners name the
# update's extraction rules, which must exist before the run reads them.
revision-b-function: $(REVB)/copy.stamp build/update/tech/update/tech.mk
	env -u CORE_PERIOD signoff run signoff/tsc_cluster_revb.toml --only design,bench -j $(CI_JOBS) \
	    --out $(CI_OUT)/revision_b_function

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Beside revision A's sets, written by the kit update ECO's view script from
# the patched database and its parasitics
VIEWS ?= build/views

views_tech_tsc_cluster_revb     := $(ECO_TECH_TCL)
views_script_tsc_cluster_revb   := flow/eco_views.tcl
views_env_tsc_cluster_revb      := PARTITION_VIEWS=$(VIEWS)/tsc_partition_update
views_database_tsc_cluster_revb := $(REVB_ECO)/final.odb $(REVB_ECO)/final.def $(REVB_ECO)/final.spef
views_blocks_tsc_cluster_revb   := $(foreach corner,slow typical fast,$(VIEWS)/tsc_partition_update/tsc_partition_$(corner).lib)

$(VIEWS)/tsc_cluster_revb/views.stamp: $(VIEWS)/tsc_partition_update/views.stamp $(REVB_ECO)/gds.stamp \
                                       $(REVB_ECO)/extract.stamp $(ECO_TECH_TCL)

.PHONY: views-cluster-revb

views-cluster-revb: $(VIEWS)/tsc_cluster_revb/views.stamp

views: $(VIEWS)/tsc_cluster_revb/views.stamp

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: revision-b-image

REVB_IMAGE_RESOLUTION ?= 0.05

revision-b-image: $(REVB_ECO)/eco.stamp
	$(call logged,env QT_QPA_PLATFORM=offscreen TECH_TCL=$(ECO_TECH_TCL) IMAGE_DEF=$(REVB_ECO)/final.def \
	    IMAGE_MAP=$(REVB_ECO)/reports/metal_map.rpt IMAGE_NETS=$(REVB_ECO)/touched.txt \
	    IMAGE_PNG=$(REVB_ECO)/revision_b.png IMAGE_RESOLUTION=$(REVB_IMAGE_RESOLUTION) \
	    BLOCK_LEFS=$(ECO_PARTITION)/views/tsc_partition.lef \
	    openroad -threads 2 -no_splash -exit flow/tsc_cluster/revision_image.tcl,$(REVB_ECO)/logs/image.log)
	@grep "^image:" $(REVB_ECO)/logs/image.log
	@echo "picture: $(REVB_ECO)/revision_b.png"
