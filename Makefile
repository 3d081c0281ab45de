# ==============================================================
# Makefile
# Synthesis, flow to placement, and checks of wigton_tq
# ==============================================================
# A stage runs again when the content of its inputs changes, not their
# dates: each stage depends on a fingerprint file that is rewritten
# only when the hash of its inputs differs.

include tools/tools.mk

THREADS   ?= 4

# Outline of the layout. The 3:2 outline (3x2) is that of release 1.2
# in the encoder; the wide one (wide) is 2:1 with the long side south,
# for a second chip. Both lay out the same synthesized netlist, each in
# a build folder of its own: build/ for 3:2 and build/wide/ for the
# wide outline. The synthesis and the release 1.2 layout are shared.
OUTLINES   := 3x2 wide
OUTLINE    ?= 3x2
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is '$(OUTLINE)', which is none of $(OUTLINES))
endif
BUILD_ROOT := build
OUTLINE_BUILD_3x2  := $(BUILD_ROOT)
OUTLINE_BUILD_wide := $(BUILD_ROOT)/wide

# Grade of the layout, as the compute clock's period in ns. The 3:2
# layout is laid out at 178.2 MHz and signed off at 148.5 MHz too; the
# wide one is offered at 148.5 MHz only and laid out at that grade.
OUTLINE_PERIOD_3x2  := 5.612
OUTLINE_PERIOD_wide := 6.734
CLK_PERIOD ?= $(OUTLINE_PERIOD_$(OUTLINE))

# Synthesis maps for the standard grade's period, and the layout's
# repair closes the faster one (back-end document, section 11.6).
SYNTH_CLK_PERIOD ?= 6.734
TOP       := wigton_tq
BUILD     ?= $(OUTLINE_BUILD_$(OUTLINE))
STAMPS    := $(BUILD)/stamps
SHARED_STAMPS := $(BUILD_ROOT)/stamps
SYNTH_DIR := $(BUILD_ROOT)/synth
FLOW_DIR  := $(BUILD)/flow
SIGNOFF     := signoff/wigton_tq.toml
SIGNOFF_178 := signoff/wigton_tq_178.toml
SIGNOFF_WIDE := signoff/wigton_tq_wide.toml

# The sign-off configuration of the layout's early check and bench
EARLY_SIGNOFF := $(if $(filter wide,$(OUTLINE)),$(SIGNOFF_WIDE),$(SIGNOFF_178))

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# --------------------------------------------------------------
# Design and kit
# --------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Cell views come from the flow platform, as sign-off reads them. SRAM
# views come from the kit's own SRAM folder, because the platform's
# copies state the read data's capacitance limit in farads.
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS          := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEFS      := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
KIT_VIEWS      := $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(SRAM_LEFS) $(SRAM_SLOW_LIBS)

FLOW_SDC        := constraints/wigton_tq_flow.sdc
MODE_SDC        := constraints/wigton_tq_func.sdc constraints/wigton_tq_shift.sdc
SDC_FILES       := $(FLOW_SDC) $(MODE_SDC) constraints/wigton_tq_interfaces.sdc
SIGNOFF_SDC_DIR := /opt/signoff
SYNTH_NETLIST   := $(SYNTH_DIR)/$(TOP).v

export OUTLINE CLK_PERIOD THREADS TOP PDK_ROOT FLOW_HOME PLATFORM_DIR RTL_FILES TECH_LEF CELL_LEF SLOW_LIB SRAM_LEFS SRAM_SLOW_LIBS
export FLOW_SDC SIGNOFF_SDC_DIR SYNTH_DIR FLOW_DIR SYNTH_NETLIST

# --------------------------------------------------------------
# Fingerprints
# --------------------------------------------------------------
# $(call fingerprint,name,files,words)
define fingerprint
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3) $(CLK_PERIOD)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call shared_fingerprint,name,files,words) is the same for a stage
# that both outlines share. Its stamp lies in the shared stamps folder
# and leaves out the layout's grade; each make writes its own temporary
# file, since the two outlines' makes may run side by side.
define shared_fingerprint
$(SHARED_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { sha256sum $(2); echo '$(3)'; } | sha256sum > $$$$new; \
	 if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# $(call check_fingerprint,name,files,words) is the same for the own
# checks. With KEEP_BUILT=1 they take the built files as they stand,
# run every time and remake nothing upstream, as the sign-off faults
# need in their copy of the build.
define check_fingerprint
$(STAMPS)/$(1).sha: $(if $(KEEP_BUILT),,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3) $(CLK_PERIOD)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

CHECK_FORCE := $(if $(KEEP_BUILT),FORCE)

FORCE:
.PHONY: FORCE all synth floorplan place equivalence early check-floorplan check-floorplan-as-3x2 bench bench-178 function blocks-count acs-units random-start contexts unit-sizes ci tool-versions clean picture

all: place check-floorplan equivalence

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
$(eval $(call shared_fingerprint,synth,$(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILES),$(SYNTHESIZE) $(KIT_VIEWS) $(SYNTH_CLK_PERIOD)))

$(SYNTH_NETLIST): $(SHARED_STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(TOP)"
	@CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '$(SYNTH_SUMMARY)' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# --------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------
# $(call stage,name,script,input,extra inputs)
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FILES)

define stage
$(eval $(call fingerprint,$(1),$(3) $(2) $(FLOW_COMMON) $(4),$(call ROUTE,$(2),x) $(KIT_VIEWS)))
$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(1)"
	@$(call ROUTE,$(2),$(FLOW_DIR)/$(1).log) > /dev/null 2>&1 || { grep -E 'Error|ERROR' $(FLOW_DIR)/$(1).log | tail -20; tail -5 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep -E '^(floorplan|pins|scan|place|region|spares|macros|supply|constraints|worst|tns):? ' $(FLOW_DIR)/$(1).log || true
endef

$(eval $(call stage,2_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST)))
$(eval $(call stage,3_pins,flow/pins.tcl,$(FLOW_DIR)/2_floorplan.odb,constraints/wigton_tq.pins))
$(eval $(call stage,4_scan,flow/scan.tcl,$(FLOW_DIR)/3_pins.odb))
$(eval $(call stage,5_grid,flow/grid.tcl,$(FLOW_DIR)/4_scan.odb))
$(eval $(call stage,6_place,flow/place.tcl,$(FLOW_DIR)/5_grid.odb))
$(eval $(call stage,7_stitch,flow/stitch.tcl,$(FLOW_DIR)/6_place.odb,flow/spares.tcl))

$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v $(FLOW_DIR)/scan_chains.rpt: $(FLOW_DIR)/7_stitch.odb

$(eval $(call fingerprint,report,$(FLOW_DIR)/7_stitch.odb flow/report.tcl $(FLOW_COMMON),$(call ROUTE,flow/report.tcl,x) $(KIT_VIEWS)))

$(FLOW_DIR)/placed_timing.rpt: $(STAMPS)/report.sha
	@$(call ROUTE,flow/report.tcl,$(FLOW_DIR)/report.log) > /dev/null 2>&1 \
	    || { grep -E 'Error|ERROR' $(FLOW_DIR)/report.log; exit 1; }
	@grep -E '^report: ' $(FLOW_DIR)/report.log

floorplan: $(FLOW_DIR)/5_grid.odb
place: $(FLOW_DIR)/7_stitch.odb $(FLOW_DIR)/placed_timing.rpt

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
$(eval $(call fingerprint,equivalence,$(FLOW_DIR)/placed.v $(RTL_FILES) $(PROVE_SCRIPT) tools/tools.mk,$(call PROVE,x,y) $(SLOW_LIB) $(SRAM_SLOW_LIBS)))

$(FLOW_DIR)/equivalence.pass: $(STAMPS)/equivalence.sha
	@echo "equivalence: placed netlist against the RTL"
	@rm -f $@
	@$(call PROVE,$(FLOW_DIR)/placed.v,$(FLOW_DIR)/equivalence)
	@touch $@

equivalence: $(FLOW_DIR)/equivalence.pass

# The floorplan check reads the placed layout, or another DEF given as
# CHECK_DEF (tests/cases/floorplan_bad_layout.def must fail).
CHECK_DEF ?= $(FLOW_DIR)/placed.def
export CHECK_DEF

check-floorplan: $(if $(KEEP_BUILT),,$(CHECK_DEF))
	@mkdir -p $(FLOW_DIR)
	@$(call ROUTE,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log) > /dev/null 2>&1 \
	    || { grep -E '^(PASS|FAIL)|floorplan check|Error' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)|floorplan check' $(FLOW_DIR)/check_floorplan.log

# The placed layout is judged at the grade it is laid out for: the 3:2
# one at 178.2 MHz, the wide one at 148.5 MHz.
early: $(FLOW_DIR)/placed.def
	signoff run $(EARLY_SIGNOFF) -D build=$(BUILD) --early $(FLOW_DIR)/placed.def --out $(BUILD)/signoff/early -j $(THREADS)

bench:
	signoff run $(SIGNOFF) -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

# The bench at 178.2 MHz, which counts latency in cycles as at 148.5 MHz
bench-178:
	signoff run $(SIGNOFF_178) -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/bench_178 -j $(THREADS)

# The bench again, with its mutants and coverage of the RTL
function:
	signoff run $(SIGNOFF) -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# The BLOCKS counter, in a testbench of the AHB-Lite slave alone,
# because the bench cannot send the 65,536 blocks of its first carry in
# its time. BLOCKS_EDIT, a sed script, is applied to a copy of the slave
# first and must change it (tests/cases/blocks_count_early_carry.sed
# must fail).
BLOCKS_DIR   := $(BUILD)/blocks_count
BLOCKS_EDIT  ?=
BLOCKS_SLAVE := $(if $(BLOCKS_EDIT),$(BLOCKS_DIR)/tq_ahb_slave.sv,rtl/tq_ahb_slave.sv)
BLOCKS_FILES := +define+FUNCTIONAL $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                rtl/tq_sync.sv rtl/tq_reset_sync.sv rtl/tq_clock_gate.sv rtl/tq_revision.sv $(BLOCKS_SLAVE) tests/blocks_count_tb.sv

blocks-count:
	@rm -rf $(BLOCKS_DIR); mkdir -p $(BLOCKS_DIR)
	@echo "check: BLOCKS counter of the slave$(if $(BLOCKS_EDIT), with $(BLOCKS_EDIT))"
	@if [ -n "$(BLOCKS_EDIT)" ]; then \
	    sed -f $(BLOCKS_EDIT) rtl/tq_ahb_slave.sv > $(BLOCKS_SLAVE) || exit 1; \
	    if cmp -s rtl/tq_ahb_slave.sv $(BLOCKS_SLAVE); then echo "blocks: $(BLOCKS_EDIT) changes nothing"; exit 1; fi; \
	 fi
	@printf '%s\n' $(BLOCKS_FILES) > $(BLOCKS_DIR)/files.f
	@$(call SIMULATE,$(BLOCKS_DIR)/files.f,blocks_count_tb,$(BLOCKS_DIR)/sim.log) \
	    || { grep -E '^(blocks:|ERROR|FATAL)' $(BLOCKS_DIR)/sim.log || tail -5 $(BLOCKS_DIR)/sim.log; exit 1; }
	@grep '^blocks:' $(BLOCKS_DIR)/sim.log
	@grep -q '^blocks: PASS' $(BLOCKS_DIR)/sim.log

# The 16 ACS units, in a testbench of their own that drives a carry
# through every run of bits of their sums. A wrong carry reaches the
# levels and header only on rare paths, which the bench's blocks miss.
# ACS_EDIT, a sed script, is applied to a copy of tq_acs.sv first and
# must change it (tests/cases/acs_state11_zero_carry.sed must fail).
ACS_DIR   := $(BUILD)/acs_units
ACS_EDIT  ?=
ACS_UNIT  := $(if $(ACS_EDIT),$(ACS_DIR)/tq_acs.sv,rtl/tq_acs.sv)
ACS_FILES := +define+FUNCTIONAL $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             rtl/tq_pkg.sv rtl/tq_clock_gate.sv $(ACS_UNIT) tests/acs_units_tb.sv

acs-units:
	@rm -rf $(ACS_DIR); mkdir -p $(ACS_DIR)
	@echo "check: ACS units$(if $(ACS_EDIT), with $(ACS_EDIT))"
	@if [ -n "$(ACS_EDIT)" ]; then \
	    sed -f $(ACS_EDIT) rtl/tq_acs.sv > $(ACS_UNIT) || exit 1; \
	    if cmp -s rtl/tq_acs.sv $(ACS_UNIT); then echo "acs: $(ACS_EDIT) changes nothing"; exit 1; fi; \
	 fi
	@printf '%s\n' $(ACS_FILES) > $(ACS_DIR)/files.f
	@$(call SIMULATE,$(ACS_DIR)/files.f,acs_units_tb,$(ACS_DIR)/sim.log) \
	    || { grep -E '^(acs:|ERROR|FATAL)' $(ACS_DIR)/sim.log || tail -5 $(ACS_DIR)/sim.log; exit 1; }
	@grep '^acs:' $(ACS_DIR)/sim.log
	@grep -q '^acs: PASS' $(ACS_DIR)/sim.log

# The whole design from a random start of its registers, with both
# resets low from time 0, in a testbench that sends blocks at full
# rate. RANDOM_EDIT, a sed script, is applied to a copy of every RTL
# file first and must change one (tests/cases/random_start_*.sed must
# fail).
RANDOM_DIR   := $(BUILD)/random_start
RANDOM_SEEDS ?= 1 2 3 4 5
RANDOM_EDIT  ?=
RANDOM_RTL   := $(if $(RANDOM_EDIT),$(addprefix $(RANDOM_DIR)/,$(RTL_FILES)),$(RTL_FILES))

random-start:
	@rm -rf $(RANDOM_DIR); mkdir -p $(RANDOM_DIR)/rtl
	@echo "check: random start$(if $(RANDOM_EDIT), with $(RANDOM_EDIT))"
	@if [ -n "$(RANDOM_EDIT)" ]; then \
	    changed=0; \
	    for file in $(RTL_FILES); do \
	        sed -f $(RANDOM_EDIT) $$file > $(RANDOM_DIR)/$$file || exit 1; \
	        cmp -s $$file $(RANDOM_DIR)/$$file || changed=1; \
	    done; \
	    if [ $$changed = 0 ]; then echo "random: $(RANDOM_EDIT) changes nothing"; exit 1; fi; \
	 fi
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS) \
	    $(RANDOM_RTL) tests/random_start_tb.sv > $(RANDOM_DIR)/files.f
	@for seed in $(RANDOM_SEEDS); do \
	    log=$(RANDOM_DIR)/seed$$seed.log; \
	    $(call SIMULATE_RANDOM,$(RANDOM_DIR)/files.f,random_start_tb,$$seed,$$log) \
	        || { echo "seed $$seed: FAIL"; grep -E '^(random:|ERROR)' $$log | head -5 | grep . || tail -5 $$log; exit 1; }; \
	    echo "seed $$seed: PASS, $$(grep '^random:' $$log | cut -d' ' -f2-)"; \
	done

# The whole design at CONTEXTS = 2, 3 and 4, in a testbench that takes
# the rate of queued blocks, holds coef_ready to the 18-cycle rule of
# paced beats, times the latency against 44 + 16C and holds every block
# that waits for its turn to a header 18 cycles after the one before.
# Each run goes on past a failed one. CONTEXTS_EDIT, a sed script, is
# applied to a copy of every RTL file first and must change one
# (tests/cases/contexts_*.sed must fail).
CONTEXTS_DIR  := $(BUILD)/contexts
CONTEXTS_RUNS ?= 2 3 4
CONTEXTS_EDIT ?=
CONTEXTS_RTL  := $(if $(CONTEXTS_EDIT),$(addprefix $(CONTEXTS_DIR)/,$(RTL_FILES)),$(RTL_FILES))

contexts:
	@rm -rf $(CONTEXTS_DIR); mkdir -p $(CONTEXTS_DIR)/rtl
	@echo "check: the design at C = $(CONTEXTS_RUNS)$(if $(CONTEXTS_EDIT), with $(CONTEXTS_EDIT))"
	@if [ -n "$(CONTEXTS_EDIT)" ]; then \
	    changed=0; \
	    for file in $(RTL_FILES); do \
	        sed -f $(CONTEXTS_EDIT) $$file > $(CONTEXTS_DIR)/$$file || exit 1; \
	        cmp -s $$file $(CONTEXTS_DIR)/$$file || changed=1; \
	    done; \
	    if [ $$changed = 0 ]; then echo "contexts: $(CONTEXTS_EDIT) changes nothing"; exit 1; fi; \
	 fi
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS) \
	    $(CONTEXTS_RTL) tb/tq_model_pkg.sv tb/tq_stimulus_pkg.sv tests/contexts_tb.sv > $(CONTEXTS_DIR)/files.f
	@failed=0; \
	 for contexts in $(CONTEXTS_RUNS); do \
	    log=$(CONTEXTS_DIR)/c$$contexts.log; \
	    $(call SIMULATE_PARAMETER,$(CONTEXTS_DIR)/files.f,contexts_tb,CONTEXTS=$$contexts,$$log) || failed=1; \
	    grep -E '^(contexts:|ERROR)' $$log | head -40 | grep . || { tail -5 $$log; failed=1; }; \
	    grep -q '^contexts: PASS' $$log || failed=1; \
	 done; \
	 if [ $$failed != 0 ]; then echo "contexts: FAIL at C = $(CONTEXTS_RUNS)"; exit 1; fi

# A make of one outline, run from this one, takes none of this
# Makefile's exported variables from the environment, since those of
# the calling outline (CLK_PERIOD, CHECK_DEF and the checks' inputs)
# would stand for its own. Variables of the command line still pass.
OUTLINE_ENV = env $(foreach name,$(sort $(foreach variable,$(.VARIABLES),$(if $(filter file,$(origin $(variable))),$(variable)))),-u $(name))

# Continuous integration runs two chains side by side at THREADS each,
# after the shared synthesis: the 3:2 layout with the bench, its
# mutants and coverage, and the wide layout with the bench at 178.2
# MHz, the unit, random-start and contexts benches and the wide layout
# judged as 3:2, which must fail. Each chain goes on past a failure, and
# its log is printed when both have ended.
CI_CHAIN_3x2  := function place equivalence early check-floorplan
CI_CHAIN_wide := bench-178 blocks-count acs-units random-start contexts place equivalence early check-floorplan check-floorplan-as-3x2

ci: synth
	@echo "ci: chains of 3x2 and wide side by side, logs $(BUILD_ROOT)/ci_3x2.log and $(BUILD_ROOT)/ci_wide.log"
	@for outline in $(OUTLINES); do \
	    build=$$(case $$outline in 3x2) echo $(OUTLINE_BUILD_3x2);; wide) echo $(OUTLINE_BUILD_wide);; esac); \
	    chain=$$(case $$outline in 3x2) echo $(CI_CHAIN_3x2);; wide) echo $(CI_CHAIN_wide);; esac); \
	    { start=$$(date +%s); \
	      $(OUTLINE_ENV) $(MAKE) --no-print-directory --keep-going OUTLINE=$$outline BUILD=$$build $$chain > $(BUILD_ROOT)/ci_$$outline.log 2>&1; \
	      echo "$$?" > $(BUILD_ROOT)/ci_$$outline.status; \
	      echo "ci: chain $$outline took $$(( $$(date +%s) - start )) s" >> $(BUILD_ROOT)/ci_$$outline.log; } & \
	 done; wait
	@failed=0; \
	 for outline in $(OUTLINES); do \
	    echo "== $$outline"; cat $(BUILD_ROOT)/ci_$$outline.log; \
	    [ "$$(cat $(BUILD_ROOT)/ci_$$outline.status)" = 0 ] || { echo "ci: chain $$outline FAILED"; failed=1; }; \
	 done; exit $$failed

# The wide layout's placed DEF judged with the 3:2 settings must fail
# on its outline.
check-floorplan-as-3x2: $(FLOW_DIR)/placed.def
	@echo "check: $(FLOW_DIR)/placed.def judged as 3x2, which must fail on its outline"
	@if $(OUTLINE_ENV) $(MAKE) --no-print-directory OUTLINE=3x2 BUILD=$(BUILD) KEEP_BUILT=1 CHECK_DEF=$(FLOW_DIR)/placed.def check-floorplan \
	        > $(FLOW_DIR)/check_floorplan_as_3x2.log 2>&1; then \
	    cat $(FLOW_DIR)/check_floorplan_as_3x2.log; echo "check: FAIL, the check passed a $(OUTLINE) layout as 3x2"; exit 1; \
	 fi
	@grep -E '^FAIL outline' $(FLOW_DIR)/check_floorplan_as_3x2.log \
	    || { cat $(FLOW_DIR)/check_floorplan_as_3x2.log; echo "check: FAIL, the check failed but not on the outline"; exit 1; }

# --------------------------------------------------------------
# Trellis units alone
# --------------------------------------------------------------
# Each trellis unit synthesized alone at C = 2, 3 and 4, for the size
# table of the trellis units document, section 4.6. The ACS unit runs
# once for each state, and the table sums the 16 runs.
include tools/units.mk

UNITS_DIR := $(BUILD)/units
UNIT_SDC  := constraints/wigton_tq_units.sdc
export UNIT_SDC

unit-sizes:
	@rm -rf $(UNITS_DIR); mkdir -p $(UNITS_DIR)
	@for contexts in 2 3 4; do \
	    echo "synthesis: trellis units alone, C = $$contexts"; \
	    for unit in tq_state_file tq_branch_cost tq_terminal_cost; do \
	        log=$(UNITS_DIR)/$$unit-c$$contexts; \
	        $(call SYNTHESIZE_UNIT,$$unit,CONTEXTS=$$contexts,$$log) || { tail -20 $$log.log; exit 1; }; \
	    done; \
	    for state in $$(seq 0 15); do \
	        log=$(UNITS_DIR)/tq_acs-c$$contexts-s$$state; \
	        $(call SYNTHESIZE_UNIT,tq_acs,CONTEXTS=$$contexts STATE=$$state,$$log) || { tail -20 $$log.log; exit 1; }; \
	    done; \
	done
	@$(call UNIT_TABLE,$(UNITS_DIR)) > $(UNITS_DIR)/sizes.txt
	@cat $(UNITS_DIR)/sizes.txt

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.log $(FLOW_DIR)/placed.* $(FLOW_DIR)/equivalence* $(STAMPS) $(BLOCKS_DIR) $(ACS_DIR) $(RANDOM_DIR) $(CONTEXTS_DIR)

# --------------------------------------------------------------
# Back end, release 1.2 abstract and hand-off
# --------------------------------------------------------------
include flow/backend.mk

# --------------------------------------------------------------
# Floorplan picture of the README
# --------------------------------------------------------------
include flow/picture.mk
