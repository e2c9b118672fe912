# Drop maps and hot-spot tables of both levels' sign-off IR runs, for the hand-off set
#   make -f mk/handoff_ir.mk handoff-ir HANDOFF_IR_DIR=build/cmu/handoff/ir

HANDOFF_IR_DIR ?= build/cmu/handoff/ir
IR_WORK_DIR ?= build/checks/handoff_ir
IR_SIGNOFF_DIR ?= build/signoff
IR_TILE_ODB ?= build/cmu_tile/6_final.odb
IR_TOP_ODB ?= build/cmu/6_final.odb
IR_SUPPLY_V ?= 0.63

.PHONY: handoff-ir

handoff-ir:
	@mkdir -p $(HANDOFF_IR_DIR) $(IR_WORK_DIR)
	openroad -python -no_splash scripts/odb_feeds.py $(IR_TILE_ODB) $(IR_WORK_DIR)/cmu_tile_feeds.tsv M6 \
	  > $(IR_WORK_DIR)/cmu_tile_feeds.log 2>&1 || { cat $(IR_WORK_DIR)/cmu_tile_feeds.log; exit 1; }
	openroad -python -no_splash scripts/odb_feeds.py $(IR_TOP_ODB) $(IR_WORK_DIR)/cmu_feeds.tsv M9 \
	  > $(IR_WORK_DIR)/cmu_feeds.log 2>&1 || { cat $(IR_WORK_DIR)/cmu_feeds.log; exit 1; }
	python3 scripts/drop_map.py $(IR_SIGNOFF_DIR)/cmu_tile/ir $(IR_SUPPLY_V) $(HANDOFF_IR_DIR)/cmu_tile_drop.png 1 3 \
	  --level tile --rail-png $(HANDOFF_IR_DIR)/cmu_tile_drop --feeds $(IR_WORK_DIR)/cmu_tile_feeds.tsv \
	  --report $(IR_SIGNOFF_DIR)/cmu_tile/report.json --table $(IR_WORK_DIR)/cmu_tile_ir.txt
	python3 scripts/drop_map.py $(IR_SIGNOFF_DIR)/cmu/ir $(IR_SUPPLY_V) $(HANDOFF_IR_DIR)/cmu_drop.png 1 1 \
	  --level top --rail-png $(HANDOFF_IR_DIR)/cmu_drop --feeds $(IR_WORK_DIR)/cmu_feeds.tsv \
	  --sources signoff/cmu.toml --report $(IR_SIGNOFF_DIR)/cmu/report.json \
	  --tile-ir $(IR_SIGNOFF_DIR)/cmu_tile/ir --table $(IR_WORK_DIR)/cmu_ir.txt
	{ cat $(IR_WORK_DIR)/cmu_tile_ir.txt; echo; cat $(IR_WORK_DIR)/cmu_ir.txt; } > $(HANDOFF_IR_DIR)/ir.txt
