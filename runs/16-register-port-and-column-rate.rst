The register port's capture, one column's rate, and release 1.4
================================================================

Two faults in the function that releases 1.1 to 1.3 share. The register
port's front end took the command from the pins one edge after it had
sampled ``cfg_req``, when the pins may already carry the host's next,
unrequested access, and the first edge of ``cfg_rst_n`` could still raise a
request with whatever they held. The stream output's read-ahead queues freed
the words that a beat popped one cycle late, so results from one column ran
the array at 0.81 slots a cycle. Both are mended in the RTL, which also takes
in release 1.1's patch, and the array is laid out anew from it as release 1.4
at 983.04 MHz, with release 1.5 as its 1,044.48 MHz grade.

The mends and their tests (run 94)
----------------------------------

``cgra_reg_port`` captures ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` only
at edges that sample ``cfg_req`` at 1 while it is idle or waiting for its
acknowledge to fall, and its handshake takes ``cfg_rst_n`` from the pin as
well as from its reset register. The request therefore falls at the first
edge of ``cfg_rst_n``, and the minimum ``cfg_rst_n`` drops from 4 to 3
``cfg_clk`` cycles (specification, Minimum reset lengths). In
``cgra_stream_out`` a column's read is issued when its queue is not full, or
when the cycle's beat pops a word from it.

The cases run at the end of two bench scripts, because ``signoff`` allows 12
bench runs: the register-port capture cases in ``+test=regport`` and the rate
kernels in ``+test=bubbles``. ``make bench-fixes`` runs both in Verilator and
Icarus Verilog, and ``make bench-fixes-bad`` runs them on copies of the RTL
with each fault put back. On the mended RTL, in both simulators, with the
same lines::

    cfg_rst_n 1 to 9 cfg_clk edges after cfg_req was first sampled for a write of 012, a write of 003 then left on the pins: of 9 trials, the write on the pins took effect in 0, the write in flight in 8, and cfg_ack rose before the reset in 5
    cfg_req sampled at 1 by 1 cfg_clk edge in a write of 003, a write of 013 then left on the pins: cfg_ack rose 4 edges after cfg_req fell and fell 4 edges later
    cfg_req at 1 only at the first cfg_clk edge that samples cfg_rst_n high: the write was not seen, as specified
    RATE 200 slots: 200 operand beats in 200 cycles, the last of 100 result beats taken 220 cycles after the first operand beat, expected 220
    RATE 400 slots: 400 operand beats in 400 cycles, the last of 300 result beats taken 420 cycles after the first operand beat, expected 420

and on the faults put back::

    ERROR ...: cfg_rst_n 1 cfg_clk edge after the one that first sampled cfg_req for a read of 000: register 003 reads dead0001, not 2f6265e2, so the write left on the pins was performed
    ERROR ...: register 003 reads 2f6265e2, expected ff16a363 under mask ffffffff
    RATE 200 slots: 200 operand beats in 200 cycles, the last of 100 result beats taken 269 cycles after the first operand beat, expected 220
    RATE 400 slots: 400 operand beats in 400 cycles, the last of 300 result beats taken 519 cycles after the first operand beat, expected 420

The expected count is (slots - 1) + 21 cycles: the last slot runs on the
operand beat taken slots - 1 cycles after the first, and 21 cycles is the
whole way of the latency table.

=========================================  =============  =============
case                                       before         after
=========================================  =============  =============
stray write after ``cfg_rst_n`` 1 edge     performed      never
``cfg_req`` high for one edge              next access    requested one
200 slots from one column                  269 cycles     220
400 slots of 1.5 words                     519 cycles     420
=========================================  =============  =============

Every bench test passes on the RTL at 1.01725 and 0.957414 ns in Verilator.
The reset probe (``make bench-reset-overlap``) passes in both simulators at
both periods once its third order starts ``cfg_rst_n`` 4 ``cfg_clk`` edges
after ``rst_n`` instead of 3: with the request falling an edge earlier, 3
edges no longer let it outlast ``rst_n`` at 1.01725 ns, and the probe stopped
on its own rule that every outcome be seen (the odd bank write performed once
after ``rst_n`` 0 times of 48). With 4 edges it is seen 12 times. The access
counts of ``make bench-access-cycles`` are unchanged (1, 5 and 10 cycles).

The first mutant run on the mended RTL kept one control mutant alive,
``u_reg_port.reset_n`` stuck at 1. With the handshake reset from the pin, the
registered reset acts alone only at the first edge that samples ``cfg_rst_n``
high. The regport script now raises ``cfg_req`` with ``cfg_rst_n``'s rise and
lowers it after that edge, and checks that the write is neither performed
nor acknowledged. The next mutant run caught 30 of 30 and 20 of 20 control
mutants.

The form of the issue check (runs 95 to 97)
-------------------------------------------

The first form subtracted the cycle's pops from the queue's count in a 3-bit
compare. On the top's placement (run 95) its path from ``head_mask`` through
the beat decision to ``buffer_read`` was the worst of the top, +2.8 ps at
983.04 MHz with ideal clocks, and +0.5 ps after the clock tree, so about
60 ps short at the grade. The run was stopped after the clock tree.

A queue of eight words with the registered count (run 96) also ran the rate
kernels at one slot a cycle and placed at +30.5 ps, but it took the top's
synthesis from 26,552 to 33,445 cells and 3,605 to 4,427 um2. It was stopped
at the clock tree.

The count never exceeds four, so the check became "not full, or the beat pops
a word from this column", the same function with the pop one gate from the
issue. Placed in a second worktree (run 97), the top's worst path went back to
``m_axis_tdata`` at +123.6 ps, with ``buffer_read`` at +137 ps. That RTL is
release 1.4's.

The first layout of release 1.4 (run 97)
----------------------------------------

The top went from synthesis to its final database in 46 minutes on eight
threads, from run 97's placement onwards: +77.5 ps after the clock tree,
-14.1 ps at global route and +16.7 ps once repaired there, and +36.6 ps
setup, +5.4 ps hold on the extracted wires at the end of the routed repair
(the flow's own timing, at 983.04 MHz). The worst path is now
``m_axis_tready`` to ``m_axis_tdata``, as in release 1.0. The tile was built
again from the same inputs and gave the same netlist and layout.

``make grade-timing GRADE_TIMING=before`` timed this top at the grade's
period with the tile's views::

    timing_groups: cgra_top SS setup: 14 of 15484 endpoints failing, 43 under 15 ps with 108 cells on them
    timing_groups: cgra_top FF hold: 0 of 15402 endpoints failing, 159 under 15 ps with 22 cells on them

Twelve of the 14 start at ``m_axis_tready`` (worst -11.1 ps) and two are
register to register (worst -8.7 ps). The grade top's goals in
``signoff/cgra_top_1044.toml`` are bounded from these figures: at most 108
cells resized or moved, 10 added and 1,416 nets rerouted. The tile's timing at
the grade equals that of ``runs/12-grade-1044.rst``, step 1, so its goals
stand. The grade's ECO swapped 5 of the top's cells to SLVT, and its repair
passes changed nothing.

Both tiles gave SIGNOFF PASS. The grade top failed one item::

    FAIL  clocks       14 of 16 items passed, 302 s
            fail slew/func/TT: 60.256 ps (at most 60), u_register_map.state[3]_reg/CLK; 4 of 5935 pins over

The four pins are flops of the register map on one leaf of the register
clock tree, ``clkbuf_leaf_103_clock_registers_west`` (``BUFx8``, 21 flops),
with 69.4 ps at SS and 60.3 ps at TT. The flow balances the tile branches to
60 ps at SS but never looked at the register-tree leaves, and a flop's clock
pin sees about 0.87 of its SS slew at TT. Every other item of the grade
top's sign-off passed, among them the slack, frozen, bench and gatesim
items. The release 1.4 top's sign-off was stopped, since it shares the tree.

``make signoff-cgra_top`` ran the tile's sign-off again first, because the
parts are phony prerequisites of each other, and so cost 15 minutes.

Release 1.4 and 1.5 (run 98)
----------------------------

``flow/cgra_top/clock_leaves.tcl`` now runs in the top's routed repair stage,
after the tile branches and before setup and hold repair, and sizes up each
register-tree leaf buffer whose flops see more than 66 ps at SS::

    Clock: leaf clkbuf_leaf_103_clock_registers_west from BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L, flop slew 63.7 ps at SS
    Clock: 1 register-tree leaves sized up

The routed repair and the final stage ran again (13 minutes), and then one
``make -j3 THREADS=8 SIGNOFF_CORES=5 signoff`` in the same folder, from 21:28
to 22:22, which also built the grade. Its summary::

    SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cgra_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cgra_tile_1044: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cgra_top_1044: 31 passed; not applicable: antenna, rebuilt, faults
      PASS checks, checks_1044, floorplan, handoff, crossing
      PASS every one of the 8 project checks on release 1.4 and on release 1.5
    FAIL signoff: cgra_top

The only failure is the record of release 1.0's top in ``runs/signoff.csv``::

    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.048213, recorded as 0.069044 (within 0.0203)

Every limit of release 1.4's top is met. Its setup slack is 20.8 ps below
release 1.0's, because its placement differs, and the tolerance is 2% of the
period. Both tops' sign-offs then ran again with ``--record`` into the same
folders and logs, and ``make signoff-summary`` read the parts once more::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cgra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cgra_top_1044: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS signoff: 4 configurations SIGNOFF PASS, every part and check passed

The recorded figures are those of the first pass: setup +48.21 ps and
+6.38 ps, hold +5.95 ps at both periods.

=================================  ===============  ===============
figure (sign-off, run 98)          release 1.4      release 1.5
=================================  ===============  ===============
period                             1017.25 ps       957.414 ps
setup slack at SS, tile / top      +4.38 / +48.21   +6.27 / +6.38
hold slack at FF, tile / top       +1.88 / +5.95    +1.88 / +5.95
worst path of the top              m_axis_tready    stream output
clock slew at TT, top              57.6 ps          57.6 ps
grade ECO, tile / top              --               13 / 5 swapped
power of the workload, tile / top  2.2785 / 143.38  2.4067 / 149.93 mW
static drop, tile + top            2.411%           2.527%
flat setup, hold (array paths)     +97.3, +46.4 ps  +38.5, +46.4 ps
=================================  ===============  ===============

Against release 1.1 the top's setup slack at 983.04 MHz falls from +68.86 to
+48.21 ps, its power of the workload rises from 143.22 to 143.38 mW, and the
grade's from 149.75 to 149.93 mW. At the grade the worst path of the top is
the stream output's read issue, from ``head_mask`` to ``buffer_read``.

Not run: ``signoff run --release`` on the four configurations, and a clean
``make signoff`` in a new clone with an empty ``build/``. ``.ci/run`` in a
fresh clone of the build's commit, with an empty HOME, passed 20 of 20 checks
in about 13 minutes, beside the record runs. The tile-pin spread
at FF is 10.9 ps (5.7 ps at SS), since the branches are balanced at SS only.
