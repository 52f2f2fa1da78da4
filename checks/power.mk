# POWER BASIS
# Release 1.3's power broken down from a sign-off run's instance report, the windows of one frame of the
# workload, the power at the 4Kp120 operating point from two windowed sign-off runs, and a trial synthesis
# of the respin's RTL against the frozen outline.
POWER_BUILD := build/power
POWER_LOGS := $(POWER_BUILD)/logs
POWER_CASES := $(POWER_BUILD)/cases
POWER_RUN ?= build/signoff/scd_meco
POWER_LIMITS := signoff/scd.limits.toml

# The level whose windows and operating point are run: meco for release 1.3, lp for the respin.
POWER_LEVEL ?= meco
POWER_LEVEL_NAME = $(if $(filter meco,$(POWER_LEVEL)),release-1.3,scd_$(POWER_LEVEL))

POWER_BREAKDOWN = python3 checks/power_breakdown.py --limits $(POWER_LIMITS) --lef-dir $(PLATFORM_DIR)/lef

.PHONY: power-breakdown power-breakdown-bad power-windows power-windows-bad power-point-runs power-point \
    power-point-bad power-trial

# BREAKDOWN
power-breakdown:
	@mkdir -p $(POWER_LOGS)
	$(POWER_BREAKDOWN) $(POWER_RUN) --rst $(POWER_BUILD)/breakdown.rst --json $(POWER_BUILD)/breakdown.json \
	    | tee $(POWER_LOGS)/breakdown.log

# The run's instance table cut after 500,000 lines, before its last memories, must fail on the total alone.
power-breakdown-bad:
	@mkdir -p $(POWER_LOGS) $(POWER_CASES)
	head -n 500000 $(POWER_RUN)/power/instances.tsv > $(POWER_CASES)/instances_truncated.tsv
	@if $(POWER_BREAKDOWN) $(POWER_RUN) --instances $(POWER_CASES)/instances_truncated.tsv \
	    --rst $(POWER_CASES)/breakdown_truncated.rst > $(POWER_LOGS)/breakdown_truncated.log 2>&1; then \
	    cat $(POWER_LOGS)/breakdown_truncated.log; echo "the breakdown passed a truncated instance table"; exit 1; fi
	@cat $(POWER_LOGS)/breakdown_truncated.log
	@grep -Eq '^power breakdown FAIL  the instance table and the fixed figures give [0-9.]+ mW, the run [0-9.]+ mW$$' \
	    $(POWER_LOGS)/breakdown_truncated.log

# FRAME WINDOWS
# Release 1.3's bench with a probe bound into scd, which prints each frame's events and counts the memories'
# accesses and the clock gates' open cycles over the frame's pixel window and the blanking after it. The run
# is the sign-off workload's, with its seed and period.
POWER_PROBE := $(POWER_BUILD)/probe
POWER_PROBE_BENCH = $(addprefix $(MECO_SRC)/,$(BENCH_FILES))
POWER_PROBE_RTL = $(addprefix $(MECO_SRC)/,$(MODELS)) $(MECO_RTL)
POWER_WORKLOAD = $(shell python3 -c 'import json; print(json.load(open("eco/meco/design.json"))["bench"]["plusargs"][0])')
POWER_PERIOD_NS := 0.8417
POWER_VERILATOR_JOBS ?= 1

# Pixel window: 136 lines of 240 pixels and a 40-cycle gap; then the 396,000 cycles of blanking. Frame 3 is
# the first with an analysis.
POWER_LINES := 136
POWER_LINE_CYCLES := 280
POWER_BLANK_CYCLES := 396000
POWER_FRAME := 3
POWER_WINDOWS = python3 checks/power_windows.py $(POWER_PROBE)/workload.log --frame $(POWER_FRAME) \
    --pixel-cycles $$(( $(POWER_LINES) * $(POWER_LINE_CYCLES) )) --blank-cycles $(POWER_BLANK_CYCLES)

$(POWER_PROBE)/obj/Vscd_tb: $(MECO_SRC)/applied.stamp checks/power_probe.sv
	@mkdir -p $(POWER_PROBE)
	verilator --binary --timing -j $(POWER_VERILATOR_JOBS) -Wno-fatal --x-assign unique --x-initial unique \
	    --top-module scd_tb -Mdir $(POWER_PROBE)/obj $(POWER_PROBE_RTL) $(POWER_PROBE_BENCH) checks/power_probe.sv \
	    > $(POWER_PROBE)/build.log 2>&1 || { tail -n 30 $(POWER_PROBE)/build.log; exit 1; }

$(POWER_PROBE)/workload.log: $(POWER_PROBE)/obj/Vscd_tb
	$< +verilator+seed+1 $(POWER_WORKLOAD) +period_ns=$(POWER_PERIOD_NS) \
	    +probe_pixel_cycles=$$(( $(POWER_LINES) * $(POWER_LINE_CYCLES) )) +probe_blank_cycles=$(POWER_BLANK_CYCLES) \
	    > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

power-windows: $(POWER_PROBE)/workload.log
	@mkdir -p $(POWER_LOGS)
	$(POWER_WINDOWS) --pixel-config signoff/scd_$(POWER_LEVEL)_pixel.toml \
	    --analysis-config signoff/scd_$(POWER_LEVEL)_analysis.toml \
	    --rst $(POWER_BUILD)/windows.rst | tee $(POWER_LOGS)/windows.log

# A pixel window that ends one cycle early must fail on its end alone.
power-windows-bad: $(POWER_PROBE)/workload.log
	@mkdir -p $(POWER_LOGS) $(POWER_CASES)
	python3 tests/cases/power_window_short.py signoff/scd_meco_pixel.toml $(POWER_PERIOD_NS) \
	    > $(POWER_CASES)/scd_meco_pixel_short.toml
	@if $(POWER_WINDOWS) --pixel-config $(POWER_CASES)/scd_meco_pixel_short.toml \
	    --analysis-config signoff/scd_meco_analysis.toml > $(POWER_LOGS)/windows_short.log 2>&1; then \
	    cat $(POWER_LOGS)/windows_short.log; echo "the window check passed a short pixel window"; exit 1; fi
	@cat $(POWER_LOGS)/windows_short.log
	@test "$$(grep -c ' FAIL  ' $(POWER_LOGS)/windows_short.log)" = 1
	@grep -Eq '^pixel window +FAIL  .*to_ns [0-9.]+, the probe [0-9.]+$$' $(POWER_LOGS)/windows_short.log

# OPERATING POINT
# The power check over each window, run side by side at one job each. A frame of 4Kp120 holds 2,160 lines of
# 4,400 cycles with pixels, then 396,000 cycles of blanking with the analysis.
POWER_JOBS ?= 1
POWER_POINT_PIXEL_CYCLES := 9504000
POWER_POINT_BLANK_CYCLES := 396000
POWER_REFERENCE ?= $(if $(filter meco,$(POWER_LEVEL)),,$(POWER_BUILD)/point_meco.json)
POWER_POINT = python3 checks/power_point.py --pixel-cycles $(POWER_POINT_PIXEL_CYCLES) \
    --blank-cycles $(POWER_POINT_BLANK_CYCLES) --period-ns $(POWER_PERIOD_NS)

power-point-runs:
	@mkdir -p $(POWER_LOGS)
	$(MAKE) --no-print-directory -j 2 $(foreach window,pixel analysis,$(POWER_BUILD)/$(POWER_LEVEL)-$(window).run)

$(POWER_BUILD)/$(POWER_LEVEL)-%.run: FORCE
	signoff run signoff/scd_$(POWER_LEVEL)_$*.toml -j $(POWER_JOBS) --only power --out $(POWER_BUILD)/$(POWER_LEVEL)-$* \
	    > $(POWER_LOGS)/$(POWER_LEVEL)-$*.log 2>&1 || { tail -n 20 $(POWER_LOGS)/$(POWER_LEVEL)-$*.log; exit 1; }
	@tail -n 3 $(POWER_LOGS)/$(POWER_LEVEL)-$*.log

power-point:
	@mkdir -p $(POWER_LOGS)
	$(POWER_POINT) --name $(POWER_LEVEL_NAME) --pixel $(POWER_BUILD)/$(POWER_LEVEL)-pixel/report.json \
	    --analysis $(POWER_BUILD)/$(POWER_LEVEL)-analysis/report.json $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) \
	    --json $(POWER_BUILD)/point_$(POWER_LEVEL).json --rst $(POWER_BUILD)/point_$(POWER_LEVEL).rst \
	    | tee $(POWER_LOGS)/point_$(POWER_LEVEL).log

# A pixel window's report without its power figure must fail on that figure alone.
power-point-bad:
	@mkdir -p $(POWER_LOGS) $(POWER_CASES)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(POWER_BUILD)/$(POWER_LEVEL)-pixel/report.json \
	    $(POWER_CASES)/report_without_power.json
	@if $(POWER_POINT) --name bad --pixel $(POWER_CASES)/report_without_power.json \
	    --analysis $(POWER_BUILD)/$(POWER_LEVEL)-analysis/report.json > $(POWER_LOGS)/point_bad.log 2>&1; then \
	    cat $(POWER_LOGS)/point_bad.log; echo "the operating point passed a report without power"; exit 1; fi
	@cat $(POWER_LOGS)/point_bad.log
	@grep -Eq '^power point FAIL  .*report_without_power.json has no figure power_mw$$' $(POWER_LOGS)/point_bad.log

# TRIAL SYNTHESIS
# Release 1.3's RTL and the respin's (its patch after release 1.3's), synthesized by the flow's script at one
# thread, and counted with release 1.0's netlist as the floorplan stage counts them against the frozen core.
POWER_TRIAL := $(POWER_BUILD)/trial
POWER_TRIAL_THREADS := 1
POWER_TRIAL_LP_SRC := $(POWER_TRIAL)/lp/src
POWER_TRIAL_LP_RTL = $(addprefix $(POWER_TRIAL_LP_SRC)/,$(sort $(RTL_FILES) $(LP_ADDED)))
POWER_SPARE_SHARE := 0.02
POWER_UTILIZATION_CAP := 0.575

.PRECIOUS: $(POWER_TRIAL)/%/synth.v $(POWER_TRIAL)/%/synth.stamp $(POWER_TRIAL)/%/fit.tsv

$(POWER_TRIAL)/lp/src.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*.sv models/*.sv)) $(CONSTRAINTS) $(LP_PATCHES))

$(POWER_TRIAL_LP_SRC)/applied.stamp: $(POWER_TRIAL)/lp/src.stamp
	rm -rf $(POWER_TRIAL_LP_SRC)
	mkdir -p $(POWER_TRIAL_LP_SRC)
	cp -r rtl tb models constraints $(POWER_TRIAL_LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(POWER_TRIAL_LP_SRC) --no-backup-if-mismatch < $$patch; done
	cp $< $@

$(POWER_TRIAL)/meco/synth.stamp: $(MECO_SRC)/applied.stamp FORCE
	$(call stamp,$(MECO_RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(POWER_TRIAL)/lp/synth.stamp: $(POWER_TRIAL_LP_SRC)/applied.stamp FORCE
	$(call stamp,$(POWER_TRIAL_LP_RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(POWER_TRIAL)/meco/synth.v: export SYNTH_RTL = $(MECO_RTL)
$(POWER_TRIAL)/lp/synth.v: export SYNTH_RTL = $(POWER_TRIAL_LP_RTL)
$(POWER_TRIAL)/%/synth.v: export SYNTH_NETLIST = $(POWER_TRIAL)/$*/synth.v
$(POWER_TRIAL)/%/synth.v: export SYNTH_REPORTS = $(POWER_TRIAL)/$*/reports
$(POWER_TRIAL)/%/synth.v: export THREADS = $(POWER_TRIAL_THREADS)
$(POWER_TRIAL)/%/synth.v: $(POWER_TRIAL)/%/synth.stamp
	@mkdir -p $(POWER_TRIAL)/$*/logs $(POWER_TRIAL)/$*/reports
	$(call synthesize,$(POWER_TRIAL)/$*/logs/synth.log)

$(POWER_TRIAL)/%/fit.tsv: export THREADS = $(POWER_TRIAL_THREADS)
$(POWER_TRIAL)/%/fit.tsv: $(POWER_TRIAL)/%/synth.v checks/power_trial.tcl flow/settings.tcl flow/common.tcl
	FLOW_BUILD=$(POWER_TRIAL)/$* POWER_TRIAL_NETLIST=$< POWER_TRIAL_FIT=$@ \
	    $(call run_layout,checks/power_trial.tcl,$(POWER_TRIAL)/$*/logs/fit.log)

# Release 1.0's netlist is read where its own build left it, which this target never rebuilds.
$(POWER_TRIAL)/release-1.0/synth.v: FORCE
	@mkdir -p $(@D)/logs
	@test -f $(FLOW_BUILD)/synth.v || { echo "$(FLOW_BUILD)/synth.v is missing"; exit 1; }
	@cmp -s $(FLOW_BUILD)/synth.v $@ || cp $(FLOW_BUILD)/synth.v $@

power-trial: $(foreach level,release-1.0 meco lp,$(POWER_TRIAL)/$(level)/fit.tsv)
	@mkdir -p $(POWER_LOGS)
	python3 checks/power_trial.py --fit $^ --names "release 1.0 netlist" "release 1.3 RTL" "respin RTL" \
	    --spares-from $(MECO_BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef --spare-share $(POWER_SPARE_SHARE) \
	    --cap $(POWER_UTILIZATION_CAP) --patch lp/rtl.patch --rst $(POWER_BUILD)/trial.rst | tee $(POWER_LOGS)/trial.log
