# ==============================================================
# handoff.mk
# Abstract check and hand-off package
# ==============================================================
# Included at the end of flow/backend.mk, whose views, checks and
# paths it uses.

.PHONY: check-lef compare-lef handoff

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
# Width and height of the layout's frozen die, in um
OUTLINE_DIE = $(shell echo 'source flow/settings.tcl; puts $$frozen_die' | OUTLINE=$(OUTLINE) tclsh)

# --------------------------------------------------------------
# Abstract checks
# --------------------------------------------------------------
# The abstract is held to the final DEF and the pin order. On the 3:2
# outline its outline, pins and obstructions must equal those of
# release 1.2, which the chip already places. On the wide outline its
# SIZE must be that outline, and every pin keeps release 1.2's layer,
# shape and distance from the west edge, the north pins at the new
# north edge; its obstructions are its own. The pins' antenna figures
# follow the new layout's wiring. LEF_FILE can name another abstract,
# and LEF_EDIT, a sed script, is applied to a copy of it first and must
# change it (tests/cases/lef_moved_pin.sed must fail both checks on
# both outlines).
LEF_FILE    ?= $(VIEWS_DIR)/$(TOP).lef
LEF_EDIT    ?=
LEF_DEF     ?= $(LAYOUT_DIR)/final.def
LEF_BASE    ?= $(LAYOUT_DIR)/release_1_2.lef
PIN_ORDER   := constraints/$(TOP).pins
LEF_CHECKED := $(if $(LEF_EDIT),$(CHECKS_DIR)/lef_edit/$(notdir $(LEF_FILE)),$(LEF_FILE))

# A copy of the release 1.2 abstract stands beside the layout, so that
# the check needs nothing outside the layout's folder.
$(LAYOUT_DIR)/release_1_2.lef: $(BASE_LEF)
	@mkdir -p $(@D)
	@cp $< $@

define edit_lef
	@mkdir -p $(CHECKS_DIR)
	@if [ -n "$(LEF_EDIT)" ]; then \
	    mkdir -p $(dir $(LEF_CHECKED)); \
	    sed -f $(LEF_EDIT) $(LEF_FILE) > $(LEF_CHECKED) || exit 1; \
	    if cmp -s $(LEF_FILE) $(LEF_CHECKED); then echo "lef: $(LEF_EDIT) changes nothing"; exit 1; fi; \
	 fi
endef

check-lef: $(if $(KEEP_BUILT),,$(LEF_FILE) $(LEF_DEF)) $(PIN_ORDER)
	@echo "check: abstract $(LEF_FILE)$(if $(LEF_EDIT), with $(LEF_EDIT))"
	$(edit_lef)
	@python3 scripts/check_lef.py $(LEF_CHECKED) $(LEF_DEF) $(PIN_ORDER) > $(CHECKS_DIR)/lef.rpt; status=$$?; \
	 cat $(CHECKS_DIR)/lef.rpt; exit $$status

# Comparison of each outline
LEF_COMPARISON_3x2  := --new-layout
LEF_COMPARISON_wide  = --new-outline $(OUTLINE_DIE)
LEF_COMPARISON       = $(LEF_COMPARISON_$(OUTLINE))

compare-lef: $(if $(KEEP_BUILT),,$(LEF_FILE) $(LEF_BASE))
	@echo "check: abstract $(LEF_FILE)$(if $(LEF_EDIT), with $(LEF_EDIT),) against $(LEF_BASE)"
	$(edit_lef)
	@python3 scripts/compare_lef.py $(LEF_COMPARISON) $(LEF_BASE) $(LEF_CHECKED) > $(CHECKS_DIR)/lef_compare.rpt; status=$$?; \
	 cat $(CHECKS_DIR)/lef_compare.rpt; exit $$status

# --------------------------------------------------------------
# Hand-off package
# --------------------------------------------------------------
# The package is put together in a folder of its own and takes the
# place of the last one only when complete. Each grade's
# timing models and mode constraints carry the grade in their names.
# The mode constraints are written again on the final layout, so that
# they source no file.
HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_NEW   := $(BUILD)/handoff.new
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(LAYOUT_DIR)/$(TOP).gds $(LEF_FILE) $(VIEWS_DIR)/$(TOP).v \
                 $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef \
                 $(PIN_ORDER) $(CHECKS_DIR)/state_file_ports.rpt $(CHECKS_DIR)/spares.rpt \
                 $(CHECKS_DIR)/lef_compare.rpt $(CHECKS_DIR)/targets.rpt
OWN_PASSES    := $(addprefix $(CHECKS_DIR)/,scan_shift.pass reset_xcheck.pass state_file_ports.pass targets.pass spares.pass clock_gate_slew.pass sram_hold_cells.pass)

SDC_NOTE := $(TOP)_<grade>_func.sdc and $(TOP)_<grade>_shift.sdc hold constraints/$(TOP)_<mode>.sdc and \
            constraints/$(TOP)_interfaces.sdc, which it sources, as read on the final layout at the grade's \
            clk period (178: 5.612 ns, 148: 6.734 ns) and written out again. They source no file, and their port \
            delays refer to the register clock pin that stood nearest the mean clock arrival on this layout.
LIB_NOTE  := $(TOP)_<grade>_slow.lib and $(TOP)_<grade>_fast.lib are the timing models of each corner at the grade's period.
SPEF_NOTE := $(TOP).spef is the nominal extraction, and the slow and fast files are it with the capacitance unit scaled to each corner.
PORTS_NOTE := state_file_ports.rpt gives the 33 state-file ports' worst slack at 178.2 MHz.
LEF_NOTE := $(TOP).lef has the outline, pins and obstructions of the release 1.2 abstract (lef_compare.rpt), so the chip places the block as before; its pins' antenna figures are those of the new wiring.

# The REVISION sentence is the spare report's reading of the layout.
SPARE_NOTE := spares.rpt lists the spare cells (instances spare_NNN_*, inputs on tie-low nets spare_NNN_low_*, \
              outputs open) by kind and by unit.

TARGETS_NOTE := targets.rpt gives the layout targets of specification section 9.1 as the targets check judged them; \
              a target listed in the open-items list prints as OPEN with its reason.

$(CHECKS_DIR)/state_file_ports.rpt: $(CHECKS_DIR)/state_file_ports.pass
$(CHECKS_DIR)/targets.rpt: $(CHECKS_DIR)/targets.pass
$(CHECKS_DIR)/spares.rpt: $(CHECKS_DIR)/spares.pass
$(CHECKS_DIR)/lef_compare.rpt: compare-lef

# The manifest gives the sign-off command's verdict of each grade from
# the logs of the sign-off run SIGNOFF_OUT, and each target that the
# own checks show open, as not signed off. Without those logs, or with
# an own row that no check shows open, no package is written.
handoff: check-lef compare-lef $(HANDOFF_VIEWS) $(GRADE_VIEWS) $(OWN_PASSES) open-items
	@rm -rf $(HANDOFF_NEW); mkdir -p $(HANDOFF_NEW)
	@echo "handoff: $(HANDOFF_DIR)"
	@for grade in $(GRADES); do \
	    period=$$(case $$grade in 178) echo $(GRADE_178);; 148) echo $(GRADE_148);; esac); \
	    for mode in $(HANDOFF_MODES); do \
	        BACKEND_DIR=$(LAYOUT_DIR) SDC_MODE=$$mode CLK_PERIOD=$$period SDC_OUTPUT=$(HANDOFF_NEW)/$(TOP)_$${grade}_$$mode.sdc \
	            $(call ROUTE,scripts/mode_sdc.tcl,$(LAYOUT_DIR)/handoff_$${grade}_$$mode.log) > /dev/null 2>&1 \
	            || { grep -E 'Error|ERROR' $(LAYOUT_DIR)/handoff_$${grade}_$$mode.log | tail -20; exit 1; }; \
	        echo "$$grade $$(grep '^handoff:' $(LAYOUT_DIR)/handoff_$${grade}_$$mode.log)"; \
	    done; \
	    for corner in slow fast; do \
	        cp $(VIEWS_DIR)/$$grade/$(TOP)_$$corner.lib $(HANDOFF_NEW)/$(TOP)_$${grade}_$$corner.lib; \
	    done; \
	 done
	@cp $(HANDOFF_VIEWS) $(HANDOFF_NEW)/
	@verdicts=""; passed=0; \
	 for grade in $(GRADES); do \
	    log=$(BUILD)/signoff/$(SIGNOFF_OUT)_$$grade.log; \
	    verdict="$$(grep -E '^SIGNOFF ' $$log 2> /dev/null | tail -1)"; \
	    [ -n "$$verdict" ] || { echo "handoff: $$log has no verdict"; exit 1; }; \
	    case "$$verdict" in "SIGNOFF PASS"*) passed=$$((passed + 1));; esac; \
	    verdicts="$$verdicts$${verdicts:+; }$$verdict ($(SIGNOFF_OUT)_$$grade)"; \
	 done; \
	 opened="$$(grep '^OPEN ' $(CHECKS_DIR)/targets.rpt | sed 's/  */ /g; s/^OPEN //')"; \
	 if [ $$passed -eq $(words $(GRADES)) ] && [ -n "$$opened" ]; then \
	    summary="Release $(RELEASE) passes every check of the sign-off command at both grades, and so every limit of the requirements, and every target of its own but the one listed below, against which it is not signed off."; \
	 elif [ $$passed -eq $(words $(GRADES)) ]; then \
	    summary="Release $(RELEASE) passes every check of the sign-off command at both grades and every target of the own checks."; \
	 else \
	    summary="Release $(RELEASE) is not signed off: the sign-off command did not pass at every grade."; \
	 fi; \
	 python3 scripts/manifest.py $(HANDOFF_NEW) --release "$(RELEASE)" \
	    --base "new layout on the outline, pins, SRAM placement and power grid of release 1.2" \
	    --note "$$summary" --note "Sign-off command: $$verdicts." \
	    $${opened:+--note "Open, listed in signoff/pending and not signed off: $$opened"} \
	    --note "$(strip $(SDC_NOTE))" --note "$(LIB_NOTE)" --note "$(SPEF_NOTE)" --note "$(PORTS_NOTE)" --note "$(LEF_NOTE)" \
	    --note "$(strip $(TARGETS_NOTE))" --note "$(strip $(SPARE_NOTE))" \
	    --note "$$(sed -n 's/^spares: \(REVISION is .*\)/\1./p' $(CHECKS_DIR)/spares.rpt)"
	@rm -rf $(HANDOFF_DIR); mv $(HANDOFF_NEW) $(HANDOFF_DIR)
