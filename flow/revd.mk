# revision D, a full-mask stepping with revision C's function: revision B's
# RTL with the floor's engage pulse on a gain port of its own, and the lane
# of revision A, synthesized and laid out anew in a build folder of its own,
# with the settings of flow/levels/revd over each level's
REVD         = $(BUILD)/revd
REVD_SOURCE  = $(REVD)/src
REVD_PATCHES = $(REVB_PATCHES) eco/floor_port.patch
REVD_MAKE    = $(MAKE) --no-print-directory BUILD=$(REVD) LAYOUT_REVISION=D \
               DESIGN_gain=gain_revd DESIGN_ellijay=ellijay_revd SDC_gain=flow/sdc/gain_revd.sdc \
               LAYOUT_SDC_ellijay=flow/sdc/ellijay_revd_layout.sdc THREADS=$(THREADS) \
               PIN_REFERENCE_DEF=$(abspath $(BUILD))/ellijay/final.def

.PHONY: revd-source revd-synth revd-layout

# patched copy of the RTL, revision B's patches first
revd-source: $(REVD_SOURCE)/.patched

$(REVD_SOURCE)/.patched: $(REVD_PATCHES) $(wildcard rtl/*/*.sv)
	@rm -rf $(REVD_SOURCE)
	@mkdir -p $(REVD_SOURCE)
	@cp -r rtl $(REVD_SOURCE)/
	@for patch in $(REVD_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch --fuzz=0 -p1 -d $(REVD_SOURCE) < $$patch \
	    > $(REVD)/patch.log 2>&1 || { cat $(REVD)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

revd-synth: revd-source
	@$(REVD_MAKE) synth

# bench, coverage and mutants of revision D, whose gain and top differ from
# revision C's RTL by the floor's port, and its property proofs
.PHONY: check-bench-gain_revd check-bench-ellijay_revd
check-bench-gain_revd check-bench-ellijay_revd: check-bench-%_revd: $(REVD_SOURCE)/.patched
	signoff run signoff/$*_revd.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/check/$*_revd-bench

CHECKS += check-bench-gain_revd check-bench-ellijay_revd proofs-revd

# the top's signal pins stand where revision A's routed top has them, so
# revision A's top is laid out first
revd-layout: revd-synth $(BUILD)/ellijay/final.def
	@$(REVD_MAKE) layout

# other targets on revision D's build, as make revd-goals GOALS=place-global-gain
.PHONY: revd-goals
revd-goals: revd-source
	@$(REVD_MAKE) $(GOALS)

# own checks on revision D's build; revision C's property proofs run on its
# RTL, and the S stage margin that revision A keeps for
# the floor's metal change is left out, since the floor is in the RTL
REVD_OWN_CHECKS = flat-timing clock-tree slvt-share scan-shift reset-unknowns-rtl reset-unknowns-netlist \
                  $(LAYOUT_LEVELS:%=check-layout-%)

OWN_CHECK_SETS += own-checks-revd
OWN_TESTS      += test-pins-revd test-spare-pins-revd

.PHONY: own-checks-revd
own-checks-revd: revd-source
	@failed=0; \
	$(REVD_MAKE) -k $(REVD_OWN_CHECKS) CHECK_LAYOUT_STAGE=4_cts || failed=1; \
	$(MAKE) --no-print-directory proofs-revd || failed=1; \
	$(MAKE) --no-print-directory check-pins-revd || failed=1; \
	$(MAKE) --no-print-directory -k check-spare-pins-revd || failed=1; \
	exit $$failed

# revision D's top drops into the SoC in place of revisions A to C: each of
# its signal pins against revision A's routed top, and a copy of revision A's
# DEF with the clock pin one track off, which must fail
PINS_MATCH = $(ECO_PYTHON) checks/pins_match.py --reference $(BUILD)/ellijay/final.def

.PHONY: check-pins-revd test-pins-revd
check-pins-revd:
	$(call own_check,pins-revd,$(PINS_MATCH) --def $(REVD)/ellijay/final.def --name ellijay_revd)

test-pins-revd:
	$(call own_test,test-pins-revd,$(ECO_PYTHON) tests/cases/def_pin_moved.py $(BUILD)/ellijay/final.def \
	  $(CHECKS_OUT)/ellijay_pin_moved.def && $(PINS_MATCH) --def $(CHECKS_OUT)/ellijay_pin_moved.def --name moved,pin clk at)

# the layout's own cells by cause, on the sign-off's extraction of each level
.PHONY: revd-overhead
revd-overhead:
	@$(REVD_MAKE) overhead OVERHEAD_SIGNOFF=$(abspath $(BUILD))/signoff \
	  SIGNOFF_NAME_gain=gain_revd SIGNOFF_NAME_lane=lane_revd SIGNOFF_NAME_ellijay=ellijay_revd

# each partition's four spare boundary pins free, spare_in reaching no cell
# and spare_out tied low, as the requirements ask; revision B's routed gain,
# whose spare_out[0] carries the floor's engage pulse, must fail
SPARE_PINS = $(ECO_PYTHON) checks/spare_pins.py

.PHONY: check-spare-pins-revd test-spare-pins-revd $(LAYOUT_PARTITIONS:%=check-spare-pins-revd-%)
check-spare-pins-revd: $(LAYOUT_PARTITIONS:%=check-spare-pins-revd-%)
$(LAYOUT_PARTITIONS:%=check-spare-pins-revd-%): check-spare-pins-revd-%:
	$(call own_check,spare-pins-revd-$*,$(SPARE_PINS) --def $(REVD)/$*/final.def --name $*_revd)

test-spare-pins-revd:
	$(call own_test,test-spare-pins-revd,$(SPARE_PINS) --def $(BUILD)/revb/gain/final.def --name gain_revb,spare_out.0. is not tied low)
