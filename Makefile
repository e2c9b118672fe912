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

LEVEL_SCRIPTS := $(wildcard $(addprefix $(LEVEL_DIR)/,settings.tcl pins.tcl macros.tcl grid.tcl))

# A level may replace a back-end stage with a script of its own, flow/LEVEL/STAGE.tcl
stage = $(firstword $(wildcard $(LEVEL_DIR)/$(1).tcl) flow/$(1).tcl)
SDC := constraints/$(LEVEL).sdc

.PHONY: synth floorplan gpl place cts grt route eco finish views handoff image check early ci signoff clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
gpl: $(BUILD)/3_1_gpl.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/6_final.odb
finish: $(BUILD)/6_final.def $(BUILD)/6_final.gds views
views: $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_SS.lib $(BUILD)/$(LEVEL)_TT.lib $(BUILD)/$(LEVEL)_FF.lib
image: $(BUILD)/reports/place.png

# Views come from the final database. VIEWS_FROM=place or grt writes them from the placed or the
# global-route one, so that the level above can start before this one is routed; only the grt views
# carry the block's clock tree.
VIEWS_FROM ?= final
export VIEWS_FROM
ifeq ($(VIEWS_FROM),place)
VIEW_INPUTS := $(BUILD)/3_place.odb
else ifeq ($(VIEWS_FROM),grt)
VIEW_INPUTS := $(BUILD)/5_1_grt.odb
else
VIEW_INPUTS := $(BUILD)/6_final.odb $(BUILD)/6_final_SS.spef $(BUILD)/6_final_TT.spef $(BUILD)/6_final_FF.spef
endif

# Content stamps
# A stamp holds the hash of its stage's sources, and of the settings given as a third argument. It is
# rewritten only when that hash changes, so a fresh checkout with new file dates does not rebuild a
# stage whose sources are the same.
define stamp
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D) $(LOGS) $(BUILD)/reports
	@{ sha256sum $(2); $(if $(3),echo "$(3)";) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): sources changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl $(LEVEL_DIR)/settings.tcl))
$(eval $(call stamp,floorplan,flow/common.tcl flow/floorplan.tcl $(LEVEL_SCRIPTS) $(SDC) $(TILE_VIEW_FILES)))
$(eval $(call stamp,gpl,flow/common.tcl $(call stage,global_place) $(call stage,scan_stitch) $(wildcard $(LEVEL_DIR)/placement.tcl) $(LEVEL_DIR)/settings.tcl $(SDC)))
$(eval $(call stamp,place,flow/common.tcl flow/place.tcl $(LEVEL_DIR)/settings.tcl $(SDC)))
$(eval $(call stamp,cts,flow/common.tcl $(call stage,cts) flow/cts_repair.tcl flow/scan_order.tcl flow/clock_report.tcl flow/summary.tcl $(LEVEL_DIR)/settings.tcl $(SDC)))
$(eval $(call stamp,grt,flow/common.tcl $(call stage,global_route) flow/clock_report.tcl flow/summary.tcl $(LEVEL_DIR)/settings.tcl $(SDC)))
$(eval $(call stamp,route,flow/common.tcl $(call stage,route) $(LEVEL_DIR)/settings.tcl))
$(eval $(call stamp,extract,flow/common.tcl flow/extract.tcl $(LEVEL_DIR)/settings.tcl))
$(eval $(call stamp,eco,flow/common.tcl $(call stage,eco) $(if $(filter flow/eco.tcl,$(call stage,eco)),flow/eco_route.tcl,flow/vt_twin.tcl flow/eco_route.tcl) $(wildcard $(LEVEL_DIR)/eco_settings.tcl) flow/clock_report.tcl flow/summary.tcl $(LEVEL_DIR)/settings.tcl $(SDC)))
$(eval $(call stamp,eco_slew,flow/common.tcl flow/eco_slew.tcl flow/vt_twin.tcl flow/summary.tcl $(LEVEL_DIR)/settings.tcl $(SDC)))
$(eval $(call stamp,finish,flow/common.tcl $(call stage,finish) flow/clock_report.tcl flow/summary.tcl $(LEVEL_DIR)/settings.tcl $(SDC)))
$(eval $(call stamp,stream,flow/stream.py))
$(eval $(call stamp,views,flow/common.tcl flow/views.tcl $(LEVEL_DIR)/settings.tcl $(SDC),views from $(VIEWS_FROM)))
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
	$(call run,gpl,$(OPENROAD) $(call stage,global_place))

$(BUILD)/3_place.odb: $(BUILD)/3_1_gpl.odb $(STAMPS)/place.hash
	$(call run,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(STAMPS)/cts.hash
	$(call run,cts,$(OPENROAD) $(call stage,cts))

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(STAMPS)/grt.hash
	$(call run,grt,$(OPENROAD) $(call stage,global_route))

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(STAMPS)/route.hash
	$(call run,route,$(OPENROAD) $(call stage,route))

$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(STAMPS)/extract.hash
	$(call run,extract,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# The shared ECO stage runs twice. Its repairs see the nets that it changes with estimated parasitics,
# and on the tile of the stop RTL the clock loads it moved for slew took hold at FF from +1.9 ps to
# -18.2 ps once routed. The second round repairs against the first round's extracted parasitics.
$(BUILD)/6_eco_routed.odb: $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(STAMPS)/eco.hash
	$(call run,eco,$(OPENROAD) $(call stage,eco))
ifeq ($(call stage,eco),flow/eco.tcl)
	cp $(BUILD)/6_eco_routed.odb $(BUILD)/6_eco_first.odb
	cp $(BUILD)/6_eco.spef $(BUILD)/6_eco_first.spef
	$(call run,eco_second,ECO_FROM=6_eco_first $(OPENROAD) flow/eco.tcl)
endif

$(BUILD)/6_final.odb: $(BUILD)/6_eco_routed.odb $(STAMPS)/eco_slew.hash
	$(call run,eco_slew,$(OPENROAD) flow/eco_slew.tcl)

# Final netlist, DEF and parasitics of each corner
$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final_SS.spef $(BUILD)/6_final_TT.spef \
    $(BUILD)/6_final_FF.spef &: \
    $(BUILD)/6_final.odb $(STAMPS)/finish.hash
	$(call run,finish,$(OPENROAD) $(call stage,finish))

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(STAMPS)/stream.hash
	$(call run,stream,klayout -b -r flow/stream.py -rd source_def=$< -rd top_cell=$(LEVEL) -rd gds_file=$@ \
	  -rd macro_lefs="$(MACRO_LEFS)" -rd macro_gds="$(MACRO_GDS)")

# Views for the level above, each written in a session of its own
$(BUILD)/$(LEVEL).lef: $(VIEW_INPUTS) $(STAMPS)/views.hash
	$(call run,abstract,VIEW=lef $(OPENROAD) flow/views.tcl)

$(BUILD)/$(LEVEL)_SS.lib: $(VIEW_INPUTS) $(STAMPS)/views.hash
	$(call run,model_ss,VIEW=ss $(OPENROAD) flow/views.tcl)

$(BUILD)/$(LEVEL)_FF.lib: $(VIEW_INPUTS) $(STAMPS)/views.hash
	$(call run,model_ff,VIEW=ff $(OPENROAD) flow/views.tcl)

$(BUILD)/$(LEVEL)_TT.lib: $(VIEW_INPUTS) $(STAMPS)/views.hash
	$(call run,model_tt,VIEW=tt $(OPENROAD) flow/views.tcl)

$(BUILD)/reports/place.png: $(BUILD)/3_place.odb $(STAMPS)/image.hash
	$(call run,image,klayout -b -r flow/image.py -rd source_def=$(BUILD)/3_place.def -rd image_file=$@)

# Checks
# The top is judged on its legalized placement, because global placement leaves cells in the macros'
# keep-outs.
check: $(if $(filter cmu,$(LEVEL)),$(BUILD)/3_place.odb,$(BUILD)/3_1_gpl.odb)
	python3 scripts/check_floorplan.py $(LEVEL) $<

early: $(BUILD)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $<

# Landing checks: model and cases, the bench at both levels, four-state reset and BIST on the RTL, the
# bench's bist and throughput runs at 16 sites, the tile through global placement with its floorplan
# and scan targets, early sign-off of the placed tile and of the synthesized top with the placed
# tile's views. Each signoff run has a folder of its own. A failing function check or 16-site run is
# noted and the later steps still run, and the target fails at its end. Listed misses (signoff/pending)
# fail neither: sign-off reports them OPEN, and tests/sites16/run.sh reads the row sites16.
CI := build/ci
ci:
	python3 model/cases.py --check
	python3 -m pytest -q -p no:cacheprovider model
	@mkdir -p $(CI)
	@rm -f $(CI)/failed
	@# The two levels' function checks run side by side, the tile's printed after the top's.
	signoff run signoff/cmu_tile.toml --only lock,design,bench,coverage,mutants --out $(CI)/cmu_tile.function \
	  > $(CI)/cmu_tile.function.log 2>&1 & tile=$$!; \
	signoff run signoff/cmu.toml --only lock,design,bench,coverage,mutants --out $(CI)/cmu.function; top=$$?; \
	wait $$tile; tile=$$?; cat $(CI)/cmu_tile.function.log; \
	test $$top -eq 0 || echo "function checks of cmu" >> $(CI)/failed; \
	test $$tile -eq 0 || echo "function checks of cmu_tile" >> $(CI)/failed
	tests/icarus_check.sh reset_x rtl
	tests/icarus_check.sh bist rtl
	CHECKS_DIR=$(CI) tests/sites16/run.sh || echo "bench at 16 sites" >> $(CI)/failed
	$(MAKE) LEVEL=cmu_tile gpl
	python3 scripts/check_floorplan.py cmu_tile build/cmu_tile/3_1_gpl.odb
	signoff run signoff/cmu_tile.toml --early build/cmu_tile/3_1_gpl.odb --out $(CI)/cmu_tile.early
	$(MAKE) LEVEL=cmu_tile VIEWS_FROM=place views
	$(MAKE) LEVEL=cmu synth
	signoff run signoff/cmu.toml --early build/cmu/1_synth.v --out $(CI)/cmu.early
	@if test -f $(CI)/failed; then echo "ci: every step ran; failed:"; cat $(CI)/failed; exit 1; fi
	@echo "ci: every step above ran and passed"

# Hand-off set of a level: layout, abstract, timing views, netlists, parasitics and one SDC a mode. The
# SDC is timed again in sta from the folder alone, one mode and corner a session, and the target fails
# when a worst slack differs from the level's last sign-off run.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_REPORT ?= build/signoff/$(LEVEL)/report.json

handoff: finish
	mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_SS.lib $(BUILD)/$(LEVEL)_TT.lib $(BUILD)/$(LEVEL)_FF.lib $(HANDOFF)/
	cp $(BUILD)/6_final.v $(HANDOFF)/$(LEVEL).v
	for corner in $(HANDOFF_CORNERS); do cp $(BUILD)/6_final_$$corner.spef $(HANDOFF)/$(LEVEL)_$$corner.spef; done
ifeq ($(LEVEL),cmu)
	cp $(TILE_VIEWS)/6_final.v $(HANDOFF)/cmu_tile.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TILE_VIEWS)/6_final_$$corner.spef $(HANDOFF)/cmu_tile_$$corner.spef; \
	  cp $(TILE_VIEWS)/cmu_tile_$$corner.lib $(HANDOFF)/; \
	done
endif
	rm -f $(HANDOFF)/$(LEVEL).sdc
ifeq ($(LEVEL),cmu)
	@# The unit's M9 carries the supply alone, so its obstruction there is cut around the supply pins.
	python3 scripts/handoff_lef.py --level $(LEVEL) --lef $(BUILD)/$(LEVEL).lef --netlist $(HANDOFF)/$(LEVEL).v \
	  --settings $(LEVEL_DIR)/settings.tcl --out $(HANDOFF)/$(LEVEL).lef --clear-pins
else
	python3 scripts/handoff_lef.py --level $(LEVEL) --lef $(HANDOFF)/$(LEVEL).lef --netlist $(HANDOFF)/$(LEVEL).v \
	  --settings $(LEVEL_DIR)/settings.tcl
endif
	python3 scripts/handoff_notes.py --level $(LEVEL) --netlist $(HANDOFF)/$(LEVEL).v --out $(HANDOFF)
	@# The SEQ libraries of both sessions are copies whose clock gates time GCLK with scan_en held high.
	@# OpenROAD reads them through a mirror of the platform, since flow/common.tcl reads the kit in place.
	python3 scripts/handoff_liberty.py --kit $(FLOW_HOME)/platforms/asap7 --out $(HANDOFF)/liberty \
	  --flow-home $(LOGS)/handoff_kit
	$(call run,handoff_sdc_func,FLOW_HOME=$(LOGS)/handoff_kit SIGNOFF_MODE=func HANDOFF_RAW_SDC=$(LOGS)/handoff_func.sdc \
	  $(OPENROAD) scripts/handoff_sdc.tcl)
	$(call run,handoff_sdc_shift,FLOW_HOME=$(LOGS)/handoff_kit SIGNOFF_MODE=shift HANDOFF_RAW_SDC=$(LOGS)/handoff_shift.sdc \
	  $(OPENROAD) scripts/handoff_sdc.tcl)
	for mode in $(HANDOFF_MODES); do \
	  python3 scripts/handoff_sdc.py --raw $(LOGS)/handoff_$$mode.sdc --references $(LOGS)/handoff_$$mode.sdc.references \
	    --netlist $(HANDOFF)/$(LEVEL).v --database $(BUILD)/6_final.odb --constraints $(SDC) --level $(LEVEL) \
	    --mode $$mode --out $(HANDOFF)/$(LEVEL)_$$mode.sdc || exit 1; \
	done
ifeq ($(LEVEL),cmu)
	$(MAKE) -f mk/handoff_ir.mk handoff-ir HANDOFF_IR_DIR=$(HANDOFF)/ir
	$(MAKE) -f mk/handoff_power_virus.mk handoff-power-virus POWER_VIRUS_DIR=$(HANDOFF)/power_virus
endif
	@# Last step: the hand-off SDC in sta alone against the sign-off run.
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(LOGS)/handoff_sta_$${mode}_$$corner.log; \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner sta -no_init -exit scripts/handoff_sta.tcl \
	      > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	    grep "^handoff_sta: " $$log || true; \
	  done; \
	done; \
	test $$status -eq 0 && python3 scripts/handoff_compare.py --level $(LEVEL) --report $(HANDOFF_REPORT) \
	  --database $(BUILD)/6_final.odb --handoff $(HANDOFF) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(LOGS)/handoff_sta_$(mode)_$(corner).log))

# Whole sign-off from a clean checkout: both levels to GDS with their views, the command on each level,
# the hand-off sets, whose SDC sessions are compared with those sign-off runs, then the project's own
# checks. The tile's sign-off runs beside the top's build, which needs only the tile's views. Every
# step runs, and the target fails if any failed. SIGNOFF_FLAGS go to each signoff run: "--record -j 6"
# writes the verdicts to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) LEVEL=cmu_tile finish
	@mkdir -p build/signoff
	@status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/cmu_tile.toml > build/signoff/cmu_tile.log 2>&1 & tile=$$!; \
	$(MAKE) LEVEL=cmu finish; built=$$?; \
	wait $$tile || status=1; \
	tail -3 build/signoff/cmu_tile.log; \
	test $$built -eq 0 || exit 1; \
	signoff run $(SIGNOFF_FLAGS) signoff/cmu.toml || status=1; \
	$(MAKE) LEVEL=cmu_tile handoff || status=1; \
	$(MAKE) LEVEL=cmu handoff || status=1; \
	$(MAKE) -f mk/checks.mk own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
