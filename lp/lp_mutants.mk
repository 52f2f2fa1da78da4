# MUTANTS OF THE GATE ENABLES
# Each mutant drops a term of an enable's next state, holds the enable at zero or one, takes the access of the same
# cycle (a cycle late), or takes an index a cycle stale. The respin's bench with both assertion files must fail on
# every one: the workload run first, then the resets, a malformed stream, an overrun, the scales and the settings,
# then the respin's own case of rejected starts. The stale thumbnail index of a block read (ta_idx for idx_block in
# the window loader) is left out. By reading, ta_idx equals idx_block whenever a block read is issued, because no
# block read comes within a cycle of a search start or an abort. That is not proved, and no run can see it.
LP_MUTANTS_BUILD := $(LP_BUILD)/mutants
LP_MUTANTS_RUNS := --run '+test=workload +cases=splice_phase' \
    --run '+test=resets +cases=splice_core_reset,splice_reset_start' \
    --run '+test=malformed +cases=splice_flagged,splice_reset_open' \
    --run '+test=overrun +cases=splice_back_to_back,splice_cancel_reset' --run '+test=scales +cases=splice_cfg_reset' \
    --run '+test=settings +cases=splice_write_window'
LP_MUTANTS = python3 checks/lp_mutants.py --source $(LP_SRC) $(LP_MUTANTS_RUNS) --parallel 2 --jobs 2

.PHONY: lp-mutants lp-mutants-bad

lp-mutants: $(LP_SRC)/applied.stamp
	@mkdir -p $(LP_MUTANTS_BUILD)/logs
	$(LP_MUTANTS) tests/mutants/lp.tsv --own tb/lp_enable_check.sv --own tb/lp_gate_check.sv \
	    --case-top lp_reject_tb --case-file tb/lp_reject_tb.sv --build $(LP_MUTANTS_BUILD)/run \
	    | tee $(LP_MUTANTS_BUILD)/logs/mutants.log

# The record store's enable stuck at one changes no output, so without the assertion files it must survive and
# fail the check.
lp-mutants-bad: $(LP_SRC)/applied.stamp
	@mkdir -p $(LP_MUTANTS_BUILD)/logs
	@if $(LP_MUTANTS) tests/cases/lp_mutant_unseen.tsv --build $(LP_MUTANTS_BUILD)/unseen \
	    > $(LP_MUTANTS_BUILD)/logs/unseen.log 2>&1; then \
	    cat $(LP_MUTANTS_BUILD)/logs/unseen.log; echo "the check passed a mutant that only the assertions see"; exit 1; fi
	@cat $(LP_MUTANTS_BUILD)/logs/unseen.log
	@grep -q '^mutants      FAIL  01 rtl/gop_restructurer.sv: .*survives every run' $(LP_MUTANTS_BUILD)/logs/unseen.log
	@! grep -q 'cannot run' $(LP_MUTANTS_BUILD)/logs/unseen.log
