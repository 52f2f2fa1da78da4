# EQUIVALENCE
# eqcheck proves the last netlist of the flow equal to the RTL, register by register, with the scan enable
# held low and the scan outputs taken off both sides. It refuses a path through a symbolic link and inputs in
# its working folder, so it runs in the real folder with its inputs one level below.
EQUIV_TOOL := eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_STAGE ?= scan_stitch
EQUIV_DIR = $(FLOW_BUILD)/equivalence
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL_S ?= 1800
EQUIV_LIBS = $(shell tclsh flow/liberty_list.tcl)

# Keys of every job: libraries, clocks, the scan enable held low, budgets and reports
EQUIV_JOB_SHARED = echo "liberty_files: [$(subst $(space),$(comma) ,$(EQUIV_LIBS))]"; \
    echo "clock: ['clk_core', 'clk_cfg']"; echo "control_rule: off"; echo "constants: {scan_en: 0}"; \
    echo "threads: $(EQUIV_THREADS)"; echo "budget_wall_s: $(EQUIV_WALL_S)"; echo "report_json: 'report.json'"; \
    echo "log_file: 'eqcheck.log'";

.PHONY: equivalence

equivalence: $(FLOW_BUILD)/$(EQUIV_STAGE).odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	STAGE=$(EQUIV_STAGE) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	    $(call run_layout,flow/export_netlist.tcl,$(EQUIV_DIR)/export.log)
	$(SYNTH_TOOL) ref --top scd $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'scd'"; \
	  echo "verilog_design2_top: 'scd'"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  $(EQUIV_JOB_SHARED) } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	    || { tail -n 30 run.log; echo "equivalence: the netlist of $(EQUIV_STAGE) is not proved equal to the RTL"; exit 1; }
	@tail -n 3 $(EQUIV_DIR)/run.log

# REGISTER BY REGISTER
# A laid-out netlist against a synthesized one (EQUIV_GOLDEN), each register paired with its namesake and every
# pin compared, as a metal-only change has to keep them. The golden's scan outputs, which the RTL ties low,
# become internal nets, as the compared netlist has none.
EQUIV_GOLDEN ?=

.PHONY: netlist-equivalence

netlist-equivalence:
	@test -n "$(EQUIV_GOLDEN)" || { echo "equivalence: no golden netlist"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	STAGE=$(EQUIV_STAGE) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	    $(call run_layout,flow/export_netlist.tcl,$(EQUIV_DIR)/export.log)
	sed -e 's/, scan_in, scan_out);$$/, scan_in);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' \
	    $(EQUIV_GOLDEN) > $(EQUIV_DIR)/in/golden.v
	@! grep -q -E 'output .*scan_out|scan_in, scan_out\)' $(EQUIV_DIR)/in/golden.v \
	    || { echo "equivalence: the golden's scan outputs were not found where expected"; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - 'in/golden.v'"; \
	  echo "  - 'in/net.v'"; \
	  echo "verilog_design1_top: 'scd'"; \
	  echo "verilog_design2_top: 'scd'"; \
	  echo "registers: paired"; \
	  $(EQUIV_JOB_SHARED) } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	    || { grep -E 'Found difference|points that differ|Verdict' run.log | cut -c1-300; \
	         echo "equivalence: the netlist of $(EQUIV_STAGE) is not equal to $(EQUIV_GOLDEN) register by register"; exit 1; }
	@grep 'Verdict' $(EQUIV_DIR)/run.log | cut -c1-300

# SYNTHESIS AGAINST SYNTHESIS AND RTL
# A synthesized netlist (EQUIV_SYNTH_NETLIST) against the synthesis of another RTL (EQUIV_GOLDEN), each register
# paired with its namesake, and against that RTL itself (EQUIV_GOLDEN_RTL) as the reference, with registers free as
# in the flow's own proof. Both netlists lose their scan outputs, which the RTL ties low.
EQUIV_SYNTH_NETLIST ?=
EQUIV_GOLDEN_RTL ?=
EQUIV_TOP ?= scd

.PHONY: synthesis-equivalence

synthesis-equivalence:
	@test -n "$(EQUIV_SYNTH_NETLIST)" -a -n "$(EQUIV_GOLDEN)" -a -n "$(EQUIV_GOLDEN_RTL)" \
	    || { echo "equivalence: a netlist, a golden netlist and the golden's RTL are needed"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/paired/in $(EQUIV_DIR)/reference/in
	@for side in golden:$(EQUIV_GOLDEN) net:$(EQUIV_SYNTH_NETLIST); do \
	    sed -e 's/, scan_in, scan_out);$$/, scan_in);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' \
	        $${side#*:} > $(EQUIV_DIR)/paired/in/$${side%%:*}.v || exit 1; \
	    grep -q '^  wire \[7:0\] scan_out;$$' $(EQUIV_DIR)/paired/in/$${side%%:*}.v \
	        && ! grep -q -E 'output .*scan_out|scan_in, scan_out\)' $(EQUIV_DIR)/paired/in/$${side%%:*}.v \
	        || { echo "equivalence: the scan outputs of $${side#*:} were not found where expected"; exit 1; }; \
	done
	cp $(EQUIV_DIR)/paired/in/net.v $(EQUIV_DIR)/reference/in/net.v
	$(SYNTH_TOOL) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/reference/in/ref.v $(EQUIV_GOLDEN_RTL) > $(EQUIV_DIR)/reference/ref.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/reference/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - 'in/golden.v'"; \
	  echo "  - 'in/net.v'"; \
	  echo "verilog_design1_top: '$(EQUIV_TOP)'"; \
	  echo "verilog_design2_top: '$(EQUIV_TOP)'"; \
	  echo "registers: paired"; \
	  $(EQUIV_JOB_SHARED) } > $(EQUIV_DIR)/paired/job.yaml
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQUIV_TOP)'"; \
	  echo "verilog_design2_top: '$(EQUIV_TOP)'"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  $(EQUIV_JOB_SHARED) } > $(EQUIV_DIR)/reference/job.yaml
	cd $$(realpath $(EQUIV_DIR)/paired) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	    || { grep -E 'Found difference|points that differ|Verdict' run.log | cut -c1-300; \
	         echo "equivalence: $(EQUIV_SYNTH_NETLIST) is not equal to $(EQUIV_GOLDEN) register by register"; exit 1; }
	@grep 'Verdict' $(EQUIV_DIR)/paired/run.log | cut -c1-300
	cd $$(realpath $(EQUIV_DIR)/reference) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	    || { grep -E 'Found difference|points that differ|Verdict' run.log | cut -c1-300; \
	         echo "equivalence: $(EQUIV_SYNTH_NETLIST) is not proved equal to its golden RTL"; exit 1; }
	@grep 'Verdict' $(EQUIV_DIR)/reference/run.log | cut -c1-300
