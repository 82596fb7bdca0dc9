# ------------------------------------------------------------------
# eco_checks.mk: the project's own checks on the ECO design
# ------------------------------------------------------------------

# Read before eco_layout.mk and eco_rtl.mk, so every setting that
# names their folders is expanded late (= and not :=).

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# The changed engine stands in all four placements of the changed top,
# whose database and SPEF take the place of the frozen top's in every
# check. The unit benches are left out, because the patch changes none
# of the units they test.
ECO_CHECKS       := flat-timing boundary port-latency floorplan-totals idle-power scan-shift \
                    four-state memory-activity rate-check
ECO_CHECKS_DIR    = $(ECO)/checks
ECO_CHECKS_LOG   := build/eco_checks.log
ECO_ENGINE_ODB    = $(ECO_LAYOUT)/final/bfd_engine.odb
ECO_ENGINE_VIEWS  = $(ECO_LAYOUT)/abstract
ECO_TOP_ODB       = $(ECO_TOP)/final/bfd_top.odb
ECO_TOP_SPEF      = $(ECO_TOP)/route/bfd_top.spef

eco_check_flat-timing      = FLAT=$(ECO_CHECKS_DIR)/flat_timing FLAT_ENGINE_ODB=$(ECO_ENGINE_ODB) \
                             FLAT_TOP_ODB=$(ECO_TOP_ODB)
eco_check_boundary         = TARGETS_DIR=$(ECO_CHECKS_DIR)/targets \
                             BOUNDARY_VIEWS=$(ECO_ENGINE_VIEWS) \
                             BOUNDARY_ODB=$(ECO_TOP_ODB) BOUNDARY_SPEF=$(ECO_TOP_SPEF)
eco_check_port-latency     = TARGETS_DIR=$(ECO_CHECKS_DIR)/targets \
                             LATENCY_ENGINE_ODB=$(ECO_ENGINE_ODB) LATENCY_TOP_ODB=$(ECO_TOP_ODB)
eco_check_floorplan-totals = TARGETS_DIR=$(ECO_CHECKS_DIR)/targets \
                             TOTALS_ENGINE_ODB=$(ECO_ENGINE_ODB) TOTALS_TOP_ODB=$(ECO_TOP_ODB)
eco_check_idle-power       = IDLE_POWER_LOGS=$(ECO_CHECKS_DIR)/idle_power \
                             IDLE_POWER_ENGINE_ODB=$(ECO_ENGINE_ODB) IDLE_POWER_TOP_ODB=$(ECO_TOP_ODB) \
                             IDLE_POWER_ENGINE_VIEW=$(ECO_ENGINE_VIEWS)/bfd_engine_typ.lib \
                             IDLE_POWER_SOURCE=$(ECO_TREE)
eco_check_scan-shift       = SCAN_SHIFT_DIR=$(ECO_CHECKS_DIR)/scan_shift \
                             SCAN_ENGINE_ODB=$(ECO_ENGINE_ODB) SCAN_TOP_ODB=$(ECO_TOP_ODB)
eco_check_four-state       = FOUR_STATE_DIR=$(ECO_CHECKS_DIR)/four_state \
                             FOUR_STATE_SOURCE=$(ECO_TREE)
eco_check_memory-activity  = MEMORY_ACTIVITY_DIR=$(ECO_CHECKS_DIR)/memory_activity \
                             MEMORY_ACTIVITY_SOURCE=$(ECO_TREE) MEMORY_ACTIVITY_CASES=$(ECO_TREE)
eco_check_rate-check       = RATE_CHECK_DIR=$(ECO_CHECKS_DIR)/rate_check RATE_CHECK_SOURCE=$(ECO_TREE) \
                             RATE_CHECK_MODEL_ARGS=--eco

# The ECO's database and views are named by path and stamped by
# content, never made. Their own rules date-check the route stage, so
# naming them as prerequisites could start the ECO layout again.
ECO_CHECK_INPUTS = $(ECO_ENGINE_ODB) $(call view_files,$(ECO_ENGINE_VIEWS)) \
                   $(ECO_TOP_ODB) $(ECO_TOP_SPEF) \
                   $(E)/place/scan_chains.txt $(T)/place/scan_chains.txt

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Every check runs even when one before it fails, and the target fails
# at the end if any did
.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory eco-tree
	mkdir -p $(ECO_CHECKS_DIR)
	rm -f $(ECO_CHECKS_LOG)
	$(STAMP) $(ECO_CHECKS_DIR)/inputs.sha $(ECO_CHECK_INPUTS)
	status=0; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory eco-check-$$check || status=1; \
	done; \
	cat $(ECO_CHECKS_LOG); \
	exit $$status

# eco-check-NAME: one check by a sub-make with the ECO's settings. The
# last PASS or FAIL line of its log is its verdict. A log without one,
# or a make that stops after a PASS line, counts as a failure. A check
# that fails while signoff/pending lists it as eco-checks-NAME is OPEN
# and does not fail the target, and one that passes while listed fails,
# so that the row is removed.
eco-check-%:
	$(if $(eco_check_$*),,$(error no ECO settings for the check $*))
	mkdir -p $(ECO_CHECKS_DIR)
	start=$$(date +%s); code=0; \
	$(MAKE) --no-print-directory -j 1 $* $(eco_check_$*) > $(ECO_CHECKS_DIR)/$*.log 2>&1 || code=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL)' $(ECO_CHECKS_DIR)/$*.log | tail -1 || true); \
	[ -n "$$verdict" ] || verdict="FAIL $*: no verdict"; \
	if [ $$code -ne 0 ] && [ "$${verdict%% *}" = PASS ]; then \
	    verdict="FAIL $*: make stopped with status $$code after its PASS line"; \
	fi; \
	if grep -q "^eco-checks-$* " signoff/pending; then \
	    if [ "$${verdict%% *}" = PASS ]; then verdict="FAIL $*: passes, remove eco-checks-$* from signoff/pending"; \
	    else verdict="OPEN $*: listed in signoff/pending, $$verdict"; fi; \
	fi; \
	echo "$$verdict" >> $(ECO_CHECKS_LOG); \
	echo "$*: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	[ "$${verdict%% *}" != FAIL ]

