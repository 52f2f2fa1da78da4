FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_COMMON := flow/settings.tcl flow/common.tcl
CHECK_STAGE ?= detail_place

export FLOW_BUILD
export FLOW_NETLIST := $(FLOW_BUILD)/synth.v
export SYNTH_TOP := scd
export SYNTH_RTL := $(RTL_FILES)
export SYNTH_SDC := constraints/scd_func.sdc
export SYNTH_NETLIST := $(FLOW_NETLIST)
export SYNTH_REPORTS := $(FLOW_BUILD)/reports

.DELETE_ON_ERROR:
.PHONY: synth gpl place layout-image check-floorplan check-floorplan-bad FORCE
.PHONY: cts route eco final views routed-image

synth: $(FLOW_BUILD)/synth.v
gpl: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/detail_place.odb
layout-image: $(FLOW_BUILD)/scd_placed.png
cts: $(FLOW_BUILD)/post_cts_repair.odb
route: $(FLOW_BUILD)/detail_route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.gds
routed-image: $(FLOW_BUILD)/scd_routed.png

# CONTENT STAMPS
# A stamp holds one hash of a step's input files, the tool versions and the stamp of the step before.
# It is rewritten only when that hash changes, so a step reruns when its inputs change in content, never
# because a fresh checkout gave them new dates.
define stamp
@mkdir -p $(@D)
@{ $(TOOL_VERSIONS); sha256sum /dev/null $(1); } 2>&1 | sha256sum > $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

FORCE:

# SYNTHESIS
$(FLOW_BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	@mkdir -p $(FLOW_BUILD)/logs $(SYNTH_REPORTS)
	$(call synthesize,$(FLOW_BUILD)/logs/synth.log)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own database and DEF.
LAYOUT_STAGES := floorplan macros pins pdn scan_swap global_place scan_stitch detail_place cts post_cts_repair global_route detail_route fill eco final
before_floorplan := synth
before_macros := floorplan
before_pins := macros
before_pdn := pins
before_scan_swap := pdn
before_global_place := scan_swap
before_scan_stitch := global_place
before_detail_place := scan_stitch
before_cts := detail_place
before_post_cts_repair := cts
before_global_route := post_cts_repair
before_detail_route := global_route
before_fill := detail_route
before_eco := fill
before_final := eco
input_floorplan := $(FLOW_BUILD)/synth.v

# The ECO stage also reads the parasitics of the last full sign-off, so new ones run it again.
export ECO_SIGNOFF ?= build/signoff/scd
inputs_eco := $(wildcard $(ECO_SIGNOFF)/parasitics/SS.spef $(ECO_SIGNOFF)/parasitics/FF.spef)

define layout_stage
$(FLOW_BUILD)/$(1).stamp: $(FLOW_BUILD)/$(before_$(1)).stamp FORCE
	$$(call stamp,flow/$(1).tcl $(FLOW_COMMON) $(CONSTRAINTS) tools/flow.mk $(inputs_$(1)) $$<)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp $(or $(input_$(1)),$(FLOW_BUILD)/$(before_$(1)).odb)
	@mkdir -p $(FLOW_BUILD)/logs
	$$(call run_layout,flow/$(1).tcl,$(FLOW_BUILD)/logs/$(1).log)

$(FLOW_BUILD)/$(1).def: $(FLOW_BUILD)/$(1).odb ;
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# PICTURES
# The placed design shows cells alone; the routed one, small, also shows the signal layers.
$(FLOW_BUILD)/layout_image.stamp: $(FLOW_BUILD)/detail_place.stamp FORCE
	$(call stamp,flow/layout_image.tcl tools/flow.mk $<)

$(FLOW_BUILD)/scd_placed.png: $(FLOW_BUILD)/layout_image.stamp $(FLOW_BUILD)/detail_place.def
	IMAGE_DEF=$(FLOW_BUILD)/detail_place.def IMAGE_FILE=$@ IMAGE_WIDTH=1200 IMAGE_LAYERS= \
	    $(call run_viewer,flow/layout_image.tcl,$(FLOW_BUILD)/logs/layout_image.log)

$(FLOW_BUILD)/routed_image.stamp: $(FLOW_BUILD)/final.stamp FORCE
	$(call stamp,flow/layout_image.tcl tools/flow.mk $<)

$(FLOW_BUILD)/scd_routed.png: $(FLOW_BUILD)/routed_image.stamp $(FLOW_BUILD)/final.def
	IMAGE_DEF=$(FLOW_BUILD)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=600 IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" \
	    $(call run_viewer,flow/layout_image.tcl,$(FLOW_BUILD)/logs/routed_image.log)

# GDS
# KLayout merges the final DEF with the kit's cell layouts.
$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/final.stamp FORCE
	$(call stamp,flow/gds.py tools/flow.mk $<)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.stamp $(FLOW_BUILD)/final.def
	python3 flow/gds.py $(FLOW_BUILD)/final.def $@ > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# GDS, abstract, one timing model per corner (each from a session of its own), netlist, parasitics and
# constraints of the final layout.
VIEWS := $(FLOW_BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/scd,.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef .sdc)
views: $(VIEW_FILES)

$(FLOW_BUILD)/views.stamp: $(FLOW_BUILD)/final.stamp FORCE
	$(call stamp,flow/views_abstract.tcl flow/views_liberty.tcl $(FLOW_COMMON) $(CONSTRAINTS) tools/flow.mk $<)

$(VIEWS)/scd.lef $(VIEWS)/scd.sdc &: $(FLOW_BUILD)/views.stamp $(FLOW_BUILD)/final.odb
	@mkdir -p $(VIEWS)
	$(call run_layout,flow/views_abstract.tcl,$(FLOW_BUILD)/logs/views_abstract.log)

$(VIEWS)/scd_%.lib: $(FLOW_BUILD)/views.stamp $(FLOW_BUILD)/final.odb
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(call run_layout,flow/views_liberty.tcl,$(FLOW_BUILD)/logs/views_liberty_$*.log)

$(VIEWS)/scd.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/scd.v: $(FLOW_BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/final.v $@

$(VIEWS)/scd_%.spef: $(FLOW_BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/final_$*.spef $@

# FLOORPLAN CHECK
# Holds the placed design (CHECK_STAGE=scan_stitch after the global placement alone) and the flow's
# settings to the floorplan and scan targets.
check-floorplan: $(FLOW_BUILD)/$(CHECK_STAGE).def
	CHECK_DEF=$< $(call run_viewer,checks/floorplan_check.tcl,$(FLOW_BUILD)/logs/check_floorplan.log)
	@grep -E 'FAIL|CHECK' $(FLOW_BUILD)/logs/check_floorplan.log

# A pixel port moved to the east edge must fail the check on that port alone.
check-floorplan-bad: $(FLOW_BUILD)/$(CHECK_STAGE).def
	@mkdir -p $(FLOW_BUILD)/cases
	CASE_INPUT=$< CASE_OUTPUT=$(FLOW_BUILD)/cases/pin_wrong_side.def \
	    $(call run_viewer,tests/cases/pin_wrong_side.tcl,$(FLOW_BUILD)/logs/case_pin_wrong_side.log)
	@if CHECK_DEF=$(FLOW_BUILD)/cases/pin_wrong_side.def $(VIEWER_COMMAND) checks/floorplan_check.tcl \
	    > $(FLOW_BUILD)/logs/check_pin_wrong_side.log 2>&1; then \
	    echo "the check passed a pixel pin on the east edge"; exit 1; fi
	@grep -E 'FAIL|CHECK' $(FLOW_BUILD)/logs/check_pin_wrong_side.log
	@test "$$(grep -c FAIL $(FLOW_BUILD)/logs/check_pin_wrong_side.log)" = 2
	@grep -q 'pins .*FAIL .*s_axis_pix_tvalid on the east side, not west' $(FLOW_BUILD)/logs/check_pin_wrong_side.log
