# Tile build targets

cgra_tile_SOURCES := $(sort $(wildcard rtl/*.v))
cgra_tile_ABSTRACT_SOURCE := 6_final
cgra_tile_VIEW_SOURCE := 6_final

.PHONY: cgra_tile cgra_tile_synth cgra_tile_floorplan cgra_tile_place cgra_tile_cts cgra_tile_route cgra_tile_repair cgra_tile_final cgra_tile_views cgra_tile_check

all: cgra_tile
cgra_tile: cgra_tile_final cgra_tile_views
cgra_tile_synth: $(BUILD)/cgra_tile/1_synth.v
cgra_tile_floorplan: $(BUILD)/cgra_tile/2_floorplan.odb $(BUILD)/cgra_tile/abstract.lef
cgra_tile_place: $(BUILD)/cgra_tile/3_place.odb
cgra_tile_cts: $(BUILD)/cgra_tile/4_cts.odb
cgra_tile_route: $(BUILD)/cgra_tile/5_route.odb
cgra_tile_repair: $(BUILD)/cgra_tile/5_2_repair.odb
cgra_tile_final: $(BUILD)/cgra_tile/6_final.odb
cgra_tile_views: $(BUILD)/cgra_tile/views.done $(BUILD)/cgra_tile/abstract.lef
cgra_tile_check: $(BUILD)/cgra_tile/check_floorplan.log

# The final stage writes the GDS beside its database
$(BUILD)/cgra_tile/6_final.gds: $(BUILD)/cgra_tile/6_final.odb ;
