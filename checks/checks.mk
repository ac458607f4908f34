# Project checks

CHECKS_DIR := $(BUILD)/checks
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit
STA ?= sta
PYTHON ?= python3

# Latest database of a level from the given first stage on
# The flow may rewrite it while a check runs, so every check reads a copy in the checks folder.
# TOP_LEVEL names the top's build folder, cgra_top for release 1.4 and cgra_top_1044 for release 1.5, and
# TILE_LEVEL the tile's, cgra_tile or cgra_tile_1044. Each level's functional constraints are named after
# its folder.
TOP_LEVEL ?= cgra_top
TILE_LEVEL ?= cgra_tile
latest_db = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[$(2)-6]_*.odb)))
TILE_DB = $(call latest_db,$(TILE_LEVEL),2)
TOP_DB = $(call latest_db,$(TOP_LEVEL),2)
TILE_SCAN_DB = $(call latest_db,$(TILE_LEVEL),3)
TOP_PLACED_DB = $(call latest_db,$(TOP_LEVEL),3)
level_sdc = constraints/$(1).func.sdc
TILE_SDC = $(call level_sdc,$(TILE_LEVEL))
TOP_SDC = $(call level_sdc,$(TOP_LEVEL))

# Final netlists and parasitics, as flow/lib/final.tcl writes them
TILE_NETLIST ?= $(BUILD)/$(TILE_LEVEL)/6_final.v
TILE_SPEF ?= $(BUILD)/$(TILE_LEVEL)/6_final.spef
TOP_NETLIST ?= $(BUILD)/$(TOP_LEVEL)/6_final.v
TOP_SPEF ?= $(BUILD)/$(TOP_LEVEL)/6_final.spef

# Copy a database into the checks folder, or fail when the level has none
# $(1) level, $(2) database, $(3) copy
define copy_db
	@mkdir -p $(dir $(3))
	@if [ -z "$(2)" ]; then echo "FAIL $@: $(1) has no database yet"; exit 1; fi
	@echo "$@: copying $(2)"
	@cp $(2) $(3)
endef

# Run a check script with its log, and name it in a FAIL line if it stopped without one
# $(1) check name, $(2) command
define run_check
	@mkdir -p $(CHECKS_DIR)
	@$(2) 2>&1 | tee $(CHECKS_DIR)/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS_DIR)/$(1).log; then echo "FAIL $(1): stopped (exit $$status)"; fi; \
	exit $$status
endef

CHECK_TARGETS := check-pin-report check-vt-share check-hold-share check-four-state check-scan-shift check-flat-timing check-port-skew check-ir-sum

.PHONY: checks signoff $(CHECK_TARGETS)
.PHONY: check-pin-report-bad check-vt-share-bad check-hold-share-bad check-four-state-bad check-scan-shift-bad check-flat-timing-bad check-port-skew-bad check-ir-sum-bad check-floorplan-bad checks-bad

# Run every check, each to its end, and fail if any failed
# Each check's result is written to result_NAME in the checks folder, for make signoff's summary.
checks:
	@mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/result_*; \
	failed=""; \
	for target in $(CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target; then echo pass > $(CHECKS_DIR)/result_$$target; \
	    else echo fail > $(CHECKS_DIR)/result_$$target; failed="$$failed $$target"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks: all $(words $(CHECK_TARGETS)) checks"

# Facing pins of every inter-tile net
check-pin-report:
	$(call copy_db,$(TOP_LEVEL),$(TOP_PLACED_DB),$(CHECKS_DIR)/pin_top.odb)
	$(call run_check,pin_report,REPORT=$(CHECKS_DIR)/pin_report.txt TOP_DB=$(CHECKS_DIR)/pin_top.odb $(CHECK_OPENROAD) checks/pin_report.tcl)

# SLVT share at each level
check-vt-share:
	$(call copy_db,$(TILE_LEVEL),$(TILE_DB),$(CHECKS_DIR)/vt_tile.odb)
	$(call copy_db,$(TOP_LEVEL),$(TOP_DB),$(CHECKS_DIR)/vt_top.odb)
	$(call run_check,vt_share,LEVELS="cgra_tile $(CHECKS_DIR)/vt_tile.odb cgra_top $(CHECKS_DIR)/vt_top.odb" $(CHECK_OPENROAD) checks/vt_share.tcl)

# Hold-buffer share of cell area at each level
check-hold-share:
	$(call copy_db,$(TILE_LEVEL),$(TILE_DB),$(CHECKS_DIR)/hold_tile.odb)
	$(call copy_db,$(TOP_LEVEL),$(TOP_DB),$(CHECKS_DIR)/hold_top.odb)
	$(call run_check,hold_share,LEVELS="cgra_tile $(CHECKS_DIR)/hold_tile.odb 8 cgra_top $(CHECKS_DIR)/hold_top.odb 10" $(CHECK_OPENROAD) checks/hold_share.tcl)

# Four-state simulation of the top's RTL after both resets
check-four-state:
	OUT=$(CHECKS_DIR)/four_state bash checks/four_state/run.sh

# Scan shift through the tile's chains and the top's own chains
# The top's netlist holds the tiles as black boxes, so its tile chains pass nothing there.
check-scan-shift:
	@test -n "$(TILE_SCAN_DB)" || { echo "FAIL scan_shift: the tile has no placed database yet"; exit 1; }
	@test -n "$(TOP_PLACED_DB)" || { echo "FAIL scan_shift: the top has no placed database yet"; exit 1; }
	OUT=$(CHECKS_DIR)/scan_tile bash checks/scan_shift/run.sh tile $(TILE_SCAN_DB)
	OUT=$(CHECKS_DIR)/scan_top bash checks/scan_shift/run.sh top $(TOP_PLACED_DB)

# The scan shift simulation by the name that the specification gives it
.PHONY: scan-sim
scan-sim: check-scan-shift

# Flat timing across both levels, one corner a session
check-flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in SS FF; do \
	    CORNER=$$corner REPORT=$(CHECKS_DIR)/flat_timing_$$corner.txt TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) TOP_SDC=$(TOP_SDC) \
	        $(STA) -no_splash -exit checks/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_$$corner.log 2>&1; \
	    result=$$?; \
	    grep -E '^(flat_timing|PASS|FAIL)' $(CHECKS_DIR)/flat_timing_$$corner.log; \
	    if [ $$result -ne 0 ]; then \
	        status=1; \
	        grep -q '^FAIL' $(CHECKS_DIR)/flat_timing_$$corner.log || { tail -5 $(CHECKS_DIR)/flat_timing_$$corner.log; echo "FAIL flat_timing: $$corner stopped (exit $$result)"; }; \
	    fi; \
	done; \
	exit $$status

# Clock skew at the tile's link and feedthrough registers, one corner a session
# Each corner runs to its end, whatever the other gave.
PORT_SKEW_CORNERS := check-port-skew-SS check-port-skew-FF
.PHONY: $(PORT_SKEW_CORNERS)
check-port-skew:
	@status=0; \
	for corner in $(PORT_SKEW_CORNERS); do \
	    $(MAKE) --no-print-directory $$corner || status=1; \
	done; \
	exit $$status

$(PORT_SKEW_CORNERS): check-port-skew-%:
	$(call run_check,port_skew_$*,CORNER=$* REPORT=$(CHECKS_DIR)/port_skew_$*.txt TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) TILE_SDC=$(TILE_SDC) $(STA) -no_splash -exit checks/port_skew.tcl)

# Sum of both levels' static drops
check-ir-sum:
	$(call run_check,ir_sum,$(PYTHON) checks/ir_sum.py --tile $(BUILD)/signoff/$(TILE_LEVEL)/report.json --top $(BUILD)/signoff/$(TOP_LEVEL)/report.json)

# Sign-off of release 1.4's tile and top at the specification's clock and of release 1.5's at the grade,
# the project's own checks on both releases, the floorplan checks, release 1.4's hand-off views and the
# crossing bench
# Each part runs to its end and writes its exit status, whatever the others gave, and each sign-off keeps
# the command's output. A top's sign-off needs its tile's run, so it follows it. Under make -j, a level's
# sign-off runs beside the next level's build, so each run gets SIGNOFF_CORES cores beside the build's
# THREADS. At the end, checks/signoff_summary.py lists each configuration's verdict as the command printed
# it and each part's and check's result; see there for the last line.
SIGNOFF_CORES ?= 6
SIGNOFF_CONFIGS := cgra_tile cgra_top cgra_tile_1044 cgra_top_1044
SIGNOFF_PARTS := $(SIGNOFF_CONFIGS) checks checks_1044 floorplan handoff crossing

# A part's own make reads the levels and never builds one
# The levels that a part reads are its prerequisites, so this make has built them before the part
# starts. The part's make takes every file in the levels' build folders as built (make --assume-old), so
# that no stage is rebuilt while a sign-off reads it, and a part that needs a missing one fails. The
# list is taken when the part starts, since the folders are empty when this make reads the Makefile.
SIGNOFF_LEVELS := cgra_tile cgra_top cgra_tile_1044 cgra_top_1044
PART_MAKE = $(MAKE) --no-print-directory $$(find $(addprefix $(BUILD)/,$(SIGNOFF_LEVELS)) -type f \
    ! -name check_floorplan.log ! -path '*/logs/*' ! -path '*/reports/*' -printf ' --assume-old=%p' 2>/dev/null)
SIGNOFF_STATUS = $(CHECKS_DIR)/signoff_$(1).status
SIGNOFF_LOG = $(CHECKS_DIR)/signoff_$(1).log
.PHONY: $(addprefix signoff-,$(SIGNOFF_PARTS))

# Sign-off run of one configuration, with its tile's run first where it has one
# $(1) configuration, $(2) what it builds, $(3) sign-off parts that it follows
define signoff_part
signoff-$(1): $(2) $(3)
	@mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1) 2>&1 | tee $$(call SIGNOFF_LOG,$(1)); \
	    echo $$$${PIPESTATUS[0]} > $$(call SIGNOFF_STATUS,$(1))
endef
$(eval $(call signoff_part,cgra_tile,cgra_tile,))
$(eval $(call signoff_part,cgra_top,cgra_top,signoff-cgra_tile))
$(eval $(call signoff_part,cgra_tile_1044,cgra_tile_1044,))
$(eval $(call signoff_part,cgra_top_1044,cgra_top_1044,signoff-cgra_tile_1044))

# The project's checks on releases 1.4 and 1.5, each in a folder of its own
signoff-checks: signoff-cgra_top
	@mkdir -p $(CHECKS_DIR)
	$(PART_MAKE) checks TILE_LEVEL=cgra_tile TOP_LEVEL=cgra_top CHECKS_DIR=$(BUILD)/checks-1.4; \
	    echo $$? > $(call SIGNOFF_STATUS,checks)

signoff-checks_1044: signoff-cgra_top_1044
	@mkdir -p $(CHECKS_DIR)
	$(PART_MAKE) checks TILE_LEVEL=cgra_tile_1044 TOP_LEVEL=cgra_top_1044 CHECKS_DIR=$(BUILD)/checks-1.5; \
	    echo $$? > $(call SIGNOFF_STATUS,checks_1044)

# The floorplan and scan checks of every level of both releases
signoff-floorplan: cgra_top_1044
	@mkdir -p $(CHECKS_DIR)
	$(PART_MAKE) $(BUILD)/cgra_tile/check_floorplan.log $(BUILD)/cgra_top/check_floorplan.log \
	    $(BUILD)/cgra_tile_1044/check_floorplan.log $(BUILD)/cgra_top_1044/check_floorplan.log; \
	    echo $$? > $(call SIGNOFF_STATUS,floorplan)

signoff-handoff: cgra_top
	@mkdir -p $(CHECKS_DIR)
	$(PART_MAKE) handoff; echo $$? > $(call SIGNOFF_STATUS,handoff)

signoff-crossing:
	@mkdir -p $(CHECKS_DIR)
	$(PART_MAKE) bench-crossing; echo $$? > $(call SIGNOFF_STATUS,crossing)

# Every configuration's verdict and every part's and check's result, and the last line
# $(1) folder of the parts' status and output, $(2) and $(3) folders of the checks on releases 1.4 and 1.5
signoff_summary = $(PYTHON) checks/signoff_summary.py --status-dir $(1) --signoff-dir $(BUILD)/signoff \
    --configs $(SIGNOFF_CONFIGS) --parts $(filter-out $(SIGNOFF_CONFIGS),$(SIGNOFF_PARTS)) --checks 1.4=$(2) 1.5=$(3)

signoff: $(addprefix signoff-,$(SIGNOFF_PARTS))
	@$(call signoff_summary,$(CHECKS_DIR),$(BUILD)/checks-1.4,$(BUILD)/checks-1.5)

# The summary alone, on what make signoff's parts left in this build folder
.PHONY: signoff-summary
signoff-summary:
	@$(call signoff_summary,$(CHECKS_DIR),$(BUILD)/checks-1.4,$(BUILD)/checks-1.5)

# Floorplan and scan checks of the grade's final databases, against the settings of the levels they start from
$(BUILD)/cgra_top_1044/check_floorplan.log: $(BUILD)/cgra_top_1044/6_final.odb flow/lib/check_floorplan.tcl flow/cgra_top/check_floorplan.tcl FORCE
	SETUP=flow/cgra_top/setup.tcl BUILD_DIR=$(BUILD)/cgra_top PLACED_DB=$< $(OPENROAD) -no_init -no_splash -exit flow/lib/check_floorplan.tcl 2>&1 | tee $@; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/cgra_tile_1044/check_floorplan.log: $(BUILD)/cgra_tile_1044/6_final.odb flow/lib/check_floorplan.tcl flow/cgra_tile/check_floorplan.tcl FORCE
	SETUP=flow/cgra_tile/setup.tcl BUILD_DIR=$(BUILD)/cgra_tile PLACED_DB=$< $(OPENROAD) -no_init -no_splash -exit flow/lib/check_floorplan.tcl 2>&1 | tee $@; test $${PIPESTATUS[0]} -eq 0

# Failing runs on altered copies of each input
# Each target passes only when its check fails on the altered input.
BAD_DIR := $(CHECKS_DIR)/bad
expect_failure = if $(1); then echo "BAD INPUT NOT CAUGHT: $@"; exit 1; else echo "$@: failed as expected"; fi

checks-bad: check-pin-report-bad check-vt-share-bad check-hold-share-bad check-four-state-bad check-scan-shift-bad check-scan-en-protocol-bad check-flat-timing-bad check-port-skew-bad check-ir-sum-bad check-floorplan-bad handoff-readback-bad check-power-survey-bad check-signoff-summary-bad

check-pin-report-bad:
	$(call copy_db,cgra_top,$(TOP_PLACED_DB),$(BAD_DIR)/pin_top.odb)
	DB=$(BAD_DIR)/pin_top.odb ALTERATION=move_tile $(CHECK_OPENROAD) checks/bad_inputs.tcl
	@$(call expect_failure,REPORT=$(BAD_DIR)/pin_report.txt TOP_DB=$(BAD_DIR)/pin_top.odb $(CHECK_OPENROAD) checks/pin_report.tcl)

check-vt-share-bad:
	$(call copy_db,cgra_top,$(TOP_DB),$(BAD_DIR)/vt_top.odb)
	DB=$(BAD_DIR)/vt_top.odb ALTERATION=slvt_swap $(CHECK_OPENROAD) checks/bad_inputs.tcl
	@$(call expect_failure,LEVELS="cgra_top $(BAD_DIR)/vt_top.odb" $(CHECK_OPENROAD) checks/vt_share.tcl)

check-hold-share-bad:
	$(call copy_db,cgra_tile,$(TILE_DB),$(BAD_DIR)/hold_tile.odb)
	DB=$(BAD_DIR)/hold_tile.odb ALTERATION=hold_upsize $(CHECK_OPENROAD) checks/bad_inputs.tcl
	@$(call expect_failure,LEVELS="cgra_tile $(BAD_DIR)/hold_tile.odb 8" $(CHECK_OPENROAD) checks/hold_share.tcl)

# The array control's accepting flag loses its reset, so s_axis_tready stays unknown until a START.
check-four-state-bad:
	@mkdir -p $(BAD_DIR)
	sed "0,/accepting <= 1'b0;/{//d}" rtl/cgra_array_control.v > $(BAD_DIR)/cgra_array_control.v
	@$(call expect_failure,RTL_FILES="$(filter-out rtl/cgra_array_control.v,$(wildcard rtl/*.v)) $(BAD_DIR)/cgra_array_control.v" OUT=$(BAD_DIR)/four_state bash checks/four_state/run.sh)

check-scan-shift-bad:
	$(call copy_db,cgra_tile,$(TILE_SCAN_DB),$(BAD_DIR)/scan_tile.odb)
	DB=$(BAD_DIR)/scan_tile.odb ALTERATION=scan_enable_cut $(CHECK_OPENROAD) checks/bad_inputs.tcl
	@$(call expect_failure,OUT=$(BAD_DIR)/scan_tile bash checks/scan_shift/run.sh tile $(BAD_DIR)/scan_tile.odb)

# The scan bench lowers scan_en 4 ns ahead of the capture edge, 1 ns inside the margin of the scan
# protocol. A failure for any other reason than the protocol does not count.
.PHONY: check-scan-en-protocol-bad
check-scan-en-protocol-bad:
	@test -n "$(TILE_SCAN_DB)" || { echo "FAIL $@: the tile has no placed database yet"; exit 1; }
	@$(call expect_failure,PLUSARGS=+scan_en_setup=4000 OUT=$(BAD_DIR)/scan_en_tile bash checks/scan_shift/run.sh tile $(TILE_SCAN_DB))
	@grep -q '^FAIL scan_en: ' $(BAD_DIR)/scan_en_tile/run.log || { echo "BAD INPUT NOT CAUGHT: $@ (no scan_en finding)"; exit 1; }

# The top's parasitics are cut to their first half.
check-flat-timing-bad:
	@mkdir -p $(BAD_DIR)
	if [ -f $(TOP_SPEF) ]; then head -c $$(( $$(stat -c %s $(TOP_SPEF)) / 2 )) $(TOP_SPEF) > $(BAD_DIR)/top.spef; else : > $(BAD_DIR)/top.spef; fi
	@$(call expect_failure,$(MAKE) --no-print-directory check-flat-timing TOP_SPEF=$(BAD_DIR)/top.spef CHECKS_DIR=$(BAD_DIR))

# The clock leaf net of one link register is given 80 fF more, which delays that leaf's registers
# well past the others at both corners. A failure for any other reason than the spread does not count.
check-port-skew-bad:
	@mkdir -p $(BAD_DIR)
	TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) BAD_SPEF=$(BAD_DIR)/tile_port_skew.spef EXTRA_FF=80 \
	    $(STA) -no_splash -exit checks/port_skew_bad.tcl
	@$(call expect_failure,$(MAKE) --no-print-directory check-port-skew TILE_SPEF=$(BAD_DIR)/tile_port_skew.spef CHECKS_DIR=$(BAD_DIR))
	@for corner in SS FF; do \
	    grep -q '^FAIL port_skew: .*over the limit' $(BAD_DIR)/port_skew_$$corner.log || { echo "BAD INPUT NOT CAUGHT: $@ ($$corner spread within the limit)"; exit 1; }; \
	done

# Each level's report is given a drop that is within 3% alone but not in sum.
check-ir-sum-bad:
	@mkdir -p $(BAD_DIR)
	$(PYTHON) -c 'import json, sys; [json.dump({"verdict": "FAIL", "checks": {"ir": {"status": "pass", "items": [], "figures": {"ir_drop_pct": {"value": float(value)}}}}}, open(path, "w")) for path, value in zip(sys.argv[1::2], sys.argv[2::2])]' \
	    $(BAD_DIR)/tile_report.json 1.2 $(BAD_DIR)/top_report.json 2.1
	@$(call expect_failure,$(PYTHON) checks/ir_sum.py --tile $(BAD_DIR)/tile_report.json --top $(BAD_DIR)/top_report.json)

# The top's floorplan check, once with a tile moved a quarter micron off its pitch and once with an
# operand buffer turned away from the feeder gap
TOP_PLACE_STAGE_DB = $(wildcard $(BUILD)/cgra_top/3_place.odb)
check-floorplan-bad:
	@for alteration in move_tile flip_sram; do \
	    mkdir -p $(BAD_DIR); \
	    test -n "$(TOP_PLACE_STAGE_DB)" || { echo "FAIL $@: cgra_top has no placed database yet"; exit 1; }; \
	    cp $(TOP_PLACE_STAGE_DB) $(BAD_DIR)/floorplan_$$alteration.odb; \
	    DB=$(BAD_DIR)/floorplan_$$alteration.odb ALTERATION=$$alteration $(CHECK_OPENROAD) checks/bad_inputs.tcl || exit 1; \
	    if SETUP=flow/cgra_top/setup.tcl BUILD_DIR=$(BUILD)/cgra_top PLACED_DB=$(BAD_DIR)/floorplan_$$alteration.odb \
	        $(CHECK_OPENROAD) flow/lib/check_floorplan.tcl > $(BAD_DIR)/floorplan_$$alteration.log 2>&1; then \
	        echo "BAD INPUT NOT CAUGHT: $@ ($$alteration)"; exit 1; \
	    fi; \
	    grep '^FAIL' $(BAD_DIR)/floorplan_$$alteration.log || { echo "BAD INPUT NOT CAUGHT: $@ ($$alteration stopped without a finding)"; exit 1; }; \
	    echo "$@: $$alteration failed as expected"; \
	done

# Supplies and legality of the placed tile
.PHONY: check-tile-supply
check-tile-supply:
	$(call run_check,tile_supply,SETUP=flow/cgra_tile/setup.tcl $(CHECK_OPENROAD) flow/lib/check_place.tcl)

# Timing of each level by path group at the 1044.48 MHz grade, one corner a session, and flat timing
# across the array, on release 1.4 (GRADE_TIMING=before) or on release 1.5 (GRADE_TIMING=after)
# The reports are the record of the grade's timing before and after its ECO; they judge nothing.
GRADE_TIMING ?= after
GRADE_TIMING_DIR = $(BUILD)/grade_timing/$(GRADE_TIMING)
GRADE_TILE_DIR = $(if $(filter before,$(GRADE_TIMING)),$(BUILD)/cgra_tile,$(BUILD)/cgra_tile_1044)
GRADE_TOP_DIR = $(if $(filter before,$(GRADE_TIMING)),$(BUILD)/cgra_top,$(BUILD)/cgra_top_1044)
GRADE_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: grade-timing
grade-timing:
	@mkdir -p $(GRADE_TIMING_DIR)
	@status=0; \
	for corner in SS FF; do \
	    TARGET=5 LEVEL=cgra_tile CORNER=$$corner NETLIST=$(GRADE_TILE_DIR)/6_final.v SPEF=$(GRADE_TILE_DIR)/6_final.spef \
	        SDC=constraints/cgra_tile_1044.func.sdc REPORT=$(GRADE_TIMING_DIR)/tile_$$corner.txt CELLS=$(GRADE_TIMING_DIR)/tile_$$corner.cells \
	        $(STA) -no_splash -exit checks/timing_groups.tcl > $(GRADE_TIMING_DIR)/tile_$$corner.log 2>&1 || status=1; \
	    TARGET=15 LEVEL=cgra_top CORNER=$$corner NETLIST=$(GRADE_TOP_DIR)/6_final.v SPEF=$(GRADE_TOP_DIR)/6_final.spef \
	        SDC=constraints/cgra_top_1044.func.sdc MACRO_LIBS="$(GRADE_SRAM_LIBS) $(GRADE_TILE_DIR)/cgra_tile_$$corner.lib" \
	        REPORT=$(GRADE_TIMING_DIR)/top_$$corner.txt CELLS=$(GRADE_TIMING_DIR)/top_$$corner.cells \
	        $(STA) -no_splash -exit checks/timing_groups.tcl > $(GRADE_TIMING_DIR)/top_$$corner.log 2>&1 || status=1; \
	    CORNER=$$corner REPORT=$(GRADE_TIMING_DIR)/flat_$$corner.txt TILE_NETLIST=$(GRADE_TILE_DIR)/6_final.v TILE_SPEF=$(GRADE_TILE_DIR)/6_final.spef \
	        TOP_NETLIST=$(GRADE_TOP_DIR)/6_final.v TOP_SPEF=$(GRADE_TOP_DIR)/6_final.spef TOP_SDC=constraints/cgra_top_1044.func.sdc \
	        $(STA) -no_splash -exit checks/flat_timing.tcl > $(GRADE_TIMING_DIR)/flat_$$corner.log 2>&1; \
	done; \
	grep -h '^timing_groups: cgra\|^PASS\|^FAIL' $(GRADE_TIMING_DIR)/*.log; \
	exit $$status

# Power by part and by class of one release's sign-off runs (runs/13-power-recovery.rst, step 1)
# POWER_SURVEY names the release's tile and top sign-off configurations; it reads their sign-off folders
# under build/signoff, so those runs come first. The reports are in build/power_survey/RELEASE. They
# judge nothing but the survey's own sums against the power check's figures.
POWER_SURVEY ?= cgra_tile_1044 cgra_top_1044
POWER_SURVEY_DIR = $(BUILD)/power_survey/$(word 1,$(POWER_SURVEY))
POWER_SURVEY_SRAM_MW = fakeregfile_128x64 2.5 fakeram_256x64 2.5

.PHONY: power-survey
power-survey:
	@mkdir -p $(POWER_SURVEY_DIR)
	set -e; tile=$(word 1,$(POWER_SURVEY)); top=$(word 2,$(POWER_SURVEY)); \
	tile_mw=$$($(PYTHON) -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(BUILD)/signoff/$$tile/report.json); \
	for level in $$tile $$top; do \
	    sdc=$$(grep -m1 -o 'constraints/[a-z_0-9]*\.func\.sdc' signoff/$$level.toml); \
	    SIGNOFF_DIR=$(BUILD)/signoff/$$level SDC=$$sdc CLASSES=$(POWER_SURVEY_DIR)/$$level.classes.tsv \
	        $(CHECK_OPENROAD) checks/power_classes.tcl > $(POWER_SURVEY_DIR)/$$level.classes.log 2>&1 \
	        || (tail -5 $(POWER_SURVEY_DIR)/$$level.classes.log; exit 1); \
	    SIGNOFF_DIR=$(BUILD)/signoff/$$level CLASSES=$(POWER_SURVEY_DIR)/$$level.classes.tsv REPORT=$(POWER_SURVEY_DIR)/$$level.txt \
	        TILE_POWER_MW=$$tile_mw MACRO_MW="$(POWER_SURVEY_SRAM_MW)" \
	        $(CHECK_OPENROAD) checks/power_survey.tcl > $(POWER_SURVEY_DIR)/$$level.log 2>&1 \
	        || (tail -5 $(POWER_SURVEY_DIR)/$$level.log; exit 1); \
	    cat $(POWER_SURVEY_DIR)/$$level.txt; \
	done

# The survey fails when an instance has no class: a class file with its first line cut
check-power-survey-bad:
	@mkdir -p $(BAD_DIR)
	level=$(word 1,$(POWER_SURVEY)); \
	test -s $(POWER_SURVEY_DIR)/$$level.classes.tsv || { echo "FAIL check-power-survey-bad: run make power-survey first"; exit 1; }; \
	tail -n +2 $(POWER_SURVEY_DIR)/$$level.classes.tsv > $(BAD_DIR)/power_classes.tsv; \
	$(call expect_failure,SIGNOFF_DIR=$(BUILD)/signoff/$$level CLASSES=$(BAD_DIR)/power_classes.tsv REPORT=$(BAD_DIR)/power_survey.txt \
	    $(CHECK_OPENROAD) checks/power_survey.tcl > $(BAD_DIR)/power_survey.log 2>&1)

# make signoff's summary fails on a copy of its inputs in which release 1.4's tile has no verdict line, and on
# one in which a project check on release 1.5 failed
.PHONY: check-signoff-summary-bad
check-signoff-summary-bad:
	@test -s $(call SIGNOFF_LOG,cgra_tile) || { echo "FAIL check-signoff-summary-bad: run make signoff first"; exit 1; }
	rm -rf $(BAD_DIR)/summary; mkdir -p $(BAD_DIR)/summary/status $(BAD_DIR)/summary/checks-1.4 $(BAD_DIR)/summary/checks-1.5
	cp $(CHECKS_DIR)/signoff_*.status $(CHECKS_DIR)/signoff_*.log $(BAD_DIR)/summary/status/
	cp $(BUILD)/checks-1.4/result_* $(BAD_DIR)/summary/checks-1.4/
	cp $(BUILD)/checks-1.5/result_* $(BAD_DIR)/summary/checks-1.5/
	sed -i '/^SIGNOFF /d' $(BAD_DIR)/summary/status/signoff_cgra_tile.log
	@$(call expect_failure,$(call signoff_summary,$(BAD_DIR)/summary/status,$(BAD_DIR)/summary/checks-1.4,$(BAD_DIR)/summary/checks-1.5))
	cp $(CHECKS_DIR)/signoff_cgra_tile.log $(BAD_DIR)/summary/status/
	echo fail > $(BAD_DIR)/summary/checks-1.5/result_check-flat-timing
	@$(call expect_failure,$(call signoff_summary,$(BAD_DIR)/summary/status,$(BAD_DIR)/summary/checks-1.4,$(BAD_DIR)/summary/checks-1.5))
