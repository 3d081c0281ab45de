# ==============================================================
# handoff.mk
# Abstract check and hand-off package
# ==============================================================
# Included at the end of flow/backend.mk, whose views, checks and
# paths it uses.

.PHONY: check-lef compare-lef handoff check-package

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
# place of the last one only when complete and held to its outline.
# Each grade's timing models and mode constraints carry the grade in
# their names. The mode constraints are written again on the final
# layout, so that they source no file.
HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_NEW   := $(BUILD)/handoff.new
HANDOFF_MODES := func shift

# Package names
# The 3:2 package keeps the names of release 1.4. Every file of another
# outline's package carries the outline's name, after the design name
# in the views (wigton_tq_wide.lef) and at the end of the other names
# (spares_wide.rpt, MANIFEST_wide.txt).
PACKAGE_TAG   := $(if $(filter 3x2,$(OUTLINE)),,_$(OUTLINE))
PACKAGE_TOP   := $(TOP)$(PACKAGE_TAG)
MANIFEST_NAME := MANIFEST$(PACKAGE_TAG).txt

# Each copy is source:name in the package
HANDOFF_COPIES := $(LAYOUT_DIR)/$(TOP).gds:$(PACKAGE_TOP).gds \
                  $(LEF_FILE):$(PACKAGE_TOP).lef \
                  $(VIEWS_DIR)/$(TOP).v:$(PACKAGE_TOP).v \
                  $(VIEWS_DIR)/$(TOP).spef:$(PACKAGE_TOP).spef \
                  $(VIEWS_DIR)/$(TOP)_slow.spef:$(PACKAGE_TOP)_slow.spef \
                  $(VIEWS_DIR)/$(TOP)_fast.spef:$(PACKAGE_TOP)_fast.spef \
                  $(PIN_ORDER):$(PACKAGE_TOP).pins \
                  $(CHECKS_DIR)/state_file_ports.rpt:state_file_ports$(PACKAGE_TAG).rpt \
                  $(CHECKS_DIR)/spares.rpt:spares$(PACKAGE_TAG).rpt \
                  $(CHECKS_DIR)/lef_compare.rpt:lef_compare$(PACKAGE_TAG).rpt \
                  $(CHECKS_DIR)/targets.rpt:targets$(PACKAGE_TAG).rpt
HANDOFF_VIEWS := $(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(copy))))
OWN_PASSES    := $(addprefix $(CHECKS_DIR)/,scan_shift.pass reset_xcheck.pass state_file_ports.pass targets.pass spares.pass clock_gate_slew.pass sram_hold_cells.pass)

# Manifest notes of the 3:2 package
BASE_3x2 := new layout on the outline, pins, SRAM placement and power grid of release 1.2

SDC_NOTE_3x2 := $(TOP)_<grade>_func.sdc and $(TOP)_<grade>_shift.sdc hold constraints/$(TOP)_<mode>.sdc and \
                constraints/$(TOP)_interfaces.sdc, which it sources, as read on the final layout at the grade's \
                clk period (178: 5.612 ns, 148: 6.734 ns) and written out again. They source no file, and their port \
                delays refer to the register clock pin that stood nearest the mean clock arrival on this layout.
LIB_NOTE_3x2  := $(TOP)_<grade>_slow.lib and $(TOP)_<grade>_fast.lib are the timing models of each corner at the grade's period.
SPEF_NOTE_3x2 := $(TOP).spef is the nominal extraction, and the slow and fast files are it with the capacitance unit scaled to each corner.
PORTS_NOTE_3x2 := state_file_ports.rpt gives the 33 state-file ports' worst slack at 178.2 MHz.
LEF_NOTE_3x2  := $(TOP).lef has the outline, pins and obstructions of the release 1.2 abstract (lef_compare.rpt), so the chip places the block as before; its pins' antenna figures are those of the new wiring.

# Manifest notes of the wide package, which is offered at 148.5 MHz
# alone
OUTLINE_NOTE_wide = wide, $(word 1,$(OUTLINE_DIE)) x $(word 2,$(OUTLINE_DIE)) um, 2:1 with the long side south
BASE_wide := new layout of the synthesized netlist of the 3:2 layout on the wide outline, with the pins of release 1.2 from the west edge

GRADE_NOTE_wide := The package is of the 148.5 MHz grade alone: the 178.2 MHz grade is not offered on the wide outline, \
                   and no timing model or constraints of it are in the package.
SDC_NOTE_wide := $(PACKAGE_TOP)_148_func.sdc and $(PACKAGE_TOP)_148_shift.sdc hold constraints/$(TOP)_<mode>.sdc and \
                 constraints/$(TOP)_interfaces.sdc, which it sources, as read on the final layout at the clk period \
                 of 6.734 ns and written out again. They source no file, and their port delays refer to the register \
                 clock pin that stood nearest the mean clock arrival on this layout.
LIB_NOTE_wide  := $(PACKAGE_TOP)_148_slow.lib and $(PACKAGE_TOP)_148_fast.lib are the timing models of each corner at 6.734 ns.
SPEF_NOTE_wide := $(PACKAGE_TOP).spef is the nominal extraction, and the slow and fast files are it with the capacitance unit scaled to each corner.
PORTS_NOTE_wide := state_file_ports$(PACKAGE_TAG).rpt gives the 33 state-file ports' worst slack at 148.5 MHz.
LEF_NOTE_wide  := $(PACKAGE_TOP).lef has the pins of the release 1.2 abstract with their layers and shapes at their distance \
                  from the west edge, the south pins in place and the north pins at the north edge of the wide outline \
                  (lef_compare$(PACKAGE_TAG).rpt). Its outline and obstructions are those of the wide layout, and its pins' \
                  antenna figures are those of the new wiring.

# The summary's subject and grades
SUBJECT_3x2      := Release $(RELEASE)
SUBJECT_wide     := The wide layout
AT_GRADES_3x2    := at both grades
AT_GRADES_wide   := at 148.5 MHz
EVERY_GRADE_3x2  := at every grade
EVERY_GRADE_wide := at 148.5 MHz

# The REVISION sentence is the spare report's reading of the layout.
SPARE_NOTE := spares$(PACKAGE_TAG).rpt lists the spare cells (instances spare_NNN_*, inputs on tie-low nets spare_NNN_low_*, \
              outputs open) by kind and by unit.

TARGETS_NOTE_3x2  := targets.rpt gives the layout targets of specification section 9.1 as the targets check judged them; \
                     a target listed in the open-items list prints as OPEN with its reason.
TARGETS_NOTE_wide := targets$(PACKAGE_TAG).rpt gives the layout targets as the targets check judged them on the wide layout; \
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
	        BACKEND_DIR=$(LAYOUT_DIR) SDC_MODE=$$mode CLK_PERIOD=$$period SDC_OUTPUT=$(HANDOFF_NEW)/$(PACKAGE_TOP)_$${grade}_$$mode.sdc \
	            $(call ROUTE,scripts/mode_sdc.tcl,$(LAYOUT_DIR)/handoff_$${grade}_$$mode.log) > /dev/null 2>&1 \
	            || { grep -E 'Error|ERROR' $(LAYOUT_DIR)/handoff_$${grade}_$$mode.log | tail -20; exit 1; }; \
	        echo "$$grade $$(grep '^handoff:' $(LAYOUT_DIR)/handoff_$${grade}_$$mode.log)"; \
	    done; \
	    for corner in slow fast; do \
	        cp $(VIEWS_DIR)/$$grade/$(TOP)_$$corner.lib $(HANDOFF_NEW)/$(PACKAGE_TOP)_$${grade}_$$corner.lib; \
	    done; \
	 done
	@for copy in $(HANDOFF_COPIES); do cp $${copy%%:*} $(HANDOFF_NEW)/$${copy##*:} || exit 1; done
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
	    summary="$(SUBJECT_$(OUTLINE)) passes every check of the sign-off command $(AT_GRADES_$(OUTLINE)), and so every limit of the requirements, and every target of its own but the one listed below, against which it is not signed off."; \
	 elif [ $$passed -eq $(words $(GRADES)) ]; then \
	    summary="$(SUBJECT_$(OUTLINE)) passes every check of the sign-off command $(AT_GRADES_$(OUTLINE)) and every target of the own checks."; \
	 else \
	    summary="$(SUBJECT_$(OUTLINE)) is not signed off: the sign-off command did not pass $(EVERY_GRADE_$(OUTLINE))."; \
	 fi; \
	 python3 scripts/manifest.py $(HANDOFF_NEW) --name $(MANIFEST_NAME) \
	    $(if $(filter 3x2,$(OUTLINE)),--release "$(RELEASE)",--outline "$(OUTLINE_NOTE_$(OUTLINE))") \
	    --base "$(BASE_$(OUTLINE))" \
	    --note "$$summary" --note "Sign-off command: $$verdicts." \
	    $${opened:+--note "Open, listed in signoff/pending and not signed off: $$opened"} \
	    $(if $(GRADE_NOTE_$(OUTLINE)),--note "$(strip $(GRADE_NOTE_$(OUTLINE)))") \
	    --note "$(strip $(SDC_NOTE_$(OUTLINE)))" --note "$(LIB_NOTE_$(OUTLINE))" --note "$(SPEF_NOTE_$(OUTLINE))" \
	    --note "$(PORTS_NOTE_$(OUTLINE))" --note "$(strip $(LEF_NOTE_$(OUTLINE)))" \
	    --note "$(strip $(TARGETS_NOTE_$(OUTLINE)))" --note "$(strip $(SPARE_NOTE))" \
	    --note "$$(sed -n 's/^spares: \(REVISION is .*\)/\1./p' $(CHECKS_DIR)/spares.rpt)"
	@python3 scripts/check_package.py $(HANDOFF_NEW) > $(CHECKS_DIR)/package.rpt; status=$$?; \
	 cat $(CHECKS_DIR)/package.rpt; exit $$status
	@rm -rf $(HANDOFF_DIR); mv $(HANDOFF_NEW) $(HANDOFF_DIR)

# --------------------------------------------------------------
# Package check
# --------------------------------------------------------------
# Every LEF's SIZE and every Liberty model's area of a built package
# (PACKAGE) are held to the outline that its manifest names.
# PACKAGE_SWAP, a file of lines "name in the package, replacement",
# swaps files in a linked copy of the package first and must change
# one (tests/cases/package_3x2_*.swap must fail on the wide package).
PACKAGE      ?= $(HANDOFF_DIR)
PACKAGE_SWAP ?=
SWAP_DIR     := $(CHECKS_DIR)/package_swap

check-package:
	@echo "check: package $(PACKAGE)$(if $(PACKAGE_SWAP), with $(PACKAGE_SWAP))"
	@test -d $(PACKAGE) || { echo "package: $(PACKAGE) is not a folder"; exit 1; }
	@if [ -n "$(PACKAGE_SWAP)" ]; then \
	    rm -rf $(SWAP_DIR); mkdir -p $(SWAP_DIR); \
	    cp -l $(PACKAGE)/* $(SWAP_DIR)/ 2> /dev/null \
	        || { rm -rf $(SWAP_DIR); mkdir -p $(SWAP_DIR); cp $(PACKAGE)/* $(SWAP_DIR)/; } || exit 1; \
	    changed=0; \
	    grep -v -e '^#' -e '^ *$$' $(PACKAGE_SWAP) > $(SWAP_DIR).list || { echo "package: $(PACKAGE_SWAP) lists no swap"; exit 1; }; \
	    while read name replacement; do \
	        [ -f $(SWAP_DIR)/$$name ] || { echo "package: $$name is not in $(PACKAGE)"; exit 1; }; \
	        cmp -s $$replacement $(SWAP_DIR)/$$name || changed=1; \
	        rm $(SWAP_DIR)/$$name; cp $$replacement $(SWAP_DIR)/$$name || exit 1; \
	        echo "package: $$name replaced by $$replacement"; \
	    done < $(SWAP_DIR).list; \
	    if [ $$changed = 0 ]; then echo "package: $(PACKAGE_SWAP) changes nothing"; exit 1; fi; \
	 fi
	@python3 scripts/check_package.py $(if $(PACKAGE_SWAP),$(SWAP_DIR),$(PACKAGE))
