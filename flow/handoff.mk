# Hand-off views

# Final database of each level
# A repair stage before the final one only needs a new name here. HANDOFF_FROM may name another
# build's folder, whose databases make then takes as they are.
HANDOFF_STAGE ?= 6_final
HANDOFF_FROM ?= $(BUILD)
HANDOFF_LEVELS := cgra_tile cgra_top
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -exit

# Release handed off: 1.4, at the specification's clock, unless HANDOFF_RELEASE names 1.5, its 1044.48 MHz grade
# Each level's views come from its build folder, with that folder's settings and functional constraints.
# Shift mode is the same in both.
HANDOFF_RELEASE ?= 1.4
ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF_DIR ?= $(HANDOFF_FROM)/handoff
cgra_tile_FOLDER := cgra_tile
cgra_top_FOLDER ?= cgra_top
cgra_tile_SETUP := flow/cgra_tile/setup.tcl
cgra_top_SETUP := flow/cgra_top/setup.tcl
cgra_tile_SDC_func := constraints/cgra_tile.func.sdc
cgra_top_SDC_func := constraints/cgra_top.func.sdc
else ifeq ($(HANDOFF_RELEASE),1.5)
HANDOFF_DIR ?= $(HANDOFF_FROM)/handoff-1.5
cgra_tile_FOLDER := cgra_tile_1044
cgra_top_FOLDER ?= cgra_top_1044
cgra_tile_SETUP := flow/cgra_tile_1044/setup.tcl
cgra_top_SETUP := flow/cgra_top_1044/setup.tcl
cgra_tile_SDC_func := constraints/cgra_tile_1044.func.sdc
cgra_top_SDC_func := constraints/cgra_top_1044.func.sdc
else
$(error HANDOFF_RELEASE is 1.4 or 1.5, not $(HANDOFF_RELEASE))
endif
cgra_tile_SDC_shift := constraints/cgra_tile.shift.sdc
cgra_top_SDC_shift := constraints/cgra_top.shift.sdc

# Layers of each level's abstract, and the hardened blocks inside it
cgra_tile_OBSTRUCTION_LAYERS := M1 M2 M3 M4 M5
cgra_tile_SUPPLY_LAYERS := M5
cgra_tile_BLOCKS :=
cgra_top_OBSTRUCTION_LAYERS := M1 M2 M3 M4 M5 M6 M7
cgra_top_SUPPLY_LAYERS := M8 M9
cgra_top_BLOCKS := cgra_tile

# Files of one level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef _SS.lib _TT.lib _FF.lib .v _supply.v .spef .func.sdc .shift.sdc)

.PHONY: handoff handoff-readback-bad port-table

handoff: $(HANDOFF_DIR)/manifest.txt $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/readback.log)
	@echo "PASS handoff: $(HANDOFF_LEVELS) written to $(HANDOFF_DIR) and read back"

# Rules of one level
# $(1) level
define handoff_level
$(1)_STAGE_FILES := $(HANDOFF_FROM)/$$($(1)_FOLDER)/$(HANDOFF_STAGE).odb
$(1)_BLOCK_FILES := $$(foreach block,$$($(1)_BLOCKS),$$(call handoff_files,$$(block)))
$(1)_BLOCK_LIBERTY := $$(foreach block,$$($(1)_BLOCKS),$$(foreach corner,SS TT FF,$(HANDOFF_DIR)/$$(block)/$$(block)_$$(corner).lib))
$(1)_ENV = SETUP=$$($(1)_SETUP) THREADS=$$(THREADS) DB=$(HANDOFF_FROM)/$$($(1)_FOLDER)/$(HANDOFF_STAGE).odb \
    BLOCK_LIBERTY="$$(foreach block,$$($(1)_BLOCKS),$(HANDOFF_DIR)/$$(block)/$$(block)_CORNER.lib)"

# Copy the layout and the parasitics
$(HANDOFF_DIR)/$(1)/$(1).gds: $$($(1)_STAGE_FILES)
	@mkdir -p $$(@D)
	cp $(HANDOFF_FROM)/$$($(1)_FOLDER)/$(HANDOFF_STAGE).gds $$@.new && mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $$($(1)_STAGE_FILES)
	@mkdir -p $$(@D)
	cp $(HANDOFF_FROM)/$$($(1)_FOLDER)/$(HANDOFF_STAGE).spef $$@.new && mv $$@.new $$@

# Write the abstract and both netlists
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_supply.v &: $$($(1)_STAGE_FILES) flow/handoff/layout.tcl $$($(1)_SETUP)
	@mkdir -p $(HANDOFF_DIR)/logs
	$$($(1)_ENV) LEF=$(HANDOFF_DIR)/$(1)/$(1).lef NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SUPPLY_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_supply.v \
	    OBSTRUCTION_LAYERS="$$($(1)_OBSTRUCTION_LAYERS)" SUPPLY_LAYERS="$$($(1)_SUPPLY_LAYERS)" \
	    $(HANDOFF_OPENROAD) flow/handoff/layout.tcl > $(HANDOFF_DIR)/logs/$(1)_layout.log 2>&1 \
	    || (rm -f $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_supply.v; tail -20 $(HANDOFF_DIR)/logs/$(1)_layout.log; exit 1)

# Write the constraints of each mode against the clock ports
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $$$$($(1)_SDC_$$$$*) $(HANDOFF_DIR)/$(1)/$(1).spef $$($(1)_BLOCK_LIBERTY) flow/handoff/constraints.tcl $$($(1)_SETUP)
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
	$$($(1)_ENV) SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC=$$< MODE=$$* OUTPUT=$$@ BUDGETS=$(HANDOFF_DIR)/work/$(1).$$*.budgets \
	    $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl > $(HANDOFF_DIR)/logs/$(1)_$$*_sdc.log 2>&1 \
	    || (rm -f $$@; tail -20 $(HANDOFF_DIR)/logs/$(1)_$$*_sdc.log; exit 1)

# Write the timing view of each corner in a session of its own
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1).func.sdc $(HANDOFF_DIR)/$(1)/$(1).spef $$($(1)_BLOCK_LIBERTY) flow/handoff/views.tcl
	$$($(1)_ENV) CORNER=$$* SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC=$(HANDOFF_DIR)/$(1)/$(1).func.sdc OUTPUT=$$@ \
	    $(HANDOFF_OPENROAD) flow/handoff/views.tcl > $(HANDOFF_DIR)/logs/$(1)_views_$$*.log 2>&1 \
	    || (rm -f $$@; tail -20 $(HANDOFF_DIR)/logs/$(1)_views_$$*.log; exit 1)

# Read every view back, and fail on any finding, error or warning
$(HANDOFF_DIR)/$(1)/readback.log: $$(call handoff_files,$(1)) $$($(1)_BLOCK_FILES) flow/handoff/readback.tcl flow/handoff/readback_supply.tcl flow/handoff/gds.py
	$$(call handoff_readback,$(1),$(HANDOFF_DIR)/$(1),$$@)
endef

# Read back the views of level $(1) in folder $(2), logging to $(3)
define handoff_readback
	@echo "readback: $(1) views in $(2)"
	@SETUP=$($(1)_SETUP) THREADS=$(THREADS) VIEWS=$(2) \
	    BLOCK_VIEWS="$(foreach block,$($(1)_BLOCKS),$(HANDOFF_DIR)/$(block))" \
	    OBSTRUCTION_LAYERS="$($(1)_OBSTRUCTION_LAYERS)" SUPPLY_LAYERS="$($(1)_SUPPLY_LAYERS)" \
	    $(HANDOFF_OPENROAD) flow/handoff/readback.tcl > $(3).new 2>&1; \
	status=$$?; \
	SETUP=$($(1)_SETUP) THREADS=$(THREADS) VIEWS=$(2) BLOCK_VIEWS="$(foreach block,$($(1)_BLOCKS),$(HANDOFF_DIR)/$(block))" \
	    $(HANDOFF_OPENROAD) flow/handoff/readback_supply.tcl >> $(3).new 2>&1 || status=1; \
	$(KLAYOUT) -zz -r flow/handoff/gds.py -rd gds=$(2)/$(1).gds -rd lef=$(2)/$(1).lef -rd design=$(1) >> $(3).new 2>&1 || status=1; \
	grep -E '^(ok|info|FAIL|readback)' $(3).new; \
	if grep -E '^\[(ERROR|WARNING)|^Error' $(3).new; then echo "FAIL readback: $(1) has errors or warnings above"; status=1; fi; \
	if [ $$status -ne 0 ]; then mv $(3).new $(3).failed; echo "FAIL readback: $(1), log in $(3).failed"; exit 1; fi; \
	mv $(3).new $(3)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# List every file with its stage and the commit of its sources
$(HANDOFF_DIR)/manifest.txt: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) flow/handoff/manifest.tcl
	tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_FROM) $(HANDOFF_STAGE) $(foreach level,$(HANDOFF_LEVELS),$(level)=$($(level)_FOLDER)) > $@.new && mv $@.new $@

# Fail the read-back on altered copies of the tile's views
# Each copy must fail: one with its slow Liberty cut in half, one with a port that the block lacks in
# its functional constraints.
HANDOFF_BAD_DIR = $(HANDOFF_DIR)/bad
handoff-readback-bad: $(call handoff_files,cgra_tile)
	@for alteration in liberty sdc; do \
	    rm -rf $(HANDOFF_BAD_DIR)/$$alteration/cgra_tile; \
	    mkdir -p $(HANDOFF_BAD_DIR)/$$alteration; \
	    cp -r $(HANDOFF_DIR)/cgra_tile $(HANDOFF_BAD_DIR)/$$alteration/cgra_tile; \
	done
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/cgra_tile/cgra_tile_SS.lib) / 2 )) $(HANDOFF_DIR)/cgra_tile/cgra_tile_SS.lib > $(HANDOFF_BAD_DIR)/liberty/cgra_tile/cgra_tile_SS.lib
	sed -i 's/{link_n_out\[0\]}/{link_n_out[99]}/' $(HANDOFF_BAD_DIR)/sdc/cgra_tile/cgra_tile.func.sdc
	@for alteration in liberty sdc; do \
	    if $(MAKE) --no-print-directory handoff-readback-one LEVEL=cgra_tile \
	        READBACK_VIEWS=$(HANDOFF_BAD_DIR)/$$alteration/cgra_tile READBACK_LOG=$(HANDOFF_BAD_DIR)/$$alteration/readback.log; then \
	        echo "BAD INPUT NOT CAUGHT: $@ ($$alteration)"; exit 1; \
	    else \
	        echo "$@: $$alteration failed as expected"; \
	    fi; \
	done

# Read back one level's views from any folder
.PHONY: handoff-readback-one
handoff-readback-one:
	$(call handoff_readback,$(LEVEL),$(READBACK_VIEWS),$(READBACK_LOG))

# Port table of the integration notes, from the top's final database and its budgets
port-table: $(HANDOFF_DIR)/cgra_top/cgra_top.func.sdc $(HANDOFF_DIR)/cgra_top/cgra_top.shift.sdc
	SETUP=flow/cgra_top/setup.tcl THREADS=$(THREADS) DB=$(HANDOFF_FROM)/$(cgra_top_FOLDER)/$(HANDOFF_STAGE).odb \
	    BUDGETS="$(HANDOFF_DIR)/work/cgra_top.func.budgets $(HANDOFF_DIR)/work/cgra_top.shift.budgets" DOCUMENT=doc/integration.rst \
	    $(HANDOFF_OPENROAD) flow/handoff/port_table.tcl
