# ------------------------------------------------------------------
# idle_power.mk: standard-cell idle power check and its fault runs
# ------------------------------------------------------------------

# The check reads the databases as they stand and builds none of them,
# so it runs after engine-final and top-final. The bench, its cases and
# the memory models come from IDLE_POWER_SOURCE, which the ECO points at
# its patched copy.
IDLE_POWER_ENGINE_ODB  ?= $(E)/final/bfd_engine.odb
IDLE_POWER_TOP_ODB     ?= $(T)/final/bfd_top.odb
IDLE_POWER_ENGINE_VIEW ?= $(E)/abstract/bfd_engine_typ.lib
IDLE_POWER_SOURCE      ?= .
IDLE_POWER_LOGS        ?= build/idle_power

# Compile jobs of the gate-level model's build, which took 874 s with
# four on top-final-7. The simulation itself runs on one thread.
IDLE_POWER_THREADS     := 8

# idle_power(fault file): the check, on a fault input when one is given
idle_power = env FLOW_HOME=$(FLOW_HOME) IDLE_POWER_ENGINE_ODB=$(IDLE_POWER_ENGINE_ODB) \
                 IDLE_POWER_TOP_ODB=$(IDLE_POWER_TOP_ODB) IDLE_POWER_ENGINE_VIEW=$(IDLE_POWER_ENGINE_VIEW) \
                 IDLE_POWER_SOURCE=$(IDLE_POWER_SOURCE) IDLE_POWER_BUILD=$(IDLE_POWER_LOGS) \
                 IDLE_POWER_FAULT=$(1) IDLE_POWER_THREADS=$(IDLE_POWER_THREADS) \
                 scripts/idle_power.sh

.PHONY: idle-power
idle-power:
	$(call idle_power,)

# The check must fail on an idle window inside the sustained workload
# and on idle activity that annotates the clock ports alone
.PHONY: idle-power-fault
idle-power-fault:
	mkdir -p $(IDLE_POWER_LOGS)
	if $(call idle_power,tests/cases/idle_power_busy_window.txt) \
	       > $(IDLE_POWER_LOGS)/fault_busy_window.log 2>&1; then \
	    echo "idle-power-fault: the check passed an idle window full of traffic"; exit 1; \
	fi
	grep "^FAIL" $(IDLE_POWER_LOGS)/fault_busy_window.log
	grep -q "^FAIL idle_power: idle window of run workload holds" $(IDLE_POWER_LOGS)/fault_busy_window.log
	if $(call idle_power,tests/cases/idle_power_sparse.txt) \
	       > $(IDLE_POWER_LOGS)/fault_sparse.log 2>&1; then \
	    echo "idle-power-fault: the check passed idle activity of the clock ports alone"; exit 1; \
	fi
	grep "^FAIL" $(IDLE_POWER_LOGS)/fault_sparse.log
	grep -q "^FAIL idle_power annotation" $(IDLE_POWER_LOGS)/fault_sparse.log
