# Cluster merge unit flow, from the repository root: make LEVEL=cmu_tile place

LEVEL ?= cmu_tile
BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
LEVEL_DIR := flow/$(LEVEL)

export LEVEL
export BUILD_DIR := $(BUILD)
export TMPDIR ?= /tmp

OPENROAD := openroad -no_splash -exit
YOSYS := yosys -q -c

# sources of the level; flow/LEVEL/sources.mk may narrow them
RTL_FILES := $(sort $(wildcard rtl/*.sv))
-include $(LEVEL_DIR)/sources.mk
export RTL_FILES

LEVEL_SCRIPTS := $(wildcard $(LEVEL_DIR)/*.tcl)
SDC := constraints/$(LEVEL).sdc

.PHONY: synth floorplan gpl place views image check early ci clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
gpl: $(BUILD)/3_1_gpl.odb
place: $(BUILD)/3_place.odb
views: $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_SS.lib $(BUILD)/$(LEVEL)_FF.lib
image: $(BUILD)/reports/place.png

# Content stamps
# A stamp holds the hash of its stage's sources and is rewritten only when that hash changes, so a fresh
# checkout with new file dates does not rebuild a stage whose sources are the same.
define stamp
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D) $(LOGS) $(BUILD)/reports
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): sources changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl $(LEVEL_DIR)/settings.tcl))
$(eval $(call stamp,floorplan,flow/common.tcl flow/floorplan.tcl $(LEVEL_SCRIPTS) $(SDC)))
$(eval $(call stamp,gpl,flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl $(LEVEL_DIR)/settings.tcl $(SDC)))
$(eval $(call stamp,place,flow/common.tcl flow/place.tcl $(LEVEL_DIR)/settings.tcl $(SDC)))
$(eval $(call stamp,views,flow/common.tcl flow/views.tcl $(LEVEL_DIR)/settings.tcl $(SDC)))
$(eval $(call stamp,image,flow/image.py))

# Stages
# Each stage logs to build/LEVEL/logs and prints the log's tail when the tool fails.
run = @echo "$(LEVEL): $(1)"; start=$$(date +%s); \
  if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -30 $(LOGS)/$(1).log; exit 1; fi; \
  echo "$(LEVEL): $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	$(call run,synth,$(YOSYS) flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan.hash
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_1_gpl.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/gpl.hash
	$(call run,gpl,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/3_place.odb: $(BUILD)/3_1_gpl.odb $(STAMPS)/place.hash
	$(call run,place,$(OPENROAD) flow/place.tcl)

# Views of the placed block for the level above
$(BUILD)/$(LEVEL).lef: $(BUILD)/3_place.odb $(STAMPS)/views.hash
	$(call run,abstract,VIEW=lef $(OPENROAD) flow/views.tcl)

$(BUILD)/$(LEVEL)_SS.lib: $(BUILD)/3_place.odb $(STAMPS)/views.hash
	$(call run,model_ss,VIEW=ss $(OPENROAD) flow/views.tcl)

$(BUILD)/$(LEVEL)_FF.lib: $(BUILD)/3_place.odb $(STAMPS)/views.hash
	$(call run,model_ff,VIEW=ff $(OPENROAD) flow/views.tcl)

$(BUILD)/reports/place.png: $(BUILD)/3_place.odb $(STAMPS)/image.hash
	$(call run,image,klayout -b -r flow/image.py -rd source_def=$(BUILD)/3_place.def -rd image_file=$@)

# Checks
check: $(BUILD)/3_1_gpl.odb
	python3 scripts/check_floorplan.py $(LEVEL) $<

early: $(BUILD)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $<

# Landing checks: sources at both levels, the tile through global placement with its floorplan and
# scan targets, and early sign-off of the placed tile and the synthesized top
ci:
	signoff run signoff/cmu_tile.toml --only lock,design,bench
	signoff run signoff/cmu.toml --only lock,design,bench
	$(MAKE) LEVEL=cmu_tile gpl
	python3 scripts/check_floorplan.py cmu_tile build/cmu_tile/3_1_gpl.odb
	signoff run signoff/cmu_tile.toml --early build/cmu_tile/3_1_gpl.odb
	$(MAKE) LEVEL=cmu synth
	signoff run signoff/cmu.toml --early build/cmu/1_synth.v

clean:
	rm -rf $(BUILD)
