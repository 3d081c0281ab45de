# ==============================================================
# metal_eco.mk
# Metal-only ECO on the routed layout and its sign-off
# ==============================================================
# Included at the end of the Makefile, whose fingerprints, paths and
# back-end databases it uses. Neither target is part of the release
# or of CI.
#
# ECO names a pair of patches in eco/: NAME.tcl reconnects pins of the
# routed database, and NAME.patch, if there is one, makes the same
# change in a copy of the RTL and the testbench. ECO_PATCH and
# ECO_SOURCE_PATCH can name other files. With KEEP_BUILT=1 the routed
# database is taken as it stands in BUILD and is not remade.

ECO              ?= revision_bit0
ECO_PATCH        ?= eco/$(ECO).tcl
ECO_SOURCE_PATCH ?= $(wildcard eco/$(ECO).patch)
ECO_DIR          := $(BUILD)/metal/$(ECO)
ECO_SOURCE       := $(ECO_DIR)/source
ECO_RTL          := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
BENCH_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
METAL_BASE       := $(BACKEND_DIR)/10_eco.odb $(BACKEND_DIR)/final.def
METAL_SIGNOFF    := signoff/wigton_tq_metal.toml
METAL_OUT        ?= metal_$(ECO)
METAL_FLAGS      ?=

export ECO_DIR ECO_PATCH

.PHONY: metal-eco metal-signoff

# --------------------------------------------------------------
# Patched sources and reference netlist
# --------------------------------------------------------------
# The copy gets a design description of its own, which names the
# patched files for the sign-off configuration.
$(eval $(call fingerprint,metal_$(ECO)_source,design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_SOURCE_PATCH),$(ECO_SOURCE)))

$(ECO_DIR)/design.json: $(STAMPS)/metal_$(ECO)_source.sha
	@rm -rf $(ECO_SOURCE); mkdir -p $(ECO_SOURCE)
	@cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO_SOURCE)
	$(if $(ECO_SOURCE_PATCH),@echo "metal: $(ECO_SOURCE_PATCH) on a copy of the sources"; \
	    patch -p1 --batch --forward -d $(ECO_SOURCE) < $(ECO_SOURCE_PATCH))
	@python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $@

$(ECO_RTL): $(ECO_DIR)/design.json

$(eval $(call fingerprint,metal_$(ECO)_synth,$(ECO_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILES),$(SYNTHESIZE) $(KIT_VIEWS)))

$(ECO_DIR)/synth/$(TOP).v: $(STAMPS)/metal_$(ECO)_synth.sha
	@mkdir -p $(@D)
	@echo "metal: synthesis of $(ECO_SOURCE)"
	@RTL_FILES='$(ECO_RTL)' SYNTH_DIR=$(@D) $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '$(SYNTH_SUMMARY)' $(@D)/synth.log

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------
# The release DEF is kept beside the result as the start of the
# frozen check.
$(eval $(call check_fingerprint,metal_$(ECO)_layout,$(METAL_BASE) $(ECO_PATCH) flow/metal_eco.tcl $(BACKEND_COMMON),$(call ROUTE,flow/metal_eco.tcl,x) $(KIT_VIEWS)))

$(ECO_DIR)/final.def: $(STAMPS)/metal_$(ECO)_layout.sha
	@mkdir -p $(@D)
	@echo "metal: $(ECO_PATCH) on $(BACKEND_DIR)/10_eco.odb"
	@cp $(BACKEND_DIR)/final.def $(ECO_DIR)/start.def
	@start=$$(date +%s); \
	 $(call ROUTE,flow/metal_eco.tcl,$(ECO_DIR)/metal_eco.log) > /dev/null 2>&1 \
	    || { grep -E 'Error|ERROR' $(ECO_DIR)/metal_eco.log | tail -20; tail -5 $(ECO_DIR)/metal_eco.log; exit 1; }; \
	 grep -E '^eco:' $(ECO_DIR)/metal_eco.log; \
	 echo "metal: layout took $$(( $$(date +%s) - start )) s"

$(ECO_DIR)/start.def $(ECO_DIR)/$(TOP).v: $(ECO_DIR)/final.def

# The GDS is streamed by the finishing script of the back end, pointed
# at this folder.
$(eval $(call fingerprint,metal_$(ECO)_finish,$(ECO_DIR)/final.def flow/finish.tcl flow/backend_settings.tcl,$(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP)))

$(ECO_DIR)/$(TOP).gds: $(STAMPS)/metal_$(ECO)_finish.sha
	@echo "metal: GDS and picture"
	@BACKEND_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/finish.tcl > $(ECO_DIR)/finish.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	@grep '^finish:' $(ECO_DIR)/finish.log

metal-eco: $(ECO_DIR)/$(TOP).gds $(ECO_DIR)/synth/$(TOP).v

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------
# METAL_FLAGS can hold --only and the like.
metal-signoff: metal-eco
	signoff run $(METAL_SIGNOFF) -D build=$(BUILD) -D eco=$(ECO) --out $(BUILD)/signoff/$(METAL_OUT) -j $(THREADS) $(METAL_FLAGS)
