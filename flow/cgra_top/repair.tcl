# Array top repair on the extracted wires

# Balance the tile branches on the extracted wires
# The branches were sized on their global routes, and the tile pins spread 12.4 ps at SS once extracted.
source flow/cgra_top/clock_report.tcl
set branch_stage "extracted"
source flow/cgra_top/clock_branches.tcl
source flow/cgra_top/clock_leaves.tcl

# Repair slew, setup and hold
# Rebuffering needs the global router's trees, which a routed database no longer holds, so setup is
# repaired by sizing and pin swaps only.
repair_design
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap" -max_passes 50
repair_timing -hold -hold_margin 5
