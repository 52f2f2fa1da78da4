# BENCH OF THE RESPIN
# Release 1.3's bench on the respin's RTL with the gate checks bound in, against the same bench on release 1.3's
# RTL, both with the mends of releases 3.1 and 3.2 (the reference tree of r31/r31.mk). The runs are the bench's
# twelve tests alone, the runs of the design descriptions of releases 1.1 and 1.3, and each of their cases alone.
# Every run must pass, its log must equal the reference's line for line, and every memory clock gate must be open in
# exactly the cycles in which its memory is read or written. The respin's own case then rejects starts of frame
# while the downscaler writes a frame's last tiles, which moves the open thumbnail under those writes and which no
# run of release 1.3's bench does.
LP_BENCH := $(LP_BUILD)/bench
LP_BENCH_REF := $(LP_BUILD)/bench-ref
LP_BENCH_REJECT := $(LP_BUILD)/bench-reject
LP_BENCH_BAD := $(LP_BUILD)/bench-bad
LP_BENCH_PIN_CHECK := tb/lp_gate_check.sv
LP_BENCH_ENABLE_CHECK := tb/lp_enable_check.sv
LP_BENCH_OWN_FILES = $(addprefix $(LP_SRC)/,$(LP_BENCH_ENABLE_CHECK) $(LP_BENCH_PIN_CHECK))
LP_BENCH_SOURCES = $(addprefix $(LP_SRC)/,$(MODELS)) $(LP_RTL) $(addprefix $(LP_SRC)/,$(BENCH_FILES)) \
    $(LP_BENCH_OWN_FILES)
LP_BENCH_CHECK = python3 checks/lp_bench.py --parallel 4
LP_BENCH_RUNS = $(addprefix --test ,$(BENCH_TESTS)) --design eco/design.json --design $(MECO_BENCH_DESIGN) \
    --design $(R31_BENCH_DESIGN)
LP_WORKLOAD_RUN := +test=workload +cases=splice_phase

.PHONY: lp-lint lp-bench lp-bench-bad lp-gate-counts

# $(call lp_bench_build,FOLDER,TOP,SOURCES)
define lp_bench_build
	@mkdir -p $(1)
	verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --x-assign unique --x-initial unique --top-module $(2) \
	    -Mdir $(1)/obj $(3) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# LINT
lp-lint: $(LP_SRC)/applied.stamp
	@mkdir -p $(LP_BUILD)/lint
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module scd $(addprefix $(LP_SRC)/,$(MODELS)) $(LP_RTL) \
	    > $(LP_BUILD)/lint/lint.log 2>&1 || { cat $(LP_BUILD)/lint/lint.log; exit 1; }
	@echo "lint clean: scd with the respin's patch"

# BUILDS
$(LP_BENCH)/obj/Vscd_tb: $(LP_SRC)/applied.stamp
	$(call lp_bench_build,$(LP_BENCH),scd_tb,$(LP_BENCH_SOURCES))

$(LP_BENCH_REF)/obj/Vscd_tb: $(R31_SRC)/applied.stamp
	$(call lp_bench_build,$(LP_BENCH_REF),scd_tb,$(addprefix $(R31_SRC)/,$(MODELS)) $(R31_RTL) \
	    $(addprefix $(R31_SRC)/,$(BENCH_FILES)))

$(LP_BENCH_REJECT)/obj/Vlp_reject_tb: $(LP_SRC)/applied.stamp
	$(call lp_bench_build,$(LP_BENCH_REJECT),lp_reject_tb,$(addprefix $(LP_SRC)/,$(MODELS)) $(LP_RTL) \
	    $(LP_BENCH_OWN_FILES) $(LP_SRC)/tb/lp_reject_tb.sv)

# RUNS
# The respin's copy of the locked bench must be the reference's, file for file. The own case must meet a reject with
# a tile access due in at least one cycle.
lp-bench: $(LP_BENCH)/obj/Vscd_tb $(LP_BENCH_REF)/obj/Vscd_tb $(LP_BENCH_REJECT)/obj/Vlp_reject_tb
	@for file in $(BENCH_FILES); do \
	    cmp $(LP_SRC)/$$file $(R31_SRC)/$$file || { echo "bench: $$file differs from the reference's"; exit 1; }; done
	$(LP_BENCH_CHECK) --binary $(LP_BENCH_REF)/obj/Vscd_tb --logs $(LP_BENCH_REF)/logs $(LP_BENCH_RUNS) \
	    | tee $(LP_BENCH_REF)/verdicts.log
	$(LP_BENCH_CHECK) --binary $(LP_BENCH)/obj/Vscd_tb --logs $(LP_BENCH)/logs --same-as $(LP_BENCH_REF)/logs \
	    --counts $(LP_BENCH)/gates --report '$(LP_WORKLOAD_RUN)' $(LP_BENCH_RUNS) | tee $(LP_BENCH)/verdicts.log
	$(LP_BENCH_CHECK) --binary $(LP_BENCH_REJECT)/obj/Vlp_reject_tb --logs $(LP_BENCH_REJECT)/logs --run +case=reject \
	    --counts $(LP_BENCH_REJECT)/gates | tee $(LP_BENCH_REJECT)/verdicts.log
	@grep -E '^lp-reject +[1-9][0-9]* cycles with a reject and a tile access due next$$' \
	    $(LP_BENCH_REJECT)/logs/case-reject.log

# GATE COUNTS
# Cycles, access cycles and open cycles of each memory on the sign-off workload, from the last lp-bench.
LP_WORKLOAD_COUNTS = $(LP_BENCH)/gates/$(subst $(space),_,$(subst =,-,$(subst +,,$(LP_WORKLOAD_RUN)))).gates

lp-gate-counts:
	@test -s $(LP_WORKLOAD_COUNTS) || { echo "no gate counts, make lp-bench first"; exit 1; }
	@cat $(LP_WORKLOAD_COUNTS)

# FAILING CASES
# A histogram gate that opens a cycle after each access, and a record store gate stuck open. Each is applied to a
# copy of the respin's sources, and the workload run must stop at the named assertion: on the memory's clock pin
# with the pin check alone, and on the enable register with both checks.
LP_BENCH_CASES := hist_engine:lp_gate_late:access_clock_pulse:access_enable_open \
    gop_restructurer:lp_gate_open:clock_pulse_access:enable_open_access

lp-bench-bad: $(LP_SRC)/applied.stamp
	@failed=0; \
	for bad in $(LP_BENCH_CASES); do \
	    unit=$${bad%%:*}; rest=$${bad#*:}; edit=$${rest%%:*}; labels=$${rest#*:}; folder=$(LP_BENCH_BAD)/$$edit; \
	    rm -rf $$folder; mkdir -p $$folder; cp -r $(LP_SRC)/rtl $(LP_SRC)/models $(LP_SRC)/tb $$folder/; \
	    sed -f tests/cases/$$edit.sed $(LP_SRC)/rtl/$$unit.sv > $$folder/rtl/$$unit.sv; \
	    if cmp -s $(LP_SRC)/rtl/$$unit.sv $$folder/rtl/$$unit.sv; then \
	        echo "bench        FAIL  $$edit changes nothing"; failed=$$((failed + 1)); continue; fi; \
	    for checks in pins:$${labels%%:*} enables:$${labels#*:}; do \
	        build=$${checks%%:*}; label=$${checks#*:}; own=$(LP_BENCH_PIN_CHECK); \
	        if [ $$build = enables ]; then own="$$own $(LP_BENCH_ENABLE_CHECK)"; fi; \
	        mkdir -p $$folder/$$build; \
	        if ! verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --x-assign unique --x-initial unique \
	            --top-module scd_tb -Mdir $$folder/$$build/obj $(addprefix $$folder/,$(MODELS)) \
	            $(addprefix $$folder/,$(patsubst $(LP_SRC)/%,%,$(LP_RTL))) $(addprefix $$folder/,$(BENCH_FILES)) \
	            $$(for file in $$own; do echo $$folder/$$file; done) > $$folder/$$build.log 2>&1; then \
	            echo "bench        FAIL  $$edit: the bench does not build, $$folder/$$build.log"; \
	            failed=$$((failed + 1)); continue; fi; \
	        $(LP_BENCH_CHECK) --binary $$folder/$$build/obj/Vscd_tb --logs $$folder/$$build/logs \
	            --run '$(LP_WORKLOAD_RUN)' --fails-at $$label || failed=$$((failed + 1)); \
	    done; \
	done; \
	test $$failed -eq 0
