# Array top ECO build targets
# Release 1.1 is a functional ECO on release 1.0's routed top. The frozen RTL, bench and cases stay as
# they are, and the patches in eco/ apply to a copy of them.

ECO_DIR := $(BUILD)/cgra_top_eco
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_FROZEN := $(sort $(wildcard rtl/*.v rtl/models/*.v tests/bench/* tests/cases/*.hex model/*.py))
ECO_RELEASE := $(BUILD)/cgra_top
ECO_SETUP := flow/cgra_top_eco/setup.tcl flow/cgra_top/setup.tcl flow/lib/platform.tcl

# Cells, SRAMs and tile at the typical corner, for the functions of the cones
ECO_LIBERTY = $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    $(BUILD)/cgra_tile/cgra_tile_TT.lib

# Write a content stamp of the prerequisites and of the further files named, as stamp does
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi
endef

.PHONY: cgra_top_eco cgra_top_eco_source cgra_top_eco_synth cgra_top_eco_patch cgra_top_eco_repair

all: cgra_top_eco
cgra_top_eco: $(ECO_DIR)/6_final.odb
cgra_top_eco_source: $(ECO_DIR)/source/done
cgra_top_eco_synth: $(ECO_DIR)/1_synth.v
cgra_top_eco_patch: $(ECO_DIR)/patch/5_2_repair.odb
cgra_top_eco_repair: $(ECO_DIR)/5_2_repair.odb

# Copy the frozen RTL, bench, cases and model, and apply the patches
$(ECO_DIR)/source.inputs: $(ECO_PATCHES) $(ECO_FROZEN) FORCE
	$(stamp)

$(ECO_DIR)/source/done: $(ECO_DIR)/source.inputs
	rm -rf $(ECO_DIR)/source
	mkdir -p $(ECO_DIR)/source
	cp -r rtl tests model $(ECO_DIR)/source/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR)/source -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched top, with release 1.0's settings
$(ECO_DIR)/1_synth.inputs: $(ECO_DIR)/source/done $(ECO_SETUP) flow/lib/synth.tcl $(ECO_RELEASE)/black_boxes.v FORCE
	$(call eco_stamp,$(ECO_DIR)/source/rtl/*.v)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.inputs
	@mkdir -p $(@D)/logs
	SETUP=flow/cgra_top_eco/setup.tcl $(YOSYS) -c flow/lib/synth.tcl > $(@D)/logs/synth.log 2>&1 || (tail -20 $(@D)/logs/synth.log; exit 1)

# New cones of the changed registers, against release 1.0's synthesis and final netlist
# The scan outputs are tied low in the RTL and driven by the chains in the layout, so they are left out.
# The final stage writes the netlist and the parasitics beside its database, so they are stamped with it.
$(ECO_DIR)/patch.inputs: $(ECO_DIR)/1_synth.v $(ECO_RELEASE)/1_synth.v $(ECO_RELEASE)/6_final.odb flow/cgra_top_eco/cone_patch.py FORCE
	$(call eco_stamp,$(ECO_RELEASE)/6_final.v $(ECO_LIBERTY))

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.inputs
	@mkdir -p $(@D)/reports $(@D)/logs
	$(PYTHON) flow/cgra_top_eco/cone_patch.py --liberty $(ECO_LIBERTY) --start $(ECO_RELEASE)/6_final.v \
	    --before $(ECO_RELEASE)/1_synth.v --after $(ECO_DIR)/1_synth.v --ignore 'PORT/scan_out*' \
	    --tcl $@ --report $(@D)/reports/patch.txt \
	    > $(@D)/logs/patch.log 2>&1 || (tail -20 $(@D)/logs/patch.log; exit 1)
	@cat $(@D)/logs/patch.log

# Patch pass: release 1.0's final top without fill, the new cones placed and routed incrementally
$(ECO_DIR)/patch/5_2_repair.inputs: $(ECO_DIR)/patch.tcl $(ECO_RELEASE)/6_final.odb $(ECO_SETUP) \
    $(cgra_top_INPUTS) flow/cgra_top_eco/route_setup.tcl flow/cgra_top_eco/start.tcl flow/cgra_top_eco/repair.tcl \
    flow/lib/load.tcl flow/lib/route_repair.tcl flow/lib/report.tcl flow/cgra_top/scan_enable.tcl FORCE
	$(call eco_stamp,$(ECO_RELEASE)/6_final.spef)

$(ECO_DIR)/patch/5_2_repair.odb: $(ECO_DIR)/patch/5_2_repair.inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	ECO_PASS=patch SETUP=flow/cgra_top_eco/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/cgra_top_eco/start.tcl > $(@D)/logs/start.log 2>&1 || (tail -20 $(@D)/logs/start.log; exit 1)
	ECO_PASS=patch SETUP=flow/cgra_top_eco/route_setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/lib/route_repair.tcl > $(@D)/logs/route_repair.log 2>&1 || (tail -20 $(@D)/logs/route_repair.log; exit 1)

# Repair pass on the patched top's extracted wires
$(ECO_DIR)/5_route_spef.inputs: $(ECO_DIR)/patch/5_2_repair.odb $(ECO_SETUP) flow/lib/load.tcl flow/lib/extract.tcl FORCE
	$(stamp)

$(ECO_DIR)/5_route.spef: $(ECO_DIR)/5_route_spef.inputs
	@mkdir -p $(@D)/logs
	cp $(ECO_DIR)/patch/5_2_repair.odb $(ECO_DIR)/5_route.odb
	SETUP=flow/cgra_top_eco/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/lib/extract.tcl > $(@D)/logs/extract.log 2>&1 || (tail -20 $(@D)/logs/extract.log; exit 1)

$(ECO_DIR)/5_2_repair.inputs: $(ECO_DIR)/5_route.spef $(ECO_SETUP) $(cgra_top_INPUTS) flow/cgra_top_eco/route_setup.tcl \
    flow/cgra_top_eco/repair.tcl flow/lib/load.tcl flow/lib/route_repair.tcl flow/lib/report.tcl flow/cgra_top/scan_enable.tcl FORCE
	$(stamp)

$(ECO_DIR)/5_2_repair.odb: $(ECO_DIR)/5_2_repair.inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	SETUP=flow/cgra_top_eco/route_setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/lib/route_repair.tcl > $(@D)/logs/route_repair.log 2>&1 || (tail -20 $(@D)/logs/route_repair.log; exit 1)

# Fill, netlist, DEF, GDS and parasitics of release 1.1
# The tile's GDS is named, as in the top's final stage (flow/cgra_top/block.mk).
$(ECO_DIR)/6_final.inputs: $(ECO_DIR)/5_2_repair.odb $(ECO_SETUP) $(cgra_top_INPUTS) flow/cgra_top/final.tcl flow/cgra_top/gds.py \
    flow/cgra_top/clock_report.tcl flow/lib/load.tcl flow/lib/report.tcl $(BUILD)/cgra_tile/6_final.gds FORCE
	$(stamp)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	SETUP=flow/cgra_top_eco/setup.tcl $(OPENROAD) -no_init -no_splash -exit flow/cgra_top/final.tcl > $(@D)/logs/final.log 2>&1 || (tail -20 $(@D)/logs/final.log; exit 1)

# The ECO's new test on release 1.0's RTL, which must fail exactly where the exception of release 1.0 lies
.PHONY: eco-bench-frozen
eco-bench-frozen: $(ECO_DIR)/source/done
	OUT=$(ECO_DIR)/frozen_bench bash flow/cgra_top_eco/frozen_bench.sh

# The same run on the patched RTL, which must not be taken for release 1.0
.PHONY: eco-bench-frozen-bad
eco-bench-frozen-bad: $(ECO_DIR)/source/done
	@if RTL_DIR=$(ECO_DIR)/source/rtl OUT=$(ECO_DIR)/frozen_bench_bad bash flow/cgra_top_eco/frozen_bench.sh; then \
	    echo "BAD INPUT NOT CAUGHT: $@"; exit 1; else echo "$@: failed as expected"; fi
