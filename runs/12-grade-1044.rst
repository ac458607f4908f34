Release 1.2: the 1,044.48 MHz grade
===================================

Release 1.2 is a speed grade of release 1.1 at 1,044.48 MHz, a period of
957.414 ps, 59.836 ps shorter than release 1.1's 1,017.25 ps. The function is
release 1.1's. The grade is a timing ECO on release 1.1's routed tile and
top; the specification's section "Speed grade of 1,044.48 MHz" gives its
constraints and their derivation.

Step 1: release 1.1 at the grade's period (run 51)
--------------------------------------------------

``make grade-timing GRADE_TIMING=before`` times release 1.1's final tile and
top on their extracted parasitics under the grade's constraints
(``constraints/cgra_tile_1044.func.sdc``, ``constraints/cgra_top_1044.func.sdc``),
one corner a session, and runs the flat check across both levels.
``checks/timing_groups.tcl`` puts each endpoint into one group, by the kind of
the startpoint and endpoint of its worst path, and lists the cells of every
path under a target: +5 ps at SS for the tile, the swap target of its ECO, and
+15 ps for the top. The reports are in ``build/grade_timing/before``.

Tile at SS, setup (release 1.1's final tile, 9,423 endpoints)::

    group                                        endpoints   failing  < target     worst ps      TNS ps
    port ctx_in -> register                           2151         0         0          7.5         0.0
    port link_n_in -> register                          33         0         0         13.0         0.0
    register -> port link_e_out                         32         0         0          6.3         0.0
    register -> port link_n_out                         32         0         0          5.4         0.0
    register -> port link_s_out                         32         0         4          4.4         0.0
    register -> port link_w_out                         32         0         0          6.3         0.0
    register -> register                              6577        38        71        -20.1      -213.8
    (groups with more than 70 ps of slack left out)
    total                                             9423        38        75

Only register-to-register paths inside the tile fail: 38 endpoints, worst
-20.1 ps, TNS -213.8 ps. 33 of them write the register files of PE 00 and
PE 10 from the result registers of PEs 10 and 00, 5 end at link output
registers, and one starts at a register-file entry. The worst, with the
stage delays in ps from ``report_checks``::

    Fanout    Cap   Slew  Delay   Time   Description
                          255.0  255.0   clock network delay (propagated)
       7   23.7  298.5  189.5  444.5 ^ result_10[6]_reg/QN (SDFHx1_ASAP7_75t_L)
       3    5.6   54.4  102.4  546.8 ^ place946/Y (BUFx2_ASAP7_75t_R)
       1    0.7   17.3   50.1  596.9 ^ _26700_/Y (OA222x2_ASAP7_75t_L)
       3    3.4   50.1   52.0  648.9 ^ _26701_/Y (AND4x1_ASAP7_75t_L)
       2    1.8   31.3   39.7  688.6 ^ _26704_/Y (AND3x1_ASAP7_75t_L)
       3    3.1   24.4   33.4  721.9 ^ _26705_/Y (OR2x2_ASAP7_75t_L)
       5    5.2   32.4   42.9  764.9 v _26706_/Y (XOR2x2_ASAP7_75t_L)
       2    2.0   21.3   29.9  794.7 v _27019_/Y (AND4x1_ASAP7_75t_L)
       3    3.6   36.8   39.7  834.5 v _27027_/Y (AO21x1_ASAP7_75t_L)
      19   16.6  201.6   98.4  932.9 ^ _27075_/Y (AOI21x1_ASAP7_75t_L)
       4    3.8   38.7   84.6 1017.5 ^ place637/Y (BUFx2_ASAP7_75t_R)
       1    0.5   17.4   11.3 1028.8 v _27555_/Y (NAND2x1_ASAP7_75t_L)
       2    1.7   22.0   46.9 1075.8 v _27575_/Y (OA211x2_ASAP7_75t_L)
       8    6.4   98.1   42.6 1118.4 ^ _28421_/Y (NOR2x1_ASAP7_75t_L)
                  98.4    3.0 1121.4 ^ u_pe00.u_register_file.entries[71]_reg/D (SDFHx1_ASAP7_75t_L)
                          212.1 1169.5   clock network delay (propagated), capture
                                 -20.1   slack (VIOLATED)

The slack is lost in three places. The launching scan flop, an SDFHx1, drives
seven loads (23.7 fF) with 190 ps of clock to output and a 298 ps slew, which
also slows the RVT buffer behind it to 102 ps. An AOI21x1 drives nineteen
loads (16.6 fF) in 98 ps, and the RVT buffer after it takes 85 ps. And the
launching flop's clock arrives 43 ps after the capturing flop's. The other
stages are LVT gates of 11 to 52 ps. 135 cells lie on the worst paths of the
75 endpoints under +5 ps: 122 LVT, 13 RVT, no SLVT; 89 of them lie on the
worst paths of the 38 failing endpoints. Four ``link_s_out`` paths are under
+5 ps (worst +4.4 ps). Their slack is release 1.1's, since the link output
budget does not change with the period.

The tile's ports pass: the link outputs keep their 100 ps budget, and the link
inputs keep +13.0 ps and the context-load inputs +7.5 ps after losing the
59.8 ps. Hold at FF is release 1.1's: no endpoint fails, the worst is +1.9 ps,
and no endpoint whose hold path runs through one of the 135 cells has less
than +10 ps.

Top at SS and FF, with release 1.1's tile views (15,484 setup endpoints)::

    group                                        endpoints   failing  < target     worst ps      TNS ps
    port m_axis_tready -> register                     138         0         0         22.7         0.0
    register -> register                             11198         0         1          9.0         0.0
    tile link_out -> tile link_in                      640         0         0         80.2         0.0
    (groups with more than 80 ps of slack left out)

No endpoint of the top fails at either corner. The worst setup path,
``u_feeder_t0.write_count[0]_reg`` to ``u_stream_in.room_one_reg``, keeps
+9.0 ps: release 1.1's +68.9 ps less the 59.8 ps. The band, the feeders, the
stream and register ports and the feedthroughs all keep more. Hold at FF is
release 1.1's, worst +5.1 ps.

Flat timing across both levels at SS passes on every tile-to-tile and
feedthrough group; the links keep +34.4 ps, the context-load path into the
pass halves +264.5 ps. Skew (58.7 ps) and insertion delay (415.2 ps) are
release 1.1's. Flat hold at FF passes, worst +54.3 ps.

So the grade needs the tile's ECO only. The top's ECO stage runs with the
grade's tile views and is expected to change nothing.

Bounds of the ECOs' goals
-------------------------

The goals of ``signoff/cgra_tile_1044.toml`` and ``signoff/cgra_top_1044.toml``
come from these counts and were committed before the first ECO run:

=============  ======  =====  ==================================================================
figure         tile    top    derivation
=============  ======  =====  ==================================================================
resized        135     16     each cell on the worst paths under the target swapped or sized once
added          10      10     no hold path under +10 ps behind those cells; one buffer each for
                              ten endpoints that the new wires may move
removed        0       0      swaps, sizing and hold repair remove nothing
moved          135     16     a swapped cell keeps its place; only a sized cell is legalised again
nets rerouted  1,740   312    a swapped cell keeps its wires; 12 nets for each sized or added
                              cell (release 1.1's ECO rerouted 11 a cell, neighbours included)
=============  ======  =====  ==================================================================

The tile's ECO (runs 52 and 53)
-------------------------------

``make cgra_tile_1044`` starts from release 1.1's final tile (release 1.0's,
which release 1.1 kept) in two passes, each the routed repair stage of the
tile with a swap session ahead of it (``flow/lib/grade_swap.tcl``):

1. Swap pass, on release 1.1's extracted wires. ``flow/lib/grade_start.tcl``
   takes out the fill and adds the SLVT cells to the database. The swap session
   then takes every endpoint whose worst path at SS has less than +5 ps, and
   swaps the non-SLVT cell with the largest stage delay on that path to its
   SLVT twin, in rounds until no path is under the target
   (``flow/lib/vt_swap.tcl``). Flops, clock gates and the tree keep their Vt.
   The routed repair stage then sizes and swaps pins where setup still fails,
   repairs hold, and legalises and reroutes only what moved.
2. Repair pass, on the swapped tile's own extraction, with a target of zero.

The first version (run 52) swapped inside the routed repair stage. Its
incremental global route counted the swapped cells' nets as changed and
dropped their wires, and since no cell had moved the detailed router did not
run: sign-off's routing, LVS and parasitics checks found the 30 nets of the 13
swapped cells open, and the run was stopped. The swaps now run in a session
of their own, and their nets keep their wires; the nets' extracted capacitance
is the same as before the swap.

In run 53 the swap pass took 13 cells in one round, and a second round found
no path under +5 ps. Sizing found no setup miss, hold repair no hold miss, and
the repair pass swapped nothing. No cell was sized, added, removed or moved, and
no net was routed again::

    _27075_   AOI21x1 -> SL     place925  BUFx2 R -> SL     _22722_   AO21x1 -> SL
    place946  BUFx2 R -> SL     place983  BUFx2 R -> SL     place994  BUFx2 R -> SL
    _25589_, _25590_, _25593_, _25594_, _23364_, _23365_, _23367_   INVx4 -> SL

Five of the 13 lie on a path that failed in step 1 (the worst path through
them had -20.1 to -0.5 ps). Eight lie off the failing cones: ``place994``
(worst path through it +1.7 ps) and the seven INVx4 port inverters of link
outputs, whose paths had +4.4 to +5.8 ps. Those eight were spent on the 5 ps
target, not on a miss; the link outputs' slack does not change with the
period, and a rule that swapped only on failing paths would have left them
as they were. The flow's report of the tile at the grade: setup +5.11 ps (a
link output), TNS 0, hold +1.88 ps.

The tile's sign-off (run 54)
----------------------------

``signoff run signoff/cgra_tile_1044.toml --record`` gives SIGNOFF PASS: setup
+6.27 ps, hold +1.88 ps, every mode and corner. ``frozen`` finds no change to
ports, pins, pin order, outline or clock tree, and the goals read 13 cells
resized (of at most 135), none added, removed or moved, and no net rerouted.
``equiv`` and ``rtl`` compare with release 1.1's synthesis of the tile. The
static drop is 0.38% on VDD and 0.56% on VSS, within the grade's 0.8%.

The top's ECO (runs 55 to 57)
-----------------------------

``make cgra_top_1044`` runs the same passes on release 1.1's final top with the
grade's tile views. The swap pass found no endpoint under +5 ps at SS (worst
+9.02 ps, the path of step 1), the routed repair stage no setup or hold miss at
its 5 ps hold margin, and the repair pass nothing under zero. The top's ECO
changed no cell and routed no net: its final netlist equals release 1.1's, and
its DEF, with the fill and decap lines left out, equals release 1.1's too.

Its first sign-off (run 56) failed one check, ``macros``: the tile's LEF named
the obstructions on SLVTN and SLVTP, which the LEF that the top's layout was
made with lacks. The tile's abstract stage had written the grade's abstract
from the swapped database, and ``write_abstract_lef -bloat_occupied_layers``
lists every implant layer that the tile uses. That was its only difference
from release 1.1's abstract. The grade now keeps release 1.1's abstract
(``flow/cgra_tile_1044/block.mk``), as the ECO changes no pin, outline or
routing blockage, and the top's stages ran again on it (run 57), with the same
result.

The top's sign-off (run 58)
---------------------------

``signoff run signoff/cgra_top_1044.toml --record`` on run 57's top gives
SIGNOFF PASS in 30 minutes at ``-j 8``: setup +9.0 ps, hold +5.1 ps.
``frozen`` finds no change to ports, pins, pin order, outline or clock tree,
the goals read no cell resized, added, removed or moved and no net rerouted,
and ``levels`` finds the grade's tile signed off (run 54). The static drop is
1.06% on VDD and 1.96% on VSS, within the grade's 2.2%, and
``make check-ir-sum`` adds the tile's: 1.44% on VDD and 2.53% on VSS, within
3%.

The project's checks on release 1.2 (run 59)
--------------------------------------------

``make checks TILE_LEVEL=cgra_tile_1044 TOP_LEVEL=cgra_top_1044`` passes all
eight checks: the facing pins (1,816 nets at zero offset), the SLVT shares (tile
0.06%, 13 of 22,030 cells; top 0.02%), the hold-buffer shares (tile 2.47%, top
4.34%), the four-state simulation, the scan shift of both levels, flat timing
at SS and FF on every tile-to-tile and feedthrough group (worst setup +34.4 ps
on the links, worst hold +54.3 ps, skew 58.7 ps, insertion 415.2 ps), the link
and feedthrough register skew (13.9 ps at SS, 11.3 ps at FF) and the drop sum.
The floorplan checks of the grade's tile and top pass, and ``make handoff``
writes release 1.2's views and reads them back. The tile-pin arrival spread is
3.7 ps at SS in the top's final report.

Before and after
----------------

Release 1.1 at the grade's period (step 1 for timing; run 49's sign-off at
983.04 MHz for DRC, drop, area and power) against release 1.2 (runs 54 and 58,
at 1,044.48 MHz). Power is the workload's at TT.

=====================  ==================  ==================  ==================  ==================
figure                 tile, 1.1           tile, 1.2           top, 1.1            top, 1.2
=====================  ==================  ==================  ==================  ==================
WNS at SS              -20.1 ps            +6.3 ps             +9.0 ps             +9.0 ps
TNS at SS              -213.8 ps           0                   0                   0
hold at FF             +1.9 ps             +1.9 ps             +5.1 ps             +5.1 ps
DRC                    clean               clean               clean               clean
static drop VDD / VSS  0.36% / 0.53%       0.38% / 0.56%       1.01% / 1.88%       1.06% / 1.96%
cell area              3,706.7 um2         3,706.7 um2         4,394.8 um2         4,394.8 um2
SLVT cells             0                   13 (0.06%)          6 (0.02%)           6 (0.02%)
power, workload        2.28 mW             2.41 mW             143.2 mW            149.8 mW
leakage at TT          38.9 uW             39.1 uW             1.84 mW             1.84 mW
cells swapped to SLVT  --                  13                  --                  0
cells sized, added     --                  0, 0                --                  0, 0
nets rerouted          --                  0                   --                  0
=====================  ==================  ==================  ==================  ==================

Release 1.1's power and drop are at 983.04 MHz. The grade's power rises with
the clock (+6.25%): +5.6% at the tile and +4.6% at the top, whose SRAMs are
taken at a fixed 2.5 mW each. The 13 SLVT cells add 0.2 uW of leakage to each
tile, and the top's own leakage is unchanged.

Release runs in the development folder (run 60)
-----------------------------------------------

``signoff run --release`` on ``signoff/cgra_tile_1044.toml`` and
``signoff/cgra_top_1044.toml``, in the build folder of runs 53 to 59 with
their own ``--out``, gives SIGNOFF PASS on both, the record check included
(29 and 31 checks passed). These runs show the release bars met on the
databases above; they are not the release runs that release 1.2 needs, which
run in the folder of a clean ``make signoff`` (runs 62 to 64 below).

The new make signoff in the development folder (run 61)
-------------------------------------------------------

``make -j3 THREADS=8 signoff`` ran in the same build folder, where every build
stage was up to date, so it ran only the sign-off and check parts: the tile,
release 1.1's top and both grade configurations give SIGNOFF PASS, all eight
checks pass on release 1.1 and on release 1.2 (drop sums 2.41% and 2.53%),
and the floorplan checks, release 1.2's hand-off and the crossing bench pass.
It took 82 minutes. This run checks the parts and their order; it is not the
clean build (runs 62 and 63).

The clean build, first invocation (run 62)
------------------------------------------

``make -j3 THREADS=8 signoff`` ran in a new clone of commit ``573601b``, whose
``build/`` started empty, from 16:16:59 UTC.

- Every build stage of releases 1.0, 1.1 and 1.2 ran once, in order, and the
  last of them, the grade's final top, was written at 19:03, 2 hours and 47
  minutes in. The tile's and the grade tile's sign-off ran beside the builds
  and both give SIGNOFF PASS.
- The clone lay in a folder where ``signoff`` found no locked limits beside
  it, so the tile's run reports ``lock`` as not applicable. From then on the
  lock was found, and the grade tile's run compares it (PASS). A separate
  ``signoff run signoff/cgra_tile.toml --only lock`` in the same folder passes
  its 3 items.
- The floorplan part runs a make of its own. That make read the Makefile
  again once the tile's GDS existed, and two stamps then differed from the
  outer make's: the final stages of release 1.0's top and of the ECO listed
  the tile's GDS through a ``$(wildcard ...)``, which had been empty when the
  outer make read the file in the empty folder. The floorplan make rebuilt
  release 1.0's final top, then the ECO's patch, repair and final stages,
  while the ECO's and the grade top's sign-off runs were reading their
  databases. The rebuilt netlists and DEF equal those of the development
  folder (runs 55 to 61). The GDS files have the development folder's sizes
  and differ from them in 600 to 950 bytes, as the dates in each cell's
  header would, and the SPEF in its date; the ECO's database differs in bytes
  that the DEF does not show.
- The run was stopped at 19:34, 3 hours and 17 minutes in, with the ECO's
  final stage half written, since the sign-off runs of the ECO and of the
  grade's top could not stand on databases rewritten under them. The ECO's
  final outputs were deleted so that the next make would write them again.

Commit ``0e48d15`` names the tile's GDS as a prerequisite of both final
stages. In a folder where the GDS exists the stamps list the same files as
before, so no stage of the development folder or of this build is redone by
the change.

The clean build, resumed (run 63)
---------------------------------

``make -j3 THREADS=8 signoff`` ran again in the same folder at ``0e48d15``,
from 19:34:09 UTC.

- It wrote the ECO's final stage again (its netlist and DEF equal run 62's),
  and the grade's top swap pass, whose database came out byte for byte as
  before, so its later stages stood.
- The hand-off part's own make then built the grade tile's final stage
  again, although its stamp had not changed and its database had been read
  by the floorplan part half a minute before. The cause is not found. The
  rebuilt database equals the first one byte for byte (the grade tile's views
  were not redone), and its netlist and DEF equal the development folder's,
  but its GDS header has a new date, so the grade top's final stage was
  written again too (same DEF). The grade tile's sign-off ran from 19:34 to
  about 19:55, and its final files were rewritten between 19:42:46 and
  19:43:17. That run passes, on files whose content is the same before and
  after, but it is not a run on settled files. The sign-off of release 1.1's
  top and of the grade's top started after every rewrite.
- SIGNOFF PASS on all four configurations, with the lock compared in each:

  ==============  ========  ========  =========  ============
  configuration   checks    setup     hold       power (TT)
  ==============  ========  ========  =========  ============
  cgra_tile       28        +4.38 ps  +1.88 ps   2.278 mW
  cgra_top_eco    31        +68.86    +5.08      143.21
  cgra_tile_1044  29        +6.27     +1.88      2.406
  cgra_top_1044   31        +9.02     +5.08      149.75
  ==============  ========  ========  =========  ============

- All 8 project checks pass on release 1.1 and on release 1.2, with the
  figures of runs 49 and 59: on release 1.2, flat setup +34.4 ps (links) and
  hold +54.3 ps (feed into pass), skew 58.7 ps and insertion 415.2 ps at SS,
  1,816 facing pins at zero offset, SLVT 0.06% (tile) and 0.02% (top), hold
  buffers 2.47% and 4.34%, register skew 13.9 ps at SS, drop sums 2.41%
  (release 1.1) and 2.53% (release 1.2) on VSS, four-state clean and every
  chain shifting at its length. The floorplan checks of all five final
  databases pass, release 1.2's hand-off views are written and read back, and
  the crossing bench passes its 11 runs.
- ``make`` ended with ``PASS signoff`` at 20:49:36, 75 minutes after it
  started. No stage was built again after 19:50, and none while release 1.1's
  top or the grade's top were signed off.

Run 62 built everything in 2 hours and 47 minutes, and run 63 ran every
sign-off and check part in 75 minutes, some 25 of them on the rebuilt stages.
One invocation of ``make -j3 THREADS=8 signoff`` in an empty folder at
``0e48d15`` is therefore expected to take about 4 hours, within the five
that the target allows. It has not run as a single invocation, so that figure
is an estimate from these two runs, not a measurement.

Release runs in the clean build's folder (run 64)
-------------------------------------------------

``signoff run --release`` on ``signoff/cgra_tile_1044.toml`` and
``signoff/cgra_top_1044.toml``, in run 63's folder with their own ``--out``,
started at 20:36, after the last stage of run 63 had been written (19:50),
beside run 63's checks, which built nothing (its log shows no stage after
19:50). Both pass, the lock,
the frozen figures, the goals and the record included:

    SIGNOFF PASS cgra_tile_1044: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cgra_top_1044: 31 passed; not applicable: antenna, rebuilt, faults

The tile's run took 19 minutes and the top's 35, side by side at ``-j 6``.
No database of the folder changed during them.

The clean build in one invocation (run 65)
------------------------------------------

``make -j3 --debug=b THREADS=8 signoff`` ran in a new clone of commit
``2f34c17``, whose ``build/`` started empty, beside the locked limits, from
21:44:13 UTC. It ended at 01:46:00 with ``FAIL signoff: cgra_top_1044``,
after 14,508 s (4 hours and 2 minutes).

- Every build stage ran once in the outer make, and the last of them, the
  grade's final top, was written by 00:29, 2 hours and 45 minutes in. No
  part's make built a stage before 00:31.
- Eight of the nine parts pass: SIGNOFF PASS on ``cgra_tile`` (28 checks),
  ``cgra_top_eco`` (31) and ``cgra_tile_1044`` (29), each comparing the lock;
  all 8 project checks on release 1.1 and on release 1.2; the floorplan
  checks of the five databases; release 1.2's hand-off views; and the
  crossing bench.
- The hand-off part's make rebuilt the grade tile's final stage from 00:31:50
  to 00:34:11, the moment the floorplan part's check of that database ended,
  as in run 63. The database and DEF are byte for byte those of runs 63 and
  61; the GDS and SPEF differ in their header dates. The new GDS bytes
  changed the grade top's final stamp, which names the tile's GDS, so the same
  make rebuilt the grade top's final stage from 00:41:29 to 00:43:13 (its DEF
  again equal to run 63's). Both rebuilds fell inside the grade top's
  sign-off, which ran from 00:29:27 to 01:16:46.
- That sign-off fails two checks, both on the rewritten tile:

      FAIL  levels       0 of 1 items passed, 0 s
              fail cgra_tile: no run of its own has judged this GDS; see 'signoff help levels'
      FAIL  record       20 of 21 items passed, 0 s
              fail power_mw: 130.5, recorded as 149.75 (within 3)

  The tile's own run had judged the GDS written at 22:54. In the same
  report the tiles' share of the power (``macro_power_mw``) reads 110.36 mW
  against 129.61 in run 63, and the all-level cell count is missing. The
  workload energy follows the power; the drop reads 13.66 mV against 13.75,
  and the other figures are run 63's but for run times.
- Make's basic debug output names no reason for remaking the grade tile's
  final database: no prerequisite newer and none missing. The hand-off
  part's make reached it 14 levels down, through the grade top's swap stamp,
  the grade tile's views and their stamp. A make that takes a file as
  intermediate looks through it to that file's own prerequisites, here the
  always-remade ``FORCE`` of the stamp, and remakes without naming one; that
  fits the log, but why only a part's make does it is not found. A copy of
  run 63's folder, with the hand-off part's make started alone on it, did
  not rebuild the stage.

Commit ``2e449b1`` removes the case rather than its cause. Each part's make is
started with every file of the five levels' build folders taken as built
(``make --assume-old``), listed when the part starts, so a part reads the
levels and never builds one; the outer make builds them first, as the parts'
prerequisites. On that copy of run 63's folder, with the grade tile's final
stamp made newer than its database, the hand-off part's make as before
started the grade tile's final stage; with the change it went straight to
the hand-off views and built no stage. No stage input changed.

Every part again, with the parts' makes reading only (run 66)
------------------------------------------------------------

``make -j3 --debug=b THREADS=8 signoff`` ran again in run 65's folder, its
checkout moved to ``2e449b1``, from 01:53:46. Every stage was up to date: no
make of the run remade a database, netlist, GDS or SPEF, and each part's make
started with the levels' files taken as built.

- The crossing bench, the floorplan checks and release 1.2's hand-off views
  pass (01:55, 01:58 and 02:13).
- SIGNOFF PASS on ``cgra_tile`` (28 checks) and ``cgra_tile_1044`` (29), at
  02:22 and 02:21; the grade tile's run judges the GDS rewritten at 00:32,
  the one that the grade top's final stage merged.
- SIGNOFF PASS on ``cgra_top_eco`` (31) and on ``cgra_top_1044`` (31) at
  03:06. The grade top passes ``levels`` and ``record`` again: power 149.75 mW,
  of which 129.61 mW in the tiles, 174,819 cells in all levels, drop 13.75 mV,
  setup +9.02 ps and hold +5.08 ps, the figures of run 63.
- The run was stopped at 03:11, with the project's checks on releases 1.1 and
  1.2 started. They passed in run 65 on the same databases (the grade top's
  as rewritten at 00:42), and were not run to their end here.

So the failure of run 65 came from the rewrite, and with the parts' makes
reading only, every sign-off passes on the clean build's databases. Run 66 is
not a clean build: it reused run 65's stages.

The clean build in one invocation, with the parts' makes reading only (run 67)
------------------------------------------------------------------------------

``make -j3 --debug=b THREADS=8 signoff`` ran in a new clone of commit
``bb9743b``, whose ``build/`` started empty, beside the locked limits, from
03:50:04 UTC. It ended at 08:57:00 with ``PASS signoff``, after 18,415 s
(5 hours and 7 minutes):

    PASS signoff: the tile, release 1.1's top, both levels of the 1044.48 MHz grade, the project's checks on releases 1.1 and 1.2, the floorplans, the hand-off views of release 1.2 and the crossing bench

- Every build stage ran once, in the outer make; the last, the grade's final
  top, was written at 07:30:46, 3 hours and 41 minutes in. No part's make
  built a stage: the log shows no stage command after that one, and every
  part's make started with the five levels' files taken as built.
- SIGNOFF PASS on ``cgra_tile`` (28 checks) at 05:56, ``cgra_tile_1044``
  (29) at 06:10, ``cgra_top_eco`` (31) at 08:15 and ``cgra_top_1044`` (31) at
  08:24, each comparing the lock.
- The crossing bench (11 runs), the floorplan checks of the five databases,
  release 1.2's hand-off views and the project's checks on releases 1.1 and
  1.2 pass.
- The figures of all four sign-offs equal run 66's, which are run 63's: the
  grade tile at setup +6.27 ps and hold +1.88 ps, 2.41 mW; the grade top at
  setup +9.02 ps and hold +5.08 ps, 149.75 mW, of which 129.61 mW in the
  tiles, 174,819 cells in all levels, drop 13.75 mV. The final DEFs and
  netlists of the five levels equal run 65's byte for byte.
- The builds took 3 hours and 41 minutes against run 65's 2 hours and 45 on
  the same stages, with the same results. The machine ran slower: the tile's
  detailed route took 9 h 30 min of CPU time (1 h 20 min elapsed) against
  6 h 21 min (53 min) in run 65, for the same routes and the same
  violations at each step. The grade top's sign-off took 50 minutes (07:34 to
  08:24) against 47.
- The release runs (run 68) started at 08:25, beside the project's checks,
  which build nothing, so the run's last 31 minutes shared the machine
  with them.

Release runs in the clean build's folder (run 68)
-------------------------------------------------

``signoff run --release`` on ``signoff/cgra_tile_1044.toml`` and
``signoff/cgra_top_1044.toml``, in run 67's folder with their own ``--out``,
at ``-j 6`` side by side, from 08:25:43, after every stage of run 67 had been
written. Both pass, the lock, the frozen figures, the goals and the record
included:

    SIGNOFF PASS cgra_tile_1044: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cgra_top_1044: 31 passed; not applicable: antenna, rebuilt, faults

The tile's run took 31 minutes (to 08:57:09) and the top's 53 (to 09:18:28).
No file of the five levels' folders but their floorplan check logs is newer
than the grade top's final parasitics (07:32:01).

So one ``make signoff`` from a clean checkout at ``bb9743b`` gives SIGNOFF
PASS on the tile, release 1.1's top and both levels of the grade, with every
project check passing on releases 1.1 and 1.2, release 1.2's hand-off views
written and the crossing bench passing, and the release runs pass in its
folder.

The cause of the part's rebuild in runs 63 and 65 is still not found. On run
65's folder, the hand-off part's make without ``--assume-old`` was started
again under a shell that refused any stage command: alone at ``-j3``, alone
at ``-j1``, and beside the floorplan part's make under one ``-j3`` make, as in
run 65. None of the three tried to build a stage. Since ``2e449b1`` a part's
make can't act on it.
