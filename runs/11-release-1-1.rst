Release 1.1: the STATUS.done ECO
================================

Release 1.1 changes one rule of the register map. Once a START is performed,
STATUS.done reads 0 until the kernel that it started is done, and a done of
the previous kernel that falls at the START's edge or later is dropped. The
change is a functional ECO on release 1.0's routed top. The tile, the ports,
the pins and the clock tree are untouched.

Repeatable top build (run 47)
-----------------------------

Runs 43 and 45 built the top from the same placement at 8 threads, and their
global routes differed by a few vias. The first stage whose database differed
was the clock tree. Its log was the same line for line, and the DEF of the two
databases differed only in the pin order of two nets::

    - clock_srams_east ( u_operand_buffer_t3.u_sram_clock_buffer A ) ( u_operand_buffer_t7...
    - clock_srams_east ( u_operand_buffer_t2.u_sram_clock_buffer A ) ( u_operand_buffer_t6...

``flow/cgra_top/clock_balance.tcl`` created the SRAM clock buffers in the
order of ``lsort -unique`` over the instances' Tcl handles, which name memory
addresses. The order of the pins on each SRAM branch therefore changed from
run to run, and the global router built its trees from that order. The script
now walks the SRAMs by name. The stage's stamp also lacked the two scripts
that the clock script sources, so an edit to them would not have rebuilt it.

In run 47 the top was rebuilt from its placement in the build folder of run
45, and the clock tree stage was run a second time in another folder from the
same placement. Both wrote the same ``4_cts.odb`` byte for byte, and both
global routes wrote the same ``5_1_grt.odb``. The flow's final figures of run
47 are a setup slack of +68.51 ps and a hold slack of +5.14 ps, against
+69.42 ps and +5.40 ps in run 45. That is the size of the variation that the
README quoted for release 1.0 builds. Every build from now on gives the same
top.

The RTL change and its test
---------------------------

The change is in ``cgra_register_map`` and ``cgra_array_control``
(``eco/rtl.patch``). The register map drops a done of the array that arrives
in the cycle in which it decodes a START or in the cycle after, and the array
control drops the previous kernel's pending end at the START itself, not at
``kernel_start`` two cycles later, and sets no done in the START's cycle. No
register is added.

The test change (``eco/tests.patch``) adds the bench run ``start_at_done``, its
case and the lines of the case generator that write it. Each of its twelve
cases holds the previous kernel's last beat on ``m_axis``, performs a START
for a kernel with RUN_CYCLES 0, and releases the beat so that the previous
kernel's done falls at a chosen offset from the edge at which the register
map performs the START, from -4 to +7 edges. The bench computes that edge
from the handshake's documented timing and checks that the beat left at the
planned edge. STATUS is read twice while the new kernel runs, and done must
read 0, and once the kernel is stopped done must come only after its words
have left. ``make eco-bench-frozen`` runs the test on release 1.0's RTL::

    START at edge 3789, last beat at edge 3785, done at edge 3788, -1 from the START: STATUS.done read 0 0
    START at edge 4365, last beat at edge 4362, done at edge 4365, 0 from the START: STATUS.done read 1 1
    START at edge 4958, last beat at edge 4956, done at edge 4959, 1 from the START: STATUS.done read 1 1
    START at edge 5551, last beat at edge 5550, done at edge 5553, 2 from the START: STATUS.done read 1 1
    START at edge 6127, last beat at edge 6127, done at edge 6130, 3 from the START: STATUS.done read 1 1
    START at edge 6720, last beat at edge 6721, done at edge 6724, 4 from the START: STATUS.done read 0 0
    BENCH FAIL: 4 errors in test start_at_done
    PASS frozen_bench: release 1.0 fails the test exactly at offsets 0 to 3 from the START

On the patched RTL every case reads 0 and the run passes.
``make eco-bench-frozen-bad`` runs the same target on the patched RTL, where it
fails as it must. Through sign-off, on the patched RTL, the bench passes all
12 runs in 25.3 s of simulation, coverage is 771 of 771 lines and 292 of 292
branches, and the mutants pass 30 of 30 (20 of 20 in the control units). The
drawn mutants did not fall on the changed lines, so each of the four new terms
was also removed by hand in turn. Each removal failed ``start_at_done`` at
exactly one offset (0, 1, 2 and 3).

Finding the logic that changed
------------------------------

A whole resynthesis of the patched top renames most gates and restructures
many cones, so the structure of the two netlists cannot be compared.
``flow/cgra_top_eco/cone_patch.py`` compares their functions instead. It gives
every cone end (register, clock gate, macro output and input port) the same
random words in each netlist, 2,048 bits in parts biased towards 0 and 1,
and simulates every gate from its Liberty function. Registers keep their names
through synthesis, except 13 that synthesis leaves numbered. Those are paired
by the name of their input net where it has one, and by their order
otherwise. A wrong pair would show as a changed endpoint. Three endpoints
changed between release 1.0's synthesis and the patched one, and the same
three between release 1.0's final netlist and the patched synthesis::

    cone_patch: 13 unnamed registers paired, 8 by their input net
    cone_patch: 3 endpoints change between the two syntheses: done_set_reg/D, u_array_control.ended_reg/D, u_register_map.done_reg/D
    cone_patch: 30 cells to add, 10 to remove, 3 register inputs to reconnect

Equal signatures prove nothing, so the sign-off's equivalence check against
the patched synthesis decides whether the patch is complete. The script copies
the three fan-in cones from the patched synthesis down to their registers and
ports, without the buffers that synthesis put on shared nets, and shares no
gate of the database, so no other endpoint changes function. It then sweeps
the cells of the database that only the old cones used, 10 gates.

The ECO on the routed top (run 48)
----------------------------------

``make cgra_top_eco`` took release 1.0's final top of run 47 and ran at 5
threads. ``flow/cgra_top_eco/start.tcl`` removes the fill, which the finishing
stage places again around the new cells. The routed repair stage of the flow
(``flow/lib/route_repair.tcl``) then runs twice with the ECO's own repair
script, which never resizes the clock tree's branches as the top's does.

In the patch pass the script applies the generated patch inside the global
router's incremental mode. It starts each new cell at the centre of the cells
on its nets, in rounds for cells that see only new cells, and drops the wires
of the nets that lost a pin. The stage then legalises the new cells with every
other cell locked, and drops the wires of every net on a new cell and of the
nets of cells within a micron of one, in its row and the rows beside it::

    ECO: 30 cells added
    ECO: 10 nets removed, 15 nets to route again
    Repair: 30 new or resized cells, 0 of them moved
    Repair: 404 nets of neighbouring cells to route again
    Repair: 460 nets to route again

The detailed router passes over the whole top for those nets. It took six
iterations and 17 minutes to reach 0 markers (1,417, 110, 65, 1, 1, 0). The
repair pass then extracted the patched top and found nothing to repair, so it
routed nothing::

    Repair: 0 new or resized cells, 0 of them moved

The flow's own timing on the extracted wires gives a setup slack of +68.86 ps
and a hold slack of +5.08 ps, against +68.51 ps and +5.14 ps in run 47.

The netlist difference between release 1.0's final top and release 1.1's is
the patch alone, as ``build/cgra_top_eco/reports/patch.txt`` lists it:

=================  ===============================================================
change             cells and nets
=================  ===============================================================
inputs rewired     ``u_register_map.done_reg/D``, ``done_set_reg/D``,
                   ``u_array_control.ended_reg/D``
cells added        30: 9 INVx1, 6 NAND2x1, 3 AND2x2, 3 AND3x1, 3 OR5x1, and one
                   each of AO21x1, AOI211x1, NOR2x1, OA21x2, OAI21x1, OR4x1
cells removed      10: 3 INVx1, 2 AOI21x1, 2 OR3x1, and one each of NOR2x1,
                   OA211x2, OR5x1
nets               30 new nets inside the new cones, 10 nets removed with the
                   old cones, 15 nets that lost a pin, and 26 register outputs
                   that gained one
=================  ===============================================================

Goals of the ECO's sign-off
---------------------------

``signoff/cgra_top_eco.toml`` keeps release 1.0's ports, pins, pin order,
outline and clock tree, and bounds each change to release 1.0's final top
from the size of the patch: 30 new cells, 10 swept ones, 26 cone ends and the
56 nets that the new cells touch.

==============  =====  ===================================================================
figure          bound  derivation
==============  =====  ===================================================================
cells added     60     the 30 cells of the new cones, and one repair buffer for each
cells removed   20     the 10 gates of the old cones, and one hold buffer for each
cells resized   56     the 30 new cells and the drivers of the 26 cone ends, once each
cells moved     56     only a resized cell is legalised again, so at most those
nets rerouted   600    the 56 nets on new cells, and the nets of cells within a micron of a
                       new cell in three rows, about 18 for each of the 30 new cells
==============  =====  ===================================================================

Placement is not kept, since the fill of release 1.0 is removed and placed
again. The fill is not counted in the figures. The bounds were written after
run 48, whose sign-off gave the first figures (30 added, 10 removed, none
resized or moved, 439 nets rerouted), and before run 49, the release build,
whose sign-off is the first to judge them.

The ECO's sign-off (run 48)
---------------------------

``signoff run signoff/cgra_top_eco.toml --record`` on run 48 gave SIGNOFF
PASS with 30 checks passed. Equivalence with the patched synthesis and with
the patched RTL passes, and so do the bench on the netlist (24 of 24), the
frozen items and the crossings. Its figures are the first rows of
``cgra_top_eco`` in ``runs/signoff.csv``. The project's checks on release
1.1's top (``make checks TOP_LEVEL=cgra_top_eco``) all pass, and so do the
floorplan check of the ECO's final database and ``make handoff`` with release
1.1's top.

The floorplan check's chain rule had to change for that. It compared each
scan flop's clock net with the clock port's, which holds only before the
clock tree is built, and it reported every top chain on the routed database.
It now follows the tree's buffers back to the root net. It passes on release
1.0's placement and on release 1.1's final top, and fails on a copy of the
latter in which one flop of chain 19 was moved to ``cfg_clk``.

=============================  ================  ================
figure (sign-off)              release 1.0       release 1.1
=============================  ================  ================
setup WNS at SS                +68.51 ps         +68.86 ps
setup TNS                      0                 0
hold WNS at FF                 +5.14 ps          +5.08 ps
router markers, DRC            0, 0              0, 0
static drop, VDD and VSS       1.012%, 1.882%    1.012%, 1.882%
cells as placed                29,686            29,706
cell area                      4,393.20 um2      4,394.81 um2
wire length                    292,753 um        292,990 um
power of the workload          143.214 mW        143.214 mW
=============================  ================  ================

Release 1.0's column is the sign-off of run 49, whose top equals run 47's
database for database.

The release build (run 49) and the release runs (run 50)
--------------------------------------------------------

Run 49 ran ``make -j3 THREADS=8 signoff`` once, in a new clone whose
``build/`` started empty. It started at commit ``0257e0b``. Before make
reached the ECO's sign-off, the checkout was moved to commit ``92947e7``,
which changed only the ECO's goals and the record of run 48's figures, the
targets of ``make eco-bench-frozen`` and the floorplan check's chain rule.
None of these is read by a build stage, so the databases are those of
``0257e0b``'s flow, which is ``92947e7``'s.

- The tile's databases equal run 45's byte for byte, and the top's equal run
  47's from synthesis to the final stage. Only the dates in the SPEF and GDS
  headers differ. The ECO's netlist and DEF equal run 48's. Its databases
  differ in bytes that the DEF does not show.
- The tile, release 1.0's top and the ECO each give SIGNOFF PASS, the ECO
  with its goals and against the record of run 48 (21 of 21 figures).
- All 8 project checks pass on release 1.1's top: flat setup +94.2 ps
  (links) and hold +54.3 ps (feed into pass), skew 58.7 ps and insertion
  415.2 ps at SS, 1,816 facing pins at zero offset, SLVT 0.02%, hold buffers
  4.34%, drop sum 2.41% on VSS, four-state clean, and the five top chains
  shift at their release 1.0 lengths (1,462 four times and 87).
- The floorplan checks of the tile, of release 1.0's top and of release 1.1's
  final top pass, the hand-off views of release 1.1 are written and read back,
  and the crossing bench passes its 11 runs.
- ``make`` ended with ``PASS signoff`` after 4 hours (06:27 to 10:28), with
  each sign-off run beside the next build under ``-j3``.

The hand-off manifest of run 49 names the commit that wrote its views as
``929470000000.0``, since Tcl's ``expr`` read the commit ``92947e7`` as a
number. ``flow/handoff/manifest.tcl`` now builds that name as a string. The
views themselves are not affected.

The release runs (``signoff run --release``, run 50) were run on the build
folder of runs 47 and 48, whose tile, top and ECO give the same netlists and
DEF as run 49's. Both pass:

    SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cgra_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
