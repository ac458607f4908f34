Drop closure and the clean build
================================

The top's VSS drop was the last open item after the release pass: 2.968% at
``u_result_buffer_c0``, the SRAM at the band's west end, against the top's 2%
share. This pass moved that SRAM, doubled the band's M5 straps, rebuilt the
top, and then ran ``make signoff`` in a checkout whose ``build/`` started empty.

Drop analyses with the SRAM moved (run 42)
------------------------------------------

The drop map of run 39 put the worst VSS point at the band's west end, where
the nearest VSS bump column lies at x = 50 um and ``u_result_buffer_c0`` stood
at x = 10.7 to 19.1 um, 31 to 40 um west of it. Columns 2 and 3 already place
their result buffer east of the operand buffers. Placed the same way in
column 0, at x = 65.1 to 73.5 um, the buffer still lies under its column, 8.6 um
from the collector's side of the operand pair, and no SRAM is left at the west
end. The analyses moved the SRAM on run 37's final placement and rebuilt the
grid, as in run 41 (OpenROAD's ``analyze_power_grid`` with sign-off's
resistances, supply points and instance power, no routing):

=======================================  ======  ======  ===========================
band grid, column 0's result buffer      VDD     VSS     worst VSS point
east
=======================================  ======  ======  ===========================
M5 every 2.7 um, four-cut stacks         1.82%   2.61%   ``u_result_buffer_c0``
M5 every 1.35 um, six-cut stacks         1.25%   1.98%   a clock buffer that the
                                                         moved SRAM covered
=======================================  ======  ======  ===========================

The move alone takes 0.34 points off VSS, and the denser straps with six-cut
stacks take another 0.63, where run 41 found 0.67 for them with the SRAM in
place. The cells under the moved SRAM were left where they were, so the second
row's worst point is one that placement will clear. The SRAMs of the second
row lie within 11.3 to 13.3 mV, so the drop is now even along the band.

The output bus's word of column 0, ``m_axis_tdata[31:0]``, stands under its
result buffer and moves with it from x = 13.4 to 67.8 um. The buses keep
bit 0 at the west end, and the integration notes' port table is generated
anew from run 45.

Top on the new floorplan (runs 43 and 44)
-----------------------------------------

Run 43 built the top through ``make`` from the floorplan on, on the tile of
run 30, with both changes (commit ``3a7a68b``):

==================================  =================  =================
figure                              run 37             run 43
==================================  =================  =================
global route wire                   355,025 um         364,266 um
extra global-route iterations       6                  10
overflow                            0                  0
hold buffers at global route        1,764              1,715
setup at global route, repaired     no violation       no violation
detailed route iterations           7, 26 min          7, 36 min on 6 cores
first-iteration markers             10,180             13,329
repair stage reroutes               106 nets           129 nets
tile-pin spread after repair, SS    4.6 ps             4.0 ps
insertion, skew at SS (flow)        390.4, 56.8 ps     383.7, 52.4 ps
sign-off setup, hold                +39.31, +4.72 ps   +69.04, +8.55 ps
drop VDD, VSS                       1.565%, 2.968%     1.01%, 1.88%
==================================  =================  =================

The denser M5 straps cost M5 tracks in the band: its M5 resource at global
route fell from 552,453 to 493,959 and M7's use rose from 11,234 to 18,760, yet
global routing ended with no overflow. The detailed router started with 30%
more markers and ended at 0 after seven iterations::

    [INFO DRT-0199]   Number of violations = 13329.
    [INFO DRT-0199]   Number of violations = 2074.
    [INFO DRT-0199]   Number of violations = 1462.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off run 43 on that database passed every check but three: the pending
row of the drop, which had nothing left to excuse, ``levels``, since that
checkout held no sign-off run of the tile's GDS, and ``record``, whose setup
slack and power had moved from run 39's. It also counted the tiles at no
power for want of the tile's run, and found VSS at 1.87%. Run 44 repeated it
with the tile's sign-off report of run 40 (the same GDS, byte for byte) and
``--record``::

    PASS  ir           2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cgra_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures are setup +69.04 ps, hold +8.55 ps, 143.2 mW, and a drop of
1.01% on VDD and 1.88% on VSS, both at the SRAMs of run 43's worst points.
The lock check does not apply there because that checkout lay outside the
project's folder. The record is committed as ``ac88143``.

Clean build (run 45)
--------------------

``make THREADS=8 signoff`` began at 22:10 in a new clone of commit
``5324bb9`` with an empty ``build/``. It built the tile (synthesis to views in
75 minutes) and the top on the earlier floorplan, and was stopped in the
tile's sign-off once run 43 had shown the new floorplan. The tile's databases
from synthesis to the views equal run 30's byte for byte, so the tile flow
repeats exactly at 8 threads. The checkout then moved to ``3a7a68b``, and
``make THREADS=8 signoff`` ran again there, whose tile inputs are the same:
the stamps kept every tile stage, and the top was rebuilt from its floorplan
in 57 minutes. Its sign-off steps read the record of ``ac88143``, which
changes no build input.

The top's global routes differ from run 43's by a few vias (203,452 against
203,453 at pin nodes), so its detailed routes and figures differ slightly,
within the record's bounds. Detailed routing ended at 0 markers in seven
iterations (13,267 to 0) in 23 minutes. The repair stage found no setup or
hold miss on the extracted wires, sized the tile clock branches to a 4.1 ps
spread at SS (six cells new or resized), and rerouted 115 nets to 0 markers::

    SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    slack setup/func/SS 0.06942 ns, u_feeder_t0.write_count[0]_reg/QN to u_stream_in.room_one_reg/D
    slack hold/func/FF 0.005403 ns, u_feeder_t5.probe_offset[6]_reg/QN to u_feeder_t5.probe_offset[7]_reg/SI
    drop/VDD pass 1.0123 % (at most 2), 7.09 mV at u_operand_buffer_t7.u_sram (302.476, 21.264)
    drop/VSS pass 1.8821 % (at most 2), 13.2 mV at u_result_buffer_c0.u_sram (69.304, 20.88)
    PASS  drc          3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cgra_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ======================================
project check                  result in run 45
=============================  ======================================
flat timing, SS setup          +93.7 ps worst (links), no group negative
flat timing, FF hold           +54.8 ps worst (feed into pass)
skew across the array          58.7 ps at SS (limit 100)
insertion delay                414.4 ps at SS (limit 595)
pin report                     1,816 nets, 0 offsets
link and feedthrough skew      13.9 ps at SS, 11.3 ps at FF (limit 20)
SLVT share                     tile 0.00%, top 0.02% (limit 25%)
hold buffers                   tile 2.47%, top 4.34% (limits 8%, 10%)
four-state                     0 unknown controls in 300 cycles
scan shift                     tile 4 x 1117, top 4 x 1462 and 87, through a capture
drop sum                       0.528% + 1.882% = 2.411% on VSS (limit 3%)
floorplan checks               both levels pass
hand-off                       both levels written and read back; top +69.4, +5.4 ps
crossing bench                 11 runs pass
=============================  ======================================

Release runs (run 46)
---------------------

``signoff run --release`` on run 45's databases, in the same checkout, with
its own output folders::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cgra_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars, and the top's figures match the record of
run 44. Release 1.0 is taken from these databases.

Whatever failed or was not checked: the MX orientation, the flat clock spread
at FF and a sparser bump pattern were not analysed. The drop leaves 0.12% of
the top's VSS share, and the SRAM views, on which it rests, are typical-only.
