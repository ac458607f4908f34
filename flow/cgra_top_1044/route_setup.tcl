# Array top settings of the 1044.48 MHz grade for the routed repair stage

source flow/cgra_top_1044/setup.tcl

# Name the grade's folder, from which the routed repair stage takes its repair script
set design cgra_top_1044
