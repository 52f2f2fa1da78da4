# BENCH OF RELEASE 1.3
# The fix's bench built twice, on release 1.1's RTL and on the fixed RTL. Every run of the fix's design description
# and every case alone must give on each RTL the verdict that eco/meco/expected.tsv lists for it.
MECO_BENCH_BUILD := build/meco-bench
MECO_BENCH_DESIGN := eco/meco/design.json
MECO_BENCH_EXPECTED := eco/meco/expected.tsv
MECO_BENCH_RELEASES := rtl-1.1 rtl-1.3
MECO_BENCH_SOURCES = $(addprefix $(MECO_SRC)/,$(MODELS)) $1 $(addprefix $(MECO_SRC)/,$(BENCH_FILES))

.PHONY: meco-bench meco-bench-bad check-meco-mutants check-meco-mutants-bad

define meco_bench_build
	@mkdir -p $(MECO_BENCH_BUILD)/$1
	verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --x-assign unique --x-initial unique --top-module scd_tb \
	    -Mdir $(MECO_BENCH_BUILD)/$1/obj $(call MECO_BENCH_SOURCES,$2) > $(MECO_BENCH_BUILD)/$1/build.log 2>&1 \
	    || { tail -n 30 $(MECO_BENCH_BUILD)/$1/build.log; exit 1; }
endef

$(MECO_BENCH_BUILD)/rtl-1.1/obj/Vscd_tb: $(SPLICE_SRC)/applied.stamp $(MECO_SRC)/applied.stamp
	$(call meco_bench_build,rtl-1.1,$(SPLICE_RTL))

$(MECO_BENCH_BUILD)/rtl-1.3/obj/Vscd_tb: $(MECO_SRC)/applied.stamp
	$(call meco_bench_build,rtl-1.3,$(MECO_RTL))

# VERDICTS
# Each run of the design description, then each of its cases alone, on both RTLs, each within the description's
# seconds. A run that ends without a verdict line, or is stopped at its time, has that as its verdict, which no
# table entry matches.
$(MECO_BENCH_BUILD)/runs.txt: $(MECO_BENCH_DESIGN)
	@mkdir -p $(MECO_BENCH_BUILD)
	python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    cases = [case for run in runs if "+cases=" in run for case in run.split("+cases=")[1].split(",") if case]; \
	    print("\n".join(runs + ["+test=" + case for case in cases]))' $< > $@

meco-bench: $(addprefix $(MECO_BENCH_BUILD)/,$(addsuffix /obj/Vscd_tb,$(MECO_BENCH_RELEASES))) $(MECO_BENCH_BUILD)/runs.txt
	@rm -f $(MECO_BENCH_BUILD)/verdicts.tsv $(MECO_BENCH_BUILD)/seconds.tsv
	@seconds=$$(python3 -c 'import json, sys; print(int(json.load(open(sys.argv[1]))["bench"]["seconds"]))' \
	    $(MECO_BENCH_DESIGN)); \
	for release in $(MECO_BENCH_RELEASES); do \
	    mkdir -p $(MECO_BENCH_BUILD)/$$release/logs; \
	    while read -r run; do \
	        log=$(MECO_BENCH_BUILD)/$$release/logs/$$(echo "$$run" | sed 's/+//g; s/ /_/g; s/[=,]/-/g').log; \
	        start=$$(date +%s.%N); status=0; \
	        timeout $$seconds $(MECO_BENCH_BUILD)/$$release/obj/Vscd_tb +verilator+quiet $$run > $$log 2>&1 || status=$$?; \
	        verdict="$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 || true)"; \
	        if [ $$status -eq 124 ]; then verdict="STOPPED AFTER $$seconds S"; fi; \
	        printf '%s\t%s\t%s\n' "$$run" "$$release" "$${verdict:-NO VERDICT}" >> $(MECO_BENCH_BUILD)/verdicts.tsv; \
	        printf '%s\t%s\t%.1f\n' "$$run" "$$release" "$$(echo "$$(date +%s.%N) - $$start" | bc)" \
	            >> $(MECO_BENCH_BUILD)/seconds.tsv; \
	    done < $(MECO_BENCH_BUILD)/runs.txt; \
	done
	@$(MECO_BENCH_COMPARE) $(MECO_BENCH_EXPECTED) $(MECO_BENCH_BUILD)/verdicts.tsv

# The verdicts against the table, one column for each RTL (checks/verdict_table.awk).
MECO_BENCH_COMPARE = awk -F '\t' -v runs=$$(wc -l < $(MECO_BENCH_BUILD)/runs.txt) -v rtls="$(MECO_BENCH_RELEASES)" \
    -f checks/verdict_table.awk

# The last verdicts against a table that wants the first run to fail on the fixed RTL.
meco-bench-bad:
	@test -s $(MECO_BENCH_BUILD)/verdicts.tsv || { echo "no verdicts, make meco-bench first"; exit 1; }
	@awk -F '\t' 'BEGIN { OFS = "\t" } !/^#/ && !done { $$3 = "BENCH FAIL"; done = 1 } { print }' \
	    $(MECO_BENCH_EXPECTED) > $(MECO_BENCH_BUILD)/expected_bad.tsv
	@if $(MECO_BENCH_COMPARE) $(MECO_BENCH_BUILD)/expected_bad.tsv $(MECO_BENCH_BUILD)/verdicts.tsv \
	    > $(MECO_BENCH_BUILD)/bad.log 2>&1; then \
	    cat $(MECO_BENCH_BUILD)/bad.log; echo "the check passed a table that the verdicts contradict"; exit 1; fi
	@grep '^FAIL +test=workload +cases=splice_phase on rtl-1.3: BENCH PASS, expected BENCH FAIL$$' $(MECO_BENCH_BUILD)/bad.log
	@tail -n 1 $(MECO_BENCH_BUILD)/bad.log

# MUTANTS OF THE FIX
# Each mutant changes one line of the fixed RTL, and a case of the fix's design description must fail on it.
MECO_MUTANTS_BUILD := build/meco-mutants
MECO_MUTANTS = python3 checks/splice_mutants.py --source $(MECO_SRC) --design $(MECO_BENCH_DESIGN) --parallel 2 --jobs 2

check-meco-mutants: $(MECO_SRC)/applied.stamp
	@mkdir -p $(MECO_MUTANTS_BUILD)/logs
	$(MECO_MUTANTS) tests/mutants/meco.tsv --build $(MECO_MUTANTS_BUILD)/run | tee $(MECO_MUTANTS_BUILD)/logs/mutants.log

# A mutant that changes nothing must survive and fail the check.
check-meco-mutants-bad: $(MECO_SRC)/applied.stamp
	@mkdir -p $(MECO_MUTANTS_BUILD)/logs
	@if $(MECO_MUTANTS) tests/cases/meco_mutant_unseen.tsv --build $(MECO_MUTANTS_BUILD)/unseen \
	    > $(MECO_MUTANTS_BUILD)/logs/unseen.log 2>&1; then \
	    cat $(MECO_MUTANTS_BUILD)/logs/unseen.log; echo "the check passed a mutant that no case can see"; exit 1; fi
	@cat $(MECO_MUTANTS_BUILD)/logs/unseen.log
	@grep -q '^mutants      FAIL  01 rtl/frame_ctrl.sv: .*survives every splice case' $(MECO_MUTANTS_BUILD)/logs/unseen.log
	@! grep -q 'cannot run' $(MECO_MUTANTS_BUILD)/logs/unseen.log
