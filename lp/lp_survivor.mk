# SURVIVING MUTANT OF THE COLUMN-SUM GATE
# The sign-off mutant check inverts the issue in the queue head's load condition of the column-sum enable
# (head_load), and no run of the bench kills it. The proof puts the pixel port in front of that mutant downscaler,
# with the stream, the settings and every reset after the first free, and shows by k-induction that the mutant's
# enable still equals the memory's access in every state reached from a reset. The mutant is therefore equal to
# the design at the ports, and no bench case can kill it. The invariants that close the induction are asserted in
# the same proof, so each one is proved with it. The induction takes about a quarter of an hour on one thread,
# hence the longer time-out than the unit proofs'.
LP_SURVIVOR := $(LP_BUILD)/prove/survivor
LP_SURVIVOR_RUN = LP_SOURCE=$(abspath $(LP_SRC)) LP_CASES=$(abspath $(LP_SURVIVOR)) \
    python3 formal/prove.py --build $(LP_BUILD)/prove --timeout 1800

.PHONY: lp-prove-survivor lp-prove-survivor-bad lp-prove-survivor-inputs

# The mutant and the failing cases each change exactly one line of the patched downscaler.
lp-prove-survivor-inputs: $(LP_SRC)/applied.stamp
	@mkdir -p $(LP_SURVIVOR)
	@for case in mutant bad held; do \
	    sed -f tests/cases/lp_head_load_$$case.sed $(LP_SRC)/rtl/downscaler.sv > $(LP_SURVIVOR)/downscaler_$$case.sv; \
	    test "$$(diff $(LP_SRC)/rtl/downscaler.sv $(LP_SURVIVOR)/downscaler_$$case.sv | grep -c '^>')" -eq 1 \
	        || { echo "prove: lp_head_load_$$case.sed does not change one line of downscaler.sv"; exit 1; }; \
	done

lp-prove-survivor: lp-prove-survivor-inputs
	$(LP_SURVIVOR_RUN) lp_head_load survivor

# FAILING CASES
# Each must give a counterexample from reset at the same assertion. The load condition with the queue's valid bit
# inverted takes the next head from a stale entry, so the enable opens without an access. The next head's valid
# bit without the waiting head closes the enable while a held head is issued, which only a middle line of a box
# row with a narrow right column reaches. A free stream takes too long to search that far, so this case fixes one
# stream that gets there.
LP_SURVIVOR_LABEL := 'lp_head_load_top.\u_ds.column_sums.enable_access'

lp-prove-survivor-bad: lp-prove-survivor-inputs
	@failed=0; for case in bad held; do \
	    $(LP_SURVIVOR_RUN) lp_head_load survivor_$$case --fails-at $(LP_SURVIVOR_LABEL) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
