# SURVIVING MUTANTS OF THE DERIVATIVE
# Survivors of sign-off's mutant check on scd_l128. Two are shown at the ports by cases of the derivative's bench,
# and each case must fail on the RTL with that mutation, made by a sed script in tests/cases/. The extra reads of
# histogram macro 1 are proved equal to the RTL on a miter by k-induction.
L128_SURVIVORS_BUILD := build/l128-survivors-proof
L128_SURVIVORS_PROVE = python3 formal/prove.py --build $(L128_SURVIVORS_BUILD)
L128_SURVIVORS_BENCH = $(L128_BUILD)/survivors-bench

.PHONY: prove-l128-survivors prove-l128-survivors-bad l128-survivors-bench-bad

$(L128_SURVIVORS_BUILD)/mutants/hist_engine_mutant.sv: $(L128_SRC)/applied.stamp formal/hist_read_mutant.sed
	@mkdir -p $(dir $@) $(L128_SURVIVORS_BUILD)/logs
	sed -f formal/hist_read_mutant.sed $(L128_SRC)/rtl/hist_engine.sv > $@
	@test "$$(diff $(L128_SRC)/rtl/hist_engine.sv $@ | grep -c '^>')" -eq 2

prove-l128-survivors: $(L128_SURVIVORS_BUILD)/mutants/hist_engine_mutant.sv
	$(L128_SURVIVORS_PROVE) hist_read survivor

# FAILING CASE
# The mutant's extra reads given the address ahead of the count pipeline's reads must give a counterexample.
prove-l128-survivors-bad: $(L128_SURVIVORS_BUILD)/mutants/hist_engine_mutant.sv
	@mkdir -p $(L128_SURVIVORS_BUILD)/cases
	sed -f tests/cases/hist_read_address.sed $< > $(L128_SURVIVORS_BUILD)/cases/hist_engine_mutant.sv
	@! cmp -s $< $(L128_SURVIVORS_BUILD)/cases/hist_engine_mutant.sv
	$(L128_SURVIVORS_PROVE) hist_read bad --fails-at hist_read_miter.read_addresses

# CASES ON THE MUTATED RTL
# Each mutation is applied to a copy of the derivative's sources, and the run that holds its case must fail at
# 128 lanes. The same run on the copy without the mutation must pass, so that the failure is the mutant's.
L128_SURVIVOR_MUTANTS := none:none:lanes_narrow_column downscaler:l128_queue_col_bit3:lanes_narrow_column \
    none:none:lanes_store_group gop_restructurer:l128_group_count_bit2:lanes_store_group

l128-survivors-bench-bad: $(L128_SRC)/applied.stamp
	@failed=0; \
	for mutant in $(L128_SURVIVOR_MUTANTS); do \
	    module=$${mutant%%:*}; rest=$${mutant#*:}; edit=$${rest%%:*}; case=$${rest#*:}; \
	    folder=$(L128_SURVIVORS_BENCH)/$$edit; want="BENCH FAIL"; \
	    rm -rf $$folder; mkdir -p $$folder/logs; cp -r $(L128_SRC)/rtl $(L128_SRC)/models $(L128_SRC)/tb $$folder/; \
	    if [ $$edit = none ]; then \
	        want="BENCH PASS"; \
	    else \
	        sed -f tests/cases/$$edit.sed $(L128_SRC)/rtl/$$module.sv > $$folder/rtl/$$module.sv; \
	        if cmp -s $(L128_SRC)/rtl/$$module.sv $$folder/rtl/$$module.sv; then \
	            echo "mutant       FAIL  $$edit changes nothing"; failed=$$((failed + 1)); continue; fi; \
	    fi; \
	    if ! verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --x-assign unique --x-initial unique \
	        --top-module scd_tb +define+SCD_L128 -MAKEFLAGS $(L128_BENCH_FAST) -Mdir $$folder/obj \
	        $(addprefix $$folder/,$(MODELS)) $$(ls $$folder/rtl/*.sv | sort) $(addprefix $$folder/,$(BENCH_FILES)) \
	        > $$folder/build.log 2>&1; then \
	        echo "mutant       FAIL  $$edit: the bench does not build, $$folder/build.log"; failed=$$((failed + 1)); continue; fi; \
	    run=$$(python3 -c "import json, sys; print(next(run for run in json.load(open('$(L128_BENCH_DESIGN)'))['bench']['plusargs'] if sys.argv[1] in run))" $$case); \
	    timeout 120 $$folder/obj/Vscd_tb +verilator+quiet $$run > $$folder/logs/$$case.log 2>&1 || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$folder/logs/$$case.log | tail -n 1); \
	    if [ "$$verdict" = "$$want" ]; then echo "mutant       pass  $$edit: $$run gives $$verdict"; \
	    else echo "mutant       FAIL  $$edit: $$run gives '$$verdict', $$want expected"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
