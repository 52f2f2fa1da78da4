# SURVIVING MUTANTS
# Survivors 94 (reset value of blk_y) and 97 (sum_q held low in the logic of trial_ub) of the mutant
# check, each proved equal to the RTL on a miter by k-induction. The mutated copies are made from rtl/
# on every run. The weight unit's proof assumes that the engine's clock gate is open while the unit
# works, and weight_gate proves that on the search engine.
SURVIVORS_BUILD := build/survivors-proof
SURVIVOR_COPIES := $(SURVIVORS_BUILD)/mutants
SURVIVOR_CASES := $(SURVIVORS_BUILD)/cases
SURVIVOR_LOGS := $(SURVIVORS_BUILD)/logs
SURVIVOR_PROVE = python3 formal/prove.py --build $(SURVIVORS_BUILD)

.PHONY: prove-survivors prove-survivors-bad survivor-copies

survivor-copies:
	@rm -rf $(SURVIVOR_COPIES)
	@mkdir -p $(SURVIVOR_COPIES) $(SURVIVOR_LOGS)
	python3 formal/mutate.py 94 $(SURVIVOR_COPIES)/window_loader_mutant.sv
	python3 formal/mutate.py 97 $(SURVIVOR_COPIES)/weight_unit_mutant.sv
	python3 formal/thumb_select.py $(SURVIVOR_COPIES)/thumb_select.sv
	yosys -q -l $(SURVIVOR_LOGS)/cones.log formal/cones.ys > /dev/null
	@grep -E '^window_(loader|strips)/' $(SURVIVOR_LOGS)/cones.log
	yosys -q -l $(SURVIVOR_LOGS)/match_loader.log formal/match_loader.ys > /dev/null
	yosys -q -l $(SURVIVOR_LOGS)/match_weight.log formal/match_weight.ys > /dev/null
	@grep -h 'are proven and 0 are unproven' $(SURVIVOR_LOGS)/match_loader.log $(SURVIVOR_LOGS)/match_weight.log

# Every proof is run to its end, and the target fails if any of them did not pass.
prove-survivors: survivor-copies
	@failed=0; for job in window_loader weight_unit weight_gate; do \
	    $(SURVIVOR_PROVE) $$job survivor || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# FAILING CASES
# A live reset value on top of each survivor, and a search engine that leaves the weight unit running
# after an abort, must each give a counterexample from reset at the named assertion.
prove-survivors-bad: survivor-copies
	@rm -rf $(SURVIVOR_CASES)
	@mkdir -p $(SURVIVOR_CASES)
	sed -f tests/cases/loader_port_reset.sed $(SURVIVOR_COPIES)/window_loader_mutant.sv \
	    > $(SURVIVOR_CASES)/window_loader_mutant.sv
	sed -f tests/cases/weight_result_reset.sed $(SURVIVOR_COPIES)/weight_unit_mutant.sv \
	    > $(SURVIVOR_CASES)/weight_unit_mutant.sv
	sed -f tests/cases/engine_gate_closed.sed rtl/search_engine.sv > $(SURVIVOR_CASES)/search_engine.sv
	@! cmp -s $(SURVIVOR_COPIES)/window_loader_mutant.sv $(SURVIVOR_CASES)/window_loader_mutant.sv
	@! cmp -s $(SURVIVOR_COPIES)/weight_unit_mutant.sv $(SURVIVOR_CASES)/weight_unit_mutant.sv
	@! cmp -s rtl/search_engine.sv $(SURVIVOR_CASES)/search_engine.sv
	@failed=0; \
	$(SURVIVOR_PROVE) window_loader bad --fails-at window_loader_miter.read_ports || failed=$$((failed + 1)); \
	$(SURVIVOR_PROVE) weight_unit bad --fails-at weight_unit_miter.derived_weight || failed=$$((failed + 1)); \
	$(SURVIVOR_PROVE) weight_gate bad --fails-at weight_gate.gate_open || failed=$$((failed + 1)); \
	test $$failed -eq 0
