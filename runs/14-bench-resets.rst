Bench resets and register port, and a make signoff of releases 1.1 and 1.3
==========================================================================

Two weaknesses of the testbench are fixed here, with no change to the design:
``rst_n`` was held for 22 ``clk`` cycles at either period, where the grade's
minimum is 23, and the register port's inputs changed at the ``cfg_clk`` edge
that sampled them. ``make signoff`` now signs off release 1.1 at the
specification's clock beside release 1.3 at the grade, and ends with each
verdict as the ``signoff`` command printed it.

The bench change
----------------

``tests/bench/cgra_top_bench.sv`` derives the length of ``rst_n`` from the
periods of the run, as the specification's Minimum reset lengths give it: 2
``clk`` cycles plus 4 ``cfg_clk`` cycles, rounded up to whole ``clk`` cycles.
``cfg_clk`` runs at 200 MHz while either reset is low, in every reset test,
so the count is 22 at 983.04 MHz and 23 at 957.414 ps. Every run prints it::

    RESET rst_n low for 22 clk cycles of 1.017250 ns, 2 clk plus 4 cfg_clk cycles of 5.000 ns rounded up; cfg_rst_n low for 4 cfg_clk cycles
    RESET rst_n low for 23 clk cycles of 0.957414 ns, 2 clk plus 4 cfg_clk cycles of 5.000 ns rounded up; cfg_rst_n low for 4 cfg_clk cycles

The first line is from each of the 11 runs of ``signoff/cgra_top.toml``, the
second from each of the 11 runs of ``signoff/cgra_tile_1044.toml`` (run 87).
The reset tests are those of the earlier bench, now at that length: each reset
alone and both together, at a random cycle of a kernel in mid-traffic
(``+test=reset_clk``), ``rst_n`` in each ``clk`` cycle of a register write,
every second cycle of a read and every third of an odd bank write, and
``cfg_rst_n`` in each ``cfg_clk`` cycle of a write and a read
(``+test=reset_cfg``). They run at 983.04 MHz in the configurations of
releases 1.0 and 1.1 (``cgra_tile``, ``cgra_top``, ``cgra_top_eco``) and at
957.414 ps in those of releases 1.2 and 1.3.

The bench drives ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` a
quarter of a ``cfg_clk`` period after an edge, as it drives the resets, and
reads ``cfg_ack`` and ``cfg_rdata`` there. Before, it assigned them at the
edge itself and read ``cfg_ack`` there, and the two simulators ordered those
events differently. ``eco/tests.patch`` carries the same hunks as before on
the new lines; its ``cfg_finish`` task waits as ``cfg_access`` now does.

Cycle counts of an access (run 86)
----------------------------------

``make bench-access-cycles`` builds the bench on the RTL with Verilator and
with Icarus Verilog, inside ``tests/bench/access_probe.sv``, which samples the
port at each falling edge of ``cfg_clk``, and runs ``+test=regport`` at
983.04 MHz. For each of the first three accesses it counts ``cfg_clk`` cycles
from ``cfg_req`` at 1 to the front end's request register at 1, to
``cfg_ack`` at 1 and to ``cfg_ack`` at 0 again. The second and third start
where the one before ended. The script fails when the simulators differ.

=============================  =========================  =========================
bench                          Verilator                  Icarus Verilog
=============================  =========================  =========================
before (3d6a18e), access 1     1, 5, 10                   1, 5, 11
before, accesses 2 and 3       0, 4, 9                    1, 5, 11
after, accesses 1 to 3         1, 5, 10                   1, 5, 10
=============================  =========================  =========================

Before, Verilator's front end took a request that the bench raised at an edge
at that same edge (0 cycles) and Verilator's bench saw ``cfg_ack`` one edge
earlier than Icarus's, so an access took 9 or 10 cycles against 11. After,
both simulators take every request at the next edge and count 1, 5 and 10.
The run on the old bench ends in ``FAIL access_cycles: Verilator and Icarus
Verilog count the access differently``. ``make bench-access-cycles-bad``
deletes the quarter-period wait from a copy of the new bench and gives the
old counts and the same failure, as expected.

The bench on every configuration (run 87)
-----------------------------------------

``signoff run --only lock,design,bench,gatesim`` and, for the configurations
whose RTL or period differs, ``coverage`` and ``mutants`` too, in the
development build folder, each with its own ``--out``:

======================  ===========  =========  ===========  ==================  ==========
configuration           bench (RTL)  netlists   coverage     mutants (all, ctl)  period
======================  ===========  =========  ===========  ==================  ==========
``cgra_tile``           14 of 14     22 of 22   100%, 100%   30/30, 20/20        983.04 MHz
``cgra_top``            15 of 15     22 of 22   100%, 100%   30/30, 20/20        983.04 MHz
``cgra_top_eco``        16 of 16     24 of 24   100%, 100%   30/30, 20/20        983.04 MHz
``cgra_tile_1044``      14 of 14     22 of 22   100%, 100%   30/30, 20/20        957.414 ps
``cgra_top_1044``       16 of 16     24 of 24   100%, 100%   30/30, 20/20        957.414 ps
``cgra_tile_recovery``  14 of 14     22 of 22   run 88       run 88              957.414 ps
``cgra_top_recovery``   16 of 16     24 of 24   run 88       run 88              957.414 ps
======================  ===========  =========  ===========  ==================  ==========

Every item passed. Coverage is lines and branches (771 and 292 points at the
top, 156 and 36 in the tile); the earlier bench gave the same 100% and the
same mutant counts in the development build's sign-offs. Release 1.3's
configurations have release 1.2's RTL, bench and period; the clean run below
runs their coverage and mutants with the rest of their sign-offs.

In ``+test=reset_clk`` the acknowledges of the swept accesses now fall before,
during and after ``rst_n`` as follows (write, read, odd bank write):

================================  ========================  ========================
period                            before                    after
================================  ========================  ========================
983.04 MHz (``cgra_top``)         33/16/11, 8/9/5, 5/6/5    32/12/16, 6/8/8, 4/5/7
957.414 ps (``cgra_tile_1044``)   35/14/11, 10/6/6, 5/6/5   30/13/17, 7/6/9, 3/6/7
================================  ========================  ========================

Every sweep still has acknowledges both while ``rst_n`` is low and after it,
which the bench requires.

make signoff on releases 1.1 and 1.3
------------------------------------

``make signoff`` now runs ``signoff`` on release 1.1's tile and top at the
specification's clock (``signoff/cgra_tile.toml``, ``signoff/cgra_top_eco.toml``)
and the project's checks on release 1.1 in ``build/checks-1.1``, beside
release 1.3's sign-offs and checks in ``build/checks-1.3``. It still builds
releases 1.0 to 1.3, and release 1.2's record stands. Each sign-off's output
is kept in ``build/checks/signoff_NAME.log``, and ``make checks`` writes each
check's result. ``checks/signoff_summary.py`` ends the target. It prints each
configuration's SIGNOFF line as the command printed it, the items that an
OPEN verdict leaves open (from its ``report.json``), each other part's exit
status and each check's result. Its last line is PASS only when every
configuration is SIGNOFF PASS. With an open item and nothing failed, it is
OPEN and names the items, and the target exits 0 as ``signoff`` does for
SIGNOFF OPEN. A FAIL verdict, a failed part or check, or anything that it
cannot read makes it FAIL, and the target fails. ``build/cgra_top/black_boxes.v``
now has a content stamp of the tile's RTL and the SRAMs' Liberty, so a new
checkout does not write it again.

The clean run (run 88)
----------------------

Run 88 ran ``make -j3 --debug=b THREADS=8 signoff`` once, in a new clone of
``f782909`` whose ``build/`` started empty. It started at 21:34 and ended at
01:08, after 12,887 s (3 hours 35 minutes). Run 80 took 3 hours 25 minutes
without release 1.1's sign-offs and checks. The tile's route took 58 minutes
(21:38 to 22:36). Release 1.3's top was final at 00:14, its sign-off ended at
00:48 and release 1.3's checks at 01:08.

Every level's final netlist and DEF equal run 80's, byte for byte. The
sign-offs printed::

    SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cgra_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN cgra_tile_recovery (not signed off): 28 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cgra_top_recovery (not signed off): 29 passed; open: levels, goals; not applicable: antenna, rebuilt, faults

The 8 project checks pass on each release. The floorplan checks of all seven
levels, release 1.3's hand-off views and the crossing bench's 11 runs pass.
Both releases' sign-offs pass coverage (100% of lines and branches) and
mutants (30 of 30, and 20 of 20 control mutants) with the new bench.

=================================  ===========================  ===========================
figure (run 88)                    release 1.1 (1017.25 ps)     release 1.3 (957.414 ps)
=================================  ===========================  ===========================
tile setup, hold                   +4.38 ps, +1.88 ps           +6.44 ps, +7.35 ps
top setup, hold                    +68.86 ps, +5.08 ps          +10.06 ps, +12.06 ps
flat setup (links), hold           +94.2 ps, +54.3 ps           +27.4 ps, +69.5 ps
skew, insertion (flat, SS)         58.7 ps, 415.2 ps            58.6 ps, 415.1 ps
link and feedthrough skew          13.9 ps SS, 11.3 ps FF       14.1 ps SS, 11.4 ps FF
SLVT share, tile and top           0.00%, 0.02%                 0.05%, 0.01%
hold buffers, tile and top         2.47%, 4.34%                 2.47%, 4.34%
drop sum                           2.410%                       2.517%
tile power, top power              2.2785 mW, 143.216 mW        2.3375 mW, 148.428 mW
top's own cells                    --                           19.3749 mW
=================================  ===========================  ===========================

Release 1.3's power figures moved with the bench: the tile from 2.3371 mW in
run 80 to 2.3375 mW, and the top's own cells from 19.3736 to 19.3749 mW.
``signoff`` averages the energy of the workload run over its length. The new
bench's workload run is 4 ``clk`` cycles shorter (32,290 against 32,294), and
its energy 72.3082 nJ against 72.3044 nJ. The tile is then 2.85% below
release 1.2 and the top's own cells 3.84%, against the goal of 5%.

The last line of run 88 was wrong::

    FAIL signoff: cgra_tile (no verdict); cgra_top_eco (no verdict)

The command prints ``SIGNOFF PASS cgra_tile: 28 passed``, with a colon after
the name, but ``SIGNOFF OPEN cgra_tile_recovery (not signed off)``. The
summary's pattern took ``cgra_tile:`` for the name, found no SIGNOFF line for
``cgra_tile`` and failed, as it must on a line that it cannot read. Its test
had used a line of the wrong form. ``make`` exited with status 2. Commit
``46769dc`` ends the name at a colon or a space and adds ``make
signoff-summary``, the summary alone.

Run 90 pulled ``46769dc`` into run 88's clone and ran ``make
signoff-summary`` there. It lists the four verdicts above, the open items and
every part and check as passed, and ends::

    OPEN signoff: every part and check passed; open: cgra_tile_recovery (goals:power_mw); cgra_top_recovery (levels:cgra_tile, goals:own_power_mw)

``make check-signoff-summary-bad`` in the same folder fails as expected on a
copy of run 88's outputs with the tile's verdict line cut, and on one with a
failed check on release 1.3. No clean ``make signoff`` of ``46769dc`` has run.
A whole invocation that ends on the fixed line is still to be seen.

The release runs (run 89)
-------------------------

``signoff run --release`` ran on the four configurations in run 88's folder,
each with ``-j 6`` and its own ``--out`` under ``build/release/``, the two of
release 1.1 from 00:55 and the two of release 1.3 from 01:14::

    SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cgra_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL cgra_tile_recovery (not signed off): 28 passed; failed: goals; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cgra_top_recovery (not signed off): 29 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults

Release 1.1's tile and top pass, in 1,071 s and 2,348 s. Release 1.3's fail
on the power goal alone, ``power_mw`` 2.3375 mW against at most 2.2858 mW in
the tile and ``own_power_mw`` at the top, and at the top on the ``levels``
item, which follows the tile's goal. A release run allows nothing open, and
no other item failed.
