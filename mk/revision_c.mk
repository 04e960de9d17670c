# ----------------------------------------------------------------------------
# revision_c.mk   Revision C of the cluster, metal-only on revision B
# ----------------------------------------------------------------------------

.PHONY: revision-c-copy revision-c-synth revision-c-derive

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

REVC         := build/revision_c
REVC_PATCHES := $(REVB_PATCHES) eco/revision_c/rtl.patch eco/revision_c/tb.patch
REVC_DESIGN  := eco/revision_c/design.json
REVC_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVC_DESIGN)"))["files"]))')
REVC_BENCH   := $(REVC)/tb/tsc_tb_pkg.sv $(REVC)/tb/tsc_tb.sv
REVC_DERIVE  := $(REVC)/derive

$(REVC)/%: THREADS = $(REVB_THREADS)
$(REVC)/%: PIN     = taskset -c $(REVB_CPUS)

# ----------------------------------------------------------------------------
# Patched copy and its synthesis
# ----------------------------------------------------------------------------

# Revision B's patches first, then revision C's, on a copy of revision A
revision-c-copy: $(REVC)/copy.stamp

$(REVC)/copy.stamp: FORCE
	@mkdir -p $(REVC)
	@$(STAMP) $@ --inputs $(REVB_SOURCES) $(REVC_PATCHES) --outputs $(REVC_RTL) $(REVC_BENCH) \
	    -- '$(call revision_copy,$(REVC),$(REVC_PATCHES))'

revision-c-synth: $(REVC)/synth.stamp

$(REVC)/synth.stamp: $(REVC)/copy.stamp $(CLUSTER_TECH)/tech.stamp FORCE
	@mkdir -p $(@D)/logs
	@printf '%s\n' $(REVC_RTL) > $(@D)/sources.f
	@$(call revision_synth,$(REVC),$(REVC_RTL))

# ----------------------------------------------------------------------------
# Patch derivation
# ----------------------------------------------------------------------------

# Against revision B's layout, which is the one taped out. A register leaf
# farther than REVC_LATE_UM from the register that reads it arrives late in
# the cycle, so the patch reads it at the last gate before the register.
REVC_LATE_UM := 200

revision-c-derive: $(REVC_DERIVE)/derive.stamp

$(REVC_DERIVE)/derive.stamp: $(REVC)/synth.stamp $(REVB_ECO)/eco.stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --inputs $(REVB_ECO)/final.v $(REVB_ECO)/final.def $(REVC)/synth.v $(LIBS_SLOW) $(CELL_LEFS) \
	    $(ECO_TECH_DIR)/set_rc.tcl flow/eco_derive.py \
	    --outputs $(@D)/metal.patch $(@D)/derive.rpt $(@D)/touched_estimate.txt \
	    -- '$(call logged,$(PIN) $(call derive_on,$(REVB_ECO),$(REVC)/synth.v,$(@D),--revision C --late-distance $(REVC_LATE_UM)),$(@D)/derive.log) && \
	        grep "^derive: " $(@D)/derive.log | tail -4'

# The added register clocked by pclk in a copy of the revised synthesis:
# no spare flop runs on that clock, so the derivation must stop
.PHONY: revision-c-derive-rejects

check-rejects: revision-c-derive-rejects

REVC_REJECTS = $(CHECKS_OUT)/derive_revision_c

revision-c-derive-rejects: PIN = taskset -c $(REVB_CPUS)

revision-c-derive-rejects: $(REVC)/synth.stamp $(REVB_ECO)/eco.stamp
	@rm -rf $(REVC_REJECTS) && mkdir -p $(REVC_REJECTS)/pclk
	@sed '/u_status\.egress_second_q/,/;/s/\.CLK(clk)/.CLK(pclk)/' $(REVC)/synth.v > $(REVC_REJECTS)/synth_pclk.v
	@grep -A2 "u_status.egress_second_q" $(REVC_REJECTS)/synth_pclk.v | grep -q "CLK(pclk)" || \
	    { echo "the case netlist does not clock the added register by pclk"; exit 1; }
	@if ( $(PIN) $(call derive_on,$(REVB_ECO),$(REVC_REJECTS)/synth_pclk.v,$(REVC_REJECTS)/pclk,--revision C) ) \
	        > $(REVC_REJECTS)/pclk.log 2>&1; then \
	    cat $(REVC_REJECTS)/pclk.log; echo "derivation put a pclk register on a spare flop"; exit 1; \
	elif ! grep -q "derive: register u_status.egress_second_q.* is clocked by pclk" $(REVC_REJECTS)/pclk.log || \
	        test -e $(REVC_REJECTS)/pclk/metal.patch; then \
	    cat $(REVC_REJECTS)/pclk.log; echo "derivation failed for another reason"; exit 1; \
	else \
	    grep -m1 "is clocked by pclk" $(REVC_REJECTS)/pclk.log; \
	    echo "derivation rejects $(REVC_REJECTS)/synth_pclk.v"; \
	fi

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

REVC_ECO      := build/tsc_cluster_revc
REVC_PATCH    ?= $(REVC_DERIVE)/metal.patch
REVC_ECO_CPUS ?= $(REVB_ECO_CPUS)

.PHONY: revision-c-eco revision-c-extract revision-c-gds

$(REVC_ECO)/%: THREADS = 3
$(REVC_ECO)/%: PIN     = taskset -c $(REVC_ECO_CPUS)

revision-c-eco: $(REVC_ECO)/eco.stamp

$(REVC_ECO)/eco.stamp: $(REVC_DERIVE)/derive.stamp $(REVB_ECO)/eco.stamp $(ECO_TECH_DIR)/tech.mk FORCE
	@mkdir -p $(REVC_ECO)/logs
	@$(STAMP) $@ --inputs $(REVB_ECO)/final.odb $(REVB_ECO)/final.def $(REVC_PATCH) $(revision_eco_inputs) \
	    --outputs $(REVC_ECO)/final.def $(REVC_ECO)/final.v $(REVC_ECO)/final.odb $(REVC_ECO)/touched.txt \
	    -- '$(call metal_patch,tsc_cluster,$(REVC_PATCH),$(REVC_ECO),$(REVB_ECO))'

revision-c-extract: $(REVC_ECO)/extract.stamp

$(REVC_ECO)/extract.stamp: $(REVC_ECO)/eco.stamp FORCE
	@$(STAMP) $@ --inputs $(REVC_ECO)/final.def $(revision_extract_inputs) --outputs $(REVC_ECO)/final.spef \
	    -- '$(call revision_extract,$(REVC_ECO))'

revision-c-gds: $(REVC_ECO)/gds.stamp

$(REVC_ECO)/gds.stamp: $(REVC_ECO)/eco.stamp FORCE
	@$(STAMP) $@ --inputs $(REVC_ECO)/final.def $(eco_gds_inputs_tsc_cluster) $(ECO_TECH_DIR)/tech.mk \
	    --settings "$(GDS_ALLOW_EMPTY)" --outputs $(REVC_ECO)/final.gds \
	    -- '$(call logged,$(PIN) $(call revision_gds,$(REVC_ECO)),$(REVC_ECO)/logs/gds.log)'

# ----------------------------------------------------------------------------
# Touched nets against the sign-off goal
# ----------------------------------------------------------------------------

.PHONY: revision-c-touched

revision-c-touched: $(REVC_ECO)/eco.stamp
	@$(call revision_touched,$(REVC_ECO),signoff/tsc_cluster_revc.toml signoff/tsc_cluster_revc_grade.toml)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: revision-c revision-c-electrical signoff-cluster-revc signoff-cluster-revc-grade revision-c-function

revision-c: revision-c-gds revision-c-extract revision-c-touched

revision-c-electrical: revision-c
	$(call revb_signoff,tsc_cluster_revc,--only electrical,tsc_cluster_revc_electrical)

signoff-cluster-revc: revision-c
	$(call revb_signoff,tsc_cluster_revc,$(SIGNOFF_FLAGS),tsc_cluster_revc)

signoff-cluster-revc-grade: revision-c
	$(call revb_signoff,tsc_cluster_revc_grade,$(SIGNOFF_FLAGS),tsc_cluster_revc_grade)

revision-c-function: $(REVC)/copy.stamp build/update/tech/update/tech.mk
	env -u CORE_PERIOD signoff run signoff/tsc_cluster_revc.toml --only design,bench -j $(CI_JOBS) \
	    --out $(CI_OUT)/revision_c_function

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Revision B's checks on revision C's layout, reports and patch, with the
# start of the ECO as the spares' reference
.PHONY: revision-c-checks revision-c-spare-reach

revc_checks = REVISION_LABEL=C REVB_CHECKS_OUT=build/checks/revision_c \
    REVB_CHECKS_NETLIST=$(REVC_ECO)/final.v REVB_CHECKS_DEF=$(REVC_ECO)/final.def \
    REVB_CHECKS_SPEF=$(REVC_ECO)/final.spef REVB_CHECKS_MAP=$(REVC_ECO)/reports/metal_map.rpt \
    REVB_CHECKS_START=$(REVB_ECO)/final.def REVB_CHECKS_DESIGN=$(REVC_DESIGN) REVB_CHECKS_COPY=$(REVC) \
    REVB_NETS=$(REVC_ECO)/touched.txt REVB_DRIVE=$(REVC_DERIVE)/derive.rpt \
    REVB_IR_REPORT=build/signoff/tsc_cluster_revc/report.json REVB_IR_CONFIG=signoff/tsc_cluster_revc.toml \
    REVB_IR_GRADE_REPORT=build/signoff/tsc_cluster_revc_grade/report.json \
    REVB_IR_GRADE_CONFIG=signoff/tsc_cluster_revc_grade.toml

revision-c-checks:
	@$(MAKE) --no-print-directory $(revc_checks) revision-b-checks

revision-c-spare-reach:
	@$(MAKE) --no-print-directory $(revc_checks) revision-b-spare-reach

.PHONY: revision-c-paths-rejects

check-rejects: revision-c-paths-rejects

revision-c-paths-rejects:
	@$(MAKE) --no-print-directory $(revc_checks) revision-b-paths-rejects

# ----------------------------------------------------------------------------
# Hand-off views and picture
# ----------------------------------------------------------------------------

views_tech_tsc_cluster_revc     := $(ECO_TECH_TCL)
views_script_tsc_cluster_revc   := flow/eco_views.tcl
views_env_tsc_cluster_revc      := PARTITION_VIEWS=$(VIEWS)/tsc_partition_update
views_database_tsc_cluster_revc := $(REVC_ECO)/final.odb $(REVC_ECO)/final.def $(REVC_ECO)/final.spef
views_blocks_tsc_cluster_revc   := $(views_blocks_tsc_cluster_revb)

$(VIEWS)/tsc_cluster_revc/views.stamp: $(VIEWS)/tsc_partition_update/views.stamp $(REVC_ECO)/gds.stamp \
                                       $(REVC_ECO)/extract.stamp $(ECO_TECH_TCL)

.PHONY: views-cluster-revc revision-c-image

views-cluster-revc: $(VIEWS)/tsc_cluster_revc/views.stamp

views: $(VIEWS)/tsc_cluster_revc/views.stamp

revision-c-image: $(REVC_ECO)/eco.stamp
	$(call logged,env QT_QPA_PLATFORM=offscreen TECH_TCL=$(ECO_TECH_TCL) IMAGE_DEF=$(REVC_ECO)/final.def \
	    IMAGE_MAP=$(REVC_ECO)/reports/metal_map.rpt IMAGE_NETS=$(REVC_ECO)/touched.txt \
	    IMAGE_PNG=$(REVC_ECO)/revision_c.png IMAGE_RESOLUTION=$(REVB_IMAGE_RESOLUTION) \
	    BLOCK_LEFS=$(ECO_PARTITION)/views/tsc_partition.lef \
	    openroad -threads 2 -no_splash -exit flow/tsc_cluster/revision_image.tcl,$(REVC_ECO)/logs/image.log)
	@grep "^image:" $(REVC_ECO)/logs/image.log
	@echo "picture: $(REVC_ECO)/revision_c.png"
