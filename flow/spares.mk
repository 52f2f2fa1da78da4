# RELEASE 1.2
# Spare-cell groups laid into the free rows of release 1.1.
SPARES_BUILD := build/spares

SPARES_COMMON := flow/spares_common.tcl flow/eco_common.tcl tools/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) tools/flow.mk

# The checks of release 1.2 run this makefile again with FLOW_BUILD pointing at its build; the release 1.0
# rules then serve alone.
ifneq ($(FLOW_BUILD),$(SPARES_BUILD))

.PHONY: spares-mix spares-estimate spares spares-views spares-report spares-picture spares-fix-plan update-spares-views

spares-mix: $(SPARES_BUILD)/mix.txt
spares-estimate: $(SPARES_BUILD)/estimate.txt
spares: $(SPARES_BUILD)/final.gds
spares-views: $(call view_files,$(SPARES_BUILD))

# MIX
# Masters of release 1.1's netlist change and of release 1.0's control logic, and where the control units lie.
$(SPARES_BUILD)/mix.stamp: $(SPLICE_BUILD)/target.stamp FORCE
	$(call stamp,flow/spares_mix.tcl flow/splice_common.tcl $(SPARES_COMMON) $<)

$(SPARES_BUILD)/mix.txt: $(SPARES_BUILD)/mix.stamp $(SPLICE_BUILD)/target.v
	@mkdir -p $(SPARES_BUILD)/logs
	$(SPLICE_ENV) SPARES_MIX=$@ $(call run_layout,flow/spares_mix.tcl,$(SPARES_BUILD)/logs/spares_mix.log)
	@cat $@

# ESTIMATE AND STAGE
# The groups are counted in a scratch copy of release 1.1's routed database, then laid into it.
$(SPARES_BUILD)/estimate.stamp: $(SPLICE_BUILD)/final.stamp FORCE
	$(call stamp,flow/spares_estimate.tcl $(SPARES_COMMON) $<)

$(SPARES_BUILD)/estimate.txt: $(SPARES_BUILD)/estimate.stamp $(SPLICE_BUILD)/final.odb
	@mkdir -p $(SPARES_BUILD)/logs
	FLOW_BUILD=$(SPARES_BUILD) SPARES_START=$(SPLICE_BUILD)/final.odb \
	    $(call run_layout,flow/spares_estimate.tcl,$(SPARES_BUILD)/logs/spares_estimate.log)
	@cat $@

$(SPARES_BUILD)/eco.stamp: $(SPARES_BUILD)/estimate.stamp FORCE
	$(call stamp,flow/spares.tcl $(SPARES_COMMON) $<)

$(SPARES_BUILD)/eco.odb: $(SPARES_BUILD)/eco.stamp $(SPARES_BUILD)/estimate.txt
	FLOW_BUILD=$(SPARES_BUILD) SPARES_START=$(SPLICE_BUILD)/final.odb \
	    $(call run_layout,flow/spares.tcl,$(SPARES_BUILD)/logs/eco.log)

$(SPARES_BUILD)/eco.def: $(SPARES_BUILD)/eco.odb ;

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
$(SPARES_BUILD)/final.stamp: $(SPARES_BUILD)/eco.stamp FORCE
	$(call stamp,flow/final.tcl $(SPARES_COMMON) $<)

$(SPARES_BUILD)/final.odb: $(SPARES_BUILD)/final.stamp $(SPARES_BUILD)/eco.odb
	FLOW_BUILD=$(SPARES_BUILD) $(call run_layout,flow/final.tcl,$(SPARES_BUILD)/logs/final.log)

$(SPARES_BUILD)/final.def $(SPARES_BUILD)/final.v: $(SPARES_BUILD)/final.odb ;

$(SPARES_BUILD)/gds.stamp: $(SPARES_BUILD)/final.stamp FORCE
	$(call stamp,flow/gds.py tools/flow.mk $<)

$(SPARES_BUILD)/final.gds: $(SPARES_BUILD)/gds.stamp $(SPARES_BUILD)/final.def
	python3 flow/gds.py $(SPARES_BUILD)/final.def $@ > $(SPARES_BUILD)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(SPARES_BUILD)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
$(eval $(call view_rules,$(SPARES_BUILD),FLOW_BUILD=$(SPARES_BUILD)))
views: spares-views

update-spares-views: $(addprefix $(SPARES_BUILD)/views/,$(VIEWS_COMMITTED))
	@mkdir -p views/release-1.2
	cp $^ views/release-1.2/

# FIRST METAL-ONLY CHANGE
# Figures for the planned fix from the final database of release 1.2: where the core reset enters the start
# match, the timing with its arcs taken out, and the nearest spares. It changes nothing.
spares-fix-plan: $(SPARES_BUILD)/final.odb
	FLOW_BUILD=$(SPARES_BUILD) $(call run_layout,flow/spares_fix_plan.tcl,$(SPARES_BUILD)/logs/spares_fix_plan.log)
	@cat $(SPARES_BUILD)/reports/fix_plan.txt

# CHANGES
# Cells added, removed, resized and moved, and nets rerouted, from the final DEFs of releases 1.1 and 1.2.
spares-report:
	python3 flow/splice_report.py $(SPLICE_BUILD)/final.def $(SPARES_BUILD)/final.def

# PICTURE
# Cells of release 1.1 in grey, memories darker, removed cells as orange outlines; spare logic blue, spare
# flip-flops magenta, tie cells green and each spare group framed in black. It reads the final DEFs as they
# stand and never starts the flow.
spares-picture:
	cd flow && python3 spares_picture.py ../$(SPLICE_BUILD)/final.def ../$(SPARES_BUILD)/final.def ../runs/scd_spares.png \
	    --scale 3 --lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(foreach memory,fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(memory).lef)

endif
