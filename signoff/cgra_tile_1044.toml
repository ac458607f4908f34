# Kiltimagh-CGRA processing tile, 1044.48 MHz grade: sign-off configuration of the timing ECO

include = "signoff/cgra_tile_1044.limits.toml"
design = "designs/cgra_tile_1044.json"

# SRAMs of the top, which the bench around the tile needs
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cgra_tile_1044.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_tile.shift.sdc"]

# Port budgets of the tile at the grade's period, from the neighbour hop and the channel split
# (constraints/cgra_tile_1044.func.sdc derives them)
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [-0.030, 0.120]
output_ns = [0.038, 0.827414]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.030, 0.463707]
output_ns = [0.038, 0.463707]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.030, 4.985]
output_ns = [0.038, 4.985]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Layout of the grade's ECO, against the tile's synthesis, so that equiv and rtl compare with its function
[files]
synth = "build/cgra_tile/1_synth.v"
odb = "build/cgra_tile_1044/6_final.odb"
gds = "build/cgra_tile_1044/6_final.gds"

# The tile's final database, which the ECO starts from
# The fill is taken out and placed again around any new or sized cell, so placement is not kept.
[frozen]
start = "build/cgra_tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO swaps cells of the failing cones to SLVT in place, sizes where a swap is not enough and repairs hold, rerouting only the nets of cells that moved or changed footprint"

# Scan chains, stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin at placement and stitches four chains by location"

# Pass halves that face the row above
[[allow]]
what = "constant_output"
names = [
    "feed_out[64]", "feed_out[65]", "feed_out[66]", "feed_out[67]", "feed_out[68]", "feed_out[69]", "feed_out[70]", "feed_out[71]",
    "feed_out[72]", "feed_out[73]", "feed_out[74]", "feed_out[75]", "feed_out[76]", "feed_out[77]", "feed_out[78]", "feed_out[79]",
    "feed_out[80]", "feed_out[81]", "feed_out[82]", "feed_out[83]", "feed_out[84]", "feed_out[85]", "feed_out[86]", "feed_out[87]",
    "feed_out[88]", "feed_out[89]", "feed_out[90]", "feed_out[91]", "feed_out[92]", "feed_out[93]", "feed_out[94]", "feed_out[95]",
    "feed_out[96]", "feed_out[97]", "feed_out[98]", "feed_out[99]", "feed_out[100]", "feed_out[101]", "feed_out[102]", "feed_out[103]",
    "feed_out[104]", "feed_out[105]", "feed_out[106]", "feed_out[107]", "feed_out[108]", "feed_out[109]", "feed_out[110]", "feed_out[111]",
    "feed_out[112]", "feed_out[113]", "feed_out[114]", "feed_out[115]", "feed_out[116]", "feed_out[117]", "feed_out[118]", "feed_out[119]",
    "feed_out[120]", "feed_out[121]", "feed_out[122]", "feed_out[123]", "feed_out[124]", "feed_out[125]", "feed_out[126]", "feed_out[127]",
    "ctx_out[39]", "ctx_out[40]", "ctx_out[41]", "ctx_out[42]", "ctx_out[43]", "ctx_out[44]", "ctx_out[45]", "ctx_out[46]",
    "ctx_out[47]", "ctx_out[48]", "ctx_out[49]", "ctx_out[50]", "ctx_out[51]", "ctx_out[52]", "ctx_out[53]", "ctx_out[54]",
    "ctx_out[55]", "ctx_out[56]", "ctx_out[57]", "ctx_out[58]", "ctx_out[59]", "ctx_out[60]", "ctx_out[61]", "ctx_out[62]",
    "ctx_out[63]", "ctx_out[64]", "ctx_out[65]", "ctx_out[66]", "ctx_out[67]", "ctx_out[68]", "ctx_out[69]", "ctx_out[70]",
    "ctx_out[71]", "ctx_out[72]", "ctx_out[73]", "ctx_out[74]", "ctx_out[75]", "ctx_out[76]", "ctx_out[77]", "ctl_out[7]",
    "ctl_out[8]", "ctl_out[9]", "ctl_out[10]", "ctl_out[11]", "ctl_out[12]", "ctl_out[13]",
]
reason = "north outputs that face a passed input of the tile above drive zeros, so that no input there is left undriven"

# Goals on the ECO's changes to the tile, bounded from the timing of the tile at the grade's period
# (runs/12-grade-1044.rst, step 1, and the same again in runs/16-register-port-and-column-rate.rst): 75
# endpoints under the swap target of +5 ps at SS, with 135 cells on their worst paths, and no hold endpoint
# under +10 ps at FF behind those cells.
# A swap or a size changes each of the 135 cells at most once.
[[goal]]
figure = "cells_resized"
max = 135

# Hold buffers: none is expected, and ten allow one each for endpoints that the new wires move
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
max = 135

# A swapped cell's nets keep their wires. Each sized or added cell reroutes its own nets and its
# neighbours' within a micron, 11 nets a cell in release 1.1's ECO: 12 for each of 135 + 10 cells.
[[goal]]
figure = "nets_rerouted"
max = 1740
