# Stages of the 1044.48 MHz grade's timing ECO on one level

# Write a content stamp of the prerequisites and of the further files named, as stamp does
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi
endef

# Each level's block.mk calls grade_passes with
#   $(1) the grade's build folder, $(2) the release's build folder, $(3) the grade's setup,
#   $(4) the setup of the routed repair stage, which names the repair script it sources,
#   $(5) the settings, $(6) the scripts of the passes, $(7) further inputs (the grade's tile views at the top)
# The swap pass starts from the release's final database without fill, on its extracted wires; the
# repair pass repeats the stages on the swapped database's own extraction. Each pass swaps in a session
# of its own (flow/lib/grade_swap.tcl) and then runs the routed repair stage.
define grade_passes
$(1)/swap/5_2_repair.inputs: $(2)/6_final.odb $(5) $(6) $(7) flow/lib/grade_start.tcl FORCE
	$$(call eco_stamp,$(2)/6_final.spef)

$(1)/swap/5_2_repair.odb: $(1)/swap/5_2_repair.inputs
	@mkdir -p $$(@D)/logs $$(@D)/reports
	GRADE_PASS=swap SETUP=$(3) $$(OPENROAD) -no_init -no_splash -exit flow/lib/grade_start.tcl > $$(@D)/logs/start.log 2>&1 || (tail -20 $$(@D)/logs/start.log; exit 1)
	GRADE_PASS=swap SETUP=$(3) $$(OPENROAD) -no_init -no_splash -exit flow/lib/grade_swap.tcl > $$(@D)/logs/swap.log 2>&1 || (tail -20 $$(@D)/logs/swap.log; exit 1)
	GRADE_PASS=swap SETUP=$(4) $$(OPENROAD) -no_init -no_splash -exit flow/lib/route_repair.tcl > $$(@D)/logs/route_repair.log 2>&1 || (tail -20 $$(@D)/logs/route_repair.log; exit 1)

$(1)/5_route_spef.inputs: $(1)/swap/5_2_repair.odb $(5) flow/lib/load.tcl flow/lib/extract.tcl FORCE
	$$(stamp)

$(1)/5_route.spef: $(1)/5_route_spef.inputs
	@mkdir -p $$(@D)/logs
	cp $(1)/swap/5_2_repair.odb $(1)/5_route.odb
	SETUP=$(3) $$(OPENROAD) -no_init -no_splash -exit flow/lib/extract.tcl > $$(@D)/logs/extract.log 2>&1 || (tail -20 $$(@D)/logs/extract.log; exit 1)

$(1)/5_2_repair.inputs: $(1)/5_route.spef $(5) $(6) $(7) FORCE
	$$(stamp)

$(1)/5_2_repair.odb: $(1)/5_2_repair.inputs
	@mkdir -p $$(@D)/logs $$(@D)/reports
	SETUP=$(3) $$(OPENROAD) -no_init -no_splash -exit flow/lib/grade_swap.tcl > $$(@D)/logs/swap.log 2>&1 || (tail -20 $$(@D)/logs/swap.log; exit 1)
	SETUP=$(4) $$(OPENROAD) -no_init -no_splash -exit flow/lib/route_repair.tcl > $$(@D)/logs/route_repair.log 2>&1 || (tail -20 $$(@D)/logs/route_repair.log; exit 1)
endef
