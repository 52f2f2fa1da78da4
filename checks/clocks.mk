# CLOCK ARRIVALS
# Insertion delay of both clocks at the registers and at each memory's clock pins, at SS and FF, each corner
# in a session of its own on the final database and the parasitics view. Like the other checks it reads
# what the flow left and builds none of it. The integration notes quote it.
CLOCKS_BUILD := build/clocks
CLOCKS_DB = $(FLOW_BUILD)/final.odb
CLOCKS_SPEF = $(FLOW_BUILD)/views/scd_$(1).spef
CLOCKS_RUN := run_layout
CLOCKS_COMMAND = $(LAYOUT_COMMAND)

.PHONY: clock-report clock-report-bad

$(CLOCKS_BUILD)/%.txt: FORCE
	@mkdir -p $(CLOCKS_BUILD)
	CLOCK_CORNER=$* CLOCK_DB=$(CLOCKS_DB) CLOCK_SPEF=$(call CLOCKS_SPEF,$*) CLOCK_REPORT=$@ \
	    $(call $(CLOCKS_RUN),checks/clock_arrivals.tcl,$(CLOCKS_BUILD)/$*.log)

clock-report: $(CLOCKS_BUILD)/slow.txt $(CLOCKS_BUILD)/fast.txt
	@cat $^

# FAILING CASE
# A slow parasitics view that stops at a net boundary halfway reads without an error. The report must fail on
# the clock nets that it lacks, and on nothing else.
CLOCKS_CASES := $(CLOCKS_BUILD)/cases

clock-report-bad:
	@mkdir -p $(CLOCKS_CASES)
	python3 tests/cases/spef_cut_short.py $(call CLOCKS_SPEF,slow) $(CLOCKS_CASES)/cut_short.spef
	@if CLOCK_CORNER=slow CLOCK_DB=$(CLOCKS_DB) CLOCK_SPEF=$(CLOCKS_CASES)/cut_short.spef CLOCK_REPORT=$(CLOCKS_CASES)/cut_short.txt \
	    $(CLOCKS_COMMAND) checks/clock_arrivals.tcl > $(CLOCKS_CASES)/cut_short.log 2>&1; then \
	    tail -n 20 $(CLOCKS_CASES)/cut_short.log; echo "the report passed a parasitics view cut short"; exit 1; fi
	@grep -E 'FAIL' $(CLOCKS_CASES)/cut_short.log
	@test "$$(grep -c '^[a-z]* *FAIL  ' $(CLOCKS_CASES)/cut_short.log)" = 1
	@grep -Eq '^parasitics   FAIL  [1-9][0-9]* of [0-9]+ clock nets without parasitics ' $(CLOCKS_CASES)/cut_short.log
	@rm -f $(CLOCKS_CASES)/cut_short.spef
