# DERIVATIVE SCD_L128
# The project's own checks on the derivative's layout: the floorplan check with the derivative's settings, its pins
# against the frozen pin table of scd, the spares' reach and ties, and the checks of scd that read its build folder.
# Each reads what the flow left and builds none of it.
L128_CHECK_STAGE ?= final
L128_CHECK_LOGS := $(L128_BUILD)/logs
L128_CHECK_CASES := $(L128_BUILD)/cases
L128_CHECK_ENV = FLOW_BUILD=$(L128_BUILD) FLOW_LEVEL_SETTINGS=flow/l128_settings.tcl
L128_VARIABLES = FLOW_BUILD=$(L128_BUILD) RTL_FILES="$(L128_RTL)" CHECKS_BUILD=$(L128_BUILD)/checks
L128_SCD_CHECKS := check-slvt
L128_OWN_CHECKS := check-floorplan-l128 check-floorplan-l128-bad check-pin-order check-pin-order-bad check-spare-reach \
    check-spare-reach-bad check-spare-ties-l128 check-scan-shift-l128

.PHONY: checks-l128 check-floorplan-l128 check-floorplan-l128-bad check-pin-order check-pin-order-bad
.PHONY: check-spare-reach check-spare-reach-bad check-spare-ties-l128 check-scan-shift-l128

checks-l128:
	@failed=0; for target in $(L128_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$target; then echo "pass $$target"; \
	    else echo "FAIL $$target"; failed=$$((failed + 1)); fi; \
	done; \
	for target in $(L128_SCD_CHECKS); do \
	    if $(MAKE) --no-print-directory $(L128_VARIABLES) $$target; then echo "pass $$target ($(L128_TOP))"; \
	    else echo "FAIL $$target ($(L128_TOP))"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(L128_OWN_CHECKS) $(L128_SCD_CHECKS)) - failed )) passed, $$failed failed ($(L128_TOP))"; \
	test $$failed -eq 0

# FLOORPLAN CHECK
# The targets of scd, held to the derivative's recorded outline: the stitched design in CI, the final one in the
# whole sign-off. A pixel port moved to the east edge of the stitched design must fail on that port alone.
check-floorplan-l128:
	@test -f $(L128_BUILD)/$(L128_CHECK_STAGE).odb || { echo "no $(L128_BUILD)/$(L128_CHECK_STAGE).odb"; exit 1; }
	CHECK_DB=$(L128_BUILD)/$(L128_CHECK_STAGE).odb CHECK_DEF=$(L128_BUILD)/$(L128_CHECK_STAGE).def $(L128_CHECK_ENV) \
	    $(call run_layout,checks/floorplan_check.tcl,$(L128_CHECK_LOGS)/check_floorplan_$(L128_CHECK_STAGE).log)
	@grep -E 'FAIL|CHECK' $(L128_CHECK_LOGS)/check_floorplan_$(L128_CHECK_STAGE).log

check-floorplan-l128-bad:
	@mkdir -p $(L128_CHECK_CASES)
	CASE_INPUT=$(L128_BUILD)/scan_stitch.def CASE_OUTPUT=$(L128_CHECK_CASES)/pin_wrong_side.def $(L128_CHECK_ENV) \
	    $(call run_viewer,tests/cases/pin_wrong_side.tcl,$(L128_CHECK_LOGS)/case_pin_wrong_side.log)
	@if CHECK_DEF=$(L128_CHECK_CASES)/pin_wrong_side.def $(L128_CHECK_ENV) $(VIEWER_COMMAND) checks/floorplan_check.tcl \
	    > $(L128_CHECK_LOGS)/check_pin_wrong_side.log 2>&1; then \
	    echo "the check passed a pixel pin on the east edge"; exit 1; fi
	@grep -E 'FAIL|CHECK' $(L128_CHECK_LOGS)/check_pin_wrong_side.log
	@test "$$(grep -c FAIL $(L128_CHECK_LOGS)/check_pin_wrong_side.log)" = 2
	@grep -q 'pins .*FAIL .*s_axis_pix_tvalid on the east side, not west' $(L128_CHECK_LOGS)/check_pin_wrong_side.log

# PIN SIDES AND ORDER
# Every port of the derivative on the side and layer of scd's frozen pin table, in the same order along each edge.
# Two neighbouring record pins that trade places must fail on the east edge's order alone.
PIN_ORDER = python3 checks/pin_order.py --reference flow/pin_places.tcl

check-pin-order:
	@mkdir -p $(L128_CHECK_LOGS)
	$(PIN_ORDER) $(L128_BUILD)/$(L128_CHECK_STAGE).def | tee $(L128_CHECK_LOGS)/pin_order.log

check-pin-order-bad:
	@mkdir -p $(L128_CHECK_LOGS) $(L128_CHECK_CASES)
	python3 tests/cases/pin_order_swapped.py $(L128_BUILD)/$(L128_CHECK_STAGE).def $(L128_CHECK_CASES)/pin_order_swapped.def
	@if $(PIN_ORDER) $(L128_CHECK_CASES)/pin_order_swapped.def > $(L128_CHECK_LOGS)/pin_order_swapped.log 2>&1; then \
	    cat $(L128_CHECK_LOGS)/pin_order_swapped.log; echo "the check passed two record pins out of order"; exit 1; fi
	@cat $(L128_CHECK_LOGS)/pin_order_swapped.log
	@test "$$(grep -c FAIL $(L128_CHECK_LOGS)/pin_order_swapped.log)" = 2
	@grep -qx 'order        FAIL  east: place 4 from the south holds m_axis_rec_tdata\[4\], in scd m_axis_rec_tdata\[3\]' \
	    $(L128_CHECK_LOGS)/pin_order_swapped.log

# SPARE REACH
# Every register of every unit within 20 um of a spare of each kind, on the layout from the spare stage on. Without
# the group nearest the first register of frame control the check must fail, on frame control among others.
SPARE_REACH = python3 checks/spare_reach.py --limit 20 --wrapper $(L128_WRAPPER)
L128_SPARE_DEF = $(L128_BUILD)/$(if $(filter-out $(wordlist 1,8,$(L128_STAGES)),$(L128_CHECK_STAGE)),$(L128_CHECK_STAGE),spares).def

check-spare-reach:
	@mkdir -p $(L128_CHECK_LOGS)
	$(SPARE_REACH) $(L128_SPARE_DEF) | tee $(L128_CHECK_LOGS)/spare_reach.log

check-spare-reach-bad:
	@mkdir -p $(L128_CHECK_LOGS) $(L128_CHECK_CASES)
	python3 tests/cases/spare_reach_gap.py $(L128_SPARE_DEF) $(L128_CHECK_CASES)/spare_reach_gap.def
	@if $(SPARE_REACH) $(L128_CHECK_CASES)/spare_reach_gap.def > $(L128_CHECK_LOGS)/spare_reach_gap.log 2>&1; then \
	    cat $(L128_CHECK_LOGS)/spare_reach_gap.log; echo "the check passed a layout without a spare group"; exit 1; fi
	@cat $(L128_CHECK_LOGS)/spare_reach_gap.log
	@grep -Eq '^reach        FAIL  u_ctrl: .* registers beyond 20 um$$' $(L128_CHECK_LOGS)/spare_reach_gap.log
	@! grep -q 'cannot run' $(L128_CHECK_LOGS)/spare_reach_gap.log

# SPARE TIES
# Release 1.2's group table on the derivative's layout, every group whole and tied as the table says.
check-spare-ties-l128:
	@mkdir -p $(L128_CHECK_LOGS)
	$(SPARE_TIES) --group flow/spare_group.tsv $(L128_SPARE_DEF) $(SPARE_LEFS) | tee $(L128_CHECK_LOGS)/spare_ties.log

# SCAN SHIFT
# The shift of scd through all eight chains, on the derivative's latest stitched netlist, which takes the module
# name that the testbench instantiates.
check-scan-shift-l128: FLOW_BUILD = $(L128_BUILD)
check-scan-shift-l128: CHECK_LOGS = $(L128_BUILD)/checks/logs
check-scan-shift-l128: SCAN_BUILD = $(L128_BUILD)/checks/scan
check-scan-shift-l128:
	$(scan_netlist)
	sed -e 's/^module $(L128_TOP) (/module scd (/' $(SCAN_BUILD)/scan.v > $(SCAN_BUILD)/scan_as_scd.v
	@grep -q '^module scd (' $(SCAN_BUILD)/scan_as_scd.v
	$(call scan_shift_run,$(SCAN_BUILD)/scan_as_scd.v,$(CHECK_LOGS)/scan_shift.log)
