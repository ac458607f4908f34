# Kiltimagh-CGRA

Kiltimagh-CGRA is a coarse-grained reconfigurable array of 32 processing
elements, hardened on ASAP7 for a compute clock of 983.04 MHz, with a speed
grade at 1,044.48 MHz. Eight identical tiles of 2x2 PEs, hardened once and
placed eight times, sit in two rows of four above a band of 14 SRAMs that
feeds and drains them. Operands arrive on a 256-bit AXI4-Stream and results
leave on a 128-bit AXI4-Stream; a request/acknowledge register port on its own
200 MHz clock loads kernels and settings.

![The routed array top of release 1.4, M2 to M7](runs/pictures/cgra_top.png)

## Status

Release 1.4 is the array laid out anew from RTL that mends two faults of
releases 1.1 to 1.3: the register port could perform an access that the host
never requested, and results from one column ran the array at 0.81 slots a
cycle. Release 1.5 is its 1,044.48 MHz grade.

Run 98 built both releases in one build folder, from the tile's synthesis to
the grade's final top, and ran every part of `make -j3 THREADS=8 signoff`.
Its first pass ended `FAIL signoff: cgra_top`: release 1.4's top failed only
the `record` item, since `runs/signoff.csv` still held the figures of release
1.0's top (setup +69.0 ps against +48.2 ps now). The two tops' sign-offs were
run again with `--record`, which wrote their figures to `runs/signoff.csv`,
and `make signoff-summary` then ends:

    PASS signoff: 4 configurations SIGNOFF PASS, every part and check passed

- **Release 1.4 is signed off at the specification's clock, 983.04 MHz.**
  Its tile and top give SIGNOFF PASS, and all 8 project checks on it pass.
- **Release 1.5 is signed off at the 1,044.48 MHz grade.** Its tile and top
  give SIGNOFF PASS, and all 8 project checks on it pass.

Both releases were built in the development folder, not in a clean clone,
and `signoff run --release` was not run on them
(`runs/16-register-port-and-column-rate.rst`).

| target | limit | release 1.4, 1017.25 ps | release 1.5, 957.414 ps |
|---|---|---|---|
| compute clock, tile | met at SS and FF, every mode | setup +4.38 ps, hold +1.88 ps | setup +6.27 ps, hold +1.88 ps |
| compute clock, top | the same | setup +48.21 ps, hold +5.95 ps | setup +6.38 ps, hold +5.95 ps |
| tile-to-tile and feedthrough paths, flat | met at SS and FF | setup +97.3 ps, hold +46.4 ps | setup +38.5 ps, hold +46.4 ps |
| skew across the array; insertion delay | at most 100 ps; 595 ps | 64.0 ps; 427.2 ps | the same |
| tile-pin arrival spread | within 10 ps | 5.7 ps at SS (10.9 ps at FF) | the same |
| link and feedthrough register skew | within 20 ps | 13.9 ps at SS, 11.3 ps at FF | the same |
| clock slew at the pins, TT | at most 60 ps | 57.6 ps | 57.6 ps |
| outlines; facing pins | top at most 71,050 um2; zero offset | tile 75.6 um square, top 71,049.9 um2; 1,816 nets at zero offset | the same |
| SLVT share | at most 25% a level | tile 0.00%, top 0.02% | tile 0.06%, top 0.04% |
| hold buffers | under 8% (tile), 10% (top) of area | 2.47%, 4.38% | 2.47%, 4.38% |
| static IR drop, both levels | 3% in all | 0.528% + 1.883% = 2.411% | 0.562% + 1.966% = 2.527% |
| throughput; hop; feeder latency | 32 ops a cycle; next cycle; at most 6 | 32.0 with both streams busy; 1 cycle; 4 in both rows | the same |
| results of one column | one slot a cycle | 200 slots in 220 cycles, as the latency table gives | the same |
| size | about 223,000 cells, 14 SRAMs | 8 x 22,140 + 29,784 = 206,904 cells, 14 SRAMs | the same |
| resets in the bench | `rst_n` 2 `clk` + 4 `cfg_clk` cycles; `cfg_rst_n` 3 `cfg_clk` | 22 `clk` cycles; 3 | 23 `clk` cycles; 3 |
| power of the workload at TT | none | tile 2.2785 mW, top 143.38 mW | tile 2.4067 mW, top 149.93 mW |

Timing is setup at SS and hold at FF, with 5% OCV, on extracted parasitics.
Every figure is run 98's. The flat, skew, spread, share and drop figures
come from the project's checks, the rest from `signoff`. The tile is
release 1.0's, and its figures equal those of earlier runs.

## Releases

Each release is named by the commit that recorded it. To rebuild one, check
out that commit and run `make -j3 THREADS=8 signoff`. The tags `v1.0` to
`v1.3` mark the earlier ones where a clone has them.

- **1.0**, `048791c`: the first signed-off array at 983.04 MHz (runs 45 and
  46).
- **1.1**, `78a8cf8`: a functional ECO on release 1.0's routed top.
  STATUS.done reads 0 after a START until that kernel is done (runs 49, 50,
  91 and 93).
- **1.2**, `a0ac158`: the 1,044.48 MHz grade, a timing ECO on release 1.1's
  routed tile and top (runs 67 and 68).
- **1.3**, `3d6a18e`: the power recovery of release 1.2 at the same grade
  (runs 80 to 85, 91 and 93). It is not signed off.
- **1.4**, `d9edb21`: release 1.1's function with two mends, a new layout of
  the top at 983.04 MHz on the same tile (runs 94 to 98).
- **1.5**, `d9edb21`: the 1,044.48 MHz grade of release 1.4, a timing ECO on
  its routed tile and top (the same runs).

Releases 1.1 to 1.3 carry both faults. The register port takes its command
from the pins one `cfg_clk` edge after it samples `cfg_req`, so a host whose
`cfg_req` is high for one cycle, or that asserts `cfg_rst_n` one edge after
that sample, can have the next access on the pins performed. Results that
all come from one column run the array at 0.81 slots a cycle. Use release 1.4
or 1.5 instead.

The ECO of release 1.1 (`flow/cgra_top_eco`, `eco/`) and the power recovery
of release 1.3 (`flow/cgra_*_recovery`, `flow/recovery.mk`) work on layouts
that release 1.4 replaces. Their scripts, patches and sign-off configurations
stay in the tree, outside the build and CI, and run at commit `2d30771`.

## Closed and open

- Closed: the register port performs only requested accesses, and a column
  alone gives a word every cycle (R19 and R20 in the design review; the
  capture and rate cases of `make bench-fixes`, run 94).
- Closed: both resets together inside a register access give only the
  outcomes that the interface allows, in both simulators at both periods
  (`make bench-reset-overlap`, run 94). The probe runs on the RTL, outside
  the bench that `signoff` runs.
- Open: release runs (`signoff run --release`) and a clean build in one
  invocation of `make signoff` have not been made for releases 1.4 and 1.5.
- Open: a power recovery of release 1.5. Release 1.3's recovery reached
  2.85% and 3.84% below release 1.2 against a goal of 5% at each level
  (`runs/13-power-recovery.rst`), and it is not carried forward.
- Not analysed: the MX orientation, sparser bumps, and figures that rest on
  the typical-only SRAM views. At FF the tile pins spread 10.9 ps, since the
  flow balances them at SS only.

## Using the repository

You need `signoff`, the project's sign-off command; only its SIGNOFF PASS
signs a level off. You also need Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, GNU make, Python 3 and the ASAP7 platform of
OpenROAD's flow scripts at `/opt/orfs/flow/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (about 13 minutes): the bench, mutants, the access-cycle count, the capture and rate cases, the probe of both resets inside an access, the tile through placement, the top through synthesis, `signoff --early` |
| `make -j3 THREADS=8 signoff` | builds releases 1.4 and 1.5, signs off all four levels, runs every project check on both releases, the floorplan checks, release 1.4's hand-off views and the crossing bench, and ends with each verdict as `signoff` printed it, each check's result, and a last line of PASS, OPEN (naming the open items) or FAIL |
| `make cgra_tile`, `cgra_top`, `cgra_tile_1044`, `cgra_top_1044` | one level of releases 1.4 and 1.5 |
| `make checks TILE_LEVEL=... TOP_LEVEL=...` | the project's own checks on one release |
| `make handoff`, `make handoff HANDOFF_RELEASE=1.5` | the hand-off views of release 1.4 or 1.5, read back |
| `make bench`, `bench-crossing`, `bench-access-cycles`, `bench-fixes`, `bench-reset-overlap`, `scan-sim` | the bench through `signoff`, its crossing checks, the access count, the capture and rate cases and the probe of both resets inside an access in both simulators, the scan shift |
| `make checks-bad`, `bench-fixes-bad` | each project check, and the capture and rate cases, on an altered input, which must fail |

Point `build/` at a scratch folder to build outside the checkout. A stage is
redone only when the content of its inputs changes. `doc/` holds the
specification, the interface, the design review and the integration notes.
