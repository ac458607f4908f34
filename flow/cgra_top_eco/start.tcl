# Array top ECO start

source $::env(SETUP)
source flow/lib/load.tcl

# Take release 1.0's final top without its fill
# The fill is placed again in the finishing stage, where the rows have their new cells.
read_db $release_dir/6_final.odb
remove_fillers
write_db $build_dir/5_route.odb
file copy -force $release_dir/6_final.spef $build_dir/5_route.spef
