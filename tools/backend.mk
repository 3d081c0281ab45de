# ==============================================================
# backend.mk
# Simulator command line for the back end's own checks
# ==============================================================
# Included after tools.mk, whose tool names it uses.

# The simulator compiles and runs a testbench at once, in four states,
# with the cells' timing paths off, and exits with an error on a failed
# check.
# Usage: $(call SIMULATE,file list,top module,log file)
SIMULATE = $(SIMULATOR_TOOL) sim -f $(1) --top $(2) -nospecify --seed 1 > $(3) 2>&1

# Router commands that the back end's stages call by neutral names
ROUTER_HOOKS := tools/router.tcl
export ROUTER_HOOKS
