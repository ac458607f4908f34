# Kiltimagh-CGRA

Kiltimagh-CGRA is a coarse-grained reconfigurable array of 32 processing
elements for a multimode modem and video SoC, hardened on ASAP7 for a compute
clock of 983.04 MHz, with a speed grade at 1,044.48 MHz. Eight identical tiles
of 2x2 PEs, hardened once and placed eight times, sit in two rows of four
above a band of 14 SRAMs that feeds and drains them. Operands arrive on a
256-bit AXI4-Stream and results leave on a 128-bit AXI4-Stream, and a
request/acknowledge register port on its own 200 MHz clock loads kernels and
settings. Each PE issues one 16-bit operation every cycle from a store of 16
context words, so the array sustains 32 operations a cycle with both streams
busy.

![The routed array top of release 1.3, M2 to M7](runs/pictures/cgra_top_recovery.png)

## Release 1.3

**Release 1.3 is the power recovery at the 1,044.48 MHz grade** (tag `v1.3`).
Run 80 built it from commit 7694e3d; the commits after it, up to the tag,
change only the records and pictures under `runs/`, the integration notes,
this README, the reasons in `signoff/pending` and the power and buffer surveys
(`make power-survey`, `make buffer-power`). It is an ECO on release 1.2's
routed tile and top, with release 1.1's function and release 1.2's constraints
and locked limits. Cells with setup slack to spare move to a higher Vt in
place (LVT to RVT, SLVT to LVT), so no cell moves and no net is routed again;
the ports, pins, outlines, grid, clock tree, abstract and scan chains stay as
they are.

One `make -j3 THREADS=8 signoff` from an empty `build/` built releases 1.0 to
1.3 and signed off release 1.3 in 3 hours 25 minutes (run 80). `make
cgra_tile_recovery` moved 17,313 of the tile's cells and `make
cgra_top_recovery` 25,739 of the top's own. The tile gives setup +6.44 ps,
hold +7.35 ps and 2.3371 mW on the workload at TT, 2.87% below release 1.2;
the top gives setup +10.06 ps, hold +12.06 ps and 148.42 mW, its own cells
19.374 mW, 3.84% below release 1.2. Every project check on release 1.3
passes, and `make handoff` writes its views.

Both sign-offs are SIGNOFF OPEN, on the recovery's target of 5% less power
than release 1.2 at each level (and, at the top, on the `levels` item that
follows the tile's open goal); every other check passes. The release runs in
run 80's folder (run 82) therefore end in SIGNOFF FAIL on those items alone,
since a release run allows nothing open. `signoff/pending` keeps the target
with its cause: the Vt lever's bound, with every gate and register moved and
no timing test, is 3.96% in the tile and 3.92% in the top's own cells; the
buffer lever's candidates carry at most 1.4 uW and 0.10 mW (run 81); the
clock network, which the release keeps, takes 49% of the tile and 24% of the
top's own cells; three attempts at each level stay within 0.1% of one another
(`runs/13-power-recovery.rst`).

Timing is setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and the
locked uncertainties, on extracted parasitics. Release 1.2's figures are its
clean build's (run 67); release 1.3's are run 80's.

| target | limit | release 1.2 | release 1.3 | run |
|---|---|---|---|---|
| compute clock, tile | 957.414 ps at SS | setup +6.27 ps, hold +1.88 ps | setup +6.44 ps, hold +7.35 ps (sign-off, every mode and corner) | 80 |
| compute clock, top | 957.414 ps at SS | setup +9.02 ps, hold +5.08 ps | setup +10.06 ps, hold +12.06 ps (sign-off, every mode and corner) | 80 |
| tile-to-tile and feedthrough paths | met at SS and FF | setup +34.4 ps (links), hold +54.3 ps worst, flat | setup +27.4 ps (links), hold +69.5 ps worst, flat, no endpoint negative in any group | 80 |
| skew across the array | at most 100 ps | 58.7 ps at SS, flat | 58.6 ps | 80 |
| insertion delay | at most 595 ps | 415.2 ps at SS, flat | 415.1 ps | 80 |
| tile-pin arrival spread | within 10 ps | 3.7 ps at SS | 3.7 ps | 80 |
| link and feedthrough register skew | within 20 ps | 13.9 ps at SS, 11.3 ps at FF | 14.1 ps at SS, 11.4 ps at FF, 307 registers | 80 |
| SLVT share | at most 25% at each level | tile 0.06%, top 0.02% | tile 0.05%, top 0.01% | 80 |
| hold buffers | under 8% of tile area, 10% at the top | tile 2.47%, top 4.34% | tile 2.47%, top 4.34% | 80 |
| static IR drop | 3% in all (0.8% tile, 2.2% top) | sum 1.44% on VDD, 2.53% on VSS | tile VDD 0.38%, VSS 0.56%; top VDD 1.05%, VSS 1.96%; sum 1.44% on VDD, 2.52% on VSS | 80 |
| power of the workload, tile | 5% below release 1.2: 2.2858 mW | 2.4061 mW | 2.3371 mW, 2.87% below (open) | 80 |
| power of the top's own cells | 5% below release 1.2: 19.1409 mW | 20.148 mW | 19.374 mW, 3.84% below (open) | 80 |
| power of the workload, top | no limit | 149.75 mW | 148.42 mW at TT | 80 |
| leakage at SS and 100 C, own cells | no limit | tile 0.285 mW, top 0.307 mW | tile 0.099 mW, top 0.063 mW | 83 |
| cells moved to a higher Vt | no limit | -- | tile 17,313 of 22,030, top 25,739 of 29,526; none moved, no net routed again | 80 |

Every other target of the specification (outlines, channels, facing pins,
layers, throughput, latencies, size) stands as `runs/11-release-1-1.rst` and
`runs/12-grade-1044.rst` record it: release 1.3 moves no pin, outline, grid or
clock tree cell, and changes no function.

## Earlier releases

- **Release 1.2** (tag `v1.2`, record `runs/12-grade-1044.rst`) is the
  1,044.48 MHz grade: a timing ECO on release 1.1's routed tile and top that
  swapped 13 tile cells to SLVT in place. Its clean build in one invocation
  (run 67) and its release runs (run 68) give SIGNOFF PASS on both levels.
- **Release 1.1** (tag `v1.1`, record `runs/11-release-1-1.rst`) runs at
  983.04 MHz and changes one rule of the register map (STATUS.done reads 0
  after a START until that kernel is done), as a functional ECO on release
  1.0's routed top. Runs 49 and 50 sign it off.
- **Release 1.0** (tag `v1.0`, record `runs/10-drop-closure.rst`) is the first
  signed-off array at 983.04 MHz (runs 45 and 46). `make` builds its top with
  the repeatable clock tree stage of release 1.1's build.

Each tag rebuilds its release with `make -j3 THREADS=8 signoff`. `make signoff`
on the newest commit builds releases 1.0 to 1.3, since each ECO starts from
the one before, and signs off release 1.3 only: the records of the earlier
releases stand, and their tags rebuild and sign them off.

## Closed and open

- Closed: releases 1.0, 1.1 and 1.2 are signed off (SIGNOFF PASS at each
  level, with their release runs), and their records stand. Release 1.3's
  tile and top pass every sign-off check but the power goal in one clean
  `make signoff` (run 80), and every project check on release 1.3 passes
  there: flat timing at SS and FF, skew and insertion, the link and
  feedthrough register skew, the pin report, the SLVT and hold-buffer shares,
  the drop sum, the four-state and scan shift simulations, the floorplan
  checks and the hand-off views.
- Open, on `signoff/pending`: the recovery's target of 5% less power at each
  level, and the top's `levels` item, which follows the tile's open goal. The
  clock network, which the release keeps, takes 49% of the recovered tile's
  power and 24% of the top's own; three attempts on the tile reach 2.86% to
  2.93%, against a bound of 3.96% (`runs/13-power-recovery.rst`, step 4). By
  estimate, one Vt step on the clock network's cells would meet the tile's
  target (2.2836 mW) but not the top's (4.85% with every own cell moved; run
  85). Release 1.3 is therefore not signed off: its sign-offs are OPEN and its
  release runs (run 82) FAIL on these items alone.
- Open: the recovery's buffer lever, which stopped the incremental global
  route with GRT-0703, and is off. Its candidates carry at most 1.4 uW in the
  tile and 0.10 mW at the top (run 81), short of either gap.
- Not analysed: the block in the MX orientation, the flat clock spread at FF,
  the drop under a sparser bump pattern, and every figure that rests on the
  typical-only SRAM views.
- The bench, locked with the RTL, drives `cfg_req` at a `cfg_clk` edge, so
  Verilator samples it one `cfg_clk` cycle early, and holds `rst_n` for 22
  `clk` cycles where the grade's minimum is 23 (`doc/integration.rst`).

## Using the repository

You need these installed tools: `signoff` (the project's sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), GNU make, Python 3 and the ASAP7 platform of OpenROAD's flow
scripts at `/opt/orfs/flow/platforms/asap7`. Only `SIGNOFF PASS` from `signoff`
signs a level off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the testbench at both levels through `signoff`, mutants, the ECO's patched sources and their bench, the bench at the grade's period at both levels, the tile through placement with its floorplan and supply checks, the top through synthesis, and `signoff --early` on both levels |
| `make -j3 THREADS=8 signoff` | builds releases 1.0 to 1.3 from an empty `build/`, runs `signoff` on release 1.3's tile and top, every project check on release 1.3, the floorplan checks, release 1.3's hand-off views and the crossing bench; `-j3` runs each sign-off beside the next build. From an empty `build/` it took 3 hours 25 minutes at `THREADS=8` (run 80) |
| `make cgra_tile`, `make cgra_top` | release 1.0's tile, from RTL to GDS with its abstract and timing views, and release 1.0's top on the tile's views |
| `make cgra_top_eco` | release 1.1: applies `eco/` to a copy of the sources, resynthesizes the top and patches release 1.0's routed top |
| `make cgra_tile_1044`, `make cgra_top_1044` | release 1.2: the grade's timing ECO on release 1.1's routed tile and top |
| `make cgra_tile_recovery`, `make cgra_top_recovery` | release 1.3: the power recovery on release 1.2's routed tile and top |
| `make power-survey`, `make recovery-count`, `make buffer-power` | release 1.2's power by part and class (`POWER_SURVEY="cgra_tile_recovery cgra_top_recovery"` surveys release 1.3), the candidates of the recovery's levers, and the most that the buffer lever's candidates could give back |
| `make checks TILE_LEVEL=... TOP_LEVEL=...` | the project's own checks (pin report, Vt and hold-buffer shares, four-state and scan simulations, flat timing, link and feedthrough register skew, drop sum) on one release's levels |
| `make handoff` | writes and reads back release 1.3's hand-off views under `build/handoff/`; `HANDOFF_RELEASE=1.2` or `1.1` writes those releases' under `build/handoff-1.2/` or `build/handoff-1.1/` |
| `make bench`, `make bench-crossing`, `make scan-sim` | the testbench on the RTL through `signoff`, the bench with the register port's crossing checks, and a pattern through every scan chain |
| `make grade-timing` | release 1.2's timing by path group at the grade's period, with the flat check |
| `make pictures` | the layout pictures of each release's tile and top |
| `make model` | regenerates the test cases in `tests/cases/` from the reference model |

Point `build/` at a scratch folder if you want the build outside the checkout.
Each stage saves a database under `build/BLOCK/` and is redone only when the
content of its inputs changes. The history of the clean builds and their times
is in `runs/12-grade-1044.rst` and `runs/13-power-recovery.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog of the tile, the top and their units, and the project's models of the two SRAMs in `rtl/models/`, frozen at release 1.0 |
| `eco/` | release 1.1's RTL and test changes, as patches that `make` applies to a copy under `build/cgra_top_eco/source/` |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `tests/` | the testbench (`tests/bench/`) and its generated cases (`tests/cases/`) |
| `constraints/` | the SDC of each level and mode, and the grade's functional SDC of each level (`*_1044.func.sdc`), which release 1.3 keeps |
| `flow/` | the Tcl flow library (`flow/lib/`), each level's setup, floorplan, clock and repair files, the ECO stages of releases 1.1 (`flow/cgra_top_eco/`), 1.2 (`flow/cgra_*_1044/`, `flow/grade.mk`) and 1.3 (`flow/cgra_*_recovery/`, `flow/recovery.mk`), and the hand-off scripts (`flow/handoff/`) |
| `checks/` | the project's own checks of targets that `signoff` does not measure, and the power survey |
| `signoff/` | the sign-off configurations, the locked limits and the list of open items |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs, their records and the layout pictures |
