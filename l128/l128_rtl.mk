# DERIVATIVE RTL
# The derivative's sources linted at every size of the search engine, and their 64-lane build proved equal to
# release 1.3's, register by register, each check with its failing case.
L128_RTL_BUILD := build/rtl128
L128_RTL_FILES = $(addprefix $(L128_SRC)/,$(RTL_FILES) rtl/scd_l128.sv)
L128_RTL_64 = $(addprefix $(L128_SRC)/,$(RTL_FILES))
L128_LINT = verilator --lint-only -Wall -Wno-UNUSEDSIGNAL $(addprefix $(L128_SRC)/,$(MODELS)) $(L128_RTL_FILES)
L128_LANES := 32 64 128
L128_LANES_BAD := tests/cases/l128_lanes_bad.txt
L128_SIZE_MESSAGE := LANES must be 32, 64 or 128

.PHONY: l128-lint l128-equal-64 l128-equal-64-bad l128-trial-synth

# LINT
# Each accepted size and the derivative's top lint clean. Each size of the failing case must stop elaboration with
# the search engine's message, not with any other fault.
l128-lint: $(L128_SRC)/applied.stamp
	@mkdir -p $(L128_RTL_BUILD)/lint
	@for lanes in $(L128_LANES); do \
	    $(L128_LINT) --top-module scd -GLANES=$$lanes > $(L128_RTL_BUILD)/lint/lanes-$$lanes.log 2>&1 \
	        || { cat $(L128_RTL_BUILD)/lint/lanes-$$lanes.log; echo "lint: scd at LANES = $$lanes is not clean"; exit 1; }; \
	    echo "lint clean: scd at LANES = $$lanes"; \
	done
	@$(L128_LINT) --top-module scd_l128 > $(L128_RTL_BUILD)/lint/scd_l128.log 2>&1 \
	    || { cat $(L128_RTL_BUILD)/lint/scd_l128.log; echo "lint: scd_l128 is not clean"; exit 1; }
	@echo "lint clean: scd_l128"
	@test -s $(L128_LANES_BAD) || { echo "lint: no size in $(L128_LANES_BAD)"; exit 1; }
	@for lanes in $$(cat $(L128_LANES_BAD)); do \
	    log=$(L128_RTL_BUILD)/lint/bad-$$lanes.log; \
	    if $(L128_LINT) --top-module scd -GLANES=$$lanes > $$log 2>&1; then \
	        echo "lint: scd elaborated at LANES = $$lanes"; exit 1; fi; \
	    grep -q '$(L128_SIZE_MESSAGE)' $$log || { cat $$log; echo "lint: LANES = $$lanes failed for another reason"; exit 1; }; \
	    echo "elaboration stops at LANES = $$lanes: $(L128_SIZE_MESSAGE)"; \
	done

# EQUAL AT 64 LANES
# Release 1.3's RTL and the derivative's at LANES = 64, both with the mends of releases 3.1 and 3.2, each
# synthesized with the flow's script and constraints, are proved equal register by register, and the derivative's
# netlist also against release 1.3's RTL with the mends.
L128_EQUAL := $(L128_RTL_BUILD)/equal-64
L128_EQUAL_BAD := $(L128_RTL_BUILD)/equal-64-bad
L128_EQUAL_CASE := tests/cases/l128_equal_64_bad.sed

$(L128_EQUAL)/golden/synth.v: $(R31_SRC)/applied.stamp
	rm -rf $(@D)
	mkdir -p $(@D)/reports
	SYNTH_TOP=scd SYNTH_RTL="$(R31_RTL)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	    $(call synthesize,$(@D)/synth.log)

l128-equal-64: $(L128_SRC)/applied.stamp $(L128_EQUAL)/golden/synth.v
	rm -rf $(L128_EQUAL)/patched
	mkdir -p $(L128_EQUAL)/patched/reports
	SYNTH_TOP=scd SYNTH_RTL="$(L128_RTL_64)" SYNTH_NETLIST=$(L128_EQUAL)/patched/synth.v \
	    SYNTH_REPORTS=$(L128_EQUAL)/patched/reports $(call synthesize,$(L128_EQUAL)/patched/synth.log)
	$(MAKE) --no-print-directory synthesis-equivalence EQUIV_DIR=$(L128_EQUAL)/proof EQUIV_TOP=scd \
	    EQUIV_GOLDEN=$(L128_EQUAL)/golden/synth.v EQUIV_SYNTH_NETLIST=$(L128_EQUAL)/patched/synth.v \
	    EQUIV_GOLDEN_RTL="$(R31_RTL)"

# The failing case changes one constant of the 64-lane schedule (the block loads that set the pass gap). The proof
# must find the sources changed and end as not equal, with differing points named.
l128-equal-64-bad: $(L128_SRC)/applied.stamp $(L128_EQUAL)/golden/synth.v
	rm -rf $(L128_EQUAL_BAD)
	mkdir -p $(L128_EQUAL_BAD)/reports
	cp -r $(L128_SRC)/rtl $(L128_EQUAL_BAD)/rtl
	sed -i -f $(L128_EQUAL_CASE) $(L128_EQUAL_BAD)/rtl/*.sv
	@test "$$(diff -r $(L128_SRC)/rtl $(L128_EQUAL_BAD)/rtl | grep -c '^>')" = 1 \
	    || { echo "equivalence: $(L128_EQUAL_CASE) must change exactly one line"; exit 1; }
	SYNTH_TOP=scd SYNTH_RTL="$(addprefix $(L128_EQUAL_BAD)/,$(RTL_FILES))" SYNTH_NETLIST=$(L128_EQUAL_BAD)/synth.v \
	    SYNTH_REPORTS=$(L128_EQUAL_BAD)/reports $(call synthesize,$(L128_EQUAL_BAD)/synth.log)
	@if $(MAKE) --no-print-directory synthesis-equivalence EQUIV_DIR=$(L128_EQUAL_BAD)/proof EQUIV_TOP=scd \
	    EQUIV_GOLDEN=$(L128_EQUAL)/golden/synth.v EQUIV_SYNTH_NETLIST=$(L128_EQUAL_BAD)/synth.v \
	    EQUIV_GOLDEN_RTL="$(R31_RTL)" > $(L128_EQUAL_BAD)/proof.log 2>&1; then \
	    tail -n 5 $(L128_EQUAL_BAD)/proof.log; echo "equivalence passed a changed 64-lane schedule"; exit 1; fi
	@grep -E 'Found difference|Verdict' $(L128_EQUAL_BAD)/proof.log | cut -c1-200
	@grep -q 'Found difference for' $(L128_EQUAL_BAD)/proof.log
	@grep -q 'Verdict: NOT-EQUIVALENT' $(L128_EQUAL_BAD)/proof.log

# TRIAL SYNTHESIS
# scd_l128 with the flow's script and constraints, in a folder of its own, for the cell count and the paths before
# any floorplan.
L128_TRIAL := $(L128_RTL_BUILD)/synth-128

l128-trial-synth: $(L128_SRC)/applied.stamp
	rm -rf $(L128_TRIAL)
	mkdir -p $(L128_TRIAL)/reports
	SYNTH_TOP=scd_l128 SYNTH_RTL="$(L128_RTL_FILES)" SYNTH_NETLIST=$(L128_TRIAL)/synth.v SYNTH_REPORTS=$(L128_TRIAL)/reports \
	    $(call synthesize,$(L128_TRIAL)/synth.log)
	@grep -E '^(cells|registers|area) ' $(L128_TRIAL)/reports/synth_results.txt
	@cat $(L128_TRIAL)/reports/synth_flavours.txt
