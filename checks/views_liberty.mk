# LIBERTY VIEWS
# The views and the sign-off run are read as they are and never rebuilt here, so a missing one fails the check.
LIBERTY_BUILD := build/views-check-liberty
VIEWS_TOP ?= scd
LIBERTY_SLOW ?= $(FLOW_BUILD)/views/$(VIEWS_TOP)_slow.lib
LIBERTY_FAST ?= $(FLOW_BUILD)/views/$(VIEWS_TOP)_fast.lib
LIBERTY_SIGNOFF ?= build/signoff/scd
LIBERTY_LIMITS ?= signoff/scd.limits.toml signoff/scd_block.toml
LIBERTY_TIMER ?= sta
liberty_cells = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

# $(call liberty_run,CORNER,MODEL,LOG)
liberty_run = LIBERTY_CORNER=$(1) LIBERTY_MODEL=$(2) LIBERTY_CELLS=$(call liberty_cells,$(1)) \
    LIBERTY_SIGNOFF=$(LIBERTY_SIGNOFF) LIBERTY_BUILD=$(LIBERTY_BUILD) LIBERTY_DESIGN=$(VIEWS_TOP) \
    LIBERTY_LIMITS="$(LIBERTY_LIMITS)" \
    $(CHECK_RUN) --name "LIBERTY $(1)" --item liberty --log $(3) -- \
    $(LIBERTY_TIMER) -no_init -no_splash -exit checks/liberty_check.tcl

.PHONY: check-liberty check-liberty-bad

check-liberty:
	@mkdir -p $(LIBERTY_BUILD)
	@status=0; \
	$(call liberty_run,SS,$(LIBERTY_SLOW),$(LIBERTY_BUILD)/slow.log) || status=1; \
	$(call liberty_run,FF,$(LIBERTY_FAST),$(LIBERTY_BUILD)/fast.log) || status=1; \
	if [ $$status = 0 ]; then echo "LIBERTY CHECK PASS"; else echo "LIBERTY CHECK FAIL"; fi; \
	exit $$status

# The SS model without the setup arc of one AXI4-Lite input must fail on that port alone.
LIBERTY_CASE_PORT := s_axil_wvalid
LIBERTY_CASE := $(LIBERTY_BUILD)/cases/scd_slow_no_setup.lib

check-liberty-bad:
	@mkdir -p $(LIBERTY_BUILD)/cases
	python3 tests/cases/liberty_no_setup.py $(LIBERTY_SLOW) $(LIBERTY_CASE_PORT) $(LIBERTY_CASE)
	@if $(call liberty_run,SS,$(LIBERTY_CASE),$(LIBERTY_BUILD)/no_setup.log) > $(LIBERTY_BUILD)/no_setup.out; then \
	    cat $(LIBERTY_BUILD)/no_setup.out; echo "the check passed a model without the setup arc of $(LIBERTY_CASE_PORT)"; exit 1; fi
	@cat $(LIBERTY_BUILD)/no_setup.out
	@test "$$(grep -c FAIL $(LIBERTY_BUILD)/no_setup.out)" = 2
	@grep -q '^arcs         FAIL  axi-lite in: $(LIBERTY_CASE_PORT): no setup arc$$' $(LIBERTY_BUILD)/no_setup.out
	@! grep -q 'time-out\|exited\|no verdict' $(LIBERTY_BUILD)/no_setup.out
