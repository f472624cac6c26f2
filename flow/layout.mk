# layout of each level, partitions first; the top places their abstracts
LAYOUT_PARTITIONS = gain lane
LAYOUT_LEVELS     = $(LAYOUT_PARTITIONS) ellijay
LAYOUT_PICTURE    = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# a stepping laid out anew adds its own settings over each level's
LAYOUT_REVISION ?= A
revision_scripts = $(if $(filter D,$(LAYOUT_REVISION)),flow/levels/revd/$(1).tcl)

layout_scripts = flow/libraries.tcl flow/parasitics.tcl flow/levels/outline.tcl flow/levels/$(1).tcl \
                 $(call revision_scripts,$(1))
layout_sdc_of  = $(or $(LAYOUT_SDC_$(1)),$(call sdc_of,$(1)))
layout_env     = LEVEL=$(1) BUILD=$(BUILD) RESULTS=$(BUILD)/$(1) PNR_SETTINGS=$(PNR_SETTINGS) \
                 NETLIST=$(BUILD)/synth/$(1)/synth.v SDC=$(call layout_sdc_of,$(1)) LAYOUT_REVISION=$(LAYOUT_REVISION) \
                 $(if $(PIN_REFERENCE_DEF),PIN_REFERENCE_DEF=$(PIN_REFERENCE_DEF))
partition_views = $(foreach partition,$(LAYOUT_PARTITIONS),$(addprefix $(BUILD)/$(partition)/$(partition), \
                    .lef _slow.lib _typical.lib _fast.lib))

# run a stage script of a level, with its log beside its results
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(2) of $(1)"
	@$(call layout_env,$(1)) $(3) $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(2)$(4).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)$(4).log; exit 1; }
endef

.PHONY: layout $(LAYOUT_LEVELS:%=layout-%) $(LAYOUT_LEVELS:%=place-global-%)
.PHONY: $(LAYOUT_LEVELS:%=check-layout-%) $(LAYOUT_LEVELS:%=early-%) test-layout-check outline power-sources clean-layout

layout: $(LAYOUT_LEVELS:%=layout-%)
$(LAYOUT_LEVELS:%=layout-%): layout-%: $(BUILD)/%/final.gds $(BUILD)/%/final.png
$(LAYOUT_LEVELS:%=place-global-%): place-global-%: $(BUILD)/%/3_place_global.odb
layout-ellijay: $(partition_views)

# stages
# every stage's database is kept, and so is the netlist that they start from
.PRECIOUS: $(BUILD)/synth/%/synth.v $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb $(BUILD)/%/3_place_global.odb \
           $(BUILD)/%/3_place.odb $(BUILD)/%/4_cts.odb $(BUILD)/%/5_route_global.odb $(BUILD)/%/5_route.odb \
           $(BUILD)/%/final.odb $(BUILD)/%/final.def
.SECONDEXPANSION:
$(BUILD)/%/1_floorplan.odb: $(BUILD)/synth/%/synth.v $$(call layout_sdc_of,$$*) flow/floorplan.tcl flow/pins.tcl \
                            flow/scan.tcl $(PNR_SETTINGS) $$(call layout_scripts,$$*)
	$(call layout_stage,$*,floorplan)

# a top whose signal pins come from an earlier layout waits for that layout
$(BUILD)/ellijay/1_floorplan.odb $(BUILD)/ellijay/3_place_global.odb: $(if $(PIN_REFERENCE_DEF),$(PIN_REFERENCE_DEF) flow/pin_reference.tcl)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/pdn.tcl $$(call layout_scripts,$$*)
	$(call layout_stage,$*,pdn)

$(BUILD)/%/3_place_global.odb: $(BUILD)/%/2_pdn.odb flow/place_global.tcl flow/pins.tcl flow/scan.tcl \
                               flow/spares.tcl $$(call layout_scripts,$$*)
	$(call layout_stage,$*,place_global)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place_global.odb flow/place_detail.tcl flow/reports.tcl $$(call layout_scripts,$$*)
	$(call layout_stage,$*,place_detail)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/cts.tcl flow/scan.tcl flow/scan_tree.tcl flow/reports.tcl $$(call layout_scripts,$$*)
	$(call layout_stage,$*,cts)

$(BUILD)/%/5_route_global.odb: $(BUILD)/%/4_cts.odb flow/route_global.tcl flow/reports.tcl $$(call layout_scripts,$$*)
	$(call layout_stage,$*,route_global)

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route_global.odb flow/route_detail.tcl $(PNR_SETTINGS) $$(call layout_scripts,$$*)
	$(call layout_stage,$*,route_detail)

$(BUILD)/%/final.odb $(BUILD)/%/final.def: $(BUILD)/%/5_route.odb flow/finish.tcl flow/reports.tcl \
                                          $$(call layout_scripts,$$*)
	$(call layout_stage,$*,finish)

$(BUILD)/ellijay/1_floorplan.odb: $(partition_views)

# GDS
# the kit's cell layouts, and at the top the partitions' own, merged into the
# routed DEF; the memories have no layout
KIT_GDS   = $(foreach tag,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_LEF   = $(KIT_LEF) $(if $(filter ellijay,$(1)),$(foreach partition,$(LAYOUT_PARTITIONS),$(BUILD)/$(partition)/$(partition).lef))
GDS_FILES = $(KIT_GDS) $(if $(filter ellijay,$(1)),$(LAYOUT_PARTITIONS:%=$(BUILD)/%/final.gds))

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py $$(call GDS_FILES,$$*)
	@echo "gds of $*"
	@klayout -zz -rd design=$* -rd def_file=$< -rd out=$@ -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(call GDS_LEF,$*)" -rd gds_files="$(call GDS_FILES,$*)" -rd allow_empty='fake.*' \
	  -r flow/gds.py > $(BUILD)/$*/gds.log 2>&1 || { tail -20 $(BUILD)/$*/gds.log; exit 1; }

# pictures of the placed and the finished level
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/picture.tcl
	@echo "picture of $*"
	@$(call layout_env,$*) STAGE=3_place $(LAYOUT_PICTURE) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/picture.tcl
	@echo "picture of $*"
	@$(call layout_env,$*) STAGE=final $(LAYOUT_PICTURE) flow/picture.tcl > $(BUILD)/$*/picture_final.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture_final.log; exit 1; }

# partition views, each corner in a session of its own, from the routed
# partition; VIEW_SOURCE=4_cts gives views of the clock tree stage, for a
# trial of the top before the partitions are routed
VIEW_SOURCE ?= final
define partition_view_rules
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib &: $(BUILD)/$(1)/$(VIEW_SOURCE).odb flow/abstract.tcl
	$$(call layout_stage,$(1),abstract,CORNER=slow VIEW_SOURCE=$(VIEW_SOURCE),_slow)

$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/$(VIEW_SOURCE).odb flow/abstract.tcl
	$$(call layout_stage,$(1),abstract,CORNER=typical VIEW_SOURCE=$(VIEW_SOURCE),_typical)

$(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/$(VIEW_SOURCE).odb flow/abstract.tcl
	$$(call layout_stage,$(1),abstract,CORNER=fast VIEW_SOURCE=$(VIEW_SOURCE),_fast)
endef
$(foreach partition,$(LAYOUT_PARTITIONS),$(eval $(call partition_view_rules,$(partition))))

# floorplan and scan targets of the legalized level
# a level whose chains are stitched again after the tree is checked there
CHECK_LAYOUT_STAGE ?= 3_place
$(LAYOUT_LEVELS:%=check-layout-%): check-layout-%: $(BUILD)/%/$(CHECK_LAYOUT_STAGE).odb
	@tclsh flow/check_floorplan.tcl $* $(BUILD)/$*/1_floorplan.def $(BUILD)/$*/$(CHECK_LAYOUT_STAGE).def

# the check must fail on a pin moved off its edge
test-layout-check: $(BUILD)/gain/3_place.odb
	@sh tests/cases/layout_pin_moved/run.sh $(BUILD)

# outlines that the synthesized partitions call for
outline: $(LAYOUT_PARTITIONS:%=$(BUILD)/synth/%/synth.v)
	@tclsh flow/derive_outline.tcl $(BUILD)

# feed points of the top's supplies under its bumps, committed for sign-off
power-sources: signoff/ellijay.power.toml
signoff/ellijay.power.toml: flow/bumps.tcl flow/levels/ellijay.tcl flow/levels/outline.tcl
	tclsh flow/bumps.tcl > $@.new && mv $@.new $@

# constraints and taps before routing
$(LAYOUT_LEVELS:%=early-%): early-%:
	signoff run signoff/$*.toml --early \
	  $(firstword $(wildcard $(BUILD)/$*/3_place.def $(BUILD)/$*/3_place_global.def) $(BUILD)/$*/3_place.def)

clean-layout:
	rm -f $(foreach level,$(LAYOUT_LEVELS),$(addprefix $(BUILD)/$(level)/,*.odb *.def *.v *.png *.log *.lib *.lef \
	  *.gds *.spef *.rpt))
