# Kiltimagh-CGRA

Kiltimagh-CGRA is a coarse-grained reconfigurable array of 32 processing
elements, hardened on ASAP7 for a compute clock of 983.04 MHz, with a speed
grade at 1,044.48 MHz. Eight identical tiles of 2x2 PEs, hardened once and
placed eight times, sit in two rows of four above a band of 14 SRAMs that
feeds and drains them. Operands arrive on a 256-bit AXI4-Stream and results
leave on a 128-bit AXI4-Stream; a request/acknowledge register port on its own
200 MHz clock loads kernels and settings.

![The routed array top of release 1.3, M2 to M7](runs/pictures/cgra_top_recovery.png)

## Status

Run 91 is one `make -j3 THREADS=8 signoff` of commit `ccfecd2` in a fresh
clone whose `build/` started empty. It took 3 hours 31 minutes and ends:

    OPEN signoff: every part and check passed; open: cgra_tile_recovery (goals:power_mw); cgra_top_recovery (levels:cgra_tile, goals:own_power_mw)

- **Release 1.1 is signed off at the specification's clock, 983.04 MHz.** Its
  tile and top give SIGNOFF PASS in run 91, every project check on it passes,
  and its release runs (run 93) pass.
- **Release 1.3 meets every target of the specification at the 1,044.48 MHz
  grade, but is not signed off.** Its own recovery goal, 5% less power than
  release 1.2 at each level, is open. Both of its sign-offs are SIGNOFF OPEN
  on that goal alone, every project check on it passes, and its release runs
  (run 93) fail on that goal alone.

The commits after `ccfecd2` add a probe, its CI step and documents, none of
which `make signoff` reads. Every level's netlist, DEF and GDS in run 91
equals run 88's byte for byte, and so does every figure below.

| target | limit | release 1.1, 1017.25 ps | release 1.3, 957.414 ps |
|---|---|---|---|
| compute clock, tile | met at SS and FF, every mode | setup +4.38 ps, hold +1.88 ps | setup +6.44 ps, hold +7.35 ps |
| compute clock, top | the same | setup +68.86 ps, hold +5.08 ps | setup +10.06 ps, hold +12.06 ps |
| tile-to-tile and feedthrough paths, flat | met at SS and FF | setup +94.2 ps, hold +54.3 ps | setup +27.4 ps, hold +69.5 ps |
| skew across the array; insertion delay | at most 100 ps; 595 ps | 58.7 ps; 415.2 ps | 58.6 ps; 415.1 ps |
| tile-pin arrival spread | within 10 ps | 3.7 ps | 3.7 ps |
| link and feedthrough register skew | within 20 ps | 13.9 ps at SS, 11.3 ps at FF | 14.1 ps at SS, 11.4 ps at FF |
| outlines; facing pins | top at most 71,050 um2; zero offset | tile 75.6 um square, top 71,049.9 um2; 1,816 nets at zero offset | the same |
| SLVT share | at most 25% a level | tile 0.00%, top 0.02% | tile 0.05%, top 0.01% |
| hold buffers | under 8% (tile), 10% (top) of area | 2.47%, 4.34% | 2.47%, 4.34% |
| static IR drop, both levels | 3% in all | 0.528% + 1.882% = 2.410% | 0.561% + 1.956% = 2.517% |
| throughput; hop; feeder latency | 32 ops a cycle; next cycle; at most 6 | 32.0 with both streams busy; 1 cycle; 4 in both rows | the same |
| size | about 223,000 cells, 14 SRAMs | 8 x 22,140 + 29,706 = 206,826 cells, 14 SRAMs | the same |
| `rst_n` in the bench | 2 `clk` + 4 `cfg_clk` cycles | 22 `clk` cycles | 23 `clk` cycles |
| power of the workload at TT | release 1.3: 5% below release 1.2 | tile 2.2785 mW, top 143.22 mW | tile 2.3375 mW, top's own 19.375 mW: open |

Timing is setup at SS and hold at FF, with 5% OCV, on extracted parasitics.
Every figure is run 91's; run 88 gave the same.

Release 1.3's tile takes 2.85% less power than release 1.2's, and the top's
own cells 3.84% less, against a goal of 5% at each level. The recovery moves
cells with slack to spare one Vt step up in place and keeps the clock tree,
which takes 49% of the tile's power and 24% of the top's own, so its bound is
3.96% and 3.92% (`runs/13-power-recovery.rst`).

## Releases

Each release is named by the commit that recorded it. To rebuild one, check
out that commit and run `make -j3 THREADS=8 signoff`. The tags `v1.0` to
`v1.3` mark the same commits where a clone has them.

- **1.0**, `048791c`: the first signed-off array at 983.04 MHz (runs 45 and
  46).
- **1.1**, `78a8cf8`: a functional ECO on release 1.0's routed top.
  STATUS.done reads 0 after a START until that kernel is done. Runs 49 and 50
  signed it off, and runs 91 and 93 again.
- **1.2**, `a0ac158`: the 1,044.48 MHz grade, a timing ECO on release 1.1's
  routed tile and top (runs 67 and 68).
- **1.3**, `3d6a18e`: the power recovery of release 1.2 at the same grade
  (runs 80 to 85; runs 91 and 93 again). It is not signed off.

The records are in `runs/`, with the table of runs.

## Closed and open

- Closed: releases 1.0, 1.1 and 1.2 are signed off with their release runs.
  The bench holds `rst_n` for each period's minimum. It drives the register
  port a quarter `cfg_clk` period after the edge, so Verilator and Icarus
  Verilog count an access alike (runs 86 and 87).
- Closed: both resets together inside a register access give only the
  outcomes that the interface allows, in both simulators at both periods
  (`make bench-reset-overlap`, run 92). The probe runs on the RTL, outside
  the bench that `signoff` runs.
- Open, on `signoff/pending`: release 1.3's power goal at each level, and the
  top's `levels` item, which follows the tile's. By estimate, a Vt step on
  the clock network would meet the tile's goal, but not the top's (4.85%;
  run 85).
- Open: the buffer lever of the recovery, which is off. Its candidates carry
  at most 1.4 uW and 0.10 mW (run 81).
- Not analysed: the MX orientation, the flat clock spread at FF, sparser
  bumps, and figures that rest on the typical-only SRAM views.

## Using the repository

You need `signoff`, the project's sign-off command; only its SIGNOFF PASS
signs a level off. You also need Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, GNU make, Python 3 and the ASAP7 platform of
OpenROAD's flow scripts at `/opt/orfs/flow/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (about 12 minutes): the bench, mutants, the access-cycle count, the probe of both resets inside an access, the tile through placement, the top through synthesis, `signoff --early` |
| `make -j3 THREADS=8 signoff` | builds releases 1.0 to 1.3, since each ECO starts from the one before; signs off releases 1.1 and 1.3 and runs every project check on both; ends with each verdict as `signoff` printed it, each check's result, and a last line of PASS, OPEN (naming the open items) or FAIL |
| `make cgra_tile`, `cgra_top`, `cgra_top_eco`, `cgra_tile_1044`, `cgra_top_1044`, `cgra_tile_recovery`, `cgra_top_recovery` | one level of releases 1.0 to 1.3 |
| `make checks TILE_LEVEL=... TOP_LEVEL=...` | the project's own checks on one release |
| `make bench`, `bench-crossing`, `bench-access-cycles`, `bench-reset-overlap`, `scan-sim` | the bench through `signoff`, its crossing checks, the access count and the probe of both resets inside an access in both simulators, the scan shift |
| `make checks-bad` | each project check on an altered input, which must fail |

Point `build/` at a scratch folder to build outside the checkout. A stage is
redone only when the content of its inputs changes. `doc/` holds the
specification, the interface, the design review and the integration notes.
