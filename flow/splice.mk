# RELEASE 1.1
# The splice-point change: the patches in eco/ applied to a copy of the release 1.0 sources, the patched RTL
# synthesized, and the result laid into the routed database of release 1.0 by one ECO stage. Release 1.0
# keeps its own folder and rebuilds as before.
SPLICE_BUILD := build/splice
SPLICE_SRC := $(SPLICE_BUILD)/src
SPLICE_PATCHES := eco/rtl.patch eco/bench.patch
SPLICE_RTL = $(addprefix $(SPLICE_SRC)/,$(RTL_FILES))
SPLICE_ENV = FLOW_BUILD=$(SPLICE_BUILD) RELEASE_BUILD=$(FLOW_BUILD)
SPLICE_COMMON := flow/splice_common.tcl flow/eco_common.tcl tools/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) tools/flow.mk

# The checks of release 1.1 run this makefile again with FLOW_BUILD pointing at the ECO build; the release 1.0
# rules then serve alone.
ifneq ($(FLOW_BUILD),$(SPLICE_BUILD))

.PHONY: splice-src splice-synth splice-estimate splice splice-views splice-picture splice-report update-splice-views \
    record-splice-frozen

splice-src: $(SPLICE_SRC)/applied.stamp
splice-synth: $(SPLICE_BUILD)/synth.v
splice-estimate: $(SPLICE_BUILD)/estimate.txt
splice: $(SPLICE_BUILD)/final.gds
splice-views: $(call view_files,$(SPLICE_BUILD))

# PATCHED SOURCES
$(SPLICE_BUILD)/src.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*.sv models/*.sv)) $(CONSTRAINTS) $(SPLICE_PATCHES))

$(SPLICE_SRC)/applied.stamp: $(SPLICE_BUILD)/src.stamp
	rm -rf $(SPLICE_SRC)
	mkdir -p $(SPLICE_SRC)
	cp -r rtl tb models constraints $(SPLICE_SRC)/
	for patch in $(SPLICE_PATCHES); do patch -s -p1 -d $(SPLICE_SRC) --no-backup-if-mismatch < $$patch; done
	cp $< $@

# SYNTHESIS
# The same script and settings as release 1.0, on the patched RTL.
$(SPLICE_BUILD)/synth.stamp: $(SPLICE_SRC)/applied.stamp FORCE
	$(call stamp,$(SPLICE_RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(SPLICE_BUILD)/synth.v: export SYNTH_RTL = $(SPLICE_RTL)
$(SPLICE_BUILD)/synth.v: export SYNTH_NETLIST = $(SPLICE_BUILD)/synth.v
$(SPLICE_BUILD)/synth.v: export SYNTH_REPORTS = $(SPLICE_BUILD)/reports
$(SPLICE_BUILD)/synth.v: $(SPLICE_BUILD)/synth.stamp
	@mkdir -p $(SPLICE_BUILD)/logs $(SPLICE_BUILD)/reports
	$(call synthesize,$(SPLICE_BUILD)/logs/synth.log)

# ECO STAGES
# The scan links of release 1.0, the patched netlist with the same scan swap and links, a count of what the
# change brings and removes before any placement, and the ECO itself on the routed database.
$(SPLICE_BUILD)/links.stamp: $(FLOW_BUILD)/final.stamp FORCE
	$(call stamp,flow/splice_links.tcl $(SPLICE_COMMON) $<)

$(SPLICE_BUILD)/scan_links.tsv: $(SPLICE_BUILD)/links.stamp $(FLOW_BUILD)/final.odb
	@mkdir -p $(SPLICE_BUILD)/logs
	$(SPLICE_ENV) $(call run_layout,flow/splice_links.tcl,$(SPLICE_BUILD)/logs/splice_links.log)

$(SPLICE_BUILD)/target.stamp: $(SPLICE_BUILD)/synth.stamp $(SPLICE_BUILD)/links.stamp FORCE
	$(call stamp,flow/splice_target.tcl $(SPLICE_COMMON) $(filter-out FORCE,$^))

$(SPLICE_BUILD)/target.v: $(SPLICE_BUILD)/target.stamp $(SPLICE_BUILD)/synth.v $(SPLICE_BUILD)/scan_links.tsv
	$(SPLICE_ENV) $(call run_layout,flow/splice_target.tcl,$(SPLICE_BUILD)/logs/splice_target.log)

$(SPLICE_BUILD)/estimate.stamp: $(SPLICE_BUILD)/target.stamp FORCE
	$(call stamp,flow/splice_estimate.tcl $(SPLICE_COMMON) $<)

$(SPLICE_BUILD)/estimate.txt: $(SPLICE_BUILD)/estimate.stamp $(SPLICE_BUILD)/target.v
	$(SPLICE_ENV) $(call run_layout,flow/splice_estimate.tcl,$(SPLICE_BUILD)/logs/splice_estimate.log)
	@cat $@

$(SPLICE_BUILD)/eco.stamp: $(SPLICE_BUILD)/estimate.stamp FORCE
	$(call stamp,flow/splice_eco.tcl $(SPLICE_COMMON) $<)

$(SPLICE_BUILD)/eco.odb: $(SPLICE_BUILD)/eco.stamp $(SPLICE_BUILD)/estimate.txt
	$(SPLICE_ENV) $(call run_layout,flow/splice_eco.tcl,$(SPLICE_BUILD)/logs/eco.log)

$(SPLICE_BUILD)/eco.def: $(SPLICE_BUILD)/eco.odb ;

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
# The final stage and the GDS merge of release 1.0 serve unchanged.
$(SPLICE_BUILD)/final.stamp: $(SPLICE_BUILD)/eco.stamp FORCE
	$(call stamp,flow/final.tcl $(SPLICE_COMMON) $<)

$(SPLICE_BUILD)/final.odb: $(SPLICE_BUILD)/final.stamp $(SPLICE_BUILD)/eco.odb
	$(SPLICE_ENV) $(call run_layout,flow/final.tcl,$(SPLICE_BUILD)/logs/final.log)

$(SPLICE_BUILD)/final.def $(SPLICE_BUILD)/final.v: $(SPLICE_BUILD)/final.odb ;

$(SPLICE_BUILD)/gds.stamp: $(SPLICE_BUILD)/final.stamp FORCE
	$(call stamp,flow/gds.py tools/flow.mk $<)

$(SPLICE_BUILD)/final.gds: $(SPLICE_BUILD)/gds.stamp $(SPLICE_BUILD)/final.def
	python3 flow/gds.py $(SPLICE_BUILD)/final.def $@ > $(SPLICE_BUILD)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(SPLICE_BUILD)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# make views builds the views of both releases.
$(eval $(call view_rules,$(SPLICE_BUILD),FLOW_BUILD=$(SPLICE_BUILD)))
views: splice-views

update-splice-views: $(addprefix $(SPLICE_BUILD)/views/,$(VIEWS_COMMITTED))
	cp $^ views/release-1.1/

# FROZEN CELLS
# Names each cell of release 1.0 that the ECO removed or moved, with its reason, for the sign-off's [frozen]
# table. Only after a deliberate change of the ECO.
record-splice-frozen: $(SPLICE_BUILD)/final.def
	python3 flow/splice_frozen.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $< eco/frozen.toml

# CHANGES
# Cells added, removed, resized and moved, and nets rerouted, from the final DEFs of both releases.
splice-report:
	python3 flow/splice_report.py $(FLOW_BUILD)/final.def $(SPLICE_BUILD)/final.def

# PICTURE
# Cells of release 1.0 in grey, memories darker, removed cells as orange outlines; new flip-flops magenta, new
# gates blue and new buffers green. It reads the final DEFs as they stand and never starts the flow.
splice-picture:
	cd flow && python3 splice_picture.py ../$(FLOW_BUILD)/final.def ../$(SPLICE_BUILD)/final.def ../runs/scd_splice_eco.png \
	    --scale 3 --lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(foreach memory,fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(memory).lef)

endif
