# ----------------------------------------------------------------------------
# update_checks.mk   Project checks on the kit update's layouts
# ----------------------------------------------------------------------------

.PHONY: update-checks

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

UPDATE_CHECKS_OUT := build/checks/update

UPDATE_CHECKS := check-flat-timing check-clock-partition check-clock-cluster check-ir check-slvt \
                 check-utilization scan-sim-partition scan-sim-cluster reset-sim-partition \
                 reset-sim-cluster reset-sim-cluster-gates partition-update-check cluster-update-check

# Both levels' ECO'd files and the update's set-up, each named outright, so
# that a missing one fails the check that reads it. The parasitics are the
# open extractor's with the update's rules, which the ECO and sign-off time.
update_checks_inputs := CHECKS_OUT=$(UPDATE_CHECKS_OUT) CHECKS_TECH_TCL=$(ECO_TECH_TCL) CHECKS_PERIOD=$$CORE_PERIOD \
    CHECKS_PARTITION_ROUTED=$(ECO_PARTITION)/final.v  CHECKS_PARTITION_SPEF=$(ECO_PARTITION)/final.spef \
    CHECKS_CLUSTER_ROUTED=$(ECO_CLUSTER)/final.v      CHECKS_CLUSTER_SPEF=$(ECO_CLUSTER)/final.spef \
    CHECKS_PARTITION_NETLIST=$(ECO_PARTITION)/final.v CHECKS_CLUSTER_NETLIST=$(ECO_CLUSTER)/final.v \
    CHECKS_PARTITION_DEF=$(ECO_PARTITION)/final.def   CHECKS_CLUSTER_DEF=$(ECO_CLUSTER)/final.def \
    CLUSTER_BLOCK_LEF=$(ECO_PARTITION)/views/tsc_partition.lef \
    IR_PARTITION_REPORT=build/signoff/tsc_partition_update/report.json \
    IR_CLUSTER_REPORT=build/signoff/tsc_cluster_update/report.json \
    IR_PARTITION_CONFIG=signoff/tsc_partition_update.toml \
    IR_CLUSTER_CONFIG=signoff/tsc_cluster_update.toml

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# One make for each check, so that every failure is reported before the
# target fails. The starting utilization and the scan chain lengths still
# come from the frozen partition's floorplan and placement logs, which the
# ECO leaves as they are.
update-checks:
	@mkdir -p $(UPDATE_CHECKS_OUT)
	@rm -f $(UPDATE_CHECKS_OUT)/summary.txt
	@failed=0; for check in $(UPDATE_CHECKS); do \
	    log=$(UPDATE_CHECKS_OUT)/$$check.log; \
	    echo "== $$check"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $(update_checks_inputs) $$check > $$log 2>&1; then \
	        result=pass; \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    cat $$log; \
	    printf '%-26s %-4s %6d s\n' $$check $$result $$(($$(date +%s) - start)) >> $(UPDATE_CHECKS_OUT)/summary.txt; \
	done; \
	echo "== update checks"; cat $(UPDATE_CHECKS_OUT)/summary.txt; \
	echo "update checks: $(words $(UPDATE_CHECKS)) run, $$failed failed, logs in $(UPDATE_CHECKS_OUT)"; \
	test $$failed -eq 0
