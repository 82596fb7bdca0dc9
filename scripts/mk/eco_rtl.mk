# ------------------------------------------------------------------
# eco_rtl.mk: patched copy, bench and synthesis of the ECO
# ------------------------------------------------------------------

# Included by the Makefile, whose stamp script, synthesis macro and
# engine sources (STAMP, synthesize, ENGINE_RTL, MACRO_LIBS, E) it uses.
# The frozen rtl/ and tb/ are never touched. Another patch can be
# tried with, for example, make eco-bench ECO_PATCH=build/other.patch

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

ECO_PATCH   ?= eco/zero_change_undo.patch
ECO         ?= build/eco
ECO_TREE    := $(ECO)/tree
ECO_THREADS := 3
ECO_TIMEOUT := 600

ECO_SOURCE_FOLDERS := rtl tb tests model designs constraints signoff flow scripts
ECO_SOURCES = Makefile $(shell find $(ECO_SOURCE_FOLDERS) -type f -not -path '*/__pycache__/*' | sort)

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/applied.sha

$(ECO)/tree.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(ECO_SOURCES) -t "$(ECO_PATCH)"

# Hunks must apply exactly, without fuzz, or the copy is not made
$(ECO_TREE)/applied.sha: $(ECO)/tree.sha
	rm -rf $(ECO_TREE) $(ECO_TREE).tmp
	mkdir -p $(ECO_TREE).tmp
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_TREE).tmp
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE).tmp \
	    < $(ECO_PATCH) > $(ECO)/patch.log || { cat $(ECO)/patch.log; echo "eco-tree: $(ECO_PATCH) does not apply"; exit 1; }
	if find $(ECO_TREE).tmp -name '*.rej' -o -name '*.orig' | grep .; then \
	    echo "eco-tree: rejected hunks"; exit 1; fi
	grep -c '^patching file' $(ECO)/patch.log | xargs echo "eco-tree: files patched:"
	mv $(ECO_TREE).tmp $(ECO_TREE)
	cp $< $@

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

# Kit cells inside the RTL take the behavioural models of the four-state
# run. Each bench is built from the design's own file list.
ECO_CELL_MODELS := scripts/four_state/ICGx1_ASAP7_75t_L.sv scripts/four_state/AO21x1_ASAP7_75t_L.sv \
                   scripts/four_state/OAI21x1_ASAP7_75t_L.sv

eco_bench_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                    print(" ".join(design["files"] + design["bench"]["files"]))' $(1))
eco_bench_runs  = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                    print(" ".join(argument.lstrip("+") for argument in design["bench"]["plusargs"]))' $(1))

# eco_verilate(folder, files): the bench binary FOLDER/bench from FILES
define eco_verilate
	rm -rf $(1)/obj
	mkdir -p $(1)
	nice -n 10 verilator --binary --timing -j $(ECO_THREADS) -Wno-fatal --top-module bfd_tb \
	    --Mdir $(1)/obj -o bench $(2) > $(1)/verilate.log 2>&1 || { tail -n 20 $(1)/verilate.log; exit 1; }
	mv $(1)/obj/bench $(1)/bench
endef

# eco_run(folder, root, test): one run from ROOT, which holds the cases,
# into FOLDER/TEST.log. It passes on its BENCH PASS line with no failure
# printed. A run that fails can stand in signoff/pending with its figure
# and cause, under the key eco-bench-eco-TEST or eco-bench-frozen-TEST
# with '=' written as '_'.
define eco_run
	log=$(CURDIR)/$(1)/$$(echo $(3) | tr '=' '_').log; \
	key=eco-bench-$(notdir $(1))-$$(echo $(3) | tr '=' '_'); \
	(cd $(2) && timeout $(ECO_TIMEOUT) $(CURDIR)/$(1)/bench +$(3) +period_ns=1.0 > $$log 2>&1) || true; \
	listed=no; grep -q "^$$key " signoff/pending && listed=yes; \
	if grep -q '^BENCH PASS' $$log && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    if [ $$listed = yes ]; then echo "FAIL $(1) $(3) passes, remove $$key from signoff/pending"; failed=1; \
	    else echo "PASS $(1) $(3)"; fi; \
	else \
	    grep -m 5 -E '^ERROR|BENCH FAIL|%Error' $$log || true; \
	    if [ $$listed = yes ]; then echo "OPEN $(1) $(3), listed in signoff/pending"; \
	    else echo "FAIL $(1) $(3)"; failed=1; fi; \
	fi
endef

# Patched RTL and bench
$(ECO)/bench/eco/inputs.sha: $(ECO_TREE)/applied.sha FORCE
	@$(STAMP) $@ $(addprefix $(ECO_TREE)/,$(call eco_bench_files,$(ECO_TREE)/designs/bfd_top.json)) \
	    -t "$(call eco_bench_files,$(ECO_TREE)/designs/bfd_top.json)"

$(ECO)/bench/eco/bench: $(ECO)/bench/eco/inputs.sha
	$(call eco_verilate,$(@D),$(ECO_CELL_MODELS) $(addprefix $(ECO_TREE)/,$(call eco_bench_files,$(ECO_TREE)/designs/bfd_top.json)))

# Frozen RTL with the patched bench, which must give the frozen model's
# answers on the frozen cases
ECO_FROZEN_RTL := $(call eco_bench_files,designs/bfd_top.json)
ECO_FROZEN_RTL := $(filter-out tb/bfd_tb.sv,$(ECO_FROZEN_RTL))

$(ECO)/bench/frozen/inputs.sha: $(ECO_TREE)/applied.sha FORCE
	@$(STAMP) $@ $(ECO_FROZEN_RTL) $(ECO_TREE)/tb/bfd_tb.sv

$(ECO)/bench/frozen/bench: $(ECO)/bench/frozen/inputs.sha
	$(call eco_verilate,$(@D),$(ECO_CELL_MODELS) $(ECO_FROZEN_RTL) $(ECO_TREE)/tb/bfd_tb.sv)

# Every run of the patched design, then the zero-change run of the
# frozen design on both sets of cases, which must pass on the frozen
# model's and fail on the ECO's, and the frozen workload for its figures.
.PHONY: eco-bench
eco-bench: $(ECO)/bench/eco/bench $(ECO)/bench/frozen/bench
	failed=0; \
	for run in $(call eco_bench_runs,$(ECO_TREE)/designs/bfd_top.json); do \
	    $(call eco_run,$(ECO)/bench/eco,$(ECO_TREE),$$run); \
	done; \
	$(call eco_run,$(ECO)/bench/frozen,.,test=zero_change); \
	(cd $(ECO_TREE) && timeout $(ECO_TIMEOUT) $(CURDIR)/$(ECO)/bench/frozen/bench +test=zero_change +period_ns=1.0 \
	    > $(CURDIR)/$(ECO)/bench/frozen/eco_cases.log 2>&1) || true; \
	if grep -q '^BENCH PASS' $(ECO)/bench/frozen/eco_cases.log; then \
	    echo "FAIL the frozen design passed the ECO's zero-change expectations"; failed=1; \
	else \
	    grep -m 1 '^ERROR' $(ECO)/bench/frozen/eco_cases.log || true; \
	    echo "PASS the frozen design fails the ECO's zero-change expectations"; \
	fi; \
	$(call eco_run,$(ECO)/bench/frozen,.,test=workload); \
	echo "workload figures, frozen design and cases then ECO:"; \
	grep '^FIGURE' $(ECO)/bench/frozen/test_workload.log | sed 's/^/frozen /' || true; \
	grep '^FIGURE' $(ECO)/bench/eco/test_workload.log | sed 's/^/eco    /' || true; \
	exit $$failed

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The ECO's equivalence reference, by the frozen engine's own synthesis
ECO_ENGINE_RTL := $(addprefix $(ECO_TREE)/,$(ENGINE_RTL))

.PHONY: eco-synth
eco-synth: $(ECO)/synth/bfd_engine.v
	echo "eco-synth: $$(awk '/cells$$/ {print $$1; exit}' $(ECO)/synth/stat.txt) cells," \
	    "frozen $$(awk '/cells$$/ {print $$1; exit}' $(E)/synth/stat.txt)"

$(ECO)/synth/inputs.sha: $(ECO_TREE)/applied.sha FORCE
	@$(STAMP) $@ $(ECO_ENGINE_RTL) flow/common/synth.tcl -t "$(SYNTH_SETTINGS) $(MACRO_LIBS)"

$(ECO)/synth/bfd_engine.v: $(ECO)/synth/inputs.sha $(E)/synth/bfd_engine.v
	$(call synthesize,bfd_engine,$(ECO_ENGINE_RTL),$(MACRO_LIBS),)

# The top's reference, by the frozen top's own synthesis with the engine
# as a black box. The patch changes the reset value of MAX_ITERATIONS.
ECO_TOP_RTL := $(addprefix $(ECO_TREE)/,$(TOP_RTL))

.PHONY: eco-top-synth
eco-top-synth: $(ECO)/top_synth/bfd_top.v

$(ECO)/top_synth/inputs.sha: $(ECO_TREE)/applied.sha FORCE
	@$(STAMP) $@ $(ECO_TOP_RTL) flow/common/synth.tcl -t "$(SYNTH_SETTINGS) $(MACRO_LIBS)"

$(ECO)/top_synth/bfd_top.v: $(ECO)/top_synth/inputs.sha $(T)/synth/bfd_top.v
	$(call synthesize,bfd_top,$(ECO_TOP_RTL),$(MACRO_LIBS),bfd_engine)
