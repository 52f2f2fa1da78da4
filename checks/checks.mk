include tools/checks.mk

CHECKS_BUILD := build/checks
CHECK_LOGS := $(CHECKS_BUILD)/logs
CHECK_CASES := $(CHECKS_BUILD)/cases
CHECK_RUN = python3 checks/run_check.py --timeout $(CHECK_TIMEOUT_S)

# The view checks, the timing margins and the clock report read the last whole sign-off run as well.
CHECK_TARGETS := check-slvt check-search-cycles check-reset-x check-scan-shift check-abstract check-gds \
    check-liberty check-sdc margins clock-report prove-survivors
CASE_TARGETS := check-slvt-bad check-search-cycles-bad check-reset-x-bad check-scan-shift-bad check-abstract-bad \
    check-gds-bad check-liberty-bad check-sdc-bad margins-bad clock-report-bad prove-survivors-bad

.PHONY: checks $(CHECK_TARGETS) $(CASE_TARGETS) check-reset-x-gates check-reset-x-gates-bad check-scan-spare-flop-bad

# Every check and every failing case, run to the end whatever fails.
checks:
	@failed=0; for target in $(CHECK_TARGETS) $(CASE_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target; then echo "pass $$target"; \
	    else echo "FAIL $$target"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(CHECK_TARGETS) $(CASE_TARGETS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# STAGE OUTPUTS
# The checks read what the flow left and build none of it: a missing input fails the check.
reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
from_stitch = $(if $(filter scan_stitch,$(firstword $(1))),$(1),$(if $(1),$(call from_stitch,$(wordlist 2,$(words $(1)),$(1)))))
LATEST_STAGES = final $(strip $(call reverse,$(LAYOUT_STAGES)))
STITCHED_STAGES = final $(strip $(call reverse,$(call from_stitch,$(LAYOUT_STAGES))))

# SLVT SHARE
# Standard cells of the synthesized netlist and of the latest layout DEF, read against the kit's LEF
# classes. Taps, fillers and decaps are left out of both counts: they carry no logic, only the layout has
# them, and their number follows the core area, so counting them would dilute the share as the die grows.
SLVT_CHECK = python3 checks/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef
SLVT_NETLIST = $(FLOW_BUILD)/synth.v

check-slvt:
	@mkdir -p $(CHECK_LOGS)
	$(SLVT_CHECK) --netlist $(SLVT_NETLIST) --layout $(foreach stage,$(LATEST_STAGES),$(FLOW_BUILD)/$(stage).def) \
	    | tee $(CHECK_LOGS)/slvt.log

# Half of the RVT cells of the synthesized netlist turned SLVT must fail on the share alone.
check-slvt-bad:
	@mkdir -p $(CHECK_LOGS) $(CHECK_CASES)
	python3 tests/cases/slvt_over_cap.py $(FLOW_BUILD)/synth.v $(CHECK_CASES)/slvt_over_cap.v
	@if $(SLVT_CHECK) --netlist $(CHECK_CASES)/slvt_over_cap.v > $(CHECK_LOGS)/slvt_over_cap.log 2>&1; then \
	    cat $(CHECK_LOGS)/slvt_over_cap.log; echo "the check passed a netlist with half its RVT cells SLVT"; exit 1; fi
	@cat $(CHECK_LOGS)/slvt_over_cap.log
	@test "$$(grep -c FAIL $(CHECK_LOGS)/slvt_over_cap.log)" = 2
	@grep -Eq '^slvt netlist FAIL  [0-9.]+% SLVT, limit 28%' $(CHECK_LOGS)/slvt_over_cap.log

# SEARCH CYCLES
# The bench's per-frame search figures scaled to the full thumbnail. LOG is any bench run that prints
# them; without it, the bench's workload run is made here.
SEARCH_LOG = $(or $(LOG),$(CHECK_LOGS)/workload.log)

$(CHECK_LOGS)/workload.log: $(BENCH_BUILD)/obj/Vscd_tb FORCE
	@mkdir -p $(CHECK_LOGS)
	$< +test=workload > $@ 2>&1 || true

check-search-cycles: $(if $(LOG),,$(CHECK_LOGS)/workload.log)
	@mkdir -p $(CHECK_LOGS)
	python3 checks/search_cycles.py $(SEARCH_LOG) | tee $(CHECK_LOGS)/search_cycles.log

# A small written run whose blocks take too long once scaled to 135 must fail on the budget alone.
check-search-cycles-bad:
	@mkdir -p $(CHECK_LOGS)
	@if python3 checks/search_cycles.py tests/cases/search_cycles_over.txt > $(CHECK_LOGS)/search_cycles_over.log 2>&1; then \
	    cat $(CHECK_LOGS)/search_cycles_over.log; echo "the check passed a search over the analysis budget"; exit 1; fi
	@cat $(CHECK_LOGS)/search_cycles_over.log
	@test "$$(grep -c FAIL $(CHECK_LOGS)/search_cycles_over.log)" = 2
	@grep -Eq '^search       FAIL  [0-9,]+ cycles scaled to 135 blocks, over 396,000' $(CHECK_LOGS)/search_cycles_over.log

# RESET
# Both resets from an all-unknown start in four states, on the RTL with the project's models.
CHECK_MODELS = $(sort $(wildcard models/*.sv))
reset_x_run = $(CHECK_RUN) --name "RESET X" --item reset-x --log $(2) -- \
    $(call check_simulation,reset_x_tb,$(CHECK_MODELS) $(1) checks/reset_x_tb.sv)

check-reset-x:
	@mkdir -p $(CHECK_LOGS)
	$(call reset_x_run,$(RTL_FILES),$(CHECK_LOGS)/reset_x.log)

# The read response valid of the register file without its reset value must fail on that output.
LOST_RESET_RTL := $(CHECK_CASES)/rtl_lost_reset
check-reset-x-bad:
	@rm -rf $(LOST_RESET_RTL)
	@mkdir -p $(CHECK_LOGS) $(LOST_RESET_RTL)
	cp $(RTL_FILES) $(LOST_RESET_RTL)/
	sed -i -f tests/cases/lost_reset.sed $(LOST_RESET_RTL)/cfg_regs.sv
	@if cmp -s rtl/cfg_regs.sv $(LOST_RESET_RTL)/cfg_regs.sv; then echo "the case left cfg_regs.sv as it was"; exit 1; fi
	@if $(call reset_x_run,$(addprefix $(LOST_RESET_RTL)/,$(notdir $(RTL_FILES))),$(CHECK_LOGS)/reset_x_lost_reset.log) \
	    > $(CHECK_LOGS)/reset_x_lost_reset.out; then \
	    cat $(CHECK_LOGS)/reset_x_lost_reset.out; echo "the check passed RTL with a lost reset"; exit 1; fi
	@cat $(CHECK_LOGS)/reset_x_lost_reset.out
	@grep -q '^reset-x      FAIL  s_axil_rvalid unknown' $(CHECK_LOGS)/reset_x_lost_reset.out
	@! grep -q 'time-out\|exited\|no verdict' $(CHECK_LOGS)/reset_x_lost_reset.out

# FOUR-STATE RESET OF THE LAID-OUT NETLIST
# The scan check's netlist of the latest database, reset from power-up with the kit's cell models as the RTL
# run is. scan_out is left out there, since in the layout it is the last register of a chain.
reset_x_gates_run = $(CHECK_RUN) --name "RESET X" --item reset-x-gates --log $(2) -- \
    $(call check_gate_simulation,reset_x_tb,$(KIT_CELL_MODELS) $(MEMORY_MODELS) $(1) checks/reset_x_tb.sv,$(SCAN_BUILD)/reset_x.f)

check-reset-x-gates:
	$(scan_netlist)
	@echo +scan_out_free > $(SCAN_BUILD)/reset_x.f
	$(call reset_x_gates_run,$(SCAN_BUILD)/scan.v,$(CHECK_LOGS)/reset_x_gates.log)

# A spare flip-flop, never clocked, that drives s_axil_rvalid must fail on that output.
check-reset-x-gates-bad:
	$(scan_netlist)
	@mkdir -p $(CHECK_CASES)
	@echo +scan_out_free > $(SCAN_BUILD)/reset_x.f
	python3 tests/cases/spare_flop_to_output.py $(SCAN_BUILD)/scan.v $(CHECK_CASES)/spare_flop_to_output.v
	@if $(call reset_x_gates_run,$(CHECK_CASES)/spare_flop_to_output.v,$(CHECK_LOGS)/reset_x_gates_bad.log) \
	    > $(CHECK_LOGS)/reset_x_gates_bad.out; then \
	    cat $(CHECK_LOGS)/reset_x_gates_bad.out; echo "the check passed a spare flop on a control output"; exit 1; fi
	@cat $(CHECK_LOGS)/reset_x_gates_bad.out
	@grep -q '^reset-x      FAIL  s_axil_rvalid unknown' $(CHECK_LOGS)/reset_x_gates_bad.out
	@! grep -q 'time-out\|exited\|no verdict' $(CHECK_LOGS)/reset_x_gates_bad.out

# SCAN SHIFT
# The netlist of the latest stitched database, with the chains' lengths and inversions walked in the
# same database and held against the stitch stage's log, shifted with the kit's cell models where they
# lie and the project's memory models.
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_DBS = $(foreach stage,$(STITCHED_STAGES),$(FLOW_BUILD)/$(stage).odb)
SCAN_STITCHED = $(FLOW_BUILD)/scan_stitch.odb
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
    $(PLATFORM_DIR)/verilog/stdcell/empty.v
MEMORY_MODELS = $(sort $(wildcard models/fake*.sv))
scan_shift_run = $(CHECK_RUN) --name "SCAN SHIFT" --item scan-shift --log $(2) -- \
    $(call check_gate_simulation,scan_shift_tb,$(KIT_CELL_MODELS) $(MEMORY_MODELS) $(1) checks/scan_shift_tb.sv,$(SCAN_BUILD)/chains.f)

define scan_netlist
@mkdir -p $(CHECK_LOGS) $(SCAN_BUILD)
SCAN_DBS="$(SCAN_DBS)" SCAN_STITCHED=$(SCAN_STITCHED) SCAN_NETLIST=$(SCAN_BUILD)/scan.v SCAN_CHAINS=$(SCAN_BUILD)/chains.f \
    SCAN_STITCH_LOG=$(FLOW_BUILD)/logs/scan_stitch.log \
    $(CHECK_RUN) --name "SCAN NETLIST" --item scan-chains --log $(CHECK_LOGS)/scan_netlist.log -- \
    $(call check_layout_script,checks/scan_netlist.tcl)
endef

check-scan-shift:
	$(scan_netlist)
	$(call scan_shift_run,$(SCAN_BUILD)/scan.v,$(CHECK_LOGS)/scan_shift.log)

# One flop's scan input tied low in a copy of the netlist must fail on its own chain alone.
check-scan-shift-bad:
	$(scan_netlist)
	@mkdir -p $(CHECK_CASES)
	python3 tests/cases/scan_cut_link.py $(SCAN_BUILD)/scan.v $(CHECK_CASES)/scan_cut_link.v
	@if $(call scan_shift_run,$(CHECK_CASES)/scan_cut_link.v,$(CHECK_LOGS)/scan_cut_link.log) \
	    > $(CHECK_LOGS)/scan_cut_link.out; then \
	    cat $(CHECK_LOGS)/scan_cut_link.out; echo "the check passed a chain with a cut link"; exit 1; fi
	@cat $(CHECK_LOGS)/scan_cut_link.out
	@test "$$(grep -c '^scan-shift   FAIL  chain' $(CHECK_LOGS)/scan_cut_link.out)" = 1
	@test "$$(grep -c '^scan-shift   pass  chain' $(CHECK_LOGS)/scan_cut_link.out)" = 7

# SPARE FLOPS ON A CHAIN
# From release 1.2 on. A spare flop stitched into a chain in a copy of the final database must fail both chain
# walks on the spare flops alone; the scan check's walk also finds that chain one flop longer than the stitch
# stage logged.
SPARE_CHAIN_DB = $(CHECK_CASES)/spare_flop_on_chain.odb
SPARE_CHAIN_LOG = $(CHECK_LOGS)/spare_flop_on_chain
SPARE_CHAIN_LINE = ([0-9]+) of \1 scan flops on a chain, 1 of [0-9]+ spare flops$$

check-scan-spare-flop-bad:
	@mkdir -p $(CHECK_LOGS) $(CHECK_CASES)
	CASE_INPUT=$(FLOW_BUILD)/final.odb CASE_OUTPUT=$(SPARE_CHAIN_DB) $(call check_layout_script,tests/cases/spare_flop_on_chain.tcl) \
	    > $(SPARE_CHAIN_LOG)_case.log 2>&1 || { tail -n 20 $(SPARE_CHAIN_LOG)_case.log; exit 1; }
	@grep 'stitched ahead' $(SPARE_CHAIN_LOG)_case.log
	@if SCAN_DBS=$(SPARE_CHAIN_DB) SCAN_STITCHED=$(SCAN_STITCHED) SCAN_STITCH_LOG=$(FLOW_BUILD)/logs/scan_stitch.log \
	    SCAN_NETLIST=$(CHECK_CASES)/spare_flop_on_chain.v SCAN_CHAINS=$(CHECK_CASES)/spare_flop_on_chain.f \
	    $(CHECK_RUN) --name "SCAN NETLIST" --item scan-chains --log $(SPARE_CHAIN_LOG)_scan.log -- \
	    $(call check_layout_script,checks/scan_netlist.tcl) > $(SPARE_CHAIN_LOG)_scan.out; then \
	    cat $(SPARE_CHAIN_LOG)_scan.out; echo "the scan check passed a spare flop on a chain"; exit 1; fi
	@grep -E 'FAIL|CHECK' $(SPARE_CHAIN_LOG)_scan.out
	@test "$$(grep -c FAIL $(SPARE_CHAIN_LOG)_scan.out)" = 3
	@grep -Eq '^scan-chains  FAIL  $(SPARE_CHAIN_LINE)' $(SPARE_CHAIN_LOG)_scan.out
	@grep -Eq '^stitch-log   FAIL  chain [0-9]+: [0-9]+ flops stitched, [0-9]+ walked$$' $(SPARE_CHAIN_LOG)_scan.out
	@if CHECK_DB=$(SPARE_CHAIN_DB) CHECK_DEF=$(FLOW_BUILD)/final.def $(call check_layout_script,checks/floorplan_check.tcl) \
	    > $(SPARE_CHAIN_LOG)_floorplan.log 2>&1; then \
	    echo "the floorplan check passed a spare flop on a chain"; exit 1; fi
	@grep -E 'FAIL|CHECK' $(SPARE_CHAIN_LOG)_floorplan.log
	@test "$$(grep -c FAIL $(SPARE_CHAIN_LOG)_floorplan.log)" = 2
	@grep -Eq '^chains       FAIL  $(SPARE_CHAIN_LINE)' $(SPARE_CHAIN_LOG)_floorplan.log
