# ==============================================================
# metal_eco.mk
# Release 1.2 base layout and the metal-only ECO
# ==============================================================
# Included by flow/backend.mk, whose kit views, stage settings and
# fingerprints it uses.

.PHONY: base metal-eco metal-report metal-diff metal-signoff

# --------------------------------------------------------------
# Base layout
# --------------------------------------------------------------
# Release 1.2.1 keeps the base layers of release 1.2. The base is
# therefore built from the release commit, in a clone of this
# repository, by that commit's own Makefile, and its DEF must be the
# one of runs 13 and 14. It is built at four threads whatever THREADS
# is, because that DEF was made at four.
BASE_COMMIT  := 4009430a0f9046fcd273ddec941a3fba26e1d3f6
BASE_DEF_MD5 := 59b57fdab88ea15fd249481840ce9424
BASE_THREADS := 4
BASE_DIR     := $(BUILD)/base
BASE_CLONE   := $(BASE_DIR)/source
BASE_PASS    := $(BASE_DIR)/base.pass

# The base's make is named through a variable of its own, because make
# runs a line that names $(MAKE) even under -n.
BASE_MAKE    := $(MAKE)

# BASE_BUILT can name the build folder of a base made earlier, which
# is then only held to the DEF's MD5 sum.
BASE_BUILT   ?=
BASE_BUILD   := $(if $(BASE_BUILT),$(BASE_BUILT),$(BASE_CLONE)/build)
BASE_BACKEND := $(BASE_BUILD)/backend

# The base's Makefile must not take this one's variables, which reach
# it through the environment and MAKEFLAGS.
BASE_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
           $(foreach name,$(sort $(foreach variable,$(.VARIABLES),$(if $(filter file override command,$(origin $(variable))),$(variable)))),-u $(name))

$(eval $(call fingerprint,base,$(KIT_VIEWS),$(BASE_COMMIT) $(BASE_DEF_MD5) $(BASE_THREADS) $(BASE_BUILT)))

$(BASE_PASS): $(STAMPS)/base.sha
	@rm -f $@; mkdir -p $(BASE_DIR)
ifeq ($(BASE_BUILT),)
	@if [ ! -d $(BASE_CLONE)/.git ]; then \
	    git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null \
	        || { echo "base: commit $(BASE_COMMIT) is not in this repository's history, as in a shallow clone"; exit 1; }; \
	    echo "base: clone of commit $(BASE_COMMIT) in $(BASE_CLONE)"; \
	    rm -rf $(BASE_CLONE); git clone --quiet --no-local . $(BASE_CLONE) || exit 1; \
	 fi
	@git -C $(BASE_CLONE) checkout --quiet --detach $(BASE_COMMIT)
	@test -z "$$(git -C $(BASE_CLONE) status --porcelain --untracked-files=no)" \
	    || { echo "base: $(BASE_CLONE) differs from commit $(BASE_COMMIT)"; exit 1; }
	@echo "base: layout of release 1.2 at $(BASE_THREADS) threads, log in $(BASE_DIR)/make.log"
	@start=$$(date +%s); \
	 $(BASE_ENV) $(BASE_MAKE) --no-print-directory -C $(BASE_CLONE) THREADS=$(BASE_THREADS) \
	     build/backend/10_eco.odb build/backend/views/$(TOP).lef > $(BASE_DIR)/make.log 2>&1 \
	    || { tail -20 $(BASE_DIR)/make.log; exit 1; }; \
	 grep -E '^(synthesis|flow|backend|views):' $(BASE_DIR)/make.log; \
	 echo "base: took $$(( ($$(date +%s) - start) / 60 )) minutes"
endif
	@md5=$$(md5sum < $(BASE_BACKEND)/final.def | cut -d ' ' -f 1); \
	 if [ "$$md5" != "$(BASE_DEF_MD5)" ]; then \
	    echo "base: FAIL $(BASE_BACKEND)/final.def has MD5 $$md5, not $(BASE_DEF_MD5) of release 1.2"; exit 1; \
	 fi; \
	 echo "base: PASS $(BASE_BACKEND)/final.def has MD5 $$md5 of release 1.2" | tee $@

$(BASE_BACKEND)/10_eco.odb $(BASE_BACKEND)/final.def: $(BASE_PASS)

base: $(BASE_PASS)

# --------------------------------------------------------------
# Base files of the ECO
# --------------------------------------------------------------
# The ECO folder keeps copies of the base's final DEF, the start of the
# frozen check, and of the abstract, placed DEF and scan chains that
# the own checks compare with, so that it holds every input of the
# checks.
ECO          ?= lambda_c
ECO_PATCH    ?= eco/$(ECO).tcl
ECO_DIR      := $(BUILD)/metal/$(ECO)
ECO_START    := $(addprefix $(ECO_DIR)/,start.def start.lef start_placed.def start_scan_chains.rpt)

export ECO_DIR ECO_PATCH

$(ECO_START) &: $(BASE_PASS)
	@mkdir -p $(ECO_DIR)
	@cp $(BASE_BACKEND)/final.def $(ECO_DIR)/start.def
	@cp $(BASE_BACKEND)/views/$(TOP).lef $(ECO_DIR)/start.lef
	@cp $(BASE_BUILD)/flow/placed.def $(ECO_DIR)/start_placed.def
	@cp $(BASE_BUILD)/flow/scan_chains.rpt $(ECO_DIR)/start_scan_chains.rpt

# --------------------------------------------------------------
# ECO layout
# --------------------------------------------------------------
# The patch eco/NAME.tcl reconnects pins of the base database. The
# stage writes the database, DEF, netlist and parasitics of each
# corner into the ECO folder.
ECO_LAYOUT := $(addprefix $(ECO_DIR)/,final.def $(TOP).v 10_eco.spef 10_eco_slow.spef 10_eco_fast.spef spares_used.rpt)

$(eval $(call fingerprint,metal_$(ECO)_layout,$(BASE_BACKEND)/10_eco.odb $(ECO_DIR)/start.def $(ECO_PATCH) flow/metal_eco.tcl $(BACKEND_COMMON),$(call ROUTE,flow/metal_eco.tcl,x) $(KIT_VIEWS)))

$(ECO_DIR)/10_eco.odb: $(STAMPS)/metal_$(ECO)_layout.sha
	@echo "metal: $(ECO_PATCH) on $(BASE_BACKEND)/10_eco.odb"
	@start=$$(date +%s); \
	 BASE_BACKEND_DIR=$(BASE_BACKEND) BACKEND_DIR=$(BASE_BACKEND) \
	     $(call ROUTE,flow/metal_eco.tcl,$(ECO_DIR)/metal_eco.log) > /dev/null 2>&1 \
	    || { grep -E 'Error|ERROR' $(ECO_DIR)/metal_eco.log | tail -20; tail -5 $(ECO_DIR)/metal_eco.log; exit 1; }; \
	 grep -E '^(eco|timing|limits):' $(ECO_DIR)/metal_eco.log | grep -vE '^eco: (new net |[^ ]+/[^ ]+ (to |left open))'; \
	 echo "metal: layout took $$(( $$(date +%s) - start )) s"

$(ECO_LAYOUT): $(ECO_DIR)/10_eco.odb

metal-eco: $(ECO_DIR)/$(TOP).gds

# Clocks and slack of the spares that the ECO used, each corner in a
# session of its own, into metal_eco_CORNER.rpt of the ECO folder
METAL_REPORTS := $(addprefix $(ECO_DIR)/metal_eco_,slow.rpt typical.rpt fast.rpt)

$(eval $(call fingerprint,metal_$(ECO)_report,$(ECO_DIR)/10_eco.odb $(ECO_DIR)/10_eco.spef scripts/metal_eco_report.tcl $(BACKEND_COMMON),$(call ROUTE,x,y) $(TYP_LIB) $(SRAM_TYP_VIEWS)))

$(METAL_REPORTS) &: $(STAMPS)/metal_$(ECO)_report.sha $(BASE_PASS)
	@for corner in slow typical fast; do \
	    BASE_BACKEND_DIR=$(BASE_BACKEND) REPORT_CORNER=$$corner \
	        $(call ROUTE,scripts/metal_eco_report.tcl,$(ECO_DIR)/metal_eco_$$corner.log) > /dev/null 2>&1 \
	        || { grep -E 'Error|ERROR' $(ECO_DIR)/metal_eco_$$corner.log | tail -20; exit 1; }; \
	    grep '^report:' $(ECO_DIR)/metal_eco_$$corner.log; \
	done

metal-report: $(METAL_REPORTS)

# The cost of the change: the nets whose wiring differs from the base
# and the masks that differ, layer by layer. A report, not a check.
ifeq ($(BASE_BUILT),)
$(BASE_BACKEND)/$(TOP).gds: $(BASE_PASS)
	@echo "base: GDS of release 1.2, log in $(BASE_DIR)/gds.log"
	@$(BASE_ENV) $(BASE_MAKE) --no-print-directory -C $(BASE_CLONE) THREADS=$(BASE_THREADS) \
	    build/backend/$(TOP).gds > $(BASE_DIR)/gds.log 2>&1 || { tail -20 $(BASE_DIR)/gds.log; exit 1; }
endif

$(eval $(call fingerprint,metal_$(ECO)_diff,$(BASE_BACKEND)/final.def $(BASE_BACKEND)/$(TOP).gds $(ECO_DIR)/final.def $(ECO_DIR)/$(TOP).gds scripts/metal_diff.py,python3))

$(ECO_DIR)/metal_diff.rpt: $(STAMPS)/metal_$(ECO)_diff.sha
	@echo "metal: nets and masks against release 1.2"
	@python3 scripts/metal_diff.py $(BASE_BACKEND)/final.def $(BASE_BACKEND)/$(TOP).gds \
	    $(ECO_DIR)/final.def $(ECO_DIR)/$(TOP).gds > $@.new \
	    || { tail -1 $@.new; exit 1; }
	@mv $@.new $@; tail -1 $@

metal-diff: $(ECO_DIR)/metal_diff.rpt

# --------------------------------------------------------------
# Sign-off command alone
# --------------------------------------------------------------
# For trials and bad patches, without the views or the own checks.
# METAL_FLAGS can hold --only and the like.
METAL_SIGNOFF := signoff/wigton_tq_metal.toml
METAL_OUT     ?= metal_$(ECO)
METAL_FLAGS   ?=

metal-signoff: metal-eco $(SYNTH_NETLIST) $(ECO_START)
	signoff run $(METAL_SIGNOFF) -D build=$(BUILD) -D eco=$(ECO) --out $(BUILD)/signoff/$(METAL_OUT) -j $(THREADS) $(METAL_FLAGS)
