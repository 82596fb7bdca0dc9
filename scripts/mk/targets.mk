# ------------------------------------------------------------------
# targets.mk: boundary skew, port latency and floorplan totals
# ------------------------------------------------------------------

# Included by the Makefile, whose tools, kit settings and level folders
# (OPENROAD, KIT_LIB, MACRO_LIBS, E, T) it uses. Every database is a
# variable with the final one as its default, for example
#   make boundary BOUNDARY_ODB=build/bfd_top/cts/bfd_top.odb

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

TARGETS_DIR     ?= build/targets
TARGETS_THREADS := 2
TARGETS_TIMEOUT := 1800

BOUNDARY_ODB       ?= $(T)/final/bfd_top.odb
BOUNDARY_SPEF      ?= $(T)/eco/bfd_top.spef
BOUNDARY_VIEWS     ?= $(E)/abstract
BOUNDARY_LATENCY   ?= $(BOUNDARY_VIEWS)/bfd_engine_latency.txt
LATENCY_TOP_ODB    ?= $(T)/final/bfd_top.odb
LATENCY_ENGINE_ODB ?= $(E)/final/bfd_engine.odb
TOTALS_TOP_ODB     ?= $(T)/final/bfd_top.odb
TOTALS_ENGINE_ODB  ?= $(E)/final/bfd_engine.odb

# Sequential cells and memories, which give the register stages
LATENCY_LIBS := $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                $(KIT_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib $(MACRO_LIBS)

# target_session(report, command): one check session under a time limit. A
# session that stops without its own FAIL line gets one, so that a
# crash or a time-out never reads as a pass.
define target_session
	mkdir -p $(TARGETS_DIR)
	rm -f $(1)
	start=$$(date +%s); \
	timeout $(TARGETS_TIMEOUT) $(2) > $(basename $(1)).log 2>&1 || { \
	    status=$$?; tail -n 5 $(basename $(1)).log; \
	    grep -q '^FAIL' $(1) 2>/dev/null || \
	        echo "FAIL session stopped with status $$status (124 is the time-out), see $(basename $(1)).log" >> $(1); }; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(basename $(1)).log
endef

# target_judge(report): passes when the report ends in its PASS line
target_judge = tail -n 1 $(1); tail -n 1 $(1) | grep -q '^PASS' || { grep '^FAIL' $(1) | head -20; exit 1; }

# target_expect(report, line): a fault run must end failed with this line
define target_expect
	tail -n 1 $(1) | grep -q '^FAIL' || { echo "$@: the check passed a faulty input"; exit 1; }
	grep -E '$(2)' $(1) || { echo "$@: the check failed, but not on the fault"; exit 1; }
endef

# ------------------------------------------------------------------
# Boundary skew
# ------------------------------------------------------------------

# boundary_session(corner, fault): one corner of the skew at the
# engine pins into TARGETS_DIR/boundary[_fault]_CORNER.rpt
boundary_report = $(TARGETS_DIR)/boundary$(if $(2),_fault)_$(1).rpt
define boundary_session
	$(call target_session,$(call boundary_report,$(1),$(2)), \
	    env FLOW_HOME=$(FLOW_HOME) BFD_CORNER=$(1) BFD_ODB=$(BOUNDARY_ODB) BFD_SPEF=$(BOUNDARY_SPEF) \
	        BFD_SDC=constraints/bfd_top_func.sdc BFD_ENGINE_VIEWS=$(BOUNDARY_VIEWS) \
	        BFD_ENGINE_CLOCKS=$(BOUNDARY_LATENCY) BFD_FAULT=$(2) \
	        BFD_REPORT=$(call boundary_report,$(1),$(2)) \
	    $(OPENROAD) -no_init -threads $(TARGETS_THREADS) -exit scripts/boundary.tcl)
endef

.PHONY: boundary boundary-fault
boundary:
	$(call boundary_session,slow,)
	$(call boundary_session,fast,)
	cat $(call boundary_report,slow,) $(call boundary_report,fast,) > $(TARGETS_DIR)/boundary.rpt
	if [ "$$(grep -c '^PASS boundary' $(TARGETS_DIR)/boundary.rpt)" = 2 ]; then \
	    echo "PASS boundary: skew within the limit at both corners" >> $(TARGETS_DIR)/boundary.rpt; \
	else \
	    echo "FAIL boundary: see the findings above" >> $(TARGETS_DIR)/boundary.rpt; \
	fi
	grep -E '^(boundary|ring) ' $(TARGETS_DIR)/boundary.rpt || true
	$(call target_judge,$(TARGETS_DIR)/boundary.rpt)

# The check must fail on a top whose engine 1 has no clock
boundary-fault:
	$(call boundary_session,slow,tests/cases/boundary_open_clock.tcl)
	$(call target_expect,$(call boundary_report,slow,fault),^FAIL no clk arrival at u_engine1/clk)

# ------------------------------------------------------------------
# Port latency
# ------------------------------------------------------------------

# latency_session(report, fault)
define latency_session
	$(call target_session,$(1), \
	    python3 scripts/port_latency.py --top-odb $(LATENCY_TOP_ODB) --engine-odb $(LATENCY_ENGINE_ODB) \
	        --libs $(LATENCY_LIBS) --openroad $(OPENROAD) --work $(TARGETS_DIR) --report $(1) \
	        $(if $(2),--fault $(2)))
endef

.PHONY: port-latency port-latency-fault
port-latency:
	$(call latency_session,$(TARGETS_DIR)/port_latency.rpt,)
	grep -E '^latency ' $(TARGETS_DIR)/port_latency.rpt || true
	$(call target_judge,$(TARGETS_DIR)/port_latency.rpt)

# The count must fail on one more register between the core reset
# pipeline and engine 2
port-latency-fault:
	$(call latency_session,$(TARGETS_DIR)/port_latency_fault.rpt,tests/cases/port_latency_reset_stage.tcl)
	$(call target_expect,$(TARGETS_DIR)/port_latency_fault.rpt,^FAIL latency clk in reset u_engine2: 6 registers)

# ------------------------------------------------------------------
# Floorplan totals
# ------------------------------------------------------------------

# totals_session(report, fault)
define totals_session
	$(call target_session,$(1), \
	    env BFD_TOP_ODB=$(TOTALS_TOP_ODB) BFD_ENGINE_ODB=$(TOTALS_ENGINE_ODB) BFD_FAULT=$(2) BFD_REPORT=$(1) \
	    $(OPENROAD) -no_init -threads $(TARGETS_THREADS) -exit scripts/floorplan_totals.tcl)
endef

.PHONY: floorplan-totals floorplan-totals-fault
floorplan-totals:
	$(call totals_session,$(TARGETS_DIR)/floorplan_totals.rpt,)
	grep -E '^(level|channel|spine|together) ' $(TARGETS_DIR)/floorplan_totals.rpt || true
	$(call target_judge,$(TARGETS_DIR)/floorplan_totals.rpt)

# The totals must fail on channels opened to 26 um and on an engine
# with half its cells in SLVT
floorplan-totals-fault:
	$(call totals_session,$(TARGETS_DIR)/floorplan_totals_channel.rpt,tests/cases/totals_wide_channel.tcl)
	$(call target_expect,$(TARGETS_DIR)/floorplan_totals_channel.rpt,^FAIL channel u_engine0 to u_engine2)
	$(call totals_session,$(TARGETS_DIR)/floorplan_totals_slvt.rpt,tests/cases/totals_slvt_engine.tcl)
	$(call target_expect,$(TARGETS_DIR)/floorplan_totals_slvt.rpt,^FAIL slvt together)
