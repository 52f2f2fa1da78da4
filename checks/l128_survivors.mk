# SURVIVING MUTANTS OF THE DERIVATIVE
# Survivors of sign-off's mutant check on scd_l128. Two are shown at the ports by cases of the derivative's bench,
# and each case must fail on the RTL with that mutation, made by a sed script in tests/cases/. The extra reads of
# histogram macro 1 and the extra column sum writes of the downscaler are proved equal to the RTL on miters by
# k-induction. What each miter takes as given is proved first: frame control's start of the difference, on frame
# control and the histogram engine under the order of the pixel port's frame events, which is proved on the pixel
# port, and the order of the downscaler's own stream, on the pixel port and the real downscaler.
L128_SURVIVORS_BUILD := build/l128-survivors-proof
L128_SURVIVORS_PROVE = python3 formal/prove.py --build $(L128_SURVIVORS_BUILD)
L128_SURVIVORS_BENCH = $(L128_BUILD)/survivors-bench

.PHONY: prove-l128-survivors prove-l128-survivors-bad l128-survivors-bench-bad

$(L128_SURVIVORS_BUILD)/mutants/hist_engine_mutant.sv: $(L128_SRC)/applied.stamp formal/hist_read_mutant.sed
	@mkdir -p $(dir $@) $(L128_SURVIVORS_BUILD)/logs
	sed -f formal/hist_read_mutant.sed $(L128_SRC)/rtl/hist_engine.sv > $@
	@test "$$(diff $(L128_SRC)/rtl/hist_engine.sv $@ | grep -c '^>')" -eq 2

$(L128_SURVIVORS_BUILD)/mutants/downscaler_mutant.sv: $(L128_SRC)/applied.stamp tests/cases/l128_head_port_first.sed
	@mkdir -p $(dir $@) $(L128_SURVIVORS_BUILD)/logs
	sed -e 's/^module downscaler (/module downscaler_mutant (/' -f tests/cases/l128_head_port_first.sed \
	    $(L128_SRC)/rtl/downscaler.sv > $@
	@test "$$(diff $(L128_SRC)/rtl/downscaler.sv $@ | grep -c '^>')" -eq 2

prove-l128-survivors: $(L128_SURVIVORS_BUILD)/mutants/hist_engine_mutant.sv \
    $(L128_SURVIVORS_BUILD)/mutants/downscaler_mutant.sv
	$(L128_SURVIVORS_PROVE) hd_start events
	$(L128_SURVIVORS_PROVE) hd_start frame
	$(L128_SURVIVORS_PROVE) hist_read survivor
	$(L128_SURVIVORS_PROVE) head_port stream
	$(L128_SURVIVORS_PROVE) head_port survivor

# FAILING CASES
# Each must give a counterexample at the named assertion: the mutant's extra reads given the address ahead of
# the count pipeline's reads, a downscaler that no longer writes the first line of a box row, a frame control
# that also starts the difference when the search finishes, and a pixel port that closes a frame outside one.
prove-l128-survivors-bad: $(L128_SURVIVORS_BUILD)/mutants/hist_engine_mutant.sv $(L128_SRC)/applied.stamp
	@mkdir -p $(L128_SURVIVORS_BUILD)/cases
	sed -f tests/cases/hist_read_address.sed $< > $(L128_SURVIVORS_BUILD)/cases/hist_engine_mutant.sv
	@! cmp -s $< $(L128_SURVIVORS_BUILD)/cases/hist_engine_mutant.sv
	$(L128_SURVIVORS_PROVE) hist_read bad --fails-at hist_read_miter.read_addresses
	sed -f tests/cases/head_port_last.sed $(L128_SRC)/rtl/downscaler.sv > $(L128_SURVIVORS_BUILD)/cases/downscaler_mutant.sv
	@test "$$(diff $(L128_SRC)/rtl/downscaler.sv $(L128_SURVIVORS_BUILD)/cases/downscaler_mutant.sv | grep -c '^>')" -eq 2
	$(L128_SURVIVORS_PROVE) head_port bad --fails-at head_port_miter.column_writes
	sed -f tests/cases/hd_start_search_done.sed $(L128_SRC)/rtl/frame_ctrl.sv > $(L128_SURVIVORS_BUILD)/cases/frame_ctrl.sv
	@! cmp -s $(L128_SRC)/rtl/frame_ctrl.sv $(L128_SURVIVORS_BUILD)/cases/frame_ctrl.sv
	$(L128_SURVIVORS_PROVE) hd_start frame_bad --fails-at hd_start_check.difference_start
	sed -f tests/cases/frame_close_outside.sed $(L128_SRC)/rtl/pix_in.sv > $(L128_SURVIVORS_BUILD)/cases/pix_in.sv
	@! cmp -s $(L128_SRC)/rtl/pix_in.sv $(L128_SURVIVORS_BUILD)/cases/pix_in.sv
	$(L128_SURVIVORS_PROVE) hd_start events_bad --fails-at frame_events_check.events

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
