# ==============================================================
# backend.mk
# Clock tree, routing, ECO, finishing, views and own checks
# ==============================================================
# Included at the end of the Makefile, whose fingerprints, paths and
# kit views it uses. The stages read the database of the one before
# from build/backend and write their own there. The ECO stage's layout
# is the final one, which the GDS, views, own checks, sign-off at both
# grades and hand-off take.

include tools/backend.mk

BACKEND_DIR := $(BUILD)/backend

# --------------------------------------------------------------
# Kit views of the back end
# --------------------------------------------------------------
# The SRAMs' Liberty comes from the kit's own folder at every corner.
FAST_LIB        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB         := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_SLOW_VIEWS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_FAST_VIEWS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
SRAM_TYP_VIEWS  := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
CELL_GDS        := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS        := $(foreach sram,$(SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/gds/$(sram).gds $(SRAM_DIR)/gds/$(sram).gds)))
LAYER_MAP       := $(PLATFORM_DIR)/sg13g2.map
CELL_MODELS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS     := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)

export BACKEND_DIR FAST_LIB TYP_LIB SRAM_SLOW_VIEWS SRAM_FAST_VIEWS SRAM_TYP_VIEWS CELL_GDS SRAM_GDS LAYER_MAP
export CELL_MODELS SRAM_MODELS

BACKEND_COMMON := flow/common.tcl flow/settings.tcl flow/backend_settings.tcl $(ROUTER_HOOKS) $(SDC_FILES)
KIT_VIEWS      := $(FAST_LIB) $(SRAM_SLOW_VIEWS) $(SRAM_FAST_VIEWS)

.PHONY: sram-hold-cells path-classes cts route eco finish views power-breakdown own-checks scan-shift reset-xcheck state-file-ports targets spares clock-gate-slew signoff release layout-signoff layout-release power-sources

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------
# $(call backend_stage,name,script,input)
define backend_stage
$(eval $(call fingerprint,$(1),$(3) $(2) $(BACKEND_COMMON),$(call ROUTE,$(2),x) $(KIT_VIEWS)))
$(BACKEND_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(BACKEND_DIR)
	@echo "backend: $(1)"
	@start=$$$$(date +%s); \
	 $(call ROUTE,$(2),$(BACKEND_DIR)/$(1).log) > /dev/null 2>&1 \
	    || { grep -E 'Error|ERROR' $(BACKEND_DIR)/$(1).log | tail -20; tail -5 $(BACKEND_DIR)/$(1).log; exit 1; }; \
	 grep -E '^(clock|timing|limits|route|eco):|GRT-901[01]' $(BACKEND_DIR)/$(1).log; \
	 echo "backend: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(BACKEND_DIR)/7_stitch.odb: $(FLOW_DIR)/7_stitch.odb
	@mkdir -p $(@D)
	@cp $< $@

$(eval $(call backend_stage,8_cts,flow/cts.tcl,$(BACKEND_DIR)/7_stitch.odb))
$(eval $(call backend_stage,9_route,flow/route.tcl,$(BACKEND_DIR)/8_cts.odb))
$(eval $(call backend_stage,10_eco,flow/eco.tcl,$(BACKEND_DIR)/9_route.odb))

$(BACKEND_DIR)/final.def $(BACKEND_DIR)/10_eco.spef: $(BACKEND_DIR)/10_eco.odb

cts:   $(BACKEND_DIR)/8_cts.odb
route: $(BACKEND_DIR)/9_route.odb
eco:   $(BACKEND_DIR)/10_eco.odb

# --------------------------------------------------------------
# Release 1.2 abstract
# --------------------------------------------------------------
include flow/base.mk

LAYOUT_DIR := $(BACKEND_DIR)
VIEWS_DIR  := $(LAYOUT_DIR)/views
CHECKS_DIR := $(LAYOUT_DIR)/checks

# --------------------------------------------------------------
# Grades
# --------------------------------------------------------------
# The 3:2 layout is signed off at both grades, the wide one at 148.5
# MHz alone. Each grade has its compute clock period, sign-off
# configuration, timing models and mode constraints.
GRADES_3x2      := 178 148
GRADES_wide     := 148
GRADES          := $(GRADES_$(OUTLINE))
GRADE_178       := 5.612
GRADE_148       := 6.734
GRADE_SIGNOFF_178 := $(SIGNOFF_178)
GRADE_SIGNOFF_148 := $(if $(filter wide,$(OUTLINE)),$(SIGNOFF_WIDE),$(SIGNOFF))

# --------------------------------------------------------------
# GDS and picture
# --------------------------------------------------------------
$(eval $(call fingerprint,finish,$(LAYOUT_DIR)/final.def flow/finish.tcl flow/backend_settings.tcl,$(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP)))

$(LAYOUT_DIR)/$(TOP).gds: $(STAMPS)/finish.sha
	@echo "finish: GDS and picture of $(LAYOUT_DIR)"
	@BACKEND_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/finish.log; exit 1; }
	@grep '^finish:' $(LAYOUT_DIR)/finish.log

$(LAYOUT_DIR)/$(TOP).png: $(LAYOUT_DIR)/$(TOP).gds

finish: $(LAYOUT_DIR)/$(TOP).gds $(LAYOUT_DIR)/$(TOP).png

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------
# The netlist, abstract and parasitics take one session. Each grade's
# constraints take one more, and its timing model of each corner one
# of its own, because with both corners loaded the fast model takes the
# slow clock-to-output delays.
DESIGN_VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.v .lef .spef _slow.spef _fast.spef)
GRADE_VIEWS  := $(foreach grade,$(GRADES),$(addprefix $(VIEWS_DIR)/$(grade)/$(TOP),.sdc _slow.lib _fast.lib))
VIEW_FILES   := $(DESIGN_VIEWS) $(GRADE_VIEWS)

$(eval $(call fingerprint,views,$(LAYOUT_DIR)/10_eco.odb flow/views.tcl $(BACKEND_COMMON),$(call ROUTE,flow/views.tcl,x) $(KIT_VIEWS) $(foreach grade,$(GRADES),$(grade)=$(GRADE_$(grade)))))

$(VIEWS_DIR)/$(TOP).v: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS_DIR)
	@echo "views: design"
	@BACKEND_DIR=$(LAYOUT_DIR) VIEW=design $(call ROUTE,flow/views.tcl,$(VIEWS_DIR)/design.log) > /dev/null 2>&1 \
	    || { grep -E 'Error|ERROR' $(VIEWS_DIR)/design.log | tail -20; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/design.log
	@for grade in $(GRADES); do \
	    period=$$(case $$grade in 178) echo $(GRADE_178);; 148) echo $(GRADE_148);; esac); \
	    mkdir -p $(VIEWS_DIR)/$$grade; \
	    for view in constraints slow fast; do \
	        echo "views: $$grade $$view"; \
	        BACKEND_DIR=$(LAYOUT_DIR) VIEW=$$view GRADE=$$grade CLK_PERIOD=$$period \
	            $(call ROUTE,flow/views.tcl,$(VIEWS_DIR)/$$grade/$$view.log) > /dev/null 2>&1 \
	            || { grep -E 'Error|ERROR' $(VIEWS_DIR)/$$grade/$$view.log | tail -20; exit 1; }; \
	        grep '^views:' $(VIEWS_DIR)/$$grade/$$view.log; \
	    done; \
	done

$(filter-out $(VIEWS_DIR)/$(TOP).v,$(VIEW_FILES)): $(VIEWS_DIR)/$(TOP).v

views: $(VIEW_FILES) $(LAYOUT_DIR)/$(TOP).gds

# --------------------------------------------------------------
# Supply feed points
# --------------------------------------------------------------
# The IR check is fed where the chip's TopMetal2 straps cross the
# block's TopMetal1 straps. The list is committed with the
# configuration, so it is renewed here only after the grid changes.
# Each outline has its own list.
POWER_SOURCES_3x2  := signoff/wigton_tq_sources.toml
POWER_SOURCES_wide := signoff/wigton_tq_wide_sources.toml
POWER_SOURCES_DEF  ?= $(LAYOUT_DIR)/final.def

power-sources: $(POWER_SOURCES_DEF)
	python3 scripts/power_sources.py $< $(POWER_SOURCES_$(OUTLINE))

# --------------------------------------------------------------
# Power breakdown
# --------------------------------------------------------------
# Power of the last sign-off run of a grade (POWER_GRADE) by unit and
# kind, with the registers that are clocked on every cycle but rarely
# change.
POWER_GRADE ?= 178
POWER_MHZ   := $(if $(filter 178,$(POWER_GRADE)),178.2,148.5)

power-breakdown:
	python3 scripts/power_breakdown.py $(BUILD)/signoff/$(SIGNOFF_OUT)_$(POWER_GRADE) --check --held --clk-mhz $(POWER_MHZ) \
	    > $(BUILD)/power_breakdown_$(POWER_GRADE).txt
	@sed -n '1,/^Table total/p' $(BUILD)/power_breakdown_$(POWER_GRADE).txt

# --------------------------------------------------------------
# Area breakdown
# --------------------------------------------------------------
# Cell area of a layout (AREA_DEF) by kind and unit, without fill
# cells and SRAM macros. The SRAM LEFs are read so that every master
# of the DEF is known.
AREA_DEF ?= $(LAYOUT_DIR)/final.def

.PHONY: area-breakdown
area-breakdown:
	@mkdir -p $(BUILD)
	python3 scripts/area_breakdown.py $(AREA_DEF) --lef $(CELL_LEF) $(addprefix --lef ,$(SRAM_LEFS)) \
	    > $(BUILD)/area_breakdown.txt || { rm -f $(BUILD)/area_breakdown.txt; exit 1; }
	@cat $(BUILD)/area_breakdown.txt

# --------------------------------------------------------------
# Layout comparison
# --------------------------------------------------------------
# Two final DEFs compared record by record (scripts/def_compare.py).
# COMPARE_CELLS, a regular expression of component names, lets the
# layouts differ in those components and in nets that join only them;
# any other difference fails.
COMPARE_OLD   ?=
COMPARE_NEW   ?= $(LAYOUT_DIR)/final.def
COMPARE_CELLS ?=

.PHONY: def-compare
def-compare:
	@test -n "$(COMPARE_OLD)" || { echo "compare: COMPARE_OLD names no DEF"; exit 1; }
	python3 scripts/def_compare.py $(COMPARE_OLD) $(COMPARE_NEW) $(if $(COMPARE_CELLS),--only-cells '$(COMPARE_CELLS)')

# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------
# Each check writes a pass file only when it passed. The inputs can
# be swapped for a bad case from tests/cases on the command line.
SCAN_NETLIST   ?= $(VIEWS_DIR)/$(TOP).v
SCAN_CHAINS    ?= $(FLOW_DIR)/scan_chains.rpt
RESET_NETLIST  ?= $(VIEWS_DIR)/$(TOP).v
RESET_EDIT     ?=
PORTS_ODB      ?= $(LAYOUT_DIR)/10_eco.odb
PORTS_SDC      ?=
TARGETS_ODB    ?= $(LAYOUT_DIR)/10_eco.odb
TARGETS_DEF    ?= $(LAYOUT_DIR)/final.def
TARGETS_PLACED ?= $(FLOW_DIR)/placed.def
TARGETS_EDIT   ?=
TARGETS_DB_EDIT ?=
TARGETS_PENDING ?= signoff/pending
GATE_SLEW_ODB  ?= $(LAYOUT_DIR)/10_eco.odb
GATE_SLEW_SPEF ?= $(LAYOUT_DIR)/10_eco.spef
GATE_SLEW_EDIT ?=
GATE_SLEW_READ := $(if $(GATE_SLEW_EDIT),$(CHECKS_DIR)/clock_gate_slew/$(notdir $(GATE_SLEW_SPEF)),$(GATE_SLEW_SPEF))
export CHECKS_DIR PORTS_ODB PORTS_SDC TARGETS_ODB TARGETS_DEF TARGETS_PLACED TARGETS_EDIT TARGETS_DB_EDIT TARGETS_PENDING GATE_SLEW_ODB GATE_SLEW_READ

$(eval $(call check_fingerprint,scan_shift,$(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.tcl scripts/scan_shift_tb.sv tools/backend.mk,$(SRAM_MODELS)))

$(CHECKS_DIR)/scan_shift.pass: $(STAMPS)/scan_shift.sha $(CHECK_FORCE)
	@rm -f $@; mkdir -p $(CHECKS_DIR)/scan_shift
	@echo "check: scan shift of $(SCAN_NETLIST)"
	@tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift
	@$(call SIMULATE,$(CHECKS_DIR)/scan_shift/files.f,scan_shift_tb,$(CHECKS_DIR)/scan_shift/sim.log) \
	    || { grep -E '^(scan:|ERROR)' $(CHECKS_DIR)/scan_shift/sim.log || tail -5 $(CHECKS_DIR)/scan_shift/sim.log; exit 1; }
	@grep '^scan:' $(CHECKS_DIR)/scan_shift/sim.log
	@touch $@

$(eval $(call check_fingerprint,reset_xcheck,$(RESET_NETLIST) $(RTL_FILES) design.json $(RESET_EDIT) scripts/reset_xcheck.tcl scripts/reset_xcheck_tb.sv tools/backend.mk,$(SRAM_MODELS)))

$(CHECKS_DIR)/reset_xcheck.pass: $(STAMPS)/reset_xcheck.sha $(CHECK_FORCE)
	@rm -f $@; mkdir -p $(CHECKS_DIR)/reset_xcheck
	@echo "check: reset of the RTL$(if $(RESET_EDIT), with $(RESET_EDIT)) and of $(RESET_NETLIST)"
	@tclsh scripts/reset_xcheck.tcl $(CHECKS_DIR)/reset_xcheck $(RESET_NETLIST) $(RESET_EDIT)
	@for design in rtl netlist; do \
	    $(call SIMULATE,$(CHECKS_DIR)/reset_xcheck/$$design.f,reset_xcheck_tb,$(CHECKS_DIR)/reset_xcheck/$$design.log) \
	        || { grep -E '^(reset:|ERROR)' $(CHECKS_DIR)/reset_xcheck/$$design.log || tail -5 $(CHECKS_DIR)/reset_xcheck/$$design.log; exit 1; }; \
	    echo "$$design: $$(grep '^reset:' $(CHECKS_DIR)/reset_xcheck/$$design.log)"; \
	done
	@touch $@

$(eval $(call check_fingerprint,state_file_ports,$(PORTS_ODB) $(PORTS_SDC) scripts/state_file_ports.tcl $(BACKEND_COMMON),$(call ROUTE,x,y) $(KIT_VIEWS)))

$(CHECKS_DIR)/state_file_ports.pass: $(STAMPS)/state_file_ports.sha $(CHECK_FORCE)
	@rm -f $@; mkdir -p $(CHECKS_DIR)
	@echo "check: state-file ports of $(PORTS_ODB)$(if $(PORTS_SDC), with $(PORTS_SDC))"
	@$(call ROUTE,scripts/state_file_ports.tcl,$(CHECKS_DIR)/state_file_ports.log) > /dev/null 2>&1; status=$$?; \
	 sed -n '/^port /,$$p' $(CHECKS_DIR)/state_file_ports.log | grep -v '^\[' | tee $(CHECKS_DIR)/state_file_ports.rpt; \
	 exit $$status
	@touch $@

# The targets check reads the open-items list, TARGETS_PENDING, for the
# one listable row of its outline, targets-utilization on the 3:2
# outline and targets-wide-utilization on the wide one. TARGETS_DB_EDIT
# edits the database before the targets are judged
# (tests/cases/targets_fewer_cells.tcl must fail under the row of
# tests/cases/pending_utilization_52_55).
$(eval $(call check_fingerprint,targets,$(TARGETS_ODB) $(TARGETS_DEF) $(TARGETS_PLACED) $(TARGETS_EDIT) $(TARGETS_DB_EDIT) $(wildcard $(TARGETS_PENDING)) scripts/targets.tcl $(BACKEND_COMMON),$(call ROUTE,x,y) $(KIT_VIEWS) $(TARGETS_PENDING)))

$(CHECKS_DIR)/targets.pass: $(STAMPS)/targets.sha $(CHECK_FORCE)
	@rm -f $@; mkdir -p $(CHECKS_DIR)
	@echo "check: targets of $(if $(TARGETS_ODB),$(TARGETS_ODB),$(TARGETS_DEF))$(if $(TARGETS_EDIT), with $(TARGETS_EDIT))$(if $(TARGETS_DB_EDIT), with $(TARGETS_DB_EDIT))"
	@$(call ROUTE,scripts/targets.tcl,$(CHECKS_DIR)/targets.log) > /dev/null 2>&1; status=$$?; \
	 grep -E '^(PASS|FAIL|OPEN|targets:)|Error' $(CHECKS_DIR)/targets.log | tee $(CHECKS_DIR)/targets.rpt; \
	 exit $$status
	@touch $@

# The REVISION tie cells of the layout must give the value that the
# RTL sets.
SPARE_DEF ?= $(LAYOUT_DIR)/final.def
REVISION  := $(shell sed -n "s/^ *\.VALUE *(8'h\([0-9A-Fa-f]*\)).*/\1/p" rtl/tq_ahb_slave.sv)

$(eval $(call check_fingerprint,spares,$(SPARE_DEF) $(CELL_LEF) scripts/spare_report.py scripts/unit_registers.py flow/settings.tcl,$(REVISION)))

$(CHECKS_DIR)/spares.pass: $(STAMPS)/spares.sha $(CHECK_FORCE)
	@rm -f $@; mkdir -p $(CHECKS_DIR)
	@echo "check: spare cells of $(SPARE_DEF)"
	@python3 scripts/spare_report.py $(SPARE_DEF) flow/settings.tcl --lef $(CELL_LEF) --revision '$(REVISION)' \
	    > $(CHECKS_DIR)/spares.rpt; status=$$?; \
	 grep -E 'FAIL|PASS|farthest|clusters,|used,|below|REVISION is' $(CHECKS_DIR)/spares.rpt; exit $$status
	@touch $@

# GATE_SLEW_EDIT, a sed script, is applied to a copy of the parasitics
# and must change them.
$(eval $(call check_fingerprint,clock_gate_slew,$(GATE_SLEW_ODB) $(GATE_SLEW_SPEF) $(GATE_SLEW_EDIT) scripts/clock_gate_slew.tcl $(BACKEND_COMMON),$(call ROUTE,x,y) $(TYP_LIB) $(SRAM_TYP_VIEWS)))

$(CHECKS_DIR)/clock_gate_slew.pass: $(STAMPS)/clock_gate_slew.sha $(CHECK_FORCE)
	@rm -f $@; mkdir -p $(CHECKS_DIR)/clock_gate_slew
	@echo "check: clock gate slew of $(GATE_SLEW_ODB)$(if $(GATE_SLEW_EDIT), with $(GATE_SLEW_EDIT))"
	@if [ -n "$(GATE_SLEW_EDIT)" ]; then \
	    sed -f $(GATE_SLEW_EDIT) $(GATE_SLEW_SPEF) > $(GATE_SLEW_READ) || exit 1; \
	    if cmp -s $(GATE_SLEW_SPEF) $(GATE_SLEW_READ); then echo "gate: $(GATE_SLEW_EDIT) changes nothing"; exit 1; fi; \
	 fi
	@$(call ROUTE,scripts/clock_gate_slew.tcl,$(CHECKS_DIR)/clock_gate_slew.log) > /dev/null 2>&1; status=$$?; \
	 grep -E '^(PASS|FAIL|gate:)|Error' $(CHECKS_DIR)/clock_gate_slew.log | tee $(CHECKS_DIR)/clock_gate_slew.rpt; \
	 exit $$status
	@touch $@

# --------------------------------------------------------------
# Path classes
# --------------------------------------------------------------
# Setup misses of a routed database by class at the slow corner, at
# the grade's period, for the run records.
CLASSES_ODB   ?= $(BACKEND_DIR)/10_eco.odb
CLASSES_DIR   ?= $(BUILD)/classes/$(CLK_PERIOD)
CLASSES_SLACK ?= 0.0
export CLASSES_ODB CLASSES_DIR CLASSES_SLACK

path-classes:
	@mkdir -p $(CLASSES_DIR)
	@echo "classes: $(CLASSES_ODB) at $(CLK_PERIOD) ns"
	@$(call ROUTE,scripts/path_classes.tcl,$(CLASSES_DIR)/classes.log) > /dev/null 2>&1 \
	    || { grep -E 'Error|ERROR' $(CLASSES_DIR)/classes.log | tail -20; exit 1; }
	@sed -n '/^classes: /,$$p' $(CLASSES_DIR)/classes.log | grep -v '^\[' | tee $(CLASSES_DIR)/classes.rpt

# --------------------------------------------------------------
# SRAM clock offsets
# --------------------------------------------------------------
# Each SRAM's early clock offset on a routed database at both corners,
# beside the tree stage's figures from its log. An offset under its
# aim is noted and does not fail. OFFSETS_EDIT may edit the database
# before extraction (tests/cases/sram_offsets_no_captures.tcl
# must fail).
OFFSETS_ODB      ?= $(LAYOUT_DIR)/10_eco.odb
OFFSETS_TREE_LOG ?= $(BACKEND_DIR)/8_cts.log
OFFSETS_EDIT     ?=
export OFFSETS_ODB OFFSETS_TREE_LOG OFFSETS_EDIT

.PHONY: sram-offsets

$(eval $(call check_fingerprint,sram_offsets,$(OFFSETS_ODB) $(wildcard $(OFFSETS_TREE_LOG)) $(OFFSETS_EDIT) scripts/sram_offsets.tcl $(BACKEND_COMMON),$(call ROUTE,x,y) $(KIT_VIEWS) $(OFFSETS_TREE_LOG)))

$(CHECKS_DIR)/sram_offsets.rpt: $(STAMPS)/sram_offsets.sha $(CHECK_FORCE)
	@rm -f $@; mkdir -p $(CHECKS_DIR)
	@echo "offsets: SRAM clocks of $(OFFSETS_ODB)$(if $(OFFSETS_EDIT), with $(OFFSETS_EDIT))"
	@$(call ROUTE,scripts/sram_offsets.tcl,$(CHECKS_DIR)/sram_offsets.log) > /dev/null 2>&1; status=$$?; \
	 grep -E '^(offsets?|note):|Error' $(CHECKS_DIR)/sram_offsets.log > $@.new; cat $@.new; \
	 if [ $$status -ne 0 ]; then rm -f $@.new; exit $$status; fi; \
	 mv $@.new $@

sram-offsets: $(CHECKS_DIR)/sram_offsets.rpt

# Delay cells that hold repair put before SRAM inputs, and the setup
# slack of the paths through them. HOLD_SDC may add constraints
# (tests/cases/state_file_ports_uncertainty.sdc must fail).
HOLD_SDC ?=
export HOLD_SDC

$(eval $(call check_fingerprint,sram_hold_cells,$(PORTS_ODB) $(HOLD_SDC) scripts/sram_hold_cells.tcl $(BACKEND_COMMON),$(call ROUTE,x,y) $(KIT_VIEWS)))

$(CHECKS_DIR)/sram_hold_cells.pass: $(STAMPS)/sram_hold_cells.sha $(CHECK_FORCE)
	@rm -f $@; mkdir -p $(CHECKS_DIR)
	@echo "check: hold cells before SRAM inputs of $(PORTS_ODB)$(if $(HOLD_SDC), with $(HOLD_SDC))"
	@$(call ROUTE,scripts/sram_hold_cells.tcl,$(CHECKS_DIR)/sram_hold_cells.log) > /dev/null 2>&1; status=$$?; \
	 grep -E '^hold:|Error' $(CHECKS_DIR)/sram_hold_cells.log | tee $(CHECKS_DIR)/sram_hold_cells.rpt; \
	 exit $$status
	@touch $@

scan-shift:       $(CHECKS_DIR)/scan_shift.pass
reset-xcheck:     $(CHECKS_DIR)/reset_xcheck.pass
state-file-ports: $(CHECKS_DIR)/state_file_ports.pass
targets:          $(CHECKS_DIR)/targets.pass
spares:           $(CHECKS_DIR)/spares.pass
clock-gate-slew:  $(CHECKS_DIR)/clock_gate_slew.pass
sram-hold-cells:  $(CHECKS_DIR)/sram_hold_cells.pass

own-checks: scan-shift reset-xcheck state-file-ports targets spares clock-gate-slew sram-hold-cells

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------
# Every check of the sign-off command at each grade of the layout, side
# by side, then the own checks, which run even when sign-off fails so
# that one run shows every failure. The sub-make stands on a line of
# its own, because make runs such a line even under -n. make signoff
# does this for both outlines (below), layout-signoff for OUTLINE.
SIGNOFF_OUT ?= full

# Build path of sign-off and release
# The path is checked when the makefile is read, because a check in the
# recipe would come after the prerequisites, which could remake the
# layout in that folder first.
ifneq ($(filter signoff release layout-signoff layout-release,$(MAKECMDGOALS)),)
BUILD_PATH_ERROR := $(shell sh scripts/build_path_guard.sh '$(BUILD)' 2>&1)
$(if $(BUILD_PATH_ERROR),$(error $(BUILD_PATH_ERROR)))
endif

layout-signoff: views $(LAYOUT_DIR)/$(TOP).png $(SYNTH_NETLIST) $(LAYOUT_DIR)/release_1_2.lef
	@mkdir -p $(CHECKS_DIR) $(BUILD)/signoff; rm -f $(CHECKS_DIR)/signoff.failed $(CHECKS_DIR)/signoff.open
	@for grade in $(GRADES); do \
	    config=$$(case $$grade in 178) echo $(GRADE_SIGNOFF_178);; 148) echo $(GRADE_SIGNOFF_148);; esac); \
	    { signoff run $$config -D build=$(BUILD) --out $(BUILD)/signoff/$(SIGNOFF_OUT)_$$grade -j $(THREADS) $(SIGNOFF_FLAGS) \
	          > $(BUILD)/signoff/$(SIGNOFF_OUT)_$$grade.log 2>&1 || touch $(CHECKS_DIR)/signoff.failed; } & \
	 done; wait
	@for grade in $(GRADES); do \
	    log=$(BUILD)/signoff/$(SIGNOFF_OUT)_$$grade.log; \
	    echo "signoff: $$grade"; grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^figures:|^SIGNOFF' $$log; \
	    case "$$(grep -E '^SIGNOFF ' $$log | tail -1 | cut -d ' ' -f 2)" in \
	        PASS) ;; \
	        OPEN) echo "$$grade" >> $(CHECKS_DIR)/signoff.open ;; \
	        *)    touch $(CHECKS_DIR)/signoff.failed ;; \
	    esac; \
	 done
	@$(MAKE) --no-print-directory --keep-going own-checks compare-lef || touch $(CHECKS_DIR)/signoff.failed
	@$(MAKE) --no-print-directory open-items || touch $(CHECKS_DIR)/signoff.failed
	@if [ -e $(CHECKS_DIR)/signoff.failed ]; then echo "signoff: FAIL"; exit 1; fi
	@own="$$(sed -n 's/^open: [0-9]* listed in \(.*\)/own rows listed in \1/p' $(CHECKS_DIR)/open_items.rpt)"; \
	 command="$$(if [ -e $(CHECKS_DIR)/signoff.open ]; then echo "sign-off command OPEN at grade $$(cat $(CHECKS_DIR)/signoff.open | tr '\n' ' ')"; fi)"; \
	 if [ -n "$$own$$command" ]; then echo "signoff: OPEN, $$(echo $$command $$own)"; else echo "signoff: PASS"; fi

# Both outlines, from the shared synthesis and release 1.2 layout,
# side by side, each in its own build folder with its log beside it.
# The last line is FAIL if either failed, else OPEN with what either
# left open, else PASS.
OUTLINE_LOG = $(BUILD_ROOT)/$(1)_$(2).log

define both_outlines
	@$(OUTLINE_ENV) $(MAKE) --no-print-directory OUTLINE=3x2 BUILD=$(OUTLINE_BUILD_3x2) $(SYNTH_NETLIST) $(BASE_PASS)
	@echo "$(1): 3x2 and wide side by side, logs $(call OUTLINE_LOG,$(1),3x2) and $(call OUTLINE_LOG,$(1),wide)"
	@for outline in $(OUTLINES); do \
	    build=$$(case $$outline in 3x2) echo $(OUTLINE_BUILD_3x2);; wide) echo $(OUTLINE_BUILD_wide);; esac); \
	    { $(OUTLINE_ENV) $(MAKE) --no-print-directory OUTLINE=$$outline BUILD=$$build $(2) > $(BUILD_ROOT)/$(1)_$$outline.log 2>&1; \
	      echo "$$?" > $(BUILD_ROOT)/$(1)_$$outline.status; } & \
	 done; wait
	@failed=0; opened=""; \
	 for outline in $(OUTLINES); do \
	    echo "== $$outline"; cat $(BUILD_ROOT)/$(1)_$$outline.log; \
	    last="$$(grep -E '^$(3): ' $(BUILD_ROOT)/$(1)_$$outline.log | tail -1 | sed 's/^$(3): //')"; \
	    status="$$(cat $(BUILD_ROOT)/$(1)_$$outline.status)"; \
	    case "$$last" in \
	        PASS) [ "$$status" = 0 ] || failed=1 ;; \
	        OPEN*) [ "$$status" = 0 ] || failed=1; opened="$$opened$${opened:+; }$$outline $${last#OPEN, }" ;; \
	        *) failed=1 ;; \
	    esac; \
	 done; \
	 if [ -n "$(4)" ]; then \
	    { echo "release $(RELEASE)"; \
	      echo "commit  $$(git rev-parse HEAD)"; \
	      echo "changes $$(git status --porcelain --untracked-files=no | wc -l) files"; \
	      echo "threads $(THREADS)"; \
	      echo "minutes $$(( ($$(date +%s) - $$(cat $(BUILD_ROOT)/release.start)) / 60 ))"; \
	      for outline in $(OUTLINES); do \
	          build=$$(case $$outline in 3x2) echo $(OUTLINE_BUILD_3x2);; wide) echo $(OUTLINE_BUILD_wide);; esac); \
	          echo "== $$outline, package $$build/handoff"; cat $$build/release.txt 2> /dev/null || echo "no summary"; \
	      done; \
	      echo "status  $$failed"; } > "$(4)"; \
	    echo "== summary $(4)"; cat $(4); \
	 fi; \
	 if [ $$failed = 1 ]; then echo "$(3): FAIL"; exit 1; fi; \
	 if [ -n "$$opened" ]; then echo "$(3): OPEN, $$opened"; else echo "$(3): PASS"; fi
endef

signoff:
	$(call both_outlines,signoff,layout-signoff,signoff)

# --------------------------------------------------------------
# Open items
# --------------------------------------------------------------
# Each of the project's own rows of the open-items list (a key without
# a colon) must be shown open by the own check that honours it, and no
# check may show open a row that is not listed. Each outline takes its
# own rows against its own reports: the wide outline the rows keyed
# CHECK-wide-TARGET, the 3:2 outline the others. OPEN_PENDING can name
# another list (tests/cases/pending_unhonoured_row must fail, and
# tests/cases/pending_wide_utilization on the wide outline).
OPEN_PENDING ?= $(TARGETS_PENDING)
OPEN_REPORTS := $(CHECKS_DIR)/targets.rpt

.PHONY: open-items
open-items:
	@mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/open_items.rpt
	@python3 scripts/open_items.py --outline $(OUTLINE) $(OPEN_PENDING) $(OPEN_REPORTS) > $(CHECKS_DIR)/open_items.rpt.new; status=$$?; \
	 cat $(CHECKS_DIR)/open_items.rpt.new; \
	 if [ $$status -eq 0 ]; then mv $(CHECKS_DIR)/open_items.rpt.new $(CHECKS_DIR)/open_items.rpt; else rm -f $(CHECKS_DIR)/open_items.rpt.new; fi; exit $$status

# The release run is the same under the release bars, on a clean
# checkout with the locked limits beside it, and ends with the hand-off
# package. Its summary names the commit and the time taken.
# A target listed in the open-items list is carried into the package
# and the summary; any other failure, an OPEN verdict of the sign-off
# command, or a stale row stops the release.
RELEASE         := 1.7
RELEASE_SUMMARY := $(BUILD)/release.txt
RELEASE_ALL     := $(BUILD_ROOT)/release_$(RELEASE).txt

layout-release:
	@mkdir -p $(BUILD); start=$$(date +%s); \
	 { echo "release $(RELEASE)"; \
	   echo "outline $(OUTLINE)"; \
	   echo "commit  $$(git rev-parse HEAD)"; \
	   echo "changes $$(git status --porcelain --untracked-files=no | wc -l) files"; \
	   echo "grades  $(foreach grade,$(GRADES),$(GRADE_$(grade)) ns)"; \
	   echo "threads $(THREADS)"; \
	   echo "start   $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"; } > $(RELEASE_SUMMARY); \
	 $(MAKE) --no-print-directory layout-signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=release; status=$$?; \
	 if [ $$status -eq 0 ] && [ -e $(CHECKS_DIR)/signoff.open ]; then \
	    echo "release: the sign-off command is OPEN, and nothing of it may be open at a release"; status=1; \
	 fi; \
	 if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory handoff SIGNOFF_OUT=release || status=1; fi; \
	 { if [ $$status -eq 0 ]; then echo "open    $$(sed -n 's/^open: //p' $(CHECKS_DIR)/open_items.rpt | tail -1)"; fi; \
	   echo "minutes $$(( ($$(date +%s) - start) / 60 ))"; \
	   echo "status  $$status"; } >> $(RELEASE_SUMMARY); \
	 cat $(RELEASE_SUMMARY); exit $$status

# The release of both outlines: the 3:2 package at both grades in
# build/handoff and the wide package at 148.5 MHz in build/wide/handoff,
# with one summary of both.
release:
	@mkdir -p $(BUILD_ROOT); date +%s > $(BUILD_ROOT)/release.start
	$(call both_outlines,release,layout-release,signoff,$(RELEASE_ALL))

# --------------------------------------------------------------
# Abstract check and hand-off package
# --------------------------------------------------------------
include flow/handoff.mk
