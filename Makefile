SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/flow.mk
include flow/flow.mk
include flow/splice.mk
include flow/spares.mk
include flow/meco.mk
include r31/r31.mk
include flow/l128.mk
include l128/l128_rtl.mk
include l128/l128_bench.mk
include lp/lp_src.mk
-include $(filter-out lp/lp_src.mk,$(sort $(wildcard lp/lp_*.mk flow/lp*.mk)))
include tools/equivalence.mk

RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard models/*.sv))
BENCH_FILES := tb/scd_scene.sv tb/scd_model.sv tb/scd_suite.sv tb/scd_bus.sv tb/scd_tb.sv
BENCH_TESTS := workload flash gop scales ready malformed overrun bins registers resets settings full
BENCH_BUILD := build/bench
SIGNOFF_CONFIG := signoff/scd.toml
SIGNOFF_JOBS ?= 4
VERILATOR_JOBS ?= 4

# The checks' rules name the bench build, so they come after it is set.
-include checks/checks.mk
-include $(filter-out checks/checks.mk,$(sort $(wildcard checks/*.mk)))

.PHONY: all lint bench sim ci ci-releases ci-lp signoff signoff-all signoff-early signoff-ci signoff-ci-splice signoff-ci-spares signoff-ci-meco signoff-scd \
    signoff-splice signoff-spares signoff-meco signoff-lp clean-bench splice-bench

all: place

# RTL CHECKS
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module scd $(MODELS) $(RTL)

# BENCH
# The bench's own build with the project's models of the memories and the clock-gate cell. The
# simulator's closing report lines start with a dash and are not the bench's.
$(BENCH_BUILD)/bench.stamp: FORCE
	$(call stamp,$(RTL) $(MODELS) $(BENCH_FILES))

$(BENCH_BUILD)/obj/Vscd_tb: $(BENCH_BUILD)/bench.stamp
	verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --x-assign unique --x-initial unique --top-module scd_tb \
	    -Mdir $(BENCH_BUILD)/obj $(MODELS) $(RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

sim: $(BENCH_BUILD)/obj/Vscd_tb
	@mkdir -p $(BENCH_BUILD)/logs
	$(BENCH_BUILD)/obj/Vscd_tb +verilator+quiet +test=$(TEST) > $(BENCH_BUILD)/logs/$(TEST).log 2>&1 || true
	@tail -n 5 $(BENCH_BUILD)/logs/$(TEST).log
	@test "$$(grep -v '^- ' $(BENCH_BUILD)/logs/$(TEST).log | tail -n 1)" = "BENCH PASS"

bench: $(BENCH_BUILD)/obj/Vscd_tb
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; for test in $(BENCH_TESTS); do \
	    $(BENCH_BUILD)/obj/Vscd_tb +verilator+quiet +test=$$test > $(BENCH_BUILD)/logs/$$test.log 2>&1 || true; \
	    last="$$(grep -v '^- ' $(BENCH_BUILD)/logs/$$test.log | tail -n 1)"; \
	    if [ "$$last" = "BENCH PASS" ]; then echo "pass $$test"; else echo "FAIL $$test: $$last"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(BENCH_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

clean-bench:
	rm -rf $(BENCH_BUILD)

# BENCH OF RELEASE 1.1
# The patched bench on the patched RTL. Each run of the sign-off list pairs a run of release 1.0 with a share of
# the splice-point cases; splice-bench also runs every case on its own.
SPLICE_BENCH_BUILD := build/splice-bench
SPLICE_BENCH_FILES = $(addprefix $(SPLICE_SRC)/,$(BENCH_FILES))

$(SPLICE_BENCH_BUILD)/obj/Vscd_tb: $(SPLICE_SRC)/applied.stamp
	@mkdir -p $(SPLICE_BENCH_BUILD)
	verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --x-assign unique --x-initial unique --top-module scd_tb \
	    -Mdir $(SPLICE_BENCH_BUILD)/obj $(addprefix $(SPLICE_SRC)/,$(MODELS)) $(SPLICE_RTL) $(SPLICE_BENCH_FILES) \
	    > $(SPLICE_BENCH_BUILD)/build.log 2>&1 || { tail -n 30 $(SPLICE_BENCH_BUILD)/build.log; exit 1; }

splice-bench: $(SPLICE_BENCH_BUILD)/obj/Vscd_tb
	@mkdir -p $(SPLICE_BENCH_BUILD)/logs
	@python3 -c 'import json; runs = json.load(open("eco/design.json"))["bench"]["plusargs"]; \
	    print("\n".join(runs + ["+test=" + run.split("+cases=")[1] for run in runs]))' > $(SPLICE_BENCH_BUILD)/runs.txt
	@failed=0; count=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); count=$$((count + 1)); \
	    $< +verilator+quiet $$run > $(SPLICE_BENCH_BUILD)/logs/$$name.log 2>&1 || true; \
	    last="$$(grep -v '^- ' $(SPLICE_BENCH_BUILD)/logs/$$name.log | tail -n 1)"; \
	    if [ "$$last" = "BENCH PASS" ]; then echo "pass $$run"; else echo "FAIL $$run: $$last"; failed=$$((failed + 1)); fi; \
	done < $(SPLICE_BENCH_BUILD)/runs.txt; \
	echo "$$((count - failed)) passed, $$failed failed"; \
	test $$failed -eq 0 -a $$count -eq 24

# SIGN-OFF
# CI: the lock, the design description and the bench on RTL with its coverage and mutants, the lock, design and
# bench of release 1.1, and the lock and design of releases 1.2 and 1.3; then the flow through global placement,
# the equivalence of that netlist with the RTL, the early sign-off on the placed DEF, the floorplan check with its
# failing case, and the frozen outline's failing case.
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

signoff-early: $(FLOW_BUILD)/scan_stitch.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out build/signoff/ci-early

# Release 1.1 in CI: the lock, the design description and the bench of the patched sources.
signoff-ci-splice: $(SPLICE_SRC)/applied.stamp
	signoff run signoff/scd_splice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-splice

# Release 1.2 in CI: the lock and the design description, which are release 1.1's.
signoff-ci-spares: $(SPLICE_SRC)/applied.stamp
	signoff run signoff/scd_spares.toml -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff/ci-spares

# Release 1.3 in CI: the lock and the design description of the fixed sources.
signoff-ci-meco: $(MECO_SRC)/applied.stamp
	signoff run signoff/scd_meco.toml -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff/ci-meco

# The derivative's part (ci-l128) and the respin's (ci-lp) run beside the releases' part, so that CI stays within
# its time.
ci:
	$(MAKE) --keep-going --jobs=3 --output-sync=recurse ci-releases ci-l128 ci-lp

# The respin in CI: the lock, the design description and the bench with the gates' assertions, the mend's bench
# before and after it with its failing case, the flow through scan stitching, the floorplan and pin checks on the
# stitched design with their failing cases, the fit rule's failing case and the early sign-off on its DEF.
ci-lp: $(LP_SRC)/applied.stamp
	signoff run signoff/scd_lp.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-lp
	$(MAKE) r31-bench
	$(MAKE) r31-bench-bad
	$(MAKE) lp-stitch
	$(MAKE) check-floorplan-lp check-pin-order-lp LP_CHECK_STAGE=scan_stitch
	$(MAKE) check-floorplan-lp-bad check-pin-order-lp-bad LP_CHECK_STAGE=scan_stitch
	$(MAKE) check-outline-lp-bad
	signoff run signoff/scd_lp.toml -j $(SIGNOFF_JOBS) --early $(LP_BUILD)/scan_stitch.def --out build/signoff/ci-lp-early

ci-releases: signoff-ci signoff-ci-splice signoff-ci-spares signoff-ci-meco
	$(MAKE) gpl
	$(MAKE) equivalence
	$(MAKE) signoff-early
	$(MAKE) check-floorplan CHECK_STAGE=scan_stitch
	$(MAKE) check-floorplan-bad CHECK_STAGE=scan_stitch
	$(MAKE) check-outline-bad

# SIGN-OFF OF THE LEVELS
# make signoff rebuilds the current hand-off, release 3.2 (scd 2.2 as the level scd_lp and scd_l128 1.2), with
# release 1.3 (scd_meco), whose sign-off the respin's checks read, and signs the three off side by side; make signoff-all does the same for all six levels, releases 1.0 to
# 1.2 included. The releases' layouts chain, since each ECO stage starts from the final database of the release
# before, while the derivative and the respin are laid out from synthesis. Each level's sign-off starts as soon as
# its own layout and views exist, and its own checks follow its sign-off. The patched sources, which several levels
# and their checks read, are made first and alone. Every part runs to its end, and the target fails if any part
# failed.
#
# SIGNOFF_LEVELS steps run at once, a step being a layout or view step or one level's sign-off with its checks.
# A sign-off's time falls with its jobs (S6: 70 minutes at 4 jobs, 37 at 8) while its memory grows with them. Five
# levels side by side held 47.1 of 48.3 GB in S23, and at most four sign-offs run at once (below), so the six
# levels do not fit within four hours and make signoff takes the three of the hand-off. Their jobs take every core,
# since most of a sign-off's time is spent in single-threaded tools that wait on each other. A level signed off
# alone takes the same jobs. make signoff-all gives each level three jobs and release 1.3 four, so that the four
# sign-offs that run at once take 13 of the 15 cores, as the four of S22 did.
SIGNOFF_LEVELS ?= 3
SIGNOFF_ALL_LEVELS ?= 6
SIGNOFF_HANDOFF := signoff-meco signoff-l128 signoff-lp
SIGNOFF_ALL := signoff-l128 signoff-lp signoff-scd signoff-splice signoff-spares signoff-meco
SIGNOFF_JOBS_SCD ?= 3
SIGNOFF_JOBS_SPLICE ?= 2
SIGNOFF_JOBS_SPARES ?= 2
SIGNOFF_JOBS_MECO ?= 4
SIGNOFF_JOBS_L128 ?= 5
SIGNOFF_JOBS_LP ?= 6

# Memory, not cores, limits how many sign-offs can run together, since their first minutes are the heaviest. In
# S21 the four levels' sign-offs started within minutes beside a fifth one, and the kernel stopped release 1.2's when
# the five held 47 GB, 9.1 GB of it in that one's main process. The levels therefore take turns at a lock: each
# waits there until SIGNOFF_FREE_GB is available, starts its sign-off and keeps the lock for SIGNOFF_SETTLE_S seconds
# or until the sign-off ends. The free memory at the start is not enough with six levels: in S27 the sixth started
# with 16 GB free, and the kernel stopped it nine minutes later, when the other five had grown. So at most
# SIGNOFF_RUNNING sign-offs run at once, each holding one of as many slot locks until it ends: four held 41.5 GB
# in S22, five 47.1 of 48.3 GB in S23. Each sign-off's peak resident memory, summed over its processes, goes into
# build/signoff-peak/CONFIG.gb.
SIGNOFF_FREE_GB ?= 16
SIGNOFF_SETTLE_S ?= 300
SIGNOFF_RUNNING ?= 4

# $(call run_signoff,CONFIG,JOBS[,OPTIONS]) sets start to the time the sign-off started, peak to its peak memory in
# GB and status to 1 if it failed.
define run_signoff
mkdir -p build/signoff-peak; slot=0; \
while (( slot == 0 )); do \
    for n in $$(seq $(SIGNOFF_RUNNING)); do \
        exec 8> build/signoff-slot.$$n; if flock -n 8; then slot=$$n; break; fi; exec 8>&-; \
    done; (( slot != 0 )) || sleep 30; \
done; \
exec 9> build/signoff-start.lock; flock 9; \
while (( $$(awk '/^MemAvailable:/ { print int($$2 / 1048576) }' /proc/meminfo) < $(SIGNOFF_FREE_GB) )); do sleep 30; done; \
start=$$(date -u +%T); \
signoff run $(1) -j $(2) $(3) 8>&- 9>&- & pid=$$!; \
python3 flow/peak_memory.py $$pid build/signoff-peak/$(notdir $(1)).gb 8>&- 9>&- & sampler=$$!; \
for second in $$(seq $(SIGNOFF_SETTLE_S)); do kill -0 $$pid 2> /dev/null || break; sleep 1; done; \
flock -u 9; exec 9>&-; \
wait $$pid || status=1; \
exec 8>&-; \
wait $$sampler; peak=$$(cat build/signoff-peak/$(notdir $(1)).gb)
endef

# Each level's part is one step, so its output is held together and printed when the step ends. The longest way
# to a sign-off is named first, so that its layout starts at once.
signoff:
	status=0; rm -f $(MECO_SIGNED); \
	$(MAKE) splice-src meco-src l128-src lp-src || status=1; \
	$(MAKE) --keep-going --jobs=$(SIGNOFF_LEVELS) --output-sync=recurse LP_WAIT_MECO=1 $(SIGNOFF_HANDOFF) || status=1; \
	exit $$status

signoff-all:
	status=0; rm -f $(MECO_SIGNED); \
	$(MAKE) splice-src meco-src l128-src lp-src || status=1; \
	$(MAKE) --keep-going --jobs=$(SIGNOFF_ALL_LEVELS) --output-sync=recurse LP_WAIT_MECO=1 SIGNOFF_JOBS_SPLICE=3 \
	    SIGNOFF_JOBS_SPARES=3 SIGNOFF_JOBS_L128=3 SIGNOFF_JOBS_LP=3 $(SIGNOFF_ALL) || status=1; \
	exit $$status

# Each level ends with a line of its times, for the run record: layout and views ready, sign-off, own checks.
level_times = echo "$(1): ready $$ready, sign-off $$start to $$signed, peak $$peak GB, own checks to $$(date -u +%T) UTC, status $$status"

# Release 1.0: the flow to GDS and its views, the sign-off command, then the project's own checks and the
# floorplan check on the final layout with their failing cases.
signoff-scd: final $(VIEW_FILES)
	status=0; ready=$$(date -u +%T); \
	$(call run_signoff,$(SIGNOFF_CONFIG),$(SIGNOFF_JOBS_SCD)); \
	signed=$$(date -u +%T); \
	$(MAKE) checks || status=1; \
	$(MAKE) check-floorplan CHECK_STAGE=final || status=1; \
	$(MAKE) check-floorplan-routed-bad || status=1; \
	$(MAKE) check-outline-bad || status=1; \
	$(call level_times,scd); \
	exit $$status

# Release 1.1: the ECO on the layout of release 1.0, its views, the sign-off command and the project's own checks
# on the ECO layout.
signoff-splice: splice splice-views
	status=0; ready=$$(date -u +%T); \
	$(call run_signoff,signoff/scd_splice.toml,$(SIGNOFF_JOBS_SPLICE)); \
	signed=$$(date -u +%T); \
	$(MAKE) splice-bench || status=1; \
	$(MAKE) checks-splice || status=1; \
	$(call level_times,scd_splice); \
	exit $$status

# Release 1.2: the spare groups on the layout of release 1.1, its views, the sign-off command and the project's own
# checks on the spare-cell layout.
signoff-spares: spares spares-views
	status=0; ready=$$(date -u +%T); \
	$(call run_signoff,signoff/scd_spares.toml,$(SIGNOFF_JOBS_SPARES)); \
	signed=$$(date -u +%T); \
	$(MAKE) checks-spares || status=1; \
	$(call level_times,scd_spares); \
	exit $$status

# Release 1.3: the metal-only change on the layout of release 1.2, its views, the sign-off command, the fix's
# bench on both RTLs with its mutants, and the project's own checks on the changed layout. The layer comparison
# reads release 1.2's GDS, which only signoff-spares makes otherwise.
signoff-meco: meco meco-views meco-synth $(SPARES_BUILD)/final.gds
	status=0; ready=$$(date -u +%T); \
	$(call run_signoff,signoff/scd_meco.toml,$(SIGNOFF_JOBS_MECO)); \
	signed=$$(date -u +%T); touch $(MECO_SIGNED); \
	$(MAKE) meco-bench || status=1; \
	$(MAKE) meco-bench-bad || status=1; \
	$(MAKE) check-meco-mutants || status=1; \
	$(MAKE) check-meco-mutants-bad || status=1; \
	$(MAKE) checks-meco || status=1; \
	$(call level_times,scd_meco); \
	exit $$status

# Respin scd_lp: its flow from synthesis to GDS and its views, the sign-off command, the bench of release 1.3 on
# the respin's RTL with the gates' assertions, their proofs and mutants, and the project's own checks on its layout.
# Those checks read release 1.3's sign-off beside the respin's, so where both run in one make, the respin's checks
# wait until release 1.3's sign-off has ended (LP_WAIT_MECO).
LP_SIGNOFF_OPTIONS ?=
LP_OWN_TARGETS ?= lp-lint lp-bench lp-bench-bad lp-prove lp-prove-bad lp-mutants lp-mutants-bad lp-reset-x \
    lp-reset-x-bad r31-bench r31-bench-bad checks-lp
LP_WAIT_MECO ?=
MECO_SIGNED := build/signoff-peak/scd_meco.signed

signoff-lp: lp-final lp-views
	status=0; ready=$$(date -u +%T); \
	$(call run_signoff,signoff/scd_lp.toml,$(SIGNOFF_JOBS_LP),$(LP_SIGNOFF_OPTIONS)); \
	signed=$$(date -u +%T); \
	$(if $(LP_WAIT_MECO),for minute in $$(seq 480); do test -f $(MECO_SIGNED) && break; sleep 60; done;) \
	for target in $(LP_OWN_TARGETS); do $(MAKE) $$target || status=1; done; \
	$(call level_times,scd_lp); \
	exit $$status
