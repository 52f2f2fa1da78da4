# RELEASE 1.3
# The project's own checks of the layout run again on the metal-only change, its views and its sign-off run, each
# in build folders of their own. The SLVT share reads release 1.1's synthesis, whose cells the change keeps; the
# chains are release 1.1's.
MECO_SIGNOFF := build/signoff/scd_meco
MECO_CHECK_VARIABLES = FLOW_BUILD=$(MECO_BUILD) RTL_FILES="$(MECO_RTL)" SLVT_NETLIST=$(SPLICE_BUILD)/synth.v \
    CHECKS_BUILD=build/checks-meco MARGINS_BUILD=build/margins-meco MARGINS_SIGNOFF=$(MECO_SIGNOFF) \
    LIBERTY_BUILD=build/views-check-liberty-meco LIBERTY_SIGNOFF=$(MECO_SIGNOFF) \
    SDC_CHECK_BUILD=build/views-check-sdc-meco SDC_REPORT=$(MECO_SIGNOFF)/report.json \
    VIEWS_CHECK_BUILD=build/views-check-layout-meco SCAN_STITCHED=$(MECO_BUILD)/eco.odb \
    CLOCKS_BUILD=build/clocks-meco
MECO_CHECK_TARGETS := check-slvt check-reset-x check-reset-x-gates check-reset-x-gates-bad check-scan-shift \
    check-scan-spare-flop-bad \
    check-abstract check-gds check-liberty check-sdc margins clock-report
MECO_OWN_TARGETS := check-floorplan-meco check-spare-ties-meco check-spare-ties-used-bad check-meco-layers \
    check-gds-layers-bad check-meco-equivalence check-meco-equivalence-bad check-meco-difference \
    check-meco-difference-bad

.PHONY: checks-meco check-floorplan-meco check-meco-layers check-meco-equivalence check-meco-equivalence-bad \
    check-meco-difference check-meco-difference-bad

checks-meco:
	@failed=0; for target in $(MECO_CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $(MECO_CHECK_VARIABLES) $$target; then echo "pass $$target (release 1.3)"; \
	    else echo "FAIL $$target (release 1.3)"; failed=$$((failed + 1)); fi; \
	done; \
	for target in $(MECO_OWN_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target; then echo "pass $$target"; \
	    else echo "FAIL $$target"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(MECO_CHECK_TARGETS) $(MECO_OWN_TARGETS)) - failed )) passed, $$failed failed (release 1.3)"; \
	test $$failed -eq 0

# FLOORPLAN CHECK
check-floorplan-meco:
	CHECK_DB=$(MECO_BUILD)/final.odb CHECK_DEF=$(MECO_BUILD)/final.def FLOW_BUILD=$(MECO_BUILD) \
	    $(call run_layout,checks/floorplan_check.tcl,$(MECO_BUILD)/logs/check_floorplan_final.log)
	@grep -E 'FAIL|CHECK' $(MECO_BUILD)/logs/check_floorplan_final.log

# LAYERS
# The GDS of releases 1.2 and 1.3 compared layer by layer: only the plan's layers may differ.
check-meco-layers:
	@mkdir -p $(MECO_BUILD)/logs
	python3 flow/gds_layers.py --allow $(subst $(space),$(comma),$(MECO_LAYERS)) $(SPARES_BUILD)/final.gds \
	    $(MECO_BUILD)/final.gds | tee $(MECO_BUILD)/logs/gds_layers.log

# EQUIVALENCE OF THE EDITED NETLIST
# The final netlist of release 1.3 against the synthesis of the fixed RTL, register by register. Each failing
# case takes one register's data gate back onto the ungated match, as the plan first had it: the key count
# capture (design review, row 32) and open_forced (row 33). Each must fail on that register's data alone.
MECO_EQUIV_BAD := build/meco-equivalence-bad
MECO_EQUIV_CASES := u_ctrl.key_clear_count\$$_DFFE_PP_ u_ctrl.open_forced\$$_SDFFE_PP0P_

check-meco-equivalence:
	$(MAKE) --no-print-directory netlist-equivalence FLOW_BUILD=$(MECO_BUILD) EQUIV_STAGE=final \
	    EQUIV_GOLDEN=$(MECO_BUILD)/synth.v

check-meco-equivalence-bad:
	@for register in $(MECO_EQUIV_CASES); do \
	    case=$(MECO_EQUIV_BAD)/$${register%%\$$*}; mkdir -p $$case/logs; \
	    MECO_CASE_START=$(MECO_BUILD)/final.odb MECO_CASE_REGISTER=$$register FLOW_BUILD=$$case \
	        $(LAYOUT_COMMAND) tests/cases/meco_match_ungated.tcl > $$case/logs/case.log 2>&1 \
	        || { tail -n 20 $$case/logs/case.log; exit 1; }; \
	    grep 'moved from' $$case/logs/case.log; \
	    if $(MAKE) --no-print-directory netlist-equivalence FLOW_BUILD=$$case EQUIV_STAGE=final \
	        EQUIV_GOLDEN=$(MECO_BUILD)/synth.v > $$case/logs/equivalence.log 2>&1; then \
	        tail -n 5 $$case/logs/equivalence.log; echo "equivalence passed $$register on the ungated match"; exit 1; fi; \
	    grep -E 'Found difference|Verdict' $$case/logs/equivalence.log | cut -c1-200; \
	    grep -qF "Found difference for PO: $$register:data (index 0)" $$case/logs/equivalence.log || exit 1; \
	    test "$$(grep -c 'Found difference for PO' $$case/logs/equivalence.log)" = 1 || exit 1; \
	    grep -q 'Verdict: NOT-EQUIVALENT' $$case/logs/equivalence.log || exit 1; \
	done

# WHAT THE FIX CHANGES
# Release 1.2's netlist against the synthesis of the fixed RTL, register by register: the data of the frame queue's
# four forced marks, and nothing else, must differ (specification, First metal-only change).
MECO_DIFFERENCE := build/meco-difference
MECO_DIFFERENCE_LOG := $(MECO_DIFFERENCE)-run.log
MECO_DIFFERENCE_START ?= $(SPARES_BUILD)

check-meco-difference:
	@if $(MAKE) --no-print-directory netlist-equivalence FLOW_BUILD=$(MECO_DIFFERENCE_START) EQUIV_STAGE=final \
	    EQUIV_DIR=$(MECO_DIFFERENCE) EQUIV_GOLDEN=$(MECO_BUILD)/synth.v > $(MECO_DIFFERENCE_LOG) 2>&1; then \
	    tail -n 3 $(MECO_DIFFERENCE_LOG); echo "release 1.2 is equal to the fixed RTL, which has then changed nothing"; exit 1; fi
	@grep -E 'Found difference for PO|Verdict' $(MECO_DIFFERENCE_LOG) | cut -c1-160
	@test "$$(grep -c 'Found difference for PO' $(MECO_DIFFERENCE_LOG))" = 4
	@for mark in 0 1 2 3; do \
	    grep -qF "Found difference for PO: u_ctrl.queue_forced[$$mark]\$$_DFFE_PP_:data" $(MECO_DIFFERENCE_LOG) || exit 1; done
	@grep -q 'Verdict: NOT-EQUIVALENT' $(MECO_DIFFERENCE_LOG)

# Release 1.3's own netlist in place of release 1.2's must fail it.
check-meco-difference-bad:
	@if $(MAKE) --no-print-directory check-meco-difference MECO_DIFFERENCE_START=$(MECO_BUILD) \
	    MECO_DIFFERENCE=$(MECO_DIFFERENCE)-bad > $(MECO_DIFFERENCE)-bad.log 2>&1; then \
	    cat $(MECO_DIFFERENCE)-bad.log; echo "the check passed the fixed netlist as release 1.2"; exit 1; fi
	@grep -x 'release 1.2 is equal to the fixed RTL, which has then changed nothing' $(MECO_DIFFERENCE)-bad.log
