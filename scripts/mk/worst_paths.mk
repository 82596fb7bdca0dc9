# ------------------------------------------------------------------
# worst_paths.mk: worst routed paths of each level
# ------------------------------------------------------------------

# Included after flat_timing.mk, whose netlists and parasitics of the
# final databases it reads. runs/worst_paths/ keeps copies of the
# tables, committed with each record.

WORST         := build/worst_paths
WORST_COUNT   := 10
WORST_THREADS := 4
WORST_TABLES  := $(foreach level,bfd_engine bfd_top,$(foreach check,setup hold,$(WORST)/$(level)_$(check).txt))

# worst_paths(level, check)
define worst_paths

$(WORST)/$(1)_$(2).txt: $(FLAT)/views/bfd_engine_final.v $(FLAT)/views/bfd_engine_final.spef \
        $(FLAT)/views/bfd_top_final.v $(FLAT)/views/bfd_top_final.spef \
        scripts/worst_paths.tcl constraints/$(1)_func.sdc
	mkdir -p $$(@D)
	env FLOW_HOME=$$(FLOW_HOME) BFD_LEVEL=$(1) BFD_CHECK=$(2) BFD_COUNT=$$(WORST_COUNT) \
	    BFD_ENGINE_NETLIST=$(FLAT)/views/bfd_engine_final.v BFD_ENGINE_SPEF=$(FLAT)/views/bfd_engine_final.spef \
	    BFD_TOP_NETLIST=$(FLAT)/views/bfd_top_final.v BFD_TOP_SPEF=$(FLAT)/views/bfd_top_final.spef \
	    BFD_MACRO_LIBS='$$(MACRO_LIBS)' BFD_TABLE=$$@.tmp BFD_DETAIL=$(WORST)/$(1)_$(2).paths \
	    $$(STA) -no_init -no_splash -threads $$(WORST_THREADS) -exit scripts/worst_paths.tcl \
	    > $(WORST)/$(1)_$(2).log 2>&1 || { tail -20 $(WORST)/$(1)_$(2).log; exit 1; }
	if grep -E "^Error" $(WORST)/$(1)_$(2).log; then exit 1; fi
	mv $$@.tmp $$@

endef

$(foreach level,bfd_engine bfd_top,$(foreach check,setup hold,$(eval $(call worst_paths,$(level),$(check)))))

.PHONY: worst-paths
worst-paths: $(WORST_TABLES)
	cat $^
