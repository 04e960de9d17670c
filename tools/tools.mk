# ----------------------------------------------------------------------------
# tools.mk   Synthesis, layout and equivalence tool commands
# ----------------------------------------------------------------------------

# The flow's steps call these variables only; a change of tools is a change
# of this file.

THREADS ?= 8
CPUS    ?= 0-7
PIN     := taskset -c $(CPUS)

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------

SYNTH_EFFORT ?= medium
SYNTH_CACHE  ?= /var/cache/grapevine-tsc/flow/liberty_cache
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,TOP,SOURCE_LIST,SDC,OUT,BLACKBOXES,BLOCK_LIBS)
synthesize = mkdir -p $(SYNTH_CACHE) $(4) && \
    env TECH_TCL=$(TECH_TCL) SYNTH_TOP=$(1) SYNTH_SOURCES=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
        SYNTH_BLACKBOXES="$(5)" SYNTH_BLOCK_LIBS="$(6)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
        SYNTH_CACHE=$(SYNTH_CACHE) THREADS=$(THREADS) \
    $(PIN) gatesyn $(SYNTH_SCRIPT)

# $(call reference,TOP,SOURCE_LIST,OUT_FILE,LIBS,REMOVED_PORTS)
reference = gatesyn ref --top $(1) $(foreach lib,$(4),--lib $(lib)) \
    $(foreach port,$(5),--remove-port $(port)) --ignore-assertions -o $(3) $$(cat $(2))

# ----------------------------------------------------------------------------
# Layout (laypnr)
# ----------------------------------------------------------------------------

# $(call layout,SCRIPT)
layout = $(PIN) laypnr -threads $(THREADS) -no_splash -exit $(1)

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------

EQUIVALENCE_BUDGET ?= 600

# $(call equivalence,TOP,REFERENCE,NETLIST,STAGES,LIBS,FOLDER)
equivalence = python3 tools/equivalence.py --top $(1) --reference $(2) --netlist $(3) \
    --stages $(4) --libs $(5) --folder $(6) --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET)

# $(call netlist_equivalence,TOP,GOLDEN,CANDIDATE,LIBS,FOLDER[,CLOCKS])
netlist_equivalence = python3 tools/netlist_equivalence.py --top $(1) --golden $(2) --candidate $(3) \
    --libs $(4) --folder $(5) $(if $(6),--clock $(6)) --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET)

# $(call netlist_difference,TOP,GOLDEN,CANDIDATE,LIBS,FOLDER[,CLOCKS]): passes
# only where the candidate is seen to differ
netlist_difference = $(call netlist_equivalence,$(1),$(2),$(3),$(4),$(5),$(6)) --expect-difference
