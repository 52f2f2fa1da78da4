SDC_CHECK_BUILD := build/views-check-sdc
SDC_CHECK_LOGS := $(SDC_CHECK_BUILD)/logs
SDC_CHECK_CASES := $(SDC_CHECK_BUILD)/cases
SDC_REPORT ?= build/signoff/scd/report.json
SDC_DEF ?= $(FLOW_BUILD)/final.def
VIEWS_TOP ?= scd
SDC_MODES := func shift
SDC_CORNERS := SS FF

.PHONY: check-sdc check-sdc-bad

# SDC VIEWS
# Each mode's constraints view on the hand-off netlist and parasitics, one corner a session, against the worst
# setup and hold slack of that mode and corner in the sign-off report.
# The view takes as reference for each port delay the register nearest the mean clock arrival at both
# corners, and sign-off the one nearest at the corner it times. On this layout the two arrive within
# 0.6 ps of each other, and paths between registers agree to 1 fs, so 1 ps holds that gap while a
# period or port delay changed by more shows.
SDC_TOLERANCE_PS ?= 1

sdc_check = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_TOP=$(VIEWS_TOP) CHECK_NETLIST=$(VIEWS)/$(VIEWS_TOP).v \
    CHECK_SPEF=$(VIEWS)/$(VIEWS_TOP)_$$(test $(2) = SS && echo slow || echo fast).spef CHECK_REPORT=$(SDC_REPORT) CHECK_DEF=$(SDC_DEF) \
    CHECK_TOLERANCE=$(SDC_TOLERANCE_PS) CHECK_LIBERTY=$(SDC_CHECK_BUILD)/liberty \
    $(CHECK_RUN) --name SDC --item $(1)-$(2) --log $(4) -- \
    $(VIEWER) -exit -no_init -threads $(CHECK_THREADS) checks/sdc_check.tcl

check-sdc:
	@mkdir -p $(SDC_CHECK_LOGS)
	@failed=0; for mode in $(SDC_MODES); do for corner in $(SDC_CORNERS); do \
	    $(call sdc_check,$$mode,$$corner,$(VIEWS)/$(VIEWS_TOP)_$$mode.sdc,$(SDC_CHECK_LOGS)/$${mode}_$${corner}.log) \
	        || failed=$$((failed + 1)); \
	done; done; \
	test $$failed -eq 0

# The functional view with both periods cut by 5 ps a clk_core cycle (836.7 ps and 1673.4 ps) must fail on
# functional setup at both corners alone.
check-sdc-bad:
	@mkdir -p $(SDC_CHECK_LOGS) $(SDC_CHECK_CASES)
	sed -f tests/cases/sdc_period_cut.sed $(VIEWS)/$(VIEWS_TOP)_func.sdc > $(SDC_CHECK_CASES)/sdc_period_cut.sdc
	@if cmp -s $(VIEWS)/$(VIEWS_TOP)_func.sdc $(SDC_CHECK_CASES)/sdc_period_cut.sdc; then \
	    echo "the case left the clock periods as they were"; exit 1; fi
	@rm -f $(SDC_CHECK_LOGS)/sdc_period_cut.out
	@passed=0; for corner in $(SDC_CORNERS); do \
	    if $(call sdc_check,func,$$corner,$(SDC_CHECK_CASES)/sdc_period_cut.sdc,$(SDC_CHECK_LOGS)/sdc_period_cut_$$corner.log) \
	        >> $(SDC_CHECK_LOGS)/sdc_period_cut.out; then passed=$$((passed + 1)); fi; \
	done; \
	cat $(SDC_CHECK_LOGS)/sdc_period_cut.out; \
	if [ $$passed -ne 0 ]; then echo "the check passed clock periods cut by 5 ps a cycle"; exit 1; fi
	@test "$$(grep -c '^func-[SF][SF] *FAIL  setup ' $(SDC_CHECK_LOGS)/sdc_period_cut.out)" = 2
	@test "$$(grep -c '^func-[SF][SF] *pass  hold ' $(SDC_CHECK_LOGS)/sdc_period_cut.out)" = 2
	@! grep -q 'time-out\|exited\|no verdict' $(SDC_CHECK_LOGS)/sdc_period_cut.out
