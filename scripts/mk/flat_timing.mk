# ------------------------------------------------------------------
# flat_timing.mk: flat timing across both levels
# ------------------------------------------------------------------

# Included by the Makefile, whose tools, kit settings and MACRO_LIBS
# it uses

FLAT ?= build/flat_timing

# Database stage of each level. Any stage but final is a scratch run,
# which can never pass, and only route and final have parasitics.
FLAT_STAGE        ?= final
FLAT_ENGINE_STAGE ?= $(FLAT_STAGE)
FLAT_TOP_STAGE    ?= $(FLAT_STAGE)

# Databases of both levels, by default those of the stages above
FLAT_ENGINE_ODB ?= $(E)/$(FLAT_ENGINE_STAGE)/bfd_engine.odb
FLAT_TOP_ODB    ?= $(T)/$(FLAT_TOP_STAGE)/bfd_top.odb

# Loaded drivers that may stay without parasitics
FLAT_UNANNOTATED := 10

# Sessions at once and threads in each. A session takes 2 to 10 GB.
FLAT_JOBS    ?= 2
FLAT_THREADS := 2

# flat_spef(level, stage): the level's SPEF where the stage is routed
flat_spef = $(if $(filter route final,$(2)),$(FLAT)/views/$(1)_$(2).spef)

# ------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------

# The databases are stamped by content and never made here, so that
# this target cannot start the flow.
# flat_views(level, stage, database)
define flat_views

$(FLAT)/views/$(1)_$(2).sha: FORCE
	@$$(STAMP) $$@ $(3) scripts/flat_timing.tcl

$(FLAT)/views/$(1)_$(2).v $(FLAT)/views/$(1)_$(2).blocks $(call flat_spef,$(1),$(2)) &: \
        $(FLAT)/views/$(1)_$(2).sha
	env FLOW_HOME=$(FLOW_HOME) BFD_STEP=extract BFD_ODB=$(3) \
	    BFD_NETLIST=$(FLAT)/views/$(1)_$(2).v.tmp BFD_BLOCKS=$(FLAT)/views/$(1)_$(2).blocks \
	    BFD_SPEF=$(if $(call flat_spef,$(1),$(2)),$(call flat_spef,$(1),$(2)).tmp) \
	    $(OPENROAD) -no_init -threads 2 -exit scripts/flat_timing.tcl \
	    > $(FLAT)/views/$(1)_$(2).log 2>&1 || { tail -20 $(FLAT)/views/$(1)_$(2).log; exit 1; }
	$(if $(call flat_spef,$(1),$(2)),mv $(call flat_spef,$(1),$(2)).tmp $(call flat_spef,$(1),$(2)))
	mv $(FLAT)/views/$(1)_$(2).v.tmp $(FLAT)/views/$(1)_$(2).v

endef

$(eval $(call flat_views,bfd_engine,$(FLAT_ENGINE_STAGE),$(FLAT_ENGINE_ODB)))
$(eval $(call flat_views,bfd_top,$(FLAT_TOP_STAGE),$(FLAT_TOP_ODB)))

FLAT_ENGINE_VIEW := $(FLAT)/views/bfd_engine_$(FLAT_ENGINE_STAGE)
FLAT_TOP_VIEW    := $(FLAT)/views/bfd_top_$(FLAT_TOP_STAGE)

.PHONY: flat-timing-views
flat-timing-views: $(FLAT_ENGINE_VIEW).v $(FLAT_TOP_VIEW).v \
                   $(call flat_spef,bfd_engine,$(FLAT_ENGINE_STAGE)) $(call flat_spef,bfd_top,$(FLAT_TOP_STAGE))

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# flat_timing(folder, runs, fault settings)
flat_timing = env FLOW_HOME=$(FLOW_HOME) STA=$(STA) BFD_OUT=$(1) BFD_RUNS='$(2)' \
                  BFD_JOBS=$(FLAT_JOBS) BFD_THREADS=$(FLAT_THREADS) \
                  BFD_STAGE='bfd_engine $(FLAT_ENGINE_STAGE), bfd_top $(FLAT_TOP_STAGE)' \
                  BFD_FINAL=$(if $(filter-out final,$(FLAT_ENGINE_STAGE) $(FLAT_TOP_STAGE)),0,1) \
                  BFD_TOP_NETLIST=$(FLAT_TOP_VIEW).v BFD_ENGINE_NETLIST=$(FLAT_ENGINE_VIEW).v \
                  BFD_TOP_SPEF=$(call flat_spef,bfd_top,$(FLAT_TOP_STAGE)) \
                  BFD_ENGINE_SPEF=$(call flat_spef,bfd_engine,$(FLAT_ENGINE_STAGE)) \
                  BFD_BLOCKS=$(FLAT_TOP_VIEW).blocks BFD_MACRO_LIBS='$(MACRO_LIBS)' \
                  BFD_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED) $(3) scripts/flat_timing.sh

# The report is removed first, so that a run which cannot reach the
# timer leaves a failure and never an old verdict
.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT)
	rm -f $(FLAT)/flat_timing.rpt
	$(MAKE) --no-print-directory flat-timing-views \
	    || { echo "FAIL flat_timing no netlist or SPEF from the databases" > $(FLAT)/flat_timing.rpt; exit 1; }
	$(call flat_timing,$(FLAT),func:slow func:fast shift:slow shift:fast,)

# The check must fail on an engine instance whose SPEF is left out and
# on an engine with its clock and load_valid pins dangling
.PHONY: flat-timing-fault
flat-timing-fault: flat-timing-views
	if $(call flat_timing,$(FLAT)/fault_spef,func:fast,BFD_SPEF_FAULT=tests/cases/flat_timing_spef_left_out.tcl) \
	       > $(FLAT)/fault_spef.log 2>&1; then \
	    echo "flat-timing-fault: the check passed without the SPEF of u_engine1"; exit 1; \
	fi
	if $(call flat_timing,$(FLAT)/fault_dangling,func:fast,BFD_FAULT=tests/cases/flat_timing_dangling_engine.tcl) \
	       > $(FLAT)/fault_dangling.log 2>&1; then \
	    echo "flat-timing-fault: the check passed a dangling engine"; exit 1; \
	fi
	tail -1 $(FLAT)/fault_spef/flat_timing.rpt | cut -c1-300
	tail -1 $(FLAT)/fault_dangling/flat_timing.rpt | cut -c1-300
	tail -1 $(FLAT)/fault_spef/flat_timing.rpt | grep -q "^FAIL flat_timing .*no SPEF is read for u_engine1"
	tail -1 $(FLAT)/fault_spef/flat_timing.rpt | grep -q "^FAIL flat_timing .*loaded drivers unannotated"
	tail -1 $(FLAT)/fault_dangling/flat_timing.rpt | grep -q "^FAIL flat_timing .*u_engine2 has 2 dangling pins"
	tail -1 $(FLAT)/fault_dangling/flat_timing.rpt | grep -q "^FAIL flat_timing .*registers have no clock"
