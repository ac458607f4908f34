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

![The routed array top of release 1.2, M2 to M7](runs/pictures/cgra_top_1044.png)

**Release 1.2, the 1,044.48 MHz grade, is signed off at both levels**
(tagged `v1.2`). It clocks the array at 1,044.48 MHz, a period of 957.414 ps,
with release 1.1's function, ports, pins, outlines, grid and clock tree. At the
grade's period release 1.1 misses only inside the tile: 38
register-to-register endpoints, worst -20.1 ps, while the top, the ports and
every flat tile-to-tile group meet (run 51). The grade is a timing ECO on
release 1.1's routed databases. `make cgra_tile_1044` swaps 13 of the tile's
cells to their SLVT twins in place, which moves nothing and routes no net
again, and `make cgra_top_1044` runs the same stages on the top, which needed
no change. One invocation of `make -j3 THREADS=8 signoff` from an empty
`build/` at commit `bb9743b` (run 67) gives SIGNOFF PASS on the grade's tile at
setup +6.27 ps and hold +1.88 ps, 2.41 mW, and on the grade's top at setup
+9.02 ps and hold +5.08 ps, 149.75 mW, with static drop sums of 1.44% on VDD
and 2.53% on VSS. The tile and release 1.1's top pass in the same run, every
project check passes on releases 1.1 and 1.2, and so do the floorplan checks,
release 1.2's hand-off views and the crossing bench. `signoff run --release`
passes on both grade configurations in that run's folder (run 68). These
figures equal those of the earlier clean build in two invocations (runs 62 to
64), whose second invocation was needed because a part's own make rebuilt
final stages under running sign-offs; since `2e449b1` the parts' makes read
the built levels and never build one (see `runs/12-grade-1044.rst`).
Release 1.2 is tagged `v1.2` on the commit that records runs 67 and 68,
whose build and sign-off inputs are `bb9743b`'s; the design's inputs are
unchanged since `0e48d15`.
`runs/12-grade-1044.rst` records how the grade was made, and the
specification derives its constraints. `signoff/pending` is empty, and no
sign-off target is open.

**Release 1.1** (tagged `v1.1`) **is signed off at 983.04 MHz and stays
buildable.** It changes one rule of the register map: once a START is
performed, STATUS.done reads 0 until the kernel that it started is done (see
`doc/interface.rst`). The change is a functional ECO on release 1.0's routed
top. The RTL and test changes are patches in `eco/`, and `make cgra_top_eco`
applies them to a copy of the frozen sources, resynthesizes the top and
patches release 1.0's final top: 30 cells added, 10 removed, none resized or
moved, and 439 nets routed again to 0 markers. The tile, the ports, the pins,
the outline and the clock tree are release 1.0's. Run 49 built everything with
`make -j3 THREADS=8 signoff` from an empty `build/`, in one invocation of 4
hours: the tile, release 1.0's top and the ECO each give SIGNOFF PASS, and
every project check on release 1.1's top, the floorplan checks, the hand-off
views of release 1.1 and the crossing bench pass. The run started at commit
`0257e0b` and its checkout moved to `92947e7` before the ECO's sign-off, a
step that changed the ECO's goals, its record and a check script but no input
of a build stage (see `runs/11-release-1-1.rst`). The release runs (`signoff
run --release`, run 50) pass for the tile and the ECO, on databases whose
netlists and DEF equal run 49's. Release 1.1 is tagged `v1.1` on commit
`78a8cf8`, and its sign-off inputs are unchanged since.

**Release 1.0** (tagged `v1.0`) was signed off in runs 45 and 46. Its top is
now built with a clock tree stage that repeats exactly (see
`runs/11-release-1-1.rst`), and run 49 rebuilt it byte for byte as run 47 had.
That top differs from run 45's by a few vias, and its sign-off gives +68.5 ps
of setup and +5.1 ps of hold, against +69.4 ps and +5.4 ps in run 45. Builds
of commit `v1.0` itself do not repeat, and their top's hold slack moves by a
few ps (+8.55 ps in run 44, +5.40 ps in run 45). Every build from now on gives
the same top.

The top's VSS drop leaves 0.12% of its 2% share in release 1.1, and 0.24% of
its 2.2% in release 1.2. Both rest on typical-only SRAM views, so they are
estimates (see `doc/integration.rst`). The figures below name the run that
made them (see `runs/runs.rst`). The RTL is frozen at commit `d77ed11` (see
the specification); release 1.1 changes it only through `eco/rtl.patch`, and
release 1.2 not at all.

## Targets and results

Timing is setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and the
locked 30 ps (setup) and 8 ps (hold) of uncertainty, on extracted parasitics of
the final databases.

### Release 1.2 at 1,044.48 MHz

Every other target of the specification stays as the release 1.1 table below
gives it, and the figures that the grade leaves unchanged (outlines, channels,
facing pins, layers, throughput, latencies and size) are those of that table,
measured again on release 1.2 in runs 59, 63 and 67 where a check gives them.

| target | limit | measured | run |
|---|---|---|---|
| compute clock, tile | 957.414 ps at SS | setup +6.27 ps, hold +1.88 ps (sign-off, every mode and corner) | 67, 68 |
| compute clock, top | 957.414 ps at SS | setup +9.02 ps, hold +5.08 ps (sign-off, every mode and corner) | 67, 68 |
| tile-to-tile and feedthrough paths | met at SS and FF | setup +34.4 ps (links), hold +54.3 ps worst, flat, no endpoint negative in any group | 67, `make check-flat-timing` |
| skew across the array | at most 100 ps | 58.7 ps at SS, flat | 67 |
| insertion delay | at most 595 ps | 415.2 ps at SS, flat | 67 |
| tile-pin arrival spread | within 10 ps | 3.7 ps at SS on extracted wires | 67 |
| link and feedthrough register skew | within 20 ps | 13.9 ps at SS, 11.3 ps at FF, 307 registers | 67, `make check-port-skew` |
| SLVT share | at most 25% at each level | tile 0.06% (13 of 22,030 cells), top 0.02% | 67, `make check-vt-share` |
| hold buffers | under 8% of tile area, 10% at the top | tile 2.47%, top 4.34% | 67, `make check-hold-share` |
| static IR drop | 3% in all (0.8% tile, 2.2% top at the grade) | tile VDD 0.38%, VSS 0.56%; top VDD 1.06%, VSS 1.96%; sum 1.44% on VDD, 2.53% on VSS | 67, `make check-ir-sum` |
| power of the workload | no limit | tile 2.41 mW, top 149.75 mW at TT | 67 |

### Release 1.1 at 983.04 MHz

| target | limit | measured | run |
|---|---|---|---|
| compute clock, tile | 1017.25 ps at SS | setup +4.4 ps, hold +1.9 ps (sign-off, every mode and corner) | 49 |
| compute clock, top | 1017.25 ps at SS | release 1.1: setup +68.9 ps, hold +5.1 ps; release 1.0's top in the same build: +68.5 ps and +5.1 ps (sign-off, every mode and corner) | 49 |
| tile-to-tile and feedthrough paths | met at SS and FF | setup +94.2 ps, hold +54.3 ps worst, flat, no endpoint negative in any group | 49, `make check-flat-timing` |
| configuration clock | 5 ns, asynchronous | crossings pass at the top, with the register port's synchronisers and qualified words | 49 |
| skew across the array | at most 100 ps | 58.7 ps at SS, flat | 49, `make check-flat-timing` |
| insertion delay | at most 595 ps | 415.2 ps at SS, flat | 49, `make check-flat-timing` |
| tile-pin arrival spread | within 10 ps | 3.7 ps at SS on extracted wires, after the repair stage's branch sizing | 49 |
| link and feedthrough register skew | within 20 ps | 13.9 ps at SS, 11.3 ps at FF, 307 registers | 49, `make check-port-skew` |
| tile outline | square, 54% starting utilization | 75.6 um square, 5,715.36 um2 | 49 |
| top outline | at most 71,050 um2 | 334.368 x 212.49 um, 71,049.9 um2 | 49 |
| channels between tiles | at most 8 um | 7.776 um across, 6.48 um up | 49 |
| facing pins | zero offset | 1,816 inter-tile nets, all at zero offset on one layer | 49, `make check-pin-report` |
| layers | tile M1 to M5, top M1 to M7, M8 and M9 power | as routed; `signoff` routing passes at both levels and on the ECO | 49 |
| SLVT share | at most 25% at each level | tile 0%, top 0.02% | 49, `make check-vt-share` |
| hold buffers | under 8% of tile area, 10% at the top | tile 2.47%, top 4.34% | 49, `make check-hold-share` |
| static IR drop | 3% in all (1% tile, 2% top) | tile VDD 0.36%, VSS 0.53%; top VDD 1.01%, VSS 1.88%; sum 1.37% on VDD, 2.41% on VSS | 49, `make check-ir-sum` |
| throughput | 32 operations a cycle, both streams busy | 32.0 operations, 1.0 input and 1.0 output beats a cycle | bench `+test=workload`, 49 |
| neighbour hop | next cycle, across tiles too | 1 cycle on all eight hops tried | bench `+test=hop`, 49 |
| feeder latency | equal in both rows, at most 6 | 4 cycles in both rows | bench `+test=feed_latency`, 49 |
| size | estimate about 223,000 cells and 14 SRAMs | tile 22,140 cells as placed, release 1.1's top 29,706, in all 8 x 22,140 + 29,706 = 206,826 cells (taps and fill left out) and 14 SRAMs, at `CONTEXTS` = 16, its largest legal value | 49 |

The table above gives release 1.1, the tile and the ECO's top. The bench
passes all its runs on the RTL, covers every line and branch, and catches
every drawn mutant at both levels (30 of 30 and 20 of 20 at the tile and at
the top in run 49). A wrapper bench (`make bench-crossing`) checks that the
register port's request words and acknowledge data hold while their handshake
is up, and the scan shift simulation asserts the rule for changing `scan_en`
around a capture pulse.

The bench has one known weakness, which stays in it because the bench is
frozen with the RTL and release 1.2 changes no function. Its register-port task
drives `cfg_req` with a non-blocking assignment at a `cfg_clk` edge, and
Verilator then samples it one `cfg_clk` cycle earlier than the handshake of
`doc/interface.rst` states. Every access still completes and no run depends
on the exact cycle, but the accesses of those runs take one `cfg_clk` cycle
less than at the documented timing, and no run drives `cfg_req` with the setup
before its sampling edge that a host gives it. Release 1.1's `start_at_done`
run raises `cfg_req` a quarter period after the edge and is not affected. The
next functional change should move the task's drive off the clock edge.

## Using the repository

You need these installed tools: `signoff` (the project's sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), GNU make, Python 3 and the ASAP7 platform of OpenROAD's flow
scripts at `/opt/orfs/flow/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the testbench at both levels through `signoff`, mutants, the ECO's patched sources and their bench, the bench at the 1,044.48 MHz grade's period at both levels, the tile through placement with its floorplan and supply checks, the top through synthesis, and `signoff --early` on both levels |
| `make model` | regenerates the test cases in `tests/cases/` from the reference model |
| `make bench` | runs the testbench on the RTL through `signoff` |
| `make cgra_tile` | builds the tile from RTL to GDS, with its abstract and timing views |
| `make cgra_top` | builds the top of release 1.0 on the tile's views |
| `make cgra_top_eco` | builds release 1.1: applies the patches in `eco/` to a copy of the sources, resynthesizes the top and patches release 1.0's routed top |
| `make cgra_tile_1044` | builds release 1.2's tile: SLVT swaps, sizing and hold repair on release 1.1's routed tile at the 1,044.48 MHz grade, with new timing views and release 1.1's abstract |
| `make cgra_top_1044` | builds release 1.2's top: the same stages on release 1.1's routed top, with the grade's tile views |
| `make grade-timing` | times each level of release 1.2 by path group at the grade's period, with the flat check (`GRADE_TIMING=before` times release 1.1 instead), under `build/grade_timing/` |
| `make eco-bench-frozen` | runs release 1.1's START-at-done test on release 1.0's RTL, where it must fail at exactly the four edges of the old exception |
| `make checks` | runs the project's own checks (pin report, Vt and hold-buffer shares, four-state and scan simulations, flat timing, link and feedthrough register skew, drop sum) on release 1.0's top, on release 1.1's with `TOP_LEVEL=cgra_top_eco`, or on release 1.2 with `TILE_LEVEL=cgra_tile_1044 TOP_LEVEL=cgra_top_1044` |
| `make scan-sim` | shifts a pattern through every scan chain of both levels |
| `make pictures` | draws the layout pictures of each release's tile and top from their GDS |
| `make bench-crossing` | runs the bench with the register port's crossing checks |
| `make handoff` | writes and reads back the hand-off views of release 1.2's tile and top, at the grade, under `build/handoff/`; `HANDOFF_RELEASE=1.1` writes release 1.1's under `build/handoff-1.1/` |
| `make -j3 signoff` | builds releases 1.0, 1.1 and 1.2, runs `signoff` on the tile, release 1.1's top and both levels of the grade, then the own checks on releases 1.1 and 1.2, the floorplan checks, release 1.2's hand-off views and the crossing bench; `-j3` runs each sign-off beside the next build. With `THREADS=8`, one invocation from an empty `build/` took 5 hours and 7 minutes, 3 hours and 41 of them builds (run 67, at `bb9743b`, with the release runs beside its last 31 minutes), and 4 hours and 2 minutes, 2 hours and 45 of them builds, in run 65 on the same stages, when the machine ran faster (run 67's tile route took 1.5 times run 65's CPU time for the same routes). Each part's own make takes the built levels' files as built and never builds a stage (since `2e449b1`) |

Point `build/` at a scratch folder if you want the build outside the checkout.
Each stage saves a database under `build/BLOCK/` and is redone only when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog of the tile, the top and their units, and the project's models of the two SRAMs in `rtl/models/`, frozen at release 1.0 |
| `eco/` | release 1.1's RTL and test changes, as patches that `make` applies to a copy under `build/cgra_top_eco/source/` |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `tests/` | the testbench (`tests/bench/`) and its generated cases (`tests/cases/`) |
| `constraints/` | the SDC of each level and mode, and the grade's functional SDC of each level (`*_1044.func.sdc`) |
| `flow/` | the Tcl flow library (`flow/lib/`), each level's setup, floorplan, clock and repair files, release 1.1's ECO stages (`flow/cgra_top_eco/`), the grade's settings and stages (`flow/cgra_tile_1044/`, `flow/cgra_top_1044/`), and the hand-off scripts (`flow/handoff/`) |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | the sign-off configurations, the locked limits and the list of open items |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs, their records and the layout pictures |
