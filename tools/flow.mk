# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
VIEWER := openroad
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

# Tool versions enter every stage's content stamp, so a new tool rebuilds what the old one made.
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(VIEWER) -version

# STAGE COMMANDS
# $(call synthesize,LOG) runs the synthesis script; $(call run_layout,SCRIPT,LOG) runs one layout stage
# at a pinned thread count, which makes its result repeat exactly; $(call run_viewer,SCRIPT,LOG) runs a
# script that reads DEF (checks and pictures). Each keeps its log and shows the tail on failure;
# LAYOUT_COMMAND and VIEWER_COMMAND alone are for a run that is meant to fail.
define synthesize
$(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }
endef

LAYOUT_COMMAND = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)

define run_layout
$(LAYOUT_COMMAND) $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

VIEWER_COMMAND = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -threads $(THREADS)

define run_viewer
$(VIEWER_COMMAND) $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef
