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
L128_VIEW_CHECKS := check-abstract-l128 check-abstract-l128-bad check-gds-l128 check-gds-l128-bad check-liberty-l128 \
    check-liberty-l128-bad check-sdc-l128 check-sdc-l128-bad
L128_OWN_CHECKS := check-floorplan-l128 check-floorplan-l128-bad check-pin-order check-pin-order-bad check-spare-reach \
    check-spare-reach-bad check-spare-ties-l128 check-scan-shift-l128 margins-l128 margins-l128-bad clock-report-l128 \
    clock-report-l128-bad $(L128_VIEW_CHECKS) check-side-by-side check-side-by-side-bad prove-l128-survivors \
    prove-l128-survivors-bad

.PHONY: checks-l128 check-floorplan-l128 check-floorplan-l128-bad check-pin-order check-pin-order-bad
.PHONY: check-spare-reach check-spare-reach-bad check-spare-ties-l128 check-scan-shift-l128
.PHONY: margins-l128 margins-l128-bad clock-report-l128 clock-report-l128-bad
.PHONY: $(L128_VIEW_CHECKS) check-side-by-side check-side-by-side-bad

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

# CLASS MARGINS
# The margins of scd by path class on the derivative's sign-off, its units found under the wrapper's prefix.
# L128_SIGNOFF may name a copy of a whole sign-off run instead.
L128_SIGNOFF ?= build/signoff/$(L128_TOP)
L128_MARGINS_VARIABLES = MARGINS_SIGNOFF=$(L128_SIGNOFF) MARGINS_BUILD=build/l128-margins MARGINS_WRAPPER=$(L128_WRAPPER)

margins-l128 margins-l128-bad:
	$(MAKE) --no-print-directory $(L128_MARGINS_VARIABLES) $(subst -l128,,$@)

# HAND-OFF VIEWS
# The view checks of scd and their failing cases on the derivative's views, its final layout and its sign-off run
# (L128_SIGNOFF), each in a folder of its own.
L128_VIEWS_CHECK_BUILD ?= build/l128-views-check
L128_VIEW_VARIABLES = FLOW_BUILD=$(L128_BUILD) VIEWS_TOP=$(L128_TOP) VIEWS_CHECK_BUILD=$(L128_VIEWS_CHECK_BUILD)/layout \
    LIBERTY_BUILD=$(L128_VIEWS_CHECK_BUILD)/liberty LIBERTY_SIGNOFF=$(L128_SIGNOFF) \
    LIBERTY_LIMITS="signoff/scd_l128.limits.toml signoff/scd_block.toml" \
    SDC_CHECK_BUILD=$(L128_VIEWS_CHECK_BUILD)/sdc SDC_REPORT=$(L128_SIGNOFF)/report.json

$(L128_VIEW_CHECKS):
	$(MAKE) --no-print-directory $(L128_VIEW_VARIABLES) $(subst -l128,,$@)

# SIDE BY SIDE
# Release 1.3 of scd and the derivative in one chip: no macro, Liberty cell, library or GDS cell name of the one in
# the other, except the kit's standard cells and the memories. The derivative renamed scd, with its via cells named
# as scd's, must fail on its abstract, its GDS top cell and those via cells.
SIDE_SCD_LEF ?= views/release-1.3/scd.lef
SIDE_SCD_GDS ?= $(MECO_BUILD)/views/scd.gds
SIDE_SCD_LIBERTY ?= views/release-1.3/scd_slow.lib views/release-1.3/scd_fast.lib
SIDE_L128_LEF ?= $(L128_BUILD)/views/$(L128_TOP).lef
SIDE_L128_GDS ?= $(L128_BUILD)/views/$(L128_TOP).gds
SIDE_L128_LIBERTY ?= $(L128_BUILD)/views/$(L128_TOP)_slow.lib $(L128_BUILD)/views/$(L128_TOP)_fast.lib
SIDE_BUILD = $(L128_VIEWS_CHECK_BUILD)/side-by-side
SIDE_KIT_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# $(call side_by_side,LEF,GDS,LOG) reads the derivative's LEF and GDS beside scd's views.
side_by_side = $(CHECK_RUN) --name "SIDE BY SIDE" --item side-by-side --log $(3) -- $(VIEWS_PYTHON) checks/side_by_side.py \
    --block $(SIDE_SCD_LEF) $(SIDE_SCD_GDS) $(SIDE_SCD_LIBERTY) --block $(1) $(2) $(SIDE_L128_LIBERTY) \
    --kit-lefs $(SIDE_KIT_LEFS)

check-side-by-side: $(SIDE_SCD_GDS)
	@mkdir -p $(SIDE_BUILD)
	$(call side_by_side,$(SIDE_L128_LEF),$(SIDE_L128_GDS),$(SIDE_BUILD)/side_by_side.log)

check-side-by-side-bad: $(SIDE_SCD_GDS)
	@mkdir -p $(SIDE_BUILD)/cases
	$(VIEWS_PYTHON) tests/cases/side_by_side_renamed.py $(SIDE_L128_LEF) $(SIDE_L128_GDS) $(L128_TOP) scd \
	    $(SIDE_BUILD)/cases/renamed.lef $(SIDE_BUILD)/cases/renamed.gds
	@if $(call side_by_side,$(SIDE_BUILD)/cases/renamed.lef,$(SIDE_BUILD)/cases/renamed.gds,$(SIDE_BUILD)/renamed.log) \
	    > $(SIDE_BUILD)/renamed.out; then \
	    cat $(SIDE_BUILD)/renamed.out; echo "the check passed the derivative renamed scd"; exit 1; fi
	@cat $(SIDE_BUILD)/renamed.out
	@grep -qx 'lef          FAIL  $(notdir $(SIDE_SCD_LEF)) defines scd, renamed.lef defines scd, both define scd' \
	    $(SIDE_BUILD)/renamed.out
	@grep -qx 'gds-top      FAIL  top cell scd in $(notdir $(SIDE_SCD_GDS)), top cell scd in renamed.gds, scd in both' \
	    $(SIDE_BUILD)/renamed.out
	@grep -Eq '^gds-cells    FAIL  .* names in both, [0-9]+ of them neither kit standard cells nor memories .*: VIA_VIA12,' $(SIDE_BUILD)/renamed.out
	@grep -q '^libraries    pass ' $(SIDE_BUILD)/renamed.out
	@grep -q '^liberty      pass ' $(SIDE_BUILD)/renamed.out
	@! grep -q 'cannot run\|time-out\|exited\|no verdict' $(SIDE_BUILD)/renamed.out

# CLOCK ARRIVALS
# The clock report of scd on the derivative's final database and views. L128_CLOCKS_SIGNOFF may name a sign-off
# folder instead, whose layout and parasitics are read. The viewer reads that layout, because the sign-off
# writes its database in a schema that the layout tool of the flow refuses.
L128_CLOCKS_SIGNOFF ?=
L128_CLOCKS_DB = $(if $(L128_CLOCKS_SIGNOFF),$(L128_CLOCKS_SIGNOFF)/layout/final.odb,$(L128_BUILD)/final.odb)
L128_CLOCKS_SPEF = $(if $(L128_CLOCKS_SIGNOFF),$(L128_CLOCKS_SIGNOFF)/parasitics/$(if $(filter slow,$(1)),SS,FF).spef,$(L128_BUILD)/views/$(L128_TOP)_$(1).spef)
L128_CLOCKS_VARIABLES = CLOCKS_BUILD=build/l128-clocks CLOCKS_DB=$(L128_CLOCKS_DB) 'CLOCKS_SPEF=$$(call L128_CLOCKS_SPEF,$$(1))' \
    FLOW_BUILD=$(L128_BUILD) THREADS=$(CHECK_THREADS) \
    $(if $(L128_CLOCKS_SIGNOFF),CLOCKS_RUN=run_viewer 'CLOCKS_COMMAND=$$(VIEWER_COMMAND)')

clock-report-l128 clock-report-l128-bad:
	$(MAKE) --no-print-directory $(L128_CLOCKS_VARIABLES) $(subst -l128,,$@)
