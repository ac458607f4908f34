# Array top settings of the 1044.48 MHz grade

source flow/cgra_top/setup.tcl

# The top's final database, which the grade's ECO starts from
set release_dir $build_dir
set build_dir build/cgra_top_1044

# The grade's constraints, and the grade's tile
set sdc_func constraints/cgra_top_1044.func.sdc
set tile_lef build/cgra_tile_1044/abstract.lef
set tile_gds build/cgra_tile_1044/6_final.gds
proc macro_liberty_files {corner} {
    global sram_liberty
    return [concat $sram_liberty [list build/cgra_tile_1044/cgra_tile_$corner.lib]]
}

# Setup target of the swaps, in ps at SS
# As in the tile: 5 ps above zero on the top's extracted wires, and zero on the ECO's own.
set grade_pass repair
if {[info exists ::env(GRADE_PASS)]} {
    set grade_pass $::env(GRADE_PASS)
}
if {$grade_pass eq "swap"} {
    set build_dir $build_dir/swap
    set grade_swap_target 5.0
} else {
    set grade_swap_target 0.0
}
