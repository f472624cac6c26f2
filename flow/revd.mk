# revision D, a full-mask stepping with revision C's function: the gain of
# revision B, the lane of revision A and the top of revision C as RTL,
# synthesized and laid out anew in a build folder of its own, with the
# settings of flow/levels/revd over each level's
REVD      = $(BUILD)/revd
REVD_MAKE = $(MAKE) --no-print-directory BUILD=$(REVD) LAYOUT_REVISION=D \
            DESIGN_gain=gain_revb DESIGN_ellijay=ellijay_revd THREADS=$(THREADS)

.PHONY: revd-source revd-synth revd-layout

revd-source: revb-source revc-source

revd-synth: revd-source
	@$(REVD_MAKE) synth

revd-layout: revd-synth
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
	exit $$failed

# the layout's own cells by cause, on the sign-off's extraction of each level
.PHONY: revd-overhead
revd-overhead:
	@$(REVD_MAKE) overhead OVERHEAD_SIGNOFF=$(abspath $(BUILD))/signoff \
	  SIGNOFF_NAME_gain=gain_revd SIGNOFF_NAME_lane=lane_revd SIGNOFF_NAME_ellijay=ellijay_revd
