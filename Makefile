# Kiltimagh-CGRA build

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 8
BUILD := build
SHELL := /bin/bash
export PLATFORM_DIR THREADS

.PHONY: all FORCE
all:

# Tools
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Write a content stamp of the prerequisites, touching it only when the content changed
# A stage depends only on its stamp, which holds the previous stage's output and its own scripts, so
# a new checkout or an unchanged rebuild of an earlier stage starts nothing. The new stamp is written
# under a name of its own shell's, so that two makes in one build folder, as make signoff's parts
# start, never move or remove each other's.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi
endef

# Run one stage script of block $*, logging to its build folder
define yosys_stage
	@mkdir -p $(@D)/logs
	SETUP=flow/$*/setup.tcl $(YOSYS) -c flow/lib/$(1).tcl > $(@D)/logs/$(1).log 2>&1 || (tail -20 $(@D)/logs/$(1).log; exit 1)
endef

define openroad_stage
	@mkdir -p $(@D)/logs
	SETUP=flow/$*/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/lib/$(1).tcl > $(@D)/logs/$(1).log 2>&1 || (tail -20 $(@D)/logs/$(1).log; exit 1)
endef

# Stage inputs
# A block's block.mk sets NAME_SOURCES (its RTL), NAME_ABSTRACT_SOURCE and NAME_VIEW_SOURCE (the stages
# that its abstract and timing views are written from), and may set NAME_MACROS (views of hardened
# blocks that it instantiates). Every stage reads the block's setup and constraints.
COMMON_INPUTS = flow/$$*/setup.tcl flow/lib/platform.tcl flow/lib/load.tcl flow/lib/scan_free.tcl constraints/$$*.func.sdc $$($$*_MACROS)

.SECONDEXPANSION:
.SECONDARY:

# Synthesis
$(BUILD)/%/1_synth.inputs: $$($$*_SOURCES) flow/$$*/setup.tcl flow/lib/platform.tcl flow/lib/synth.tcl FORCE
	$(stamp)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs
	$(call yosys_stage,synth)

# Floorplan, pins, taps and power grid
$(BUILD)/%/2_floorplan.inputs: $(BUILD)/%/1_synth.v $(COMMON_INPUTS) flow/lib/floorplan.tcl flow/$$*/floorplan.tcl FORCE
	$(stamp)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.inputs
	$(call openroad_stage,floorplan)

# Placement with scan
$(BUILD)/%/3_place.inputs: $(BUILD)/%/2_floorplan.odb $(COMMON_INPUTS) flow/lib/place.tcl flow/lib/report.tcl FORCE
	$(stamp)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.inputs
	$(call openroad_stage,place)

# Clock tree
$(BUILD)/%/4_cts.inputs: $(BUILD)/%/3_place.odb $(COMMON_INPUTS) flow/lib/cts.tcl flow/lib/report.tcl flow/$$*/clock.tcl FORCE
	$(stamp)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.inputs
	$(call openroad_stage,cts)

# Global and detailed routing
$(BUILD)/%/5_route.inputs: $(BUILD)/%/4_cts.odb $(COMMON_INPUTS) flow/lib/route.tcl flow/lib/report.tcl flow/$$*/eco.tcl FORCE
	$(stamp)

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.inputs
	$(call openroad_stage,route)

# Extraction of the routed wires, in a session of its own
$(BUILD)/%/5_route_spef.inputs: $(BUILD)/%/5_route.odb flow/$$*/setup.tcl flow/lib/platform.tcl flow/lib/load.tcl flow/lib/extract.tcl FORCE
	$(stamp)

$(BUILD)/%/5_route.spef: $(BUILD)/%/5_route_spef.inputs
	$(call openroad_stage,extract)

# Repair on the extracted wires, rerouting only the changed nets
# A block's block.mk may set NAME_REPAIR_INPUTS (the scripts that its repair sources).
$(BUILD)/%/5_2_repair.inputs: $(BUILD)/%/5_route.odb $(BUILD)/%/5_route.spef $(COMMON_INPUTS) flow/lib/route_repair.tcl flow/lib/report.tcl flow/$$*/repair.tcl $$($$*_REPAIR_INPUTS) FORCE
	$(stamp)

$(BUILD)/%/5_2_repair.odb: $(BUILD)/%/5_2_repair.inputs
	$(call openroad_stage,route_repair)

# Fill, netlist, DEF and GDS
$(BUILD)/%/6_final.inputs: $(BUILD)/%/5_2_repair.odb $(COMMON_INPUTS) flow/lib/final.tcl flow/lib/gds.py FORCE
	$(stamp)

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.inputs
	$(call openroad_stage,final)

# Abstract LEF, from the stage that NAME_ABSTRACT_SOURCE names (pins and outline are fixed from the floorplan on)
$(BUILD)/%/abstract.inputs: flow/lib/abstract.tcl $(BUILD)/%/$$($$*_ABSTRACT_SOURCE).odb FORCE
	$(stamp)

$(BUILD)/%/abstract.lef: $(BUILD)/%/abstract.inputs
	@mkdir -p $(@D)/logs
	SOURCE_STAGE=$($*_ABSTRACT_SOURCE) SETUP=flow/$*/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/lib/abstract.tcl > $(@D)/logs/abstract.log 2>&1

# Timing views, one session a corner
$(BUILD)/%/views.inputs: $(COMMON_INPUTS) flow/lib/views.tcl $(BUILD)/%/$$($$*_VIEW_SOURCE).odb FORCE
	$(stamp)

$(BUILD)/%/views.done: $(BUILD)/%/views.inputs
	@mkdir -p $(@D)/logs
	for corner in SS TT FF; do \
	  TIMING_VIEW=1 CORNER=$$corner SOURCE_STAGE=$($*_VIEW_SOURCE) SETUP=flow/$*/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/lib/views.tcl > $(@D)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# Floorplan and scan check
$(BUILD)/%/check_floorplan.log: $(BUILD)/%/3_place.odb flow/lib/check_floorplan.tcl flow/$$*/check_floorplan.tcl FORCE
	SETUP=flow/$*/setup.tcl BUILD_DIR=$(@D) $(OPENROAD) -no_init -no_splash -exit flow/lib/check_floorplan.tcl 2>&1 | tee $@; test $${PIPESTATUS[0]} -eq 0

# Blocks, and the stages of the speed grade's ECO that two of them share
# flow/cgra_top_eco and the power recovery (flow/recovery.mk) are ECOs on earlier layouts, kept with their
# scripts but outside this build (README).
include flow/grade.mk
include flow/cgra_tile/block.mk flow/cgra_top/block.mk flow/cgra_tile_1044/block.mk flow/cgra_top_1044/block.mk
-include tests/bench.mk
-include checks/checks.mk
include flow/handoff.mk

# Layout pictures of the final GDS, committed under runs/pictures
.PHONY: pictures
pictures: runs/pictures/cgra_tile.png runs/pictures/cgra_top.png runs/pictures/cgra_tile_1044.png runs/pictures/cgra_top_1044.png

runs/pictures/%.png: $(BUILD)/%/6_final.gds flow/lib/picture.py
	$(KLAYOUT) -zz -r flow/lib/picture.py -rd gds=$< -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd output=$@
