# revision D, a full-mask stepping with revision C's function: the gain of
# revision B, the lane of revision A and the top of revision C as RTL,
# synthesized and laid out anew in a build folder of its own, with the
# settings of flow/levels/revd over each level's
REVD      = $(BUILD)/revd
REVD_MAKE = $(MAKE) --no-print-directory BUILD=$(REVD) LAYOUT_REVISION=D \
            DESIGN_gain=gain_revb DESIGN_ellijay=ellijay_revd THREADS=$(THREADS) \
            PIN_REFERENCE_DEF=$(abspath $(BUILD))/ellijay/final.def

.PHONY: revd-source revd-synth revd-layout

revd-source: revb-source revc-source

revd-synth: revd-source
	@$(REVD_MAKE) synth

# the top's signal pins stand where revision A's routed top has them, so
# revision A's top is laid out first
revd-layout: revd-synth $(BUILD)/ellijay/final.def
	@$(REVD_MAKE) layout

# other targets on revision D's build, as make revd-goals GOALS=place-global-gain
.PHONY: revd-goals
revd-goals: revd-source
	@$(REVD_MAKE) $(GOALS)

# own checks on revision D's build; its RTL is revision C's, so revision C's
# property proofs serve it, and the S stage margin that revision A keeps for
# the floor's metal change is left out, since the floor is in the RTL
REVD_OWN_CHECKS = flat-timing clock-tree slvt-share scan-shift reset-unknowns-rtl reset-unknowns-netlist \
                  $(LAYOUT_LEVELS:%=check-layout-%)

OWN_CHECK_SETS += own-checks-revd

.PHONY: own-checks-revd
own-checks-revd:
	@failed=0; \
	$(REVD_MAKE) -k $(REVD_OWN_CHECKS) CHECK_LAYOUT_STAGE=4_cts || failed=1; \
	$(MAKE) --no-print-directory proofs-revc || failed=1; \
	$(MAKE) --no-print-directory check-pins-revd || failed=1; \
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
