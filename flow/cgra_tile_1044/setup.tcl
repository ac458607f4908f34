# Tile settings of the 1044.48 MHz grade

source flow/cgra_tile/setup.tcl

# Release 1.1's final tile, which the grade's ECO starts from
set release_dir $build_dir
set build_dir build/cgra_tile_1044

# The grade's constraints, and SLVT loaded beside LVT and RVT for the swaps
set sdc_func constraints/cgra_tile_1044.func.sdc
set vt_list {LVT RVT SLVT}

# Setup target of the swaps, in ps at SS
# The swap pass repairs on the tile's extracted wires, and the rerouted nets of sized cells and hold
# buffers change them, so it leaves 5 ps above zero. The repair pass, on the ECO's own extraction, repairs
# to zero.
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
