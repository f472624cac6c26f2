BUILD   = build
LEVELS  = gain lane ellijay
THREADS ?= 4

include tools/tools.mk

# kit views, slow corner
KIT_DIR       = $(FLOW_HOME)/platforms/asap7
FLAVOURS      = RVT LVT SLVT
LIBERTY_SS    = $(foreach flavour,$(FLAVOURS),$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_, \
                  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                  OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                  SEQ_$(flavour)_SS_nldm_220123.lib))
MACRO_LIBERTY = $(addprefix $(KIT_DIR)/lib/NLDM/,fakeram7_128x64.lib fakeregfile_128x64.lib)
KIT_LEF       = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(addprefix $(KIT_DIR)/lef/,fakeram7_128x64.lef fakeregfile_128x64.lef)

# levels
CLOCKS_gain        = clk
CLOCKS_lane        = clk
CLOCKS_ellijay     = clk reg_clk
BLACKBOXES_ellijay = gain lane
design_files = $(wildcard $(shell jq -r ".files[]" designs/$(1).json))

# a stepping laid out anew names the design of each level that it changes
design_of    = $(or $(DESIGN_$(1)),$(1))
# and the constraints of a level that it gives a port of its own
sdc_of       = $(or $(SDC_$(1)),flow/sdc/$(1).sdc)

-include flow/layout.mk
-include flow/pictures.mk

.PHONY: all synth check bench model signoff clean
.PHONY: $(LEVELS:%=synth-%) $(LEVELS:%=equivalence-%) $(LEVELS:%=timing-%)

all: synth

# synthesis
synth: $(LEVELS:%=synth-%)
$(LEVELS:%=synth-%): synth-%: $(BUILD)/synth/%/synth.v

.SECONDEXPANSION:
$(BUILD)/synth/%/synth.v: designs/$$(call design_of,$$*).json $$(call sdc_of,$$*) tools/synth.tcl \
                          $$(call design_files,$$(call design_of,$$*))
	@mkdir -p $(@D)
	@echo "synthesis of $*"
	@TOP=$* OUT=$(@D) SDC=$(call sdc_of,$*) THREADS=$(THREADS) \
	SOURCES="$(call design_files,$(call design_of,$*))" BLACKBOXES="$(BLACKBOXES_$*)" \
	LIBERTY="$(LIBERTY_SS)" MACRO_LIBERTY="$(MACRO_LIBERTY)" LEF="$(KIT_LEF)" \
	$(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/flavours.txt

# equivalence of the synthesized netlist with the RTL
$(LEVELS:%=equivalence-%): equivalence-%: $(BUILD)/synth/%/synth.v
	@echo "equivalence of $*"
	@TOP=$* OUT=$(BUILD)/equivalence/$* NETLIST=$< STAGES=$(BUILD)/synth/$*/stages \
	SOURCES="$(call design_files,$*)" BLACKBOXES="$(BLACKBOXES_$*)" CLOCKS="$(CLOCKS_$*)" \
	LIBERTY="$(LIBERTY_SS)" MACRO_LIBERTY="$(MACRO_LIBERTY)" THREADS=$(THREADS) \
	$(EQUIVALENCE) > $(BUILD)/equivalence-$*.log 2>&1 || { tail -20 $(BUILD)/equivalence-$*.log; exit 1; }

# timing of the synthesized netlist at SS, ideal clocks and no wires
$(LEVELS:%=timing-%): timing-%: $(BUILD)/synth/%/synth.v
	@mkdir -p $(BUILD)/timing/$*
	@echo "timing of $*"
	@TOP=$* NETLIST=$< SDC=$(call sdc_of,$*) OUT=$(BUILD)/timing/$* SIGNOFF_MODE=func \
	LIBERTY="$(LIBERTY_SS) $(MACRO_LIBERTY)" \
	$(STA) flow/synth_timing.tcl > $(BUILD)/timing/$*/timing.log 2>&1 || { tail -20 $(BUILD)/timing/$*/timing.log; exit 1; }
	@cat $(BUILD)/timing/$*/summary.txt

# reference model against hand-worked values, under each revision's switch
MODEL_REVISIONS = A B C D
model:
	@for revision in $(MODEL_REVISIONS); do \
	  echo "model self-test, revision $$revision"; \
	  $(SIM) +revision=$$revision model/ellijay_model_pkg.sv tests/cases/model_selftest.sv --top model_selftest || exit 1; \
	done

# the reciprocal sweep's pattern family reaches every target S under every sign word; with only
# its first 64 patterns it must fail
SWEEP_PATTERNS_SIM = $(SIM) model/ellijay_model_pkg.sv tb/ellijay_stimulus_pkg.sv tb/sweep_patterns_check.sv \
                     --top sweep_patterns_check
sweep-patterns:
	$(call own_check,sweep-patterns,$(SWEEP_PATTERNS_SIM))

test-sweep-patterns:
	$(call own_test,test-sweep-patterns,$(SWEEP_PATTERNS_SIM) +patterns=64,without a pattern)

# the top's bench of each revision built once as a program, for the runs below
BENCH_DESIGN_a   = designs/ellijay.json
BENCH_DESIGN_b   = designs/ellijay_revb.json
BENCH_DESIGN_d   = designs/ellijay_revd.json
BENCH_SOURCE_b   = revb-source
BENCH_SOURCE_d   = revd-source
BENCH_REVISION_a = +revision=A
BENCH_REVISION_b = +revision=B
BENCH_REVISION_d = +revision=D
BENCH_JOBS      ?= 3
BENCH_PROGRAM    = $(BUILD)/bench/$(1)/obj/bench
.PHONY: bench-a bench-b bench-d
bench-a bench-b bench-d: bench-%: $(BUILD)/checks/cells.v $$(BENCH_SOURCE_$$*)
	@BENCH_BUILD="$(SIM_BUILD)" tb/bench_build.sh $(BENCH_DESIGN_$*) $(BUILD)/bench/$* $(BUILD)/checks/cells.v $(BENCH_JOBS)

# every listed bench run at further seeds, on the RTL of each revision, outside CI
SEEDS_FIRST ?= 3
SEEDS_LAST  ?= 102
SEED_JOBS   ?= 8
.PHONY: seed-sweep seed-sweep-a seed-sweep-b seed-sweep-d
seed-sweep: seed-sweep-a seed-sweep-b seed-sweep-d
seed-sweep-a seed-sweep-b seed-sweep-d: seed-sweep-%: $(BUILD)/checks/cells.v $$(BENCH_SOURCE_$$*)
	BENCH_BUILD="$(SIM_BUILD)" tb/seed_sweep.sh $(BENCH_DESIGN_$*) $(SEEDS_FIRST) $(SEEDS_LAST) $(SEED_JOBS) \
	  $(BUILD)/seeds/$* $(BUILD)/checks/cells.v

# the clear races of review row 17, outside the listed runs, on every revision
CLEAR_RACES = $(wildcard tests/cases/clear_race_*.case)
.PHONY: clear-races clear-races-a clear-races-b clear-races-d
clear-races: clear-races-a clear-races-b clear-races-d
clear-races-a clear-races-b clear-races-d: clear-races-%: bench-%
	tb/bench_passes.sh $(BENCH_DESIGN_$*) $(call BENCH_PROGRAM,$*) $(BUILD)/races/$* "$(BENCH_REVISION_$*)" \
	  $(CLEAR_RACES)

# the software rule around a clear, on every revision
.PHONY: clear-rule clear-rule-a clear-rule-b clear-rule-d
clear-rule: clear-rule-a clear-rule-b clear-rule-d
clear-rule-a clear-rule-b clear-rule-d: clear-rule-%: bench-%
	tb/bench_passes.sh $(BENCH_DESIGN_$*) $(call BENCH_PROGRAM,$*) $(BUILD)/rule/$* "$(BENCH_REVISION_$*)" \
	  "+test=clear_rule +seed=1"

# bench through the sign-off command
bench:
	signoff run signoff/ellijay.toml -j $(THREADS) --only design,bench --out $(BUILD)/signoff/bench

# continuous integration
# every check runs, and any failure fails the whole
CHECKS = model sweep-patterns test-sweep-patterns clear-races clear-rule proofs $(LEVELS:%=check-bench-%) check-placed-gain test-placed-check check-equivalence-gain \
         $(LEVELS:%=check-early-%) check-layout-gain test-layout-check
.PHONY: $(CHECKS)

# the tops' benches take longest, so they start first, and the partitions'
# next; the patched sources are made before, or the tops' benches wait for
# them while shorter checks take their places
CHECK_FIRST = $(filter check-bench-ellijay%,$(CHECKS)) $(filter check-bench-%,$(CHECKS))

check:
	@$(MAKE) --no-print-directory revb-source revd-source
	@$(MAKE) --no-print-directory -k $(CHECK_FIRST) $(filter-out $(CHECK_FIRST),$(CHECKS))

$(LEVELS:%=check-bench-%): check-bench-%:
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/check/$*-bench

# gain through global placement and legalization: legal macros and no open supply pin
check-placed-gain: $(BUILD)/gain/3_place_global.odb $(BUILD)/gain/3_place.odb flow/check_placed.tcl
	@mkdir -p $(BUILD)/check
	@for stage in 3_place_global 3_place; do \
	  DATABASE=$(BUILD)/gain/$$stage.odb $(PNR) flow/check_placed.tcl > $(BUILD)/check/gain-$$stage.log 2>&1 \
	    || { tail -20 $(BUILD)/check/gain-$$stage.log; exit 1; }; \
	  grep -h "placed check" $(BUILD)/check/gain-$$stage.log; \
	done

# the placed check must fail on two overlapping memories
test-placed-check: $(BUILD)/gain/3_place_global.odb flow/check_placed.tcl
	@mkdir -p $(BUILD)/check
	@DATABASE=$< OUT=$(BUILD)/check/macro_overlap.odb $(PNR) tests/cases/placed_macro_overlap.tcl \
	  > $(BUILD)/check/macro_overlap.log 2>&1 || { tail -20 $(BUILD)/check/macro_overlap.log; exit 1; }
	@if DATABASE=$(BUILD)/check/macro_overlap.odb $(PNR) flow/check_placed.tcl > $(BUILD)/check/macro_overlap.log 2>&1; then \
	  echo "the placed check passed two overlapping memories"; exit 1; fi
	@grep -h "^FAULT macros .* overlap" $(BUILD)/check/macro_overlap.log

# the last netlist of the gain's flow against the RTL, with the stitched scan
# outputs taken off both
check-equivalence-gain: $(BUILD)/gain/3_place.odb
	@mkdir -p $(BUILD)/check
	@echo "equivalence of the placed gain"
	@TOP=gain OUT=$(BUILD)/equivalence/gain-placed NETLIST=$(BUILD)/gain/3_place.v STAGES=$(BUILD)/synth/gain/stages REMOVE_PORTS=scan_out \
	SOURCES="$(call design_files,gain)" CLOCKS="$(CLOCKS_gain)" \
	LIBERTY="$(LIBERTY_SS)" MACRO_LIBERTY="$(MACRO_LIBERTY)" THREADS=$(THREADS) \
	$(EQUIVALENCE) > $(BUILD)/check/gain-equivalence.log 2>&1 || { tail -20 $(BUILD)/check/gain-equivalence.log; exit 1; }

# constraints before routing: the gain on its placement, the others on their netlists
check-early-gain: $(BUILD)/gain/3_place.odb
	signoff run signoff/gain.toml -j $(THREADS) --early $(BUILD)/gain/3_place.def --out $(BUILD)/check/gain-early

check-early-lane check-early-ellijay: check-early-%: $(BUILD)/synth/%/synth.v
	signoff run signoff/$*.toml -j $(THREADS) --early $< --out $(BUILD)/check/$*-early

# floorplan and scan targets of the placed gain
check-layout-gain: $(BUILD)/gain/3_place_global.odb

# sign-off of every level of the three revisions; revision B is the
# metal-only change on revision A's routed levels, revision D a layout of
# its own; the partitions come
# first in the list and run ahead of the tops, each top after the
# partitions whose reports its levels check reads;
# every level runs even after one fails, and the target fails if any did;
# SIGNOFF_FLAGS=--record renews the recorded figures and --release applies
# the release bars; the project's own checks then run on the same builds
SIGNOFF_LEVELS = gain lane gain_revb gain_revd lane_revd ellijay ellijay_revb ellijay_revd
SIGNOFF_JOBS  ?= 2

.PHONY: $(SIGNOFF_LEVELS:%=signoff-level-%)

signoff: synth layout revb-synth revb-reference revb-layout revd-layout
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_LEVELS:%=$(BUILD)/signoff/%.status)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(SIGNOFF_LEVELS:%=signoff-level-%)
	@failed=; for level in $(SIGNOFF_LEVELS); do \
	  [ "$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null)" = 0 ] || failed="$$failed $$level"; \
	done; \
	for checks in $(OWN_CHECK_SETS); do \
	  $(MAKE) --no-print-directory $$checks > $(BUILD)/signoff/$$checks.log 2>&1 || failed="$$failed $$checks"; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/signoff/$$checks.log; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# one level, its exit status kept for the target above
$(SIGNOFF_LEVELS:%=signoff-level-%): signoff-level-%:
	@signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* \
	  > $(BUILD)/signoff/$*.log 2>&1; echo $$? > $(BUILD)/signoff/$*.status
	@tail -1 $(BUILD)/signoff/$*.log

signoff-level-ellijay: signoff-level-gain signoff-level-lane
signoff-level-ellijay_revb: signoff-level-gain_revb signoff-level-lane
signoff-level-ellijay_revd: signoff-level-gain_revd signoff-level-lane_revd

clean: clean-layout
	rm -rf $(BUILD)/synth $(BUILD)/equivalence $(BUILD)/equivalence-*.log $(BUILD)/timing $(BUILD)/signoff $(BUILD)/check

include checks/checks.mk
include formal/formal.mk

# revision B and the hand-off views
-include eco/*.mk
-include flow/handoff.mk

# revision D
-include flow/revd.mk
