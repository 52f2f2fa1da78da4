# RESPIN SCD_LP
# The project's own checks on the respin's layout: the checks of scd on its build folder, views and sign-off run,
# the floorplan check and the frozen outline with the respin's settings and fit rule, its pins against the frozen pin
# table, the spares' reach and ties, its abstract against release 1.3's, and its memory clocks against release 1.3's.
# Each reads what the flow left and builds none of it; the outline check runs the floorplan stage alone, on netlists
# of its own in a folder of its own.
LP_CHECK_STAGE ?= final
LP_SIGNOFF ?= build/signoff/scd_lp
LP_MECO_SIGNOFF ?= $(MECO_SIGNOFF)
LP_CHECKS_BUILD ?= build/lp-checks
LP_CHECK_LOGS := $(LP_CHECKS_BUILD)/logs
LP_CHECK_CASES := $(LP_CHECKS_BUILD)/cases
LP_CHECK_ENV = FLOW_BUILD=$(LP_BUILD) FLOW_LEVEL_SETTINGS=flow/lp_settings.tcl
LP_CHECK_VIEWER = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -threads $(CHECK_THREADS)
LP_MEMORY_GATES ?= u_colsum_gate.u_icg u_hist_0_gate.u_icg u_hist_1_gate.u_icg u_hist_2_gate.u_icg u_thumb_0_gate.u_icg \
    u_thumb_1_gate.u_icg u_thumb_2_gate.u_icg u_records_gate.u_icg

LP_VARIABLES = FLOW_BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL)" SLVT_NETLIST=$(LP_BUILD)/synth.v \
    CHECKS_BUILD=$(LP_CHECKS_BUILD)/scd LATEST_STAGES=$(LP_CHECK_STAGE) STITCHED_STAGES=$(LP_CHECK_STAGE)
LP_SCD_CHECKS := check-slvt-lp check-slvt-lp-bad check-reset-x-lp check-reset-x-lp-bad check-reset-x-gates-lp \
    check-reset-x-gates-lp-bad check-scan-shift-lp check-scan-shift-lp-bad
LP_VIEW_CHECKS := check-abstract-lp check-abstract-lp-bad check-gds-lp check-gds-lp-bad check-liberty-lp \
    check-liberty-lp-bad check-sdc-lp check-sdc-lp-bad
LP_CHECKS := check-floorplan-lp check-floorplan-lp-bad check-outline-lp check-outline-lp-bad check-pin-order-lp \
    check-pin-order-lp-bad check-spare-reach-lp check-spare-reach-lp-bad check-spare-ties-lp check-spare-ties-lp-bad \
    check-abstract-release-lp check-abstract-release-lp-bad $(LP_SCD_CHECKS) $(LP_VIEW_CHECKS) margins-lp margins-lp-bad \
    clock-report-lp-bad check-arrivals-lp check-arrivals-lp-bad tree-cells-lp tree-cells-lp-bad \
    check-gates-lp check-gates-lp-bad

.PHONY: checks-lp $(LP_CHECKS)

# The clock report of the respin runs within its memory arrivals.
checks-lp:
	@failed=0; for target in $(LP_CHECKS); do \
	    if $(MAKE) --no-print-directory $$target; then echo "pass $$target"; \
	    else echo "FAIL $$target"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(LP_CHECKS)) - failed )) passed, $$failed failed (scd_lp)"; \
	test $$failed -eq 0

# CHECKS OF SCD
# The SLVT share, the four-state reset of the RTL and of the laid-out netlist, and the scan shift through all eight
# chains, each with its failing case, on the respin's build folder at the stage checked.
$(LP_SCD_CHECKS):
	$(MAKE) --no-print-directory $(LP_VARIABLES) $(subst -lp,,$@)

# FLOORPLAN CHECK
# The targets of scd on the respin's layout with its settings. A pixel port moved to the east edge of the stitched
# design must fail on that port alone.
check-floorplan-lp:
	@mkdir -p $(LP_CHECK_LOGS)
	@test -f $(LP_BUILD)/$(LP_CHECK_STAGE).odb || { echo "no $(LP_BUILD)/$(LP_CHECK_STAGE).odb"; exit 1; }
	CHECK_DB=$(LP_BUILD)/$(LP_CHECK_STAGE).odb CHECK_DEF=$(LP_BUILD)/$(LP_CHECK_STAGE).def $(LP_CHECK_ENV) \
	    $(call check_layout_script,checks/floorplan_check.tcl) > $(LP_CHECK_LOGS)/floorplan_$(LP_CHECK_STAGE).log 2>&1 \
	    || { tail -n 40 $(LP_CHECK_LOGS)/floorplan_$(LP_CHECK_STAGE).log; exit 1; }
	@grep -E 'FAIL|CHECK' $(LP_CHECK_LOGS)/floorplan_$(LP_CHECK_STAGE).log

check-floorplan-lp-bad:
	@mkdir -p $(LP_CHECK_LOGS) $(LP_CHECK_CASES)
	CASE_INPUT=$(LP_BUILD)/scan_stitch.def CASE_OUTPUT=$(LP_CHECK_CASES)/pin_wrong_side.def $(LP_CHECK_ENV) \
	    $(LP_CHECK_VIEWER) tests/cases/pin_wrong_side.tcl > $(LP_CHECK_LOGS)/case_pin_wrong_side.log 2>&1 \
	    || { tail -n 20 $(LP_CHECK_LOGS)/case_pin_wrong_side.log; exit 1; }
	@if CHECK_DEF=$(LP_CHECK_CASES)/pin_wrong_side.def $(LP_CHECK_ENV) $(LP_CHECK_VIEWER) checks/floorplan_check.tcl \
	    > $(LP_CHECK_LOGS)/floorplan_pin_wrong_side.log 2>&1; then \
	    echo "the check passed a pixel pin on the east edge"; exit 1; fi
	@grep -E 'FAIL|CHECK' $(LP_CHECK_LOGS)/floorplan_pin_wrong_side.log
	@test "$$(grep -c FAIL $(LP_CHECK_LOGS)/floorplan_pin_wrong_side.log)" = 2
	@grep -q 'pins .*FAIL .*s_axis_pix_tvalid on the east side, not west' $(LP_CHECK_LOGS)/floorplan_pin_wrong_side.log

# FROZEN OUTLINE
# The floorplan stage with the respin's settings, whose fit rule stops it when the netlist with its allowances needs
# more than 57.5% of the frozen core (56% and the 1.5 points of the floorplan check). The synthesized netlist and one
# grown to just under the rule must pass it on release 1.3's die; one grown to just over must stop it. The growth
# is reckoned from the stage's own figure for the synthesized netlist, and each case's figure is held to its side.
LP_OUTLINE := $(LP_CHECKS_BUILD)/outline
LP_OUTLINE_UNDER := 57.2
LP_OUTLINE_OVER := 57.8

# $(call lp_outline_run,CASE,NETLIST) runs the stage into a folder of the case's own and keeps its log beside it.
lp_outline_run = mkdir -p $(LP_OUTLINE)/$(1)/logs; FLOW_BUILD=$(LP_OUTLINE)/$(1) FLOW_NETLIST=$(2) \
    FLOW_LEVEL_SETTINGS=flow/lp_settings.tcl $(call check_layout_script,flow/floorplan.tcl) > $(LP_OUTLINE)/$(1).log 2>&1

# $(call lp_outline_grow,CASE,PERCENT) writes the synthesized netlist with buffers up to the figure.
lp_outline_grow = python3 tests/cases/lp_outline_inflated.py $(LP_BUILD)/synth.v $(LP_OUTLINE)/$(1).v \
    --log $(LP_OUTLINE)/fit.log --percent $(2) --settings flow/settings.tcl \
    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

define lp_outline_fit
@test -f $(LP_BUILD)/synth.v || { echo "no $(LP_BUILD)/synth.v"; exit 1; }
$(call lp_outline_run,fit,$(LP_BUILD)/synth.v) || { tail -n 20 $(LP_OUTLINE)/fit.log; exit 1; }
@grep -E '^fit rule: ' $(LP_OUTLINE)/fit.log
endef

check-outline-lp:
	$(lp_outline_fit)
	@test "$$(grep '^DIEAREA ' $(LP_OUTLINE)/fit/floorplan.def)" = "$$(grep -m 1 '^DIEAREA ' $(MECO_BUILD)/final.def)" \
	    || { echo "the floorplan's die is not release 1.3's"; exit 1; }
	@grep '^DIEAREA ' $(LP_OUTLINE)/fit/floorplan.def
	$(call lp_outline_grow,under,$(LP_OUTLINE_UNDER))
	$(call lp_outline_run,under,$(LP_OUTLINE)/under.v) || { tail -n 20 $(LP_OUTLINE)/under.log; exit 1; }
	@grep -E '^fit rule: ' $(LP_OUTLINE)/under.log
	@grep -Eq '^fit rule: 57\.[0-4]% of the frozen core at the end, at most 57\.5%$$' $(LP_OUTLINE)/under.log \
	    || { echo "the case under the rule did not end between 57.0% and 57.4%"; exit 1; }

check-outline-lp-bad:
	$(lp_outline_fit)
	$(call lp_outline_grow,over,$(LP_OUTLINE_OVER))
	@if $(call lp_outline_run,over,$(LP_OUTLINE)/over.v); then \
	    echo "the floorplan took a netlist over the respin's fit rule"; exit 1; fi
	@grep -E '^fit rule: ' $(LP_OUTLINE)/over.log
	@grep -Eq '^fit rule: 57\.[6-9]% of the frozen core at the end, at most 57\.5%$$' $(LP_OUTLINE)/over.log \
	    || { echo "the case over the rule did not end between 57.6% and 57.9%"; exit 1; }
	@grep -o 'the netlist no longer fits the frozen outline.*' $(LP_OUTLINE)/over.log

# PIN SIDES AND ORDER
# Every port on the side and layer of the frozen pin table of scd, in its order along each edge. Two neighbouring
# record pins that trade places must fail on the east edge's order alone.
LP_PIN_ORDER = python3 checks/pin_order.py --reference flow/pin_places.tcl

check-pin-order-lp:
	@mkdir -p $(LP_CHECK_LOGS)
	$(LP_PIN_ORDER) $(LP_BUILD)/$(LP_CHECK_STAGE).def | tee $(LP_CHECK_LOGS)/pin_order.log

check-pin-order-lp-bad:
	@mkdir -p $(LP_CHECK_LOGS) $(LP_CHECK_CASES)
	python3 tests/cases/pin_order_swapped.py $(LP_BUILD)/$(LP_CHECK_STAGE).def $(LP_CHECK_CASES)/pin_order_swapped.def
	@if $(LP_PIN_ORDER) $(LP_CHECK_CASES)/pin_order_swapped.def > $(LP_CHECK_LOGS)/pin_order_swapped.log 2>&1; then \
	    cat $(LP_CHECK_LOGS)/pin_order_swapped.log; echo "the check passed two record pins out of order"; exit 1; fi
	@cat $(LP_CHECK_LOGS)/pin_order_swapped.log
	@test "$$(grep -c FAIL $(LP_CHECK_LOGS)/pin_order_swapped.log)" = 2
	@grep -qx 'order        FAIL  east: place 4 from the south holds m_axis_rec_tdata\[4\], in scd m_axis_rec_tdata\[3\]' \
	    $(LP_CHECK_LOGS)/pin_order_swapped.log
	@rm -f $(LP_CHECK_CASES)/pin_order_swapped.def

# SPARE REACH AND TIES
# Every register of every unit within 20 um of a spare of each kind, on the layout from the spare stage on, and
# release 1.2's group table with every group whole and tied. Without the group nearest the first register of frame
# control the reach must fail, on frame control among others; a spare input taken off its tie must fail the ties.
LP_SPARE_REACH = python3 checks/spare_reach.py --limit 20
LP_SPARE_STAGES = $(or $(LP_STAGES),floorplan macros pins pdn scan_swap global_place scan_stitch detail_place spares)
LP_SPARE_DEF = $(LP_BUILD)/$(if $(filter-out $(wordlist 1,8,$(LP_SPARE_STAGES)),$(LP_CHECK_STAGE)),$(LP_CHECK_STAGE),spares).def

check-spare-reach-lp:
	@mkdir -p $(LP_CHECK_LOGS)
	$(LP_SPARE_REACH) $(LP_SPARE_DEF) | tee $(LP_CHECK_LOGS)/spare_reach.log

check-spare-reach-lp-bad:
	@mkdir -p $(LP_CHECK_LOGS) $(LP_CHECK_CASES)
	python3 tests/cases/spare_reach_gap.py $(LP_SPARE_DEF) $(LP_CHECK_CASES)/spare_reach_gap.def
	@if $(LP_SPARE_REACH) $(LP_CHECK_CASES)/spare_reach_gap.def > $(LP_CHECK_LOGS)/spare_reach_gap.log 2>&1; then \
	    cat $(LP_CHECK_LOGS)/spare_reach_gap.log; echo "the check passed a layout without a spare group"; exit 1; fi
	@cat $(LP_CHECK_LOGS)/spare_reach_gap.log
	@grep -Eq '^reach        FAIL  u_ctrl: .* registers beyond 20 um$$' $(LP_CHECK_LOGS)/spare_reach_gap.log
	@! grep -q 'cannot run' $(LP_CHECK_LOGS)/spare_reach_gap.log
	@rm -f $(LP_CHECK_CASES)/spare_reach_gap.def

check-spare-ties-lp:
	@mkdir -p $(LP_CHECK_LOGS)
	$(SPARE_TIES) --group flow/spare_group.tsv $(LP_SPARE_DEF) $(SPARE_LEFS) | tee $(LP_CHECK_LOGS)/spare_ties.log

check-spare-ties-lp-bad:
	@mkdir -p $(LP_CHECK_LOGS) $(LP_CHECK_CASES)
	python3 tests/cases/lp_spare_untied.py $(LP_SPARE_DEF) $(LP_CHECK_CASES)/spare_untied.def
	@if $(SPARE_TIES) --group flow/spare_group.tsv $(LP_CHECK_CASES)/spare_untied.def $(SPARE_LEFS) \
	    > $(LP_CHECK_LOGS)/spare_untied.log 2>&1; then \
	    cat $(LP_CHECK_LOGS)/spare_untied.log; echo "the check passed a spare input off its tie"; exit 1; fi
	@grep FAIL $(LP_CHECK_LOGS)/spare_untied.log
	@grep -Eqx 'spare ties   FAIL  spare_[a-z]+[0-9]+_nand2_0 B floats, on no net' $(LP_CHECK_LOGS)/spare_untied.log
	@grep -qx 'spare ties   FAIL  1 fault' $(LP_CHECK_LOGS)/spare_untied.log
	@rm -f $(LP_CHECK_CASES)/spare_untied.def

# ABSTRACT AGAINST RELEASE 1.3
# The respin drops into the top in place of release 1.3, so its abstract must equal that release's. Each difference
# is printed; one that is not in the list of known differences (checks/lp_abstract_differences.tsv, each with the
# reason why the top need not care) fails, and so does a listed one that no longer shows. A copy with the pixel
# TVALID pin on the east edge must fail on that pin alone.
LP_ABSTRACT_KNOWN := $(wildcard checks/lp_abstract_differences.tsv)
LP_ABSTRACT_RELEASE = python3 checks/lp_abstract.py --reference views/release-1.3/scd.lef \
    $(if $(LP_ABSTRACT_KNOWN),--allowed $(LP_ABSTRACT_KNOWN))

check-abstract-release-lp:
	@mkdir -p $(LP_CHECK_LOGS)
	$(LP_ABSTRACT_RELEASE) --lef $(LP_BUILD)/views/scd.lef | tee $(LP_CHECK_LOGS)/abstract_release.log

check-abstract-release-lp-bad:
	@mkdir -p $(LP_CHECK_LOGS) $(LP_CHECK_CASES)
	python3 tests/cases/abstract_pin_moved.py $(LP_BUILD)/views/scd.lef $(LP_CHECK_CASES)/abstract_pin_moved.lef
	@if $(LP_ABSTRACT_RELEASE) --lef $(LP_CHECK_CASES)/abstract_pin_moved.lef > $(LP_CHECK_LOGS)/abstract_pin_moved.log 2>&1; \
	    then cat $(LP_CHECK_LOGS)/abstract_pin_moved.log; echo "the check passed a pixel pin on the east edge"; exit 1; fi
	@cat $(LP_CHECK_LOGS)/abstract_pin_moved.log
	@test "$$(grep -c FAIL $(LP_CHECK_LOGS)/abstract_pin_moved.log)" = 2
	@grep -Eq '^abstract     FAIL  pin s_axis_pix_tvalid shapes: M4 194\.856 .*; release 1\.3 M4 0 ' \
	    $(LP_CHECK_LOGS)/abstract_pin_moved.log

# HAND-OFF VIEWS
# The view checks of scd and their failing cases on the respin's views, its final layout and its sign-off run.
LP_VIEW_VARIABLES = FLOW_BUILD=$(LP_BUILD) VIEWS_TOP=scd VIEWS_CHECK_BUILD=$(LP_CHECKS_BUILD)/views/layout \
    LIBERTY_BUILD=$(LP_CHECKS_BUILD)/views/liberty LIBERTY_SIGNOFF=$(LP_SIGNOFF) \
    SDC_CHECK_BUILD=$(LP_CHECKS_BUILD)/views/sdc SDC_REPORT=$(LP_SIGNOFF)/report.json

$(LP_VIEW_CHECKS):
	$(MAKE) --no-print-directory $(LP_VIEW_VARIABLES) $(subst -lp,,$@)

# CLASS MARGINS
margins-lp margins-lp-bad:
	$(MAKE) --no-print-directory MARGINS_SIGNOFF=$(LP_SIGNOFF) MARGINS_BUILD=$(LP_CHECKS_BUILD)/margins $(subst -lp,,$@)

# CLOCK REPORT
# The clock report of scd on the sign-off's layout and parasitics, read by the viewer since the sign-off writes its
# database in a schema that the layout tool of the flow refuses. Release 1.3's sign-off is read the same way.
lp_clocks_variables = CLOCKS_BUILD=$(2) CLOCKS_DB=$(1)/layout/final.odb \
    'CLOCKS_SPEF=$(1)/parasitics/$$(if $$(filter slow,$$(1)),SS,FF).spef' FLOW_BUILD=$(3) THREADS=$(CHECK_THREADS) \
    CLOCKS_RUN=run_viewer 'CLOCKS_COMMAND=$$(VIEWER_COMMAND)'
LP_CLOCKS := $(LP_CHECKS_BUILD)/clocks
LP_RELEASE_CLOCKS := $(LP_CHECKS_BUILD)/clocks-release-1.3

clock-report-lp clock-report-lp-bad:
	$(MAKE) --no-print-directory $(call lp_clocks_variables,$(LP_SIGNOFF),$(LP_CLOCKS),$(LP_BUILD)) $(subst -lp,,$@)

# MEMORY CLOCK ARRIVALS
# Every memory clock pin of the respin at or before its arrival in release 1.3, at SS and at FF, both from the clock
# report on their sign-off's layout and parasitics, each made here. Release 1.3's report with the record store's pin
# 200 ps earlier at SS must fail on that pin alone.
LP_ARRIVALS = python3 checks/lp_arrivals.py --respin $(LP_CLOCKS) \
    --respin-inputs $(addprefix $(LP_SIGNOFF)/,layout/final.odb parasitics/SS.spef parasitics/FF.spef)

check-arrivals-lp: clock-report-lp
	@mkdir -p $(LP_CHECK_LOGS)
	$(MAKE) --no-print-directory $(call lp_clocks_variables,$(LP_MECO_SIGNOFF),$(LP_RELEASE_CLOCKS),$(MECO_BUILD)) \
	    clock-report > $(LP_CHECK_LOGS)/clock_report_release_1.3.log 2>&1 \
	    || { tail -n 20 $(LP_CHECK_LOGS)/clock_report_release_1.3.log; exit 1; }
	@grep -h '^CLOCK REPORT ' $(LP_RELEASE_CLOCKS)/slow.log $(LP_RELEASE_CLOCKS)/fast.log
	$(LP_ARRIVALS) --release $(LP_RELEASE_CLOCKS) | tee $(LP_CHECK_LOGS)/arrivals.log

check-arrivals-lp-bad:
	@mkdir -p $(LP_CHECK_LOGS) $(LP_CHECK_CASES)
	python3 tests/cases/lp_arrival_earlier.py $(LP_RELEASE_CLOCKS) $(LP_CHECK_CASES)/arrival_earlier
	@if $(LP_ARRIVALS) --release $(LP_CHECK_CASES)/arrival_earlier > $(LP_CHECK_LOGS)/arrival_earlier.log 2>&1; then \
	    cat $(LP_CHECK_LOGS)/arrival_earlier.log; echo "the check passed a memory pin later than release 1.3's"; exit 1; fi
	@grep FAIL $(LP_CHECK_LOGS)/arrival_earlier.log
	@test "$$(grep -c FAIL $(LP_CHECK_LOGS)/arrival_earlier.log)" = 2
	@grep -q '^arrival      FAIL  u_records/clk at SS: ' $(LP_CHECK_LOGS)/arrival_earlier.log

# CLOCK-TREE CELLS
# Hold buffers and the cells of the clock trees by class, in the respin's final layout against release 1.3's, with
# the path of each memory clock pin from its port. Each memory clock gate must be in the layout, clock its memory's
# pins and stand within one cell of the clock port. LP_HOLD_BUFFER_CAP caps the hold buffers added to release 1.3's:
# the plan's 4,550 in all is release 1.3's 4,133 and 417 more (specification, Power, Plan). Release 1.3's layout must fail on the gates, a buffer in front of thumbnail 2's gate on that gate
# alone, and a cap one below the count on the cap alone.
LP_MECO_DEF ?= $(MECO_BUILD)/final.def
LP_HOLD_BUFFER_CAP ?= 417
LP_TREE_CELLS = python3 checks/lp_tree_cells.py --release $(LP_MECO_DEF) --gates $(LP_MEMORY_GATES)

tree-cells-lp:
	@mkdir -p $(LP_CHECK_LOGS)
	$(LP_TREE_CELLS) --respin $(LP_BUILD)/$(LP_CHECK_STAGE).def $(if $(LP_HOLD_BUFFER_CAP),--hold-cap $(LP_HOLD_BUFFER_CAP)) \
	    | tee $(LP_CHECK_LOGS)/tree_cells.log

tree-cells-lp-bad:
	@mkdir -p $(LP_CHECK_LOGS) $(LP_CHECK_CASES)
	@if $(LP_TREE_CELLS) --respin $(LP_MECO_DEF) > $(LP_CHECK_LOGS)/tree_cells_release.log 2>&1; then \
	    cat $(LP_CHECK_LOGS)/tree_cells_release.log; echo "the check passed release 1.3 as the respin"; exit 1; fi
	@grep FAIL $(LP_CHECK_LOGS)/tree_cells_release.log
	@test "$$(grep -c '^gates        FAIL  ' $(LP_CHECK_LOGS)/tree_cells_release.log)" = 2
	python3 tests/cases/lp_gate_behind_buffer.py $(LP_BUILD)/$(LP_CHECK_STAGE).def $(LP_CHECK_CASES)/gate_behind_buffer.def \
	    u_thumb_2_gate.u_icg
	@if $(LP_TREE_CELLS) --respin $(LP_CHECK_CASES)/gate_behind_buffer.def > $(LP_CHECK_LOGS)/tree_cells_buffer.log 2>&1; \
	    then cat $(LP_CHECK_LOGS)/tree_cells_buffer.log; echo "the check passed a gate behind a buffer"; exit 1; fi
	@grep FAIL $(LP_CHECK_LOGS)/tree_cells_buffer.log
	@test "$$(grep -c FAIL $(LP_CHECK_LOGS)/tree_cells_buffer.log)" = 2
	@grep -qx 'gates        FAIL  every memory clock gate within 1 cell of its clock port, not u_thumb_2/clk (2 cells)' \
	    $(LP_CHECK_LOGS)/tree_cells_buffer.log
	@rm -f $(LP_CHECK_CASES)/gate_behind_buffer.def
	@added=$$(sed -n 's/^FIGURE hold_buffers_added //p' $(LP_CHECK_LOGS)/tree_cells_buffer.log); \
	test -n "$$added" || { echo "no count of added hold buffers"; exit 1; }; \
	if $(LP_TREE_CELLS) --respin $(LP_BUILD)/$(LP_CHECK_STAGE).def --hold-cap $$((added - 1)) \
	    > $(LP_CHECK_LOGS)/tree_cells_cap.log 2>&1; then \
	    cat $(LP_CHECK_LOGS)/tree_cells_cap.log; echo "the check passed a cap below the hold buffers added"; exit 1; fi
	@grep FAIL $(LP_CHECK_LOGS)/tree_cells_cap.log
	@test "$$(grep -c FAIL $(LP_CHECK_LOGS)/tree_cells_cap.log)" = 2
	@grep -q '^hold-cap     FAIL  ' $(LP_CHECK_LOGS)/tree_cells_cap.log

# CLOCK-GATING CHECKS OF THE MEMORY GATES
# The enable of each memory's gate, setup and hold at every functional corner of the sign-off's timing facts, with
# its clock path from the timer run again on the sign-off's layout and parasitics at SS and FF: it must be timed as a
# clock-gating check, from the port of clk_core through the tree to the gate, with the sign-off's slack. A sign-off
# without the checks of thumbnail 1's gate at SS must fail on that gate's two checks alone.
LP_GATE_SESSIONS := $(LP_CHECKS_BUILD)/gates
LP_GATE_CASE ?= u_thumb_1_gate.
LP_GATES = python3 checks/lp_gates.py --gates $(LP_MEMORY_GATES)

$(foreach corner,SS FF,$(LP_GATE_SESSIONS)/func_$(corner).endpoints) &: FORCE
	@mkdir -p $(LP_CHECK_LOGS)
	$(LP_GATES) --timing $(LP_SIGNOFF)/timing --endpoints $(LP_GATE_SESSIONS)

$(LP_GATE_SESSIONS)/func_%.paths: $(LP_GATE_SESSIONS)/func_%.endpoints $(LP_SIGNOFF)/timing/func/%/sta.tcl \
    $(LP_SIGNOFF)/layout/final.odb $(LP_SIGNOFF)/parasitics/%.spef checks/margins.tcl $(CONSTRAINTS)
	MARGINS_MODE=func MARGINS_CORNER=$* MARGINS_SIGNOFF=$(LP_SIGNOFF) MARGINS_OUT=$(LP_GATE_SESSIONS) \
	    $(VIEWER) -no_splash -no_init -exit -threads $(CHECK_THREADS) checks/margins.tcl \
	    > $(LP_CHECK_LOGS)/gates_func_$*.log 2>&1 || { tail -n 20 $(LP_CHECK_LOGS)/gates_func_$*.log; exit 1; }
	@grep -q '^MARGINS SESSION func_$* DONE' $(LP_CHECK_LOGS)/gates_func_$*.log \
	    || { tail -n 20 $(LP_CHECK_LOGS)/gates_func_$*.log; exit 1; }

check-gates-lp: $(LP_GATE_SESSIONS)/func_SS.paths $(LP_GATE_SESSIONS)/func_FF.paths
	$(LP_GATES) --timing $(LP_SIGNOFF)/timing --sessions $(LP_GATE_SESSIONS) | tee $(LP_CHECK_LOGS)/gates.log

check-gates-lp-bad: $(LP_GATE_SESSIONS)/func_SS.paths $(LP_GATE_SESSIONS)/func_FF.paths
	@rm -rf $(LP_CHECK_CASES)/gate_dropped
	@mkdir -p $(LP_CHECK_LOGS) $(LP_CHECK_CASES)
	python3 tests/cases/margins_drop_class.py $(LP_SIGNOFF)/timing $(LP_CHECK_CASES)/gate_dropped $(LP_GATE_CASE)
	@if $(LP_GATES) --timing $(LP_CHECK_CASES)/gate_dropped --sessions $(LP_GATE_SESSIONS) \
	    > $(LP_CHECK_LOGS)/gate_dropped.log 2>&1; then cat $(LP_CHECK_LOGS)/gate_dropped.log; echo "the check passed a sign-off without a gate's checks"; exit 1; fi
	@grep FAIL $(LP_CHECK_LOGS)/gate_dropped.log
	@test "$$(grep -c FAIL $(LP_CHECK_LOGS)/gate_dropped.log)" = 3
	@test "$$(grep -c '^gates        FAIL  $(subst .,\.,$(LP_GATE_CASE))[a-z_]* enable, \(setup\|hold\) at SS: not timed ' \
	    $(LP_CHECK_LOGS)/gate_dropped.log)" = 2
