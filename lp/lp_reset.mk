# FOUR-STATE RESET OF THE RESPIN
# The project's four-state reset check on the respin's RTL, with both gate assertion files bound in: no control
# output and no gate enable may be unknown from the first clock edge in core reset on, and every gate must follow
# its memory's accesses through and after the reset.
LP_RESET_X := $(LP_BUILD)/reset-x
LP_RESET_X_OWN = $(LP_SRC)/tb/lp_enable_check.sv $(LP_SRC)/tb/lp_gate_check.sv
lp_reset_x_run = $(CHECK_RUN) --name "RESET X" --item reset-x --log $(2) -- \
    $(call check_simulation,reset_x_tb,$(addprefix $(LP_SRC)/,$(MODELS)) $(1) $(LP_RESET_X_OWN) checks/reset_x_tb.sv)

.PHONY: lp-reset-x lp-reset-x-bad

lp-reset-x: $(LP_SRC)/applied.stamp
	@mkdir -p $(LP_RESET_X)
	$(call lp_reset_x_run,$(LP_RTL),$(LP_RESET_X)/reset_x.log)

# The record store's enable without its reset value must fail on that enable.
lp-reset-x-bad: $(LP_SRC)/applied.stamp
	@rm -rf $(LP_RESET_X)/case
	@mkdir -p $(LP_RESET_X)/case
	cp $(LP_RTL) $(LP_RESET_X)/case/
	sed -i -f tests/cases/lp_enable_reset_lost.sed $(LP_RESET_X)/case/gop_restructurer.sv
	@if cmp -s $(LP_SRC)/rtl/gop_restructurer.sv $(LP_RESET_X)/case/gop_restructurer.sv; then \
	    echo "the case left gop_restructurer.sv as it was"; exit 1; fi
	@if $(call lp_reset_x_run,$(addprefix $(LP_RESET_X)/case/,$(notdir $(LP_RTL))),$(LP_RESET_X)/reset_x_lost.log) \
	    > $(LP_RESET_X)/reset_x_lost.out; then \
	    cat $(LP_RESET_X)/reset_x_lost.out; echo "the check passed an enable with a lost reset"; exit 1; fi
	@cat $(LP_RESET_X)/reset_x_lost.out
	@grep -q 'GATE enable_known u_records: enable unknown after reset' $(LP_RESET_X)/reset_x_lost.log
	@! grep -q 'time-out\|no verdict' $(LP_RESET_X)/reset_x_lost.out
