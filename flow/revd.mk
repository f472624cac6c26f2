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
