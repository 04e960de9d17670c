# ----------------------------------------------------------------------------
# Makefile   Technology set-up, flow stages and flow checks
# ----------------------------------------------------------------------------

include tools/tools.mk
-include tools/sim.mk
-include mk/*.mk

.DEFAULT_GOAL := help
.PHONY: FORCE help tech
.PHONY: partition-synth partition-floorplan partition-global partition-place partition-cts
.PHONY: partition-global-route partition-route partition-final partition-gds
.PHONY: partition-image partition-routed-image partition-abstract partition-views partition-cycles
.PHONY: ci-flow ci-equivalence ci-floorplan-check floorplan-check-rejects hold-classes

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

VARIANT   ?= base
FLOW_HOME ?= /opt/orfs/flow

# Core period in ps at which synthesis, layout, the ECO and the own checks
# close and time both levels: the 1.20 GHz grade. The SDC reads it as
# CORE_PERIOD and takes 943 ps without it, so sign-off runs unset it and
# each configuration names its own.
CLOSURE_PERIOD ?= 833
export CORE_PERIOD := $(CLOSURE_PERIOD)
TECH_DIR  := build/tech/$(VARIANT)
TECH_TCL  := $(TECH_DIR)/tech.tcl
STAMP     := python3 flow/stamp.py
CHECK_LOG := python3 flow/check_log.py

PARTITION      := build/tsc_partition
PARTITION_RTL  ?= $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/sram/*.sv)) \
                  rtl/common/tsc_clock_gate.sv
SDC_tsc_partition := constraints/tsc_partition.sdc

FLOW_COMMON := flow/common.tcl flow/checks.tcl flow/check_log.py

-include $(TECH_DIR)/tech.mk

help:
	@echo "make tech                  technology set-up (VARIANT=base or update)"
	@echo "make partition-place       partition synthesis to detailed placement"
	@echo "make partition-cts         clock tree and repair at both corners"
	@echo "make partition-route       global and detailed route with fillers"
	@echo "make partition-final       repair on extracted parasitics, final database"
	@echo "make partition-gds         final GDS merged with the cells' layouts"
	@echo "make partition-image       layout picture of the placed partition"
	@echo "make partition-routed-image  layout picture of the routed partition"
	@echo "make partition-views       hand-off views of the routed partition"
	@echo "make partition-cycles      level cycles A and C at each feature bank"
	@echo "make hold-classes          hold buffers by class (HOLD_LEVEL, HOLD_STAGE)"
	@echo "make partition-update-timing  routed timing with the kit update's wire capacitance"
	@echo "make cluster-update-timing    the same for the cluster"
	@echo "make ci-flow               synthesis, floorplan and global placement with checks"
	@echo "make ci-equivalence        equivalence of the ci-flow netlist with the RTL"
	@echo "make equivalence-rejects   the equivalence check on a changed gate and on an x"
	@echo "make ci-floorplan-check    floorplan and scan targets of the placed partition"

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

tech: $(TECH_DIR)/tech.stamp

# The set-up writes the make settings that this file includes, so make reads
# them again once they change
$(TECH_DIR)/tech.mk: FORCE
	@mkdir -p $(TECH_DIR)
	@$(STAMP) $(TECH_DIR)/tech.stamp --inputs flow/tech/setup.py --settings "$(VARIANT)" \
	    --outputs $(TECH_TCL) $(TECH_DIR)/tech.mk \
	    -- python3 flow/tech/setup.py --variant $(VARIANT) --out $(TECH_DIR)

$(TECH_DIR)/tech.stamp $(TECH_TCL): $(TECH_DIR)/tech.mk

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call logged,COMMAND,LOG): runs a command into its log, and on failure
# shows the end of the log
logged = ( $(1) ) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# $(call stage,NAME): one layout stage of the level in $*
stage = $(call logged,env TECH_TCL=$(TECH_TCL) LEVEL=$* BUILD_DIR=build/$* FLOW_SDC=$(SDC_$*) \
            $(call layout,flow/$(1).tcl),build/$*/logs/$(1).log) && \
        $(CHECK_LOG) build/$*/logs/$(1).log

layout_inputs = $(FLOW_COMMON) $(SDC_$*) $(TECH_TCL) flow/$*/settings.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

partition-synth: $(PARTITION)/synth.stamp

# The equivalence reference is written from the same sources in the same
# step, so that both sides of the check see one version of the RTL
$(PARTITION)/synth.stamp: $(TECH_DIR)/tech.stamp FORCE
	@mkdir -p $(@D)/logs $(@D)/equivalence
	@printf '%s\n' $(PARTITION_RTL) > $(@D)/sources.f
	@$(STAMP) $@ --inputs $(PARTITION_RTL) $(SDC_tsc_partition) $(SYNTH_SCRIPT) $(TECH_TCL) $(@D)/sources.f \
	    --settings "$(SYNTH_EFFORT)" --outputs $(@D)/synth.v $(@D)/equivalence/reference.v \
	    -- '$(call logged,$(call synthesize,tsc_partition,$(@D)/sources.f,$(SDC_tsc_partition),$(@D)/synthesis),$(@D)/logs/synth.log) && \
	        $(call logged,$(call reference,tsc_partition,$(@D)/sources.f,$(@D)/equivalence/reference.v,$(LIBS_SLOW) $(MACRO_LIBS),scan_out),$(@D)/logs/reference.log) && \
	        cp $(@D)/synthesis/synth.v $(@D)/synth.v && \
	        python3 flow/count_cells.py $(@D)/synthesis/cells.rpt | tee $(@D)/synthesis/cell_count.txt'

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

partition-floorplan:    $(PARTITION)/floorplan.stamp
partition-global:       $(PARTITION)/global.stamp
partition-place:        $(PARTITION)/placed.stamp
partition-cts:          $(PARTITION)/cts.stamp
partition-global-route: $(PARTITION)/global_route.stamp
partition-route:        $(PARTITION)/routed.stamp
partition-final:        $(PARTITION)/final.stamp
partition-gds:          $(PARTITION)/gds.stamp

build/%/floorplan.stamp: build/%/synth.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/synth.v $(layout_inputs) flow/floorplan.tcl flow/$*/floorplan.tcl \
	    --outputs build/$*/floorplan.odb -- '$(call stage,floorplan)'

build/%/scan.stamp: build/%/floorplan.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/floorplan.def build/$*/floorplan.v $(layout_inputs) flow/scan.tcl \
	    --outputs build/$*/scan.odb -- '$(call stage,scan)'

build/%/grid.stamp: build/%/scan.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/scan.def build/$*/scan.v $(layout_inputs) flow/grid.tcl flow/$*/grid.tcl \
	    --outputs build/$*/grid.odb -- '$(call stage,grid)'

build/%/global.stamp: build/%/grid.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/grid.def build/$*/grid.v $(layout_inputs) flow/place_global.tcl \
	    flow/spares.tcl flow/scan_stitch.tcl --outputs build/$*/global.odb -- '$(call stage,place_global)'

build/%/placed.stamp: build/%/global.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/global.def build/$*/global.v $(layout_inputs) flow/place_detail.tcl \
	    --outputs build/$*/placed.odb -- '$(call stage,place_detail)'

build/%/cts.stamp: build/%/placed.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/placed.def build/$*/placed.v $(layout_inputs) flow/cts.tcl \
	    --outputs build/$*/cts.odb -- '$(call stage,cts)'

build/%/global_route.stamp: build/%/cts.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/cts.def build/$*/cts.v $(layout_inputs) flow/route_global.tcl \
	    --outputs build/$*/global_route.odb -- '$(call stage,route_global)'

build/%/routed.stamp: build/%/global_route.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/global_route.def build/$*/global_route.v $(layout_inputs) \
	    flow/route_detail.tcl --outputs build/$*/routed.odb -- '$(call stage,route_detail)'

# The repair on extracted parasitics writes the final database, unchanged
# where the routed design meets timing
build/%/final.stamp: build/%/routed.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/routed.def build/$*/routed.v $(layout_inputs) flow/eco.tcl \
	    --outputs build/$*/final.odb build/$*/final.def build/$*/final.v -- '$(call stage,eco)'

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The macros have no layout in the kit, so they stay as their LEF pins
GDS_ALLOW_EMPTY ?= fake.*

build/%/gds.stamp: build/%/final.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/final.def flow/gds.py $(TECH_DIR)/tech.mk \
	    --settings "$(GDS_ALLOW_EMPTY)" --outputs build/$*/final.gds \
	    -- '$(call logged,$(PIN) klayout -zz -r flow/gds.py -rd design=build/$*/final.def \
	        -rd output=build/$*/final.gds -rd tech=$(KLAYOUT_TECH) -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	        -rd "cells=$(CELL_GDS)" -rd "allow_empty=$(GDS_ALLOW_EMPTY)",build/$*/logs/gds.log)'

# ----------------------------------------------------------------------------
# Picture and views
# ----------------------------------------------------------------------------

IMAGE_RESOLUTION ?= 0.15

partition-image: $(PARTITION)/placed.stamp
	$(call logged,env QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_TCL) IMAGE_DEF=$(PARTITION)/placed.def \
	    IMAGE_PNG=$(PARTITION)/placed.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	    openroad -no_splash -exit flow/image.tcl,$(PARTITION)/logs/image.log)
	@echo "picture: $(PARTITION)/placed.png"

# The routed partition, signal and clock wires over the cells, coarse
# enough to stay a small file
ROUTED_IMAGE_RESOLUTION ?= 0.35

partition-routed-image: $(PARTITION)/final.stamp
	$(call logged,env QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_TCL) IMAGE_DEF=$(PARTITION)/final.def \
	    IMAGE_PNG=$(PARTITION)/routed.png IMAGE_RESOLUTION=$(ROUTED_IMAGE_RESOLUTION) \
	    $(PIN) openroad -no_splash -exit flow/image.tcl,$(PARTITION)/logs/routed_image.log)
	@echo "picture: $(PARTITION)/routed.png"

partition-views partition-abstract: $(PARTITION)/views.stamp

VIEW_CORNERS := slow typical fast

# Block LEF, netlist and SDC, a Liberty view and a SPEF for each corner, and
# the GDS, all of the routed block
build/%/views.stamp: build/%/gds.stamp FORCE
	@$(STAMP) $@ --inputs build/$*/final.def build/$*/final.v build/$*/final.gds $(layout_inputs) \
	    flow/abstract.tcl \
	    --outputs build/$*/views/$*.lef build/$*/views/$*.v build/$*/views/$*.sdc build/$*/views/$*.gds \
	    $(foreach corner,$(VIEW_CORNERS),build/$*/views/$*_$(corner).lib build/$*/views/$*_$(corner).spef) \
	    -- 'mkdir -p build/$*/views && for corner in $(VIEW_CORNERS); do \
	        $(call logged,env TECH_TCL=$(TECH_TCL) LEVEL=$* BUILD_DIR=build/$* FLOW_SDC=$(SDC_$*) \
	            VIEW_CORNER=$$corner $(call layout,flow/abstract.tcl),build/$*/logs/abstract_$$corner.log) \
	        || exit 1; done && cp build/$*/final.gds build/$*/views/$*.gds'

# Cycles A and C of the level stages at every bank, farthest bank first
partition-cycles: $(PARTITION)/placed.stamp
	@mkdir -p $(PARTITION)/reports
	$(call logged,env TECH_TCL=$(TECH_TCL) LEVEL=tsc_partition BUILD_DIR=$(PARTITION) \
	    FLOW_SDC=$(SDC_tsc_partition) $(call layout,flow/tsc_partition/report_cycles.tcl),\
	    $(PARTITION)/logs/report_cycles.log)
	@sed -n '/^cycles:/,/cycle C/p' $(PARTITION)/logs/report_cycles.log | tee $(PARTITION)/reports/cycles.rpt

# Hold buffers by class (scan, input port, macro pin, functional) in one
# stage's database: make hold-classes HOLD_LEVEL=tsc_partition HOLD_STAGE=cts
HOLD_LEVEL ?= tsc_partition
HOLD_STAGE ?= final

hold-classes:
	@test -f build/$(HOLD_LEVEL)/$(HOLD_STAGE).odb || { echo "hold: no build/$(HOLD_LEVEL)/$(HOLD_STAGE).odb"; exit 1; }
	@env TECH_TCL=$(TECH_TCL) HOLD_DB=build/$(HOLD_LEVEL)/$(HOLD_STAGE).odb $(call layout,flow/hold_classes.tcl) \
	    2>&1 | grep "^hold:" | tee build/$(HOLD_LEVEL)/reports/hold_classes_$(HOLD_STAGE).rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Synthesis, floorplan and global placement of the partition; each stage
# stops on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin
ci-flow: $(PARTITION)/global.stamp
	@grep -h "CHECK" $(PARTITION)/logs/floorplan.log $(PARTITION)/logs/grid.log \
	    $(PARTITION)/logs/place_global.log

EQUIVALENCE := $(PARTITION)/equivalence

ci-equivalence: $(PARTITION)/global.stamp
	$(call logged,env TECH_TCL=$(TECH_TCL) LEVEL=tsc_partition BUILD_DIR=$(PARTITION) \
	    FLOW_SDC=$(SDC_tsc_partition) EQUIVALENCE_STAGE=global \
	    EQUIVALENCE_NETLIST=$(EQUIVALENCE)/netlist.v $(call layout,flow/equivalence_netlist.tcl),\
	    $(PARTITION)/logs/equivalence_netlist.log)
	$(call equivalence,tsc_partition,$(EQUIVALENCE)/reference.v,$(EQUIVALENCE)/netlist.v,\
	    $(PARTITION)/synthesis/stages,$(LIBS_SLOW) $(MACRO_LIBS),$(EQUIVALENCE)/run)

# ----------------------------------------------------------------------------
# Equivalence check rejects
# ----------------------------------------------------------------------------

# Both read the inputs of ci-equivalence. The check exits 1 on a difference
# and 2 where it finds no answer, and anything above 2 means it did not run.
EQUIVALENCE_REJECTS := build/equivalence_rejects
REJECTS_STAGES      := $(PARTITION)/synthesis/stages
REJECTS_LIBS         = $(LIBS_SLOW) $(MACRO_LIBS)

equivalence-rejects: equivalence-rejects-gate equivalence-rejects-x

$(EQUIVALENCE_REJECTS)/mutants.stamp: tests/flow/equivalence_mutants.py \
                                      $(EQUIVALENCE)/reference.v $(EQUIVALENCE)/netlist.v
	@mkdir -p $(@D)
	python3 tests/flow/equivalence_mutants.py --reference $(EQUIVALENCE)/reference.v \
	    --netlist $(EQUIVALENCE)/netlist.v --out $(@D)
	@touch $@

# One AND gate of the netlist made an OR
equivalence-rejects-gate: $(EQUIVALENCE_REJECTS)/mutants.stamp
	@$(call equivalence,tsc_partition,$(EQUIVALENCE)/reference.v,$(<D)/gate_netlist.v,\
	    $(REJECTS_STAGES),$(REJECTS_LIBS),$(<D)/gate) > $(<D)/gate.log 2>&1; \
	status=$$?; tail -1 $(<D)/gate.log; \
	if [ $$status -ne 1 ]; then echo "equivalence check did not reject the changed gate"; exit 1; fi; \
	echo "equivalence check rejects the changed gate"

# The reference reads the loader's buffer bits one entry past a shortened
# array, so it holds x at the last entry. An x that reaches a pin must never
# pass, and a search that ends without an answer is enough to show that.
equivalence-rejects-x: EQUIVALENCE_BUDGET := 150
equivalence-rejects-x: $(EQUIVALENCE_REJECTS)/mutants.stamp
	@$(call equivalence,tsc_partition,$(<D)/x_reference.v,$(EQUIVALENCE)/netlist.v,\
	    $(REJECTS_STAGES),$(REJECTS_LIBS),$(<D)/x) > $(<D)/x.log 2>&1; \
	status=$$?; tail -1 $(<D)/x.log; \
	if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "equivalence check passed or did not run on an x"; exit 1; fi; \
	echo "equivalence check does not pass the x of a read past its end"

FLOORPLAN_CHECK := python3 flow/check_floorplan.py --tech $(TECH_TCL) --settings flow/tsc_partition/settings.tcl

# Held on the legal placement, since global placement may still leave
# cells in a keep-out
ci-floorplan-check: $(PARTITION)/placed.stamp
	$(FLOORPLAN_CHECK) --def $(PARTITION)/placed.def

# The check must reject a floorplan that breaks its targets
floorplan-check-rejects:
	@if $(FLOORPLAN_CHECK) --def tests/flow/bad_floorplan.def > build/floorplan_check_bad.log 2>&1; then \
	    cat build/floorplan_check_bad.log; echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    grep "CHECK FAIL" build/floorplan_check_bad.log; echo "floorplan check rejects the bad floorplan"; \
	fi

FORCE:

# Stamps of the pattern rules are kept, or make would delete them as
# intermediate files
.SECONDARY:
