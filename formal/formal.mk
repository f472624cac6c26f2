# property proofs of the RTL, each with a twin that must fail
FORMAL_OUT  = $(BUILD)/formal
FORMAL_TREE = $(CURDIR)
FORMAL_JOBS = gain_operand gain_sweep writeback_capture_half lane_slot_wait beat_path_delay issue_rules gain_latency ready_window lane_entry_source gain_valid_reset input_blocks reset_clear_pins gain_write_enable beat_ready \
  clear_drain lane_ready

# the register port is the same file in every revision, so its proof, which
# takes about twelve minutes with its twin, runs on revision A's RTL alone
FORMAL_PORT_JOBS = register_port_hold

# jobs that have not decided within their 1,800 s limit, kept with their results in the
# record of surviving mutants; proofs-open runs them and fails until each proves and its
# twin fails, and neither the own checks nor CI run them
FORMAL_OPEN_JOBS = lane_queue_depth lane_choice lane_load_request lane_error_write

.PHONY: proofs proofs-revb proofs-revd proofs-open proofs-revb-tree $(FORMAL_JOBS:%=proof-%) $(FORMAL_OPEN_JOBS:%=proof-%) \
  $(FORMAL_PORT_JOBS:%=proof-%)

CHECKS += proofs-revb

proofs:
	@$(MAKE) --no-print-directory -k $(FORMAL_JOBS:%=proof-%) $(FORMAL_PORT_JOBS:%=proof-%)

proofs-open:
	@$(MAKE) --no-print-directory -k $(FORMAL_OPEN_JOBS:%=proof-%)

# the same jobs on revision B's patched RTL, read from a tree that links it
proofs-revb:
	@$(MAKE) --no-print-directory proofs-revb-tree FORMAL_SET="$(FORMAL_JOBS)"

proofs-revb-tree: revb-source
	@mkdir -p $(BUILD)/formal-revb/tree
	@ln -sfn $(abspath $(REVB_SOURCE))/rtl $(BUILD)/formal-revb/tree/rtl
	@ln -sfn $(CURDIR)/formal $(BUILD)/formal-revb/tree/formal
	@$(MAKE) --no-print-directory -k $(FORMAL_SET:%=proof-%) \
	  FORMAL_OUT=$(abspath $(BUILD))/formal-revb FORMAL_TREE=$(abspath $(BUILD))/formal-revb/tree

# the same on revision D's RTL, which is revision B's with the floor's engage
# pulse on a gain port of its own
proofs-revd: revd-source
	@mkdir -p $(BUILD)/formal-revd/tree
	@ln -sfn $(abspath $(REVD_SOURCE))/rtl $(BUILD)/formal-revd/tree/rtl
	@ln -sfn $(CURDIR)/formal $(BUILD)/formal-revd/tree/formal
	@$(MAKE) --no-print-directory -k $(FORMAL_JOBS:%=proof-%) \
	  FORMAL_OUT=$(abspath $(BUILD))/formal-revd FORMAL_TREE=$(abspath $(BUILD))/formal-revd/tree

# the proof must end PASS and its twin FAIL; an unknown or lost result fails both
$(FORMAL_JOBS:%=proof-%) $(FORMAL_OPEN_JOBS:%=proof-%) $(FORMAL_PORT_JOBS:%=proof-%): proof-%: formal/%.sby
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
