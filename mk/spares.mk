# ----------------------------------------------------------------------------
# spares.mk   Spare cells kept by the ECO and their reach
# ----------------------------------------------------------------------------

.PHONY: check-spares check-spares-rejects check-spares-synthetic

check-rejects: check-spares-rejects

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SPARES_OUT     := $(CHECKS_OUT)/spares
SPARES_REJECTS := $(SPARES_OUT)/rejects

SPARES_PARTITION_FROZEN ?= build/tsc_partition/final.def
SPARES_PARTITION_ECO    ?= build/tsc_partition_update/final.def
SPARES_CLUSTER_FROZEN   ?= build/tsc_cluster/final.def
SPARES_CLUSTER_ECO      ?= build/tsc_cluster_update/final.def

SPARES      = python3 tests/checks/spares.py
SPARE_CASES = python3 tests/checks/spare_cases.py

# Bad inputs and the line that each must fail with
spares_shifted_reason := SPARES FAIL: tsc_partition: spare_\S+ placement
spares_rewired_reason := SPARES FAIL: tsc_partition: spare_\S+ pin \S+ on \S+, was spare_
spares_none_reason    := SPARES FAIL: tsc_partition: \S+ holds 0 spare cells and 0 ties

spares_against_frozen = $(SPARES) --level $(SPARES_PARTITION_FROZEN)
spares_bare           = $(SPARES_REJECTS)/bare

# $(call spares_reject,NAME,COMMAND,REASON): the check must fail once, with
# a line that matches the reason
spares_reject = log=$(SPARES_REJECTS)/$(1).log; \
    if $(2) > $$log 2>&1; then cat $$log; echo "spare check passed $(1)"; exit 1; \
    elif [ $$(grep -c " FAIL: " $$log) -ne 1 ] || ! grep -Eq "$(3)" $$log; then \
        cat $$log; echo "spare check failed $(1) for another reason"; exit 1; \
    else echo "rejects $(1): $$(grep -m1 ' FAIL: ' $$log)"; fi

# ----------------------------------------------------------------------------
# Spares kept by the kit update ECO
# ----------------------------------------------------------------------------

check-spares:
	$(SPARES) --level $(SPARES_PARTITION_FROZEN) $(SPARES_PARTITION_ECO) \
	    --level $(SPARES_CLUSTER_FROZEN) $(SPARES_CLUSTER_ECO)

# Copies of the partition's ECO'd layout with one spare gate moved by a
# site, with one of its inputs taken off its tie onto a logic net, and of
# both layouts with every spare group removed
check-spares-rejects:
	@mkdir -p $(SPARES_REJECTS)
	@$(SPARE_CASES) shift $(SPARES_PARTITION_ECO) $(SPARES_REJECTS)/shifted.def
	@$(call spares_reject,shifted,$(spares_against_frozen) $(SPARES_REJECTS)/shifted.def,$(spares_shifted_reason))
	@$(SPARE_CASES) rewire $(SPARES_PARTITION_ECO) $(SPARES_REJECTS)/rewired.def
	@$(call spares_reject,rewired,$(spares_against_frozen) $(SPARES_REJECTS)/rewired.def,$(spares_rewired_reason))
	@$(SPARE_CASES) clear --region all $(SPARES_PARTITION_FROZEN) $(spares_bare)_frozen.def
	@$(SPARE_CASES) clear --region all $(SPARES_PARTITION_ECO) $(spares_bare)_eco.def
	@$(call spares_reject,bare,$(SPARES) --level $(spares_bare)_frozen.def $(spares_bare)_eco.def,$(spares_none_reason))

# ----------------------------------------------------------------------------
# Layouts without spares
# ----------------------------------------------------------------------------

# The check and its bad inputs on copies of the four layouts with spare
# groups laid at fill cells on a square grid, for layouts that hold none.
# The groups are not legally placed and serve these checks only.
SPARES_SYNTHETIC        := $(SPARES_OUT)/synthetic
SPARES_PARTITION_PITCH  ?= 22
SPARES_CLUSTER_PITCH    ?= 40

check-spares-synthetic:
	@mkdir -p $(SPARES_SYNTHETIC)
	$(SPARE_CASES) groups --lef $(CELL_LEFS) --pitch $(SPARES_PARTITION_PITCH) $(SPARES_PARTITION_FROZEN) \
	    $(SPARES_SYNTHETIC)/tsc_partition.def
	$(SPARE_CASES) groups --lef $(CELL_LEFS) --pitch $(SPARES_PARTITION_PITCH) $(SPARES_PARTITION_ECO) \
	    $(SPARES_SYNTHETIC)/tsc_partition_update.def
	$(SPARE_CASES) groups --lef $(CELL_LEFS) --pitch $(SPARES_CLUSTER_PITCH) $(SPARES_CLUSTER_FROZEN) \
	    $(SPARES_SYNTHETIC)/tsc_cluster.def
	$(SPARE_CASES) groups --lef $(CELL_LEFS) --pitch $(SPARES_CLUSTER_PITCH) $(SPARES_CLUSTER_ECO) \
	    $(SPARES_SYNTHETIC)/tsc_cluster_update.def
	$(MAKE) --no-print-directory check-spares check-spares-rejects \
	    CHECKS_OUT=$(SPARES_SYNTHETIC) \
	    SPARES_PARTITION_FROZEN=$(SPARES_SYNTHETIC)/tsc_partition.def \
	    SPARES_PARTITION_ECO=$(SPARES_SYNTHETIC)/tsc_partition_update.def \
	    SPARES_CLUSTER_FROZEN=$(SPARES_SYNTHETIC)/tsc_cluster.def \
	    SPARES_CLUSTER_ECO=$(SPARES_SYNTHETIC)/tsc_cluster_update.def
