# ==============================================================
# tools.mk
# Tool names and command lines for the Makefile
# ==============================================================
# The Makefile speaks only of synthesis, the router, the simulator and
# the equivalence checker. This file binds those words to the installed
# tools.

# --------------------------------------------------------------
# Tools
# --------------------------------------------------------------
SYNTHESIS_TOOL   := gatesyn
ROUTER_TOOL      := laypnr
SIMULATOR_TOOL   := poppy
EQUIVALENCE_TOOL := eqcheck

# --------------------------------------------------------------
# Command lines
# --------------------------------------------------------------
# Synthesis runs the script in this folder, with its settings taken
# from the environment that the Makefile exports. The summary is the
# pattern of its log lines that the Makefile prints.
SYNTH_SCRIPT  := tools/synth.tcl
SYNTHESIZE     = $(SYNTHESIS_TOOL) $(SYNTH_SCRIPT)
SYNTH_SUMMARY := FLOW-040|^cells|^registers|^area|^worst

# The router runs one flow stage script and exits, with a log of its own.
# Usage: $(call ROUTE,script.tcl,log file)
ROUTE = $(ROUTER_TOOL) -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1)

# The equivalence job compares the flow's netlist with the RTL.
# Usage: $(call PROVE,netlist,work folder)
PROVE_SCRIPT := tools/eqcheck_job.py
PROVE         = python3 $(PROVE_SCRIPT) --netlist $(1) --work $(2)

# A testbench with every register of the design started at a value
# drawn from the seed, in two states, while the testbench runs in four.
# Usage: $(call SIMULATE_RANDOM,file list,top module,seed,log file)
SIMULATE_RANDOM = $(SIMULATOR_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) --seed $(3) \
                  --two-state=random:$(3) --two-state-module $(TOP) > $(4) 2>&1

# A testbench with one parameter of its top set, given as NAME=VALUE,
# in four states.
# Usage: $(call SIMULATE_PARAMETER,file list,top module,parameter,log file)
SIMULATE_PARAMETER = $(SIMULATOR_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) --seed 1 \
                     -G $(3) > $(4) 2>&1

# Versions, for the README in this folder; a missing tool fails
TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version && $(ROUTER_TOOL) --version && \
                $(SIMULATOR_TOOL) --version && $(EQUIVALENCE_TOOL) --version
