# hand-off views, by revision
REVISION         ?= A
HANDOFF_ROOT      = $(BUILD)/handoff
HANDOFF_LEVELS    = gain lane ellijay
HANDOFF_CORNERS   = slow typical fast
HANDOFF_MODES     = func shift

# layouts of each revision; revision B changes the gain and the top in metal
# only, and the lane keeps the views of revision A; revision D lays out every
# level anew
layouts_A         = $(BUILD)
layouts_B         = $(BUILD)/revb
layouts_D         = $(BUILD)/revd
changed_levels_A  = $(HANDOFF_LEVELS)
changed_levels_B  = gain ellijay
changed_levels_D  = $(HANDOFF_LEVELS)

# a level that a revision keeps comes from the revision it was last changed in
kept_from_B_gain  = A
kept_from_B_lane  = A

# constraints of each level, and of a level that a revision gives a port of
# its own
handoff_sdc       = $(or $(handoff_sdc_$(1)_$(2)),flow/sdc/$(2).sdc)
handoff_sdc_D_gain = flow/sdc/gain_revd.sdc

# the kit gives one set of extraction rules, so every corner's SPEF comes
# from the same extraction
EXTRACTION_RULES_slow    = $(KIT_DIR)/rcx_patterns.rules
EXTRACTION_RULES_typical = $(KIT_DIR)/rcx_patterns.rules
EXTRACTION_RULES_fast    = $(KIT_DIR)/rcx_patterns.rules

handoff_views = $(addprefix $(HANDOFF_ROOT)/rev$(1)/$(2)/$(2), .gds .lef .v \
                  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))
handoff_partition_libs = $(foreach partition,$(if $(filter ellijay,$(2)),$(LAYOUT_PARTITIONS)), \
                           $(HANDOFF_ROOT)/rev$(1)/$(partition)/$(partition)_$(3).lib)

.PHONY: handoff $(HANDOFF_LEVELS:%=handoff-%)
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(REVISION),$(level)))
$(HANDOFF_LEVELS:%=handoff-%): handoff-%: $$(call handoff_views,$(REVISION),$$*)

# one session of a level, with its log beside its views
define handoff_session
	@mkdir -p $(HANDOFF_ROOT)/rev$(1)/$(2)
	@echo "hand-off $(4) of $(2), revision $(1)"
	@LEVEL=$(2) BUILD=$(HANDOFF_ROOT)/rev$(1) RESULTS=$(layouts_$(1))/$(2) OUT=$(HANDOFF_ROOT)/rev$(1)/$(2) \
	  SDC=$(call handoff_sdc,$(1),$(2)) $(3) $(PNR) flow/handoff.tcl > $(HANDOFF_ROOT)/rev$(1)/$(2)/$(4).log 2>&1 \
	  || { tail -30 $(HANDOFF_ROOT)/rev$(1)/$(2)/$(4).log; exit 1; }
endef

# a level that the revision changes, from its own layout
# each corner's timing model is written in a session of its own, because
# with several corners loaded the fast model takes slow delays
define handoff_level_rules
$(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_slow.lib $(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_slow.spef \
$(HANDOFF_ROOT)/rev$(1)/$(2)/$(2).lef $(HANDOFF_ROOT)/rev$(1)/$(2)/$(2).v &: \
    $(layouts_$(1))/$(2)/final.odb flow/handoff.tcl flow/libraries.tcl $(call handoff_sdc,$(1),$(2)) $(call handoff_partition_libs,$(1),$(2),slow)
	$$(call handoff_session,$(1),$(2),CORNER=slow EXTRACTION_RULES=$(EXTRACTION_RULES_slow),slow)

$(foreach corner,typical fast,
$(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_$(corner).lib $(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_$(corner).spef &: \
    $(layouts_$(1))/$(2)/final.odb flow/handoff.tcl flow/libraries.tcl $(call handoff_sdc,$(1),$(2)) $(call handoff_partition_libs,$(1),$(2),$(corner))
	$$(call handoff_session,$(1),$(2),CORNER=$(corner) EXTRACTION_RULES=$(EXTRACTION_RULES_$(corner)),$(corner))
)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_$(mode).sdc: $(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_slow.spef flow/handoff.tcl $(call handoff_sdc,$(1),$(2))
	$$(call handoff_session,$(1),$(2),MODE=$(mode),$(mode))
)

$(HANDOFF_ROOT)/rev$(1)/$(2)/$(2).gds: $(layouts_$(1))/$(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# a level that the revision keeps, with the views of the revision that last
# changed it
define handoff_kept_rules
$(call handoff_views,$(1),$(2)): $(HANDOFF_ROOT)/rev$(1)/$(2)/%: $(HANDOFF_ROOT)/rev$(kept_from_$(1)_$(2))/$(2)/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach revision,A B C D,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call \
  $(if $(filter $(level),$(changed_levels_$(revision))),handoff_level_rules,handoff_kept_rules),$(revision),$(level)))))

# views of one revision read back: every file, the abstract against the
# routed DEF of the revision that last changed the level, the netlist's
# ports, the GDS top cell, then in the timer each corner's netlist and
# parasitics, the constraints of each mode and the timing models side by side
HANDOFF_CHECK_OUT = $(CHECKS_OUT)/handoff
handoff_source    = $(if $(filter $(2),$(changed_levels_$(1))),$(1),$(kept_from_$(1)_$(2)))
handoff_def       = $(layouts_$(call handoff_source,$(1),$(2)))/$(2)/final.def
handoff_check     = mkdir -p $(HANDOFF_CHECK_OUT) && \
  $(ECO_PYTHON) checks/handoff_views.py --level $(2) --views $(1)/$(2) --def $(call handoff_def,$(REVISION),$(2)) \
    $(if $(filter ellijay,$(2)),--partitions $(LAYOUT_PARTITIONS)) --wrapper $(HANDOFF_CHECK_OUT)/$(3).v && \
  for corner in $(HANDOFF_CORNERS); do \
    LEVEL=$(2) VIEWS=$(1) STEP=netlist CORNER=$$corner CLOCKS="$(CLOCKS_$(2))" \
    PARTITIONS="$(if $(filter ellijay,$(2)),$(LAYOUT_PARTITIONS))" $(STA) checks/handoff_timing.tcl || exit 1; \
  done && \
  LEVEL=$(2) VIEWS=$(1) STEP=liberty WRAPPER=$(HANDOFF_CHECK_OUT)/$(3).v $(STA) checks/handoff_timing.tcl

.PHONY: check-handoff test-handoff test-handoff-liberty test-handoff-lef $(HANDOFF_LEVELS:%=check-handoff-%)
check-handoff: $(HANDOFF_LEVELS:%=check-handoff-%)
$(HANDOFF_LEVELS:%=check-handoff-%): check-handoff-%:
	$(call own_check,handoff-rev$(REVISION)-$*,$(call handoff_check,$(HANDOFF_ROOT)/rev$(REVISION),$*,rev$(REVISION)-$*))

# a lane whose fast model holds slow delays, and one whose abstract has a
# pin off its place in the layout, must fail
test-handoff: test-handoff-liberty test-handoff-lef
test-handoff-liberty test-handoff-lef: test-handoff-%:
	$(call own_test,test-handoff-$*,$(ECO_PYTHON) tests/cases/handoff_bad_views.py $* $(HANDOFF_ROOT)/rev$(REVISION) lane \
	  $(HANDOFF_CHECK_OUT)/bad-$* && $(call handoff_check,$(HANDOFF_CHECK_OUT)/bad-$*,lane,bad-$*),$(HANDOFF_FAULT_$*))
HANDOFF_FAULT_liberty = timing checks are equal at slow and fast
HANDOFF_FAULT_lef     = pin .* has shapes .* in the LEF and .* in the DEF
