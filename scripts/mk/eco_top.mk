# ------------------------------------------------------------------
# eco_top.mk: the top with the changed engine
# ------------------------------------------------------------------

# The changed engine keeps the frozen outline, pins and abstract, so
# the top's database is taken over as it is, and only its GDS is merged
# again with the changed engine's layout. Sign-off then times the top
# against the changed engine's views in all four placements.
ECO_TOP          := $(ECO)/top
ECO_TOP_RESULTS  := $(ECO_TOP)/orfs/results/asap7/bfd_top/base
ECO_ENGINE_VIEW_FILES := $(call view_files,$(ECO_LAYOUT)/abstract)

eco_top_orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=flow/bfd_top/config.mk WORK_HOME=$(ECO_TOP)/orfs \
               NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE)' BFD_ENGINE_VIEWS=$(ECO_LAYOUT)/abstract \
               OPENROAD_EXE=$(OPENROAD) OPENSTA_EXE=$(STA) YOSYS_EXE=$(YOSYS)

.PHONY: eco-top
eco-top: $(ECO_TOP)/final/bfd_top.gds

# ------------------------------------------------------------------
# GDS with the changed engine
# ------------------------------------------------------------------

$(ECO_TOP)/final/inputs.sha: $(T)/final/bfd_top.odb $(ECO_LAYOUT)/final/bfd_engine.gds $(ECO_ENGINE_VIEW_FILES) FORCE
	@$(STAMP) $@ $(T)/final/bfd_top.odb $(call results,bfd_top)/6_final.def $(ECO_LAYOUT)/final/bfd_engine.gds \
	    $(ECO_LAYOUT)/abstract/bfd_engine.lef flow/bfd_top/config.mk -t "$(GDS_SETTINGS)"

$(ECO_TOP)/final/bfd_top.odb $(ECO_TOP)/final/bfd_top.gds &: $(ECO_TOP)/final/inputs.sha
	rm -rf $(ECO_TOP)/orfs $(ECO_TOP)/final/bfd_top.*
	mkdir -p $(ECO_TOP)/final $(ECO_TOP_RESULTS) $(ECO_TOP)/orfs/logs/asap7/bfd_top/base
	cp $(call results,bfd_top)/6_final.def $(call results,bfd_top)/6_final.odb $(ECO_TOP_RESULTS)/
	start=$$(date +%s); \
	$(eco_top_orfs) $(GDS_SETTINGS) ADDITIONAL_GDS='$(ECO_LAYOUT)/final/bfd_engine.gds' do-gds \
	    > $(ECO_TOP)/final/gds.log 2>&1 || { tail -30 $(ECO_TOP)/final/gds.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" > $(ECO_TOP)/final/runtime.txt
	cp $(T)/final/bfd_top.odb $(ECO_TOP)/final/bfd_top.odb
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final/bfd_top.gds
	ls -l $(ECO_TOP)/final

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# From the patched copy, as the engine's ECO sign-off
ECO_TOP_SIGNOFF_OUT ?= $(abspath build/signoff/bfd_top_eco)

.PHONY: eco-top-signoff
eco-top-signoff: build/signoff_bfd_top_eco.log

# After the engine's ECO run, whose report the levels check reads
build/signoff_bfd_top_eco.log: $(ECO_TOP)/final/bfd_top.gds $(ECO_LAYOUT)/final/bfd_engine.gds $(ECO_ENGINE_VIEW_FILES) \
                               build/eco/tree/applied.sha build/signoff_bfd_engine_eco.log FORCE
	mkdir -p build/eco/tree/doc build/eco/tree/runs
	cp doc/*.rst build/eco/tree/doc/
	cp runs/signoff.csv build/eco/tree/runs/
	cd build/eco/tree && $(SIGNOFF) run signoff/bfd_top_eco.toml -j $(SIGNOFF_CORES) \
	    --out $(ECO_TOP_SIGNOFF_OUT) > $(CURDIR)/$@ 2>&1 || true

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# make signoff runs the checks of eco_checks.mk once the ECO's layout
# and views and the frozen top are built. The rule stands here, after
# eco_layout.mk has named the ECO's folders.
build/eco_checks.log: $(ECO_LAYOUT)/final/bfd_engine.gds $(ECO_ENGINE_VIEW_FILES) $(T)/final/bfd_top.gds FORCE
	$(MAKE) --no-print-directory eco-checks

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The frozen hand-off's target, aimed at the ECO's databases
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_VARIANT=eco \
	    HANDOFF_ENGINE_ODB=$(ECO_LAYOUT)/final/bfd_engine.odb HANDOFF_ENGINE_GDS=$(ECO_LAYOUT)/final/bfd_engine.gds \
	    HANDOFF_TOP_ODB=$(ECO_TOP)/final/bfd_top.odb HANDOFF_TOP_GDS=$(ECO_TOP)/final/bfd_top.gds
