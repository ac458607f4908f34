=============
Design review
=============

Before design work, the plan of Kiltimagh-CGRA was checked against the
requirements by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each fault that could be shown with
a failing case is listed below, with its fix, the test or run that covers it
and its result. The specification and the interface document describe the
design as fixed.

R16 to R18 were found later, by testbench runs on the RTL and by the first
synthesis and placement of the tile, and R19 and R20 after release 1.3, by
directed runs at the register port and the result path.

Bench runs are named by their ``+test`` argument. Runs 27 and 29 are the
whole sign-off runs of the tile and the top, and each ran all eleven bench
runs on the RTL. A result names the run or the record that gave it (see the
table of runs). A row marked open has no recorded result yet, or a result that
does not meet its target.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 19 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - ``m_axis_tready`` is used only through a register. When the hub lowers
       it for one cycle, a beat is lost or sent twice, or the output runs at
       half rate.
     - serious
     - ``m_axis_tready`` drives the output register's load enable directly,
       with a small queue ahead of it. About 550 ps remain after its 410 ps
       input delay.
     - ``+test=backpressure`` (random ready, scoreboard for lost and repeated
       beats), ``+test=workload`` (ready held high)
     - Both pass in runs 27, 29, 36 and 38, and the workload sends 1.0 output
       beat a cycle. The top's setup passes at +39.3 ps in run 38.
   * - R2
     - The kit's bank model ORs each write into a memory that starts unknown,
       so a first kernel reads back X and a second one the OR of both. The
       bank has no write mask, and the register port writes 32 bits.
     - serious
     - Own models of both SRAMs with plain writes. The register port holds the
       even word and writes the 64-bit bank word with the odd one. A lone odd
       write, a reversed order and ``rst_n`` between the halves have stated
       outcomes.
     - ``+test=regport`` (fresh bank, reload with another kernel, reversed and
       partial orders, reset between the halves)
     - Passes in runs 27 and 29.
   * - R3
     - The output halves are tied to column pairs. A kernel whose results all
       come from column 0 never fills bits 127 to 64, and eight results a
       cycle from columns 0 and 1 run the array at half rate.
     - serious
     - Words leave in production order, by cycle and then by column, two in a
       beat, with a read-ahead queue per result buffer. A kernel's last odd
       word leaves alone with ``m_axis_tuser`` set.
     - ``+test=backpressure`` (column 0 only, columns 0 and 1, random ready,
       order checked against the model)
     - Passes in runs 27 and 29.
   * - R4
     - An enabled add writes R, and the next cycle is a bubble. R and its
       enable hold, so the lane sends the result twice and overruns a buffer
       counted as full.
     - serious
     - A lane-valid flop outside the run gate is loaded every cycle with the
       run bit and the lane bit of the operation that wrote R. A product
       carries its lane bit through the multiplier.
     - ``+test=bubbles`` (a bubble right after an enabled add and right after
       a product lands, output held back)
     - Passes in runs 27 and 29.
   * - R5
     - ``rst_n`` held low with the array stopped closes every run gate, so
       the index, flag, selects, R and multiplier never see a reset edge and
       the PEs leave lockstep.
     - serious
     - Every clock gate's enable includes the tile reset, the prime and the
       drain. The reset reaches the enables one cycle before the last reset
       edge, and the minimum reset length counts that cycle.
     - the four-state simulation after reset (``make check-four-state``),
       ``+test=reset_clk`` (``rst_n`` at a random cycle of a kernel under
       random ``m_axis_tready``, and every register-file entry and R of every
       PE set, then ``rst_n`` with the array stopped, and each read back as
       0)
     - The four-state simulation passed in the first full pass, with no
       unknown control in 300 cycles after reset, on the RTL as frozen.
       ``+test=reset_clk`` passes in runs 27 and 29.
   * - R6
     - Kernel A stops at index 5, and kernel B with 4 contexts starts. In B's
       first cycle every PE executes A's word 5, then fetches index 6.
     - serious
     - One prime cycle on the control bus, equal in both rows, sets the index
       to 0, clears the flag and the multiplier, and loads the selects with
       context 0.
     - ``+test=bubbles`` (A with 6 contexts stopped mid-loop, then B with 4,
       and context 0 meeting feed word 0 in every PE),
       ``+test=hop`` (each CONFIG.last_context from 0 to 15 on one image,
       wrapping in sequence and by branches)
     - Both pass in runs 27 and 29.
   * - R7
     - A kernel sends a product in every context and the input ends. Every
       later cycle is a bubble, which holds the multiplier, so up to 64
       products never leave, and a next kernel sends them under its own lanes.
     - serious
     - A kernel runs for RUN_CYCLES slots or until STOP, then two drain cycles
       advance only the multiplier stages, their writes of R and their lanes.
       The prime clears the stages.
     - ``+test=bubbles`` (a block of beats then a wait and a STOP, a STOP with
       products in flight, and the next kernel checked for stray products)
     - Passes in runs 27 and 29.
   * - R8
     - The facing rule puts about 340 feed, result, context-load, control and
       clock pins in the spine, against 333 M5 tracks in a 16 um strip.
     - serious
     - The spine is about 20 um wide. The result buses use M3 and the rest
       M5, and the tile's own M4 routing may cross the spine.
     - the floorplan check in CI (``make cgra_tile_check``), the pin report
       (``make check-pin-report``), the tile's global route
     - The pin report finds all 1,816 inter-tile nets at zero offset on the
       databases of runs 26 and 28. The tile's global routes had no overflow
       (runs 15 to 18 and 26). The floorplan checks of both levels pass on the
       databases of runs 30 and 37 (``runs/08-release-pass.rst``).
   * - R9
     - R sits behind a clock gate and about three buffer levels, so a link
       output reaches the pin about 240 ps after the tile's clock pin, against
       100 ps budgeted from that pin.
     - serious
     - The link budgets count from the mean clock arrival at the tile's
       registers. Flat timing judges the paths.
     - the tile's routed timing on its link ports, flat timing at SS and FF,
       ``+test=hop``
     - The tile meets setup by 19.3 ps, worst on ``link_w_out[1]`` (run 27).
       Flat timing is clean on the links, worst setup +110.0 ps at SS, on the
       databases of runs 26 and 28. The hop takes 1 cycle on all eight hops
       tried (runs 27 and 29).
   * - R10
     - With one shared write pointer, a feeder that rereads a coefficient
       window without releasing it stops the input after 112 more beats, and
       the other feeders starve.
     - minor
     - The buffers hold streamed data only, and constants live in the
       register files and immediates. A window that is never released is a
       programming error, reported in STATUS.window_error.
     - ``+test=window`` (a filter over more than 128 beats, a window never
       released, the status bit and no corruption)
     - Passes in runs 27 and 29.
   * - R11
     - A lead of 60 ps at SS is about 35 ps at FF, while the SRAMs need 50 ps
       of hold at every corner, which leaves about 1,100 SRAM inputs 12 to
       22 ps short.
     - minor
     - The lead is stated at FF, at least 40 ps. Delay cells on the SRAM
       inputs make up the rest and count in the top's hold-buffer share.
     - hold at FF on the SRAM inputs in the top's sign-off, the hold-buffer
       share check (``make check-hold-share``)
     - The top's hold passes at every mode and corner in sign-off run 38
       (+4.7 ps worst at FF), SRAM inputs included. Hold buffers are 4.41% of
       the top's cell area on the database of run 37.
   * - R12
     - 10 ps between tile pins plus 20 ps between a tile's link registers is
       30 ps of arrival difference, budgeted as 20 ps for setup and 10 ps for
       hold.
     - minor
     - 30 ps in the setup budget, leaving 317 ps of slack, and in the FF hold
       budget of the link inputs, closed inside the tile.
     - flat timing at SS and FF on every tile-to-tile link path
       (``make check-flat-timing``)
     - Flat timing is clean in every tile-to-tile and feedthrough group, worst
       setup +110.0 ps at SS and hold +52.1 ps at FF, on the databases of runs
       26 and 28, and +96.6 ps and +50.5 ps on those of runs 30 and 37. The tile
       clock pins spread 4.6 ps at SS on the extracted wires of run 37, and
       ``make check-port-skew`` puts a tile's 307 link and feedthrough
       registers within 13.9 ps at SS (run 30).
   * - R13
     - -32768 times -32768 at a shift of 31 is 2^30, and the rounding
       constant brings it to 2^31, which a 32-bit tree wraps. The result is -1
       where the model gives 1.
     - minor
     - The tree, the final adder and the shifter are 33 bits wide.
     - ``+test=multiply`` (both operands -32768 at shifts 30 and 31)
     - Passes in runs 27 and 29.
   * - R14
     - ``rst_n`` sampled low at one edge resets the skid buffer at the next,
       but the registered ``s_axis_tready`` is still 1, so a beat is taken as
       the buffer clears.
     - minor
     - ``s_axis_tready`` and ``cfg_ack`` are cleared from their reset input
       itself at the first low sample, and rise only after the logic behind
       them has left reset.
     - the bench's port checks on every run (``s_axis_tready`` and
       ``m_axis_tvalid`` 0 after an edge that samples ``rst_n`` low,
       ``cfg_ack`` 0 after one that samples ``cfg_rst_n`` low),
       ``+test=reset_clk`` (``rst_n`` in mid-traffic), ``+test=reset_cfg``
       (``cfg_rst_n`` in each cycle of a write, an access in the first cycle
       after the reset)
     - Both pass in runs 27 and 29.
   * - R15
     - The top-row tile's ``clk`` is a south input that faces no output of the
       tile below, so a pin script built on the facing rule adds a clock
       output through the bottom tile.
     - minor
     - The rule covers inter-tile buses. ``clk`` is reached over the bottom
       tile on M7, and the bottom tile keeps the facing track on its north
       edge free.
     - the pin report, the top's routed clock tree
     - The pin report passes as for R8. The top, with ``clk`` routed this way,
       routed to 0 markers (run 28), and its clocks check passes (run 29).
   * - R16
     - Kernel A takes 40 beats. Kernel B starts, and its first beat arrives a
       few cycles after START. The feeder's copy of the write count still
       shows 40, so B's first slots run on A's buffer entries before B's beats
       are written.
     - serious
     - START clears each feeder's copy of the write count together with the
       write count, and each feeder takes its FEED settings at START. The
       first kernel after a reset and later kernels then have the same
       latencies.
     - ``+test=backpressure`` (first beats some cycles after START, over the
       last kernel's entries), ``+test=hazards``, ``+test=feed_latency``
       (first kernel after reset and later kernels measured alike)
     - All three pass in runs 27 and 29. The feeder path takes 4 cycles in
       both rows, and the first kernel after reset takes the same count as
       later kernels.
   * - R17
     - ``rst_n`` falls as the ``clk`` side acknowledges an odd bank write.
       The reset cleared the acknowledge, and the access was performed again
       after it with a cleared holding register, so a bank word that had been
       written correctly ended as {odd, 0}. With ``rst_n`` held 15 ``clk``
       cycles, an acknowledge given at the reset's second edge could also
       reach ``cfg_ack`` after the reset had ended, so the host could not tell
       whether its access acted before or after the reset.
     - serious
     - The ``clk`` side keeps an acknowledge given before the reset until the
       request falls and never repeats that access. An access acknowledged
       after the reset was performed once, on the reset state. ``rst_n`` lasts
       at least 22 ``clk`` cycles (23 at the grade's period), so every
       acknowledge given before the reset reaches ``cfg_ack`` while ``rst_n``
       is still low.
     - ``+test=reset_clk`` (``rst_n`` at its minimum length, 22 ``clk``
       cycles at 983.04 MHz and 23 at the grade's 957.414 ps, in each clock
       cycle of a register write, every second cycle of a read and every third
       cycle of an odd bank write), ``make bench-crossing``
       (on every run, the request words held while the request is 1, the
       read data held while the acknowledge is 1, and ``cfg_rdata`` taken
       only from an acknowledge that rose after its own request),
       ``make bench-reset-overlap`` (both resets together, each at its
       minimum, near each ``clk`` cycle of a register write and an odd bank
       write and every second cycle of a read, in three orders, on the RTL in
       Verilator and Icarus Verilog at both periods)
     - ``+test=reset_clk`` passes in runs 27 and 29, and at each period's
       minimum on the RTL and the netlists of every configuration in run 87
       (``runs/14-bench-resets.rst``). ``make bench-crossing`` passes its 11
       runs in the release pass (``runs/08-release-pass.rst``).
       ``make bench-reset-overlap`` passes in run 92, with each outcome that
       the interface allows seen, and fails as expected on a front end whose
       handshake state survives ``cfg_rst_n``
       (``runs/15-reset-overlap-and-clean-signoff.rst``).
   * - R18
     - At 16 contexts a tile has about 4,340 flops, so its 4 chains hold about
       1,080 flops each instead of the planned 700. A column's chain then has
       about 2,160 flops and takes about 21.6 us to load at 100 MHz, where
       the plan gave about 14 us.
     - minor
     - The scan plan states chains of about 1,080 flops in each tile. The flow
       splits the flops evenly over the 4 chains, and the CI check holds every
       flop to a chain.
     - the floorplan and scan check in CI (``make cgra_tile_check``), the
       scan shift simulation through every chain (``make scan-sim``)
     - In the first full pass each of the tile's four chains held 1,117 flops,
       and every chain of both levels shifted. In the release pass the scan shift
       passes on the databases of runs 30 and 37 (tile 4 x 1,117 flops, top
       4 x 1,462 and 87), around a capture pulse, and the floorplan and scan
       checks of both levels pass.
   * - R19
     - The host raises ``cfg_req`` for one ``cfg_clk`` cycle and then drives
       the inputs of its next access without requesting it, or asserts
       ``cfg_rst_n`` one edge after the edge that sampled ``cfg_req``. The
       front end took the command at the edge that raised its request, one
       edge after the sample, so it performed the access on the pins: a write
       of RUN_CYCLES, a START or a LOAD that the host never requested.
     - serious
     - The front end captures the command only at edges that sample
       ``cfg_req`` at 1 while it is idle or waiting for its acknowledge to
       fall, and its handshake takes ``cfg_rst_n`` from the pin, so the first
       edge of the reset raises no request. The minimum ``cfg_rst_n`` becomes
       3 ``cfg_clk`` cycles.
     - ``+test=regport``, its capture part (``cfg_rst_n`` 1 to 9 edges after
       the sampling edge for a read and a write, ``cfg_req`` held 1 to 3
       edges, the handshake table's third row, a ``cfg_req`` seen only at the
       first edge after ``cfg_rst_n``), ``make bench-fixes-bad``
     - Passes on the RTL in Verilator and Icarus Verilog at both periods and
       fails on the previous front end (run 94,
       ``runs/16-register-port-and-column-rate.rst``).
   * - R20
     - A kernel whose results all come from one column, one word a slot. Each
       read-ahead queue counted the words that a beat popped as queued for a
       cycle more, so one column gave 4 words in 5 cycles, the result places
       filled and the array ran 0.81 slots a cycle (200 slots in 269 cycles
       from the first operand beat to the last result beat).
     - minor
     - The queue's issue check counts the words that the cycle's beat pops as
       free, so one column gives a word every cycle.
     - ``+test=bubbles``, its rate part (200 slots from one column in each
       tile row, and 400 slots of 1.5 words from two columns, against
       (slots - 1) + 21 cycles), ``make bench-fixes-bad``
     - 220 and 420 cycles, as the latency table gives, in both simulators,
       against 269 and 519 on the previous stream output (run 94).
