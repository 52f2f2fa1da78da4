# RELEASE 1.3
# The first metal-only change: the core reset out of the start match, made with two spares of release 1.2.
# Its sources are release 1.1's with the fix's own patches applied after that release's.
MECO_BUILD := build/meco
MECO_SRC := $(MECO_BUILD)/src
MECO_PATCHES := $(SPLICE_PATCHES) eco/meco/rtl.patch $(wildcard eco/meco/bench.patch)
MECO_RTL = $(addprefix $(MECO_SRC)/,$(RTL_FILES))

ifneq ($(FLOW_BUILD),$(MECO_BUILD))

.PHONY: meco-src meco-synth

meco-src: $(MECO_SRC)/applied.stamp
meco-synth: $(MECO_BUILD)/synth.v

# PATCHED SOURCES
$(MECO_BUILD)/src.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*.sv models/*.sv)) $(CONSTRAINTS) $(MECO_PATCHES))

$(MECO_SRC)/applied.stamp: $(MECO_BUILD)/src.stamp
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl tb models constraints $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do patch -s -p1 -d $(MECO_SRC) --no-backup-if-mismatch < $$patch; done
	cp $< $@

# SYNTHESIS
# The fixed RTL with release 1.0's script and settings. The stage never lays it out: equivalence proves the
# edited netlist against it.
$(MECO_BUILD)/synth.stamp: $(MECO_SRC)/applied.stamp FORCE
	$(call stamp,$(MECO_RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(MECO_BUILD)/synth.v: export SYNTH_RTL = $(MECO_RTL)
$(MECO_BUILD)/synth.v: export SYNTH_NETLIST = $(MECO_BUILD)/synth.v
$(MECO_BUILD)/synth.v: export SYNTH_REPORTS = $(MECO_BUILD)/reports
$(MECO_BUILD)/synth.v: $(MECO_BUILD)/synth.stamp
	@mkdir -p $(MECO_BUILD)/logs $(MECO_BUILD)/reports
	$(call synthesize,$(MECO_BUILD)/logs/synth.log)

# THE CHANGE
# The cuts and joins by query on release 1.2's final database; the old wiring cut back from each moved pin, on
# the plan's layers only; the changed nets routed in a scratch layout in which every other net is held; and
# their new wiring spliced into release 1.2's DEF. The plan's layers: the joins need M1 to M3 and their vias,
# and the reset net near the spare runs on M4, which the route taps through V3.
MECO_LAYERS := M1 V1 M2 V2 M3 V3 M4
MECO_ROUTE_LAYERS := M2-M4
MECO_COMMON := flow/fix_plan_query.tcl flow/fix_plan_edit.tcl flow/spare_used.tsv flow/eco_common.tcl $(FLOW_COMMON) \
    $(CONSTRAINTS) tools/flow.mk
MECO_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MECO_WIRES = python3 flow/meco_wires.py
MECO_ENV = FLOW_BUILD=$(MECO_BUILD) MECO_START=$(SPARES_BUILD)/final.odb MECO_START_BUILD=$(SPARES_BUILD) \
    MECO_ROUTE_LAYERS=$(MECO_ROUTE_LAYERS)

.PHONY: meco-estimate meco meco-views meco-report meco-picture meco-timing update-meco-views

meco-estimate: $(MECO_BUILD)/estimate.txt
meco: $(MECO_BUILD)/final.gds
meco-views: $(call view_files,$(MECO_BUILD))

$(MECO_BUILD)/edits.stamp: $(SPARES_BUILD)/final.stamp FORCE
	$(call stamp,flow/meco_edits.tcl $(MECO_COMMON) $<)

$(MECO_BUILD)/changes.tsv: $(MECO_BUILD)/edits.stamp $(SPARES_BUILD)/final.odb
	@mkdir -p $(MECO_BUILD)/logs
	$(MECO_ENV) $(call run_layout,flow/meco_edits.tcl,$(MECO_BUILD)/logs/meco_edits.log)

$(MECO_BUILD)/cut.stamp: $(MECO_BUILD)/edits.stamp FORCE
	$(call stamp,flow/meco_wires.py flow/meco.mk $<)

$(MECO_BUILD)/cut.def: $(MECO_BUILD)/cut.stamp $(MECO_BUILD)/changes.tsv $(SPARES_BUILD)/final.def
	$(MECO_WIRES) cut $(SPARES_BUILD)/final.def $(MECO_BUILD)/changes.tsv $@ --layers $(subst $(space),$(comma),$(MECO_LAYERS)) \
	    --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(MECO_LEFS) --report $(MECO_BUILD)/cut.txt \
	    > $(MECO_BUILD)/logs/cut.log 2>&1 || { cat $(MECO_BUILD)/logs/cut.log; exit 1; }
	awk -F'\t' '!/^#/ && $$3 { print $$3 }' $(MECO_BUILD)/changes.tsv | sort -u > $(MECO_BUILD)/route_nets.txt

# An estimate before routing: the cuts and joins, the spares, the wiring cut away by layer and the joins' reach.
$(MECO_BUILD)/estimate.txt: $(MECO_BUILD)/cut.def
	{ cat $(MECO_BUILD)/reports/edits.txt; echo "plan's layers: $(MECO_LAYERS); route on $(MECO_ROUTE_LAYERS)"; \
	  cat $(MECO_BUILD)/cut.txt; } > $@
	@cat $@

$(MECO_BUILD)/route.stamp: $(MECO_BUILD)/cut.stamp FORCE
	$(call stamp,flow/meco_route.tcl $(MECO_COMMON) $<)

$(MECO_BUILD)/route.def: $(MECO_BUILD)/route.stamp $(MECO_BUILD)/cut.def $(MECO_BUILD)/estimate.txt
	$(MECO_ENV) $(call run_layout,flow/meco_route.tcl,$(MECO_BUILD)/logs/meco_route.log)

$(MECO_BUILD)/wires.def: $(MECO_BUILD)/route.def
	$(MECO_WIRES) splice $(MECO_BUILD)/cut.def $< $(MECO_BUILD)/route_nets.txt $@ \
	    --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(MECO_LEFS) --report $(MECO_BUILD)/splice.txt \
	    > $(MECO_BUILD)/logs/splice.log 2>&1 || { cat $(MECO_BUILD)/logs/splice.log; exit 1; }

$(MECO_BUILD)/eco.stamp: $(MECO_BUILD)/route.stamp FORCE
	$(call stamp,flow/meco_eco.tcl $(MECO_COMMON) $<)

$(MECO_BUILD)/eco.odb: $(MECO_BUILD)/eco.stamp $(MECO_BUILD)/wires.def
	awk -F'\t' '!/^#/ { if ($$2) print $$2; print $$3 }' $(MECO_BUILD)/changes.tsv | sort -u > $(MECO_BUILD)/changed_nets.txt
	$(MECO_WIRES) pieces $(MECO_BUILD)/wires.def $(MECO_BUILD)/changed_nets.txt $(MECO_BUILD)/pieces.txt
	$(MECO_ENV) $(call run_layout,flow/meco_eco.tcl,$(MECO_BUILD)/logs/eco.log)

$(MECO_BUILD)/eco.def: $(MECO_BUILD)/eco.odb ;

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
$(MECO_BUILD)/final.stamp: $(MECO_BUILD)/eco.stamp FORCE
	$(call stamp,flow/final.tcl $(MECO_COMMON) $<)

$(MECO_BUILD)/final.odb: $(MECO_BUILD)/final.stamp $(MECO_BUILD)/eco.odb
	FLOW_BUILD=$(MECO_BUILD) $(call run_layout,flow/final.tcl,$(MECO_BUILD)/logs/final.log)

$(MECO_BUILD)/final.def $(MECO_BUILD)/final.v: $(MECO_BUILD)/final.odb ;

$(MECO_BUILD)/gds.stamp: $(MECO_BUILD)/final.stamp FORCE
	$(call stamp,flow/gds.py tools/flow.mk $<)

$(MECO_BUILD)/final.gds: $(MECO_BUILD)/gds.stamp $(MECO_BUILD)/final.def
	python3 flow/gds.py $(MECO_BUILD)/final.def $@ > $(MECO_BUILD)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(MECO_BUILD)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
$(eval $(call view_rules,$(MECO_BUILD),FLOW_BUILD=$(MECO_BUILD)))
views: meco-views

update-meco-views: $(addprefix $(MECO_BUILD)/views/,$(VIEWS_COMMITTED))
	@mkdir -p views/release-1.3
	cp $^ views/release-1.3/

# CHANGES
# Cells added, removed, resized and moved, and nets rerouted, from the final DEFs of releases 1.2 and 1.3.
meco-report:
	python3 flow/splice_report.py $(SPARES_BUILD)/final.def $(MECO_BUILD)/final.def

# TIMING BEFORE AND AFTER
# The start-match registers and the worst paths of releases 1.2 and 1.3, each from its routed final database.
meco-timing:
	for build in $(SPARES_BUILD) $(MECO_BUILD); do \
	    FLOW_BUILD=$$build $(call run_layout,flow/meco_timing.tcl,$$build/logs/meco_timing.log); done
	@grep -A3 -E '^(setup|hold) at' $(MECO_BUILD)/reports/fix_timing.txt | head -40

# PICTURE
# The region of the changed nets: cells of release 1.2 in grey, the spares used framed, wiring cut away in red,
# stubs in orange and new wiring by layer. It reads the final DEFs as they stand and never starts the flow.
meco-picture:
	cd flow && python3 meco_picture.py ../$(SPARES_BUILD)/final.def ../$(MECO_BUILD)/final.def ../$(MECO_BUILD)/changes.tsv \
	    ../runs/scd_meco.png --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(MECO_LEFS) \
	    $(foreach memory,fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(memory).lef)

endif
