# Reports beside the checks, which judge nothing: the tiles' input pins timed with the tiles' views
# and flat (make -f mk/reports.mk tile-inputs), setup at SS and hold at FF, for the closure record.

include mk/checks.mk

REPORT_DIR ?= build/reports
.DEFAULT_GOAL := tile-inputs

.PHONY: tile-inputs

tile-inputs:
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for session in views flat; do \
	    SESSION=$$session LEVEL=cmu $(STA_CHECK) scripts/tile_input_paths.tcl \
	      > $(REPORT_DIR)/tile_inputs_$${session}_$$corner.log 2>&1 || status=1; \
	    grep "FAIL:" $(REPORT_DIR)/tile_inputs_$${session}_$$corner.log || true; \
	  done; \
	  python3 scripts/tile_input_compare.py $(REPORT_DIR)/tile_inputs_views_$$corner.log \
	    $(REPORT_DIR)/tile_inputs_flat_$$corner.log || status=1; \
	done; \
	exit $$status
