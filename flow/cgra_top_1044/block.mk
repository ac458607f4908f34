# Array top build targets of the 1044.48 MHz grade
# The grade's top is a timing ECO on the top's final database, with the grade's tile views: SLVT swaps in
# place on any of the top's own cones that miss the grade's period, sizing where a swap is not enough,
# and hold repair, routed incrementally. Ports, pins, outline, grid, clock tree and chains stay as they are.

GRADE_TOP := $(BUILD)/cgra_top_1044
GRADE_TOP_RELEASE := $(BUILD)/cgra_top
GRADE_TOP_SETUP := flow/cgra_top_1044/setup.tcl flow/cgra_top/setup.tcl flow/lib/platform.tcl \
    constraints/cgra_top_1044.func.sdc flow/cgra_top/scan_enable.tcl
GRADE_TOP_TILE_VIEWS := $(GRADE_TILE)/abstract.lef $(foreach corner,SS TT FF,$(GRADE_TILE)/cgra_tile_$(corner).lib)
# Each pass swaps in a session of its own, then runs the routed repair stage with the grade's repair script.
GRADE_TOP_REPAIR := flow/lib/grade_swap.tcl flow/lib/vt_swap.tcl flow/cgra_top_1044/route_setup.tcl flow/cgra_top_1044/repair.tcl \
    flow/lib/load.tcl flow/lib/route_repair.tcl flow/lib/report.tcl

# The grade tile's timing views come from its views stage
$(filter %.lib,$(GRADE_TOP_TILE_VIEWS)): $(GRADE_TILE)/views.done ;

.PHONY: cgra_top_1044 cgra_top_1044_swap cgra_top_1044_repair

all: cgra_top_1044
cgra_top_1044: $(GRADE_TOP)/6_final.odb
cgra_top_1044_swap: $(GRADE_TOP)/swap/5_2_repair.odb
cgra_top_1044_repair: $(GRADE_TOP)/5_2_repair.odb

# Swap and repair passes on the top's final database, with the grade's tile views (flow/grade.mk)
$(eval $(call grade_passes,$(GRADE_TOP),$(GRADE_TOP_RELEASE),flow/cgra_top_1044/setup.tcl,flow/cgra_top_1044/route_setup.tcl,$(GRADE_TOP_SETUP),$(GRADE_TOP_REPAIR),$(GRADE_TOP_TILE_VIEWS)))

# Fill, netlist, DEF, GDS with the grade's tile, and parasitics of the grade's top
$(GRADE_TOP)/6_final.inputs: $(GRADE_TOP)/5_2_repair.odb $(GRADE_TOP_SETUP) $(GRADE_TOP_TILE_VIEWS) flow/cgra_top/final.tcl \
    flow/cgra_top/gds.py flow/cgra_top/clock_report.tcl flow/lib/load.tcl flow/lib/report.tcl $(GRADE_TILE)/6_final.gds FORCE
	$(stamp)

$(GRADE_TOP)/6_final.odb: $(GRADE_TOP)/6_final.inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	SETUP=flow/cgra_top_1044/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/cgra_top/final.tcl > $(@D)/logs/final.log 2>&1 || (tail -20 $(@D)/logs/final.log; exit 1)
