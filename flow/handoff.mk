# hand-off views, by revision
REVISION         ?= A
HANDOFF_ROOT      = $(BUILD)/handoff
HANDOFF_LEVELS    = gain lane ellijay
HANDOFF_CORNERS   = slow typical fast
HANDOFF_MODES     = func shift

# layouts of each revision; revision B changes the gain and the top in metal
# only, revision C the top again, and the lane keeps the views of revision A
layouts_A         = $(BUILD)
layouts_B         = $(BUILD)/revb
layouts_C         = $(BUILD)/revc
changed_levels_A  = $(HANDOFF_LEVELS)
changed_levels_B  = gain ellijay
changed_levels_C  = ellijay

# a level that a revision keeps comes from the revision it was last changed in
kept_from_B_gain  = A
kept_from_B_lane  = A
kept_from_C_gain  = B
kept_from_C_lane  = A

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
	  SDC=flow/sdc/$(2).sdc $(3) $(PNR) flow/handoff.tcl > $(HANDOFF_ROOT)/rev$(1)/$(2)/$(4).log 2>&1 \
	  || { tail -30 $(HANDOFF_ROOT)/rev$(1)/$(2)/$(4).log; exit 1; }
endef

# a level that the revision changes, from its own layout
# each corner's timing model is written in a session of its own, because
# with several corners loaded the fast model takes slow delays
define handoff_level_rules
$(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_slow.lib $(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_slow.spef \
$(HANDOFF_ROOT)/rev$(1)/$(2)/$(2).lef $(HANDOFF_ROOT)/rev$(1)/$(2)/$(2).v &: \
    $(layouts_$(1))/$(2)/final.odb flow/handoff.tcl flow/libraries.tcl flow/sdc/$(2).sdc $(call handoff_partition_libs,$(1),$(2),slow)
	$$(call handoff_session,$(1),$(2),CORNER=slow EXTRACTION_RULES=$(EXTRACTION_RULES_slow),slow)

$(foreach corner,typical fast,
$(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_$(corner).lib $(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_$(corner).spef &: \
    $(layouts_$(1))/$(2)/final.odb flow/handoff.tcl flow/libraries.tcl flow/sdc/$(2).sdc $(call handoff_partition_libs,$(1),$(2),$(corner))
	$$(call handoff_session,$(1),$(2),CORNER=$(corner) EXTRACTION_RULES=$(EXTRACTION_RULES_$(corner)),$(corner))
)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_$(mode).sdc: $(HANDOFF_ROOT)/rev$(1)/$(2)/$(2)_slow.spef flow/handoff.tcl flow/sdc/$(2).sdc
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

$(foreach revision,A B C,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call \
  $(if $(filter $(level),$(changed_levels_$(revision))),handoff_level_rules,handoff_kept_rules),$(revision),$(level)))))
