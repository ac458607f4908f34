# Tile build targets of the 1044.48 MHz grade
# The grade's tile is a timing ECO on the tile's final database: SLVT swaps in
# place on the cones that miss the grade's period, sizing where a swap is not enough, and hold repair,
# routed incrementally. The outline, pins, abstract, clock tree and scan chains stay as they are.

GRADE_TILE := $(BUILD)/cgra_tile_1044
GRADE_TILE_RELEASE := $(BUILD)/cgra_tile
GRADE_TILE_SETUP := flow/cgra_tile_1044/setup.tcl flow/cgra_tile/setup.tcl flow/lib/platform.tcl constraints/cgra_tile_1044.func.sdc
# Each pass swaps in a session of its own, then runs the routed repair stage with the tile's repair script.
GRADE_TILE_REPAIR := flow/lib/grade_swap.tcl flow/lib/vt_swap.tcl flow/cgra_tile/repair.tcl \
    flow/lib/load.tcl flow/lib/route_repair.tcl flow/lib/report.tcl flow/lib/scan_free.tcl
cgra_tile_1044_VIEW_SOURCE := 6_final

.PHONY: cgra_tile_1044 cgra_tile_1044_swap cgra_tile_1044_repair cgra_tile_1044_final cgra_tile_1044_views

all: cgra_tile_1044
cgra_tile_1044: cgra_tile_1044_final cgra_tile_1044_views
cgra_tile_1044_swap: $(GRADE_TILE)/swap/5_2_repair.odb
cgra_tile_1044_repair: $(GRADE_TILE)/5_2_repair.odb
cgra_tile_1044_final: $(GRADE_TILE)/6_final.odb
cgra_tile_1044_views: $(GRADE_TILE)/views.done $(GRADE_TILE)/abstract.lef

# Swap and repair passes on the tile's final database (flow/grade.mk)
$(eval $(call grade_passes,$(GRADE_TILE),$(GRADE_TILE_RELEASE),flow/cgra_tile_1044/setup.tcl,flow/cgra_tile_1044/setup.tcl,$(GRADE_TILE_SETUP),$(GRADE_TILE_REPAIR),))

# Fill, netlist, DEF, GDS and parasitics, then the views at SS, TT and FF, by the tile's stages; the
# tile's own settings are read through the grade's
$(GRADE_TILE)/6_final.inputs $(GRADE_TILE)/views.inputs: flow/cgra_tile/setup.tcl
$(GRADE_TILE)/6_final.gds: $(GRADE_TILE)/6_final.odb ;

# The abstract is the tile's
# The ECO changes no pin, outline or routing blockage, and sign-off's frozen check holds the pins and
# outline to the tile's. An abstract written from the grade's database would differ only in naming
# the SLVT implant layers among its blockages, and the top's layout keeps the abstract it was made with.
$(GRADE_TILE)/abstract.lef: $(GRADE_TILE_RELEASE)/abstract.lef
	@mkdir -p $(@D)
	cp $< $@
