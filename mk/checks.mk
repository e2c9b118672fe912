# Project checks beside the sign-off command

CHECK_DIR ?= build/checks
CHECK_TILE_NETLIST ?= build/cmu_tile/6_final.v
CHECK_TOP_NETLIST ?= build/cmu/6_final.v
CHECK_TILE_SPEF_DIR ?= build/cmu_tile
CHECK_TOP_SPEF_DIR ?= build/cmu
CHECK_CHANNELS_ODB ?= build/cmu/3_place.odb
CHECK_RESET_VIEWS ?= rtl netlist
CHECK_CORNERS ?= SS FF
CHECK_MODES ?= func shift

OWN_CHECKS = check-clock check-flat-timing check-vt check-channels check-reset-x check-scan check-bist-netlist

STA_CHECK = TMPDIR=/tmp TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  TILE_SPEF=$(CHECK_TILE_SPEF_DIR)/6_final_$$corner.spef TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/6_final_$$corner.spef \
  TILE_LIB=$(CHECK_TILE_SPEF_DIR)/cmu_tile_$$corner.lib \
  CORNER=$$corner sta -no_init -exit

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The tile alone is reported against its budget and never fails the target.
check-clock:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    SIGNOFF_MODE=$$mode LEVEL=cmu $(STA_CHECK) scripts/clock_tree.tcl \
	      > $(CHECK_DIR)/clock_tree_cmu_$${mode}_$$corner.log 2>&1 || status=1; \
	    sed -n '/^cmu, /,$$p' $(CHECK_DIR)/clock_tree_cmu_$${mode}_$$corner.log; \
	    grep "FAIL:" $(CHECK_DIR)/clock_tree_cmu_$${mode}_$$corner.log || true; \
	    SIGNOFF_MODE=$$mode LEVEL=cmu_tile $(STA_CHECK) scripts/clock_tree.tcl \
	      > $(CHECK_DIR)/clock_tree_cmu_tile_$${mode}_$$corner.log 2>&1 || status=1; \
	    sed -n '/^cmu_tile, /,$$p' $(CHECK_DIR)/clock_tree_cmu_tile_$${mode}_$$corner.log; \
	    grep "FAIL:" $(CHECK_DIR)/clock_tree_cmu_tile_$${mode}_$$corner.log || true; \
	  done; \
	done; \
	exit $$status

check-flat-timing:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  LEVEL=cmu $(STA_CHECK) scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing_$$corner.log 2>&1 || status=1; \
	  sed -n '/^check  corner/,$$p' $(CHECK_DIR)/flat_timing_$$corner.log; \
	  grep "FAIL:" $(CHECK_DIR)/flat_timing_$$corner.log || true; \
	done; \
	exit $$status

check-vt:
	python3 scripts/vt_share.py --tile $(CHECK_TILE_NETLIST) --top $(CHECK_TOP_NETLIST)

check-channels:
	@mkdir -p $(CHECK_DIR)
	@ODB=$(CHECK_CHANNELS_ODB) openroad -no_init -no_splash -exit scripts/channels.tcl \
	  > $(CHECK_DIR)/channels.log 2>&1; status=$$?; \
	sed -n '/^channel /,$$p' $(CHECK_DIR)/channels.log; \
	grep "FAIL:" $(CHECK_DIR)/channels.log || true; \
	exit $$status

check-reset-x:
	@status=0; \
	for view in $(CHECK_RESET_VIEWS); do \
	  if [ $$view = netlist ]; then \
	    tests/icarus_check.sh reset_x netlist $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) || status=1; \
	  else \
	    tests/icarus_check.sh reset_x $$view || status=1; \
	  fi; \
	done; \
	exit $$status

check-scan:
	tests/scan_shift/run.sh unit $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)

check-bist-netlist:
	tests/icarus_check.sh bist netlist $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
