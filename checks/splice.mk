# RELEASE 1.1
# The project's own checks of the layout run again on the ECO layout, its views and its sign-off run, each in
# build folders of its own. They read what the ECO stage and the sign-off left, as the checks of release 1.0 do.
SPLICE_SIGNOFF := build/signoff/scd_splice
SPLICE_CHECK_VARIABLES = FLOW_BUILD=$(SPLICE_BUILD) RTL_FILES="$(SPLICE_RTL)" \
    CHECKS_BUILD=build/checks-splice MARGINS_BUILD=build/margins-splice MARGINS_SIGNOFF=$(SPLICE_SIGNOFF) \
    LIBERTY_BUILD=build/views-check-liberty-splice LIBERTY_SIGNOFF=$(SPLICE_SIGNOFF) \
    SDC_CHECK_BUILD=build/views-check-sdc-splice SDC_REPORT=$(SPLICE_SIGNOFF)/report.json \
    VIEWS_CHECK_BUILD=build/views-check-layout-splice SCAN_STITCHED=$(SPLICE_BUILD)/eco.odb \
    CLOCKS_BUILD=build/clocks-splice
SPLICE_CHECK_TARGETS := check-slvt check-reset-x check-scan-shift check-abstract check-gds check-liberty check-sdc \
    margins clock-report

.PHONY: checks-splice check-floorplan-splice

checks-splice:
	@failed=0; for target in $(SPLICE_CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $(SPLICE_CHECK_VARIABLES) $$target; then echo "pass $$target (release 1.1)"; \
	    else echo "FAIL $$target (release 1.1)"; failed=$$((failed + 1)); fi; \
	done; \
	for target in check-floorplan-splice check-splice-mutants check-splice-mutants-bad; do \
	    if $(MAKE) --no-print-directory $$target; then echo "pass $$target"; \
	    else echo "FAIL $$target"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(SPLICE_CHECK_TARGETS)) + 3 - failed )) passed, $$failed failed (release 1.1)"; \
	test $$failed -eq 0

# MUTANTS OF THE SPLICE LOGIC
# Each mutant in the list changes one line of the patched RTL; every one must fail a splice case of the bench.
SPLICE_MUTANTS_BUILD := build/splice-mutants
SPLICE_MUTANTS = python3 checks/splice_mutants.py --source $(SPLICE_SRC) --design eco/design.json

.PHONY: check-splice-mutants check-splice-mutants-bad

check-splice-mutants: $(SPLICE_SRC)/applied.stamp
	@mkdir -p $(SPLICE_MUTANTS_BUILD)/logs
	$(SPLICE_MUTANTS) tests/mutants/splice.tsv --build $(SPLICE_MUTANTS_BUILD)/run | tee $(SPLICE_MUTANTS_BUILD)/logs/mutants.log

# A mutant that changes nothing must survive and fail the check.
check-splice-mutants-bad: $(SPLICE_SRC)/applied.stamp
	@mkdir -p $(SPLICE_MUTANTS_BUILD)/logs
	@if $(SPLICE_MUTANTS) tests/cases/splice_mutant_unseen.tsv --build $(SPLICE_MUTANTS_BUILD)/unseen \
	    > $(SPLICE_MUTANTS_BUILD)/logs/unseen.log 2>&1; then \
	    cat $(SPLICE_MUTANTS_BUILD)/logs/unseen.log; echo "the check passed a mutant that no case can see"; exit 1; fi
	@cat $(SPLICE_MUTANTS_BUILD)/logs/unseen.log
	@grep -q '^mutants      FAIL  01 rtl/cfg_regs.sv: .*survives every splice case' $(SPLICE_MUTANTS_BUILD)/logs/unseen.log
	@! grep -q 'cannot run' $(SPLICE_MUTANTS_BUILD)/logs/unseen.log

# FLOORPLAN CHECK
# The final database of release 1.1 and its DEF, as the check of release 1.0 reads its own.
check-floorplan-splice:
	CHECK_DB=$(SPLICE_BUILD)/final.odb CHECK_DEF=$(SPLICE_BUILD)/final.def FLOW_BUILD=$(SPLICE_BUILD) \
	    $(call run_layout,checks/floorplan_check.tcl,$(SPLICE_BUILD)/logs/check_floorplan_final.log)
	@grep -E 'FAIL|CHECK' $(SPLICE_BUILD)/logs/check_floorplan_final.log
