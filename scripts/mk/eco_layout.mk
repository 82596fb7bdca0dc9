# ------------------------------------------------------------------
# eco_layout.mk: zero-change undo ECO on the final engine
# ------------------------------------------------------------------

# The frozen engine's final database, its SPEF and flow constraints.
# ECO_FROZEN names another folder of the same layout when the frozen
# stages were built elsewhere.
ECO_FROZEN      ?= $(E)
ECO_FROZEN_ODB  := $(ECO_FROZEN)/final/bfd_engine.odb
ECO_FROZEN_SPEF := $(ECO_FROZEN)/abstract/bfd_engine.spef
ECO_FROZEN_SDC  := $(ECO_FROZEN)/cts/bfd_engine.sdc
ECO_FROZEN_DEPS := $(ECO_FROZEN_ODB) $(if $(filter $(E),$(ECO_FROZEN)),$(ENGINE_VIEWS),$(ECO_FROZEN_SPEF))

ECO_LAYOUT        := build/eco/layout
ECO_LAYOUT_SCRIPT := flow/bfd_engine/eco_zero_change.tcl

# Four threads, since make signoff runs the ECO beside the top's layout
# and the engine's sign-off
ECO_LAYOUT_CORES  := 4

# Fill and decap cells within this reach (um) of a new cell's first
# place are removed, so that legalization finds sites beside the
# commit registers without moving a frozen cell
ECO_FILL_REACH := 2

# A frozen cell that drives an input of the ECO from farther than this
# reach (um, along x and y) goes to its SLVT twin, unless a hold path
# through its output would then fall under the ECO's hold margin (ps)
ECO_DRIVER_REACH := 25

eco_layout_env = $(call stage_env,bfd_engine) BFD_SDC=$(ECO_FROZEN_SDC) \
                 BFD_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) BFD_ECO_FILL_REACH=$(ECO_FILL_REACH) \
                 BFD_ECO_DRIVER_REACH=$(ECO_DRIVER_REACH) BFD_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

eco_orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/bfd_engine/config.mk WORK_HOME=$(ECO_LAYOUT)/orfs \
           NUM_CORES=$(ECO_LAYOUT_CORES) DONT_USE_CELLS='$(DONT_USE)' \
           OPENROAD_EXE=$(OPENROAD) OPENSTA_EXE=$(STA) YOSYS_EXE=$(YOSYS)
ECO_RESULTS := $(ECO_LAYOUT)/orfs/results/asap7/bfd_engine/base

.PHONY: eco-place eco-route eco-final eco-abstract eco-layout
eco-place:    $(ECO_LAYOUT)/place/bfd_engine.odb
eco-route:    $(ECO_LAYOUT)/route/bfd_engine.odb
eco-final:    $(ECO_LAYOUT)/final/bfd_engine.gds
eco-abstract: $(call view_files,$(ECO_LAYOUT)/abstract)
eco-layout:   eco-final eco-abstract

# ------------------------------------------------------------------
# New logic and its placement
# ------------------------------------------------------------------

$(ECO_LAYOUT)/place/inputs.sha: $(ECO_FROZEN_DEPS) FORCE
	@$(STAMP) $@ $(ECO_FROZEN_ODB) $(ECO_FROZEN_SPEF) $(ECO_FROZEN_SDC) $(ECO_LAYOUT_SCRIPT) $(STAGE_COMMON) \
	    -t "$(DONT_USE) $(ECO_LAYOUT_CORES) $(ECO_SETUP_MARGIN) $(ECO_FILL_REACH) $(ECO_DRIVER_REACH) $(ECO_HOLD_MARGIN) $(bfd_engine_LAYERS) $(bfd_engine_CLOCK_LAYERS)"

$(ECO_LAYOUT)/place/bfd_engine.odb: $(ECO_LAYOUT)/place/inputs.sha
	mkdir -p $(@D)
	start=$$(date +%s); \
	$(eco_layout_env) BFD_ECO_STEP=place BFD_ODB_IN=$(ECO_FROZEN_ODB) BFD_SPEF=$(ECO_FROZEN_SPEF) \
	    BFD_ODB_OUT=$@.tmp BFD_REPORTS=$(@D) \
	    $(OPENROAD) -no_init -threads $(ECO_LAYOUT_CORES) -exit $(ECO_LAYOUT_SCRIPT) > $(@D)/stage.log 2>&1 \
	    || { tail -30 $(@D)/stage.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	mv $@.tmp $@
	grep "^eco_zero_change.tcl" $(@D)/stage.log

# ------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------

# A session that stops on a pin without access (status 3) has listed
# the cell, and the stage starts again, at most six times
$(ECO_LAYOUT)/route/bfd_engine.odb: $(ECO_LAYOUT)/place/bfd_engine.odb
	mkdir -p $(@D)
	rm -f $(@D)/stuck.txt $(@D)/stage_attempt_*.log
	start=$$(date +%s); for attempt in 1 2 3 4 5 6 7; do status=0; \
	    $(eco_layout_env) BFD_ECO_STEP=route BFD_ODB_IN=$< BFD_SPEF=$(ECO_FROZEN_SPEF) \
	    BFD_ODB_OUT=$@.tmp BFD_REPORTS=$(@D) BFD_ECO_LOG=$(@D)/stage.log BFD_ECO_STUCK=$(@D)/stuck.txt \
	    $(OPENROAD) -no_init -threads $(ECO_LAYOUT_CORES) -exit $(ECO_LAYOUT_SCRIPT) > $(@D)/stage.log 2>&1 || status=$$?; \
	    [ $$status -eq 3 ] || break; cp $(@D)/stage.log $(@D)/stage_attempt_$$attempt.log; done; \
	    [ $$status -eq 0 ] || { tail -30 $(@D)/stage.log; exit 1; }; \
	    echo "run time $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	mv $@.tmp $@
	grep "^eco_zero_change.tcl" $(@D)/stage.log
	grep -E "^func " $(@D)/timing.rpt

# ------------------------------------------------------------------
# Fill, final report and GDS
# ------------------------------------------------------------------

# The same ORFS steps as the frozen engine's final stage, in a work
# folder of the ECO's own.
#
# The routed database enters fill as rebuilt from its DEF. The place
# session set the status of the fill cells that it had destroyed through
# their old handles, which left the instance table's free list pointing
# at live cells, so a cell created later overwrote one and the database
# no longer read back. The rebuilt tables have no free slots.
ECO_REBUILD_SCRIPT := flow/bfd_engine/eco_rebuild.tcl

eco_rebuild_env = $(eco_layout_env) BFD_DEF=$(ECO_LAYOUT)/final/route.def BFD_DONT_TOUCH=$(ECO_LAYOUT)/final/dont_touch.txt

$(ECO_LAYOUT)/final/inputs.sha: $(ECO_LAYOUT)/route/bfd_engine.odb FORCE
	@$(STAMP) $@ $< $(ECO_REBUILD_SCRIPT) $(ECO_FROZEN_SDC) flow/bfd_engine/config.mk -t "$(DONT_USE) $(ECO_LAYOUT_CORES) $(GDS_SETTINGS)"

$(ECO_LAYOUT)/final/bfd_engine.odb $(ECO_LAYOUT)/final/bfd_engine.gds &: $(ECO_LAYOUT)/final/inputs.sha
	mkdir -p $(ECO_LAYOUT)/final $(ECO_RESULTS)
	$(eco_rebuild_env) BFD_REBUILD_STEP=def BFD_ODB_IN=$(ECO_LAYOUT)/route/bfd_engine.odb \
	    $(OPENROAD) -no_init -exit $(ECO_REBUILD_SCRIPT) > $(ECO_LAYOUT)/final/rebuild.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT)/final/rebuild.log; exit 1; }
	$(eco_rebuild_env) BFD_REBUILD_STEP=odb BFD_ODB_OUT=$(ECO_RESULTS)/5_2_route.odb \
	    $(OPENROAD) -no_init -exit $(ECO_REBUILD_SCRIPT) >> $(ECO_LAYOUT)/final/rebuild.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT)/final/rebuild.log; exit 1; }
	grep -E "ODB-013[0-3]|^eco_rebuild.tcl" $(ECO_LAYOUT)/final/rebuild.log
	rm -f $(ECO_LAYOUT)/final/route.def
	cp $(ECO_FROZEN_SDC) $(ECO_RESULTS)/5_1_grt.sdc
	rm -f $(ECO_RESULTS)/5_3_* $(ECO_RESULTS)/5_route* $(ECO_RESULTS)/6_*
	$(eco_orfs) $(GDS_SETTINGS) ADDITIONAL_GDS='' SKIP_REPORT_METRICS=1 \
	    do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_LAYOUT)/final/bfd_engine.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LAYOUT)/final/bfd_engine.gds
	env BFD_ODB=$(ECO_LAYOUT)/final/bfd_engine.odb $(OPENROAD) -no_init -exit flow/common/port_nets.tcl
	ls -l $(ECO_LAYOUT)/final

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

$(eval $(call engine_views,$(ECO_LAYOUT)/abstract,final,$(ECO_LAYOUT)/final/bfd_engine.odb,extract slow fast typ))

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The run starts in the patched copy, which holds the changed design,
# bench and cases; the copy and its synthesis come from the RTL patch's
# targets (eco-tree, eco-synth). The copy leaves out doc/, whose
# specification the design file names, and runs/, whose figures the
# record check compares, so both join it here.
# The log is written on every run, as for the frozen levels.
ECO_SIGNOFF_OUT ?= $(abspath build/signoff/bfd_engine_eco)

.PHONY: eco-signoff
eco-signoff: build/signoff_bfd_engine_eco.log

build/signoff_bfd_engine_eco.log: $(ECO_LAYOUT)/final/bfd_engine.gds $(call view_files,$(ECO_LAYOUT)/abstract) \
                                  build/eco/tree/applied.sha build/eco/synth/bfd_engine.v FORCE
	mkdir -p build/eco/tree/doc build/eco/tree/runs
	cp doc/*.rst build/eco/tree/doc/
	cp runs/signoff.csv build/eco/tree/runs/
	cd build/eco/tree && $(SIGNOFF) run signoff/bfd_engine_eco.toml -j $(SIGNOFF_CORES) --release \
	    --out $(ECO_SIGNOFF_OUT) > $(CURDIR)/$@ 2>&1 || true
