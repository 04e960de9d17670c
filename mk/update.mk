# ----------------------------------------------------------------------------
# update.mk   Routed timing margin for the late kit update
# ----------------------------------------------------------------------------

.PHONY: partition-update-timing cluster-update-timing
.PHONY: partition-update-reproduce cluster-update-reproduce update-timing-rejects

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

UPDATE           := build/update
UPDATE_MODE      ?= func
UPDATE_SCALE     ?= 1.15
UPDATE_TOLERANCE ?= 5
UPDATE_VIEWS     ?= build/tsc_partition/views
UPDATE_THREADS   ?= 4
UPDATE_CPUS      ?= 0-3
UPDATE_HELPER    := python3 flow/update_timing.py
UPDATE_BANS      := $(UPDATE)/tech/update/dont_use.txt
UPDATE_TECH      := $(UPDATE)/tech/base/tech.mk $(UPDATE)/tech/update/tech.mk

update_targets := partition-update-timing cluster-update-timing partition-update-reproduce \
                  cluster-update-reproduce update-timing-rejects
$(update_targets): THREADS = $(UPDATE_THREADS)
$(update_targets): PIN     = taskset -c $(UPDATE_CPUS)

# Inputs of each level, never rebuilt from here: the routed databases
# belong to the levels' own flows
update_inputs_tsc_partition := build/tsc_partition/final.odb build/tsc_partition/final.v \
                               constraints/tsc_partition.sdc
update_inputs_tsc_cluster   := build/tsc_cluster/final.odb build/tsc_cluster/final.v \
                               constraints/tsc_cluster.sdc \
                               $(UPDATE_VIEWS)/tsc_partition_slow.lib $(UPDATE_VIEWS)/tsc_partition_fast.lib
update_env_tsc_cluster      := PARTITION_VIEWS=$(UPDATE_VIEWS)
update_log_tsc_partition    := build/tsc_partition/logs/eco.log
update_log_tsc_cluster      := build/tsc_cluster/logs/final.log

# ----------------------------------------------------------------------------
# Technology of both variants
# ----------------------------------------------------------------------------

# Each variant is set up in a folder of its own, so that the runs here never
# rewrite the set-up that a running flow stage reads
$(UPDATE)/tech/%/tech.mk: flow/tech/setup.py
	@mkdir -p $(@D)
	python3 flow/tech/setup.py --variant $* --out $(@D)

# ----------------------------------------------------------------------------
# Timing runs
# ----------------------------------------------------------------------------

# $(call update_need,FILES): stops at the first missing input
update_need = for file in $(1); do test -f $$file || { echo "update: missing input $$file"; exit 1; }; done

# $(call update_dir,LEVEL,VARIANT,MODE)
update_dir = $(UPDATE)/$(1)/$(2)_$(3)

# $(call update_run,LEVEL,VARIANT,MODE): one timing run of the level's final
# database, skipped while its inputs are unchanged. The flow mode leaves
# SIGNOFF_MODE unset, as the layout stages do.
update_run = mkdir -p $(call update_dir,$(1),$(2),$(3)) && \
    $(STAMP) $(call update_dir,$(1),$(2),$(3))/timing.stamp \
    --inputs $(update_inputs_$(1)) flow/update_timing.tcl $(UPDATE)/tech/$(2)/tech.tcl \
    --settings "$(3)" --outputs $(call update_dir,$(1),$(2),$(3))/timing.rpt \
    -- '$(call logged,env TECH_TCL=$(UPDATE)/tech/$(2)/tech.tcl LEVEL=$(1) BUILD_DIR=build/$(1) \
        FLOW_SDC=constraints/$(1).sdc UPDATE_OUT=$(call update_dir,$(1),$(2),$(3)) \
        $(if $(filter flow,$(3)),,SIGNOFF_MODE=$(3)) $(update_env_$(1)) \
        $(call layout,flow/update_timing.tcl),$(call update_dir,$(1),$(2),$(3))/timing.log)'

# $(call update_level,LEVEL): scaled rules, banned cells, base and update
# runs, and the report of the level
define update_level
@$(call update_need,$(update_inputs_$(1)))
@mkdir -p $(UPDATE)/$(1)
@$(UPDATE_HELPER) rules --base $(UPDATE)/tech/base --update $(UPDATE)/tech/update --scale $(UPDATE_SCALE) \
    > $(UPDATE)/$(1)/rules.rpt || { cat $(UPDATE)/$(1)/rules.rpt; exit 1; }
@$(UPDATE_HELPER) bans --list $(UPDATE_BANS) --netlist build/$(1)/final.v > $(UPDATE)/$(1)/bans.rpt
@$(call update_run,$(1),base,$(UPDATE_MODE))
@$(call update_run,$(1),update,$(UPDATE_MODE))
@$(UPDATE_HELPER) compare --base $(call update_dir,$(1),base,$(UPDATE_MODE))/timing.rpt \
    --update $(call update_dir,$(1),update,$(UPDATE_MODE))/timing.rpt --out $(UPDATE)/$(1)/compare.rpt > /dev/null
@{ echo "== rules"; cat $(UPDATE)/$(1)/rules.rpt; echo; echo "== banned cells"; cat $(UPDATE)/$(1)/bans.rpt; \
   echo; echo "== update run"; cat $(call update_dir,$(1),update,$(UPDATE_MODE))/timing.rpt; \
   echo; echo "== base against update, ps"; cat $(UPDATE)/$(1)/compare.rpt; } > $(UPDATE)/$(1)/update_timing.rpt
@cat $(UPDATE)/$(1)/update_timing.rpt
@echo "report: $(UPDATE)/$(1)/update_timing.rpt"
endef

partition-update-timing: $(UPDATE_TECH)
	$(call update_level,tsc_partition)

cluster-update-timing: $(UPDATE_TECH)
	$(call update_level,tsc_cluster)

# ----------------------------------------------------------------------------
# Base reproduction
# ----------------------------------------------------------------------------

# The same script on the base kit, in the flow's own mode, against the last
# figures that the level's flow printed for its final database
define update_reproduce
@$(call update_need,$(update_inputs_$(1)) $(update_log_$(1)))
@$(call update_run,$(1),base,flow)
$(UPDATE_HELPER) reproduce --report $(call update_dir,$(1),base,flow)/timing.rpt \
    --log $(update_log_$(1)) --tolerance $(UPDATE_TOLERANCE)
endef

partition-update-reproduce: $(UPDATE)/tech/base/tech.mk
	$(call update_reproduce,tsc_partition)

cluster-update-reproduce: $(UPDATE)/tech/base/tech.mk
	$(call update_reproduce,tsc_cluster)

# ----------------------------------------------------------------------------
# Rejected inputs
# ----------------------------------------------------------------------------

UPDATE_REJECTS := $(UPDATE)/rejects

# $(call update_reject,COMMAND,NAME): the command must fail
update_reject = if ( $(1) ) > $(UPDATE_REJECTS)/$(2).log 2>&1; then cat $(UPDATE_REJECTS)/$(2).log; \
    echo "update: $(2) accepted a bad input"; exit 1; else grep -m 3 "CHECK FAIL\|update:" $(UPDATE_REJECTS)/$(2).log; \
    echo "update: $(2) rejects its bad input"; fi

# Base rules posing as the update's, a netlist with a banned cell, a level
# without its database, and the update's slack posing as the flow's own
update-timing-rejects: partition-update-timing
	@mkdir -p $(UPDATE_REJECTS)/empty
	@printf '%s\n' 'module banned (a, y);' '  input a;' '  output y;' \
	    '  INVxp33_ASAP7_75t_SL u_inverter (.A(a), .Y(y));' 'endmodule' > $(UPDATE_REJECTS)/banned.v
	@$(call update_reject,$(UPDATE_HELPER) rules --base $(UPDATE)/tech/base --update $(UPDATE)/tech/base,rules)
	@$(call update_reject,$(UPDATE_HELPER) bans --list $(UPDATE_BANS) --netlist $(UPDATE_REJECTS)/banned.v --max 0,bans)
	@$(call update_reject,$(call update_need,$(UPDATE_REJECTS)/empty/final.odb),inputs)
	@$(call update_reject,env TECH_TCL=$(UPDATE)/tech/update/tech.tcl LEVEL=tsc_partition \
	    BUILD_DIR=$(UPDATE_REJECTS)/empty FLOW_SDC=constraints/tsc_partition.sdc SIGNOFF_MODE=func \
	    UPDATE_OUT=$(UPDATE_REJECTS)/empty $(call layout,flow/update_timing.tcl),database)
	@$(call update_reject,$(UPDATE_HELPER) reproduce --report $(call update_dir,tsc_partition,update,$(UPDATE_MODE))/timing.rpt \
	    --log $(update_log_tsc_partition) --tolerance $(UPDATE_TOLERANCE),reproduce)
