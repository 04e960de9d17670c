# ----------------------------------------------------------------------------
# spares.mk   Spare cells kept by the ECO and their reach
# ----------------------------------------------------------------------------

.PHONY: check-spares check-spares-rejects check-spare-reach check-spare-reach-rejects check-spares-synthetic

check-rejects: check-spares-rejects check-spare-reach-rejects

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SPARES_OUT     := $(CHECKS_OUT)/spares
SPARES_REJECTS := $(SPARES_OUT)/rejects

SPARES_PARTITION_FROZEN ?= build/tsc_partition/final.def
SPARES_PARTITION_ECO    ?= build/tsc_partition_update/final.def
SPARES_CLUSTER_FROZEN   ?= build/tsc_cluster/final.def
SPARES_CLUSTER_ECO      ?= build/tsc_cluster_update/final.def

# Greatest distance from a cell's centre to the nearest free spare of each
# kind. The cluster's cells stand only in its strips, gaps and channels, so
# its groups lie further apart.
REACH_PARTITION_UM ?= 40
REACH_CLUSTER_UM   ?= 80

SPARES      = python3 tests/checks/spares.py
SPARE_REACH = python3 tests/checks/spare_reach.py --lef $(CELL_LEFS) $(MACRO_LEFS) $(CLUSTER_BLOCK_LEF)
SPARE_CASES = python3 tests/checks/spare_cases.py

# Bad inputs and the line that each must fail with
spares_shifted_reason := SPARES FAIL: tsc_partition: spare_\S+ placement
spares_rewired_reason := SPARES FAIL: tsc_partition: spare_\S+ pin \S+ on \S+, was spare_
spares_none_reason    := SPARES FAIL: tsc_partition: \S+ holds 0 spare cells and 0 ties
spares_reach_reason    = REACH FAIL: tsc_partition: distance to a free \S+ spare \S+ um at \S+, over $(REACH_PARTITION_UM) um

spares_against_frozen = $(SPARES) --level $(SPARES_PARTITION_FROZEN)
spares_bare           = $(SPARES_REJECTS)/bare
spares_west           = $(SPARES_REJECTS)/west_cleared.def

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
# Reach of the free spares
# ----------------------------------------------------------------------------

check-spare-reach:
	$(SPARE_REACH) --layout $(SPARES_PARTITION_FROZEN) $(REACH_PARTITION_UM) \
	    --layout $(SPARES_PARTITION_ECO) $(REACH_PARTITION_UM) \
	    --layout $(SPARES_CLUSTER_FROZEN) $(REACH_CLUSTER_UM) --layout $(SPARES_CLUSTER_ECO) $(REACH_CLUSTER_UM)

# The frozen partition without the groups of its west half
check-spare-reach-rejects:
	@mkdir -p $(SPARES_REJECTS)
	@$(SPARE_CASES) clear --region west $(SPARES_PARTITION_FROZEN) $(spares_west)
	@$(call spares_reject,west,$(SPARE_REACH) --layout $(spares_west) $(REACH_PARTITION_UM),$(spares_reach_reason))

# ----------------------------------------------------------------------------
# Layouts without spares
# ----------------------------------------------------------------------------

# Both checks and their bad inputs on copies of the four layouts with spare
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
	$(MAKE) --no-print-directory check-spares check-spare-reach check-spares-rejects check-spare-reach-rejects \
	    CHECKS_OUT=$(SPARES_SYNTHETIC) \
	    SPARES_PARTITION_FROZEN=$(SPARES_SYNTHETIC)/tsc_partition.def \
	    SPARES_PARTITION_ECO=$(SPARES_SYNTHETIC)/tsc_partition_update.def \
	    SPARES_CLUSTER_FROZEN=$(SPARES_SYNTHETIC)/tsc_cluster.def \
	    SPARES_CLUSTER_ECO=$(SPARES_SYNTHETIC)/tsc_cluster_update.def
