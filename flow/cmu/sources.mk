# Top sources and the tile's views
TILE_VIEWS ?= build/cmu_tile
export TILE_VIEWS
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/,cmu_tile.lef cmu_tile_SS.lib cmu_tile_TT.lib cmu_tile_FF.lib)

# The SRAMs have no layout in the kit, and the tile's comes from its own build.
MACRO_LEFS := $(TILE_VIEWS)/cmu_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
MACRO_GDS := $(TILE_VIEWS)/6_final.gds
