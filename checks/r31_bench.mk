# BENCH OF RELEASES 3.1 AND 3.2
# The mends' bench built on every RTL that the mends change, before and after each: release 1.3, scd 2.0 and
# scd_l128 1.0 at 128 and at 32 lanes without either mend, the reference tree, scd 2.1 and scd_l128 1.1 at 128 and at
# 32 lanes with release 3.1's alone, then the same with both (release 3.2, scd 2.2 and scd_l128 1.2). Every run of
# the mends' design description and every case alone must give on each RTL the verdict that r31/expected.tsv lists
# for it.
R31_BENCH_BUILD := build/r31-bench
R31_BENCH_DESIGN := r31/design.json
R31_BENCH_EXPECTED := r31/expected.tsv
R31_BENCH_BEFORE := rtl-1.3 scd-2.0 l128-1.0 l32-1.0
R31_BENCH_FIRST := rtl-3.1 scd-2.1 l128-1.1 l32-1.1
R31_BENCH_AFTER := rtl-3.2 scd-2.2 l128-1.2 l32-1.2
R31_BENCH_RTLS := $(R31_BENCH_BEFORE) $(R31_BENCH_FIRST) $(R31_BENCH_AFTER)
R31_BENCH_PATCHES := $(wildcard r31/bench.patch r32/bench.patch)
R31_BENCH_JOBS ?= 4
R31_BENCH_CASES := r31_verdict_flipped r31_run_dropped r31_reason_lost

.PHONY: r31-bench r31-bench-bad r31-mutants r31-mutants-bad

# SOURCES BEFORE THE MENDS
# Each level's own patches without r31/rtl.patch, or with it but without r32/rtl.patch, then both bench patches.
# The derivative's tree serves both of its sizes.
R31_BENCH_SRC := $(R31_BENCH_BUILD)/src

define r31_bench_tree
$(R31_BENCH_SRC)/$(1).stamp: FORCE
	$$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*.sv models/*.sv)) $(2) $(R31_BENCH_PATCHES))

$(R31_BENCH_SRC)/$(1)/applied.stamp: $(R31_BENCH_SRC)/$(1).stamp
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r rtl tb models $$(@D)/
	for patch in $(2) $(R31_BENCH_PATCHES); do patch -s -p1 -d $$(@D) --no-backup-if-mismatch < $$$$patch; done
	cp $$< $$@
endef

$(eval $(call r31_bench_tree,rtl-1.3,$(MECO_PATCHES)))
$(eval $(call r31_bench_tree,scd-2.0,$(MECO_PATCHES) lp/rtl.patch))
$(eval $(call r31_bench_tree,l128-1.0,$(MECO_PATCHES) l128/rtl.patch l128/bench.patch))
$(eval $(call r31_bench_tree,rtl-3.1,$(MECO_PATCHES) r31/rtl.patch))
$(eval $(call r31_bench_tree,scd-2.1,$(MECO_PATCHES) lp/rtl.patch r31/rtl.patch))
$(eval $(call r31_bench_tree,l128-1.1,$(MECO_PATCHES) l128/rtl.patch l128/bench.patch r31/rtl.patch))

# BUILDS
# $(call r31_bench_build,RTL,TREE,RTL FILES,OPTIONS)
define r31_bench_build
	@mkdir -p $(R31_BENCH_BUILD)/$(1)
	verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --x-assign unique --x-initial unique --top-module scd_tb \
	    $(4) -Mdir $(R31_BENCH_BUILD)/$(1)/obj $(addprefix $(2)/,$(MODELS)) $(3) $(addprefix $(2)/,$(BENCH_FILES)) \
	    > $(R31_BENCH_BUILD)/$(1)/build.log 2>&1 || { tail -n 30 $(R31_BENCH_BUILD)/$(1)/build.log; exit 1; }
endef

R31_BENCH_128 := +define+SCD_L128 -MAKEFLAGS $(L128_BENCH_FAST)
R31_BENCH_32 := +define+SCD_L32
r31_tree_rtl = $(addprefix $(R31_BENCH_SRC)/$(1)/,$(sort $(RTL_FILES) $(2)))

$(R31_BENCH_BUILD)/rtl-1.3/obj/Vscd_tb: $(R31_BENCH_SRC)/rtl-1.3/applied.stamp
	$(call r31_bench_build,rtl-1.3,$(R31_BENCH_SRC)/rtl-1.3,$(call r31_tree_rtl,rtl-1.3))

$(R31_BENCH_BUILD)/scd-2.0/obj/Vscd_tb: $(R31_BENCH_SRC)/scd-2.0/applied.stamp
	$(call r31_bench_build,scd-2.0,$(R31_BENCH_SRC)/scd-2.0,$(call r31_tree_rtl,scd-2.0,$(LP_ADDED)))

$(R31_BENCH_BUILD)/l128-1.0/obj/Vscd_tb: $(R31_BENCH_SRC)/l128-1.0/applied.stamp
	$(call r31_bench_build,l128-1.0,$(R31_BENCH_SRC)/l128-1.0,$(call r31_tree_rtl,l128-1.0,$(L128_ADDED)),$(R31_BENCH_128))

$(R31_BENCH_BUILD)/l32-1.0/obj/Vscd_tb: $(R31_BENCH_SRC)/l128-1.0/applied.stamp
	$(call r31_bench_build,l32-1.0,$(R31_BENCH_SRC)/l128-1.0,$(call r31_tree_rtl,l128-1.0,$(L128_ADDED)),$(R31_BENCH_32))

$(R31_BENCH_BUILD)/rtl-3.1/obj/Vscd_tb: $(R31_BENCH_SRC)/rtl-3.1/applied.stamp
	$(call r31_bench_build,rtl-3.1,$(R31_BENCH_SRC)/rtl-3.1,$(call r31_tree_rtl,rtl-3.1))

$(R31_BENCH_BUILD)/scd-2.1/obj/Vscd_tb: $(R31_BENCH_SRC)/scd-2.1/applied.stamp
	$(call r31_bench_build,scd-2.1,$(R31_BENCH_SRC)/scd-2.1,$(call r31_tree_rtl,scd-2.1,$(LP_ADDED)))

$(R31_BENCH_BUILD)/l128-1.1/obj/Vscd_tb: $(R31_BENCH_SRC)/l128-1.1/applied.stamp
	$(call r31_bench_build,l128-1.1,$(R31_BENCH_SRC)/l128-1.1,$(call r31_tree_rtl,l128-1.1,$(L128_ADDED)),$(R31_BENCH_128))

$(R31_BENCH_BUILD)/l32-1.1/obj/Vscd_tb: $(R31_BENCH_SRC)/l128-1.1/applied.stamp
	$(call r31_bench_build,l32-1.1,$(R31_BENCH_SRC)/l128-1.1,$(call r31_tree_rtl,l128-1.1,$(L128_ADDED)),$(R31_BENCH_32))

$(R31_BENCH_BUILD)/rtl-3.2/obj/Vscd_tb: $(R31_SRC)/applied.stamp
	$(call r31_bench_build,rtl-3.2,$(R31_SRC),$(R31_RTL))

$(R31_BENCH_BUILD)/scd-2.2/obj/Vscd_tb: $(LP_SRC)/applied.stamp
	$(call r31_bench_build,scd-2.2,$(LP_SRC),$(LP_RTL))

$(R31_BENCH_BUILD)/l128-1.2/obj/Vscd_tb: $(L128_SRC)/applied.stamp
	$(call r31_bench_build,l128-1.2,$(L128_SRC),$(L128_RTL),$(R31_BENCH_128))

$(R31_BENCH_BUILD)/l32-1.2/obj/Vscd_tb: $(L128_SRC)/applied.stamp
	$(call r31_bench_build,l32-1.2,$(L128_SRC),$(L128_RTL),$(R31_BENCH_32))

# VERDICTS
# Each run of the design description, then each of its cases alone, on every RTL, R31_BENCH_JOBS at a time and each
# within the description's seconds. A run that ends without a verdict line, or is stopped at its time, has that as
# its verdict, which no table entry matches.
$(R31_BENCH_BUILD)/runs.txt: $(R31_BENCH_DESIGN)
	@mkdir -p $(R31_BENCH_BUILD)
	python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    cases = [case for run in runs if "+cases=" in run for case in run.split("+cases=")[1].split(",") if case]; \
	    print("\n".join(runs + ["+test=" + case for case in cases]))' $< > $@

# One run: RTL and plusargs in, a line of run, RTL, verdict and seconds out.
define R31_BENCH_RUN
rtl=$$1
run=$$2
name=$$(echo "$$run" | sed 's/+//g; s/ /_/g; s/[=,]/-/g')
log=$(R31_BENCH_BUILD)/$$rtl/logs/$$name.log
start=$$(date +%s.%N)
status=0
timeout $$R31_BENCH_SECONDS $(R31_BENCH_BUILD)/$$rtl/obj/Vscd_tb +verilator+quiet $$run > $$log 2>&1 || status=$$?
verdict="$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 || true)"
if [ $$status -eq 124 ]; then verdict="STOPPED AFTER $$R31_BENCH_SECONDS S"; fi
printf '%s\t%s\t%s\t%.1f\n' "$$run" "$$rtl" "$${verdict:-NO VERDICT}" "$$(echo "$$(date +%s.%N) - $$start" | bc)" \
    > $(R31_BENCH_BUILD)/$$rtl/verdicts/$$name.tsv
endef
export R31_BENCH_RUN

r31-bench: $(addprefix $(R31_BENCH_BUILD)/,$(addsuffix /obj/Vscd_tb,$(R31_BENCH_RTLS))) $(R31_BENCH_BUILD)/runs.txt
	@rm -f $(R31_BENCH_BUILD)/verdicts.tsv $(R31_BENCH_BUILD)/seconds.tsv
	@for rtl in $(R31_BENCH_RTLS); do rm -rf $(R31_BENCH_BUILD)/$$rtl/logs $(R31_BENCH_BUILD)/$$rtl/verdicts; \
	    mkdir -p $(R31_BENCH_BUILD)/$$rtl/logs $(R31_BENCH_BUILD)/$$rtl/verdicts; done
	@seconds=$$(python3 -c 'import json, sys; print(int(json.load(open(sys.argv[1]))["bench"]["seconds"]))' \
	    $(R31_BENCH_DESIGN)); \
	for rtl in $(R31_BENCH_RTLS); do \
	    while read -r run; do printf '%s\0%s\0' "$$rtl" "$$run"; done < $(R31_BENCH_BUILD)/runs.txt; \
	done | R31_BENCH_SECONDS=$$seconds xargs -0 -n 2 -P $(R31_BENCH_JOBS) bash -c "$$R31_BENCH_RUN" r31-bench
	@for rtl in $(R31_BENCH_RTLS); do \
	    while read -r run; do \
	        file=$(R31_BENCH_BUILD)/$$rtl/verdicts/$$(echo "$$run" | sed 's/+//g; s/ /_/g; s/[=,]/-/g').tsv; \
	        if [ -s $$file ]; then cut -f 1-3 $$file >> $(R31_BENCH_BUILD)/verdicts.tsv; \
	            cut -f 1,2,4 $$file >> $(R31_BENCH_BUILD)/seconds.tsv; fi; \
	    done < $(R31_BENCH_BUILD)/runs.txt; \
	done
	@for rtl in $(R31_BENCH_RTLS); do \
	    awk -F '\t' -v rtl=$$rtl '$$2 == rtl { total += $$3; if ($$3 > most) { most = $$3; run = $$1 } } \
	        END { printf "time %-12s %7.1f s in all, longest %5.1f s: %s\n", rtl, total, most, run }' \
	        $(R31_BENCH_BUILD)/seconds.tsv; \
	    { grep -hs '^FIGURE stream_end_cycles' $(R31_BENCH_BUILD)/$$rtl/logs/test-stream_end*.log || true; } \
	        | awk -v rtl=$$rtl '{ if ($$3 > most) most = $$3; figures = figures " " $$3 } \
	            END { if (figures != "") printf "stream end %-6s last record after the last beat:%s cycles, worst %d\n", rtl, figures, most }'; \
	done
	@$(R31_BENCH_COMPARE) $(R31_BENCH_EXPECTED) $(R31_BENCH_BUILD)/verdicts.tsv

# The verdicts against the table, one column for each RTL (checks/verdict_table.awk).
R31_BENCH_COMPARE = awk -F '\t' -v runs=$$(wc -l < $(R31_BENCH_BUILD)/runs.txt) -v rtls="$(R31_BENCH_RTLS)" \
    -f checks/verdict_table.awk

# BAD TABLES
# The last verdicts against three spoilt copies of the table: stream_end said to fail after the mend, strobe_late
# left out, and a line without its reason. Each must fail with its own message.
r31-bench-bad:
	@test -s $(R31_BENCH_BUILD)/verdicts.tsv || { echo "no verdicts, make r31-bench first"; exit 1; }
	@mkdir -p $(R31_BENCH_BUILD)/bad
	@for case in $(R31_BENCH_CASES); do \
	    sed -f tests/cases/$$case.sed $(R31_BENCH_EXPECTED) > $(R31_BENCH_BUILD)/bad/$$case.tsv; \
	    if cmp -s $(R31_BENCH_EXPECTED) $(R31_BENCH_BUILD)/bad/$$case.tsv; then echo "$$case changes nothing"; exit 1; fi; \
	    if $(R31_BENCH_COMPARE) $(R31_BENCH_BUILD)/bad/$$case.tsv $(R31_BENCH_BUILD)/verdicts.tsv \
	        > $(R31_BENCH_BUILD)/bad/$$case.log 2>&1; then \
	        tail -n 3 $(R31_BENCH_BUILD)/bad/$$case.log; echo "$$case: the check passed a table that the verdicts contradict"; \
	        exit 1; fi; \
	    echo "$$case: $$(grep '^FAIL' $(R31_BENCH_BUILD)/bad/$$case.log | head -n 1), $$(tail -n 1 $(R31_BENCH_BUILD)/bad/$$case.log)"; \
	done
	@grep -q '^FAIL +test=stream_end on rtl-3.1: BENCH PASS, expected BENCH FAIL$$' $(R31_BENCH_BUILD)/bad/r31_verdict_flipped.log
	@grep -q '^FAIL +test=strobe_late on l32-1.1: not in the table$$' $(R31_BENCH_BUILD)/bad/r31_run_dropped.log
	@grep -q '^FAIL [0-9]* verdicts of [0-9]* runs on 12 RTLs, [0-9]* runs in the table$$' $(R31_BENCH_BUILD)/bad/r31_run_dropped.log
	@grep -q '^FAIL $(R31_BENCH_BUILD)/bad/r31_reason_lost.tsv:[0-9]*: 13 fields, not 14$$' $(R31_BENCH_BUILD)/bad/r31_reason_lost.log

# MUTANTS OF THE MENDS
# Each mutant changes one line that r31/rtl.patch or r32/rtl.patch adds, in release 1.3's sources with both mends
# (tests/mutants/r31.tsv and r32.tsv), and a case of the mends' design description, run alone, must fail on it.
R31_MUTANTS = python3 checks/splice_mutants.py --source $(R31_SRC) --design $(R31_BENCH_DESIGN) --parallel 3 --jobs 2 \
    --logic mend --cases "case of the mend"

.PHONY: r32-mutants r32-mutants-bad

r31-mutants r32-mutants: r%-mutants: $(R31_SRC)/applied.stamp
	@mkdir -p build/r$*-mutants/logs
	$(R31_MUTANTS) tests/mutants/r$*.tsv --build build/r$*-mutants/run | tee build/r$*-mutants/logs/mutants.log

# A mutant that changes nothing must survive and fail the check.
r31-mutants-bad r32-mutants-bad: r%-mutants-bad: $(R31_SRC)/applied.stamp
	@mkdir -p build/r$*-mutants/logs
	@if $(R31_MUTANTS) tests/cases/r$*_mutant_unseen.tsv --build build/r$*-mutants/unseen \
	    > build/r$*-mutants/logs/unseen.log 2>&1; then \
	    cat build/r$*-mutants/logs/unseen.log; echo "the check passed a mutant that no case can see"; exit 1; fi
	@cat build/r$*-mutants/logs/unseen.log
	@grep -q '^mutants      FAIL  01 rtl/gop_restructurer.sv: .*survives every case of the mend$$' build/r$*-mutants/logs/unseen.log
	@! grep -q 'cannot run' build/r$*-mutants/logs/unseen.log
