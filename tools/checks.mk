# CHECK COMMANDS
# The project's own checks run at three threads, beside the flow's runs on the same machine.
SIMULATOR := poppy
CHECK_THREADS := 3

# $(call check_simulation,TOP,FILES) runs a testbench in four states: every register and memory word
# starts unknown, none at random. $(call check_gate_simulation,TOP,FILES,PLUSARG_FILE) runs one on a
# netlist with the kit's cell models, without their specify blocks.
define check_simulation
$(SIMULATOR) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top $(1) $(2)
endef

define check_gate_simulation
$(SIMULATOR) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify --top $(1) $(2) -f $(3)
endef

# $(call check_layout_script,SCRIPT) runs a Tcl script on a layout database, which only the layout tool reads.
define check_layout_script
$(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) $(1)
endef

# A run that passes this many seconds is stopped and fails its check.
CHECK_TIMEOUT_S := 1800
