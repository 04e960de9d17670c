# ----------------------------------------------------------------------------
# checks.mk   Scan and reset simulations in the simulator (poppy)
# ----------------------------------------------------------------------------

.PHONY: scan-sim-partition scan-sim-cluster scan-sim-rejects

# Four states from X, with the kit's cell models stripped of their timing
# checks; the scripts fill in the file list and the top
CHECKS_SIMULATE = $(CHECKS_PIN) poppy sim -nospecify --threads $(CHECKS_THREADS) -f {files} --top {top}

SCAN_SIM = python3 tests/scan/scan_sim.py --models $(CHECKS_MODELS) --simulate "$(CHECKS_SIMULATE)"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-sim-partition: $(CHECKS_MODEL_DIR)/cells.f
	$(SCAN_SIM) --top tsc_partition --netlist $(CHECKS_PARTITION_NETLIST) \
	    --chain-log build/tsc_partition/logs/place_global.log --folder $(CHECKS_OUT)/scan_partition

scan-sim-cluster: $(CHECKS_MODEL_DIR)/cells.f
	$(SCAN_SIM) --top tsc_cluster --netlist $(CHECKS_CLUSTER_NETLIST) $(CHECKS_PARTITION_NETLIST) \
	    --clock clk pclk --high rst_n presetn \
	    --chain-log build/tsc_cluster/logs/place_global.log --folder $(CHECKS_OUT)/scan_cluster

# A chain with one scan enable tied low must fail in the simulation, and
# one with an open scan input in the trace
scan-sim-rejects: $(CHECKS_MODEL_DIR)/cells.f
	@for case in enable_cut:"SCAN MISMATCH chain 1" chain_open:"flop1_2 pin SI is open"; do \
	    name=$${case%%:*}; reason=$${case#*:}; log=$(CHECKS_OUT)/scan_$$name.log; \
	    if $(SCAN_SIM) --top scan_case --netlist tests/cases/scan_$$name.v \
	        --folder $(CHECKS_OUT)/scan_$$name > $$log 2>&1; then \
	        cat $$log; echo "scan check passed tests/cases/scan_$$name.v"; exit 1; \
	    elif ! grep -q "$$reason" $$log; then \
	        cat $$log; echo "scan check failed tests/cases/scan_$$name.v for another reason"; exit 1; \
	    else \
	        echo "scan check rejects tests/cases/scan_$$name.v: $$(grep -m1 "$$reason" $$log)"; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------

.PHONY: reset-sim reset-sim-partition reset-sim-cluster reset-sim-cluster-gates reset-sim-rejects

RESET_SIM = python3 tests/reset/reset_sim.py --models $(CHECKS_MODELS) --simulate "$(CHECKS_SIMULATE)"
RESET_PARTITION_PHASES := power_on core_reset
RESET_CLUSTER_PHASES   := power_on core_reset apb_reset

reset-sim: reset-sim-partition reset-sim-cluster reset-sim-cluster-gates

reset-sim-partition: $(CHECKS_MODEL_DIR)/cells.f
	$(RESET_SIM) --bench tests/reset/partition_reset_tb.sv --top partition_reset_tb \
	    --sources $(CHECKS_PARTITION_NETLIST) --phases $(RESET_PARTITION_PHASES) \
	    --folder $(CHECKS_OUT)/reset_partition

# The cluster's RTL around the partition netlist, and the cluster's own
# netlist, whose gates pass an unknown on where the RTL's if statements
# take it for 0
reset-sim-cluster: $(CHECKS_MODEL_DIR)/cells.f
	$(RESET_SIM) --bench tests/reset/cluster_reset_tb.sv --top cluster_reset_tb \
	    --sources $(CHECKS_CLUSTER_RTL) $(CHECKS_PARTITION_NETLIST) --phases $(RESET_CLUSTER_PHASES) \
	    --folder $(CHECKS_OUT)/reset_cluster

reset-sim-cluster-gates: $(CHECKS_MODEL_DIR)/cells.f
	$(RESET_SIM) --bench tests/reset/cluster_reset_tb.sv --top cluster_reset_tb \
	    --sources $(CHECKS_CLUSTER_NETLIST) $(CHECKS_PARTITION_NETLIST) --phases $(RESET_CLUSTER_PHASES) \
	    --folder $(CHECKS_OUT)/reset_cluster_gates

# A partition whose score_valid has no reset must fail alone and inside
# the cluster's netlist
reset-sim-rejects: $(CHECKS_MODEL_DIR)/cells.f
	@for case in partition:"$(RESET_PARTITION_PHASES)":"" cluster:"$(RESET_CLUSTER_PHASES)":"$(CHECKS_CLUSTER_NETLIST)"; do \
	    level=$${case%%:*}; rest=$${case#*:}; phases=$${rest%%:*}; around=$${rest#*:}; \
	    log=$(CHECKS_OUT)/reset_x_$$level.log; \
	    if $(RESET_SIM) --bench tests/reset/$${level}_reset_tb.sv --top $${level}_reset_tb \
	        --sources $$around tests/cases/reset_x_partition.v --phases $$phases \
	        --folder $(CHECKS_OUT)/reset_x_$$level > $$log 2>&1; then \
	        cat $$log; echo "$$level reset check passed tests/cases/reset_x_partition.v"; exit 1; \
	    elif ! grep -q "^RESET UNKNOWN" $$log; then \
	        cat $$log; echo "$$level reset check failed tests/cases/reset_x_partition.v for another reason"; exit 1; \
	    else \
	        echo "$$level reset check rejects tests/cases/reset_x_partition.v: $$(grep -m1 '^RESET UNKNOWN' $$log)"; \
	    fi; \
	done
