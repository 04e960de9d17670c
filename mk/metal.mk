# ----------------------------------------------------------------------------
# metal.mk   Metal-only ECO on spare cells and its proof
# ----------------------------------------------------------------------------

.PHONY: partition-metal-eco cluster-metal-eco partition-metal-proof cluster-metal-proof
.PHONY: partition-metal-equivalence cluster-metal-equivalence metal-eco-rejects metal-splice-rejects

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

METAL_THREADS ?= 3
METAL_CPUS    ?= 12-14
METAL_JOBS    ?= 3

METAL_PARTITION := build/tsc_partition_metal
METAL_CLUSTER   := build/tsc_cluster_metal

# Each level starts from its kit update ECO, the layout that is taped out
METAL_START_tsc_partition ?= $(ECO_PARTITION)
METAL_START_tsc_cluster   ?= $(ECO_CLUSTER)
METAL_PATCH_tsc_partition ?= tests/cases/metal_partition.patch
METAL_PATCH_tsc_cluster   ?= tests/cases/metal_cluster.patch

metal_targets := $(METAL_PARTITION)/% $(METAL_CLUSTER)/% partition-metal-eco cluster-metal-eco \
                 partition-metal-proof cluster-metal-proof partition-metal-equivalence \
                 cluster-metal-equivalence metal-eco-rejects
$(metal_targets): THREADS = $(METAL_THREADS)
$(metal_targets): PIN     = taskset -c $(METAL_CPUS)

metal_env_tsc_cluster    = BLOCK_LEFS=$(ECO_PARTITION)/views/tsc_partition.lef PARTITION_VIEWS=$(ECO_PARTITION)/views
metal_inputs_tsc_cluster = $(ECO_PARTITION)/views/tsc_partition.lef $(ECO_PARTITION)/views/tsc_partition_slow.lib

# $(call metal_env,LEVEL,PATCH,FOLDER[,START])
metal_env = env TECH_TCL=$(ECO_TECH_TCL) LEVEL=$(1) BUILD_DIR=$(3) METAL_START=$(or $(4),$(METAL_START_$(1))) \
    METAL_PATCH=$(2) THREADS=$(THREADS) $(metal_env_$(1))

# $(call metal_patch,LEVEL,PATCH,FOLDER[,START]): spares mapped and rewired, the
# touched nets routed with all other wiring held, and their wires spliced
# into the patched DEF
metal_patch = mkdir -p $(3)/logs && \
    $(call logged,$(call metal_env,$(1),$(2),$(3),$(4)) $(call layout,flow/eco_metal.tcl),$(3)/logs/patch.log) && \
    $(call logged,$(call metal_env,$(1),$(2),$(3),$(4)) $(call layout,flow/eco_metal_route.tcl),$(3)/logs/route.log) && \
    $(call logged,python3 flow/splice_def.py --start $(or $(4),$(METAL_START_$(1)))/final.def --patched $(3)/patched.def \
        --scratch $(3)/scratch.def --nets $(3)/touched.txt --out $(3)/final.def,$(3)/logs/splice.log) && \
    $(call logged,$(call metal_env,$(1),$(2),$(3),$(4)) $(call layout,flow/eco_metal_final.tcl),$(3)/logs/final.log) && \
    grep -h "^metal: \|^route: \|CHECK PASS splice" $(3)/logs/patch.log $(3)/logs/route.log $(3)/logs/splice.log \
        $(3)/logs/final.log

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

build/%_metal/eco.stamp: $(ECO_TECH_DIR)/tech.mk FORCE
	@mkdir -p build/$*_metal/logs
	@$(STAMP) $@ --inputs $(METAL_START_$*)/final.odb $(METAL_START_$*)/final.def $(METAL_PATCH_$*) \
	    $(ECO_TECH_TCL) flow/$*/settings.tcl $(metal_inputs_$*) flow/eco_metal.tcl flow/eco_metal_route.tcl \
	    flow/splice_def.py flow/eco_metal_final.tcl \
	    --outputs build/$*_metal/final.def build/$*_metal/final.v build/$*_metal/final.odb \
	    -- '$(call metal_patch,$*,$(METAL_PATCH_$*),build/$*_metal)'

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The cluster's GDS takes the ECO'd partition's layout, which the cluster's
# metal ECO leaves as it is
metal_gds_tsc_partition = klayout -zz -r flow/gds.py -rd design=$(METAL_PARTITION)/final.def \
    -rd output=$(METAL_PARTITION)/final.gds -rd tech=$(KLAYOUT_TECH) \
    -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd "cells=$(CELL_GDS)" -rd "allow_empty=$(GDS_ALLOW_EMPTY)"
metal_gds_tsc_cluster = klayout -zz -r flow/tsc_cluster/merge_gds.py -rd layout_def=$(METAL_CLUSTER)/final.def \
    -rd gds=$(METAL_CLUSTER)/final.gds -rd tech=$(KLAYOUT_TECH) \
    -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(ECO_PARTITION)/views/tsc_partition.lef)" \
    -rd "cells=$(abspath $(ECO_PARTITION)/final.gds) $(CELL_GDS)" -rd "allow_empty=$(GDS_ALLOW_EMPTY)"

build/%_metal/gds.stamp: build/%_metal/eco.stamp FORCE
	@$(STAMP) $@ --inputs build/$*_metal/final.def $(eco_gds_inputs_$*) $(ECO_TECH_DIR)/tech.mk \
	    --settings "$(GDS_ALLOW_EMPTY)" --outputs build/$*_metal/final.gds \
	    -- '$(call logged,$(PIN) $(metal_gds_$*),build/$*_metal/logs/gds.log)'

partition-metal-eco: $(METAL_PARTITION)/gds.stamp

cluster-metal-eco: $(METAL_CLUSTER)/gds.stamp

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference is the kit update's netlist with the same patch made in
# generic logic: new gates and a new register instead of spare cells
metal_libs_tsc_partition = $(LIBS_SLOW) $(MACRO_LIBS)
metal_libs_tsc_cluster   = $(LIBS_SLOW) $(MACRO_LIBS) $(ECO_PARTITION)/views/tsc_partition_slow.lib

metal_clocks_tsc_partition = clk
metal_clocks_tsc_cluster   = clk pclk

# $(call metal_equivalence,LEVEL): the patched netlist equals the reference,
# and differs from the kit update's netlist, so that the change is seen
define metal_equivalence
@mkdir -p build/$(1)_metal/equivalence
python3 flow/eco_metal_reference.py --patch $(METAL_PATCH_$(1)) --netlist $(METAL_START_$(1))/final.v \
    --top $(1) --map build/$(1)_metal/reports/metal_map.rpt --out build/$(1)_metal/equivalence/reference.v
$(call netlist_equivalence,$(1),build/$(1)_metal/equivalence/reference.v,build/$(1)_metal/final.v,\
    $(metal_libs_$(1)),build/$(1)_metal/equivalence/run,$(metal_clocks_$(1)))
$(call netlist_difference,$(1),$(METAL_START_$(1))/final.v,build/$(1)_metal/final.v,\
    $(metal_libs_$(1)),build/$(1)_metal/equivalence/unpatched,$(metal_clocks_$(1)))
endef

partition-metal-equivalence: $(METAL_PARTITION)/eco.stamp
	$(call metal_equivalence,tsc_partition)

cluster-metal-equivalence: $(METAL_CLUSTER)/eco.stamp
	$(call metal_equivalence,tsc_cluster)

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# $(call metal_signoff,LEVEL,CONFIG,CHECKS)
metal_signoff = $(PIN) env -u CORE_PERIOD signoff run signoff/$(2).toml -j $(METAL_JOBS) --only $(3) \
    --out build/signoff/$(2)_$(subst $(comma),_,$(3))

comma := ,

# Equivalence with the generic patch, no base-layer change against the kit
# update's layout, and timing on the update's extraction at 943 and 833 ps.
# All three runs are made before the target fails, so that each gives its
# figures.
define metal_proof
@failed=0; \
$(call metal_signoff,$(1),$(1)_metal,frozen) || failed=$$((failed + 1)); \
$(call metal_signoff,$(1),$(1)_metal,slack$(comma)electrical) || failed=$$((failed + 1)); \
$(call metal_signoff,$(1),$(1)_metal_grade,slack$(comma)electrical) || failed=$$((failed + 1)); \
echo "metal: $$failed of 3 sign-off runs of $(1) failed"; test $$failed -eq 0
endef

partition-metal-proof: partition-metal-eco partition-metal-equivalence
	$(call metal_proof,tsc_partition)

cluster-metal-proof: cluster-metal-eco cluster-metal-equivalence
	$(call metal_proof,tsc_cluster)

# ----------------------------------------------------------------------------
# Rejected patches
# ----------------------------------------------------------------------------

METAL_REJECTS := $(CHECKS_OUT)/metal

# A patch that asks for a kind of gate with no spare in the layout must stop
# the stage before anything is written
metal-eco-rejects: $(ECO_TECH_DIR)/tech.mk
	@rm -rf $(METAL_REJECTS)/absent && mkdir -p $(METAL_REJECTS)/absent
	@if ( $(call metal_patch,tsc_partition,tests/cases/metal_absent_kind.patch,$(METAL_REJECTS)/absent) ) \
	        > $(METAL_REJECTS)/absent.log 2>&1; then \
	    cat $(METAL_REJECTS)/absent.log; echo "metal ECO took a patch whose kind has no spare"; exit 1; \
	elif ! grep -q "metal: no free spare of kind" $(METAL_REJECTS)/absent.log || \
	        test -e $(METAL_REJECTS)/absent/patched.def; then \
	    cat $(METAL_REJECTS)/absent.log; echo "metal ECO failed for another reason"; exit 1; \
	else \
	    grep -m1 "metal: no free spare of kind" $(METAL_REJECTS)/absent.log; \
	    echo "metal ECO rejects tests/cases/metal_absent_kind.patch"; \
	fi

# A net that changed without being touched, and a touched net left
# unrouted, must each stop the splice
metal-splice-rejects:
	@mkdir -p $(METAL_REJECTS)
	@if python3 flow/splice_def.py --start tests/cases/metal_splice_start.def \
	        --patched tests/cases/metal_splice_patched.def --scratch tests/cases/metal_splice_scratch.def \
	        --nets tests/cases/metal_splice_nets.txt --out $(METAL_REJECTS)/splice.def \
	        > $(METAL_REJECTS)/splice.log 2>&1; then \
	    cat $(METAL_REJECTS)/splice.log; echo "splice passed tests/cases/metal_splice_patched.def"; exit 1; \
	elif [ $$(grep -c "CHECK FAIL splice" $(METAL_REJECTS)/splice.log) -ne 2 ]; then \
	    cat $(METAL_REJECTS)/splice.log; echo "splice did not fail on both counts"; exit 1; \
	else \
	    grep "CHECK FAIL splice" $(METAL_REJECTS)/splice.log; echo "splice rejects tests/cases/metal_splice_patched.def"; \
	fi

check-rejects: metal-eco-rejects metal-splice-rejects
