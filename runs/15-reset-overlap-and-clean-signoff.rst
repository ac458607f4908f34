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
