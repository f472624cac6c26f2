CHECKS_OUT    = $(BUILD)/checks
CHECK_TIMEOUT = timeout 1800
CHECK_SDC     = flow/sdc/ellijay.sdc
ESTIMATE     ?= 0
KIT_MODELS    = $(addprefix $(KIT_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
                  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
MEMORY_MODELS = models/fakeram7_128x64.v models/fakeregfile_128x64.v
CELL_MODELS   = $(CHECKS_OUT)/cells.v
FLAT_ENV      = BUILD=$(BUILD) SDC=$(CHECK_SDC) ESTIMATE=$(ESTIMATE) ESTIMATE_DIR=$(CHECKS_OUT)/estimate

OWN_CHECKS = flat-timing clock-tree slvt-share scan-shift reset-unknowns-rtl reset-unknowns-netlist s-stage-margin \
             proofs $(LAYOUT_LEVELS:%=check-layout-%)
OWN_TESTS  = test-flat-timing test-clock-tree test-slvt-share test-scan-shift test-reset-unknowns-rtl \
             test-s-stage-margin test-cells test-overhead test-layout-check
# own checks that the sign-off target runs, one set a revision; revision B's
# rules add theirs
OWN_CHECK_SETS = own-checks

.PHONY: own-checks own-tests reset-unknowns estimate-parasitics flat-timing-func flat-timing-shift \
        test-flat-timing-func test-flat-timing-shift $(OWN_CHECKS) $(OWN_TESTS)

own-checks:
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS)

own-tests:
	@$(MAKE) --no-print-directory -k $(OWN_TESTS)

# run a check into its log and print its verdict; a run that ends without
# one, or passes with an error status, fails
define own_check
	@mkdir -p $(CHECKS_OUT)
	@$(CHECK_TIMEOUT) sh -c '$(2)' > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) ' $(CHECKS_OUT)/$(1).log | tail -1); \
	if [ -z "$$verdict" ]; then \
	  echo "FAIL $(1): no verdict, exit status $$status, see $(CHECKS_OUT)/$(1).log"; exit 1; fi; \
	echo "$$verdict"; \
	case "$$verdict" in PASS*) [ $$status -eq 0 ] || { echo "FAIL $(1): exit status $$status"; exit 1; } ;; \
	  *) exit 1 ;; esac
endef

# run a check on a bad input, which must end in its failure verdict and
# give the expected reason in its log
define own_test
	@mkdir -p $(CHECKS_OUT)
	@if $(CHECK_TIMEOUT) sh -c '$(2)' > $(CHECKS_OUT)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; fi
	@verdict=$$(grep -E '^(PASS|FAIL) ' $(CHECKS_OUT)/$(1).log | tail -1); \
	case "$$verdict" in FAIL*) ;; *) echo "$(1): no failure verdict, see $(CHECKS_OUT)/$(1).log"; exit 1 ;; esac; \
	grep -q -- '$(3)' $(CHECKS_OUT)/$(1).log \
	  || { echo "$(1): the failure does not name '$(3)', see $(CHECKS_OUT)/$(1).log"; exit 1; }; \
	echo "$(1): failed as it must, $$verdict"
endef

# estimated wires for every level without a SPEF, only when asked for
estimate-parasitics:
	@mkdir -p $(CHECKS_OUT)
	@for level in $(LAYOUT_LEVELS); do \
	  LEVEL=$$level $(FLAT_ENV) $(PNR) checks/estimate_parasitics.tcl > $(CHECKS_OUT)/estimate-$$level.log 2>&1 \
	    || { tail -5 $(CHECKS_OUT)/estimate-$$level.log; exit 1; }; \
	  grep -h "^$$level:\|^FAIL" $(CHECKS_OUT)/estimate-$$level.log; \
	done
ESTIMATES = $(if $(filter 1,$(ESTIMATE)),estimate-parasitics)

# flat timing of all levels, setup at SS and hold at FF, in each mode
flat-timing: flat-timing-func flat-timing-shift
flat-timing-func flat-timing-shift: flat-timing-%: $(ESTIMATES)
	$(call own_check,flat-timing-$*,$(FLAT_ENV) MODE=$* $(STA) checks/flat_timing.tcl)

test-flat-timing: test-flat-timing-func test-flat-timing-shift
test-flat-timing-func test-flat-timing-shift: test-flat-timing-%:
	$(call own_test,test-flat-timing-$*,$(FLAT_ENV) MODE=$* EXTRA=tests/cases/flat_timing_hold_uncertainty.tcl \
	  $(STA) checks/flat_timing.tcl,$* mode.*negative hold slack)

# clock insertion and skew over every flop and memory of every level
clock-tree: $(ESTIMATES)
	$(call own_check,clock-tree,$(FLAT_ENV) $(STA) checks/clock_tree.tcl)

test-clock-tree:
	$(call own_test,test-clock-tree,$(FLAT_ENV) EXTRA=tests/cases/clock_tree_late_lane.tcl \
	  $(STA) checks/clock_tree.tcl,skew over 100 ps)

# SLVT share of cells at each level and over all
slvt-share:
	$(call own_check,slvt-share,tclsh checks/slvt_share.tcl $(BUILD))

test-slvt-share:
	$(call own_test,test-slvt-share,tclsh checks/slvt_share.tcl $(BUILD) ellijay=tests/cases/slvt_heavy.v,over the limit)

# kit cell models of all flavours for the simulations
$(CELL_MODELS): checks/cell_models.tcl
	@mkdir -p $(@D)
	@tclsh checks/cell_models.tcl $@ $(KIT_MODELS)

# scan shift through every chain of the flat design
scan_shift = tclsh checks/scan_chains.tcl $(BUILD) $(1) $(2) && \
  $(SIM_CHECK) $(SIM_NETLIST) $(CELL_MODELS) $(MEMORY_MODELS) $(addprefix $(1)/,lane.v gain.v ellijay.v) \
  $(1)/scan_chains.sv checks/scan_shift_tb.sv $(SIM_TOP) scan_shift_tb

scan-shift: $(CELL_MODELS)
	$(call own_check,scan-shift,$(call scan_shift,$(CHECKS_OUT)/scan))

test-scan-shift: $(CELL_MODELS)
	$(call own_test,test-scan-shift,tclsh tests/cases/scan_enable_cut.tcl $(BUILD) $(CHECKS_OUT)/scan_cut.v && \
	  $(call scan_shift,$(CHECKS_OUT)/scan_cut,lane=$(CHECKS_OUT)/scan_cut.v),chains lose the pattern)

# control outputs known after the resets, on the RTL and on the netlists
reset_unknowns = $(SIM_CHECK) $(1) $(CELL_MODELS) $(MEMORY_MODELS) $(2) checks/reset_x_tb.sv \
  $(SIM_TOP) reset_x_tb +view=$(3)
SYNTH_NETLISTS = $(addprefix $(BUILD)/synth/,lane/synth.v gain/synth.v ellijay/synth.v)

reset-unknowns: reset-unknowns-rtl reset-unknowns-netlist

reset-unknowns-rtl: $(CELL_MODELS)
	$(call own_check,reset-unknowns-rtl,$(call reset_unknowns,,$(call design_files,$(call design_of,ellijay)),rtl))

reset-unknowns-netlist: $(CELL_MODELS)
	$(call own_check,reset-unknowns-netlist,for netlist in $(SYNTH_NETLISTS); do [ -f $$netlist ] \
	  || { echo "FAIL reset unknowns (netlist): no synthesized netlist $$netlist"; exit 1; }; done && \
	  $(call reset_unknowns,$(SIM_NETLIST),$(SYNTH_NETLISTS),netlist))

test-reset-unknowns-rtl: $(CELL_MODELS)
	$(call own_test,test-reset-unknowns-rtl,$(call reset_unknowns,,$(filter-out rtl/common/reset_synchronizer.sv, \
	  $(call design_files,ellijay)) tests/cases/reset_synchronizer_stuck.sv,rtl),llr_ready unknown)

# cell count of every routed level by class, and at the top the buffer
# chains on the nets into the partitions
CELLS_OUT = $(BUILD)/cells
.PHONY: cells test-cells s-stage-margin s-stage-margin-func s-stage-margin-shift test-s-stage-margin

cells:
	@mkdir -p $(CELLS_OUT)
	@for level in $(LAYOUT_LEVELS); do \
	  LEVEL=$$level DATABASE=$(BUILD)/$$level/final.odb $(PNR) checks/cell_breakdown.tcl \
	    > $(CELLS_OUT)/$$level.log 2>&1 || { tail -5 $(CELLS_OUT)/$$level.log; exit 1; }; \
	  grep -h "^class total\|^PASS" $(CELLS_OUT)/$$level.log; \
	done

# setup slack at SS from the gain's S register to its reciprocal, which the
# variance floor of revision B needs
s-stage-margin: s-stage-margin-func s-stage-margin-shift

s-stage-margin-func s-stage-margin-shift: s-stage-margin-%:
	$(call own_check,s-stage-margin-$*,BUILD=$(BUILD) SDC=flow/sdc/gain.sdc SIGNOFF_MODE=$* \
	  $(STA) checks/s_stage_margin.tcl)

test-s-stage-margin:
	$(call own_test,test-s-stage-margin,BUILD=$(BUILD) SDC=flow/sdc/gain.sdc SIGNOFF_MODE=func \
	  EXTRA=tests/cases/s_stage_uncertainty.tcl $(STA) checks/s_stage_margin.tcl,below 200 ps)

# the layout's own cells of every routed level by cause: hold cells by the
# path each fixes, repair buffers by the net they were put on and port
# buffers by port, on the sign-off's extraction at FF and at SS
OVERHEAD_OUT = $(BUILD)/overhead
OVERHEAD_SIGNOFF ?= $(BUILD)/signoff
overhead_run = LEVEL=$(1) RESULTS=$(BUILD)/$(1) BUILD=$(BUILD) DATABASE=$(3) CORNER=$(2) SDC=$(call sdc_of,$(1)) \
  SPEF=$(OVERHEAD_SIGNOFF)/$(or $(SIGNOFF_NAME_$(1)),$(1))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef \
  STAGE_NETLIST=$(BUILD)/$(1)/4_cts.v \
  $(PNR) checks/overhead_classes.tcl
.PHONY: overhead test-overhead

overhead:
	@mkdir -p $(OVERHEAD_OUT)
	@$(foreach level,$(LAYOUT_LEVELS),for corner in fast slow; do \
	  $(call overhead_run,$(level),$$corner,$(BUILD)/$(level)/final.odb) > $(OVERHEAD_OUT)/$(level)-$$corner.log 2>&1 \
	    || { tail -5 $(OVERHEAD_OUT)/$(level)-$$corner.log; exit 1; }; \
	  grep -h "^PASS" $(OVERHEAD_OUT)/$(level)-$$corner.log; \
	done;)

# the classes must stop at a delay cell that fixes no timed path
test-overhead:
	$(call own_test,test-overhead,DATABASE=$(BUILD)/lane/final.odb OUT=$(OVERHEAD_OUT)/stray_delay_cell.odb \
	  $(PNR) tests/cases/overhead_stray_delay_cell.tcl && \
	  $(call overhead_run,lane,fast,$(OVERHEAD_OUT)/stray_delay_cell.odb),hold cells on no timed path)

# the breakdown must stop at a cell whose numbered name no known step gives
test-cells:
	$(call own_test,test-cells,DATABASE=$(BUILD)/lane/final.odb OUT=$(CELLS_OUT)/unknown_prefix.odb \
	  $(PNR) tests/cases/cells_unknown_prefix.tcl && LEVEL=lane DATABASE=$(CELLS_OUT)/unknown_prefix.odb \
	  $(PNR) checks/cell_breakdown.tcl,unknown generated name)
