# PROOFS OF THE GATE ENABLES
# On each unit that holds an enable register, the enable equals its memory's access in every state reached from a
# reset, by k-induction: the column sums in the downscaler, the histograms in the histogram engine, the record store
# in the GOP restructurer, and the thumbnails in scd. The proof on scd takes the memories, the pixel port, the
# register file, the classifier and the search engine's weight unit, strips, SAD tree and running minimum as free,
# and so holds for any values that they give. Each proof runs on two threads, one at a time.
LP_PROVE := $(LP_BUILD)/prove
LP_PROVE_RUN = python3 formal/prove.py --build $(LP_PROVE) --timeout 600
LP_PROVE_UNITS := downscaler hist gop scd
LP_PROVE_GATED := downscaler hist_engine gop_restructurer scd
LP_PROVE_FREE := pix_in cfg_regs classifier weight_unit window_strips sad_tree best_candidate

.PHONY: lp-prove lp-prove-bad lp-prove-inputs

# Each free unit keeps its ports and drives nothing, and the proof makes every undriven bit free at every step.
lp-prove-inputs: $(LP_SRC)/applied.stamp
	@mkdir -p $(LP_PROVE)/stubs
	@for unit in $(LP_PROVE_FREE); do \
	    { awk '/^module/ { header = 1 } header { print } /^\);/ { if (header) exit }' $(LP_SRC)/rtl/$$unit.sv; \
	      echo; echo endmodule; } > $(LP_PROVE)/stubs/$$unit.sv; \
	    grep -q '^);' $(LP_PROVE)/stubs/$$unit.sv || { echo "prove: no port list in $(LP_SRC)/rtl/$$unit.sv"; exit 1; }; \
	done

lp-prove: lp-prove-inputs
	@failed=0; for unit in $(LP_PROVE_UNITS); do $(LP_PROVE_RUN) lp_gates $$unit || failed=$$((failed + 1)); done; \
	test $$failed -eq 0

# FAILING CASES
# Each enable loaded from its memory's access of the same cycle (open a cycle late), and each held at one after
# reset (stuck open). Every unit's case must give a counterexample from reset at its own enable's assertion.
LP_PROVE_LABELS := downscaler:downscaler.\\column_sums.enable_access hist:hist_engine.\\histograms.enable_access \
    gop:gop_restructurer.\\record_store.enable_access scd:scd.\\thumbnails.enable_access

lp-prove-bad: lp-prove-inputs
	@for case in late open; do \
	    mkdir -p $(LP_PROVE)/cases/$$case; \
	    for unit in $(LP_PROVE_GATED); do \
	        sed -f tests/cases/lp_gate_$$case.sed $(LP_SRC)/rtl/$$unit.sv > $(LP_PROVE)/cases/$$case/$$unit.sv; \
	        test "$$(diff $(LP_SRC)/rtl/$$unit.sv $(LP_PROVE)/cases/$$case/$$unit.sv | grep -c '^>')" -eq 1 \
	            || { echo "prove: lp_gate_$$case.sed does not change one line of $$unit.sv"; exit 1; }; \
	    done; \
	done
	@failed=0; for label in $(LP_PROVE_LABELS); do for case in late open; do \
	    $(LP_PROVE_RUN) lp_gates $${label%%:*}_$$case --fails-at "$${label#*:}" || failed=$$((failed + 1)); \
	done; done; \
	test $$failed -eq 0
