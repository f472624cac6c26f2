# property proofs of the RTL, each with a twin that must fail
FORMAL_OUT  = $(BUILD)/formal
FORMAL_TREE = $(CURDIR)
FORMAL_JOBS = gain_operand gain_sweep writeback_capture_half lane_slot_wait beat_path_delay issue_rules gain_latency ready_window lane_entry_source gain_valid_reset input_blocks reset_clear_pins gain_write_enable beat_ready

# jobs that have not decided within their 1,800 s limit, kept with their results in the
# record of surviving mutants; proofs-open runs them and fails until each proves and its
# twin fails, and neither the own checks nor CI run them
FORMAL_OPEN_JOBS = lane_queue_depth lane_choice lane_load_request lane_error_write

# jobs of the clear control; the drain jobs' twins read the RTL with the drain
# decision of review row 17 put back, which they must fail on
FORMAL_CLEAR_JOBS = lane_ready beat_ready_drain clear_drain
UNFIXED_SOURCE    = $(BUILD)/unfixed/src
UNFIXED_PATCH     = tests/cases/clear_drain_unfixed.patch

.PHONY: proofs proofs-revb proofs-revd proofs-open proofs-tree unfixed-source $(FORMAL_JOBS:%=proof-%) $(FORMAL_OPEN_JOBS:%=proof-%) \
  $(FORMAL_CLEAR_JOBS:%=proof-%)

CHECKS += proofs-revb

# the RTL without the clear fix, for the twins
unfixed-source: $(UNFIXED_SOURCE)/.patched

$(UNFIXED_SOURCE)/.patched: $(UNFIXED_PATCH) $(wildcard rtl/*/*.sv)
	@rm -rf $(UNFIXED_SOURCE)
	@mkdir -p $(UNFIXED_SOURCE)
	@cp -r rtl $(UNFIXED_SOURCE)/
	@patch --batch --forward --no-backup-if-mismatch --fuzz=0 -p1 -d $(UNFIXED_SOURCE) < $(UNFIXED_PATCH) \
	  > $(BUILD)/unfixed/patch.log 2>&1 || { cat $(BUILD)/unfixed/patch.log; echo "$(UNFIXED_PATCH) does not apply"; exit 1; }
	@touch $@

proofs:
	@$(MAKE) --no-print-directory proofs-tree FORMAL_RTL=$(CURDIR)/rtl FORMAL_NAME=formal

proofs-open:
	@$(MAKE) --no-print-directory -k $(FORMAL_OPEN_JOBS:%=proof-%)

# the same jobs on the patched RTL of revisions B and D
proofs-revb: revb-source
	@$(MAKE) --no-print-directory proofs-tree FORMAL_RTL=$(abspath $(REVB_SOURCE))/rtl FORMAL_NAME=formal-revb

proofs-revd: revd-source
	@$(MAKE) --no-print-directory proofs-tree FORMAL_RTL=$(abspath $(REVD_SOURCE))/rtl FORMAL_NAME=formal-revd

# every job read from a tree that links one revision's RTL and the unfixed RTL
proofs-tree: unfixed-source
	@mkdir -p $(BUILD)/$(FORMAL_NAME)/tree
	@ln -sfn $(FORMAL_RTL) $(BUILD)/$(FORMAL_NAME)/tree/rtl
	@ln -sfn $(abspath $(UNFIXED_SOURCE))/rtl $(BUILD)/$(FORMAL_NAME)/tree/rtl-unfixed
	@ln -sfn $(CURDIR)/formal $(BUILD)/$(FORMAL_NAME)/tree/formal
	@$(MAKE) --no-print-directory -k $(FORMAL_JOBS:%=proof-%) $(FORMAL_CLEAR_JOBS:%=proof-%) \
	  FORMAL_OUT=$(abspath $(BUILD))/$(FORMAL_NAME) FORMAL_TREE=$(abspath $(BUILD))/$(FORMAL_NAME)/tree

# the proof must end PASS and its twin FAIL; an unknown or lost result fails both
$(FORMAL_JOBS:%=proof-%) $(FORMAL_OPEN_JOBS:%=proof-%) $(FORMAL_CLEAR_JOBS:%=proof-%): proof-%: formal/%.sby
	@rm -rf $(FORMAL_OUT)/$* && mkdir -p $(FORMAL_OUT)/$*
	@out=$(abspath $(FORMAL_OUT))/$*; cd $(FORMAL_TREE) && \
	  { sby -f -d $$out/proof formal/$*.sby proof > $$out/proof.log 2>&1; \
	  proof=$$(cut -d' ' -f1 $$out/proof/status 2>/dev/null); \
	  sby -f -d $$out/twin formal/$*.sby twin > $$out/twin.log 2>&1; \
	  twin=$$(cut -d' ' -f1 $$out/twin/status 2>/dev/null); \
	  if [ "$$proof" = PASS ] && [ "$$twin" = FAIL ]; then \
	    echo "PASS proof $*: proved, and its twin fails"; \
	  else \
	    echo "FAIL proof $*: proof $${proof:-no result}, twin $${twin:-no result} (logs in $$out)"; exit 1; \
	  fi; }
