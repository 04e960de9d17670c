# ----------------------------------------------------------------------------
# sim.mk   Cluster testbench runs in the simulator (poppy)
# ----------------------------------------------------------------------------

.PHONY: sim sim-run sim-files

SIM_OUT     ?= build/sim
SIM_SEED    ?= 1
SIM_THREADS ?= 4
SIM_PERIOD  ?= 0.943
SIM_TOP     := tsc_tb

# Each run is a plusargs entry with commas for spaces (test=stalls,seed=2)
SIM_RUNS    ?= test=workload test=random,seed=1 test=random,seed=2 test=odd_trees \
               test=stalls test=credit_late,delay=5 test=credit_late,delay=9 \
               test=reset_core test=reset_apb test=framing test=registers test=config

# Kit cell models of the clock gate and the reset bypass, read where they lie
SIM_KIT     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS   ?= $(SIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
               $(SIM_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

SIM_RTL     ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/sram/*.sv)) \
               $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/cluster/*.sv)) \
               $(sort $(wildcard rtl/macros/*.v))
SIM_BENCH   := tb/tsc_tb_pkg.sv tb/tsc_tb.sv

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

sim-files: $(SIM_OUT)/files.f

$(SIM_OUT)/files.f: FORCE
	@mkdir -p $(SIM_OUT)
	@for cells in $(SIM_CELLS); do test -f $$cells || { echo "sim: cell models $$cells not found"; exit 1; }; done
	@printf '%s\n' --timescale 1ns/1ps $(SIM_BENCH) $(SIM_RTL) $(addprefix -v ,$(SIM_CELLS)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when it exits 0 and its last line is BENCH PASS
sim-run-one = plusargs="+$$(echo $(1) | sed 's/,/ +/g')"; \
    log=$(SIM_OUT)/$$(echo $(1) | tr '=,' '_-').log; \
    poppy sim -f $(SIM_OUT)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
        $$plusargs +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
    last=$$(grep -v '^\s*$$' $$log | tail -n 1); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $(1)"; \
    else echo "FAIL $(1) (exit $$status, see $$log)"; grep -E 'MISMATCH|BENCH|rror' $$log | head -n 5; exit 1; fi

sim: $(SIM_OUT)/files.f
	@failed=0; for run in $(SIM_RUNS); do \
	    ( $(call sim-run-one,$$run) ) || failed=$$((failed + 1)); \
	done; \
	echo "$$(echo $(SIM_RUNS) | wc -w) runs, $$failed failed"; test $$failed -eq 0

# One entry: make sim-run RUN=test=stalls
sim-run: $(SIM_OUT)/files.f
	@test -n "$(RUN)" || { echo "sim-run needs RUN=test=NAME,..."; exit 1; }
	@$(call sim-run-one,$(RUN))
