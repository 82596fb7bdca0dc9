# ------------------------------------------------------------------
# scan_shift.mk: scan shift simulation targets of both levels
# ------------------------------------------------------------------

# Routed databases by default. The chain lists are written at
# placement, and later stages keep the flops and their order.
SCAN_ENGINE_ODB    ?= $(E)/final/bfd_engine.odb
SCAN_ENGINE_CHAINS ?= $(E)/place/scan_chains.txt
SCAN_TOP_ODB       ?= $(T)/final/bfd_top.odb
SCAN_TOP_CHAINS    ?= $(T)/place/scan_chains.txt
SCAN_SHIFT_DIR     ?= build/scan_shift

SCAN_SHIFT := scripts/scan_shift.sh

.PHONY: scan-shift scan-shift-engine scan-shift-top scan-shift-fault
scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine:
	$(SCAN_SHIFT) bfd_engine --odb $(SCAN_ENGINE_ODB) --chains $(SCAN_ENGINE_CHAINS) \
	    --work $(SCAN_SHIFT_DIR)/bfd_engine

scan-shift-top:
	$(SCAN_SHIFT) bfd_top --odb $(SCAN_TOP_ODB) --chains $(SCAN_TOP_CHAINS) \
	    --engine-odb $(SCAN_ENGINE_ODB) --engine-chains $(SCAN_ENGINE_CHAINS) \
	    --work $(SCAN_SHIFT_DIR)/bfd_top

# The check must fail on an engine with an open link in chain 3 and
# two flops of chain 7 in each other's place
SCAN_FAULT_WORK := $(SCAN_SHIFT_DIR)/bfd_engine_fault

scan-shift-fault:
	mkdir -p $(SCAN_SHIFT_DIR)
	if $(SCAN_SHIFT) bfd_engine --odb $(SCAN_ENGINE_ODB) --chains $(SCAN_ENGINE_CHAINS) \
	       --fault tests/cases/scan_shift_broken_chains.tcl --work $(SCAN_FAULT_WORK) \
	       > $(SCAN_SHIFT_DIR)/fault.log 2>&1; then \
	    echo "scan-shift-fault: the check passed broken chains"; exit 1; \
	fi
	grep "^FAIL" $(SCAN_SHIFT_DIR)/fault.log
	grep -q "^FAIL scan_shift bfd_engine chain 3: scan_out\[3\] does not repeat scan_in\[3\]" $(SCAN_SHIFT_DIR)/fault.log
	grep -q "^FAIL scan_shift bfd_engine chain 7: 2 flops disagree with their listed position" $(SCAN_SHIFT_DIR)/fault.log
	if grep "^FAIL scan_shift bfd_engine chain [0-9]*: " $(SCAN_SHIFT_DIR)/fault.log | grep -qv " chain [37]: "; then \
	    echo "scan-shift-fault: a chain without a fault failed"; exit 1; \
	fi
