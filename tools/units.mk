# ==============================================================
# units.mk
# Command lines of the unit syntheses
# ==============================================================
# A separate include, so that the block's synthesis fingerprint,
# which holds tools.mk, does not change with these lines.

# One trellis unit alone, with the settings of the synthesis script,
# and the size table of such runs from their logs.
# Usage: $(call SYNTHESIZE_UNIT,module,parameters,folder)
#        $(call UNIT_TABLE,folder)
UNIT_SCRIPT     := tools/synth_unit.tcl
SYNTHESIZE_UNIT  = UNIT=$(1) UNIT_PARAMETERS="$(2)" UNIT_DIR=$(3) $(SYNTHESIS_TOOL) $(UNIT_SCRIPT) > $(3).log 2>&1
UNIT_TABLE       = python3 tools/unit_table.py $(1)
