# Array top repair of the 1044.48 MHz grade

# Repair slew, setup and hold
# The clock tree stays as the top built it, so its branches are not sized again here. Setup is repaired
# by sizing and pin swaps only, as in the routed top.
repair_design
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap" -max_passes 50
repair_timing -hold -hold_margin 5
