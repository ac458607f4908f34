Exit criteria
=============

The three exit criteria of the specification, each from the release build,
run 45: ``make signoff`` in a checkout whose ``build/`` started empty, with the
flow of commit ``3a7a68b`` (see ``10-drop-closure.rst``). The figures come
from its ``make check-flat-timing`` and ``make check-pin-report`` and from the
bench runs of its sign-off of the top.

Flat timing across the hierarchy
--------------------------------

``make check-flat-timing`` reads the top's and the tile's final netlists in
OpenSTA with each tile's parasitics on its own instance, one corner a session,
and times every path between tiles and through the feedthroughs. Setup is at
SS and hold at FF, with 5% OCV and the locked uncertainty.

==========================  =========  ==================  =================
group                       endpoints  worst setup at SS   worst hold at FF
==========================  =========  ==================  =================
links                       5,852      +93.7 ps            +72.4 ps
feed into pass              256        +553.3 ps           +54.8 ps
feed out of pass            256        +506.5 ps           +79.8 ps
result into pass            272        +525.0 ps           +100.6 ps
result out of pass          292        +384.8 ps           +70.7 ps
context into pass           156        +322.9 ps           +55.5 ps
context out of pass         8,448      +408.6 ps           +71.4 ps
control into pass           28         +276.5 ps           +91.1 ps
control out of pass         288        +467.3 ps           +76.6 ps
reset to the top row        24         +574.5 ps           +92.4 ps
==========================  =========  ==================  =================

No endpoint of any group is negative. The same run gives the clock across the
array::

    flat_timing: 35744 array registers, clock arrival 355.7 to 414.4 ps, skew 58.7 ps (limit 100)
    flat_timing: 41606 compute-clock registers, insertion delay 414.4 ps (limit 595)

Pin report
----------

``make check-pin-report`` lists every net between two tiles on the top's final
database with its facing pins::

    PASS pin_report: 1816 inter-tile nets, 0 with an offset (worst 0.000 um), 0 with a layer change, 0 not a facing pair

========================  ====
driving bus               nets
========================  ====
``link_e_out``            192
``link_w_out``            192
``link_n_out``            128
``link_s_out``            128
``feed_out``              512
``ctx_out``               312
``res_out``               272
``ctl_out``               56
``scan_out``              16
``rst_n_out``             4
``scan_en_out``           4
========================  ====

Each net's offset between its facing pins is zero, on one layer.

Neighbour hop and feeder latency
--------------------------------

The bench runs of the top's sign-off in run 45 print these lines. ``+test=hop`` moves a
value from R of one PE to R of its neighbour in each direction, inside a tile
and across tiles::

    HOP pe(0,0)->pe(1,0) 1 cycles
    HOP pe(1,0)->pe(0,0) 1 cycles
    HOP pe(0,0)->pe(0,1) 1 cycles
    HOP pe(1,1)->pe(1,0) 1 cycles
    HOP pe(1,0)->pe(2,0) 1 cycles
    HOP pe(4,1)->pe(3,1) 1 cycles
    HOP pe(0,1)->pe(0,2) 1 cycles
    HOP pe(5,2)->pe(5,1) 1 cycles

``+test=feed_latency`` measures each row's feeder path from the stream port to
the result port::

    FEED kernel 0, row 0: 21 cycles from the first accepted beat to the first result beat
    FEED kernel 1, row 0: 21 cycles from the first accepted beat to the first result beat
    FEED kernel 2, row 1: 21 cycles from the first accepted beat to the first result beat
    FEED rows 0 and 1 equal: 21 cycles port to port
    FEED kernel 0, row 0: 21 cycles less 6 before the feeder path and 11 after it leaves 4 from the read address register to the PE operand register

The hop takes one cycle in all eight cases, and the feeder latency is 4 cycles
in both rows, within the 6 that the specification allows.
