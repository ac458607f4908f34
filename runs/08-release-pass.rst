Release pass
============

The tile was rebuilt with its ports' new cells and a supply strap pair down
its spine, and signed off. The top's band grid was tried in four more forms on
clocked placements, and the top was rebuilt on the grid that routes best.

Tile (runs 30, 33 and 36)
-------------------------

Sign-off run 27 had failed on the static drop (VSS 1.011% against the tile's
1.0% share) across the whole spine, whose cells sat up to 11 um along the M1
and M2 rails from the nearest M5 strap, and had left 133 outputs driven by
their registers with nothing between. The floorplan now runs one VDD and VSS
pair of 120 nm M5 straps down the spine, 0.3 um east of the clock pin, and
widens the spine from 22.0 to 23.6 um so that 114 M5 pins still fit on each
side of the clock. The result lanes' M3 pins keep off the pair, whose via
stack at the core's edge rail lies within an M3 pin's end spacing. Placement
keeps each link register's inverter and sizes both cells, and buffers the
chain outputs::

    Scan: 128 port registers on SDFHx4_ASAP7_75t_L, with their inverters on INVx4_ASAP7_75t_L
    Ports: 4 outputs buffered, 109 constant outputs given a tie cell of their own

=========================  ==========  ==========
worst setup at SS          run 26      run 30
=========================  ==========  ==========
placement                  +39.44 ps   +27.52 ps
clock tree                 +17.84 ps   +3.14 ps
extracted route            +20.03 ps   +3.22 ps
=========================  ==========  ==========

The link outputs lose about 15 ps to the inverter (``INVx4``, 15.5 ps at
placement), which run 26 had removed by storing the registers inverted. The
worst path is still a link output, ``link_s_out[18]``. Detailed routing ended
with 0 markers after five iterations in 65 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 8589.
    [INFO DRT-0199]   Number of violations = 1506.
    [INFO DRT-0199]   Number of violations = 1309.
    [INFO DRT-0199]   Number of violations = 117.
    [INFO DRT-0199]   Number of violations = 0.

The repair stage found nothing to repair on the extracted wires. Sign-off
run 33 passed every check and failed only because the pending rows of the two
items that it closed were still listed. With the rows removed, run 36 passed
and was recorded::

    PASS  slack        30 of 30 items passed
    slack output_setup/func/SS pass 0.004382 ns, link_s_out[18]_reg/QN to link_s_out[18]
    slack hold/func/FF pass 0.001878 ns, u_pe10.subtract[3]_reg/QN to u_pe10.u_fetch.store[13].value[8]_reg/SI
    electrical port_buffers pass 0 ports meet logic with no buffer or pad between
    drop/VDD pass 0.362 % (at most 1), 2.53 mV at clkbuf_leaf_20_clk (44.496, 16.2)
    drop/VSS pass 0.52843 % (at most 1), 3.7 mV at delaybuf_1_clk (45.846, 15.93)
    mutants all pass 100 %, 30 of 30 caught
    SIGNOFF PASS cgra_tile: 27 passed

``make check-port-skew``, new in this pass, puts the 307 link and feedthrough
registers within 13.9 ps at SS and 11.3 ps at FF, against the specification's
20 ps.

Band grid of the top (runs 31, 32, 34 and 35)
---------------------------------------------

The band grid of the closure pass (M6 straps of 0.288 um and M7 straps of
0.544 um across the band under a 2.0 um M8 and M9 mesh) was first built in
run 31, on the tile views of run 26. Global routing needed 29 extra
iterations, took 440,435 um of wire against 371,926 um on run 28's grid, and
the worst setup path before repair was -363.92 ps. The clock reached the tile
pins 165 ps later than in run 28 (324.8 to 342.3 ps at SS), because the M7
straps left an eighth of the band's M7 tracks. The run was stopped in its
repair.

Run 32 rebuilt grids on run 31's clocked database without hold repair: with
0.288 um M7 straps the global routes came to 371,849 um, and a drop analysis
(OpenROAD's ``analyze_power_grid`` with sign-off's resistances, supply points
and instance power, on run 22's final placement) gave VDD 1.02% and VSS 1.87%.
The flow took that grid, and run 34 built the top on it and on the tile of
run 30. With hold repair in, global routing took 404,698 um and 21 extra
iterations, the band's clock arrivals spread from 367.2 to 567.8 ps at SS, and
setup was -368.70 ps before repair and -206.33 ps after it. The global-route
guides showed why: band nets with 250 um of span (the context bus among them)
were carried up over the bottom tiles to y = 126 um, since the straps had
taken the band's M6 and M7::

    clknet_4_6_0_clock_registers_east  HPWL 42.7 um   guide span 136.8 um   y 29.1 to 126.0
    context_bus[113]                   HPWL 251.6 um  guide span 336.9 um   y 39.9 to 126.0

Run 34 was stopped before detailed routing. Run 35 rebuilt grids on its
clocked database, with the route stage's hold repair, and routed each
globally:

=======================================  ======  ======  ===========  ============  ==============
band grid                                VDD     VSS     global wire  extra         worst setup,
                                                                      iterations    hold (ps)
=======================================  ======  ======  ===========  ============  ==============
run 28's (M5 every 5.4 um, 1.6 um mesh)  --      --      374,190 um   20            -43.55, -24.18
M6, M7 over the SRAM columns only        1.13%   2.25%   396,881 um   16            -457.20, -96.07
M5 to M8 stacks, two cuts                2.35%   3.45%   --           --            --
M5 to M8 stacks, four cuts               1.83%   2.95%   355,025 um   6             +60.31, +4.83
=======================================  ======  ======  ===========  ============  ==============

Even M6 and M7 straps over the SRAM columns alone spread the band's clock to
543.7 ps, since the long buses cross those columns on M6, the only free layer
above an SRAM's own. The last grid, the band's M5 straps joined to the mesh by
four stacked single cuts a crossing, routes best: the band's clock spans 361.6
to 395.7 ps at SS, against 361.2 to 444.1 ps on run 28's grid. Its drop misses
the top's 2% share on VSS, at ``u_result_buffer_c0`` at the band's west end,
where the assumed bump pattern has no VSS bump. The flow builds the top on it,
and the drop stays open. The windowed DRC of the grid alone found only the
deck's AUX rules (3 V4.M5, 9 V5.M6 and 15 V7.M8 markers), as on every grid
before it.

Top (runs 37 to 40)
-------------------

Run 37 built the top on the last grid and the tile of run 30, through
``make``. Its stages at SS (setup) and FF (hold):

===========================  ==========  =========
stage                        setup       hold
===========================  ==========  =========
placement                    +114.23     -14.15 i
clock tree                   +98.60      +5.06
global route                 +60.31      +4.83
global route, repaired       +60.31      -7.73
detailed route, extracted    +39.31 x    -0.11 x
repair on extracted wires    +39.31 x    +4.72 x
===========================  ==========  =========

Global routing needed six extra iterations and 355,025 um of wire. Detailed
routing ended at 0 markers in 26 minutes on 8 threads. The repair stage read
the extracted wires, sized the tile clock branches from a 4.8 ps spread to
4.6 ps at SS, added one hold buffer and resized three cells, and rerouted 106
nets. Its router ended at 0 markers in six iterations (326, 18, 12, 3, 3, 0)
and 10 minutes, with no pin-access stop::

    Clock: kept tile pins spread 4.6 ps at SS
    Clock SS: insertion 390.4 ps, skew across the array's registers 56.8 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Repair: 4 new or resized cells, 0 of them moved
    Repair: 106 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

Sign-off run 38 on the final database passed every check but the static drop,
and failed only on five pending rows (slack, electrical, DRC, levels and
record) that its passes had cleared::

    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row cgra_top:drc: remove the row
            note: 79246 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 2.968 % (at most 2), 20.8 mV at u_result_buffer_c0.u_sram (14.872, 20.88)
    figures: ... setup_slack_ns=0.039311 hold_slack_ns=0.004717 ...

The top's DRC (555 markers in run 29), slew, scan-output buffers, setup and
hold, the tile-pin spread and the routed repair are closed. With those rows
removed, run 39 is the recorded whole run, and run 40 the release runs of both
levels (``signoff run --release``).

=============================  ======================================
project check                  result on runs 30 and 37
=============================  ======================================
flat timing, SS setup          +96.6 ps worst (links), no group negative
flat timing, FF hold           +50.5 ps worst (feed into pass)
skew across the array          58.7 ps at SS (limit 100)
insertion delay                421.1 ps at SS (limit 595)
pin report                     1,816 nets, 0 offsets
link and feedthrough skew      13.9 ps at SS, 11.3 ps at FF (limit 20)
SLVT share                     tile 0.00%, top 0.02% (limit 25%)
hold buffers                   tile 2.47%, top 4.41% (limits 8%, 10%)
four-state                     0 unknown controls in 300 cycles
scan shift                     tile 4 x 1117, top 4 x 1462 and 87, through a capture
floorplan checks               both levels pass
hand-off                       both levels written and read back
crossing bench                 11 runs pass
drop sum                       FAIL: 0.528% + 2.968% = 3.496% on VSS (limit 3%)
=============================  ======================================

Release runs (run 40)
---------------------

``signoff run --release`` on the final databases, which fails on any open
item::

    SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed
    SIGNOFF FAIL cgra_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The top's release run compares its 21 figures with the record of run 39 and
fails only on the VSS drop. The release pass therefore ended with the top's
drop open, which ``10-drop-closure.rst`` closes.

Drop analyses after the release (run 41)
----------------------------------------

Three more grids without M6 or M7 straps in the band were analysed for their
drop on run 22's placement, as in run 35, and not routed:

=======================================  ======  ======
band grid                                VDD     VSS
=======================================  ======  ======
M5 to M8 stacks, six cuts                1.64%   2.78%
M5 every 1.35 um, four cuts              1.35%   2.37%
M5 every 1.35 um, six cuts               1.25%   2.28%
=======================================  ======  ======

None meets the top's 2% on VSS. Halving the M5 pitch does most, since it
doubles the SRAM bars' crossings and the stacks to the mesh, but it also
doubles the stacks from the rails to M5 in the band's logic, which take M3 and
M4 tracks that no global route has yet measured.
