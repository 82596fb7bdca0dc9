# ------------------------------------------------------------------
# route.mk: engine clock tree, global and detailed routing
# ------------------------------------------------------------------

# Included by the Makefile, whose tools, kit settings and stage
# helpers (STAMP, derive_sdc, E, MACRO_LIBS, DONT_USE) it uses

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# Margins in ps for the repairs after the tree and after global route
ENGINE_SETUP_MARGIN := 10
ENGINE_HOLD_MARGIN  := 10

# The root clock gate is upsized before the tree is built
ENGINE_ROOT_GATE    := ICGx4_ASAP7_75t_L

ENGINE_ROUTE_SETTINGS := FLOW_HOME=$(FLOW_HOME) \
                         DONT_USE_CELLS='$(DONT_USE)' \
                         BFD_MACRO_LIBS='$(MACRO_LIBS)' \
                         BFD_CORNERS_TCL=flow/common/corners.tcl \
                         BFD_GRID_TCL=flow/common/grid.tcl \
                         BFD_SDC=$(E)/cts/bfd_engine.sdc \
                         BFD_SETUP_MARGIN=$(ENGINE_SETUP_MARGIN) \
                         BFD_HOLD_MARGIN=$(ENGINE_HOLD_MARGIN) \
                         BFD_ROOT_GATE=$(ENGINE_ROOT_GATE)

# run_stage(script, input database): one OpenROAD session writing the
# target through a temporary file, with its log and run time
define run_stage
	start=$$(date +%s); \
	env $(ENGINE_ROUTE_SETTINGS) BFD_ODB_IN=$(2) BFD_ODB_OUT=$@.tmp BFD_REPORTS=$(@D) \
	    $(OPENROAD) -no_init -threads $(ENGINE_CORES) -exit $(1) > $(@D)/stage.log 2>&1 \
	    || { tail -30 $(@D)/stage.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	mv $@.tmp $@
	cat $(@D)/runtime.txt
	grep -E "^func " $(@D)/timing.rpt
endef

ENGINE_STAGE_COMMON := flow/common/corners.tcl flow/common/grid.tcl constraints/bfd_engine_func.sdc

# ------------------------------------------------------------------
# Engine: clock tree
# ------------------------------------------------------------------

.PHONY: engine-cts
engine-cts: $(E)/cts/bfd_engine.odb

$(E)/cts/inputs.sha: $(E)/place/bfd_engine.odb FORCE
	@$(STAMP) $@ $< flow/bfd_engine/cts.tcl $(ENGINE_STAGE_COMMON) \
	    -t "$(DONT_USE) $(ENGINE_CORES) $(ENGINE_SETUP_MARGIN) $(ENGINE_HOLD_MARGIN) $(ENGINE_ROOT_GATE)"

# The flow constraints are derived again here, so that a change to
# the func constraints reaches the tree and the routes
$(E)/cts/bfd_engine.odb: $(E)/cts/inputs.sha
	mkdir -p $(@D)
	$(call derive_sdc,constraints/bfd_engine_func.sdc,$(E)/cts/bfd_engine.sdc)
	$(call run_stage,flow/bfd_engine/cts.tcl,$(E)/place/bfd_engine.odb)
	grep -E "mean register latency" $(@D)/clock.rpt

# ------------------------------------------------------------------
# Engine: global route
# ------------------------------------------------------------------

.PHONY: engine-groute
engine-groute: $(E)/groute/bfd_engine.odb

$(E)/groute/inputs.sha: $(E)/cts/bfd_engine.odb FORCE
	@$(STAMP) $@ $< $(E)/cts/bfd_engine.sdc flow/bfd_engine/groute.tcl $(ENGINE_STAGE_COMMON) \
	    -t "$(DONT_USE) $(ENGINE_CORES) $(ENGINE_SETUP_MARGIN) $(ENGINE_HOLD_MARGIN)"

$(E)/groute/bfd_engine.odb: $(E)/groute/inputs.sha
	mkdir -p $(@D)
	$(call run_stage,flow/bfd_engine/groute.tcl,$(E)/cts/bfd_engine.odb)
	grep -E "^overflow" $(@D)/congestion_summary.rpt

# ------------------------------------------------------------------
# Engine: detailed route
# ------------------------------------------------------------------

.PHONY: engine-route
engine-route: $(E)/route/bfd_engine.odb

$(E)/route/inputs.sha: $(E)/groute/bfd_engine.odb FORCE
	@$(STAMP) $@ $< $(E)/cts/bfd_engine.sdc flow/bfd_engine/route.tcl \
	    $(ENGINE_STAGE_COMMON) -t "$(DONT_USE) $(ENGINE_CORES)"

$(E)/route/bfd_engine.odb: $(E)/route/inputs.sha
	mkdir -p $(@D)
	$(call run_stage,flow/bfd_engine/route.tcl,$(E)/groute/bfd_engine.odb)
	grep -E "^violations" $(@D)/drc_summary.rpt
