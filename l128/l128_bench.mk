# BENCH OF THE DERIVATIVE
# The patched bench at each size of the search engine: scd_l128 at 128 lanes, scd at 64 lanes on the patched RTL
# and on release 1.3's with the mends of releases 3.1 and 3.2, and scd at 32 lanes for the short runs. Every run must end with the verdict and print the
# outcome that l128/verdicts.tsv wrote down for its build before the first run.
L128_BENCH_DESIGN := l128/design.json
L128_BENCH_TABLE := l128/verdicts.tsv
L128_BENCH_CHECK = python3 checks/l128_bench.py --parallel 2
L128_BENCH_SOURCES = $(addprefix $(L128_SRC)/,$(MODELS)) $(1) $(addprefix $(L128_SRC)/,$(BENCH_FILES))
L128_SHORT_RUNS := +test=workload +test=bins +test=settings
L128_GOALS := --most analysis_cycles=396000 --least pixels_per_cycle=1 --least candidates_per_cycle=0.95

.PHONY: l128-bench l128-bench-short l128-bench-64 l128-bench-bad l128-bench-64-bad l128-mutants l128-mutants-bad

define l128_bench_build
	@mkdir -p $(1)
	verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --x-assign unique --x-initial unique --top-module scd_tb \
	    $(3) -Mdir $(1)/obj $(2) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# At 128 lanes the compiler's default optimization spends about a quarter of an hour on the design's evaluation
# code; -O1 takes well under a minute, and the runs are as fast and their logs the same.
L128_BENCH_FAST := OPT_FAST=-O1

build/l128/bench-128/obj/Vscd_tb: $(L128_SRC)/applied.stamp
	$(call l128_bench_build,build/l128/bench-128,$(call L128_BENCH_SOURCES,$(L128_RTL)),+define+SCD_L128 \
	    -MAKEFLAGS $(L128_BENCH_FAST))

build/l128/bench-32/obj/Vscd_tb: $(L128_SRC)/applied.stamp
	$(call l128_bench_build,build/l128/bench-32,$(call L128_BENCH_SOURCES,$(L128_RTL)),+define+SCD_L32)

build/l128/bench-64/obj/Vscd_tb: $(L128_SRC)/applied.stamp
	$(call l128_bench_build,build/l128/bench-64,$(call L128_BENCH_SOURCES,$(L128_RTL)))

# The patched bench on release 1.3's RTL with the mend, and release 1.3's own bench with the mend on it.
build/l128/bench-1.3/obj/Vscd_tb: $(L128_SRC)/applied.stamp $(R31_SRC)/applied.stamp
	$(call l128_bench_build,build/l128/bench-1.3,$(call L128_BENCH_SOURCES,$(R31_RTL)))

build/l128/bench-ref/obj/Vscd_tb: $(R31_SRC)/applied.stamp
	$(call l128_bench_build,build/l128/bench-ref,$(addprefix $(R31_SRC)/,$(MODELS)) $(R31_RTL) \
	    $(addprefix $(R31_SRC)/,$(BENCH_FILES)))

# RUNS AT 128 LANES
# The twelve runs of the design description, then each of the derivative's cases alone, with the figures held to
# the specification's goals.
l128-bench: build/l128/bench-128/obj/Vscd_tb
	$(L128_BENCH_CHECK) --binary $< --build lanes-128 --table $(L128_BENCH_TABLE) --design $(L128_BENCH_DESIGN) \
	    --cases $(L128_BENCH_DESIGN) --logs build/l128/bench-128/logs $(L128_GOALS) | tee build/l128/bench-128/verdicts.log

# SHORT RUNS AT 32 LANES
l128-bench-short: build/l128/bench-32/obj/Vscd_tb
	$(L128_BENCH_CHECK) --binary $< --build lanes-32 --table $(L128_BENCH_TABLE) $(addprefix --run ,$(L128_SHORT_RUNS)) \
	    --cases $(L128_BENCH_DESIGN) --logs build/l128/bench-32/logs $(L128_GOALS) | tee build/l128/bench-32/verdicts.log

# RUNS AT 64 LANES
# Release 1.3's runs give on the patched bench, with the patched RTL and with release 1.3's, logs equal to those of
# release 1.3's bench, so its verdicts and figures. The derivative's runs then give their table's verdicts on both.
l128-bench-64: build/l128/bench-ref/obj/Vscd_tb build/l128/bench-64/obj/Vscd_tb build/l128/bench-1.3/obj/Vscd_tb
	$(L128_BENCH_CHECK) --binary build/l128/bench-ref/obj/Vscd_tb --build release-1.3 --design $(MECO_BENCH_DESIGN) \
	    --logs build/l128/bench-ref/logs | tee build/l128/bench-ref/verdicts.log
	for build in 64 1.3; do \
	    $(L128_BENCH_CHECK) --binary build/l128/bench-$$build/obj/Vscd_tb --build release-1.3 \
	        --design $(MECO_BENCH_DESIGN) --same-as build/l128/bench-ref/logs --logs build/l128/bench-$$build/logs-1.3 \
	        | tee build/l128/bench-$$build/same.log; \
	done
	$(L128_BENCH_CHECK) --binary build/l128/bench-64/obj/Vscd_tb --build lanes-64 --table $(L128_BENCH_TABLE) \
	    --design $(L128_BENCH_DESIGN) --cases $(L128_BENCH_DESIGN) --logs build/l128/bench-64/logs \
	    | tee build/l128/bench-64/verdicts.log
	$(L128_BENCH_CHECK) --binary build/l128/bench-1.3/obj/Vscd_tb --build scd-1.3 --table $(L128_BENCH_TABLE) \
	    --design $(L128_BENCH_DESIGN) --cases $(L128_BENCH_DESIGN) --logs build/l128/bench-1.3/logs \
	    | tee build/l128/bench-1.3/verdicts.log

# BAD INPUTS
# A table that gives the fast pan at 128 lanes the marks of 64 lanes must fail on that run's outcome.
L128_BENCH_BAD := build/l128/bench-bad

l128-bench-bad: build/l128/bench-128/obj/Vscd_tb
	@mkdir -p $(L128_BENCH_BAD)
	@if $(L128_BENCH_CHECK) --binary $< --build lanes-128 --table tests/cases/l128_verdicts_lie.tsv \
	    --run +test=lanes_fast_pan --logs $(L128_BENCH_BAD)/logs > $(L128_BENCH_BAD)/table.log 2>&1; then \
	    cat $(L128_BENCH_BAD)/table.log; echo "the check passed a table that the run contradicts"; exit 1; fi
	@cat $(L128_BENCH_BAD)/table.log
	@grep -q '^bench        FAIL  +test=lanes_fast_pan on lanes-128: BENCH PASS in .* s, outcome .* expected lanes_fast_pan: +1,+0 none, +14,-2 none, -20,+3 cut' \
	    $(L128_BENCH_BAD)/table.log
	@! grep -q 'cannot run' $(L128_BENCH_BAD)/table.log

# A reference log of release 1.3 with one figure changed must fail the comparison at 64 lanes.
l128-bench-64-bad: build/l128/bench-64/obj/Vscd_tb
	@test -s build/l128/bench-ref/logs/test-workload_cases-splice_phase.log || { echo "no reference, make l128-bench-64 first"; exit 1; }
	@rm -rf $(L128_BENCH_BAD)/reference
	@mkdir -p $(L128_BENCH_BAD)/reference
	@sed -f tests/cases/l128_figure_changed.sed build/l128/bench-ref/logs/test-workload_cases-splice_phase.log \
	    > $(L128_BENCH_BAD)/reference/test-workload_cases-splice_phase.log
	@if $(L128_BENCH_CHECK) --binary $< --build release-1.3 --run '+test=workload +cases=splice_phase' \
	    --same-as $(L128_BENCH_BAD)/reference --logs $(L128_BENCH_BAD)/logs-64 > $(L128_BENCH_BAD)/same.log 2>&1; then \
	    cat $(L128_BENCH_BAD)/same.log; echo "the check passed a log that differs from the reference"; exit 1; fi
	@cat $(L128_BENCH_BAD)/same.log
	@grep -q '^same         FAIL  +test=workload +cases=splice_phase: the log differs from ' $(L128_BENCH_BAD)/same.log
	@! grep -q 'cannot run' $(L128_BENCH_BAD)/same.log

# MUTANTS OF THE SEARCH
# Each mutant changes one place of the patched RTL, in the pair logic or the loader's row pairs, and a case of the
# derivative's must fail on it at 128 lanes.
L128_MUTANTS_BUILD := build/l128/mutants
L128_MUTANTS = python3 checks/l128_mutants.py --source $(L128_SRC) --design $(L128_BENCH_DESIGN) --define SCD_L128 \
    --make-flag $(L128_BENCH_FAST) --parallel 2 --jobs 1

l128-mutants: $(L128_SRC)/applied.stamp
	@mkdir -p $(L128_MUTANTS_BUILD)/logs
	$(L128_MUTANTS) tests/mutants/l128.tsv --build $(L128_MUTANTS_BUILD)/run | tee $(L128_MUTANTS_BUILD)/logs/mutants.log

# A mutant that changes nothing must survive and fail the check.
l128-mutants-bad: $(L128_SRC)/applied.stamp
	@mkdir -p $(L128_MUTANTS_BUILD)/logs
	@if $(L128_MUTANTS) tests/cases/l128_mutant_unseen.tsv --build $(L128_MUTANTS_BUILD)/unseen \
	    > $(L128_MUTANTS_BUILD)/logs/unseen.log 2>&1; then \
	    cat $(L128_MUTANTS_BUILD)/logs/unseen.log; echo "the check passed a mutant that no run can see"; exit 1; fi
	@cat $(L128_MUTANTS_BUILD)/logs/unseen.log
	@grep -q '^mutants      FAIL  01 rtl/.*survives every run' $(L128_MUTANTS_BUILD)/logs/unseen.log
	@! grep -q 'cannot run' $(L128_MUTANTS_BUILD)/logs/unseen.log
