# own checks on revision B
# they read the gain and the top of revision B with the lanes of revision A
# through a build folder of links, as they read revision A, and log apart
REVB_CHECKS      = $(BUILD)/revb-checks
REVB_CHECK_BUILD = $(REVB_CHECKS)/build
REVB_NETLISTS    = $(addprefix $(REVB_CHECK_BUILD)/,lane/final.v gain/final.v ellijay/final.v)

# FLOOR is the one spare flop on a chain, and only a clk chain of the top
# may hold it
REVB_CHAINED_SPARES = ellijay {1 {25 26 27 28 29 30}}

# the reset run takes the routed netlists, because revision B exists as a
# netlist only after the metal change
REVB_CHECK_FLAGS = BUILD=$(REVB_CHECK_BUILD) CHECKS_OUT=$(REVB_CHECKS) THREADS=$(THREADS) \
                   SYNTH_NETLISTS="$(REVB_NETLISTS)" CHAINED_SPARES="$(REVB_CHAINED_SPARES)"

# revision A's results are never remade from here, even where a rule of
# revision B asks for them
REVB_FROZEN      = $(ECO_BASE)/gain/5_route.odb $(ECO_BASE)/ellijay/5_route.odb $(ECO_LANE_VIEWS) \
                   $(ECO_BASE)/lane/final.gds
REVB_ECO_FLAGS   = $(REVB_FROZEN:%=-o %) CHECKS_OUT=$(REVB_CHECKS) THREADS=$(THREADS)

# checks of revision A that revision B does not repeat:
# - the four-state reset run on the RTL, because the patches change only S
#   into the reciprocal and EVENTS bit 2 with its read data, which reach no
#   control output that it watches, and the run on the routed netlists
#   covers the change
# - the floorplan, spare and scan placement check, because it reads the
#   placed DEF of revision A, which the metal change keeps cell for cell:
#   the change stops on any cell but fill added, moved or resized and edits
#   no pin, row or blockage, the GDS XOR compares the fill, and the scan run
#   traces the chains again
# - the S stage margin, which revision A keeps for the floor, whose path
#   flat timing now measures
REVB_FLAT_CHECKS = flat-timing-func flat-timing-shift clock-tree slvt-share scan-shift reset-unknowns-netlist
REVB_ECO_CHECKS  = check-spare-count check-gds-xor-gain check-gds-xor-ellijay
REVB_FLAT_TESTS  = test-flat-timing-func test-flat-timing-shift test-clock-tree test-slvt-share test-scan-shift \
                   test-scan-floor-bypassed test-scan-floor-enable test-reset-unknowns-netlist
REVB_ECO_TESTS   = test-spare-count test-gds-xor

OWN_CHECK_SETS += own-checks-revb

.PHONY: own-checks-revb own-tests-revb revb-check-build
.PHONY: test-scan-floor-bypassed test-scan-floor-enable test-reset-unknowns-netlist

own-checks-revb: revb-check-build
	@failed=0; \
	$(MAKE) --no-print-directory -k $(REVB_FLAT_CHECKS) $(REVB_CHECK_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory -k $(REVB_ECO_CHECKS) $(REVB_ECO_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory proofs-revb || failed=1; \
	exit $$failed

own-tests-revb: revb-check-build
	@failed=0; \
	$(MAKE) --no-print-directory -k $(REVB_FLAT_TESTS) $(REVB_CHECK_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory -k $(REVB_ECO_TESTS) $(REVB_ECO_FLAGS) || failed=1; \
	exit $$failed

# links to both revisions' results; a revision B older than its revision A
# was made from another layout and is not checked
revb-check-build:
	@for level in gain ellijay; do \
	  [ $(ECO_DIR)/$$level/final.odb -nt $(ECO_BASE)/$$level/final.odb ] || { \
	    echo "FAIL revision B: $(ECO_DIR)/$$level/final.odb is missing or older than revision A's, make revb-layout first"; \
	    exit 1; }; \
	done
	@mkdir -p $(REVB_CHECK_BUILD)
	@ln -sfn $(abspath $(ECO_DIR)/gain) $(REVB_CHECK_BUILD)/gain
	@ln -sfn $(abspath $(ECO_DIR)/ellijay) $(REVB_CHECK_BUILD)/ellijay
	@ln -sfn $(abspath $(ECO_BASE)/lane) $(REVB_CHECK_BUILD)/lane

# failing cases of revision B, run by own-tests-revb on its build folder:
# FLOOR taken off its chain, FLOOR not shifting, and the core reset unknown
test-scan-floor-bypassed: $(CELL_MODELS)
	$(call own_test,$@,tclsh tests/cases/scan_floor_cut.tcl $(BUILD) $(CHECKS_OUT)/scan_floor_bypassed.v bypass && \
	  $(call scan_shift,$(CHECKS_OUT)/scan_floor_bypassed,ellijay=$(CHECKS_OUT)/scan_floor_bypassed.v),0 spare flops of ellijay on chains. 1 expected)

test-scan-floor-enable: $(CELL_MODELS)
	$(call own_test,$@,tclsh tests/cases/scan_floor_cut.tcl $(BUILD) $(CHECKS_OUT)/scan_floor_enable.v enable && \
	  $(call scan_shift,$(CHECKS_OUT)/scan_floor_enable,ellijay=$(CHECKS_OUT)/scan_floor_enable.v),chains lose the pattern)

test-reset-unknowns-netlist: $(CELL_MODELS)
	$(call own_test,$@,tclsh tests/cases/reset_register_open.tcl $(lastword $(SYNTH_NETLISTS)) \
	  $(CHECKS_OUT)/reset_register_open.v && $(call reset_unknowns,$(SIM_NETLIST), \
	  $(filter-out $(lastword $(SYNTH_NETLISTS)),$(SYNTH_NETLISTS)) $(CHECKS_OUT)/reset_register_open.v,netlist),llr_ready unknown)
