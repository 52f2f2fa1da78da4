# RELEASE 1.2
# The project's own checks of the layout run again on the spare-cell layout, its views and its sign-off run, each
# in build folders of their own. Its netlist for the SLVT share is release 1.1's synthesis, which the stage
# leaves as it is, and its chains are release 1.1's.
SPARES_SIGNOFF := build/signoff/scd_spares
SPARES_CHECK_VARIABLES = FLOW_BUILD=$(SPARES_BUILD) RTL_FILES="$(SPLICE_RTL)" SLVT_NETLIST=$(SPLICE_BUILD)/synth.v \
    CHECKS_BUILD=build/checks-spares MARGINS_BUILD=build/margins-spares MARGINS_SIGNOFF=$(SPARES_SIGNOFF) \
    LIBERTY_BUILD=build/views-check-liberty-spares LIBERTY_SIGNOFF=$(SPARES_SIGNOFF) \
    SDC_CHECK_BUILD=build/views-check-sdc-spares SDC_REPORT=$(SPARES_SIGNOFF)/report.json \
    VIEWS_CHECK_BUILD=build/views-check-layout-spares SCAN_STITCHED=$(SPARES_BUILD)/eco.odb \
    CLOCKS_BUILD=build/clocks-spares
SPARES_CHECK_TARGETS := check-slvt check-reset-x check-reset-x-gates check-reset-x-gates-bad check-scan-shift \
    check-scan-spare-flop-bad \
    check-abstract check-gds check-liberty check-sdc margins clock-report

.PHONY: checks-spares check-floorplan-spares

checks-spares:
	@failed=0; for target in $(SPARES_CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $(SPARES_CHECK_VARIABLES) $$target; then echo "pass $$target (release 1.2)"; \
	    else echo "FAIL $$target (release 1.2)"; failed=$$((failed + 1)); fi; \
	done; \
	for target in check-floorplan-spares check-spare-ties check-spare-ties-bad; do \
	    if $(MAKE) --no-print-directory $$target; then echo "pass $$target"; \
	    else echo "FAIL $$target"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(SPARES_CHECK_TARGETS)) + 3 - failed )) passed, $$failed failed (release 1.2)"; \
	test $$failed -eq 0

# FLOORPLAN CHECK
check-floorplan-spares:
	CHECK_DB=$(SPARES_BUILD)/final.odb CHECK_DEF=$(SPARES_BUILD)/final.def FLOW_BUILD=$(SPARES_BUILD) \
	    $(call run_layout,checks/floorplan_check.tcl,$(SPARES_BUILD)/logs/check_floorplan_final.log)
	@grep -E 'FAIL|CHECK' $(SPARES_BUILD)/logs/check_floorplan_final.log

# SPARE CELL TIES
# Release 1.2's routed layout, read against the kit's standard-cell LEF files. Every input of a spare cell
# must be held by a tie of its own group at the level the group table gives, every output left open, and every
# group must hold each role of the table once with one low and one high tie.
SPARE_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARE_TIES = python3 checks/spare_ties.py
SPARE_GROUPS ?= 55
SPARE_CASE_GROUP = tests/cases/spare_group_small.tsv
SPARE_TIE_LOGS ?= $(SPARES_BUILD)/logs

.PHONY: check-spare-ties check-spare-ties-bad check-spare-ties-used-bad check-spare-ties-meco

check-spare-ties:
	@mkdir -p $(SPARE_TIE_LOGS)
	$(SPARE_TIES) --group flow/spare_group.tsv $(if $(SPARE_GROUPS),--expect-groups $(SPARE_GROUPS)) \
	    $(SPARES_BUILD)/final.def $(SPARE_LEFS) | tee $(SPARE_TIE_LOGS)/spare_ties.log

# The bad layout holds one of each fault and must fail on all six and nothing else. The good layout, from
# which the bad one was made, must pass. Both follow the small group table.
SPARE_BAD_LOG = $(SPARE_TIE_LOGS)/spare_ties_bad.log
check-spare-ties-bad:
	@mkdir -p $(SPARE_TIE_LOGS)
	@if $(SPARE_TIES) --group $(SPARE_CASE_GROUP) tests/cases/spare_ties_bad.def $(SPARE_LEFS) > $(SPARE_BAD_LOG) 2>&1; \
	    then cat $(SPARE_BAD_LOG); echo "the check passed a layout with loose spare cells"; exit 1; fi
	@cat $(SPARE_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_s12_nand2_0 B floats, on no net' $(SPARE_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_s12_sdf_0 SE of group s12 is tied by spare_c07_tielo of group c07 on net spare_c07_lo' \
	    $(SPARE_BAD_LOG)
	@grep -qx 'spare ties   FAIL  tie net spare_s12_hi of group s12 also reaches u_core_inv A' $(SPARE_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_c07_inv_0 Y drives net n_leak, which reaches u_core_buf A' $(SPARE_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_c07_aoi21_0 A2 is held low by spare_c07_tielo on net spare_c07_lo but must be held high' \
	    $(SPARE_BAD_LOG)
	@grep -qx 'spare ties   FAIL  group s12 has no spare_s12_nor2_0 (NOR2x1_ASAP7_75t_L)' $(SPARE_BAD_LOG)
	@grep -qx 'spare ties   FAIL  6 faults' $(SPARE_BAD_LOG)
	$(SPARE_TIES) --group $(SPARE_CASE_GROUP) --expect-groups 2 tests/cases/spare_ties_good.def $(SPARE_LEFS) \
	    | tee $(SPARE_TIE_LOGS)/spare_ties_good.log

# USED SPARES
# A spare listed in the used table for the release checked, or an earlier one, keeps only the inputs that the table
# names on its group's ties. Its other inputs must be driven and its outputs must drive a load. Every other spare
# stays tied as above.
SPARE_USED = flow/spare_used.tsv
SPARE_CASE_USED = tests/cases/spare_used_small.tsv

# The bad layout, made from the good one, breaks each rule of a used spare once, uses a spare that the table does
# not list, and is checked as release 1.4, whose rows name a spare that is still tied and one that is missing. The
# good layout is checked as release 1.3 and must pass.
SPARE_USED_BAD_LOG = $(SPARE_TIE_LOGS)/spare_ties_used_bad.log
check-spare-ties-used-bad:
	@mkdir -p $(SPARE_TIE_LOGS)
	@if $(SPARE_TIES) --group $(SPARE_CASE_GROUP) --used $(SPARE_CASE_USED) --release 1.4 \
	    tests/cases/spare_ties_used_bad.def $(SPARE_LEFS) > $(SPARE_USED_BAD_LOG) 2>&1; \
	    then cat $(SPARE_USED_BAD_LOG); echo "the check passed a layout with wrongly used spares"; exit 1; fi
	@cat $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_s12_inv_0 A is on net in_a without a tie of group s12, which holds port in_a, u_core_inv A' \
	    $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_c07_aoi21_0 B is held high by spare_c07_tiehi on net spare_c07_hi but must be held low' \
	    $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_c07_aoi21_0 A1 floats, on no net' $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_c07_aoi21_0 A2 is used from release 1.3 but is on tie net spare_c07_hi' \
	    $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_c07_aoi21_0 Y is used from release 1.3 but drives no load' $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_c07_inv_0 Y drives net n_core together with u_core_inv Y' $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_c07_inv_0 A is used from release 1.3 but net fix_hit has no driver' \
	    $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_s12_nand2_0 is listed as used in release 1.4 but is still fully tied' \
	    $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_s13_inv_0 is listed as used in release 1.4 but is not in the layout' \
	    $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  spare_s12_inv_0 is used but not in the used table (A on net in_a)' $(SPARE_USED_BAD_LOG)
	@grep -qx 'spare ties   FAIL  10 faults' $(SPARE_USED_BAD_LOG)
	$(SPARE_TIES) --group $(SPARE_CASE_GROUP) --used $(SPARE_CASE_USED) --release 1.3 --expect-groups 2 \
	    tests/cases/spare_ties_used_good.def $(SPARE_LEFS) | tee $(SPARE_TIE_LOGS)/spare_ties_used_good.log

# Release 1.3's layout, with the spares of the table up to that release in use.
SPARE_TIE_MECO_LOGS ?= $(MECO_BUILD)/logs
check-spare-ties-meco:
	@mkdir -p $(SPARE_TIE_MECO_LOGS)
	$(SPARE_TIES) --group flow/spare_group.tsv --used $(SPARE_USED) --release 1.3 \
	    $(if $(SPARE_GROUPS),--expect-groups $(SPARE_GROUPS)) $(MECO_BUILD)/final.def $(SPARE_LEFS) \
	    | tee $(SPARE_TIE_MECO_LOGS)/spare_ties.log
