# Array top ECO settings

source flow/cgra_top/setup.tcl

# Release 1.0's top, and the patched copy of its RTL
set release_dir $build_dir
set build_dir build/cgra_top_eco
set source_dir $build_dir/source
set verilog_files [lmap file $verilog_files {expr {[string match rtl/* $file] ? "$source_dir/$file" : $file}}]

# Pass of the routed repair stage
# The patch pass applies the new cones to release 1.0's routed top in a folder of its own, and the
# repair pass repairs the patched top on its extracted wires.
set eco_pass repair
if {[info exists ::env(ECO_PASS)]} {
    set eco_pass $::env(ECO_PASS)
}
if {$eco_pass eq "patch"} {
    set build_dir $build_dir/patch
}
