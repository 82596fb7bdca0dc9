# ------------------------------------------------------------------
# route.mk: clock trees, routing, fill and GDS of both levels
# ------------------------------------------------------------------

# Included by the Makefile, whose tools, kit settings and stage
# helpers (STAMP, derive_sdc, orfs, E, T, MACRO_LIBS, DONT_USE) it uses

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# Margins in ps for the repairs after the tree and after global route,
# and for the ECO on the routed layout. The ECO's hold repair estimates
# the nets that it adds from placement, and at the engine's memory
# inputs those nets lost 15 ps of hold once routed and extracted
# (engine-eco-5, every round ended near -10 ps at FF after a repair to
# +5). Memory inputs under 20 ps of hold slack after the repair get
# delay buffers at the pin. A margin of 20 everywhere would have taken
# 2,791 engine endpoints and 4,244 top buffers (engine-eco-6 and
# top-eco-6, both stopped).
SETUP_MARGIN      := 10
HOLD_MARGIN       := 10
ECO_SETUP_MARGIN  := 5
ECO_HOLD_MARGIN   := 5
ECO_MEMORY_HOLD   := 20

# The engine's global route stage pads memory inputs under this hold
# slack in ps at FF: the ECO's limit and 5 ps for what detailed routing
# takes from them
GROUTE_MEMORY_HOLD := 25

# The ECO repeats its round of repair and routing while a round finds
# something to repair, at most this often. The engine's nets routed
# again beside a round's changes lose hold that the round counted on
# (engine-eco-9: -16.4 ps at FF after one round); the second round,
# which reads those nets extracted, left -2.9 ps on 2 endpoints and a
# third -4.7 ps on 1 (engine-eco-11). The engine's third round
# therefore only pads the memory inputs still under ECO_PAD_LIMIT of
# hold slack (one BUFx2 for each 10 ps, where setup at SS leaves 40 ps
# a pad) and routes only the pads' nets again.
# The top routes all its signal nets again in its first round. In
# top-eco-10 the second round's route stopped on DRT-1231, and its full
# route that followed ended at 1,060 router violations (shorts and
# spacing, many along M3 at the spine's east edge) after ten passes,
# while the first round had routed clean and met hold (+1.7 ps at FF)
# and setup on its own extraction, so the top keeps one round.
bfd_engine_ECO_ROUNDS    := 3
bfd_top_ECO_ROUNDS       := 1
bfd_engine_ECO_PADS_FROM := 3
bfd_top_ECO_PADS_FROM    := 0
ECO_PAD_LIMIT            := 5

# A clock leaf that the ECO clones for slew stands beside its original
# at the top, so that the level-1 net above it gains only a pin (its
# clone among the far registers put 10 port registers 54 ps after the
# mean in top-eco-9). The engine keeps its clones among the far
# registers, where its rounds were made.
bfd_engine_ECO_CLONE_NEAR := 0
bfd_top_ECO_CLONE_NEAR    := 1

# The engine's root clock gate is upsized before its tree is built
ENGINE_ROOT_GATE := ICGx4_ASAP7_75t_L

# The top's tree and its first ECO round balance the engines against
# their neighbour registers with these procedures
BALANCE_TCL := flow/common/engine_balance.tcl

# Signal and clock layers of each level. The trees are estimated on
# M5 and must be routed on M4 and above, since a clock net that global
# route left on M2 and M3 ran twice the estimated resistance and put
# 150 ps of skew into the engine (engine-groute-5).
bfd_engine_LAYERS       := M2-M6
bfd_top_LAYERS          := M2-M7
bfd_engine_CLOCK_LAYERS := M4-M6
bfd_top_CLOCK_LAYERS    := M4-M7

bfd_engine_CORES := $(ENGINE_CORES)
bfd_top_CORES    := $(TOP_CORES)

# The top's hold repair needs more buffers than the default 20% of its
# instances: its scan chains and input ports see the clock skew of the
# gated spine stations and the long tree that matches the engines'
bfd_engine_SETTINGS := BFD_MACRO_LIBS='$(MACRO_LIBS)' BFD_ROOT_GATE=$(ENGINE_ROOT_GATE) \
                       BFD_CELL_PAD=0 BFD_MAX_BUFFERS=20 BFD_MEMORY_PAD_LIMIT=$(GROUTE_MEMORY_HOLD)
bfd_top_SETTINGS    := BFD_MACRO_LIBS='' BFD_CELL_PAD=0 BFD_MAX_BUFFERS=60 \
                       BFD_BLOCK_VIEWS=$(ENGINE_LAYOUT_DIR)/bfd_engine \
                       BFD_BLOCK_LATENCY=$(ENGINE_LAYOUT_DIR)/bfd_engine_latency.txt \
                       BFD_BALANCE_TCL=$(BALANCE_TCL)

# The top's hold ECO reads the final engine's views, which its tree and
# routes were laid against too (ENGINE_LAYOUT_SOURCE=final): laid
# against the globally routed engine's views, the final engine's clock
# came 15 ps earlier at SS than the tree allowed for (245.3 against
# 260.7 ps), which the repair must see at the boundary
bfd_engine_ECO_VIEWS :=
bfd_top_ECO_VIEWS    := BFD_BLOCK_VIEWS=$(E)/abstract/bfd_engine \
                        BFD_BLOCK_LATENCY=$(E)/abstract/bfd_engine_latency.txt
# The top's first ECO round routes every signal net again from fresh
# guides and keeps only the clock wires: with partial clearing its router stopped
# on DRT-1231 at unchanged scan pins in every try (top-eco-3 to
# top-eco-7), and pin access computed again for every cell beforehand
# did not help (top-eco-8), while the full route had ended clean
# (top-route-2). The engine's ECO routes never stopped on a pin without
# access, and clear only the nets beside their changes.
bfd_engine_ECO_PIN_ACCESS := 0
bfd_top_ECO_PIN_ACCESS    := 0
bfd_engine_ECO_CLEAR_ALL  := 0
bfd_top_ECO_CLEAR_ALL     := 1

# Threads of the ECO sessions. The top's full detailed route takes eight,
# twice its layout stages' four; each count is fixed, so that a round
# repeats exactly.
bfd_engine_ECO_CORES := $(ENGINE_CORES)
bfd_top_ECO_CORES    := 8

# Hold uncertainty in ps, in place of the constraints' 8, at the clock
# pins of the top registers that capture from the engines and at the
# engines' clock pins, for the top's hold repair only: flat timing
# through the engines' netlists found hold about 20 ps worse out of an
# engine and 7 ps worse into one than the engine's timing model gave
# (make flat-timing on top-final-3). One margin serves both corners,
# and 28 ps out of an engine left flat timing 2.7 ps short at SS
# (top-final-4), so the margin out of an engine is 32 ps.
bfd_engine_ECO_BOUNDARY_HOLD :=
bfd_top_ECO_BOUNDARY_HOLD    := 32 18

bfd_engine_ECO_INPUTS :=
bfd_top_ECO_INPUTS    := $(ENGINE_VIEWS) $(BALANCE_TCL)

# The top's first ECO round adds delay ahead of its tree, on the
# extracted routes, while the engines lag their neighbour registers by
# more than this many ps (flow/common/engine_balance.tcl). The tree
# stage balances on placement estimates, and the routed north branches
# came out 20 ps slower than those (top-route-3).
bfd_engine_ECO_REBALANCE :=
bfd_top_ECO_REBALANCE    := 15

# The fakeram and fakeregfile macros have no layout in the kit, so the
# GDS merge must accept empty cells of both. The top's merge takes the
# engine's GDS.
GDS_SETTINGS := GDS_ALLOW_EMPTY='fake.*'

bfd_engine_GDS :=
bfd_top_GDS    := $(E)/final/bfd_engine.gds

# The top's power grid gets more M8 straps on the finished routes
# before fill (flow/bfd_top/grid_eco.tcl): M8 and M9 carry no signal
bfd_engine_GRID_ECO :=
bfd_top_GRID_ECO    := flow/bfd_top/grid_eco.tcl

# Database that fill and GDS start from. The top's last hold pads and
# clock repeaters go on its routed ECO in a stage of their own
# (flow/bfd_top/fix.tcl), since its single ECO round does not check
# the routes that it makes.
bfd_engine_FINAL_IN := build/bfd_engine/fix/bfd_engine.odb
bfd_top_FINAL_IN    := build/bfd_top/fix/bfd_top.odb

# The engine's rounds leave a slow net alone when its driver is already
# the largest buffer or its sinks form no far group, so its last slew
# fixes and hold pads go on the routed ECO in a stage of its own too
# (flow/bfd_engine/fix.tcl). A pass with nothing to fix passes its
# database through.
.PHONY: engine-fix
engine-fix: build/bfd_engine/fix/bfd_engine.odb

build/bfd_engine/fix/inputs.sha: build/bfd_engine/eco/bfd_engine.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) build/bfd_engine/eco/bfd_engine.spef build/bfd_engine/cts/bfd_engine.sdc \
	    flow/bfd_engine/fix.tcl $(STAGE_COMMON) -t "$(DONT_USE) $(ENGINE_CORES) $(ENGINE_FIX_CLOCK_LIMITS) $(strip $(bfd_engine_SETTINGS))"

# Two passes, each in a session of its own on the last one's routes and
# extraction, with the clock slew limits (ps at SS) below
ENGINE_FIX_CLOCK_LIMITS := 55 70

build/bfd_engine/fix/bfd_engine.odb: build/bfd_engine/fix/inputs.sha
	mkdir -p $(@D)
	start=$$(date +%s); odb=build/bfd_engine/eco/bfd_engine.odb; spef=build/bfd_engine/eco/bfd_engine.spef; \
	pass=0; for limit in $(ENGINE_FIX_CLOCK_LIMITS); do pass=$$((pass + 1)); dir=$(@D)/pass_$$pass; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    for attempt in 1 2 3 4 5 6 7; do status=0; \
	        $(call stage_env,bfd_engine) BFD_ODB_IN=$$odb BFD_SPEF=$$spef BFD_FIX_CLOCK_LIMIT=$$limit BFD_FIX_PASS=$$pass \
	        BFD_ODB_OUT=$$dir/bfd_engine.odb BFD_REPORTS=$$dir BFD_STAGE_LOG=$$dir/stage.log \
	        $(OPENROAD) -no_init -threads $(ENGINE_CORES) -exit flow/bfd_engine/fix.tcl > $$dir/stage.log 2>&1 || status=$$?; \
	        [ $$status -eq 3 ] || break; cp $$dir/stage.log $$dir/stage_attempt_$$attempt.log; done; \
	    [ $$status -eq 0 ] || { tail -30 $$dir/stage.log; exit 1; }; \
	    grep "^fix.tcl" $$dir/stage.log | sed "s/^/pass $$pass: /"; \
	    odb=$$dir/bfd_engine.odb; spef=$$dir/bfd_engine.spef; done; \
	echo "run time $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	cp $$odb $@

.PHONY: top-fix
top-fix: build/bfd_top/fix/bfd_top.odb

build/bfd_top/fix/inputs.sha: build/bfd_top/eco/bfd_top.odb $(ENGINE_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) build/bfd_top/eco/bfd_top.spef build/bfd_top/cts/bfd_top.sdc \
	    flow/bfd_top/fix.tcl $(STAGE_COMMON) -t "$(DONT_USE) $(TOP_CORES) $(strip $(bfd_top_SETTINGS) $(bfd_top_ECO_VIEWS))"

# A session that stops on a pin without access (status 3) has listed
# the cell, and the stage starts again, at most six times
build/bfd_top/fix/bfd_top.odb: build/bfd_top/fix/inputs.sha
	mkdir -p $(@D)
	rm -f $(@D)/stuck.txt $(@D)/stage_attempt_*.log
	start=$$(date +%s); for attempt in 1 2 3 4 5 6 7; do status=0; \
	    $(call stage_env,bfd_top) $(bfd_top_ECO_VIEWS) BFD_ODB_IN=build/bfd_top/eco/bfd_top.odb \
	    BFD_SPEF=build/bfd_top/eco/bfd_top.spef BFD_ODB_OUT=$@.tmp BFD_REPORTS=$(@D) BFD_STAGE_LOG=$(@D)/stage.log \
	    $(OPENROAD) -no_init -threads $(TOP_CORES) -exit flow/bfd_top/fix.tcl > $(@D)/stage.log 2>&1 || status=$$?; \
	    [ $$status -eq 3 ] || break; cp $(@D)/stage.log $(@D)/stage_attempt_$$attempt.log; done; \
	    [ $$status -eq 0 ] || { tail -30 $(@D)/stage.log; exit 1; }; \
	    echo "run time $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	mv $@.tmp $@
	grep "^fix.tcl" $(@D)/stage.log

# stage_env(level): the environment of every OpenROAD session of a level
define stage_env
env FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS='$(DONT_USE)' \
    BFD_CORNERS_TCL=flow/common/corners.tcl BFD_GRID_TCL=flow/common/grid.tcl BFD_ECO_PROCS=flow/common/eco_procs.tcl \
    BFD_SDC=build/$(1)/cts/$(1).sdc BFD_LAYERS=$($(1)_LAYERS) BFD_CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) \
    BFD_SETUP_MARGIN=$(SETUP_MARGIN) BFD_HOLD_MARGIN=$(HOLD_MARGIN) $($(1)_SETTINGS)
endef

# run_stage(level, script, input database, settings): one OpenROAD
# session writing the target through a temporary file, with its log
# and time
define run_stage
	start=$$(date +%s); \
	$(call stage_env,$(1)) \
	    BFD_ODB_IN=$(3) BFD_ODB_OUT=$@.tmp BFD_REPORTS=$(@D) $(4) \
	    $(OPENROAD) -no_init -threads $($(1)_CORES) -exit $(2) > $(@D)/stage.log 2>&1 \
	    || { tail -30 $(@D)/stage.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	mv $@.tmp $@
	cat $(@D)/runtime.txt
	grep -E "^func " $(@D)/timing.rpt
endef

STAGE_COMMON := flow/common/corners.tcl flow/common/grid.tcl flow/common/eco_procs.tcl

# layout_stages(level, func constraints, tree inputs): the tree, global
# and detailed route, then fill, final report and GDS through ORFS
define layout_stages

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final
$(1)-cts:    build/$(1)/cts/$(1).odb
$(1)-groute: build/$(1)/groute/$(1).odb
$(1)-route:  build/$(1)/route/$(1).odb
$(1)-eco:    build/$(1)/eco/$(1).odb
$(1)-final:  build/$(1)/final/$(1).gds

build/$(1)/cts/inputs.sha: build/$(1)/place/$(1).odb $(3) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/$(1)/cts.tcl $(2) $$(STAGE_COMMON) \
	    -t "$$(DONT_USE) $$($(1)_CORES) $$(SETUP_MARGIN) $$(HOLD_MARGIN) $$($(1)_SETTINGS)"

# The flow constraints are derived again here, so that a change to
# the func constraints reaches the tree and the routes. The scan and
# test enables keep their hold repair but lose their setup check at the
# core period, because func mode holds both at 0 and shift mode times
# them at the shift period. Without this the repair chased paths from
# scan_en into the ring clock's registers that no mode has.
build/$(1)/cts/$(1).odb: build/$(1)/cts/inputs.sha
	mkdir -p $$(@D)
	$$(call derive_sdc,$(2),build/$(1)/cts/$(1).sdc)
	echo 'set_false_path -setup -from [get_ports {scan_en test_mode}]' >> build/$(1)/cts/$(1).sdc
	$$(call run_stage,$(1),flow/$(1)/cts.tcl,build/$(1)/place/$(1).odb)
	grep -E "mean register latency" $$(@D)/clock.rpt

build/$(1)/groute/inputs.sha: build/$(1)/cts/$(1).odb FORCE
	@$$(STAMP) $$@ $$< build/$(1)/cts/$(1).sdc flow/common/groute.tcl $$(STAGE_COMMON) \
	    -t "$$(DONT_USE) $$($(1)_CORES) $$(SETUP_MARGIN) $$(HOLD_MARGIN) $$($(1)_LAYERS) $$($(1)_CLOCK_LAYERS) $$($(1)_SETTINGS)"

build/$(1)/groute/$(1).odb: build/$(1)/groute/inputs.sha
	mkdir -p $$(@D)
	$$(call run_stage,$(1),flow/common/groute.tcl,build/$(1)/cts/$(1).odb)
	grep -E "^overflow" $$(@D)/congestion_summary.rpt

build/$(1)/route/inputs.sha: build/$(1)/groute/$(1).odb FORCE
	@$$(STAMP) $$@ $$< build/$(1)/cts/$(1).sdc flow/common/route.tcl $$(STAGE_COMMON) \
	    -t "$$(DONT_USE) $$($(1)_CORES) $$($(1)_LAYERS) $$($(1)_CLOCK_LAYERS)"

build/$(1)/route/$(1).odb: build/$(1)/route/inputs.sha
	mkdir -p $$(@D)
	$$(call run_stage,$(1),flow/common/route.tcl,build/$(1)/groute/$(1).odb)
	cat $$(@D)/drc_summary.rpt

# The last timing misses are repaired on the routed database with
# the extracted parasitics, and only the touched nets are routed again
build/$(1)/eco/inputs.sha: build/$(1)/route/$(1).odb $$($(1)_ECO_INPUTS) FORCE
	@$$(STAMP) $$@ $$< $$($(1)_ECO_INPUTS) build/$(1)/route/$(1).spef build/$(1)/cts/$(1).sdc flow/common/eco.tcl flow/eco_rounds.sh \
	    $$(STAGE_COMMON) -t "$$(DONT_USE) $$($(1)_ECO_CORES) $$(ECO_HOLD_MARGIN) $$(ECO_MEMORY_HOLD) $$(ECO_SETUP_MARGIN) $$($(1)_ECO_ROUNDS) $$($(1)_LAYERS) \
	    $$($(1)_CLOCK_LAYERS) $$($(1)_ECO_PIN_ACCESS) $$(strip $$($(1)_SETTINGS) $$($(1)_ECO_VIEWS))$$(if $$(filter 1,$$($(1)_ECO_CLEAR_ALL)), clear-all)$$(if $$($(1)_ECO_BOUNDARY_HOLD), boundary $$($(1)_ECO_BOUNDARY_HOLD))\
	    $$(if $$(filter-out 0,$$($(1)_ECO_PADS_FROM)), pads-from $$($(1)_ECO_PADS_FROM) $$(ECO_PAD_LIMIT))$$(if $$(filter 1,$$($(1)_ECO_CLONE_NEAR)), clone-near)$$(if $$($(1)_ECO_REBALANCE), rebalance $$($(1)_ECO_REBALANCE))"

# One session a round (flow/eco_rounds.sh). A round already made from
# the same inputs is kept, so that a stopped stage resumes at the round
# it was in.
build/$(1)/eco/$(1).odb: ECO_SETTINGS = BFD_ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) BFD_ECO_MEMORY_HOLD=$$(ECO_MEMORY_HOLD) BFD_ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) \
                                        BFD_ECO_PIN_ACCESS=$$($(1)_ECO_PIN_ACCESS) BFD_ECO_CLEAR_ALL=$$($(1)_ECO_CLEAR_ALL) \
                                        BFD_ECO_BOUNDARY_HOLD='$$($(1)_ECO_BOUNDARY_HOLD)' \
                                        BFD_ECO_PADS_FROM=$$($(1)_ECO_PADS_FROM) BFD_ECO_PAD_LIMIT=$$(ECO_PAD_LIMIT) \
                                        BFD_ECO_CLONE_NEAR=$$($(1)_ECO_CLONE_NEAR) \
                                        BFD_ECO_REBALANCE='$$($(1)_ECO_REBALANCE)' \
                                        $$($(1)_ECO_VIEWS)
build/$(1)/eco/$(1).odb: build/$(1)/eco/inputs.sha
	mkdir -p $$(@D)
	flow/eco_rounds.sh $(1) $$($(1)_ECO_ROUNDS) "$$(call stage_env,$(1)) $$(ECO_SETTINGS) \
	    $$(OPENROAD) -no_init -threads $$($(1)_ECO_CORES) -exit flow/common/eco.tcl"
	cat $$(@D)/drc_summary.rpt
	grep -E "^func " $$(@D)/timing.rpt

build/$(1)/final/inputs.sha: $$($(1)_FINAL_IN) $$($(1)_GDS) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) build/$(1)/cts/$(1).sdc flow/$(1)/config.mk $$($(1)_GRID_ECO) \
	    -t "$$(DONT_USE) $$($(1)_CORES) $$(GDS_SETTINGS)"

build/$(1)/final/$(1).odb build/$(1)/final/$(1).gds &: build/$(1)/final/inputs.sha
	mkdir -p build/$(1)/final
	$$(if $$($(1)_GRID_ECO),env BFD_ODB_IN=$$($(1)_FINAL_IN) BFD_ODB_OUT=$$(call results,$(1))/5_2_route.odb \
	    $$(OPENROAD) -no_init -exit $$($(1)_GRID_ECO) > build/$(1)/final/grid_eco.log 2>&1 \
	    || { tail -20 build/$(1)/final/grid_eco.log; exit 1; }; grep "^grid_eco" build/$(1)/final/grid_eco.log,\
	    cp $$($(1)_FINAL_IN) $$(call results,$(1))/5_2_route.odb)
	cp build/$(1)/cts/$(1).sdc $$(call results,$(1))/5_1_grt.sdc
	rm -f $$(call results,$(1))/6_*
	$$(call orfs,$(1),$$($(1)_CORES)) $$(GDS_SETTINGS) ADDITIONAL_GDS='$$($(1)_GDS)' SKIP_REPORT_METRICS=1 \
	    do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $$(call results,$(1))/6_final.odb build/$(1)/final/$(1).odb
	cp $$(call results,$(1))/6_final.gds build/$(1)/final/$(1).gds
	env BFD_ODB=build/$(1)/final/$(1).odb $$(OPENROAD) -no_init -exit flow/common/port_nets.tcl
	ls -l build/$(1)/final

endef

$(eval $(call layout_stages,bfd_engine,constraints/bfd_engine_func.sdc,))
$(eval $(call layout_stages,bfd_top,constraints/bfd_top_func.sdc,$(ENGINE_LAYOUT_VIEWS) $(BALANCE_TCL)))

# Short names of the stages
.PHONY: engine-cts engine-groute engine-route engine-eco engine-final
.PHONY: top-cts top-groute top-route top-eco top-final
engine-cts:    bfd_engine-cts
engine-groute: bfd_engine-groute
engine-route:  bfd_engine-route
engine-eco:    bfd_engine-eco
engine-final:  bfd_engine-final
top-cts:       bfd_top-cts
top-groute:    bfd_top-groute
top-route:     bfd_top-route
top-eco:       bfd_top-eco
top-final:     bfd_top-final
