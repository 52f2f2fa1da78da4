# LAYER CHANGES
# Two GDS files compared layer by layer on the flattened top cell. With --allow, a change on any other layer fails.
MECO_CHECKS_BUILD ?= build/checks-meco
MECO_LAYER_LOGS = $(MECO_CHECKS_BUILD)/logs
MECO_LAYER_CASES = $(MECO_CHECKS_BUILD)/cases/gds_layers
GDS_LAYERS_PYTHON := $(or $(PYTHON_EXE),python3)
GDS_LAYERS = $(GDS_LAYERS_PYTHON) flow/gds_layers.py --threads 4

.PHONY: check-gds-layers-bad

# A pair of small layouts that differ on M3 alone must pass with M3 allowed and fail on M3 alone without it. A
# file that is not a GDS must fail the comparison as unreadable.
check-gds-layers-bad:
	@mkdir -p $(MECO_LAYER_LOGS)
	$(GDS_LAYERS_PYTHON) tests/cases/gds_layer_pair.py $(MECO_LAYER_CASES)
	$(GDS_LAYERS) --allow M3 $(MECO_LAYER_CASES)/before.gds $(MECO_LAYER_CASES)/after.gds \
	    > $(MECO_LAYER_LOGS)/gds_layers_allowed.log
	@grep -qx 'gds layers   pass  1 of 5 layers changed, 0 outside the allowed layers' $(MECO_LAYER_LOGS)/gds_layers_allowed.log
	@status=0; $(GDS_LAYERS) --allow M1,M2,V1 $(MECO_LAYER_CASES)/before.gds $(MECO_LAYER_CASES)/after.gds \
	    > $(MECO_LAYER_LOGS)/gds_layers_bad.log || status=$$?; \
	    cat $(MECO_LAYER_LOGS)/gds_layers_bad.log; \
	    if [ $$status -ne 1 ]; then echo "the comparison exited $$status on a change outside the allowed layers"; exit 1; fi
	@test "$$(grep -c FAIL $(MECO_LAYER_LOGS)/gds_layers_bad.log)" = 2
	@grep -qx ' 30/0    M3 drawing         changed    added 2 polygons 0.036 um2' $(MECO_LAYER_LOGS)/gds_layers_bad.log
	@grep -qx 'gds layers   FAIL  30/0 M3 drawing changed, outside the allowed layers M1,M2,V1' \
	    $(MECO_LAYER_LOGS)/gds_layers_bad.log
	@grep -qx 'gds layers   FAIL  1 of 5 layers changed, 1 outside the allowed layers' $(MECO_LAYER_LOGS)/gds_layers_bad.log
	@status=0; $(GDS_LAYERS) $(MECO_LAYER_CASES)/before.gds tests/cases/gds_layer_pair.py \
	    > $(MECO_LAYER_LOGS)/gds_layers_unread.log || status=$$?; \
	    cat $(MECO_LAYER_LOGS)/gds_layers_unread.log; \
	    if [ $$status -eq 0 ]; then echo "the comparison passed a file that is not a GDS"; exit 1; fi
	@grep -q '^gds layers   FAIL  cannot run: cannot read tests/cases/gds_layer_pair.py' $(MECO_LAYER_LOGS)/gds_layers_unread.log
