Both resets inside a register access, and a clean make signoff
================================================================

The bench of ``runs/14-bench-resets.rst`` applies each reset alone inside a
register access, and both together only at a random cycle of a kernel. The
interface gives the outcome of both resets together inside an access: no
``cfg_ack``, and the access performed before ``rst_n`` (its effect cleared,
a bank word that it wrote kept), once after ``rst_n`` on the reset state, or
not at all. This record adds a probe of that rule, and the clean
``make signoff`` whose last line is the summary of ``46769dc``. The design
does not change.

The probe (run 92)
------------------

``tests/bench/reset_overlap_probe.sv`` is a bench of its own around the top's
RTL; ``tests/bench/reset_overlap.sh`` builds it with Verilator and with Icarus
Verilog and runs it at 1.01725 ns and at 0.957414 ns, the four runs side by
side. ``make bench-reset-overlap`` runs the script, and ``.ci/run`` runs it
beside the flow.

The host starts an access a quarter ``cfg_clk`` period after an edge, and
both resets fall near ``clk`` edge j + 1 after that edge, in three orders:
``rst_n`` first with ``cfg_rst_n`` at the next quarter ``cfg_clk`` point;
``cfg_rst_n`` first with ``rst_n`` at the next quarter ``clk`` point; and
``rst_n`` first with ``cfg_rst_n`` 3 ``cfg_clk`` edges later, still inside
``rst_n``. Each reset is held for its minimum at the period of the run (22 or
23 ``clk`` cycles, 4 ``cfg_clk`` cycles at 200 MHz), and the host holds
``cfg_req`` at 0 while ``cfg_rst_n`` is low. j runs from 0 to 47 for a write
of RUN_CYCLES and for an odd bank write after its even word, and in steps of 2
for a read. After both resets the probe checks that ``cfg_ack`` stays 0 for 20
``cfg_clk`` cycles, reads the register or the bank word and STATUS, and then
writes and reads RUN_CYCLES and reads ID. It fails unless the write sweeps see
both of a register's outcomes and the bank sweeps all three.

Verilator at 1.01725 ns, from ``make bench-reset-overlap`` of this commit's
probe (6 min 18 s on four cores; the Icarus runs take most of it)::

    RESET rst_n low for 22 clk cycles of 1.017250 ns, cfg_rst_n for 4 cfg_clk cycles of 5.000 ns
    OVERLAP odd bank write, rst_n first, both resets near clk edges 1 to 48 in steps of 1: performed before 36 times, once after 0 times, not at all 12 times, acknowledged before the resets 24 times
    OVERLAP odd bank write, cfg_rst_n first, both resets near clk edges 1 to 48 in steps of 1: performed before 38 times, once after 0 times, not at all 10 times, acknowledged before the resets 23 times
    OVERLAP odd bank write, cfg_rst_n 3 cfg_clk edges after rst_n, both resets near clk edges 1 to 48 in steps of 1: performed before 36 times, once after 12 times, not at all 0 times, acknowledged before the resets 36 times
    PROBE PASS

=======================================  ==========================  ==========================
odd bank write: before, after, none      1.01725 ns                  0.957414 ns
=======================================  ==========================  ==========================
``rst_n`` first                          36, 0, 12 (both tools)      34, 0, 14 (both tools)
``cfg_rst_n`` first                      38, 0, 10 (both tools)      38, 0, 10 (both tools)
``cfg_rst_n`` 3 edges after ``rst_n``    36, 12, 0 (both tools)      34, 14, 0 (both tools)
write: register at 0, at the value       48 and 0, 48 and 0, 37 and  48 and 0, 48 and 0, 36 and
written (three orders)                   11 (both tools)             12 (both tools)
=======================================  ==========================  ==========================

All four runs print PROBE PASS, and every read that was acknowledged before
the resets returned the register's value. Verilator and Icarus Verilog print
the same OVERLAP lines at each period. In a first version of the probe,
``cfg_rst_n`` fell at the quarter point where the host samples the port, and
the two simulators ordered those events differently: the outcomes agreed, but
the count of accesses acknowledged before the resets differed by up to 3 of
48. ``cfg_rst_n`` now falls three tenths of a period after the edge.

An access is performed once after ``rst_n`` only when ``cfg_rst_n`` falls
late enough for the front end's request to outlast ``rst_n``, which the first
two orders never give.

``make bench-reset-overlap-bad`` copies the RTL and keeps the front end's
handshake state through ``cfg_rst_n`` (its reset branch assigns
``state <= state``). All four runs fail, for example::

    ERROR at 2219121: no cfg_ack for the read of address 003
    ERROR at 2224121: a write with both resets, rst_n first, near clk edge 1 after the cfg_clk edge that started it: register 003 reads 4b434701, neither 0 nor 5eed0000
    PROBE FAIL: 8 errors

and the target ends with ``bench-reset-overlap-bad: failed as expected``.
The probe is not part of ``signoff``'s bench and does not run on netlists.

The clean make signoff (run 91)
-------------------------------

One ``make -j3 --debug=b THREADS=8 signoff`` of ``ccfecd2`` in a fresh clone
whose ``build/`` started empty, from 02:24 to 05:55 (12,673 s, 3 h 31 min; run
88 took 12,887 s). ``make`` exited with status 0. ``ccfecd2`` holds the
summary of ``46769dc``; the commits after it add the probe above, its CI
step and records, none of which ``make signoff`` reads. The end of the run::

    signoff summary: configurations, as the signoff command printed their verdicts
      SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF PASS cgra_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
      SIGNOFF OPEN cgra_tile_recovery (not signed off): 28 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults
        open: goals:power_mw
      SIGNOFF OPEN cgra_top_recovery (not signed off): 29 passed; open: levels, goals; not applicable: antenna, rebuilt, faults
        open: levels:cgra_tile, goals:own_power_mw
    signoff summary: other parts, by exit status
      PASS checks
      PASS checks_13
      PASS floorplan
      PASS handoff
      PASS crossing
    signoff summary: project checks on release 1.1, in build/checks-1.1
      PASS check-flat-timing ... PASS check-vt-share (8 of 8)
    signoff summary: project checks on release 1.3, in build/checks-1.3
      PASS check-flat-timing ... PASS check-vt-share (8 of 8)
    OPEN signoff: every part and check passed; open: cgra_tile_recovery (goals:power_mw); cgra_top_recovery (levels:cgra_tile, goals:own_power_mw)

(The two lists of checks are shortened here; each names the eight checks
one to a line.) Each configuration's ``figures:`` line equals run 88's, and
the netlist, DEF and GDS of each of the seven levels equal run 88's byte for
byte, so the figures of ``runs/14-bench-resets.rst`` stand for run 91 too:
release 1.1's tile +4.38/+1.88 ps at 2.2785 mW and top +68.86/+5.08 ps at
143.216 mW; release 1.3's tile +6.44/+7.35 ps at 2.3375 mW and top
+10.06/+12.06 ps with its own cells at 19.3749 mW.

The tile's timing views, read for the note on views written with several
corners loaded: the flow writes each corner's view in a session of its own
(``flow/lib/views.tcl``), from an SDC with no driving cell on the clock port.
In run 91's folder, over the first row of the ``cell_rise`` table of each of
the 379 clock-to-output arcs, release 1.1's tile spans 286.7 to 658.3 ps in
the SS view, 211.0 to 461.6 in TT and 168.5 to 349.3 in FF, and release 1.3's
289.9 to 787.7, 212.9 to 531.1 and 169.5 to 387.8 ps. The fast views hold
fast delays.

The release runs (run 93)
-------------------------

``signoff run --release`` on the four configurations in run 91's folder, all
four side by side from 05:49, each with ``-j 4`` and its own ``--out`` under
``build/release/``. They began while ``make signoff`` ran its last checks,
which ended at 05:55::

    SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cgra_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL cgra_tile_recovery (not signed off): 28 passed; failed: goals; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cgra_top_recovery (not signed off): 29 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults

Release 1.1's tile and top pass, in 1,558 s and 2,870 s. Release 1.3's tile
(1,521 s) fails on ``power_mw`` alone, 2.3375 mW against at most 2.2858 mW,
and its top (2,858 s) on ``own_power_mw`` and on the ``levels`` item, which
follows the tile's goal. A release run allows nothing open, and no other item
failed.

CI
--

``.ci/run`` in a fresh clone of ``f9bbaa2`` with an empty HOME: 23 of 23
checks pass in 691 s, the new ``reset-overlap`` in 307 s beside the flow.
