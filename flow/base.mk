# ==============================================================
# base.mk
# Release 1.2 layout, for its abstract
# ==============================================================
# Included by flow/backend.mk, whose kit views and fingerprints it
# uses.

.PHONY: base

# --------------------------------------------------------------
# Base layout
# --------------------------------------------------------------
# Release 1.3 must keep the pins of release 1.2, whose abstract the
# chip already places. That layout is built from the release commit, in
# a clone of this repository, by that commit's own Makefile, and its
# DEF must be the one of runs 13 and 14. It is built at four threads
# whatever THREADS is, because that DEF was made at four. Both outlines
# share it.
BASE_COMMIT  := 4009430a0f9046fcd273ddec941a3fba26e1d3f6
BASE_DEF_MD5 := 59b57fdab88ea15fd249481840ce9424
BASE_THREADS := 4
BASE_DIR     := $(BUILD_ROOT)/base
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

$(eval $(call shared_fingerprint,base,$(KIT_VIEWS),$(BASE_COMMIT) $(BASE_DEF_MD5) $(BASE_THREADS) $(BASE_BUILT)))

$(BASE_PASS): $(SHARED_STAMPS)/base.sha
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

BASE_LEF := $(BASE_BACKEND)/views/$(TOP).lef

$(BASE_LEF): $(BASE_PASS)
