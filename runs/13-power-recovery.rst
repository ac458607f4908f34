Release 1.3: power recovery at the 1,044.48 MHz grade
=====================================================

Release 1.3 is a power recovery pass on release 1.2's routed tile and top, at
the grade's period of 957.414 ps. Cells with slack to spare give back Vt and
drive strength, and buffers that no need holds go, with every sign-off target
of the grade still met. The function is release 1.1's, with no RTL change, and
the locked limits are the grade's.

Step 1: where the power goes in release 1.2 (run 69)
----------------------------------------------------

Run 69 ran the two scripts behind ``make power-survey`` on run 67's sign-off
folders, and ``flow/lib/recovery_count.tcl`` (``make recovery-count``) on
release 1.2's final databases, which equal run 67's. ``make
check-power-survey-bad`` cuts one line from a class file and sees the survey
fail ("has no class").

``make power-survey`` reads release 1.2's sign-off runs (run 67's folder, the
clean build of release 1.2) and recomputes their power as the power check
computes it: at TT, on the final netlist with its typical parasitics, the
check's loads and the workload's activity, with no clocks. It splits the
result by part and by class and fails unless its sums equal the check's
figures within 0.1%. ``checks/power_classes.tcl`` finds the classes in a
session of its own, with the level's functional constraints and propagated
clocks: the clock network is every cell on the way back from a register's or
macro's clock pin, or from an output port that carries a clock, to the clock
sources; the registers are the flip-flops; the rest is combinational logic.
The same session sums the leakage at SS (0.63 V, 100 C) from the SS Liberty of
every Vt.

How the power check forms the SRAMs' figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check adds two parts for each SRAM: the power that its Liberty gives on
the workload's activity (internal power on its clock and pins, and leakage),
and the fixed share that the locked limits give in ``[power.macro_mw]``,
2.5 mW for each of the 14 SRAMs. A hardened tile counts with its own run's
``power_mw``. In release 1.2 (run 67), mW::

    SRAMs, Liberty on the workload       75.356   (12 register files 69.482, 2 RAMs 5.874)
    SRAMs, fixed share, 14 x 2.5         35.000
    SRAMs                               110.356
    tiles, 8 x 2.4061                    19.249
    top's own cells                      20.148
    total                               149.753   (the check: 149.753; macro_power_mw 129.605)

The integration notes took the SRAMs at a fixed 2.5 mW each; the SRAMs' part
is 110.36 mW, 7.88 mW an SRAM on average, of which 2.5 is the fixed share.

The tile's own cells and the top's own cells by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the workload at TT, mW; every class sum equals the check's figure::

    tile            internal  switching  leakage    total
    clock network     0.5397     0.5954  0.00507   1.1402   (47.4%)
    registers         0.9935     0.0264  0.01324   1.0331   (42.9%)
    combinational     0.0911     0.1209  0.02079   0.2329    (9.7%)
    total             1.6243     0.7427  0.03910   2.4061

    top's own cells internal  switching  leakage    total
    clock network     1.6927     2.9985  0.00107   4.6923   (23.3%)
    registers         8.9454     0.9011  0.01523   9.8618   (48.9%)
    combinational     2.1249     3.4494  0.02000   5.5942   (27.8%)
    total            12.7630     7.3490  0.03630  20.1483

Leakage of the own cells at SS (0.63 V, 100 C), from the SS Liberty of each
cell's Vt, mW::

                    tile      top's own cells
    clock network   0.0343    0.0102
    registers       0.1193    0.1485
    combinational   0.1315    0.1479
    total           0.2851    0.3066

The tile's registers take 0.23 uW each on average, mostly the internal power
of their clock pins, since most of them hold contexts that the workload loads
once. The top's registers take 1.67 uW each: they carry the streams and the
SRAM data, whose bits change every cycle.

Leakage is under 2% of either level's power at TT. At SS and 100 C it grows
about 15 times, and there the Vt lever acts most.

What each lever can give back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``checks/power_survey.tcl`` also bounds the Vt lever with no timing test: every
register, and then every combinational cell too, one Vt step up (SLVT to LVT,
LVT to RVT), on the same workload::

    level  step                             cells   own cells mW   saves mW   share
    tile   release 1.2                              2.4061
    tile   + every register up               4,450   2.3424         0.0637     2.65%
    tile   + every combinational cell up    14,834   2.3108         0.0953     3.96%
    top    release 1.2                              20.1483
    top    + every register up               5,910  19.7281         0.4202     2.09%
    top    + every combinational cell up    20,373  19.3584         0.7898     3.92%

The clock network's cells are left out, as the recovery leaves them. In both
levels the registers' part is mostly the internal power of the clock pin and
of the data transitions; an RVT flop takes about 6% less. The combinational
logic is a small part: 0.23 mW of the tile's 2.41 mW and 5.6 mW of the top's
20.1 mW.

Sizing down is not a lever here. A trial that sized every register and
combinational cell to the smallest drive of its function, with no timing
test, raised the top's own power by 0.1% and lowered the tile's by 1%: most
cells are at the smallest drive that the flow allows already (step 1's counts
find 436 smaller drives in the tile and 1,032 at the top), and a smaller
driver's slower edge costs its loads more internal power than it saves. The
recovery therefore sizes a cell down only where the power of the cell, its
drivers and its loads falls.

Buffer removal saves a removed buffer's internal power and its input pin's
capacitance; the wire that it drove stays. The tile's buffers off the clock
network and off hold repair take about 0.07 mW in all, the top's about 2 mW,
most of them on the long nets between the SRAM band and the tiles, where
slew binds.

So the 5% target cannot be reached without the clock tree on either level.
The clock network takes 47% of the tile's power and 23% of the top's own
power, and the recovery leaves it alone, as the grade's skew, insertion delay
and tile-pin arrival spread rest on it. The Vt lever's bound, with every cell
of both classes moved and no timing test, is 3.96% in the tile and 3.92% at
the top. The target stands, and step 4's three-attempt rule applies.

Candidates within the margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change must leave every pin of the changed cell, and of the cells that drive
it, at least 10 ps of setup slack at SS and 5 ps of hold slack at FF, or
lose none where it had less. The margins come from release 1.2's own figures:

- Setup, 10 ps: the flow's routed timing and sign-off's differ by 1.2 ps on
  release 1.2's tile (5.11 ps against 6.27 ps) and by none on the top; the
  grade's ECO left 5 ps on the old extraction for the wires that sized cells
  reroute; the rest covers the new extraction of the recovered nets.
- Hold, 5 ps: flat timing reads hold inside a block 4 to 6 ps worse than the
  block alone, and release 1.1's top ECO repaired hold to 5 ps.

``make recovery-count`` (``flow/lib/recovery_count.tcl``) loads release 1.2's
final databases as the recovery does, and counts::

                                                           tile      top
    standard cells (no taps, fill or decaps)             22,030   29,526
    off the clock network, clock gates, ties              21,018   29,058
    every signal pin within both margins                 20,801   29,040
      with a higher-Vt twin                              18,965   26,086
        of them registers                                  4,349    5,908
      with a smaller drive of the same function and Vt       436    1,032
    buffers that the buffer lever may test                   421      428

Goals of the recovery
~~~~~~~~~~~~~~~~~~~~~

From these counts, ``signoff/cgra_tile_recovery.toml`` and
``signoff/cgra_top_recovery.toml`` bound the recovery's changes:

- cells resized: each cell off the clock network at most once, 21,018 in the
  tile and 29,058 at the top (Vt, size, or a repair's size);
- cells removed: the buffers that the lever may test, 421 and 428;
- cells added: 20 hold buffers each; the levers only slow paths or keep the
  hold margin;
- cells moved: the sized candidates and the added cells, 456 and 1,052, since
  a Vt twin keeps its place;
- nets rerouted: 12 for each sized, added or removed cell, from release 1.1's
  ECO, 10,524 and 17,760;
- power: the tile's ``power_mw`` at most 2.2858 mW, and the top's own cells,
  ``power_mw - macro_power_mw``, at most 19.1409 mW, each 5% below release
  1.2's.

Step 2: the tile's recovery (run 70)
------------------------------------

``make cgra_tile_recovery`` starts from release 1.2's final tile without its
fill, on its extracted wires (``flow/recovery.mk``). The recovery pass runs the
Vt lever in a session of its own (``flow/lib/recovery_vt.tcl``), since a Vt
twin keeps the footprint and the pins and its nets keep their wires, and then
the routed repair stage, whose repair script runs the sizing and buffer levers
before the tile's own repair. The repair pass extracts the result and runs the
routed repair stage again, with no lever. The finishing stage and the views at
SS, TT and FF follow, one corner a session; the abstract is release 1.2's.

Each lever changes cells in batches of 500, most setup slack first, with one
timer update a batch, and sends back every changed cell on a pin that lost its
margin; those go again in batches of 50, and the rest one at a time. A cell
may step twice (SLVT to LVT to RVT) in a second round.

- Vt: 17,246 cells moved up in run 70: 13,244 gates and 4,000 registers from
  LVT to RVT, and 2 of the grade's 13 SLVT cells to LVT. The 18,977
  candidates with 10 ps of setup slack left 1,731 cells that the margin held
  back. The survey's estimate on release 1.2's parasitics: 2.3372 mW, 2.86%
  below release 1.2, of which the registers give 0.0380 mW and the gates
  0.0274 mW; the clock network's switching falls by 0.0036 mW through the
  RVT registers' smaller clock pins.
- Sizing: 185 cells sized down, 350 steps, where the margins held and the
  power of each cell, its drivers and its loads fell at SS. The estimate moved
  by 0.1 uW. The stage then sent 3,430 nets (the sized cells' and their
  neighbours') to the detailed router, whose first iteration took 22 minutes
  and left 9,036 markers; the run was stopped in its second iteration. The
  lever is off in ``flow/lib/recovery_settings.tcl``, with these figures.
- Buffers: 107 candidates off the clock network, off hold repair and off the
  scan enable's tree, each with its output net within 10 um. Inside the
  routed repair stage's incremental global route the fifth removal stopped the
  stage with GRT-0703 (no routing segment reaches a pin of the merged net). A
  trial that dropped both nets' wires before each removal stopped the same
  way. The lever is off too; a removal outside the incremental global route,
  with the merged nets' guides dropped, was not tried.

The routed repair stage of the recovery pass then ran on the Vt lever's
database alone: no setup or hold violation, no cell changed, no net routed
again. The repair pass on the new extraction changed nothing either. The
flow's final report gives setup +5.11 ps at SS (release 1.2's binding path
through the link output registers, which the margin left alone) and hold
+7.35 ps at FF, up from +1.88 ps, since the slower cells lengthen the short
paths.

Run 70 ran the Vt lever from a commit before ``61784b2``, whose code took
every candidate again in its second round (12 more cells, after 15 minutes)
and had not yet kept the cell that holds the tile's reference pin for the
port delays (``u_pe01.u_fetch.store[1].value[10]_reg``), which it moved to
RVT. In that session the tile's output ports then read -846 ps; a new
session read every port path at most 0.05 ps worse than release 1.2. The
lever now keeps the cells that hold the reference pins, found by their
database names (the first version of that rule, in ``61784b2``, compared the
timer's names, which drop the database's escapes, and kept none).

The tile's sign-off (run 71)
----------------------------

``signoff run signoff/cgra_tile_recovery.toml -j 6 --record``, 23 minutes:
SIGNOFF OPEN, 27 checks passed, the power goal open on the pending list.

- Timing at every mode and corner: setup +6.50 ps at SS (release 1.2:
  +6.27 ps), hold +7.35 ps at FF (+1.88 ps).
- Frozen against release 1.2's final tile: ports, pins, pin order, outline and
  clock tree pass; 17,246 cells resized, none added, removed or moved, and no
  net routed again. Routing, DRC, LVS, drop (0.56%) and the bench at gate
  level pass.
- Power of the workload at TT: 2.3372 mW, 2.86% below release 1.2's
  2.4061 mW, against the goal of 2.2858 mW. Internal 1.5882, switching
  0.7363, leakage 0.0127 mW (release 1.2: 0.0391); clock network 1.1366,
  registers 0.9951, gates 0.2055 mW.

GDS without dates (run 72)
--------------------------

Each GDS carried its write date in the library and in every structure's
header, so a rebuild from the same DEF gave other bytes: release 1.2's tile
GDS from the development folder and from run 67's folder differ from byte 16
on, and the stamps of the stages after it changed in runs 62 to 65.
``flow/lib/gds.py`` and ``flow/cgra_top/gds.py`` now write with KLayout's
``gds2_write_timestamps`` off. Run 72 streamed each level twice with the new
scripts, from the same DEF and with the same arguments as the finishing stage:
release 1.2's tile (``build/cgra_tile_1044/6_final.def``) gave
``3ae818252d2d7155f7c65be77668be51`` both times, and release 1.3's top, with
the recovered tile merged, gave ``c3811efe8d700e3cd1f962e283cdee8e`` both
times. The levels built before this change keep their dated GDS until they
are built again.

Step 3: the top's recovery (runs 73 to 76)
------------------------------------------

``make cgra_top_recovery`` runs the same stages on release 1.2's final top,
with the recovered tile's views and GDS (``flow/cgra_top_recovery/``); the
repair script after the levers is release 1.1's repair of the top (hold to
5 ps).

- Run 73: the Vt lever moved 25,740 of the top's own cells in 10 minutes:
  19,876 gates and 5,861 registers from LVT to RVT, and 3 SLVT gates to LVT.
  It kept the two registers that hold the top's port-delay references
  (``m_axis_tdata[101]_reg`` and ``request_data[10]_reg``). 24,977 of the
  26,084 candidates went in the first batches of 500. Neither routed repair
  pass changed a cell, and the flow's final report gave setup +10.06 ps and
  hold +12.07 ps.
- Run 74, its sign-off: SIGNOFF FAIL on ``electrical``: five pins over the
  320 ps slew limit at SS in both modes, worst ``place3678/Y`` at 367.6 ps and
  ``place3323/Y`` at 354.9 ps, placement buffers that had moved to RVT and
  drive long nets. The levers tested setup and hold only, and the routed
  repair stage's ``repair_design`` left those pins as they were. The power of
  the top's own cells was 19.374 mW, 3.84% below release 1.2.
- The levers now also keep every output pin of the changed cell and of the
  cells that it drives within the slew limit that the timer checks, unless it
  was over already and grows no further.
- Run 75, 25 minutes from release 1.2's top to the final stage: the Vt lever
  moved 25,742 cells (19,881 gates and 5,861 registers to RVT), the new test
  sent back the buffers that had broken the limit, and neither routed repair
  pass changed a cell. The flow's final report: setup +10.06 ps, hold
  +12.06 ps, and no pin over a slew, capacitance or fanout limit.
- Run 76, its sign-off (``signoff run signoff/cgra_top_recovery.toml -j 10
  --record``): SIGNOFF OPEN in 24 minutes, 28
  checks passed; open are the power goal and ``levels``, which follows the
  tile's open goal, both on the pending list.

  - Timing at every mode and corner: setup +10.06 ps at SS (release 1.2:
    +9.02 ps), hold +12.06 ps at FF (+5.08 ps); ``electrical`` passes.
  - Frozen against release 1.2's final top: ports, pins, pin order, outline
    and clock tree pass; 25,739 cells resized (three of them two steps),
    none added, removed or moved, and no net routed again. Routing, DRC, LVS,
    equivalence, the bench at gate level and the mutants pass.
  - Power of the workload at TT: 148.42 mW (release 1.2: 149.75 mW). The
    top's own cells take 19.3736 mW, 3.84% below release 1.2's 20.1483 mW,
    against the goal of 19.1409 mW: clock network 4.6481, registers 9.4756,
    gates 5.2499 mW; internal and switching power of the whole top 85.23 and
    7.68 mW. The macros take 129.05 mW: 8 x 2.3372 mW in the tiles and
    110.35 mW in the SRAMs.
  - Static drop: VDD 1.05%, VSS 1.96% (limit 2.2%).

The top's three attempts, each the Vt lever on release 1.2's top in a session
of its own, estimated as in step 4 (the own cells' power on release 1.2's
parasitics and activity):

=======  =======================================  =========  ==========  ============
attempt  change                                   Vt moves   power mW    below 1.2
=======  =======================================  =========  ==========  ============
1        Vt at 10 ps / 5 ps (run 75)              25,742     19.3737     3.84%
2        Vt lever at a 5 ps setup margin (78)     25,791     19.3725     3.85%
3        as 2, with the registers first (78)      25,554     19.3745     3.84%
=======  =======================================  =========  ==========  ============

The top's bound is 3.92%: the Vt lever moved 98.7% of its candidates in
attempt 1, and what is left is the clock network (24% of the recovered top's
own power) and the registers' data power on the streams. The target is listed
in ``signoff/pending`` with the signed-off figure.

Step 4: three attempts at the tile's target (runs 70 and 78)
------------------------------------------------------------

The tile misses its 5% target (2.2858 mW) by 0.051 mW. After the Vt lever,
the clock network still takes 1.1366 mW, the registers 0.9951 mW and the
gates 0.2055 mW (run 71). Each attempt ran the Vt lever on release 1.2's
final tile in a session of its own, and the survey estimated its power on
release 1.2's parasitics and activity, which run 71 showed to equal the
sign-off's figure for the Vt lever (2.3372 mW both):

=======  ===============================================  =========  ==========  ============
attempt  change                                           Vt moves   power mW    below 1.2
=======  ===============================================  =========  ==========  ============
1        Vt, sizing and buffers at 10 ps / 5 ps (run 70)  17,246     2.3372      2.86%
2        Vt lever at a 5 ps setup margin (run 78)         17,482     2.3365      2.89%
3        as 2, with the registers first (run 78)          17,226     2.3357      2.93%
=======  ===============================================  =========  ==========  ============

- Attempt 1 is step 2's recovery; its sizing gave 0.1 uW and its buffer lever
  could not run (step 2).
- Attempt 2: of the cells that kept LVT in attempt 1, 1,541 had 10 to 20 ps of
  setup slack, which the 10 ps margin held back. A Vt twin moves no wire, so
  the part of the margin that covers rerouted wires does not apply to it;
  5 ps still covers the 1.2 ps between the flow's and sign-off's timing of the
  tile. 236 more cells moved, for 0.7 uW.
- Attempt 3: a register gives back about 1.7 times a gate's power for the same
  step, so the registers went first at the same margin: 4,236 registers moved
  against 4,000 and 4,073, for another 0.8 uW.

All three stay near the bound of 3.96% (every gate and register moved, no
timing test), because what is left is the clock network (49% of the
recovered tile), which the release keeps, and the registers' clock pins. The
target is listed in ``signoff/pending`` with the best figure. The release goes
on from attempt 1, the best signed-off database; attempts 2 and 3 were not
routed or signed off, since 1.5 uW does not justify a 5 ps margin in place of
10 ps.

The buffer lever's bound (run 81)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer lever did not run (step 2). Run 81 bounds what it could have given
back, without routing it: ``make recovery-count`` writes the buffer candidates
of release 1.2's final tile and top (107 and 247, as in step 1), and ``make
buffer-power`` (``checks/buffer_power.py``) sums their internal, switching and
leakage power from the power reports of runs 71 and 76. A removed buffer saves
at most its internal and leakage power and its input pin's share of the
switching; the wire that it drove stays. The total, which counts the switching
of the whole output net, is therefore an upper bound:

=====  ==========  ===========  ===========================  ==========  ========  ============
level  candidates  internal mW  switching of output nets mW  leakage mW  total mW  gap to 5% mW
=====  ==========  ===========  ===========================  ==========  ========  ============
tile   107         0.00089      0.00050                      0.000014    0.00140   0.0514
top    247         0.05683      0.04313                      0.000019    0.09997   0.2327
=====  ==========  ===========  ===========================  ==========  ========  ============

Removing every candidate would leave the tile at 2.92% and the top's own cells
at 4.34% below release 1.2, with the Vt lever's figures of runs 71 and 76. The
buffer lever, on the buffers that it may test, therefore cannot close either
gap, and neither can the two levers together (the Vt bound of 3.96% plus 0.06%
in the tile, 3.92% plus 0.50% at the top). The buffers outside the candidates
drive longer nets, where slew binds (step 1). ``make check-buffer-power-bad`` adds a candidate that the power
report does not have and sees the script fail.

What the clock network could give (run 85)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survey's bounds now take a third step: every cell of the clock network
one Vt step up as well, with no timing test. Run 85 is ``make power-survey
POWER_SURVEY="cgra_tile_recovery cgra_top_recovery"`` with that script, on
run 80's sign-off folders (own cells on the workload at TT, mW, each step
adding to the one before):

==========================  ======================  ========================
step                        tile: cells, own power  top: cells, own power
==========================  ======================  ========================
run 80, as signed off       --, 2.3371              --, 19.3736
+ every register up         399, 2.3146             49, 19.3689
+ every gate up             1,574, 2.3108           495, 19.3607
+ every clock cell up       845, 2.2573             449, 19.1709
target (5% below 1.2)       2.2858                  19.1409
==========================  ======================  ========================

- The tile: the clock network's cells one step up give 0.0535 mW on their
  own, which would bring run 80's tile to about 2.2836 mW, 5.1% below release
  1.2, just past the target. It would slow the tile's tree, whose insertion
  delay, skew and tile-pin arrival the top's balance and the grade's flat
  figures rest on; release 1.3 keeps the tree, as its scope says.
- The top: even with every cell of its own one step up, the clock network
  included, the estimate is 19.1709 mW, 4.85% below release 1.2, short of
  19.1409. Only with the buffer lever's bound added as well (at most
  0.10 mW, run 81, which counts every candidate as removed) would the
  estimate pass the target.

Step 5: release 1.3's project checks (run 77)
---------------------------------------------

``make checks TILE_LEVEL=cgra_tile_recovery TOP_LEVEL=cgra_top_recovery
CHECKS_DIR=build/checks-1.3`` on run 75's top and run 70's tile, the floorplan
and scan checks of both levels, ``make handoff`` (release 1.3's views, written
and read back) and the layout pictures:

- pin report: 1,816 inter-tile nets, all facing at zero offset;
- SLVT share: tile 0.05%, top 0.01%; hold buffers: tile 2.47%, top 4.34% of
  cell area;
- four-state simulation and scan shift (4 tile chains of 1,117, 5 top chains)
  pass;
- flat timing: setup +27.4 ps worst (links; release 1.2: +34.4 ps), hold
  +69.5 ps worst (+54.3 ps), no endpoint negative in any group; skew 58.6 ps,
  insertion 415.1 ps;
- link and feedthrough register skew: 14.1 ps at SS, 11.4 ps at FF;
- drop sum: tile VDD 0.38%, VSS 0.56%; top VDD 1.05%, VSS 1.96%; 1.44% on VDD and 2.52% on VSS, within 3%;
- floorplan checks of both levels and ``make handoff`` pass.

Release 1.3's clean build (runs 80, 82, 83 and 84)
--------------------------------------------------

- Run 80: ``make -j3 --debug=b THREADS=8 signoff`` in a fresh clone of commit
  7694e3d whose ``build/`` started empty, in one invocation: it built
  releases 1.0, 1.1, 1.2 and 1.3 (each ECO starts from the release before),
  ran ``signoff`` on release 1.3's tile and top, every project check on
  release 1.3 (``checks_13``), the floorplan checks, release 1.3's hand-off
  views and the crossing bench. It ended with rc 0 after 12,275 s (3 hours
  25 minutes), from 16:07 to 19:32 UTC; release 1.2's, with four sign-offs,
  took 5 hours 7 minutes (run 67). ``make signoff`` counts a sign-off as a
  passed part when its command exits 0, which SIGNOFF OPEN does; the
  verdicts are these:

  - tile: SIGNOFF OPEN, 28 passed, open: goals (``power_mw`` 2.3371 mW against
    at most 2.2858); setup +6.44 ps, hold +7.35 ps, 17,313 cells resized
    (each a Vt twin), none added, removed or moved, no net rerouted.
  - top: SIGNOFF OPEN, 29 passed, open: levels (the tile's OPEN verdict) and
    goals (``own_power_mw`` 19.374 mW against at most 19.141); setup
    +10.06 ps, hold +12.06 ps, 25,739 cells resized.
  - project checks on release 1.3: all pass, with the figures of run 77 to
    the tenth of a ps and the hundredth of a percent: flat setup +27.4 ps
    (links) and hold +69.5 ps worst, skew 58.6 ps, insertion 415.1 ps,
    register skew 14.1 ps at SS and 11.4 ps at FF, drop sum 1.44% on VDD and
    2.52% on VSS, SLVT 0.05% and 0.01%, hold buffers 2.47% and 4.34%, the
    pin report, four-state and scan shift (4 tile chains of 1,117; 5 top
    chains). The flow gives the tile-pin arrival spread as 3.7 ps at SS.

  The Vt lever moved 17,313 tile cells here against 17,246 in run 70, which
  ran older code (step 2); the top's moves equal run 75's (25,742 steps on
  25,739 cells). The tile's power is 0.1 uW below run 71's.
- Run 82: ``signoff run --release`` on both configurations in run 80's
  folder, each with its own ``--out``. Tile: SIGNOFF FAIL, 28 passed, failed:
  goals (the power goal alone), 916 s. Top: SIGNOFF FAIL, 29 passed, failed:
  levels and goals (the own-power goal and the tile's verdict), 1,816 s. A
  release run allows nothing open, so the pending target fails it; no other
  item failed.
- Run 83: ``make power-survey POWER_SURVEY="cgra_tile_recovery
  cgra_top_recovery"`` on run 80's sign-off folders (table below).
- Run 84: ``signoff run --record`` on both configurations in run 80's folder,
  which wrote their figures to ``runs/signoff.csv``.
- ``make pictures`` drew ``runs/pictures/cgra_tile_recovery.png`` and
  ``cgra_top_recovery.png`` from run 80's GDS.

Before and after
----------------

Release 1.2 from its clean build (runs 67 and 69), release 1.3 from its clean
build (runs 80 and 83). Power is the workload's at TT, mW; timing is
sign-off's at every mode and corner, ps.

==================================  ==============  ==============  ==============  ==============
figure                              tile 1.2        tile 1.3        top 1.2         top 1.3
==================================  ==============  ==============  ==============  ==============
power of the level                  2.4061          2.3371          149.7534        148.4239
SRAMs (Liberty and fixed share)     --              --              110.356         110.354
tiles (8 x the tile's power)        --              --              19.249          18.697
own cells                           2.4061          2.3371          20.1483         19.3736
clock network                       1.1402          1.1366          4.6923          4.6481
registers                           1.0331          0.9951          9.8618          9.4756
gates                               0.2329          0.2054          5.5942          5.2499
own leakage at TT                   0.0391          0.0127          0.0363          0.0057
own leakage at SS and 100 C         0.2851          0.0992          0.3066          0.0631
setup WNS                           +6.27           +6.44           +9.02           +10.06
setup TNS                           0               0               0               0
hold                                +1.88           +7.35           +5.08           +12.06
router and DRC markers              0               0               0               0
static drop VDD / VSS, %            0.38 / 0.56     0.38 / 0.56     1.06 / 1.96     1.05 / 1.96
cell area, um2                      3,706.7         3,706.7         4,394.8         4,394.8
SLVT share, %                       0.06            0.05            0.02            0.01
hold-buffer share of area, %        2.47            2.47            4.34            4.34
==================================  ==============  ==============  ==============  ==============

Run 83 is ``make power-survey POWER_SURVEY="cgra_tile_recovery
cgra_top_recovery"`` on run 80's sign-off folders, whose class sums equal the
power check's figures (run 79 did the same on runs 71 and 76 of the
development build: tile 2.3372 mW, leakage at SS 0.1005 mW). No cell changed its size, so the area is release 1.2's; the
SLVT cells that moved to LVT lower the SLVT share.

What is left
------------

- The recovery's target of 5% less power at each level, on
  ``signoff/pending`` with its cause (step 4 and run 81), and the top's
  ``levels`` item, which follows the tile's. Release 1.3 is therefore not
  signed off: its sign-offs are OPEN and its release runs FAIL on these items
  alone (run 82).
- The buffer lever, outside the incremental global route. Run 81 bounds what
  it could give: 1.4 uW in the tile and 0.10 mW at the top.
- A recovery of the clock network's Vt would meet the tile's target by
  estimate (run 85), at the cost of the tree's timing that the grade rests
  on; it is outside release 1.3's scope.
