# RESPIN SCD_LP
# The power respin of scd: release 1.3's sources with the respin's own patch (lp/lp_src.mk), synthesized as scd
# and laid out anew by the flow's stage scripts with settings of its own, on the frozen die, pins and memory places
# of release 1.3.
LP_SETTINGS := flow/lp_settings.tcl flow/fit_rule.tcl
LP_MACRO_PLACES := flow/lp_macro_places.tsv
LP_ARRIVAL_TABLE := flow/lp_memory_arrivals.tsv
LP_ENV = FLOW_BUILD=$(LP_BUILD) FLOW_NETLIST=$(LP_BUILD)/synth.v FLOW_LEVEL_SETTINGS=flow/lp_settings.tcl

# Sign-off's parasitics of release 1.3's final layout, for the memories' clock arrivals
LP_REFERENCE_SPEF ?= build/signoff/scd_meco/parasitics

ifneq ($(FLOW_BUILD),$(LP_BUILD))

.PHONY: lp-synth lp-gpl lp-stitch lp-place lp-spares lp-cts lp-route lp-eco lp-final lp-views lp-picture
.PHONY: lp-placed-image lp-macro-places lp-memory-arrivals lp-arrivals lp-arrivals-bad lp-gates lp-fit-bad lp-macros-bad

lp-synth: $(LP_BUILD)/synth.v
lp-gpl: $(LP_BUILD)/global_place.odb
lp-stitch: $(LP_BUILD)/scan_stitch.odb
lp-place: $(LP_BUILD)/detail_place.odb
lp-spares: $(LP_BUILD)/spares.odb
lp-cts: $(LP_BUILD)/post_cts_repair.odb
lp-route: $(LP_BUILD)/detail_route.odb
lp-eco: $(LP_BUILD)/eco.odb
lp-final: $(LP_BUILD)/final.gds

# SYNTHESIS
# The script and constraints of scd on the patched sources. A changed patch rebuilds the sources, whose content
# enters this stamp, so the layout starts again from synthesis.
$(LP_BUILD)/synth.stamp: $(LP_SRC)/applied.stamp FORCE
	$(call stamp,$(LP_RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(LP_BUILD)/synth.v: export SYNTH_RTL = $(LP_RTL)
$(LP_BUILD)/synth.v: export SYNTH_NETLIST = $(LP_BUILD)/synth.v
$(LP_BUILD)/synth.v: export SYNTH_REPORTS = $(LP_BUILD)/reports
$(LP_BUILD)/synth.v: $(LP_BUILD)/synth.stamp
	@mkdir -p $(LP_BUILD)/logs $(LP_BUILD)/reports
	$(call synthesize,$(LP_BUILD)/logs/synth.log)

# LAYOUT STAGES
# The stages of scd_l128, with the spare groups laid after detailed placement. The memories take release 1.3's
# places from their table, and the tree stage gives each memory's clock gate a branch of its own beside the root.
LP_STAGES := floorplan macros pins pdn scan_swap global_place scan_stitch detail_place spares cts post_cts_repair \
    global_route detail_route fill eco final
lp_script_macros := flow/lp_macros.tcl
lp_inputs_macros := $(LP_MACRO_PLACES)
lp_inputs_pins := flow/pin_places.tcl
lp_script_spares := flow/l128_spares.tcl
lp_inputs_spares := flow/spares_common.tcl flow/spare_group.tsv
lp_inputs_cts := flow/lp_memory_gates.tcl $(LP_ARRIVAL_TABLE)
lp_env_cts := FLOW_STAGE_INPUT=spares

$(foreach index,$(shell seq $(words $(LP_STAGES))),$(eval $(call level_stage,lp,$(LP_BUILD),$(LP_SETTINGS),LP_ENV,$(word $(index),$(LP_STAGES)),$(word $(index),synth $(LP_STAGES)))))

$(LP_BUILD)/final.v: $(LP_BUILD)/final.odb ;

# GDS
# The respin replaces scd in the top, so its cells keep scd's names.
$(LP_BUILD)/gds.stamp: $(LP_BUILD)/final.stamp FORCE
	$(call stamp,flow/gds.py tools/flow.mk flow/lp.mk $<)

$(LP_BUILD)/final.gds: $(LP_BUILD)/gds.stamp $(LP_BUILD)/final.def
	python3 flow/gds.py $(LP_BUILD)/final.def $@ > $(LP_BUILD)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(LP_BUILD)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# The views of scd from the respin's final layout: GDS, abstract, one timing model per corner (each from a session of
# its own), netlist, parasitics and the constraints of each mode.
LP_VIEWS := $(LP_BUILD)/views
LP_VIEW_FILES := $(call view_files,$(LP_BUILD))
lp-views: $(LP_VIEW_FILES)

$(LP_VIEWS)/%: view_note = Written by make lp-views from the final layout of the respin of scd.

$(LP_BUILD)/views.stamp: $(LP_BUILD)/final.stamp FORCE
	$(call stamp,flow/views_abstract.tcl flow/views_liberty.tcl flow/views_sdc.tcl flow/views_parasitics.tcl \
	    $(FLOW_COMMON) $(LP_SETTINGS) $(CONSTRAINTS) tools/flow.mk flow/flow.mk flow/lp.mk $<)

$(LP_VIEWS)/scd.lef: $(LP_BUILD)/views.stamp $(LP_BUILD)/final.odb
	@mkdir -p $(LP_VIEWS)
	$(LP_ENV) $(call run_layout,flow/views_abstract.tcl,$(LP_BUILD)/logs/views_abstract.log)
	$(call plain_view,$@)

$(LP_VIEWS)/scd_slow.lib $(LP_VIEWS)/scd_fast.lib: \
$(LP_VIEWS)/scd_%.lib: $(LP_BUILD)/views.stamp $(LP_BUILD)/final.odb $(LP_VIEWS)/scd_%.spef
	@mkdir -p $(LP_VIEWS)
	$(LP_ENV) VIEW_CORNER=$* $(call run_layout,flow/views_liberty.tcl,$(LP_BUILD)/logs/views_liberty_$*.log)
	$(call plain_view,$@)

$(foreach mode,$(VIEW_MODES),$(LP_VIEWS)/scd_$(mode).sdc): \
$(LP_VIEWS)/scd_%.sdc: $(LP_BUILD)/views.stamp $(LP_BUILD)/final.odb $(LP_VIEWS)/scd_slow.spef $(LP_VIEWS)/scd_fast.spef
	@mkdir -p $(LP_VIEWS)
	$(LP_ENV) VIEW_MODE=$* $(call run_layout,flow/views_sdc.tcl,$(LP_BUILD)/logs/views_sdc_$*.log)
	$(call plain_view,$@)

$(LP_VIEWS)/scd.gds: $(LP_BUILD)/final.gds
	@mkdir -p $(LP_VIEWS)
	cp $< $@

$(LP_VIEWS)/scd.v: $(LP_BUILD)/final.odb
	@mkdir -p $(LP_VIEWS)
	cp $(LP_BUILD)/final.v $@

$(LP_VIEWS)/scd_slow.spef $(LP_VIEWS)/scd_fast.spef &: $(LP_BUILD)/views.stamp $(LP_BUILD)/final.def
	@mkdir -p $(LP_VIEWS)
	$(LP_ENV) $(call run_viewer,flow/views_parasitics.tcl,$(LP_BUILD)/logs/views_parasitics.log)

# PICTURES
# The final layout coloured by unit, small, for the README; it reads the final DEF as it stands and never starts the
# flow. The placed design, cells alone, is drawn from the spare stage's DEF.
lp-picture:
	python3 flow/layout_picture.py $(LP_BUILD)/final.def runs/scd_lp_layout.png --settings flow/settings.tcl --width 800 \
	    --lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(foreach memory,fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(memory).lef)

lp-placed-image: $(LP_BUILD)/spares.def
	IMAGE_DEF=$< IMAGE_FILE=$(LP_BUILD)/scd_lp_placed.png IMAGE_WIDTH=1200 IMAGE_LAYERS= \
	    $(call run_viewer,flow/layout_image.tcl,$(LP_BUILD)/logs/layout_image.log)

# FIT RULE
# A netlist with 4,000 more buffers (about 1.3 points of the frozen core) must stop the floorplan on the respin's
# fit rule.
lp-fit-bad: $(LP_BUILD)/synth.v
	@mkdir -p $(LP_BUILD)/cases/outline/logs $(LP_BUILD)/logs
	python3 flow/lp_overfull.py $< $(LP_BUILD)/cases/fit_overfull.v 4000
	@if FLOW_BUILD=$(LP_BUILD)/cases/outline FLOW_NETLIST=$(LP_BUILD)/cases/fit_overfull.v FLOW_LEVEL_SETTINGS=flow/lp_settings.tcl \
	    $(LAYOUT_COMMAND) flow/floorplan.tcl > $(LP_BUILD)/logs/case_fit_overfull.log 2>&1; then \
	    echo "the floorplan took a netlist over the respin's fit rule"; exit 1; fi
	@grep '^fit rule' $(LP_BUILD)/logs/case_fit_overfull.log
	@grep -q "no longer fits the frozen outline: .* over the fit rule of 57.5%" $(LP_BUILD)/logs/case_fit_overfull.log

# MEMORY PLACES
# The eight memories at release 1.3's places and orientations, read from its final DEF. Written into flow/ for a
# deliberate change only: the macro stage takes the table and stops on a memory that it does not name.
lp-macro-places: $(MECO_BUILD)/final.def
	python3 flow/lp_macro_places.py $< --output $(LP_MACRO_PLACES) --target lp-macro-places \
	    --masters fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeram_256x64
	@cat $(LP_MACRO_PLACES)

# A table without the record store must stop the macro stage on that memory alone.
lp-macros-bad: $(LP_BUILD)/floorplan.odb
	@mkdir -p $(LP_BUILD)/cases/macros $(LP_BUILD)/logs
	cp $< $(LP_BUILD)/cases/macros/floorplan.odb
	grep -v '^u_records\.' $(LP_MACRO_PLACES) > $(LP_BUILD)/cases/macro_places_short.tsv
	@if $(LP_ENV) FLOW_BUILD=$(LP_BUILD)/cases/macros MACRO_PLACE_TABLE=$(LP_BUILD)/cases/macro_places_short.tsv \
	    $(LAYOUT_COMMAND) flow/lp_macros.tcl > $(LP_BUILD)/logs/case_macro_places_short.log 2>&1; then \
	    echo "the macro stage took a table without a memory"; exit 1; fi
	@grep -o 'memories without a place in .*' $(LP_BUILD)/logs/case_macro_places_short.log
	@grep -q 'memories without a place in .*: u_records.u_macro$$' $(LP_BUILD)/logs/case_macro_places_short.log

# MEMORY CLOCK ARRIVALS
# Release 1.3's arrival of clk_core at each memory clock pin, on its final layout with sign-off's parasitics, one
# session a corner. The tree stage aims each memory clock pin of the respin inside it at SS and FF. Written into
# flow/ as the memory places are.
LP_ARRIVAL_CORNERS := slow:SS fast:FF

lp-memory-arrivals: $(MECO_BUILD)/final.odb
	@mkdir -p $(LP_BUILD)/logs $(LP_BUILD)/reports
	for pair in $(LP_ARRIVAL_CORNERS); do \
	    corner=$${pair%:*}; spef=$(LP_REFERENCE_SPEF)/$${pair#*:}.spef; \
	    test -s $$spef || { echo "no parasitics $$spef"; exit 1; }; \
	    FLOW_BUILD=$(MECO_BUILD) ARRIVAL_DB=$< ARRIVAL_CORNER=$$corner ARRIVAL_SPEF=$$spef \
	    ARRIVAL_OUTPUT=$(LP_BUILD)/reports/release_1.3_arrivals_$$corner.tsv \
	    $(call run_layout,flow/lp_memory_arrivals.tcl,$(LP_BUILD)/logs/release_1.3_arrivals_$$corner.log); \
	done
	{ echo "# Written by make lp-memory-arrivals from $(MECO_BUILD)/final.odb, release 1.3's final layout, with sign-off's"; \
	  echo "# parasitics from $(LP_REFERENCE_SPEF), one corner a session. Arrival of clk_core's"; \
	  echo "# rising edge at each memory clock pin, midway between early and late, and from the registers' mean, in ps."; \
	  printf '# pin\tcorner\tarrival\tfrom the mean\n'; \
	  cat $(foreach corner,slow fast,$(LP_BUILD)/reports/release_1.3_arrivals_$(corner).tsv); \
	} > $(LP_ARRIVAL_TABLE)
	@cat $(LP_ARRIVAL_TABLE)

# The respin's final layout against the table, on the parasitics of its views, which are extracted as sign-off
# extracts (they give release 1.3's figures exactly). A memory clock pin later than release 1.3's fails.
LP_ARRIVAL_COMPARE = python3 flow/lp_arrival_compare.py \
    --measured $(LP_BUILD)/reports/memory_arrivals_slow.tsv $(LP_BUILD)/reports/memory_arrivals_fast.tsv

$(LP_BUILD)/reports/memory_arrivals_slow.tsv $(LP_BUILD)/reports/memory_arrivals_fast.tsv &: \
    $(LP_BUILD)/final.odb $(LP_VIEWS)/scd_slow.spef $(LP_VIEWS)/scd_fast.spef flow/lp_memory_arrivals.tcl
	@mkdir -p $(LP_BUILD)/reports
	for corner in slow fast; do \
	    $(LP_ENV) ARRIVAL_DB=$(LP_BUILD)/final.odb ARRIVAL_CORNER=$$corner ARRIVAL_SPEF=$(LP_VIEWS)/scd_$$corner.spef \
	    ARRIVAL_OUTPUT=$(LP_BUILD)/reports/memory_arrivals_$$corner.tsv \
	    $(call run_layout,flow/lp_memory_arrivals.tcl,$(LP_BUILD)/logs/memory_arrivals_$$corner.log); \
	done

lp-arrivals: $(LP_BUILD)/reports/memory_arrivals_slow.tsv $(LP_BUILD)/reports/memory_arrivals_fast.tsv
	$(LP_ARRIVAL_COMPARE) --table $(LP_ARRIVAL_TABLE) | tee $(LP_BUILD)/reports/memory_arrivals.txt

# A table in which thumbnail 2's clock pin arrived 100 ps earlier at SS must fail on that pin alone.
lp-arrivals-bad: $(LP_BUILD)/reports/memory_arrivals_slow.tsv $(LP_BUILD)/reports/memory_arrivals_fast.tsv
	@mkdir -p $(LP_BUILD)/cases
	awk -F'\t' -v OFS='\t' '$$1 == "u_thumb_2.u_macro/clk" && $$2 == "slow" { $$3 = sprintf("%.1f", $$3 - 100) } 1' \
	    $(LP_ARRIVAL_TABLE) > $(LP_BUILD)/cases/arrivals_early.tsv
	@if $(LP_ARRIVAL_COMPARE) --table $(LP_BUILD)/cases/arrivals_early.tsv > $(LP_BUILD)/logs/arrivals_early.log 2>&1; then \
	    cat $(LP_BUILD)/logs/arrivals_early.log; echo "the comparison passed a pin 100 ps late"; exit 1; fi
	@grep -E 'FAIL|late' $(LP_BUILD)/logs/arrivals_early.log
	@test "$$(grep -c '^late' $(LP_BUILD)/logs/arrivals_early.log)" = 1
	@grep -q '^late .*u_thumb_2.u_macro/clk slow' $(LP_BUILD)/logs/arrivals_early.log

# CLOCK-GATING CHECK
# The enable's setup and hold at each memory's gate beside the root, at SS and FF on the final layout.
lp-gates: $(LP_BUILD)/final.odb $(LP_VIEWS)/scd_slow.spef $(LP_VIEWS)/scd_fast.spef
	@mkdir -p $(LP_BUILD)/reports
	for corner in slow fast; do \
	    $(LP_ENV) GATE_CORNER=$$corner $(call run_layout,flow/lp_gate_timing.tcl,$(LP_BUILD)/logs/gate_timing_$$corner.log); \
	done
	@cat $(LP_BUILD)/reports/gate_timing_slow.txt $(LP_BUILD)/reports/gate_timing_fast.txt

endif
