# ----------------------------------------------------------------------------
# revision_b_checks.mk   Project checks on revision B's layout
# ----------------------------------------------------------------------------

.PHONY: revision-b-checks revision-b-reset-gates revision-b-reset-rtl revision-b-scan revision-b-spares
.PHONY: revision-b-spare-reach revision-b-ir revision-b-spares-rejects revision-b-slews revision-b-slews-rejects

check-rejects: revision-b-spares-rejects revision-b-slews-rejects

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

REVISION_LABEL      ?= B
REVB_CHECKS_OUT     ?= build/checks/revision_b
REVB_CHECKS_CPUS    ?= 0-2
REVB_CHECKS_THREADS ?= 3
REVB_CHECKS_PIN      = taskset -c $(REVB_CHECKS_CPUS)

# Revision B's files, and the kit update ECO's layout that it starts from.
# Each is named outright, so that a missing one fails the check that reads it.
# Revision C runs the same checks with its own files in these variables.
REVB_CHECKS_NETLIST ?= $(REVB_ECO)/final.v
REVB_CHECKS_DEF     ?= $(REVB_ECO)/final.def
REVB_CHECKS_SPEF    ?= $(REVB_ECO)/final.spef
REVB_CHECKS_MAP     ?= $(REVB_ECO)/reports/metal_map.rpt
REVB_CHECKS_START   ?= $(ECO_CLUSTER)/final.def

# The partition is not changed by revision B, so its kit update ECO's files
# stand beside the cluster in every run
REVB_PARTITION_NETLIST ?= $(ECO_PARTITION)/final.v
REVB_PARTITION_SPEF    ?= $(ECO_PARTITION)/final.spef
REVB_PARTITION_LEF     ?= $(ECO_PARTITION)/views/tsc_partition.lef

# Patched cluster RTL without the partition's own files
REVB_CHECKS_COPY   ?= $(REVB)
REVB_CHECKS_DESIGN ?= $(REVB_DESIGN)
REVB_CHECKS_RTL = $(shell python3 -c 'import json; \
    partition = set(json.load(open("designs/tsc_partition.json"))["files"]); \
    print(" ".join(name for name in json.load(open("$(REVB_CHECKS_DESIGN)"))["files"] \
        if name.removeprefix("$(REVB_CHECKS_COPY)/") not in partition))')

# Sign-off reports and configurations of both periods
REVB_IR_REPORT                 ?= build/signoff/tsc_cluster_revb/report.json
REVB_IR_CONFIG                 ?= signoff/tsc_cluster_revb.toml
REVB_IR_GRADE_REPORT           ?= build/signoff/tsc_cluster_revb_grade/report.json
REVB_IR_GRADE_CONFIG           ?= signoff/tsc_cluster_revb_grade.toml
REVB_IR_PARTITION_REPORT       ?= build/signoff/tsc_partition_update/report.json
REVB_IR_PARTITION_CONFIG       ?= signoff/tsc_partition_update.toml
REVB_IR_PARTITION_GRADE_REPORT ?= build/signoff/tsc_partition_grade/report.json
REVB_IR_PARTITION_GRADE_CONFIG ?= signoff/tsc_partition_grade.toml

# Flat timing at 1.06 GHz and at the 1.20 GHz grade
REVB_PERIODS := 943 833

REVB_CHECKS := revision-b-reset-gates revision-b-reset-rtl revision-b-scan \
               $(addprefix revision-b-flat-,$(REVB_PERIODS)) revision-b-slews \
               $(addprefix revision-b-paths-,$(REVB_PERIODS)) revision-b-spares revision-b-ir

revb_common_inputs := CHECKS_CPUS=$(REVB_CHECKS_CPUS) CHECKS_THREADS=$(REVB_CHECKS_THREADS) \
    CHECKS_PARTITION_NETLIST=$(REVB_PARTITION_NETLIST)
revb_sim_inputs     = $(revb_common_inputs) CHECKS_OUT=$(REVB_CHECKS_OUT) CHECKS_CLUSTER_NETLIST=$(REVB_CHECKS_NETLIST)
revb_timing_inputs  = $(revb_common_inputs) CHECKS_TECH_TCL=$(ECO_TECH_TCL) \
    CHECKS_CLUSTER_ROUTED=$(REVB_CHECKS_NETLIST) CHECKS_CLUSTER_SPEF=$(REVB_CHECKS_SPEF) \
    CHECKS_PARTITION_ROUTED=$(REVB_PARTITION_NETLIST) CHECKS_PARTITION_SPEF=$(REVB_PARTITION_SPEF)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# One make for each check, so that every failure is reported before the
# target fails
revision-b-checks:
	@mkdir -p $(REVB_CHECKS_OUT)
	@rm -f $(REVB_CHECKS_OUT)/summary.txt
	@failed=0; for check in $(REVB_CHECKS); do \
	    log=$(REVB_CHECKS_OUT)/$$check.log; \
	    echo "== $$check"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check > $$log 2>&1; then \
	        result=pass; \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    cat $$log; \
	    printf '%-26s %-4s %6d s\n' $$check $$result $$(($$(date +%s) - start)) >> $(REVB_CHECKS_OUT)/summary.txt; \
	done; \
	echo "== revision $(REVISION_LABEL) checks"; cat $(REVB_CHECKS_OUT)/summary.txt; \
	echo "== figures"; \
	grep -h "^flat clk: \|^loads: \|^together \|^IR PASS\|^IR FAIL\|ps \(slow\|fast\) CHECK" \
	    $(addprefix $(REVB_CHECKS_OUT)/,$(addsuffix .log,$(REVB_CHECKS))) 2>/dev/null; \
	echo "revision $(REVISION_LABEL) checks: $(words $(REVB_CHECKS)) run, $$failed failed, logs in $(REVB_CHECKS_OUT)"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Reset from X and scan shift
# ----------------------------------------------------------------------------

# The cluster's own netlist, and the patched RTL around the partition's
# netlist
revision-b-reset-gates:
	@$(MAKE) --no-print-directory $(revb_sim_inputs) reset-sim-cluster-gates

revision-b-reset-rtl:
	@$(MAKE) --no-print-directory $(revb_sim_inputs) CHECKS_CLUSTER_RTL="$(REVB_CHECKS_RTL)" reset-sim-cluster

# The ECO moves no flop, so the chains are those of the frozen placement
revision-b-scan:
	@$(MAKE) --no-print-directory $(revb_sim_inputs) scan-sim-cluster

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The session's worst slack counts every path group, the reset input's
# among them, so the clk group's setup and hold are read from its report
revb_clk_slack = awk '/^Path Group:/ { group = $$3 } /^Path Type:/ { type = $$3 } \
    / slack \(/ && group == "clk" && (!(type in worst) || $$1 + 0 < worst[type]) { worst[type] = $$1 + 0 } \
    END { if (!("max" in worst) || !("min" in worst)) { print "no clk path of each type"; exit 1 } \
          printf "setup %8.1f ps  hold %8.1f ps\n", worst["max"], worst["min"] }'

$(addprefix revision-b-flat-,$(REVB_PERIODS)): revision-b-flat-%:
	@out=$(REVB_CHECKS_OUT)/period_$*; status=0; rm -rf $$out/flat; \
	$(MAKE) --no-print-directory $(revb_timing_inputs) CHECKS_PERIOD=$* CHECKS_OUT=$$out check-flat-timing || status=1; \
	for mode in func shift; do for corner in slow fast; do \
	    report=$$out/flat/$${mode}_$$corner.rpt; \
	    grep -h "^annotation:" $$out/flat/$${mode}_$$corner.log 2>/dev/null | sed "s/^/$$mode $$corner /"; \
	    if [ -s $$report ]; then \
	        figures=$$($(revb_clk_slack) $$report) || status=1; \
	        printf 'flat clk: %s ps %-5s %-4s %s\n' $* $$mode $$corner "$$figures"; \
	    else \
	        echo "flat clk: $* ps $$mode $$corner has no report"; status=1; \
	    fi; \
	done; done; \
	exit $$status

.PHONY: $(addprefix revision-b-flat-,$(REVB_PERIODS))

# ----------------------------------------------------------------------------
# Routed loads of the patched nets
# ----------------------------------------------------------------------------

# Every net that the ECO routed, with the update's rules at SS, against the
# drive limit that the derivation set for it from its estimated load
REVB_SLEWS := $(REVB_CHECKS_OUT)/slews
REVB_NETS  ?= $(REVB_ECO)/touched.txt
REVB_DRIVE ?= $(REVB_DERIVE)/derive.rpt

revision-b-slews: CHECKS_TECH_TCL = $(ECO_TECH_TCL)
revision-b-slews: CHECKS_PERIOD   = 943
revision-b-slews: CHECKS_PIN      = $(REVB_CHECKS_PIN)
revision-b-slews: CHECKS_THREADS  = $(REVB_CHECKS_THREADS)

revision-b-slews:
	@mkdir -p $(REVB_SLEWS)
	@export CHECK_NETS=$(REVB_NETS); $(call sta_session,tests/checks/patch_nets.tcl,tsc_cluster,\
	    $(REVB_CHECKS_NETLIST) $(REVB_PARTITION_NETLIST),constraints/tsc_cluster.sdc,func,slow,\
	    $(REVB_CHECKS_SPEF),$(REVB_PARTITION_SPEF),$(REVB_SLEWS),$(REVB_SLEWS)/slow.log)
	@grep "^patch: " $(REVB_SLEWS)/slow.log
	python3 tests/checks/patch_loads.py --drive $(REVB_DRIVE) --routed $(REVB_SLEWS)/slow.log

# A drive table whose limit on one patched net lies under its routed load
revision-b-slews-rejects: revision-b-slews
	@mkdir -p $(REVB_SLEWS)
	@if python3 tests/checks/patch_loads.py --drive tests/cases/patch_drive_low.rpt --routed $(REVB_SLEWS)/slow.log \
	        > $(REVB_SLEWS)/rejects.log 2>&1; then \
	    cat $(REVB_SLEWS)/rejects.log; echo "load check passed tests/cases/patch_drive_low.rpt"; exit 1; \
	elif ! grep -q "^LOADS FAIL: eco_read_data_q0_6 routed load .* over its drive limit 1.00 fF" $(REVB_SLEWS)/rejects.log; then \
	    cat $(REVB_SLEWS)/rejects.log; echo "load check failed tests/cases/patch_drive_low.rpt for another reason"; exit 1; \
	else \
	    echo "rejects tests/cases/patch_drive_low.rpt: $$(grep -m1 '^LOADS FAIL' $(REVB_SLEWS)/rejects.log)"; \
	fi

# ----------------------------------------------------------------------------
# Paths through the patched nets
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF through every net that the ECO routed, at both
# periods, since the patch's own paths need not be among the worst that
# sign-off prints
REVB_PATHS := $(REVB_CHECKS_OUT)/paths

$(addprefix revision-b-paths-,$(REVB_PERIODS)): CHECKS_TECH_TCL = $(ECO_TECH_TCL)
$(addprefix revision-b-paths-,$(REVB_PERIODS)): CHECKS_PIN      = $(REVB_CHECKS_PIN)
$(addprefix revision-b-paths-,$(REVB_PERIODS)): CHECKS_THREADS  = $(REVB_CHECKS_THREADS)
$(foreach period,$(REVB_PERIODS),$(eval revision-b-paths-$(period): CHECKS_PERIOD = $(period)))

$(addprefix revision-b-paths-,$(REVB_PERIODS)): revision-b-paths-%:
	@mkdir -p $(REVB_PATHS)_$*
	@export CHECK_NETS=$(REVB_NETS); for corner in slow fast; do \
	    $(call sta_session,tests/checks/patch_paths.tcl,tsc_cluster,\
	        $(REVB_CHECKS_NETLIST) $(REVB_PARTITION_NETLIST),constraints/tsc_cluster.sdc,func,$$corner,\
	        $(REVB_CHECKS_SPEF),$(REVB_PARTITION_SPEF),$(REVB_PATHS)_$*,$(REVB_PATHS)_$*/$$corner.log); \
	    grep -h "^path: \|^CHECK" $(REVB_PATHS)_$*/$$corner.log | sed "s/^/$* ps $$corner /"; \
	done

.PHONY: $(addprefix revision-b-paths-,$(REVB_PERIODS)) revision-b-paths-rejects

# The same paths at a 500 ps period, where the slowest path of a patch on
# core clock registers must come out negative (revision C's)
revision-b-paths-rejects:
	@mkdir -p $(REVB_CHECKS_OUT)
	@if $(MAKE) --no-print-directory revision-b-paths-833 CHECKS_PERIOD=500 REVB_PATHS=$(REVB_PATHS)_rejects \
	        > $(REVB_CHECKS_OUT)/paths_rejects.log 2>&1; then \
	    cat $(REVB_CHECKS_OUT)/paths_rejects.log; echo "path check passed at a 500 ps period"; exit 1; \
	elif ! grep -q "CHECK FAIL: setup slack of -" $(REVB_CHECKS_OUT)/paths_rejects.log; then \
	    cat $(REVB_CHECKS_OUT)/paths_rejects.log; echo "path check failed at 500 ps for another reason"; exit 1; \
	else \
	    echo "rejects a 500 ps period: $$(grep -m1 'CHECK FAIL: setup' $(REVB_CHECKS_OUT)/paths_rejects.log)"; \
	fi

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Against the kit update ECO's layout: no spare moves or changes master,
# and only the spares of the ECO's map change their connections
revision-b-spares:
	$(REVB_CHECKS_PIN) $(SPARES) --level $(REVB_CHECKS_START) $(REVB_CHECKS_DEF) --used-map $(REVB_CHECKS_MAP)

# The spares left free against the cluster's 80 um reach. The target was
# set for the frozen and kit update ECO layouts, and each spare that an ECO
# takes lengthens the reach around its group.
revision-b-spare-reach:
	$(REVB_CHECKS_PIN) python3 tests/checks/spare_reach.py --lef $(CELL_LEFS) $(MACRO_LEFS) $(REVB_PARTITION_LEF) \
	    --layout $(REVB_CHECKS_DEF) $(REACH_CLUSTER_UM)

# A copy of revision B's layout with one input of a spare that the map
# does not name moved from its tie to a logic net. The case rewires the
# first spare gate by name, so the target stops if the map uses that gate.
REVB_REJECTS := $(REVB_CHECKS_OUT)/rejects

revision-b-spares-rejects:
	@mkdir -p $(REVB_REJECTS)
	@$(REVB_CHECKS_PIN) $(SPARE_CASES) rewire $(REVB_CHECKS_DEF) $(REVB_REJECTS)/rewired.def > $(REVB_REJECTS)/rewired_case.log 2>&1 || \
	    { cat $(REVB_REJECTS)/rewired_case.log; exit 1; }
	@cat $(REVB_REJECTS)/rewired_case.log; \
	spare=$$(sed -n 's/^cases: \(spare_[^ ]*\) pin .*/\1/p' $(REVB_REJECTS)/rewired_case.log); \
	log=$(REVB_REJECTS)/rewired.log; \
	if [ -z "$$spare" ] || awk '{ print $$3 }' $(REVB_CHECKS_MAP) | grep -qx "$$spare"; then \
	    echo "the rewired spare '$$spare' is one that $(REVB_CHECKS_MAP) names, so the case does not apply"; exit 1; \
	elif $(REVB_CHECKS_PIN) $(SPARES) --level $(REVB_CHECKS_START) $(REVB_REJECTS)/rewired.def --used-map $(REVB_CHECKS_MAP) \
	        > $$log 2>&1; then \
	    cat $$log; echo "spare check passed $(REVB_REJECTS)/rewired.def"; exit 1; \
	elif [ $$(grep -c " FAIL: " $$log) -ne 1 ] || \
	        ! grep -Eq "SPARES FAIL: tsc_cluster: $$spare pin \S+ on \S+, was spare_" $$log; then \
	    cat $$log; echo "spare check failed $(REVB_REJECTS)/rewired.def for another reason"; exit 1; \
	else \
	    echo "rejects $(REVB_REJECTS)/rewired.def: $$(grep -m1 ' FAIL: ' $$log)"; \
	fi

# ----------------------------------------------------------------------------
# Static drop split
# ----------------------------------------------------------------------------

# Revision B's runs at both periods, each with the partition run that its
# configuration names
revision-b-ir:
	@echo "drop split: $(REVB_IR_PARTITION_REPORT) and $(REVB_IR_REPORT) at 943 ps"
	@echo "drop split: $(REVB_IR_PARTITION_GRADE_REPORT) and $(REVB_IR_GRADE_REPORT) at 833 ps"
	@$(MAKE) --no-print-directory check-ir \
	    IR_PARTITION_REPORT=$(REVB_IR_PARTITION_REPORT)             IR_PARTITION_CONFIG=$(REVB_IR_PARTITION_CONFIG) \
	    IR_CLUSTER_REPORT=$(REVB_IR_REPORT)                         IR_CLUSTER_CONFIG=$(REVB_IR_CONFIG) \
	    IR_GRADE_PARTITION_REPORT=$(REVB_IR_PARTITION_GRADE_REPORT) IR_GRADE_PARTITION_CONFIG=$(REVB_IR_PARTITION_GRADE_CONFIG) \
	    IR_GRADE_CLUSTER_REPORT=$(REVB_IR_GRADE_REPORT)             IR_GRADE_CLUSTER_CONFIG=$(REVB_IR_GRADE_CONFIG)
