# ----------------------------------------------------------------------------
# derive.mk   Revision B's metal patch derived from its synthesis
# ----------------------------------------------------------------------------

.PHONY: revision-b-derive derive-rejects

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The Makefile includes this file ahead of eco.mk and revision_b.mk, so the
# paths that targets and prerequisites need are spelled out here
REVB_DERIVE    := build/revision_b/derive
DERIVE_REJECTS  = $(CHECKS_OUT)/derive

# The taped-out layout with its DEF, the revised synthesis, the kit's SS
# Liberty, the cell sizes and the update's wire capacitance
derive_inputs = $(ECO_CLUSTER)/final.v $(ECO_CLUSTER)/final.def $(REVB)/synth.v $(LIBS_SLOW) $(CELL_LEFS) \
    $(ECO_TECH_DIR)/set_rc.tcl

# $(call derive_on,START,REVISED,FOLDER,OPTIONS): the patch that takes the
# layout in folder START to the revised synthesis
derive_on = python3 flow/eco_derive.py --layout $(1)/final.v --def $(1)/final.def \
    --revised $(2) --liberty $(LIBS_SLOW) --lef $(CELL_LEFS) --rc $(ECO_TECH_DIR)/set_rc.tcl \
    --folder $(3) $(4)

# $(call derive,FOLDER,OPTIONS)
derive = $(call derive_on,$(ECO_CLUSTER),$(REVB)/synth.v,$(1),$(2))

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

revision-b-derive: $(REVB_DERIVE)/derive.stamp

$(REVB_DERIVE)/derive.stamp: build/revision_b/synth.stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --inputs $(derive_inputs) flow/eco_derive.py \
	    --outputs $(@D)/metal.patch $(@D)/derive.rpt $(@D)/touched_estimate.txt \
	    -- '$(call logged,$(PIN) $(call derive,$(@D)),$(@D)/derive.log) && grep "^derive: " $(@D)/derive.log | tail -4'

# ----------------------------------------------------------------------------
# Rejected input
# ----------------------------------------------------------------------------

derive-rejects: PIN = taskset -c $(REVB_CPUS)

# An earlier patch that holds every spare of a kind this one needs must stop
# the derivation before anything is written
derive-rejects: build/revision_b/synth.stamp
	@rm -rf $(DERIVE_REJECTS)/taken && mkdir -p $(DERIVE_REJECTS)/taken
	@if ( $(PIN) $(call derive,$(DERIVE_REJECTS)/taken,--used tests/cases/derive_spares_taken.txt) ) \
	        > $(DERIVE_REJECTS)/taken.log 2>&1; then \
	    cat $(DERIVE_REJECTS)/taken.log; echo "derivation took spares that an earlier patch holds"; exit 1; \
	elif ! grep -q "derive: no free spare of kind" $(DERIVE_REJECTS)/taken.log || \
	        test -e $(DERIVE_REJECTS)/taken/metal.patch; then \
	    cat $(DERIVE_REJECTS)/taken.log; echo "derivation failed for another reason"; exit 1; \
	else \
	    grep -m1 "derive: no free spare of kind" $(DERIVE_REJECTS)/taken.log; \
	    echo "derivation rejects tests/cases/derive_spares_taken.txt"; \
	fi

check-rejects: derive-rejects
