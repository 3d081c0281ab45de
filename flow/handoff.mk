# ==============================================================
# handoff.mk
# Abstract check and hand-off package
# ==============================================================
# Included at the end of flow/backend.mk, whose views, checks and
# paths it uses.

.PHONY: check-lef compare-lef handoff

# --------------------------------------------------------------
# Abstract checks
# --------------------------------------------------------------
# The abstract is held to the final DEF and the pin order, and must
# equal that of release 1.2, which the chip already places. LEF_FILE
# can name another abstract, and LEF_EDIT, a sed script, is applied to
# a copy of it first and must change it (tests/cases/lef_moved_pin.sed
# must fail both checks).
LEF_FILE    ?= $(VIEWS_DIR)/$(TOP).lef
LEF_EDIT    ?=
LEF_DEF     ?= $(ECO_DIR)/final.def
LEF_BASE    ?= $(ECO_DIR)/start.lef
PIN_ORDER   := constraints/$(TOP).pins
LEF_CHECKED := $(if $(LEF_EDIT),$(CHECKS_DIR)/lef_edit/$(notdir $(LEF_FILE)),$(LEF_FILE))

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

compare-lef: $(if $(KEEP_BUILT),,$(LEF_FILE) $(LEF_BASE))
	@echo "check: abstract $(LEF_FILE)$(if $(LEF_EDIT), with $(LEF_EDIT),) against $(LEF_BASE)"
	$(edit_lef)
	@python3 scripts/compare_lef.py $(LEF_BASE) $(LEF_CHECKED) > $(CHECKS_DIR)/lef_compare.rpt; status=$$?; \
	 cat $(CHECKS_DIR)/lef_compare.rpt; exit $$status

# --------------------------------------------------------------
# Hand-off package
# --------------------------------------------------------------
# The package of release 1.2.1 is taken from the ECO folder. It is put
# together in a folder of its own and takes the place of the last one
# only when complete. The mode constraints are written again on the
# final layout, so that they source no file.
HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_NEW   := $(BUILD)/handoff.new
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(ECO_DIR)/$(TOP).gds $(LEF_FILE) $(VIEWS_DIR)/$(TOP).v \
                 $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib \
                 $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef \
                 $(PIN_ORDER) $(CHECKS_DIR)/state_file_ports.rpt $(CHECKS_DIR)/spares.rpt \
                 $(CHECKS_DIR)/lef_compare.rpt $(ECO_DIR)/spares_used.rpt $(METAL_REPORTS) $(ECO_DIR)/metal_diff.rpt
OWN_PASSES    := $(addprefix $(CHECKS_DIR)/,scan_shift.pass reset_xcheck.pass state_file_ports.pass targets.pass spares.pass clock_gate_slew.pass)

SDC_NOTE := $(TOP)_func.sdc and $(TOP)_shift.sdc hold constraints/$(TOP)_<mode>.sdc and \
            constraints/$(TOP)_interfaces.sdc, which it sources, as read on the final layout and \
            written out again. They source no file, and their port delays refer to the register \
            clock pin that stood nearest the mean clock arrival on this layout.
SPEF_NOTE := $(TOP).spef is the nominal extraction, and the slow and fast files are it with the capacitance unit scaled to each corner.

METAL_NOTE := spares_used.rpt lists each spare that the ECO used with the signal that it makes, metal_eco_<corner>.rpt \
              the new flip-flops' clocks and the slack through every cell used, and metal_diff.rpt the nets and masks \
              that differ from release 1.2.

LEF_NOTE := $(TOP).lef equals the abstract of release 1.2 (lef_compare.rpt), so the chip places the block as before.

# The REVISION sentence is the spare report's reading of the layout.
SPARE_NOTE := spares.rpt lists the spare cells (instances spare_NNN_*, inputs on tie-low nets spare_NNN_low_*, \
              outputs open until used) by kind and by unit, and tells those that the ECO used from those left.

$(CHECKS_DIR)/state_file_ports.rpt: $(CHECKS_DIR)/state_file_ports.pass
$(CHECKS_DIR)/spares.rpt: $(CHECKS_DIR)/spares.pass
$(CHECKS_DIR)/lef_compare.rpt: compare-lef

handoff: check-lef compare-lef $(HANDOFF_VIEWS) $(OWN_PASSES)
	@rm -rf $(HANDOFF_NEW); mkdir -p $(HANDOFF_NEW)
	@echo "handoff: $(HANDOFF_DIR)"
	@for mode in $(HANDOFF_MODES); do \
	    BACKEND_DIR=$(ECO_DIR) SDC_MODE=$$mode SDC_OUTPUT=$(HANDOFF_NEW)/$(TOP)_$$mode.sdc \
	        $(call ROUTE,scripts/mode_sdc.tcl,$(ECO_DIR)/handoff_$$mode.log) > /dev/null 2>&1 \
	        || { grep -E 'Error|ERROR' $(ECO_DIR)/handoff_$$mode.log | tail -20; exit 1; }; \
	    grep '^handoff:' $(ECO_DIR)/handoff_$$mode.log; \
	done
	@cp $(HANDOFF_VIEWS) $(HANDOFF_NEW)/
	@python3 scripts/manifest.py $(HANDOFF_NEW) --release "$(RELEASE)" \
	    --base "$(BASE_COMMIT) (release 1.2), metal-only change $(ECO_PATCH)" \
	    --note "$(strip $(SDC_NOTE))" --note "$(SPEF_NOTE)" --note "$(LEF_NOTE)" --note "$(strip $(SPARE_NOTE))" --note "$(strip $(METAL_NOTE))" \
	    --note "$$(sed -n 's/^spares: \(REVISION is .*\)/\1./p' $(CHECKS_DIR)/spares.rpt)"
	@rm -rf $(HANDOFF_DIR); mv $(HANDOFF_NEW) $(HANDOFF_DIR)
