VIEWS_TOP ?= scd
LEF ?= $(FLOW_BUILD)/views/$(VIEWS_TOP).lef
DEF ?= $(FLOW_BUILD)/final.def
GDS ?= $(FLOW_BUILD)/views/$(VIEWS_TOP).gds
PIN_TABLE_RUN ?= R2

VIEWS_CHECK_BUILD := build/views-check-layout
VIEWS_CHECK_LOGS := $(VIEWS_CHECK_BUILD)/logs
VIEWS_CHECK_CASES := $(VIEWS_CHECK_BUILD)/cases
VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)

# The layout's own LEF set, as the flow reads it.
VIEW_MEMORIES := fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeram_256x64
VIEW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach memory,$(VIEW_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)

# A port name in a FAIL line, for the cases that must fail on one port alone.
PORT_NAME := (s_axis_pix|m_axis_rec|s_axil|clk|rst|scan)_[a-z_]*(\[[0-9]+\])?

.PHONY: check-abstract check-abstract-bad check-gds check-gds-bad pin-table

# ABSTRACT
abstract_check = python3 checks/run_check.py --name ABSTRACT --item abstract --log $(2) \
    --timeout $(CHECK_TIMEOUT_S) -- $(VIEWS_PYTHON) checks/abstract_check.py --lef $(1) --def $(DEF) \
    --tech-lef $(VIEW_TECH_LEF) --cell-lefs $(VIEW_CELL_LEFS)

check-abstract:
	@mkdir -p $(VIEWS_CHECK_LOGS)
	$(call abstract_check,$(LEF),$(VIEWS_CHECK_LOGS)/abstract.log)

# A copy of the abstract with the pixel TVALID pin on the east edge must fail on that pin alone.
check-abstract-bad:
	@mkdir -p $(VIEWS_CHECK_LOGS) $(VIEWS_CHECK_CASES)
	$(VIEWS_PYTHON) tests/cases/abstract_pin_moved.py $(LEF) $(VIEWS_CHECK_CASES)/abstract_pin_moved.lef
	@if $(call abstract_check,$(VIEWS_CHECK_CASES)/abstract_pin_moved.lef,$(VIEWS_CHECK_LOGS)/abstract_pin_moved.log) \
	    > $(VIEWS_CHECK_LOGS)/abstract_pin_moved.out; then \
	    cat $(VIEWS_CHECK_LOGS)/abstract_pin_moved.out; echo "the check passed a pixel pin on the east edge"; exit 1; fi
	@cat $(VIEWS_CHECK_LOGS)/abstract_pin_moved.out
	@test "$$(grep -c FAIL $(VIEWS_CHECK_LOGS)/abstract_pin_moved.out)" = 3
	@grep -Eq '^shapes .*FAIL .*s_axis_pix_tvalid LEF M4 [0-9. ]+, DEF M4 0 ' $(VIEWS_CHECK_LOGS)/abstract_pin_moved.out
	@grep -q '^sides .*FAIL .*s_axis_pix_tvalid on the east side, not west' $(VIEWS_CHECK_LOGS)/abstract_pin_moved.out
	@test "$$(grep FAIL $(VIEWS_CHECK_LOGS)/abstract_pin_moved.out | grep -oE '$(PORT_NAME)' | sort -u)" \
	    = s_axis_pix_tvalid

# GDS
gds_check = python3 checks/run_check.py --name GDS --item gds --log $(2) --timeout $(CHECK_TIMEOUT_S) -- \
    $(VIEWS_PYTHON) checks/gds_check.py --gds $(1) --lef $(LEF) --top $(VIEWS_TOP) \
    --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --kit $(PLATFORM_DIR)

check-gds:
	@mkdir -p $(VIEWS_CHECK_LOGS)
	$(call gds_check,$(GDS),$(VIEWS_CHECK_LOGS)/gds.log)

# A copy without the label of one AXI4-Lite pin must fail on that label alone, and a copy with an empty
# cell placed in the top on that cell alone.
check-gds-bad:
	@mkdir -p $(VIEWS_CHECK_LOGS) $(VIEWS_CHECK_CASES)
	$(VIEWS_PYTHON) tests/cases/gds_label_removed.py $(GDS) $(VIEWS_CHECK_CASES)/gds_label_removed.gds
	@if $(call gds_check,$(VIEWS_CHECK_CASES)/gds_label_removed.gds,$(VIEWS_CHECK_LOGS)/gds_label_removed.log) \
	    > $(VIEWS_CHECK_LOGS)/gds_label_removed.out; then \
	    cat $(VIEWS_CHECK_LOGS)/gds_label_removed.out; echo "the check passed a GDS with a pin label missing"; exit 1; fi
	@cat $(VIEWS_CHECK_LOGS)/gds_label_removed.out
	@test "$$(grep -c FAIL $(VIEWS_CHECK_LOGS)/gds_label_removed.out)" = 2
	@grep -q '^labels .*FAIL .*s_axil_awvalid has no label' $(VIEWS_CHECK_LOGS)/gds_label_removed.out
	@test "$$(grep FAIL $(VIEWS_CHECK_LOGS)/gds_label_removed.out | grep -oE '$(PORT_NAME)' | sort -u)" = s_axil_awvalid
	$(VIEWS_PYTHON) tests/cases/gds_empty_cell.py $(GDS) $(VIEWS_CHECK_CASES)/gds_empty_cell.gds $(VIEWS_TOP)_spare_cell
	@if $(call gds_check,$(VIEWS_CHECK_CASES)/gds_empty_cell.gds,$(VIEWS_CHECK_LOGS)/gds_empty_cell.log) \
	    > $(VIEWS_CHECK_LOGS)/gds_empty_cell.out; then \
	    cat $(VIEWS_CHECK_LOGS)/gds_empty_cell.out; echo "the check passed a GDS with an empty cell placed"; exit 1; fi
	@cat $(VIEWS_CHECK_LOGS)/gds_empty_cell.out
	@test "$$(grep -c FAIL $(VIEWS_CHECK_LOGS)/gds_empty_cell.out)" = 2
	@grep -q '^cells .*FAIL .*$(VIEWS_TOP)_spare_cell is empty' $(VIEWS_CHECK_LOGS)/gds_empty_cell.out

# PIN TABLE
pin-table:
	$(VIEWS_PYTHON) checks/pin_table.py --lef $(LEF) --run $(PIN_TABLE_RUN) --output doc/pin_table.rst
