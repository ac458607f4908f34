=================
Integration notes
=================

Kiltimagh-CGRA is delivered to chip integration as one hard block,
``cgra_top``. It holds eight placed copies of the hard tile ``cgra_tile`` and
14 SRAM macros, and the SoC places two instances of it, one in each subsystem,
both from the same views. The block runs on the compute clock ``clk`` at
983.04 MHz and the configuration clock ``cfg_clk`` at 200 MHz, takes operands
on a 256-bit AXI4-Stream and returns results on a 128-bit AXI4-Stream, and is
programmed through a request and acknowledge register port. The stream hub of
each subsystem abuts the block's south edge, where every port sits.

These notes describe release 1.1 at 983.04 MHz, release 1.2, its speed
grade at 1,044.48 MHz, and release 1.3, the power recovery of release 1.2 at
the same grade (see the changes in releases 1.1, 1.2 and 1.3 below). The
figures below name the run that made them (see ``runs/runs.rst``). Run 45 is
release 1.0's build and run 46 its release runs. Run 49 is release 1.1's build:
``make -j3 signoff`` in a checkout whose ``build/`` started empty, which built
the tile, release 1.0's top and the ECO, signed all three off and ran the
project's checks on release 1.1, the hand-off views and the crossing bench. Run
50 is the release runs of the tile and the ECO. Runs 51 to 61 made release 1.2
in the development build folder (see ``runs/12-grade-1044.rst``). Run 67 is
its clean build, one invocation of ``make -j3 signoff`` in a checkout whose
``build/`` started empty, and run 68 its release runs in that build's folder;
runs 62 to 64 were an earlier clean build in two invocations, with the same
figures. Runs 70 to 78 made release 1.3 in the development build folder (see
``runs/13-power-recovery.rst``), and run 80 is its clean build, one invocation
of ``make -j3 signoff`` in a checkout whose ``build/`` started empty. Run 88 is
one such invocation that signs off release 1.1 again beside release 1.3 and
runs the project's checks on both (``runs/14-bench-resets.rst``), and run 89
the release runs of both in its folder. Run 91 is the same invocation of a
later commit, whose netlists and figures equal run 88's and whose summary
ends OPEN on release 1.3's power goal, and run 93 its release runs
(``runs/15-reset-overlap-and-clean-signoff.rst``). The ports,
pins, outline and supply pins of releases 1.1 to 1.3 are release 1.0's, so the
tables below that run 45 generated hold for all four.

Outline and placement
=====================

The block is a rectangle of 334.368 x 212.49 um (71,050 um2 in run 45), with
its origin at the south-west corner. The LEF abstract gives the same outline,
the pins and the blockages.

Place the origin on a grid of 0.432 um across and 2.16 um up. This keeps the
block's sites, rows and the M5 tracks of its pins on the SoC's own, and it is
the grid on which the block places its tiles.

.. list-table:: Orientations
   :header-rows: 1
   :widths: 12 88

   * - orientation
     - use
   * - R0
     - As built. DRC, LVS, timing and the drop analysis were run in this
       orientation only.
   * - MX
     - Legal. The port edge moves to the north and the bit order from west to
       east is kept, so it serves a subsystem whose hub sits north of the
       block. No check has been run on the mirrored block.
   * - MY, R180
     - Not for use. The bit order of every bus is reversed against the hub's.
   * - R90, R270
     - Not allowed. The kit's rules fix the direction of fins and gates, which
       a quarter turn would rotate.

Inside its outline the abstract blocks M1 to M7 everywhere, and the block's
supply mesh takes M8 and M9, so you must route no chip signal across it.
Keep the chip's standard cells 1.08 um from the west and east edges and
0.54 um from the north and south edges, the same halo that the block keeps
around its own macros. The hub's cells may come to 0.54 um from the south
edge, and its port wires cross that gap on M5.

Ports
=====

Every port is on the south edge on M5, 24 nm wide and 200 nm deep from the
edge, on the M5 tracks and at least two tracks (96 nm) apart. The table is
generated from the final database of run 45 and gives each port's centre,
measured from the west corner of the south edge. Each bus runs from bit 0 at
the west end, in the hub's bit order. The scan buses are the exception, with
chains 0 to 15 under the columns that they pass and chains 16 to 20 beside
``clk``.

The budgets are the block's port delays in ps against the mean arrival of the
named clock at the block's registers, as its constraints state them (maximum /
minimum). For an input, they are the latest and earliest time after that
arrival at which the port changes. For an output, they are the part of the
period that the outside needs before the capturing edge, and the hold time that
it needs after it. A dash marks a port without a budget in that mode. The
hand-off SDC states the same budgets against the clock ports. It adds the
clock's arrival at the register from which the block's constraints count them,
late at SS to the maximum and early at FF to the minimum, and its header gives
both figures.

.. port table begin
.. Generated by flow/handoff/port_table.tcl from 6_final.odb of cgra_top and its hand-off budgets.
.. Do not edit by hand: make port-table rewrites it.

=========================  ===  =====  ==============================  ===========  ================  ================
port                       dir  layer  x (um)                          bit order    func (ps)         shift (ps)
=========================  ===  =====  ==============================  ===========  ================  ================
``s_axis_tdata[63:0]``     in   M5     38.700 to 44.748, step 0.096    0 at west    410 / 0 clk       4000 / 0 clk
``scan_in[0]``             in   M5     44.844                          --           410 / 0 clk       4000 / 0 clk
``scan_out[0]``            out  M5     44.940                          --           410 / 0 clk       4000 / 0 clk
``scan_in[1]``             in   M5     45.036                          --           410 / 0 clk       4000 / 0 clk
``scan_out[1]``            out  M5     45.132                          --           410 / 0 clk       4000 / 0 clk
``scan_in[2]``             in   M5     45.228                          --           410 / 0 clk       4000 / 0 clk
``scan_out[2]``            out  M5     45.324                          --           410 / 0 clk       4000 / 0 clk
``scan_in[3]``             in   M5     45.420                          --           410 / 0 clk       4000 / 0 clk
``scan_out[3]``            out  M5     45.516                          --           410 / 0 clk       4000 / 0 clk
``m_axis_tdata[31:0]``     out  M5     67.788 to 70.764, step 0.096    0 at west    410 / 0 clk       4000 / 0 clk
``m_axis_tdata[63:32]``    out  M5     96.444 to 99.420, step 0.096    32 at west   410 / 0 clk       4000 / 0 clk
``s_axis_tdata[127:64]``   in   M5     122.076 to 128.124, step 0.096  64 at west   410 / 0 clk       4000 / 0 clk
``scan_in[4]``             in   M5     128.220                         --           410 / 0 clk       4000 / 0 clk
``scan_out[4]``            out  M5     128.316                         --           410 / 0 clk       4000 / 0 clk
``scan_in[5]``             in   M5     128.412                         --           410 / 0 clk       4000 / 0 clk
``scan_out[5]``            out  M5     128.508                         --           410 / 0 clk       4000 / 0 clk
``scan_in[6]``             in   M5     128.604                         --           410 / 0 clk       4000 / 0 clk
``scan_out[6]``            out  M5     128.700                         --           410 / 0 clk       4000 / 0 clk
``scan_in[7]``             in   M5     128.796                         --           410 / 0 clk       4000 / 0 clk
``scan_out[7]``            out  M5     128.892                         --           410 / 0 clk       4000 / 0 clk
``scan_en``                in   M5     165.516                         --           --                --
``scan_in[19:16]``         in   M5     165.612 to 165.900, step 0.096  16 at west   410 / 0 clk       4000 / 0 clk
``scan_in[20]``            in   M5     165.996                         --           2500 / 0 cfg_clk  4000 / 0 cfg_clk
``scan_out[19:16]``        out  M5     166.092 to 166.380, step 0.096  16 at west   410 / 0 clk       4000 / 0 clk
``scan_out[20]``           out  M5     166.476                         --           2500 / 0 cfg_clk  4000 / 0 cfg_clk
``rst_n``                  in   M5     166.572                         --           410 / 0 clk       4000 / 0 clk
``s_axis_tvalid``          in   M5     166.668                         --           410 / 0 clk       4000 / 0 clk
``s_axis_tready``          out  M5     166.764                         --           410 / 0 clk       4000 / 0 clk
``m_axis_tvalid``          out  M5     166.860                         --           410 / 0 clk       4000 / 0 clk
``m_axis_tuser``           out  M5     166.956                         --           410 / 0 clk       4000 / 0 clk
``m_axis_tready``          in   M5     167.052                         --           410 / 0 clk       4000 / 0 clk
``clk``                    in   M5     167.148                         --           --                --
``cfg_clk``                in   M5     167.244                         --           --                --
``cfg_rst_n``              in   M5     167.340                         --           2500 / 0 cfg_clk  4000 / 0 cfg_clk
``cfg_req``                in   M5     167.436                         --           2500 / 0 cfg_clk  4000 / 0 cfg_clk
``cfg_write``              in   M5     167.532                         --           2500 / 0 cfg_clk  4000 / 0 cfg_clk
``cfg_addr[11:0]``         in   M5     167.628 to 168.684, step 0.096  0 at west    2500 / 0 cfg_clk  4000 / 0 cfg_clk
``cfg_wdata[31:0]``        in   M5     168.780 to 171.756, step 0.096  0 at west    2500 / 0 cfg_clk  4000 / 0 cfg_clk
``cfg_ack``                out  M5     171.852                         --           2500 / 0 cfg_clk  4000 / 0 cfg_clk
``cfg_rdata[31:0]``        out  M5     171.948 to 174.924, step 0.096  0 at west    2500 / 0 cfg_clk  4000 / 0 cfg_clk
``s_axis_tdata[191:128]``  in   M5     205.452 to 211.500, step 0.096  128 at west  410 / 0 clk       4000 / 0 clk
``scan_in[8]``             in   M5     211.596                         --           410 / 0 clk       4000 / 0 clk
``scan_out[8]``            out  M5     211.692                         --           410 / 0 clk       4000 / 0 clk
``scan_in[9]``             in   M5     211.788                         --           410 / 0 clk       4000 / 0 clk
``scan_out[9]``            out  M5     211.884                         --           410 / 0 clk       4000 / 0 clk
``scan_in[10]``            in   M5     211.980                         --           410 / 0 clk       4000 / 0 clk
``scan_out[10]``           out  M5     212.076                         --           410 / 0 clk       4000 / 0 clk
``scan_in[11]``            in   M5     212.172                         --           410 / 0 clk       4000 / 0 clk
``scan_out[11]``           out  M5     212.268                         --           410 / 0 clk       4000 / 0 clk
``m_axis_tdata[95:64]``    out  M5     234.828 to 237.804, step 0.096  64 at west   410 / 0 clk       4000 / 0 clk
``s_axis_tdata[255:192]``  in   M5     288.828 to 294.876, step 0.096  192 at west  410 / 0 clk       4000 / 0 clk
``scan_in[12]``            in   M5     294.972                         --           410 / 0 clk       4000 / 0 clk
``scan_out[12]``           out  M5     295.068                         --           410 / 0 clk       4000 / 0 clk
``scan_in[13]``            in   M5     295.164                         --           410 / 0 clk       4000 / 0 clk
``scan_out[13]``           out  M5     295.260                         --           410 / 0 clk       4000 / 0 clk
``scan_in[14]``            in   M5     295.356                         --           410 / 0 clk       4000 / 0 clk
``scan_out[14]``           out  M5     295.452                         --           410 / 0 clk       4000 / 0 clk
``scan_in[15]``            in   M5     295.548                         --           410 / 0 clk       4000 / 0 clk
``scan_out[15]``           out  M5     295.644                         --           410 / 0 clk       4000 / 0 clk
``m_axis_tdata[127:96]``   out  M5     317.916 to 320.892, step 0.096  96 at west   410 / 0 clk       4000 / 0 clk
=========================  ===  =====  ==============================  ===========  ================  ================

.. port table end

``m_axis_tready`` is the one input that does not go straight into a register.
It drives the load enable of the result output register, so the hub must
deliver it within its 410 ps budget, and no register may be added on its way.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. Inside, the tiles carry M1
and M2 rails and M4 and M5 straps, and the band under the array carries M1 and
M2 rails and M5 straps. A mesh on M8 and M9 covers the whole block and drops
onto the tiles' M5 straps and the band's. The LEF's supply pins are the M8 and
M9 straps of this mesh, and nothing else. The table gives them as the final
database has them.

.. supply table begin
.. Generated by flow/handoff/port_table.tcl from 6_final.odb of cgra_top (the supply pins' straps).
.. Do not edit by hand: make port-table rewrites it.

===  =====  ===========  =====  =======================  ============  =======================
net  layer  runs         count  width and pitch          first centre  span along the strap
===  =====  ===========  =====  =======================  ============  =======================
VDD  M8     west-east    35     2.000 um every 6.000 um  y = 5.080 um  x = 0.864 to 333.084 um
VDD  M9     south-north  55     2.000 um every 6.000 um  x = 4.432 um  y = 4.080 to 210.080 um
VSS  M8     west-east    36     2.000 um every 6.000 um  y = 2.080 um  x = 0.432 to 332.892 um
VSS  M9     south-north  56     2.000 um every 6.000 um  x = 1.432 um  y = 1.080 to 211.886 um
===  =====  ===========  =====  =======================  ============  =======================

The VSS strap on M8 at y = 211.636 um is 0.500 um wide.

.. supply table end

You connect the SoC's supply to the M9 straps from above. The static drop
inside the block is allowed 3% per rail, which the specification shares out
as 1% to the tile and 2% to the top. The chip's grid down to the M9 straps is
not in that figure and must be counted on top.

The drop figures assume that the SoC's bumps land on the block's M9 straps at a
pitch of 50 um for each rail. VDD bumps sit at (25 + 50i, 25 + 50j) um from the
block's origin, and VSS bumps are offset from them by 25 um in both axes, so
the two rails form a checkerboard. Each bump's 16 um pad feeds every M9 strap of
its rail under it, at three points on each strap (the pad's centre and 6 um to
either side), and these points are the power sources of the sign-off
configuration, which the floorplan stage writes from the straps that it builds.
Bumps centred on the block's edge are not counted, because they may serve the
neighbouring block. With this pattern the VSS bumps fall along the north edge
of the SRAM band and none over its west end, which is the worst case for the
band, where most of the current is drawn. The two instances may meet the SoC's
bump grid at different offsets, so the grid is sized for this worse offset, and
you must give each instance at least this bump density on both rails.

Sign-off run 45 finds a static drop of 1.88% (13.2 mV) on VSS at the top, at
``u_result_buffer_c0``, and 1.01% (7.1 mV) on VDD, at
``u_operand_buffer_t7``, both within the top's 2% share. The tile drops 0.36%
on VDD and 0.53% on VSS, so the two levels sum to 1.37% on VDD and 2.41% on
VSS, within 3%. The band's SRAMs stand clear of the block's west end, where no
VSS bump lies within 50 um. A bump pattern with less density than the one
above has not been analysed, and the VSS margin of 0.59% is small.

Clocks
======

=============  ===============  ==========  ==============================================
clock          frequency        period      domain
=============  ===============  ==========  ==============================================
``clk``        983.04 MHz       1017.25 ps  array, streams, feeders, buffers, loader
               1,044.48 MHz     957.414 ps  the same, in release 1.2
``cfg_clk``    200 MHz          5000 ps     register port front end
=============  ===============  ==========  ==============================================

The two clocks are asynchronous. In the ``shift`` mode both run at 100 MHz.
``clk`` enters at x = 167.148 um, in the middle of the south edge, and
``cfg_clk`` one port to the east of it.

Balance the stream hub's clock to the block's insertion delay from ``clk`` to
the registers of its stream ports, which are the top's own registers. The
port budgets count from the mean of that arrival. The figures below were
measured by ``make handoff`` on release 1.1's final database (run 48), with extracted
parasitics, 5% OCV and no driving cell at the clock port.

===========  ====================  ========  ========
clock        mean arrival at       SS        FF
===========  ====================  ========  ========
``clk``      the top's registers   333.4 ps  206.8 ps
``cfg_clk``  the top's registers   50.2 ps   31.1 ps
===========  ====================  ========  ========

The array's registers are reached later than the top's, from 356.5 to
415.2 ps at SS in the flat timing of both levels (``make check-flat-timing`` on
release 1.1 in run 48), within the limit of 595 ps. The flat spread at FF has not been
measured.

Only the register port crosses between the clocks. Its request and its
acknowledge each pass a two-flop synchronizer into the other clock, in a
four-phase handshake. The front end holds the address, write data and write
flag steady from the rise of its request until the acknowledge returns, and
they are loaded in ``clk`` on the synchronized request. The read data stay
steady from the rise of the acknowledge until the request falls, and are loaded
into ``cfg_rdata`` on the synchronized acknowledge. The constraints bound every
crossing path by one ``clk`` period (1017.25 ps, and 957.414 ps in release 1.2,
without clock latency) and check no hold on it. You need no constraint of your
own between the clocks beyond keeping them asynchronous.

Resets
======

Both resets are synchronous and active low, and each must be asserted and
released synchronously to its own clock. Each clears its own domain only, and
either may be applied alone.

============== =========== ========================================================= ===============================
reset          clock       what it does alone                                        minimum length
============== =========== ========================================================= ===============================
``rst_n``      ``clk``     Stops the array, empties the operand and result           22 ``clk`` cycles (22.03 ns);
                           buffers, idles both streams and clears status, feeder     23 in release 1.2 (21.91 ns)
                           and control registers and every PE. The SRAM contents,
                           and so the context banks' images, are kept.
``cfg_rst_n``  ``cfg_clk`` Resets the register port's front end only. A running      3 ``cfg_clk`` cycles (15 ns)
                           kernel and both streams go on.
============== =========== ========================================================= ===============================

``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the first ``clk`` edge at
which ``rst_n`` is sampled low, and ``cfg_ack`` from the first ``cfg_clk``
edge at which ``cfg_rst_n`` is sampled low. A register access that meets
``rst_n`` is acknowledged exactly once, and whether ``cfg_ack`` rises before or
after ``rst_n`` ends tells the host whether it acted before or after the reset.
An access that meets ``cfg_rst_n`` must be repeated. The interface
specification gives the outcome of every transfer in flight, and the
specification derives both lengths. The testbench holds each reset for exactly
its minimum at the period of the run: ``rst_n`` for 22 cycles in the runs of
releases 1.0 and 1.1 at 983.04 MHz, and 23 in those of releases 1.2 and 1.3 at
1,044.48 MHz.

Scan
====

The block has 21 scan chains and one scan enable. ``scan_en`` at 1 selects the
scan input of every flop and lets every clock gate pass, and you hold it at 0
in functional operation. Shift runs at 100 MHz on both clocks. Each scan cell
has only an inverting output, so the data inverts at every flop of a chain.

=================  =============  ===========  ======  =================================================
chains             ports          clock        flops   path
=================  =============  ===========  ======  =================================================
4c + i, c = 0..3,  ``scan_in``,   ``clk``      2,234   chain i of the bottom tile of column c, then of
i = 0..3           ``scan_out``                        the top tile, each 1,117 flops
16 to 19           ``scan_in``,   ``clk``      1,462   the top's own compute-clock flops, by location
                   ``scan_out``
20                 ``scan_in``,   ``cfg_clk``  87      the top's own configuration-clock flops
                   ``scan_out``
=================  =============  ===========  ======  =================================================

The longest chains take 2,234 shift cycles, 22.3 us at 100 MHz. The lengths
are those of ``make check-scan-shift`` in run 45, which shifts a pattern
through every chain of both levels, and of the floorplan check of the top. In the ``shift`` mode the scan ports have 4 ns of
the period outside the block on each side. In the ``func`` mode the
compute-clock chains take the stream budgets and chain 20 the register port's.

No mode times a change of ``scan_en``: sign-off holds it at 0 in ``func`` and
at 1 in ``shift``, and the flow's own constraints leave it untimed. You change
``scan_en`` only with both clocks stopped, at least 5 ns (half a shift period)
after the last rising edge and before the next one. ``scan_en`` reaches the
farthest flop, in a top-row tile through the bottom tile's ``scan_en_out``, in
about 3.6 ns at SS (a timing run on the earlier top with the current tile
netlist, outside the sign-off), so the 5 ns leave about 1.4 ns. The scan shift
simulation asserts this rule on its own stimulus, around a capture pulse
between two shifts.

SRAMs
=====

=======================  =========  ============================================
macro                    count      use
=======================  =========  ============================================
``fakeregfile_128x64``   12         8 operand buffers (``u_operand_buffer_t*``)
                                    and 4 result buffers (``u_result_buffer_c*``)
``fakeram_256x64``       2          context banks (``u_context_bank*``)
=======================  =========  ============================================

Both macros come from the ASAP7 platform with a LEF and one typical Liberty
view (in ns), which serves every corner, and with no layout. The block's GDS
therefore holds them as empty cells, and the chip's merge must supply their
layout. The project simulates them with its own models in ``rtl/models``.

Every figure that rests on these views is an estimate. That covers timing
through an SRAM pin (derated by 10% each way in the constraints), the hold
lead of the SRAM clock branch, the arcs of the top's Liberty model that pass
through an SRAM, the SRAMs' power in the power and drop analysis, and the drop
in the SRAM band. The power check takes each SRAM's power from its Liberty on
the workload's activity and adds the fixed 2.5 mW that the limits give each
SRAM: in release 1.2 (run 67) the 14 SRAMs take 75.36 mW by their Liberty and
35.0 mW as the fixed share, 110.36 mW in all, 7.88 mW an SRAM on average (see
``runs/13-power-recovery.rst``, step 1).

Hand-off files
==============

``make handoff`` writes the views of both levels under
``build/handoff/LEVEL/`` from each level's final database, lists them in
``build/handoff/manifest.txt``, and reads each level back into OpenROAD. You
integrate ``cgra_top``, and the tile's views let you read its netlist and
layout flat.

========================  ==========================================================
file                      contents
========================  ==========================================================
``LEVEL.gds``             merged layout, the flow's final GDS
``LEVEL.lef``             abstract: signal pins with their layers, blockages on M1 to
                          M5 (tile) or M1 to M7 (top), supply pins on the tile's M5
                          straps or the top's M8 and M9 mesh
``LEVEL_SS.lib``          timing model at SS (0.63 V, 100 C)
``LEVEL_TT.lib``          timing model at TT (0.7 V, 25 C)
``LEVEL_FF.lib``          timing model at FF (0.77 V, 0 C)
``LEVEL.v``               gate-level netlist without supplies, taps, fillers and decaps
``LEVEL_supply.v``        netlist with supply pins and every instance, for LVS
``LEVEL.spef``            extracted parasitics
``LEVEL.func.sdc``        functional constraints against the clock ports
``LEVEL.shift.sdc``       scan shift constraints against the clock ports
``manifest.txt``          each file's SHA-256, its stage and the commit of its sources
========================  ==========================================================

ASAP7 has one set of extraction rules, so the one SPEF serves SS, TT and FF.
Each timing model is written in a session of its own, from the extracted
parasitics and the functional SDC, which sets no driving cell on the clock
ports. The models see the paths to and from the ports only. Time the chip flat
with both levels' netlists and SPEF where the paths inside the block matter.

The read-back reads the LEF on the kit's views, the three Liberty models, the
netlist linked on them, the SPEF onto the netlist at each corner and the SDC
of each mode. It links the supply netlist on the LEF views and reads the GDS
in KLayout. It fails on any error or warning, on a name in the SDC that
matches nothing, on a loaded net without parasitics, on an open supply pin,
and where the LEF, the Liberty and the netlist disagree on a port or the LEF's
layers differ from those above. ``make handoff-readback-bad`` shows it failing
on a tile Liberty cut in half and on an SDC that names a missing port.

On release 1.1's views (run 48) the read-back passed at both levels. With the
hand-off SDC on the top's netlist and SPEF it found a worst setup slack of
+68.9 ps at SS and a worst hold slack of +5.1 ps at FF in the ``func`` mode. For the tile it found
+6.3 ps and +1.9 ps, against +4.4 ps and +1.9 ps in the tile's sign-off,
whose constraints drive the clock port with a ``BUFx4``.

Changes in release 1.1
======================

Release 1.1 changes one rule of the register map, described under the rules
on STATUS.done in ``doc/interface.rst``. Once a START is performed,
STATUS.done reads 0 until the kernel that the START began is done. In release
1.0 a done of the previous kernel that fell at the START's edge or one of the
three edges after it was set after the START had cleared it, and read 1 while
the new kernel ran. Software that polls done after a START can take release
1.1's done as the new kernel's without waiting for the previous kernel first.

The change is a functional ECO on release 1.0's routed top. The ports, the
pins, the outline, the supply pins, the clock tree and the tile are those of
release 1.0, so the abstract's pins and blockages and the pin plan above stand
as they are. The netlist, the GDS, the SPEF and the timing models of the top
are new. The table gives the sign-off figures of both releases from the same
build (run 49), in which release 1.0's top was built from the repeatable flow.

=============================  ===============  ===============
figure (sign-off, run 49)      release 1.0      release 1.1
=============================  ===============  ===============
setup slack at SS              +68.5 ps         +68.9 ps
hold slack at FF               +5.1 ps          +5.1 ps
cells as placed                29,686           29,706
cell area                      4,393.2 um2      4,394.8 um2
wire length                    292,753 um       292,990 um
power of the workload          143.2 mW         143.2 mW
static drop, VDD and VSS       1.01%, 1.88%     1.01%, 1.88%
=============================  ===============  ===============

Nothing that you place, route or connect to changes. The power and the drop
are the same to the figures given, and the hold slack differs by 0.06 ps.

Changes in release 1.2
======================

Release 1.2 is a speed grade of release 1.1 for the SoC's faster bin. It runs
``clk`` at 1,044.48 MHz (957.414 ps), 34 times the 30.72 Msps sample rate, with
release 1.1's function. Every other constraint stays as it is: ``cfg_clk`` at
200 MHz, scan shift at 100 MHz, the stream budgets of 410 ps and the register
port's of 2.5 ns, the skew and insertion limits and the hold budgets.

The grade is a timing ECO on release 1.1's routed tile and top. 13 cells of the
tile are swapped to their SLVT twins in place, in the same footprint, and
nothing moves. The top needed no change of its own. The ports, the pins, the
outline, the supply pins, the grid and the clock tree are release 1.1's, so
the tables above stand, and the hand-off LEF of each level is release 1.1's
(both equal run 49's byte for byte). The netlists of the tile, the GDS, the
SPEF, the SDC and the timing models of both levels are new, and the hand-off
SDC states the grade's period. The top's netlist is release 1.1's. The table
compares the sign-off figures: release 1.1 from run 49 at 983.04 MHz, and
release 1.2 from runs 54 and 58 at 1,044.48 MHz, which the clean build of run
63 gives again.

=============================  ===============  ===============
figure (sign-off)              release 1.1      release 1.2
=============================  ===============  ===============
period                         1017.25 ps       957.414 ps
setup slack at SS, tile        +4.4 ps          +6.3 ps
hold slack at FF, tile         +1.9 ps          +1.9 ps
setup slack at SS, top         +68.9 ps         +9.0 ps
hold slack at FF, top          +5.1 ps          +5.1 ps
SLVT cells, tile / top         0 / 6            13 / 6
power of the workload, tile    2.28 mW          2.41 mW
leakage at TT, tile            38.9 uW          39.1 uW
power of the workload, top     143.2 mW         149.8 mW
leakage at TT, top's cells     1.84 mW          1.84 mW
static drop, tile VDD / VSS    0.36% / 0.53%    0.38% / 0.56%
static drop, top VDD / VSS     1.01% / 1.88%    1.06% / 1.96%
=============================  ===============  ===============

The workload's power grows with the clock, and the leakage barely moves: each
tile holds 13 SLVT cells more, 104 in the array. The top's figure includes its
macros, the tiles and the SRAMs (124.2 mW in release 1.1 and 129.6 mW in
release 1.2). In release 1.2 the SRAMs take 110.36 mW: 75.36 mW that their
Liberty gives on the workload and 35.0 mW, the fixed 2.5 mW for each of the 14
that the limits add; the tiles take 8 x 2.41 mW and the top's own cells
20.15 mW. The
top's own leakage does not change, since none of its cells did. The drop
rises with the power and stays within 3% on both rails, split as 0.8% for the
tile and 2.2% for the top at the grade. Hold is the same at both grades, since
a hold check does not depend on the period. The minimum length of ``rst_n``
keeps its time, 2 ``clk`` and 4 ``cfg_clk`` cycles, which at the grade's
period rounds up to 23 ``clk`` cycles instead of 22 (see Resets).

Changes in release 1.3
======================

Release 1.3 is a power recovery of release 1.2 at the same grade, 1,044.48 MHz,
with release 1.1's function and release 1.2's constraints. Cells of each level
with setup slack to spare move to a higher threshold voltage in place (LVT to
RVT, and a few SLVT to LVT), each where every pin of the cell and of its
drivers keeps 10 ps of setup slack at SS and 5 ps of hold slack at FF. A Vt
twin has the same footprint and pins, so no cell moves and no wire changes.
The clock tree, the ports, the pins, the outline, the supply pins and the grid
are release 1.2's, and so is the hand-off LEF of each level. The netlists (new
masters only), the GDS, the SPEF and the timing models of both levels are new;
the SDC is release 1.2's. The table compares the sign-off figures of release
1.3's clean build (run 80; leakage at SS from run 83) with release 1.2's
(run 67).

=============================  ===============  ===============
figure (sign-off)              release 1.2      release 1.3
=============================  ===============  ===============
cells at a higher Vt, tile     --               17,313 of 22,030
cells at a higher Vt, top      --               25,739 of 29,526
setup slack at SS, tile        +6.27 ps         +6.44 ps
hold slack at FF, tile         +1.88 ps         +7.35 ps
setup slack at SS, top         +9.02 ps         +10.06 ps
hold slack at FF, top          +5.08 ps         +12.06 ps
power of the workload, tile    2.4061 mW        2.3371 mW
leakage at TT, tile            39.1 uW          12.6 uW
leakage at SS, 100 C, tile     285 uW           99 uW
leakage at SS, 100 C, top's    307 uW           63 uW
power of the top's own cells   20.148 mW        19.374 mW
power of the workload, top     149.75 mW        148.42 mW
static drop, tile VDD / VSS    0.38% / 0.56%    0.38% / 0.56%
static drop, top VDD / VSS     1.06% / 1.96%    1.05% / 1.96%
=============================  ===============  ===============

The top's power includes its SRAMs (110.36 mW in release 1.2 and 110.35 mW in
release 1.3: their Liberty's
power on the workload and the fixed 2.5 mW each) and its eight tiles. Nothing
that you place, route or connect to changes. The hold slack grows at both
levels, since the slower cells lengthen the short paths too. The recovery's
target, 5% less power at each level, is not met: the clock network, which
stays as it is, takes 47% of the tile's power and 23% of the top's own, and
the Vt lever's bound is under 4% (see ``runs/13-power-recovery.rst``).

Open items
==========

No sign-off item is open in release 1.0, 1.1 or 1.2. Release 1.2's views come
from a clean build in one invocation (run 67), whose release runs pass (run
68). In release 1.3, the recovery's target of 5% less power at each level is
open (see ``signoff/pending``), so its sign-offs are OPEN and its release runs
(run 82) fail on that target alone (at the top, also on the ``levels`` item
that follows the tile's verdict); its views come from its clean build (run
80). These parts of the analysis were not run and stay with you: the block in
the MX orientation, the flat clock spread at FF, the drop under a sparser bump
pattern than the one above, and every figure that rests on the typical-only
SRAM views.

What you provide
================

For each instance you provide the following:

- ``clk`` at 983.04 MHz, or 1,044.48 MHz with releases 1.2 and 1.3, balanced to the
  insertion delay above, and
  ``cfg_clk`` at 200 MHz, asynchronous to it.
- ``rst_n`` and ``cfg_rst_n``, synchronous to their clocks and held for at
  least their minimum lengths.
- The stream hub at the south edge, meeting the port budgets, and a register
  port host that follows the four-phase handshake.
- The scan connections and ``scan_en``, with both clocks at 100 MHz during
  shift.
- The supply on the M9 straps.
- The SRAM layouts for the chip's merge.
