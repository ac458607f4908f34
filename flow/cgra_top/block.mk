# Array top build targets

cgra_top_SOURCES := $(sort $(wildcard rtl/*.v)) $(BUILD)/cgra_top/black_boxes.v
cgra_top_MACROS := $(BUILD)/cgra_tile/abstract.lef
cgra_top_TILE_VIEWS := $(foreach corner,SS TT FF,$(BUILD)/cgra_tile/cgra_tile_$(corner).lib)
cgra_top_INPUTS := flow/cgra_top/setup.tcl flow/lib/platform.tcl flow/lib/load.tcl constraints/cgra_top.func.sdc constraints/cgra_top.shift.sdc $(cgra_top_MACROS) $(cgra_top_TILE_VIEWS)

# The tile's timing views come from its views stage, and their content enters every top stamp
$(cgra_top_TILE_VIEWS): $(BUILD)/cgra_tile/views.done ;

# The top runs on eight threads, whatever the command line gives.
$(BUILD)/cgra_top/%: THREADS := 8

.PHONY: cgra_top cgra_top_synth cgra_top_floorplan cgra_top_place cgra_top_cts cgra_top_route cgra_top_repair cgra_top_final

all: cgra_top
cgra_top: cgra_top_final
cgra_top_synth: $(BUILD)/cgra_top/1_synth.v
cgra_top_floorplan: $(BUILD)/cgra_top/2_floorplan.odb
cgra_top_place: $(BUILD)/cgra_top/3_place.odb
cgra_top_cts: $(BUILD)/cgra_top/4_cts.odb
cgra_top_route: $(BUILD)/cgra_top/5_route.odb
cgra_top_repair: $(BUILD)/cgra_top/5_2_repair.odb
cgra_top_final: $(BUILD)/cgra_top/6_final.odb

# Black boxes of the tile and the SRAMs for synthesis
# The tile's box is its RTL header, with the ports and parameters as written. It is written again only when
# the content of the tile's RTL or of the SRAMs' Liberty changes, not their dates.
BLACK_BOX_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

$(BUILD)/cgra_top/black_boxes.inputs: rtl/cgra_tile.v $(BLACK_BOX_LIBERTY) FORCE
	$(stamp)

$(BUILD)/cgra_top/black_boxes.v: $(BUILD)/cgra_top/black_boxes.inputs
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib; \
	  read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib; \
	  write_verilog -blackboxes $@"
	(echo '(* blackbox *)'; sed -n '/^module cgra_tile/,/^);/p' rtl/cgra_tile.v; echo endmodule) >> $@

# Floorplan
# The generic stage sizes a square core of standard cells and reads no macro, so the top's own script
# runs the whole stage: macro views, tiles, SRAMs, rows, pins, taps and the power grid.
$(BUILD)/cgra_top/2_floorplan.odb: $(BUILD)/cgra_top/1_synth.v $(BUILD)/cgra_top/2_floorplan.inputs
	@mkdir -p $(@D)/logs
	SETUP=flow/cgra_top/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/cgra_top/floorplan.tcl > $(@D)/logs/floorplan.log 2>&1 || (tail -20 $(@D)/logs/floorplan.log; exit 1)

# Placement
# The generic stage reads no macro view and numbers its chains from 0 in one clock, so the top's own
# script places it, with its chains on scan_in[19:16] and scan_in[20].
$(BUILD)/cgra_top/3_place.inputs: $(cgra_top_INPUTS) flow/cgra_top/place.tcl flow/lib/scan_free.tcl flow/lib/report.tcl FORCE
	$(stamp)

$(BUILD)/cgra_top/3_place.odb: $(BUILD)/cgra_top/2_floorplan.odb $(BUILD)/cgra_top/3_place.inputs
	@mkdir -p $(@D)/logs
	SETUP=flow/cgra_top/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/cgra_top/place.tcl > $(@D)/logs/place.log 2>&1 || (tail -20 $(@D)/logs/place.log; exit 1)

# Clock tree
# The generic stage reads no macro view, so the top's own script builds the tile trunk and the register
# trees, hangs the SRAMs on an earlier branch, and repairs setup and hold against the built tree.
$(BUILD)/cgra_top/4_cts.inputs: $(BUILD)/cgra_top/3_place.odb $(cgra_top_INPUTS) flow/cgra_top/cts.tcl flow/cgra_top/clock.tcl flow/cgra_top/clock_report.tcl flow/cgra_top/clock_balance.tcl flow/cgra_top/scan_enable.tcl flow/lib/report.tcl FORCE
	$(stamp)

$(BUILD)/cgra_top/4_cts.odb: $(BUILD)/cgra_top/4_cts.inputs
	@mkdir -p $(@D)/logs
	SETUP=flow/cgra_top/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/cgra_top/cts.tcl > $(@D)/logs/cts.log 2>&1 || (tail -20 $(@D)/logs/cts.log; exit 1)

# Global and detailed routing
$(BUILD)/cgra_top/5_route.inputs: $(BUILD)/cgra_top/4_cts.odb $(cgra_top_INPUTS) flow/cgra_top/route.tcl flow/cgra_top/eco.tcl flow/cgra_top/scan_enable.tcl flow/cgra_top/clock_report.tcl flow/cgra_top/clock_branches.tcl flow/lib/report.tcl FORCE
	$(stamp)

$(BUILD)/cgra_top/5_route.odb: $(BUILD)/cgra_top/5_route.inputs
	@mkdir -p $(@D)/logs
	SETUP=flow/cgra_top/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/cgra_top/route.tcl > $(@D)/logs/route.log 2>&1 || (tail -20 $(@D)/logs/route.log; exit 1)

# Repair on the extracted wires
cgra_top_REPAIR_INPUTS := $(cgra_top_INPUTS) flow/cgra_top/scan_enable.tcl flow/cgra_top/clock_report.tcl flow/cgra_top/clock_branches.tcl \
    flow/cgra_top/clock_leaves.tcl

# Fill, netlist, DEF and GDS
# The tile's GDS joins the top's, so it is a prerequisite. It is named, not found by a wildcard: a wildcard
# is taken when make reads this file, so a clean build's stamp would leave it out and any later make would
# rebuild the stage.
$(BUILD)/cgra_top/6_final.inputs: $(BUILD)/cgra_top/5_2_repair.odb $(cgra_top_INPUTS) flow/cgra_top/final.tcl flow/cgra_top/gds.py flow/cgra_top/clock_report.tcl flow/lib/report.tcl $(BUILD)/cgra_tile/6_final.gds FORCE
	$(stamp)

$(BUILD)/cgra_top/6_final.odb: $(BUILD)/cgra_top/6_final.inputs
	@mkdir -p $(@D)/logs
	SETUP=flow/cgra_top/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/cgra_top/final.tcl > $(@D)/logs/final.log 2>&1 || (tail -20 $(@D)/logs/final.log; exit 1)
