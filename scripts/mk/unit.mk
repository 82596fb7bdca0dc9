# ------------------------------------------------------------------
# unit.mk: unit benches and the engine memory activity check
# ------------------------------------------------------------------

.PHONY: memory-activity memory-activity-fault

memory-activity:
	scripts/memory_activity.sh

# ------------------------------------------------------------------
# Engine mutants as fault inputs
# ------------------------------------------------------------------

# Each check must fail on the surviving mutants of the engine's
# sign-off that it is written for, each applied to a copy of the RTL
ENGINE_MUTANTS := build/engine_mutants

MUTANT_FILE_8   := rtl/engine/bfd_memory_select.sv
MUTANT_FILE_13  := rtl/engine/bfd_engine.sv

# mutant_run(number, check script, line): the check fails on the mutant,
# with the line given among its findings
define mutant_run
	rm -rf $(ENGINE_MUTANTS)/$(1)
	mkdir -p $(ENGINE_MUTANTS)/$(1)
	cp -r rtl $(ENGINE_MUTANTS)/$(1)/
	sed -i -f tests/cases/engine_mutants/mutant_$(1).sed $(ENGINE_MUTANTS)/$(1)/$(MUTANT_FILE_$(1))
	! cmp -s $(MUTANT_FILE_$(1)) $(ENGINE_MUTANTS)/$(1)/$(MUTANT_FILE_$(1))
	if $(2) $(ENGINE_MUTANTS)/$(1) $(CURDIR)/$(ENGINE_MUTANTS)/$(1)/build \
	       > $(ENGINE_MUTANTS)/$(1)/check.log 2>&1; then \
	    echo "$@: the check passed mutant $(1)"; exit 1; \
	fi
	grep -m 1 -E '$(3)' $(ENGINE_MUTANTS)/$(1)/check.log | sed 's/^/mutant $(1): /' \
	    || { cat $(ENGINE_MUTANTS)/$(1)/check.log; echo "$@: mutant $(1) failed, but not on its fault"; exit 1; }
endef

memory-activity-fault:
	$(call mutant_run,8,scripts/memory_activity.sh,^MEMORY_ACTIVITY ERROR decision memories read)
	$(call mutant_run,13,scripts/memory_activity.sh,^MEMORY_ACTIVITY ERROR engine memories clocked)
