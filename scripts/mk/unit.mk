# ------------------------------------------------------------------
# unit.mk: unit benches and the engine memory activity check
# ------------------------------------------------------------------

# RTL, and bench with its cases, of the memory activity check
MEMORY_ACTIVITY_SOURCE ?= .
MEMORY_ACTIVITY_CASES  ?= .
MEMORY_ACTIVITY_DIR    ?= build/memory_activity

.PHONY: unit unit-fault memory-activity memory-activity-fault

unit:
	scripts/unit.sh

memory-activity:
	env MEMORY_ACTIVITY_CASES=$(MEMORY_ACTIVITY_CASES) \
	    scripts/memory_activity.sh $(MEMORY_ACTIVITY_SOURCE) $(MEMORY_ACTIVITY_DIR)

# ------------------------------------------------------------------
# Engine mutants as fault inputs
# ------------------------------------------------------------------

# Each check must fail on the surviving mutants that it is written
# for, each applied to a copy of the RTL. The top_ mutants are the
# survivors of the top's sign-off.
# ring_race brings back the ring master's reset race, which only the
# delay model of its unit bench can show.
ENGINE_MUTANTS := build/engine_mutants

MUTANT_FILE_9         := rtl/engine/bfd_engine_counters.sv
MUTANT_FILE_13        := rtl/engine/bfd_engine.sv
MUTANT_FILE_20        := rtl/engine/bfd_column_table.sv
MUTANT_FILE_92        := rtl/engine/bfd_egress_pipeline.sv
MUTANT_FILE_94        := rtl/engine/bfd_egress_pipeline.sv
MUTANT_FILE_98        := rtl/engine/bfd_engine_counters.sv
MUTANT_FILE_top_17    := rtl/engine/bfd_engine_ring_node.sv
MUTANT_FILE_top_4     := rtl/engine/bfd_slot_manager.sv
MUTANT_FILE_ring_race := rtl/top/bfd_ring_master.sv
MUTANT_FILE_top_109   := rtl/top/bfd_ring_master.sv

# mutant_run(name, check script, line): the check fails on the mutant,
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

unit-fault:
	$(call mutant_run,9,scripts/unit.sh,^UNIT ERROR bfd_engine_counters .*: copy [0-9]+ holds .* iterations)
	$(call mutant_run,98,scripts/unit.sh,^UNIT ERROR bfd_engine_counters .*: copy changed between copies)
	$(call mutant_run,20,scripts/unit.sh,^UNIT ERROR bfd_column_table column 0: )
	$(call mutant_run,92,scripts/unit.sh,^UNIT ERROR bfd_egress_pipeline .*: egress_early 1 at beat count 48)
	$(call mutant_run,94,scripts/unit.sh,^UNIT ERROR bfd_egress_pipeline .*: memory read .* for the status beat)
	$(call mutant_run,top_17,scripts/unit.sh,^UNIT ERROR bfd_engine_ring_node .*: copy [0-9]+: CODEWORDS holds .* at the acknowledge edge)
	$(call mutant_run,top_4,scripts/unit.sh,%Error: bfd_slot_manager.sv:[0-9]+: Assertion failed in bfd_slot_manager_tb.dut)
	$(call mutant_run,ring_race,scripts/unit.sh,^UNIT ERROR bfd_ring_master fall at D-[0-9]+ ps.* late copy to request_q: node 0 serves generation 1 THRESHOLDS 11111111 with Done)
	$(call mutant_run,top_109,scripts/unit.sh,^UNIT ERROR bfd_ring_master pending write at clk period [0-9.]+ ns: the core holds generation [01] THRESHOLDS 11122223 WEIGHTS)
	grep -q "^unit bfd_column_table: " $(ENGINE_MUTANTS)/9/check.log
	grep -q "^unit bfd_engine_counters: " $(ENGINE_MUTANTS)/20/check.log
	grep -q "^unit bfd_slot_manager: " $(ENGINE_MUTANTS)/top_17/check.log
	grep -q "^unit bfd_engine_ring_node: " $(ENGINE_MUTANTS)/top_4/check.log
	grep -q "^unit bfd_slot_manager: " $(ENGINE_MUTANTS)/ring_race/check.log
	grep -q "^unit bfd_egress_pipeline: " $(ENGINE_MUTANTS)/98/check.log

# Two builds of the whole bench, so this one stays out of CI
memory-activity-fault:
	$(call mutant_run,94,scripts/memory_activity.sh,^MEMORY_ACTIVITY ERROR decision memories read)
	$(call mutant_run,13,scripts/memory_activity.sh,^MEMORY_ACTIVITY ERROR engine memories clocked)
