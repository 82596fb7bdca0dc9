# ------------------------------------------------------------------
# handoff.mk: hand-off views of both levels with a manifest
# ------------------------------------------------------------------

# Included by the Makefile, whose tools, kit settings, level folders
# and derive_sdc it uses. The databases are variables, so that the ECO
# reuses the target, for example
#   make handoff HANDOFF_VARIANT=eco HANDOFF_ENGINE_ODB=build/bfd_engine/eco/bfd_engine.odb

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

HANDOFF_VARIANT    ?= frozen
HANDOFF_ENGINE_ODB ?= $(E)/final/bfd_engine.odb
HANDOFF_ENGINE_GDS ?= $(E)/final/bfd_engine.gds
HANDOFF_TOP_ODB    ?= $(T)/final/bfd_top.odb
HANDOFF_TOP_GDS    ?= $(T)/final/bfd_top.gds
HANDOFF_DIR        ?= build/handoff/$(HANDOFF_VARIANT)
HANDOFF_WORK       := $(HANDOFF_DIR).work

# One session at a time, each on three threads. A session that runs
# past the time limit fails the target.
HANDOFF_THREADS := 3
HANDOFF_TIMEOUT := 3600
HANDOFF_CORNERS := slow fast typ

# handoff_views(level): the views of one level, relative to HANDOFF_DIR
handoff_views = $(1)/$(1).gds $(1)/$(1).lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib) \
                $(1)/$(1)_latency.txt $(1)/$(1).v $(1)/$(1).spef \
                $(1)/$(1)_func.sdc $(1)/$(1)_shift.sdc

HANDOFF_VIEWS := $(call handoff_views,bfd_engine) $(call handoff_views,bfd_top)

# ------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------

# The databases are stamped by content and never made here, so that
# this target cannot start the flow. The timing models are written
# from the func constraints without case analysis, driving cell or
# output load (VIEW_SDC_DROP), as for the engine's own views, because
# write_timing_model would count the clock port's driving cell and the
# output load into every arc.
# handoff_level(level, database, GDS, memory libraries, block views)
define handoff_level

$(HANDOFF_WORK)/$(1).sha: $(foreach block,$(5),$(foreach corner,$(HANDOFF_CORNERS),$(block)_$(corner).lib)) FORCE
	@$$(STAMP) $$@ $(2) $(3) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
	    scripts/handoff/views.tcl $$(filter %.lib,$$^) -t "$(4) $(HANDOFF_THREADS) $$(VIEW_SDC_DROP)"

$(addprefix $(HANDOFF_DIR)/,$(call handoff_views,$(1))) &: $(HANDOFF_WORK)/$(1).sha
	rm -f $(addprefix $(HANDOFF_DIR)/,$(call handoff_views,$(1)))
	mkdir -p $(HANDOFF_DIR)/$(1)
	$$(call derive_sdc,constraints/$(1)_func.sdc,$(HANDOFF_WORK)/$(1)_model.sdc,$$(VIEW_SDC_DROP))
	for step in layout $(HANDOFF_CORNERS); do \
	    start=$$$$(date +%s); \
	    env FLOW_HOME=$$(FLOW_HOME) HANDOFF_DESIGN=$(1) HANDOFF_STEP=$$$$step HANDOFF_ODB=$(2) \
	        HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_model.sdc HANDOFF_MACRO_LIBS='$(4)' \
	        HANDOFF_BLOCK_VIEWS='$(5)' HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_WORK) \
	        timeout $(HANDOFF_TIMEOUT) $$(OPENROAD) -no_init -threads $(HANDOFF_THREADS) \
	        -exit scripts/handoff/views.tcl > $(HANDOFF_WORK)/$(1)_$$$$step.log 2>&1 || { \
	        tail -20 $(HANDOFF_WORK)/$(1)_$$$$step.log; \
	        echo "FAIL handoff: $(1) $$$$step session stopped, see $(HANDOFF_WORK)/$(1)_$$$$step.log"; \
	        exit 1; }; \
	    echo "$(1) $$$$step session $$$$(( $$$$(date +%s) - start )) s"; \
	done
	cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_latency_$(corner).txt) \
	    > $(HANDOFF_DIR)/$(1)/$(1)_latency.txt
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF_DIR)/$(1)/
	cp $(3) $(HANDOFF_DIR)/$(1)/$(1).gds

endef

# The top's models read the engine's models of this hand-off, one
# corner a session
$(eval $(call handoff_level,bfd_engine,$(HANDOFF_ENGINE_ODB),$(HANDOFF_ENGINE_GDS),$(MACRO_LIBS),))
$(eval $(call handoff_level,bfd_top,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_GDS),,$(HANDOFF_DIR)/bfd_engine/bfd_engine))

# ------------------------------------------------------------------
# Hand-off and manifest
# ------------------------------------------------------------------

# The manifest is written afresh on every run, so that a view emptied
# since it was made fails the target. The old one goes first, so that
# a run that stops early leaves none.
handoff_manifest = env HANDOFF_VIEWS='$(2)' HANDOFF_SOURCES='$(3)' \
                       scripts/handoff/manifest.sh $(1) $(HANDOFF_VARIANT)

.PHONY: handoff handoff-views
handoff:
	rm -f $(HANDOFF_DIR)/MANIFEST
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 1 handoff-views; \
	$(call handoff_manifest,$(HANDOFF_DIR),$(HANDOFF_VIEWS),$(HANDOFF_ENGINE_ODB) $(HANDOFF_TOP_ODB)); \
	echo "make handoff: $$(( $$(date +%s) - start )) s"

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# The target must fail on a missing database, and the manifest on a
# view that is missing or empty
HANDOFF_FAULT := build/handoff/fault

.PHONY: handoff-fault
handoff-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/views
	if $(MAKE) --no-print-directory handoff HANDOFF_VARIANT=fault HANDOFF_DIR=$(HANDOFF_FAULT)/missing \
	       HANDOFF_ENGINE_ODB=$(HANDOFF_FAULT)/missing.odb > $(HANDOFF_FAULT)/missing.log 2>&1; then \
	    echo "handoff-fault: the target passed without an engine database"; exit 1; \
	fi
	grep "missing input $(HANDOFF_FAULT)/missing.odb" $(HANDOFF_FAULT)/missing.log
	for view in $(HANDOFF_VIEWS); do \
	    mkdir -p $(HANDOFF_FAULT)/views/$$(dirname $$view); \
	    echo placeholder > $(HANDOFF_FAULT)/views/$$view; \
	done
	: > $(HANDOFF_FAULT)/views/bfd_top/bfd_top_fast.lib
	rm $(HANDOFF_FAULT)/views/bfd_engine/bfd_engine.spef
	if $(call handoff_manifest,$(HANDOFF_FAULT)/views,$(HANDOFF_VIEWS),Makefile) \
	       > $(HANDOFF_FAULT)/views.log 2>&1; then \
	    echo "handoff-fault: the manifest passed an empty and a missing view"; exit 1; \
	fi
	grep "^FAIL" $(HANDOFF_FAULT)/views.log
	grep -q "^FAIL handoff: view bfd_top/bfd_top_fast.lib is empty" $(HANDOFF_FAULT)/views.log
	grep -q "^FAIL handoff: view bfd_engine/bfd_engine.spef is missing" $(HANDOFF_FAULT)/views.log
	test ! -e $(HANDOFF_FAULT)/views/MANIFEST
