REVC         = $(BUILD)/revc
REVC_SOURCE  = $(REVC)/src
REVC_PATCHES = $(REVB_PATCHES) eco/clear.patch

.PHONY: revc-source revc-synth revc-reference revc-layout equivalence-revc equivalence-revc-synth equivalence-revc-reference check-bench-ellijay_revc

# patched copy of the RTL, revision B's patches first
revc-source: $(REVC_SOURCE)/.patched

$(REVC_SOURCE)/.patched: $(REVC_PATCHES) $(wildcard rtl/*/*.sv)
	@rm -rf $(REVC_SOURCE)
	@mkdir -p $(REVC_SOURCE)
	@cp -r rtl $(REVC_SOURCE)/
	@for patch in $(REVC_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch --fuzz=0 -p1 -d $(REVC_SOURCE) < $$patch \
	    > $(REVC)/patch.log 2>&1 || { cat $(REVC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# synthesis of the patched top, the reference of the sign-off's proofs
revc-synth: $(REVC)/synth/ellijay/synth.v

$(REVC)/synth/ellijay/synth.v: $(REVC_SOURCE)/.patched designs/ellijay_revc.json flow/sdc/ellijay.sdc tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis of ellijay revision C"
	@TOP=ellijay OUT=$(@D) SDC=flow/sdc/ellijay.sdc THREADS=$(THREADS) \
	SOURCES="$(call design_files,ellijay_revc)" BLACKBOXES="$(BLACKBOXES_ellijay)" \
	LIBERTY="$(LIBERTY_SS)" MACRO_LIBERTY="$(MACRO_LIBERTY)" LEF="$(KIT_LEF)" \
	$(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/flavours.txt

# clear fix at the top, a metal-only change on the routed revision B top with
# the gain's revision B views and the lanes' revision A views
revc-layout: $(REVC)/ellijay/final.gds

$(REVC)/ellijay/final.odb $(REVC)/ellijay/final.def $(REVC)/ellijay/final.v &: \
    $(ECO_DIR)/ellijay/final.odb eco/clear.tcl flow/levels/ellijay.tcl $(ECO_SCRIPTS) $(ECO_SETTINGS) \
    $(ECO_VIEWS)/.linked
	@mkdir -p $(REVC)/ellijay
	@echo "clear fix of ellijay, revision C"
	@LEVEL=ellijay BUILD=$(ECO_VIEWS) BASE=$(ECO_DIR)/ellijay RESULTS=$(REVC)/ellijay SDC=flow/sdc/ellijay.sdc \
	  ECO_SETTINGS=$(ECO_SETTINGS) $(PNR) eco/clear.tcl > $(REVC)/ellijay/clear.log 2>&1 \
	  || { tail -30 $(REVC)/ellijay/clear.log; exit 1; }
	@grep -h "^eco: [0-9]* spare" $(REVC)/ellijay/clear.log
	@grep -h "mode: setup WNS" $(REVC)/ellijay/clear.log

$(REVC)/ellijay/final.gds: $(REVC)/ellijay/final.def flow/gds.py $(call eco_gds_files,ellijay) $(call eco_gds_lefs,ellijay)
	@echo "gds of ellijay, revision C"
	@klayout -zz -rd design=ellijay -rd def_file=$(REVC)/ellijay/final.def -rd out=$@ \
	  -rd lyt=$(ECO_LYT) -rd lefs="$(call eco_gds_lefs,ellijay)" -rd gds_files="$(call eco_gds_files,ellijay)" \
	  -rd allow_empty='fake.*' -r flow/gds.py > $(REVC)/ellijay/gds.log 2>&1 || { tail -20 $(REVC)/ellijay/gds.log; exit 1; }

# the sign-off's reference: the patched top's synthesis with the next state of
# llr_ready taken from revision A's synthesis with the change, because the fresh
# synthesis restructures that cone and leaves it undecided against the routed top
REVC_REFERENCE = $(REVC)/synth/ellijay/reference.v

revc-reference: $(REVC_REFERENCE)

$(REVC_REFERENCE): $(BUILD)/synth/ellijay/synth.v $(REVC)/synth/ellijay/synth.v eco/clear_reference.py
	@echo "reference netlist of ellijay revision C"
	@$(ECO_PYTHON) eco/clear_reference.py --base $(BUILD)/synth/ellijay/synth.v --revised $(REVC)/synth/ellijay/synth.v \
	  --out $@ --report $(basename $@).txt > $(basename $@).log 2>&1 || { cat $(basename $@).log; exit 1; }
	@tail -1 $(basename $@).txt

# the reference against the patched RTL
equivalence-revc-reference: $(REVC_REFERENCE) $(REVC_SOURCE)/.patched
	@echo "equivalence of ellijay's revision C reference"
	@TOP=ellijay OUT=$(basename $<)_equivalence NETLIST=$< STAGES=$(REVC)/synth/ellijay/stages \
	SOURCES="$(call design_files,ellijay_revc)" BLACKBOXES="$(BLACKBOXES_ellijay)" CLOCKS="$(CLOCKS_ellijay)" \
	LIBERTY="$(LIBERTY_SS)" MACRO_LIBERTY="$(MACRO_LIBERTY)" THREADS=$(THREADS) \
	$(EQUIVALENCE) > $(basename $<)_equivalence.log 2>&1 || { tail -20 $(basename $<)_equivalence.log; exit 1; }

# the patched top's synthesis against its RTL
equivalence-revc-synth: $(REVC)/synth/ellijay/synth.v $(REVC_SOURCE)/.patched
	@echo "equivalence of ellijay's synthesis, revision C"
	@TOP=ellijay OUT=$(REVC)/synth/ellijay/equivalence NETLIST=$< STAGES=$(REVC)/synth/ellijay/stages \
	SOURCES="$(call design_files,ellijay_revc)" BLACKBOXES="$(BLACKBOXES_ellijay)" CLOCKS="$(CLOCKS_ellijay)" \
	LIBERTY="$(LIBERTY_SS)" MACRO_LIBERTY="$(MACRO_LIBERTY)" THREADS=$(THREADS) \
	$(EQUIVALENCE) > $(REVC)/synth/ellijay/equivalence.log 2>&1 || { tail -20 $(REVC)/synth/ellijay/equivalence.log; exit 1; }

# the routed top against the patched RTL, with the scan outputs taken off both
equivalence-revc: $(REVC)/ellijay/final.v $(REVC)/synth/ellijay/synth.v
	@echo "equivalence of ellijay, revision C"
	@TOP=ellijay OUT=$(REVC)/ellijay/equivalence NETLIST=$< STAGES=$(REVC)/synth/ellijay/stages REMOVE_PORTS=scan_out \
	SOURCES="$(call design_files,ellijay_revc)" BLACKBOXES="$(BLACKBOXES_ellijay)" CLOCKS="$(CLOCKS_ellijay)" \
	LIBERTY="$(LIBERTY_SS)" MACRO_LIBERTY="$(MACRO_LIBERTY)" THREADS=$(THREADS) \
	$(EQUIVALENCE) > $(REVC)/ellijay/equivalence.log 2>&1 || { tail -20 $(REVC)/ellijay/equivalence.log; exit 1; }

# bench, coverage and mutants of revision C
check-bench-ellijay_revc: $(REVC_SOURCE)/.patched
	signoff run signoff/ellijay_revc.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/check/ellijay_revc-bench

CHECKS += check-bench-ellijay_revc

# spares that revision C takes at the top besides revision B's, against the
# clear fix's share
check-spare-count-revc: $(ECO_DIR)/gain/final.v $(ECO_DIR)/ellijay/final.v $(REVC)/ellijay/final.v
	$(call own_check,spare-count-revc,$(SPARE_COUNT) $(ECO_BASE)/ellijay/final.v $(ECO_DIR)/ellijay/final.v \
	  --clear $(REVC)/ellijay/final.v)

test-spare-count-revc: $(ECO_DIR)/gain/final.v $(ECO_DIR)/ellijay/final.v $(REVC)/ellijay/final.v
	$(call own_test,test-spare-count-revc,$(ECO_PYTHON) tests/cases/spare_count_extra_gates.py \
	  $(REVC)/ellijay/final.v $(CHECKS_OUT)/spare_count_clear_extra.v \
	  && $(SPARE_COUNT) $(ECO_BASE)/ellijay/final.v $(ECO_DIR)/ellijay/final.v \
	  --clear $(CHECKS_OUT)/spare_count_clear_extra.v,clear uses 14 gates)

# revision C's top the same below V1 as revision A's and as revision B's
check-gds-xor-revc: check-gds-xor-revc-a check-gds-xor-revc-b
check-gds-xor-revc-a: $(REVC)/ellijay/final.gds
	$(call own_check,gds-xor-revc-a,$(GDS_XOR) --report $(CHECKS_OUT)/gds-xor-revc-a.gds $(ECO_BASE)/ellijay/final.gds $<)
check-gds-xor-revc-b: $(REVC)/ellijay/final.gds $(ECO_DIR)/ellijay/final.gds
	$(call own_check,gds-xor-revc-b,$(GDS_XOR) --report $(CHECKS_OUT)/gds-xor-revc-b.gds $(ECO_DIR)/ellijay/final.gds $<)

.PHONY: check-spare-count-revc test-spare-count-revc check-gds-xor-revc check-gds-xor-revc-a check-gds-xor-revc-b

# own checks on revision C, on a build folder of links to the gain of
# revision B, the lanes of revision A and the top of revision C
REVC_CHECKS      = $(BUILD)/revc-checks
REVC_CHECK_BUILD = $(REVC_CHECKS)/build
REVC_NETLISTS    = $(addprefix $(REVC_CHECK_BUILD)/,lane/final.v gain/final.v ellijay/final.v)
REVC_CHECK_FLAGS = BUILD=$(REVC_CHECK_BUILD) CHECKS_OUT=$(REVC_CHECKS) THREADS=$(THREADS) \
                   SYNTH_NETLISTS="$(REVC_NETLISTS)" CHAINED_SPARES="$(REVB_CHAINED_SPARES)"
REVC_FROZEN      = $(REVB_FROZEN) $(ECO_DIR)/ellijay/final.odb $(ECO_DIR)/ellijay/final.gds $(ECO_DIR)/gain/final.v \
                   $(ECO_DIR)/ellijay/final.v
REVC_ECO_FLAGS   = $(REVC_FROZEN:%=-o %) CHECKS_OUT=$(REVC_CHECKS) THREADS=$(THREADS)

# revision C adds no flop and keeps revision B's partitions, so it repeats
# revision B's checks on its own top; the four-state reset run on the RTL is
# left to the routed netlists for the same reason as in revision B
REVC_ECO_CHECKS  = check-spare-count-revc check-gds-xor-revc-a check-gds-xor-revc-b
REVC_ECO_TESTS   = test-spare-count-revc test-gds-xor

OWN_CHECK_SETS += own-checks-revc

.PHONY: own-checks-revc own-tests-revc revc-check-build

own-checks-revc: revc-check-build
	@failed=0; \
	$(MAKE) --no-print-directory -k $(REVB_FLAT_CHECKS) $(REVC_CHECK_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory -k $(REVC_ECO_CHECKS) $(REVC_ECO_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory proofs-revc || failed=1; \
	for proof in equivalence-revc-synth equivalence-revc-reference; do \
	  if $(MAKE) --no-print-directory $$proof; then echo "PASS $$proof"; else echo "FAIL $$proof"; failed=1; fi; \
	done; \
	exit $$failed

own-tests-revc: revc-check-build
	@failed=0; \
	$(MAKE) --no-print-directory -k $(REVB_FLAT_TESTS) $(REVC_CHECK_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory -k $(REVC_ECO_TESTS) $(REVC_ECO_FLAGS) || failed=1; \
	exit $$failed

# a revision C older than revision B's top was made from another layout and
# is not checked
revc-check-build:
	@[ $(REVC)/ellijay/final.odb -nt $(ECO_DIR)/ellijay/final.odb ] || { \
	  echo "FAIL revision C: $(REVC)/ellijay/final.odb is missing or older than revision B's, make revc-layout first"; \
	  exit 1; }
	@mkdir -p $(REVC_CHECK_BUILD)
	@ln -sfn $(abspath $(ECO_DIR)/gain) $(REVC_CHECK_BUILD)/gain
	@ln -sfn $(abspath $(REVC)/ellijay) $(REVC_CHECK_BUILD)/ellijay
	@ln -sfn $(abspath $(ECO_BASE)/lane) $(REVC_CHECK_BUILD)/lane
