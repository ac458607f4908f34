# Kiltimagh-CGRA array top, 1044.48 MHz grade: sign-off configuration of the timing ECO

include = "signoff/cgra_top_1044.limits.toml"
design = "designs/cgra_top_1044.json"

# SRAMs, simulated by the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# The grade's tile, hardened once and placed eight times
[[macro]]
name = "cgra_tile"
lef = "build/cgra_tile_1044/abstract.lef"
gds = "build/cgra_tile_1044/6_final.gds"
lib = { slow = "build/cgra_tile_1044/cgra_tile_SS.lib", typical = "build/cgra_tile_1044/cgra_tile_TT.lib", fast = "build/cgra_tile_1044/cgra_tile_FF.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cgra_top_1044.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_top.shift.sdc"]

# Ports that the locked budgets leave out: the compute clock and the scan ports in func, and every port in shift
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Layout of the grade's ECO, against the top's synthesis, so that equiv and rtl compare with its function
[files]
synth = "build/cgra_top/1_synth.v"
odb = "build/cgra_top_1044/6_final.odb"
gds = "build/cgra_top_1044/6_final.gds"

# The top's final database, which the ECO starts from
# The fill is taken out and placed again around any new or sized cell, so placement is not kept.
[frozen]
start = "build/cgra_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO swaps cells of the top's own failing cones to SLVT in place, sizes where a swap is not enough and repairs hold, rerouting only the nets of cells that moved or changed footprint"

# Register-port handshake between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "request_reg"]
reason = "four-phase request and acknowledge, each taken into a two-flop synchroniser in the other clock"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_data[*]_reg", "request_address[*]_reg"]
reason = "held from the request's rise until the acknowledge returns, and loaded in clk on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["acknowledge_data[*]_reg"]
reason = "held from the acknowledge's rise until the request falls, and loaded into cfg_rdata on the synchronised acknowledge"

# Scan chains stitched by location after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after placement, and the RTL ties the scan outputs low"

# activity for power: the steady-state window of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# supply bumps at a 50 um pitch on each rail, three points on each M9 strap under a bump's pad,
# as the floorplan stage (flow/cgra_top/floorplan.tcl) writes them to build/cgra_top/power_sources.toml
sources.VDD = [["M9", 28.432, 19.000], ["M9", 28.432, 25.000], ["M9", 28.432, 31.000], ["M9", 22.432, 19.000], ["M9", 22.432, 25.000], ["M9", 22.432, 31.000], ["M9", 28.432, 69.000], ["M9", 28.432, 75.000], ["M9", 28.432, 81.000], ["M9", 22.432, 69.000], ["M9", 22.432, 75.000], ["M9", 22.432, 81.000], ["M9", 28.432, 119.000], ["M9", 28.432, 125.000], ["M9", 28.432, 131.000], ["M9", 22.432, 119.000], ["M9", 22.432, 125.000], ["M9", 22.432, 131.000], ["M9", 28.432, 169.000], ["M9", 28.432, 175.000], ["M9", 28.432, 181.000], ["M9", 22.432, 169.000], ["M9", 22.432, 175.000], ["M9", 22.432, 181.000], ["M9", 82.432, 19.000], ["M9", 82.432, 25.000], ["M9", 82.432, 31.000], ["M9", 76.432, 19.000], ["M9", 76.432, 25.000], ["M9", 76.432, 31.000], ["M9", 70.432, 19.000], ["M9", 70.432, 25.000], ["M9", 70.432, 31.000], ["M9", 82.432, 69.000], ["M9", 82.432, 75.000], ["M9", 82.432, 81.000], ["M9", 76.432, 69.000], ["M9", 76.432, 75.000], ["M9", 76.432, 81.000], ["M9", 70.432, 69.000], ["M9", 70.432, 75.000], ["M9", 70.432, 81.000], ["M9", 82.432, 119.000], ["M9", 82.432, 125.000], ["M9", 82.432, 131.000], ["M9", 76.432, 119.000], ["M9", 76.432, 125.000], ["M9", 76.432, 131.000], ["M9", 70.432, 119.000], ["M9", 70.432, 125.000], ["M9", 70.432, 131.000], ["M9", 82.432, 169.000], ["M9", 82.432, 175.000], ["M9", 82.432, 181.000], ["M9", 76.432, 169.000], ["M9", 76.432, 175.000], ["M9", 76.432, 181.000], ["M9", 70.432, 169.000], ["M9", 70.432, 175.000], ["M9", 70.432, 181.000], ["M9", 130.432, 19.000], ["M9", 130.432, 25.000], ["M9", 130.432, 31.000], ["M9", 124.432, 19.000], ["M9", 124.432, 25.000], ["M9", 124.432, 31.000], ["M9", 118.432, 19.000], ["M9", 118.432, 25.000], ["M9", 118.432, 31.000], ["M9", 130.432, 69.000], ["M9", 130.432, 75.000], ["M9", 130.432, 81.000], ["M9", 124.432, 69.000], ["M9", 124.432, 75.000], ["M9", 124.432, 81.000], ["M9", 118.432, 69.000], ["M9", 118.432, 75.000], ["M9", 118.432, 81.000], ["M9", 130.432, 119.000], ["M9", 130.432, 125.000], ["M9", 130.432, 131.000], ["M9", 124.432, 119.000], ["M9", 124.432, 125.000], ["M9", 124.432, 131.000], ["M9", 118.432, 119.000], ["M9", 118.432, 125.000], ["M9", 118.432, 131.000], ["M9", 130.432, 169.000], ["M9", 130.432, 175.000], ["M9", 130.432, 181.000], ["M9", 124.432, 169.000], ["M9", 124.432, 175.000], ["M9", 124.432, 181.000], ["M9", 118.432, 169.000], ["M9", 118.432, 175.000], ["M9", 118.432, 181.000], ["M9", 178.432, 19.000], ["M9", 178.432, 25.000], ["M9", 178.432, 31.000], ["M9", 172.432, 19.000], ["M9", 172.432, 25.000], ["M9", 172.432, 31.000], ["M9", 178.432, 69.000], ["M9", 178.432, 75.000], ["M9", 178.432, 81.000], ["M9", 172.432, 69.000], ["M9", 172.432, 75.000], ["M9", 172.432, 81.000], ["M9", 178.432, 119.000], ["M9", 178.432, 125.000], ["M9", 178.432, 131.000], ["M9", 172.432, 119.000], ["M9", 172.432, 125.000], ["M9", 172.432, 131.000], ["M9", 178.432, 169.000], ["M9", 178.432, 175.000], ["M9", 178.432, 181.000], ["M9", 172.432, 169.000], ["M9", 172.432, 175.000], ["M9", 172.432, 181.000], ["M9", 232.432, 19.000], ["M9", 232.432, 25.000], ["M9", 232.432, 31.000], ["M9", 226.432, 19.000], ["M9", 226.432, 25.000], ["M9", 226.432, 31.000], ["M9", 220.432, 19.000], ["M9", 220.432, 25.000], ["M9", 220.432, 31.000], ["M9", 232.432, 69.000], ["M9", 232.432, 75.000], ["M9", 232.432, 81.000], ["M9", 226.432, 69.000], ["M9", 226.432, 75.000], ["M9", 226.432, 81.000], ["M9", 220.432, 69.000], ["M9", 220.432, 75.000], ["M9", 220.432, 81.000], ["M9", 232.432, 119.000], ["M9", 232.432, 125.000], ["M9", 232.432, 131.000], ["M9", 226.432, 119.000], ["M9", 226.432, 125.000], ["M9", 226.432, 131.000], ["M9", 220.432, 119.000], ["M9", 220.432, 125.000], ["M9", 220.432, 131.000], ["M9", 232.432, 169.000], ["M9", 232.432, 175.000], ["M9", 232.432, 181.000], ["M9", 226.432, 169.000], ["M9", 226.432, 175.000], ["M9", 226.432, 181.000], ["M9", 220.432, 169.000], ["M9", 220.432, 175.000], ["M9", 220.432, 181.000], ["M9", 280.432, 19.000], ["M9", 280.432, 25.000], ["M9", 280.432, 31.000], ["M9", 274.432, 19.000], ["M9", 274.432, 25.000], ["M9", 274.432, 31.000], ["M9", 268.432, 19.000], ["M9", 268.432, 25.000], ["M9", 268.432, 31.000], ["M9", 280.432, 69.000], ["M9", 280.432, 75.000], ["M9", 280.432, 81.000], ["M9", 274.432, 69.000], ["M9", 274.432, 75.000], ["M9", 274.432, 81.000], ["M9", 268.432, 69.000], ["M9", 268.432, 75.000], ["M9", 268.432, 81.000], ["M9", 280.432, 119.000], ["M9", 280.432, 125.000], ["M9", 280.432, 131.000], ["M9", 274.432, 119.000], ["M9", 274.432, 125.000], ["M9", 274.432, 131.000], ["M9", 268.432, 119.000], ["M9", 268.432, 125.000], ["M9", 268.432, 131.000], ["M9", 280.432, 169.000], ["M9", 280.432, 175.000], ["M9", 280.432, 181.000], ["M9", 274.432, 169.000], ["M9", 274.432, 175.000], ["M9", 274.432, 181.000], ["M9", 268.432, 169.000], ["M9", 268.432, 175.000], ["M9", 268.432, 181.000], ["M9", 328.432, 19.000], ["M9", 328.432, 25.000], ["M9", 328.432, 31.000], ["M9", 322.432, 19.000], ["M9", 322.432, 25.000], ["M9", 322.432, 31.000], ["M9", 328.432, 69.000], ["M9", 328.432, 75.000], ["M9", 328.432, 81.000], ["M9", 322.432, 69.000], ["M9", 322.432, 75.000], ["M9", 322.432, 81.000], ["M9", 328.432, 119.000], ["M9", 328.432, 125.000], ["M9", 328.432, 131.000], ["M9", 322.432, 119.000], ["M9", 322.432, 125.000], ["M9", 322.432, 131.000], ["M9", 328.432, 169.000], ["M9", 328.432, 175.000], ["M9", 328.432, 181.000], ["M9", 322.432, 169.000], ["M9", 322.432, 175.000], ["M9", 322.432, 181.000]]
sources.VSS = [["M9", 55.432, 44.000], ["M9", 55.432, 50.000], ["M9", 55.432, 56.000], ["M9", 49.432, 44.000], ["M9", 49.432, 50.000], ["M9", 49.432, 56.000], ["M9", 43.432, 44.000], ["M9", 43.432, 50.000], ["M9", 43.432, 56.000], ["M9", 55.432, 94.000], ["M9", 55.432, 100.000], ["M9", 55.432, 106.000], ["M9", 49.432, 94.000], ["M9", 49.432, 100.000], ["M9", 49.432, 106.000], ["M9", 43.432, 94.000], ["M9", 43.432, 100.000], ["M9", 43.432, 106.000], ["M9", 55.432, 144.000], ["M9", 55.432, 150.000], ["M9", 55.432, 156.000], ["M9", 49.432, 144.000], ["M9", 49.432, 150.000], ["M9", 49.432, 156.000], ["M9", 43.432, 144.000], ["M9", 43.432, 150.000], ["M9", 43.432, 156.000], ["M9", 55.432, 194.000], ["M9", 55.432, 200.000], ["M9", 55.432, 206.000], ["M9", 49.432, 194.000], ["M9", 49.432, 200.000], ["M9", 49.432, 206.000], ["M9", 43.432, 194.000], ["M9", 43.432, 200.000], ["M9", 43.432, 206.000], ["M9", 103.432, 44.000], ["M9", 103.432, 50.000], ["M9", 103.432, 56.000], ["M9", 97.432, 44.000], ["M9", 97.432, 50.000], ["M9", 97.432, 56.000], ["M9", 103.432, 94.000], ["M9", 103.432, 100.000], ["M9", 103.432, 106.000], ["M9", 97.432, 94.000], ["M9", 97.432, 100.000], ["M9", 97.432, 106.000], ["M9", 103.432, 144.000], ["M9", 103.432, 150.000], ["M9", 103.432, 156.000], ["M9", 97.432, 144.000], ["M9", 97.432, 150.000], ["M9", 97.432, 156.000], ["M9", 103.432, 194.000], ["M9", 103.432, 200.000], ["M9", 103.432, 206.000], ["M9", 97.432, 194.000], ["M9", 97.432, 200.000], ["M9", 97.432, 206.000], ["M9", 157.432, 44.000], ["M9", 157.432, 50.000], ["M9", 157.432, 56.000], ["M9", 151.432, 44.000], ["M9", 151.432, 50.000], ["M9", 151.432, 56.000], ["M9", 145.432, 44.000], ["M9", 145.432, 50.000], ["M9", 145.432, 56.000], ["M9", 157.432, 94.000], ["M9", 157.432, 100.000], ["M9", 157.432, 106.000], ["M9", 151.432, 94.000], ["M9", 151.432, 100.000], ["M9", 151.432, 106.000], ["M9", 145.432, 94.000], ["M9", 145.432, 100.000], ["M9", 145.432, 106.000], ["M9", 157.432, 144.000], ["M9", 157.432, 150.000], ["M9", 157.432, 156.000], ["M9", 151.432, 144.000], ["M9", 151.432, 150.000], ["M9", 151.432, 156.000], ["M9", 145.432, 144.000], ["M9", 145.432, 150.000], ["M9", 145.432, 156.000], ["M9", 157.432, 194.000], ["M9", 157.432, 200.000], ["M9", 157.432, 206.000], ["M9", 151.432, 194.000], ["M9", 151.432, 200.000], ["M9", 151.432, 206.000], ["M9", 145.432, 194.000], ["M9", 145.432, 200.000], ["M9", 145.432, 206.000], ["M9", 205.432, 44.000], ["M9", 205.432, 50.000], ["M9", 205.432, 56.000], ["M9", 199.432, 44.000], ["M9", 199.432, 50.000], ["M9", 199.432, 56.000], ["M9", 193.432, 44.000], ["M9", 193.432, 50.000], ["M9", 193.432, 56.000], ["M9", 205.432, 94.000], ["M9", 205.432, 100.000], ["M9", 205.432, 106.000], ["M9", 199.432, 94.000], ["M9", 199.432, 100.000], ["M9", 199.432, 106.000], ["M9", 193.432, 94.000], ["M9", 193.432, 100.000], ["M9", 193.432, 106.000], ["M9", 205.432, 144.000], ["M9", 205.432, 150.000], ["M9", 205.432, 156.000], ["M9", 199.432, 144.000], ["M9", 199.432, 150.000], ["M9", 199.432, 156.000], ["M9", 193.432, 144.000], ["M9", 193.432, 150.000], ["M9", 193.432, 156.000], ["M9", 205.432, 194.000], ["M9", 205.432, 200.000], ["M9", 205.432, 206.000], ["M9", 199.432, 194.000], ["M9", 199.432, 200.000], ["M9", 199.432, 206.000], ["M9", 193.432, 194.000], ["M9", 193.432, 200.000], ["M9", 193.432, 206.000], ["M9", 253.432, 44.000], ["M9", 253.432, 50.000], ["M9", 253.432, 56.000], ["M9", 247.432, 44.000], ["M9", 247.432, 50.000], ["M9", 247.432, 56.000], ["M9", 253.432, 94.000], ["M9", 253.432, 100.000], ["M9", 253.432, 106.000], ["M9", 247.432, 94.000], ["M9", 247.432, 100.000], ["M9", 247.432, 106.000], ["M9", 253.432, 144.000], ["M9", 253.432, 150.000], ["M9", 253.432, 156.000], ["M9", 247.432, 144.000], ["M9", 247.432, 150.000], ["M9", 247.432, 156.000], ["M9", 253.432, 194.000], ["M9", 253.432, 200.000], ["M9", 253.432, 206.000], ["M9", 247.432, 194.000], ["M9", 247.432, 200.000], ["M9", 247.432, 206.000], ["M9", 307.432, 44.000], ["M9", 307.432, 50.000], ["M9", 307.432, 56.000], ["M9", 301.432, 44.000], ["M9", 301.432, 50.000], ["M9", 301.432, 56.000], ["M9", 295.432, 44.000], ["M9", 295.432, 50.000], ["M9", 295.432, 56.000], ["M9", 307.432, 94.000], ["M9", 307.432, 100.000], ["M9", 307.432, 106.000], ["M9", 301.432, 94.000], ["M9", 301.432, 100.000], ["M9", 301.432, 106.000], ["M9", 295.432, 94.000], ["M9", 295.432, 100.000], ["M9", 295.432, 106.000], ["M9", 307.432, 144.000], ["M9", 307.432, 150.000], ["M9", 307.432, 156.000], ["M9", 301.432, 144.000], ["M9", 301.432, 150.000], ["M9", 301.432, 156.000], ["M9", 295.432, 144.000], ["M9", 295.432, 150.000], ["M9", 295.432, 156.000], ["M9", 307.432, 194.000], ["M9", 307.432, 200.000], ["M9", 307.432, 206.000], ["M9", 301.432, 194.000], ["M9", 301.432, 200.000], ["M9", 301.432, 206.000], ["M9", 295.432, 194.000], ["M9", 295.432, 200.000], ["M9", 295.432, 206.000]]

# Coverage: branches that no input reaches
[[coverage.exclude]]
module = "cgra_array_control"
text = ["state <= stop ? DRAIN : RUN"]
reason = "STOP is seen in the prime cycle only when its write is decoded in the cycle after the START's, and the register map decodes one access per four-phase handshake, many cycles apart"

[[coverage.exclude]]
module = "cgra_array_control"
text = ["default: begin"]
reason = "state holds one of five codes from reset on, and no input leads to the three unused codes"

# Goals on the ECO's changes to the top, bounded from the timing of the top at the grade's period with the
# tile's views (make grade-timing GRADE_TIMING=before, runs/16-register-port-and-column-rate.rst): 14 endpoints
# fail at SS, worst -11.1 ps, none at FF, and 43 lie under +15 ps with 108 cells on their worst paths. The
# bounds allow a swap or a size of each of those cells.
[[goal]]
figure = "cells_resized"
max = 108

# Hold buffers: none is expected, and ten allow one each for endpoints that the grade's tile views move
[[goal]]
figure = "cells_added"
max = 10

# Swaps, sizing and hold repair remove no cell.
[[goal]]
figure = "cells_removed"
max = 0

# A swapped cell keeps its place; only a sized cell is legalised again.
[[goal]]
figure = "cells_moved"
max = 108

# A swapped cell's nets keep their wires. Each sized or added cell reroutes its own nets and its
# neighbours' within a micron, 11 nets a cell in release 1.1's ECO: 12 for each of 108 + 10 cells.
[[goal]]
figure = "nets_rerouted"
max = 1416
