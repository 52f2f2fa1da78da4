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
.PHONY: cts route eco final views update-views routed-image layout-picture check-outline-bad
.PHONY: check-floorplan-routed-bad record-pins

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
# because a fresh checkout gave them new dates. Two makes can check one stamp at once, so each hashes into a
# file of its own and replaces the stamp in one rename.
define stamp
@mkdir -p $(@D)
@next=$@.next.$$$$; { $(TOOL_VERSIONS); sha256sum /dev/null $(1); } 2>&1 | sha256sum > $$next; \
    if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; fi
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
inputs_pins := flow/pin_places.tcl

define layout_stage
$(FLOW_BUILD)/$(1).stamp: $(FLOW_BUILD)/$(before_$(1)).stamp FORCE
	$$(call stamp,flow/$(1).tcl $(FLOW_COMMON) $(CONSTRAINTS) tools/flow.mk $(inputs_$(1)) $$<)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp $(or $(input_$(1)),$(FLOW_BUILD)/$(before_$(1)).odb)
	@mkdir -p $(FLOW_BUILD)/logs
	$$(call run_layout,flow/$(1).tcl,$(FLOW_BUILD)/logs/$(1).log)

$(FLOW_BUILD)/$(1).def: $(FLOW_BUILD)/$(1).odb ;
endef

# A separate level's stage: $(call level_stage,PREFIX,BUILD,SETTINGS,ENV,STAGE,PREVIOUS), where PREFIX_script_STAGE,
# PREFIX_inputs_STAGE and PREFIX_env_STAGE name a stage's own script, its further inputs and its environment.
define level_stage
$(2)/$(5).stamp: $(2)/$(6).stamp FORCE
	$$(call stamp,$(or $($(1)_script_$(5)),flow/$(5).tcl) $(FLOW_COMMON) $(3) $(CONSTRAINTS) tools/flow.mk \
	    $($(1)_inputs_$(5)) $$<)

$(2)/$(5).odb: $(2)/$(5).stamp $(if $(filter synth,$(6)),$(2)/synth.v,$(2)/$(6).odb)
	@mkdir -p $(2)/logs
	$$($(4)) $($(1)_env_$(5)) $$(call run_layout,$(or $($(1)_script_$(5)),flow/$(5).tcl),$(2)/logs/$(5).log)

$(2)/$(5).def: $(2)/$(5).odb ;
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

# The floorplan picture for the README colours cells by unit. It reads the final DEF as it stands and
# names no stage as a prerequisite, so that drawing it never starts the flow.
layout-picture:
	python3 flow/layout_picture.py $(FLOW_BUILD)/final.def runs/scd_layout.png --settings flow/settings.tcl \
	    --lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(foreach memory,fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(memory).lef)

# GDS
# KLayout merges the final DEF with the kit's cell layouts.
$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/final.stamp FORCE
	$(call stamp,flow/gds.py tools/flow.mk $<)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.stamp $(FLOW_BUILD)/final.def
	python3 flow/gds.py $(FLOW_BUILD)/final.def $@ > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# GDS, abstract, one timing model per corner (each from a session of its own), netlist, parasitics and
# the constraints of each mode, all of the final layout. The rules serve each release's build folder.
VIEW_MODES := func shift
VIEWS_COMMITTED := scd.lef scd_slow.lib scd_fast.lib scd_func.sdc scd_shift.sdc
view_files = $(addprefix $(1)/views/scd,.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef) \
    $(foreach mode,$(VIEW_MODES),$(1)/views/scd_$(mode).sdc)
VIEWS := $(FLOW_BUILD)/views
VIEW_FILES := $(call view_files,$(FLOW_BUILD))
views: $(VIEW_FILES)

# The tools open each file with a line that names them and their build. It gives way to a line naming the
# make target, so that a rebuild gives the same bytes and the abstract, the models and the constraints name
# no tool.
view_note = Written by make views from the final layout of scd.
define plain_view
sed -i -e '/generated-by: /d' -e '/^# libraries: /d' $(1)
sed -i -e '1i $(if $(filter .lib,$(suffix $(1))),/* $(view_note) */,# $(view_note))' $(1)
! grep -H -n -i -E '$(SYNTH_TOOL)|$(LAYOUT_TOOL)' $(1)
endef

# $(1) is the build folder, $(2) the environment its scripts run in.
define view_rules
$(1)/views.stamp: $(1)/final.stamp FORCE
	$$(call stamp,flow/views_abstract.tcl flow/views_liberty.tcl flow/views_sdc.tcl flow/views_parasitics.tcl $$(FLOW_COMMON) $$(CONSTRAINTS) tools/flow.mk flow/flow.mk $$<)

$(1)/views/scd.lef: $(1)/views.stamp $(1)/final.odb
	@mkdir -p $(1)/views
	$(2) $$(call run_layout,flow/views_abstract.tcl,$(1)/logs/views_abstract.log)
	$$(call plain_view,$$@)

$(1)/views/scd_%.lib: $(1)/views.stamp $(1)/final.odb $(1)/views/scd_%.spef
	@mkdir -p $(1)/views
	$(2) VIEW_CORNER=$$* $$(call run_layout,flow/views_liberty.tcl,$(1)/logs/views_liberty_$$*.log)
	$$(call plain_view,$$@)

$(1)/views/scd_%.sdc: $(1)/views.stamp $(1)/final.odb $(1)/views/scd_slow.spef $(1)/views/scd_fast.spef
	@mkdir -p $(1)/views
	$(2) VIEW_MODE=$$* $$(call run_layout,flow/views_sdc.tcl,$(1)/logs/views_sdc_$$*.log)
	$$(call plain_view,$$@)

$(1)/views/scd.gds: $(1)/final.gds
	@mkdir -p $(1)/views
	cp $$< $$@

$(1)/views/scd.v: $(1)/final.odb
	@mkdir -p $(1)/views
	cp $(1)/final.v $$@

# The parasitics are extracted from the final DEF, as the top reads the layout, not taken from the router's
# database.
$(1)/views/scd_slow.spef $(1)/views/scd_fast.spef &: $(1)/views.stamp $(1)/final.def
	@mkdir -p $(1)/views
	$(2) $$(call run_viewer,flow/views_parasitics.tcl,$(1)/logs/views_parasitics.log)
endef
$(eval $(call view_rules,$(FLOW_BUILD)))

# The abstract, the models and the constraints are committed in views/, and each whole sign-off run holds
# them equal to a new build. This copies them there after a build of the committed flow.
update-views: $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED))
	cp $^ views/

# FLOORPLAN CHECK
# Holds a stage's database and the flow's settings to the floorplan, scan and routing targets: the stitched
# design in CI (CHECK_STAGE=scan_stitch after the global placement alone), the final one in the whole sign-off.
# The database keeps the keep-outs, which a routed DEF leaves out; the DEF gives the wiring.
check-floorplan: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	CHECK_DB=$< CHECK_DEF=$(FLOW_BUILD)/$(CHECK_STAGE).def \
	    $(call run_layout,checks/floorplan_check.tcl,$(FLOW_BUILD)/logs/check_floorplan_$(CHECK_STAGE).log)
	@grep -E 'FAIL|CHECK' $(FLOW_BUILD)/logs/check_floorplan_$(CHECK_STAGE).log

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

# On the final layout, thumbnail 0 without its keep-out must fail on that keep-out alone, and one signal
# wire moved up to M8 on the layers alone.
check-floorplan-routed-bad: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/cases
	CASE_INPUT=$< CASE_OUTPUT=$(FLOW_BUILD)/cases/keepout_lost.odb \
	    $(call run_layout,tests/cases/keepout_lost.tcl,$(FLOW_BUILD)/logs/case_keepout_lost.log)
	@if CHECK_DB=$(FLOW_BUILD)/cases/keepout_lost.odb CHECK_DEF=$(FLOW_BUILD)/final.def \
	    $(LAYOUT_COMMAND) checks/floorplan_check.tcl > $(FLOW_BUILD)/logs/check_keepout_lost.log 2>&1; then \
	    echo "the check passed a memory without its keep-out"; exit 1; fi
	@grep -E 'FAIL|CHECK' $(FLOW_BUILD)/logs/check_keepout_lost.log
	@test "$$(grep -c FAIL $(FLOW_BUILD)/logs/check_keepout_lost.log)" = 2
	@grep -q '^keep-out .*FAIL .*u_thumb_0.u_macro has no keep-out' $(FLOW_BUILD)/logs/check_keepout_lost.log
	python3 tests/cases/wire_on_m8.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/cases/wire_on_m8.def
	@if CHECK_DB=$< CHECK_DEF=$(FLOW_BUILD)/cases/wire_on_m8.def \
	    $(LAYOUT_COMMAND) checks/floorplan_check.tcl > $(FLOW_BUILD)/logs/check_wire_on_m8.log 2>&1; then \
	    echo "the check passed a signal wire on M8"; exit 1; fi
	@grep -E 'FAIL|CHECK' $(FLOW_BUILD)/logs/check_wire_on_m8.log
	@test "$$(grep -c FAIL $(FLOW_BUILD)/logs/check_wire_on_m8.log)" = 2
	@grep -q '^layers .*FAIL .*1 wires on M8 outside M2 to M7' $(FLOW_BUILD)/logs/check_wire_on_m8.log

# FROZEN OUTLINE
# A netlist with about 2.5% more cell area must stop the floorplan stage on the frozen outline.
check-outline-bad: $(FLOW_BUILD)/synth.v
	@mkdir -p $(FLOW_BUILD)/cases/outline/logs
	python3 tests/cases/outline_overfull.py $< $(FLOW_BUILD)/cases/outline_overfull.v
	@if FLOW_BUILD=$(FLOW_BUILD)/cases/outline FLOW_NETLIST=$(FLOW_BUILD)/cases/outline_overfull.v \
	    $(LAYOUT_COMMAND) flow/floorplan.tcl > $(FLOW_BUILD)/logs/case_outline_overfull.log 2>&1; then \
	    echo "the floorplan took a netlist that no longer fits the frozen outline"; exit 1; fi
	@grep -o 'the netlist no longer fits the frozen outline.*' $(FLOW_BUILD)/logs/case_outline_overfull.log

# FROZEN PIN PLACES
# Writes the pin table from a placed DEF. Only for a deliberate change of the contract with the top level.
RECORD_DEF ?= $(FLOW_BUILD)/pins.def
record-pins:
	RECORD_DEF=$(RECORD_DEF) RECORD_TABLE=flow/pin_places.tcl \
	    $(call run_viewer,flow/record_pins.tcl,$(FLOW_BUILD)/logs/record_pins.log)
