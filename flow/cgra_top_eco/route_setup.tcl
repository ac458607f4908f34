# Array top ECO settings for the routed repair stage

source flow/cgra_top_eco/setup.tcl

# Name the ECO's folder, from which the routed repair stage takes its repair script
set design cgra_top_eco
