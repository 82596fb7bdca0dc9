# ------------------------------------------------------------------
# eco_top.mk: the top with the changed engine
# ------------------------------------------------------------------

# The changed engine keeps the frozen outline, pins and abstract. The
# patch also lowers MAX_ITERATIONS's reset value from 6 to 4, so bit 1
# of the top's configuration register resets to 0: one gate goes in
# front of that register on the frozen top's final database, in free
# space with no frozen cell moved, and only its nets are routed again.
# Sign-off then times the top against the changed engine's views in
# all four placements.
ECO_TOP          := $(ECO)/top
ECO_TOP_RESULTS  := $(ECO_TOP)/orfs/results/asap7/bfd_top/base
ECO_ENGINE_VIEW_FILES := $(call view_files,$(ECO_LAYOUT)/abstract)
ECO_TOP_SCRIPT   := flow/bfd_top/eco_reset_default.tcl

# Eight threads, since make signoff runs it beside two sign-off runs of
# four. Its detailed route works over the whole top: a trial on the
# routed frozen top with three threads took 21 minutes for its first
# pass after a pin without an access point had widened the cleared area.
ECO_TOP_CORES    := 8

eco_top_orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=flow/bfd_top/config.mk WORK_HOME=$(ECO_TOP)/orfs \
               NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE)' BFD_ENGINE_VIEWS=$(ECO_LAYOUT)/abstract \
               OPENROAD_EXE=$(OPENROAD) OPENSTA_EXE=$(STA) YOSYS_EXE=$(YOSYS)

# The gate does not depend on the engine's change, so both layouts are
# made side by side, the top's against the frozen engine's views
eco_top_env = $(call stage_env,bfd_top) $(bfd_top_ECO_VIEWS) BFD_SDC=$(T)/cts/bfd_top.sdc \
              BFD_ECO_FILL_REACH=$(ECO_FILL_REACH)

.PHONY: eco-top eco-top-place eco-top-route
eco-top:       $(ECO_TOP)/final/bfd_top.gds
eco-top-place: $(ECO_TOP)/place/bfd_top.odb
eco-top-route: $(ECO_TOP)/route/bfd_top.odb

# ------------------------------------------------------------------
# Reset value gate and its placement
# ------------------------------------------------------------------

$(ECO_TOP)/place/inputs.sha: $(T)/final/bfd_top.odb $(ENGINE_VIEWS) FORCE
	@$(STAMP) $@ $(T)/final/bfd_top.odb $(ENGINE_VIEWS) $(T)/cts/bfd_top.sdc $(ECO_TOP_SCRIPT) $(STAGE_COMMON) \
	    -t "$(DONT_USE) $(ECO_TOP_CORES) $(ECO_FILL_REACH) $(bfd_top_LAYERS) $(bfd_top_CLOCK_LAYERS) $(strip $(bfd_top_SETTINGS) $(bfd_top_ECO_VIEWS))"

$(ECO_TOP)/place/bfd_top.odb: $(ECO_TOP)/place/inputs.sha
	mkdir -p $(@D)
	start=$$(date +%s); \
	$(eco_top_env) BFD_ECO_STEP=place BFD_ODB_IN=$(T)/final/bfd_top.odb BFD_ODB_OUT=$@.tmp BFD_REPORTS=$(@D) \
	    $(OPENROAD) -no_init -threads $(ECO_TOP_CORES) -exit $(ECO_TOP_SCRIPT) > $(@D)/stage.log 2>&1 \
	    || { tail -30 $(@D)/stage.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	mv $@.tmp $@
	grep "^eco_reset_default.tcl" $(@D)/stage.log

# ------------------------------------------------------------------
# Route, fill and extraction
# ------------------------------------------------------------------

# A session that stops on a pin without access (status 3) has listed
# the cell, and the stage starts again, at most six times
$(ECO_TOP)/route/bfd_top.odb: $(ECO_TOP)/place/bfd_top.odb
	mkdir -p $(@D)
	rm -f $(@D)/stuck.txt $(@D)/stage_attempt_*.log
	start=$$(date +%s); for attempt in 1 2 3 4 5 6 7; do status=0; \
	    $(eco_top_env) BFD_ECO_STEP=route BFD_ODB_IN=$< BFD_ODB_OUT=$(@D)/bfd_top.tmp.odb BFD_REPORTS=$(@D) \
	    BFD_ECO_LOG=$(@D)/stage.log BFD_ECO_STUCK=$(@D)/stuck.txt \
	    $(OPENROAD) -no_init -threads $(ECO_TOP_CORES) -exit $(ECO_TOP_SCRIPT) > $(@D)/stage.log 2>&1 || status=$$?; \
	    [ $$status -eq 3 ] || break; cp $(@D)/stage.log $(@D)/stage_attempt_$$attempt.log; done; \
	    [ $$status -eq 0 ] || { tail -30 $(@D)/stage.log; exit 1; }; \
	    echo "run time $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	mv $(@D)/bfd_top.tmp.def $(@D)/bfd_top.def
	mv $(@D)/bfd_top.tmp.spef $(@D)/bfd_top.spef
	mv $(@D)/bfd_top.tmp.odb $@
	grep "^eco_reset_default.tcl" $(@D)/stage.log
	grep -E "^func " $(@D)/timing.rpt

# ------------------------------------------------------------------
# GDS with the changed engine
# ------------------------------------------------------------------

$(ECO_TOP)/final/inputs.sha: $(ECO_TOP)/route/bfd_top.odb $(ECO_LAYOUT)/final/bfd_engine.gds $(ECO_ENGINE_VIEW_FILES) FORCE
	@$(STAMP) $@ $(ECO_TOP)/route/bfd_top.odb $(ECO_TOP)/route/bfd_top.def $(ECO_LAYOUT)/final/bfd_engine.gds \
	    $(ECO_LAYOUT)/abstract/bfd_engine.lef flow/bfd_top/config.mk flow/bfd_top/eco_supplies.tcl -t "$(GDS_SETTINGS)"

$(ECO_TOP)/final/bfd_top.odb $(ECO_TOP)/final/bfd_top.gds &: $(ECO_TOP)/final/inputs.sha
	rm -rf $(ECO_TOP)/orfs $(ECO_TOP)/final/bfd_top.*
	mkdir -p $(ECO_TOP)/final $(ECO_TOP_RESULTS) $(ECO_TOP)/orfs/logs/asap7/bfd_top/base
	cp $(ECO_TOP)/route/bfd_top.def $(ECO_TOP_RESULTS)/6_final.def
	cp $(ECO_TOP)/route/bfd_top.odb $(ECO_TOP_RESULTS)/6_final.odb
	start=$$(date +%s); \
	$(eco_top_orfs) $(GDS_SETTINGS) ADDITIONAL_GDS='$(ECO_LAYOUT)/final/bfd_engine.gds' do-gds \
	    > $(ECO_TOP)/final/gds.log 2>&1 || { tail -30 $(ECO_TOP)/final/gds.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" > $(ECO_TOP)/final/runtime.txt
	cp $(ECO_TOP)/route/bfd_top.odb $(ECO_TOP)/final/bfd_top.odb
	env BFD_ODB=$(ECO_TOP)/final/bfd_top.odb $(OPENROAD) -no_init -exit flow/bfd_top/eco_supplies.tcl \
	    > $(ECO_TOP)/final/supplies.log 2>&1 || { tail -20 $(ECO_TOP)/final/supplies.log; exit 1; }
	grep "^eco_supplies.tcl" $(ECO_TOP)/final/supplies.log
	env BFD_ODB=$(ECO_TOP)/final/bfd_top.odb $(OPENROAD) -no_init -exit flow/common/port_nets.tcl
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
                               build/eco/tree/applied.sha $(ECO)/top_synth/bfd_top.v build/signoff_bfd_engine_eco.log FORCE
	mkdir -p build/eco/tree/doc build/eco/tree/runs
	cp doc/*.rst build/eco/tree/doc/
	cp runs/signoff.csv build/eco/tree/runs/
	cd build/eco/tree && $(SIGNOFF) run signoff/bfd_top_eco.toml -j $(SIGNOFF_CORES) --release \
	    --out $(ECO_TOP_SIGNOFF_OUT) > $(CURDIR)/$@ 2>&1 || true

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# make signoff runs the checks of eco_checks.mk once the ECO's layout
# and views and the frozen top are built. The rule stands here, after
# eco_layout.mk has named the ECO's folders and the changed top is built.
build/eco_checks.log: $(ECO_LAYOUT)/final/bfd_engine.gds $(ECO_ENGINE_VIEW_FILES) $(ECO_TOP)/final/bfd_top.gds FORCE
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
