# Power-virus rounds, activity (SAIF) on the final netlists and its power at SS, for the hand-off set
#   make -f mk/handoff_power_virus.mk handoff-power-virus POWER_VIRUS_DIR=build/cmu/handoff/power_virus

POWER_VIRUS_DIR ?= build/cmu/handoff/power_virus
POWER_VIRUS_TOP_NETLIST ?= build/cmu/6_final.v
POWER_VIRUS_TILE_NETLIST ?= build/cmu_tile/6_final.v
POWER_VIRUS_THREADS ?= 4

.PHONY: handoff-power-virus

handoff-power-virus:
	THREADS=$(POWER_VIRUS_THREADS) scripts/power_virus_activity.sh $(POWER_VIRUS_DIR) \
	  $(POWER_VIRUS_TOP_NETLIST) $(POWER_VIRUS_TILE_NETLIST)
