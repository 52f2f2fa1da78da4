# DERIVATIVE SCD_L128
# The 128-lane derivative: release 1.3's sources with the derivative's own patches applied after that release's,
# synthesized as scd_l128 and laid out by the flow's stage scripts with settings of its own.
L128_BUILD ?= build/l128
L128_SRC := $(L128_BUILD)/src
L128_PATCHES := $(MECO_PATCHES) $(wildcard l128/rtl.patch l128/bench.patch) $(MEND_PATCHES)
L128_TOP := scd_l128
L128_WRAPPER := u_scd.

# Release 1.3's RTL files and those that the derivative's patch adds
L128_ADDED := $(if $(wildcard l128/rtl.patch),$(shell sed -n 's|^+++ [^/]*/\(rtl/[^[:space:]]*\.sv\).*|\1|p' l128/rtl.patch))
L128_RTL ?= $(addprefix $(L128_SRC)/,$(sort $(RTL_FILES) $(L128_ADDED)))

ifneq ($(FLOW_BUILD),$(L128_BUILD))

.PHONY: l128-src l128-synth l128-outline l128-gpl l128-stitch l128-place l128-spares l128-cts l128-route l128-final
.PHONY: l128-views l128-picture l128-placed-image l128-pin-table l128-spare-table

l128-src: $(L128_SRC)/applied.stamp
l128-synth: $(L128_BUILD)/synth.v
l128-gpl: $(L128_BUILD)/global_place.odb
l128-stitch: $(L128_BUILD)/scan_stitch.odb
l128-place: $(L128_BUILD)/detail_place.odb
l128-spares: $(L128_BUILD)/spares.odb
l128-cts: $(L128_BUILD)/post_cts_repair.odb
l128-route: $(L128_BUILD)/detail_route.odb
l128-final: $(L128_BUILD)/final.gds

# PATCHED SOURCES
$(L128_BUILD)/src.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*.sv models/*.sv)) $(CONSTRAINTS) $(L128_PATCHES))

$(L128_SRC)/applied.stamp: $(L128_BUILD)/src.stamp
	rm -rf $(L128_SRC)
	mkdir -p $(L128_SRC)
	cp -r rtl tb models constraints $(L128_SRC)/
	for patch in $(L128_PATCHES); do patch -s -p1 -d $(L128_SRC) --no-backup-if-mismatch < $$patch; done
	cp $< $@

# SYNTHESIS
# The script and constraints of scd, with the derivative's top module.
$(L128_BUILD)/synth.stamp: $(L128_SRC)/applied.stamp FORCE
	$(call stamp,$(L128_RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(L128_BUILD)/synth.v: export SYNTH_TOP = $(L128_TOP)
$(L128_BUILD)/synth.v: export SYNTH_RTL = $(L128_RTL)
$(L128_BUILD)/synth.v: export SYNTH_NETLIST = $(L128_BUILD)/synth.v
$(L128_BUILD)/synth.v: export SYNTH_REPORTS = $(L128_BUILD)/reports
$(L128_BUILD)/synth.v: $(L128_BUILD)/synth.stamp
	@mkdir -p $(L128_BUILD)/logs $(L128_BUILD)/reports
	$(call synthesize,$(L128_BUILD)/logs/synth.log)

# OUTLINE AND PIN TABLE
# The core that the synthesized netlist needs at the target utilization, with its allowances, and the pins of scd
# on the same sides in the same order along the new edges. Written into flow/ for a deliberate change only, as
# the pin table of scd is: the floorplan then takes them and stops on a netlist that no longer fits.
L128_SETTINGS := flow/l128_settings.tcl flow/l128_outline.tcl flow/l128_pin_places.tcl flow/fit_rule.tcl
L128_ENV = FLOW_BUILD=$(L128_BUILD) FLOW_NETLIST=$(L128_BUILD)/synth.v FLOW_LEVEL_SETTINGS=flow/l128_settings.tcl

l128-outline: $(L128_BUILD)/synth.v
	@mkdir -p $(L128_BUILD)/logs
	$(L128_ENV) L128_RECORD=1 $(call run_layout,flow/l128_record_outline.tcl,$(L128_BUILD)/logs/record_outline.log)
	@grep -E '^(outline|pins) ' $(L128_BUILD)/logs/record_outline.log

# LAYOUT STAGES
# The stages of scd, with the spare-cell groups laid after detailed placement. Each stage reads the database of
# the one before; the clock tree stage reads the spares' database in place of its usual one.
L128_STAGES := floorplan macros pins pdn scan_swap global_place scan_stitch detail_place spares cts post_cts_repair \
    global_route detail_route fill eco final
l128_script_spares := flow/l128_spares.tcl
l128_inputs_spares := flow/spares_common.tcl flow/spare_group.tsv
l128_env_cts := FLOW_STAGE_INPUT=spares

$(foreach index,$(shell seq $(words $(L128_STAGES))),$(eval $(call level_stage,l128,$(L128_BUILD),$(L128_SETTINGS),L128_ENV,$(word $(index),$(L128_STAGES)),$(word $(index),synth $(L128_STAGES)))))

$(L128_BUILD)/final.v: $(L128_BUILD)/final.odb ;

# GDS
$(L128_BUILD)/gds.stamp: $(L128_BUILD)/final.stamp FORCE
	$(call stamp,flow/gds.py tools/flow.mk flow/l128.mk $<)

$(L128_BUILD)/final.gds: $(L128_BUILD)/gds.stamp $(L128_BUILD)/final.def
	python3 flow/gds.py $(L128_BUILD)/final.def $@ $(L128_TOP)_ > $(L128_BUILD)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(L128_BUILD)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# The views of scd, named after the derivative: GDS, abstract, one timing model per corner (each from a session
# of its own), netlist, parasitics and the constraints of each mode.
L128_VIEWS := $(L128_BUILD)/views
L128_VIEW_FILES := $(addprefix $(L128_VIEWS)/$(L128_TOP),.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef) \
    $(foreach mode,$(VIEW_MODES),$(L128_VIEWS)/$(L128_TOP)_$(mode).sdc)
l128-views: $(L128_VIEW_FILES)

$(L128_VIEWS)/%: view_note = Written by make l128-views from the final layout of $(L128_TOP).

$(L128_BUILD)/views.stamp: $(L128_BUILD)/final.stamp FORCE
	$(call stamp,flow/views_abstract.tcl flow/views_liberty.tcl flow/views_sdc.tcl flow/views_parasitics.tcl \
	    $(FLOW_COMMON) $(L128_SETTINGS) $(CONSTRAINTS) tools/flow.mk flow/flow.mk flow/l128.mk $<)

$(L128_VIEWS)/$(L128_TOP).lef: $(L128_BUILD)/views.stamp $(L128_BUILD)/final.odb
	@mkdir -p $(L128_VIEWS)
	$(L128_ENV) $(call run_layout,flow/views_abstract.tcl,$(L128_BUILD)/logs/views_abstract.log)
	$(call plain_view,$@)

$(L128_VIEWS)/$(L128_TOP)_slow.lib $(L128_VIEWS)/$(L128_TOP)_fast.lib: \
$(L128_VIEWS)/$(L128_TOP)_%.lib: $(L128_BUILD)/views.stamp $(L128_BUILD)/final.odb $(L128_VIEWS)/$(L128_TOP)_%.spef
	@mkdir -p $(L128_VIEWS)
	$(L128_ENV) VIEW_CORNER=$* $(call run_layout,flow/views_liberty.tcl,$(L128_BUILD)/logs/views_liberty_$*.log)
	$(call plain_view,$@)

$(foreach mode,$(VIEW_MODES),$(L128_VIEWS)/$(L128_TOP)_$(mode).sdc): \
$(L128_VIEWS)/$(L128_TOP)_%.sdc: $(L128_BUILD)/views.stamp $(L128_BUILD)/final.odb \
    $(L128_VIEWS)/$(L128_TOP)_slow.spef $(L128_VIEWS)/$(L128_TOP)_fast.spef
	@mkdir -p $(L128_VIEWS)
	$(L128_ENV) VIEW_MODE=$* $(call run_layout,flow/views_sdc.tcl,$(L128_BUILD)/logs/views_sdc_$*.log)
	$(call plain_view,$@)

$(L128_VIEWS)/$(L128_TOP).gds: $(L128_BUILD)/final.gds
	@mkdir -p $(L128_VIEWS)
	cp $< $@

$(L128_VIEWS)/$(L128_TOP).v: $(L128_BUILD)/final.odb
	@mkdir -p $(L128_VIEWS)
	cp $(L128_BUILD)/final.v $@

$(L128_VIEWS)/$(L128_TOP)_slow.spef $(L128_VIEWS)/$(L128_TOP)_fast.spef &: $(L128_BUILD)/views.stamp $(L128_BUILD)/final.def
	@mkdir -p $(L128_VIEWS)
	$(L128_ENV) $(call run_viewer,flow/views_parasitics.tcl,$(L128_BUILD)/logs/views_parasitics.log)

# PIN TABLE
# The integration notes' pin table of the derivative, written from its abstract.
L128_PIN_TABLE_RUN ?= D5

l128-pin-table:
	python3 checks/pin_table.py --lef $(L128_VIEWS)/$(L128_TOP).lef --top $(L128_TOP) --run $(L128_PIN_TABLE_RUN) \
	    --target l128-pin-table --output doc/pin_table_l128.rst

# SPARE GROUPS
# The integration notes' table of the derivative's spare groups, from the spare stage's report.
l128-spare-table:
	python3 flow/spare_table.py --groups $(L128_BUILD)/reports/spare_groups.tsv --run $(L128_PIN_TABLE_RUN) \
	    --target l128-spare-table --output doc/spare_groups_l128.rst

# PICTURES
# The final layout coloured by unit, for the README; it reads the final DEF as it stands and never starts the
# flow. The placed design, cells alone, is drawn from the spare stage's DEF.
l128-picture:
	python3 flow/layout_picture.py $(L128_BUILD)/final.def runs/scd_l128_layout.png --settings flow/settings.tcl --wrapper $(L128_WRAPPER) --width 920 \
	    --lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(foreach memory,fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(memory).lef)

l128-placed-image: $(L128_BUILD)/spares.def
	IMAGE_DEF=$< IMAGE_FILE=$(L128_BUILD)/scd_l128_placed.png IMAGE_WIDTH=1200 IMAGE_LAYERS= \
	    $(call run_viewer,flow/layout_image.tcl,$(L128_BUILD)/logs/layout_image.log)

# SIGN-OFF
# The derivative as the fifth level of make signoff, or alone: the flow to GDS and views, the sign-off command,
# then the project's own checks on the final layout with their failing cases. Each part runs to its end, and the
# target fails if any did. After a change that moves the main figures, a whole run with --record
# (L128_SIGNOFF_OPTIONS=--record) writes the derivative's row of runs/signoff.csv anew.
L128_SIGNOFF_OPTIONS ?=

.PHONY: signoff-l128 ci-l128

signoff-l128: l128-final l128-views $(MECO_BUILD)/views/scd.gds
	status=0; ready=$$(date -u +%T); \
	$(call run_signoff,signoff/scd_l128.toml,$(SIGNOFF_JOBS_L128),$(L128_SIGNOFF_OPTIONS)); \
	signed=$$(date -u +%T); \
	$(MAKE) checks-l128 || status=1; \
	$(call level_times,$(L128_TOP)); \
	exit $$status

# CI
# The lock and the design description, the bench at 128 lanes and the short runs at 32, the flow through global
# placement and scan stitching, the floorplan and pin checks on the stitched design with their failing cases, and
# the early sign-off on its DEF.
L128_CI_BENCH ?= l128-bench l128-bench-short

ci-l128: $(L128_SRC)/applied.stamp
	signoff run signoff/scd_l128.toml -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff/ci-l128
	$(MAKE) $(L128_CI_BENCH)
	$(MAKE) l128-stitch
	$(MAKE) check-floorplan-l128 check-pin-order L128_CHECK_STAGE=scan_stitch
	$(MAKE) check-floorplan-l128-bad check-pin-order-bad L128_CHECK_STAGE=scan_stitch
	signoff run signoff/scd_l128.toml -j $(SIGNOFF_JOBS) --early $(L128_BUILD)/scan_stitch.def --out build/signoff/ci-l128-early

endif
