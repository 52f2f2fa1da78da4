# CLASS MARGINS
# The worst path of every class in the sign-off's own timing facts, with the crossings and the full paths
# from the timer run again on the sign-off's layout and parasitics, one corner a session.
MARGINS_BUILD := build/margins
MARGINS_LOGS := $(MARGINS_BUILD)/logs
MARGINS_SIGNOFF := build/signoff/scd
MARGINS_WRAPPER :=
MARGINS_SESSIONS := func_SS func_FF shift_SS shift_FF
MARGINS_PROGRAM = python3 checks/margins.py$(if $(MARGINS_WRAPPER), --wrapper $(MARGINS_WRAPPER))
MARGINS_CHECK = $(MARGINS_PROGRAM) --timing $(1) --netlist $(MARGINS_SIGNOFF)/layout/final.v

.PHONY: margins margins-bad

margins: $(foreach session,$(MARGINS_SESSIONS),$(MARGINS_BUILD)/$(session).paths)
	$(call MARGINS_CHECK,$(MARGINS_SIGNOFF)/timing) --sessions $(MARGINS_BUILD) | tee $(MARGINS_LOGS)/margins.log

# Rewritten only when a class's worst endpoint changes, so that the sessions run again only then.
$(foreach session,$(MARGINS_SESSIONS),$(MARGINS_BUILD)/$(session).endpoints) &: FORCE
	@mkdir -p $(MARGINS_LOGS)
	$(call MARGINS_CHECK,$(MARGINS_SIGNOFF)/timing) --endpoints $(MARGINS_BUILD)

# RERUN SESSIONS
define margins_session
MARGINS_MODE=$(1) MARGINS_CORNER=$(2) MARGINS_SIGNOFF=$(MARGINS_SIGNOFF) MARGINS_OUT=$(MARGINS_BUILD) \
    $(VIEWER) -no_splash -no_init -exit -threads $(CHECK_THREADS) checks/margins.tcl > $(MARGINS_LOGS)/$(1)_$(2).log 2>&1 \
    || { tail -n 20 $(MARGINS_LOGS)/$(1)_$(2).log; exit 1; }
@grep -q '^MARGINS SESSION $(1)_$(2) DONE' $(MARGINS_LOGS)/$(1)_$(2).log || { tail -n 20 $(MARGINS_LOGS)/$(1)_$(2).log; exit 1; }
endef

MARGINS_INPUTS := checks/margins.tcl $(MARGINS_SIGNOFF)/layout/final.odb $(MARGINS_SIGNOFF)/parasitics/SS.spef \
    $(MARGINS_SIGNOFF)/parasitics/FF.spef $(CONSTRAINTS)

$(MARGINS_BUILD)/func_%.paths: $(MARGINS_BUILD)/func_%.endpoints $(MARGINS_SIGNOFF)/timing/func/%/sta.tcl $(MARGINS_INPUTS)
	$(call margins_session,func,$*)

$(MARGINS_BUILD)/shift_%.paths: $(MARGINS_BUILD)/shift_%.endpoints $(MARGINS_SIGNOFF)/timing/shift/%/sta.tcl $(MARGINS_INPUTS)
	$(call margins_session,shift,$*)

# FAILING CASES
# A func SS sign-off without the paths that start or end in the running minimum must fail on that row
# alone, and one cut short before its end line must fail as unreadable.
MARGINS_CASES := $(MARGINS_BUILD)/cases

margins-bad: $(foreach session,$(MARGINS_SESSIONS),$(MARGINS_BUILD)/$(session).paths)
	@rm -rf $(MARGINS_CASES)
	@mkdir -p $(MARGINS_CASES)
	python3 tests/cases/margins_drop_class.py $(MARGINS_SIGNOFF)/timing $(MARGINS_CASES)/drop_class $(MARGINS_WRAPPER)u_search.u_best.
	@if $(call MARGINS_CHECK,$(MARGINS_CASES)/drop_class) --sessions $(MARGINS_BUILD) > $(MARGINS_LOGS)/drop_class.log 2>&1; then \
	    cat $(MARGINS_LOGS)/drop_class.log; echo "the check passed a sign-off without running-minimum paths"; exit 1; fi
	@grep -E 'FAIL' $(MARGINS_LOGS)/drop_class.log
	@test "$$(grep -c '^margins      FAIL' $(MARGINS_LOGS)/drop_class.log)" = 1
	@grep -q '^margins      FAIL  running minimum, func setup at SS: no path found' $(MARGINS_LOGS)/drop_class.log
	python3 tests/cases/margins_truncated.py $(MARGINS_SIGNOFF)/timing $(MARGINS_CASES)/truncated
	@if $(call MARGINS_CHECK,$(MARGINS_CASES)/truncated) --sessions $(MARGINS_BUILD) > $(MARGINS_LOGS)/truncated.log 2>&1; then \
	    cat $(MARGINS_LOGS)/truncated.log; echo "the check passed a sign-off file cut short"; exit 1; fi
	@grep -E 'FAIL' $(MARGINS_LOGS)/truncated.log
	@grep -q '^margins      FAIL  cannot run: .*func/FF/sta.tsv has no end line' $(MARGINS_LOGS)/truncated.log
