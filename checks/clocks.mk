# CLOCK ARRIVALS
# Insertion delay of both clocks at the registers and at each memory's clock pins, at SS and FF, each corner
# in a session of its own on the final database and the parasitics view. Like the other checks it reads
# what the flow left and builds none of it. The integration notes quote it.
CLOCKS_BUILD := build/clocks

.PHONY: clock-report

$(CLOCKS_BUILD)/%.txt: FORCE
	@mkdir -p $(CLOCKS_BUILD)
	CLOCK_CORNER=$* CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_SPEF=$(FLOW_BUILD)/views/scd_$*.spef CLOCK_REPORT=$@ \
	    $(call run_layout,checks/clock_arrivals.tcl,$(CLOCKS_BUILD)/$*.log)

clock-report: $(CLOCKS_BUILD)/slow.txt $(CLOCKS_BUILD)/fast.txt
	@cat $^
