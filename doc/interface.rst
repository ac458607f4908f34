========================
Kiltimagh-CGRA interface
========================

Kiltimagh-CGRA is seen from outside through two AXI4-Streams on the compute
clock ``clk``, a request and acknowledge register port on the configuration
clock ``cfg_clk``, two synchronous resets and the scan ports. Inside, each of
the eight tiles is seen by the top through plain vector ports. This document
gives everything at those ports and in the register map, and the outcome
wherever two requests can meet on one address or resource. The function
behind it is described in the specification.

Top ports
=========

Every top port sits on the south edge, in the stream hub's bit order, with bit
0 at the west end.

===================  ====  =====  ===========  ====================================================
port                 dir   width  clock        contents
===================  ====  =====  ===========  ====================================================
``clk``              in    1                   compute clock, 983.04 MHz
``rst_n``            in    1      ``clk``      synchronous reset, active low
``cfg_clk``          in    1                   configuration clock, 200 MHz, asynchronous to ``clk``
``cfg_rst_n``        in    1      ``cfg_clk``  synchronous reset, active low
``s_axis_tdata``     in    256    ``clk``      operand beat, bits 64c + 63 to 64c go to column c
``s_axis_tvalid``    in    1      ``clk``      operand beat valid
``s_axis_tready``    out   1      ``clk``      operand beat accepted, registered
``m_axis_tdata``     out   128    ``clk``      result beat, first word in 63 to 0, second in 127 to 64
``m_axis_tuser``     out   1      ``clk``      1 when bits 127 to 64 are empty
``m_axis_tvalid``    out   1      ``clk``      result beat valid, registered
``m_axis_tready``    in    1      ``clk``      result beat taken
``cfg_req``          in    1      ``cfg_clk``  access request
``cfg_write``        in    1      ``cfg_clk``  1 for a write, 0 for a read
``cfg_addr``         in    12     ``cfg_clk``  32-bit word address
``cfg_wdata``        in    32     ``cfg_clk``  write data
``cfg_ack``          out   1      ``cfg_clk``  access done, registered
``cfg_rdata``        out   32     ``cfg_clk``  read data, registered, valid while ``cfg_ack`` is 1
``scan_en``          in    1                   scan shift enable
``scan_in``          in    21                  scan chain inputs
``scan_out``         out   21                  scan chain outputs
===================  ====  =====  ===========  ====================================================

Every stream and register-port input goes straight into a register, and every
output comes straight from one. The one exception is ``m_axis_tready``, which
drives the load enable of the result output register directly, so that a beat
is never lost or sent twice when the hub lowers it for a single cycle.

Scan chains are numbered as follows. Bit 4c + i of ``scan_in`` and
``scan_out`` is chain i of column c (0 to 3 each), which runs through the
bottom tile and then the top tile of that column. Bits 19 to 16 are the top's
own ``clk`` chains and bit 20 is its ``cfg_clk`` chain. The RTL ties
``scan_out`` to 0, and the flow stitches the chains.

Operand stream
--------------

A beat is accepted at a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. ``s_axis_tready`` can be 1 only from shortly
after START until the cycle after the run ends, and only while the input has
room for another beat, so no beat is accepted before START. Because
``s_axis_tready`` is registered, a two-entry skid buffer takes the beats that
arrive as it falls. When the operand buffers are full, the skid buffer fills
and ``s_axis_tready`` falls. The sender must keep a beat and
``s_axis_tvalid`` steady until it is accepted.

The run ends at RUN_CYCLES or STOP, and the registered ``s_axis_tready``
falls one cycle later. One more beat can therefore be accepted in the first
drain cycle. No feeder reads it, and the next START drops it with the other
unread beats. A sender that streams without counting must allow for this
beat.

The b-th beat accepted since START is written into entry b mod 128 of both
operand buffers of each column. Beats that no feeder reads are dropped at the
next START. The stream has no ``tlast`` or ``tkeep``, and a kernel's length is
set by RUN_CYCLES or STOP.

Result stream
-------------

A beat is taken at a rising edge of ``clk`` at which ``m_axis_tvalid`` and
``m_axis_tready`` are both 1. ``m_axis_tdata`` and ``m_axis_tuser`` stay
steady while ``m_axis_tvalid`` is 1 and the beat has not been taken.
``m_axis_tready`` may change in any cycle.

Words leave in the order of the cycle in which the PEs produced them, then in
column order 0 to 3, two in a beat, the earlier word in bits 63 to 0. Word
lane l (bits 16l + 15 to 16l) is the result of PE l of the tile that wrote
it, and a lane that was not enabled is 0. ``m_axis_tuser`` is 1 only on a
kernel's last beat when it carries a single word, and bits 127 to 64 are then
0. A result word carries no tile or slot number, so the kernel's lane pattern
tells the receiver which PEs each word holds.

Register port
=============

Handshake
---------

The register port uses a four-phase handshake in ``cfg_clk``:

1. The host sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``, in the same cycle or after. These inputs must stay steady
   while ``cfg_req`` is 1 and may change while it is 0.
2. The front end registers ``cfg_req`` at every ``cfg_clk`` edge. At each edge
   that samples ``cfg_req`` at 1 while the front end is idle or waiting for its
   acknowledge to fall, it also captures ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata``. It raises its request at the first edge at which it is idle,
   its synchronized copy of the ``clk`` side's acknowledge is low and the edge
   before sampled ``cfg_req`` at 1. The request carries the inputs last
   captured, so an access whose ``cfg_req`` falls early is performed with the
   inputs of the last edge that sampled it at 1. The front end never raises a
   request while that copy is high, so an acknowledge left from an earlier
   access is never taken for a new one. An edge that samples ``cfg_rst_n`` low
   raises no request and clears the front end's handshake.
3. The request passes a two-stage synchronizer into ``clk``. The ``clk`` side
   then captures the command, performs the access, holds a read's data in a
   register and raises its acknowledge.
4. The acknowledge passes a two-stage synchronizer into ``cfg_clk``, and at
   the next edge the front end raises ``cfg_ack`` and loads ``cfg_rdata``.
5. The host lowers ``cfg_req``. The front end lowers its request at the second
   edge after, the ``clk`` side lowers its acknowledge once the fall has
   crossed, and the front end lowers ``cfg_ack`` once that has crossed back.
6. The host may raise ``cfg_req`` again only after ``cfg_ack`` is 0.

The front end (``cgra_reg_port``) raises the request of a new access only in
its idle state, which it reaches after it has sampled ``cfg_req`` at 0 and its
acknowledge has fallen. A host that leaves these rules gets the following
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - host behaviour
     - outcome
   * - ``cfg_req`` falls before ``cfg_ack`` rises
     - the access is not cancelled. It is performed, and ``cfg_ack`` rises and
       then falls again.
   * - ``cfg_req`` stays 1 after ``cfg_ack`` rises
     - ``cfg_ack`` stays 1 and no further access is performed
   * - ``cfg_req`` is sampled 0 and raised again while ``cfg_ack`` is still 1
     - the new access waits until ``cfg_ack`` has fallen. It is then performed
       with the inputs of the last edge that sampled ``cfg_req`` at 1, as in
       step 2.
   * - ``cfg_req`` is raised while ``cfg_ack`` is still 1 and falls again
       before ``cfg_ack`` falls
     - the new access is dropped. It is not performed and gets no ``cfg_ack``.

=====================================  =========================================
access                                 ``clk`` cycles from request to acknowledge
=====================================  =========================================
register read or write                 5
bank write, even or odd word           6
bank read                              9
=====================================  =========================================

A count runs from the ``clk`` edge at which the first synchronizer stage
samples the front end's request, counted as 1, to the edge at which the
``clk`` side raises its acknowledge, so it includes the two synchronizer
stages. With both clocks at frequency, ``cfg_ack`` therefore rises about 5
``cfg_clk`` cycles after ``cfg_req`` is first sampled, and a bank read takes a
cycle more. A bank access waits longer while a LOAD reads its bank, and an
access that meets ``rst_n`` may be served only after the reset (see the resets
below), so the host must wait for ``cfg_ack`` and not count cycles.

``cfg_rdata`` holds the read data while ``cfg_ack`` is 1. After a write, to a
register or to a bank, it holds 0.

Register map
------------

Addresses are 12-bit word addresses. An address that is not listed reads 0,
and a write to it is ignored. A write to a read-only register (ID, PARAMS) or
field is ignored.

=================  =====================  ========  ==============  =========================================
address            name                   access    reset           contents
=================  =====================  ========  ==============  =========================================
0x000              ID                     R         0x4B434701      block identifier
0x001              CTRL                   W         0               commands, read as 0
0x002              CONFIG                 RW        0               bank to load, last context
0x003              RUN_CYCLES             RW        0               run slots per kernel, 0 until STOP
0x004              STATUS                 R, W1C    0               state and sticky error bits
0x005              PARAMS                 R         ``CONTEXTS``    build parameters
0x010 + t          FEED_t (t = 0 to 7)    RW        0               feeder t settings
0x800 + n          BANK0 word n           RW        not reset       context word n of bank 0, n = 0 to 511
0xC00 + n          BANK1 word n           RW        not reset       context word n of bank 1, n = 0 to 511
=================  =====================  ========  ==============  =========================================

=================  ======  ================  ======  =======  ==================================================
register           bits    field             access  reset    meaning
=================  ======  ================  ======  =======  ==================================================
CTRL               0       START             W       0        write 1 to start a kernel
CTRL               1       STOP              W       0        write 1 to end the running kernel
CTRL               2       LOAD              W       0        write 1 to load the selected bank
CONFIG             0       ``load_bank``     RW      0        bank that LOAD copies
CONFIG             7:4     ``last_context``  RW      0        index of the kernel's last context
RUN_CYCLES         31:0    count             RW      0        run slots, 0 runs until STOP
STATUS             0       running           R       0        1 from START until the last drain words are collected
STATUS             1       loading           R       0        1 from LOAD for the time that the specification gives
STATUS             2       done              R, W1C  0        kernel ended and the stream output empty
STATUS             3       window_error      R, W1C  0        a feeder window stopped the input
STATUS             4       lane_conflict     R, W1C  0        both tiles of a column sent lanes in one cycle
STATUS             5       command_error     R, W1C  0        a command was ignored
STATUS             6       odd_write         R, W1C  0        an odd bank word was written without its even word
PARAMS             4:0     contexts          R       build    the value of ``CONTEXTS``, 16
FEED_t             6:0     BASE              RW      0        first beat
FEED_t             14:8    STRIDE            RW      0        distance between beats of a pass
FEED_t             22:16   COUNT - 1         RW      0        words in a pass, less one
FEED_t             30:24   RELEASE           RW      0        distance between pass starts
FEED_t             31      ENABLE            RW      0        feeder takes part in the kernel
=================  ======  ================  ======  =======  ==================================================

Bits that are not listed read 0. A START that is acted on clears STATUS.done,
as does a write of 1 to it. When the array sets done, window_error or
lane_conflict in the same cycle as a write of 1 clears it, the bit is set, so
no event is lost. A done that meets a START belongs to the previous kernel,
and the rules on STATUS.done below say what becomes of it in each release. command_error and odd_write
are set only by register-port accesses, one at a time, so their set and clear
never meet. A read of STATUS returns the bits as they stand in the cycle in
which the register map performs the read. A bit that the array sets at the end
of that cycle shows at the next read.

START takes CONFIG.last_context, RUN_CYCLES and every field of the FEED
registers as they stand at that moment, and LOAD takes CONFIG.load_bank. You
may write these registers while a kernel runs or a load is in progress. They
read back the new value, and it acts at the next START or LOAD. The register
map performs one access at a time, so no register write can meet the START or
LOAD that takes the register.

Context banks
-------------

A bank word is 64 bits wide and has no write mask, while the register port
writes 32 bits at a time. A write of an even word n therefore stores the data
in a holding register only. A write of the odd word n + 1 of the same bank then
writes bank word n / 2 with the odd word in bits 63 to 32 and the holding
register in bits 31 to 0. You write each pair even word first.

A read of word n reads bank word n div 2 and returns its half. A read never
returns the holding register and never changes it, so an even word that has
been written but not yet paired reads back the bank's old content.

Tile ports
==========

Every tile port is a plain vector. The link outputs carry the PEs' R registers
through at most one buffer, and the link inputs go to the input switches with
no register. Every other output comes from a register, except the constant
upper halves, ``scan_out`` and ``scan_en_out``. The tile registers ``rst_n``
once, and that register clears ``feed_out``, ``res_out``, ``ctx_out`` and
``ctl_out``, one cycle behind ``rst_n``.

==================  ====  =====  ====  ==========================================================
port                dir   width  edge  contents
==================  ====  =====  ====  ==========================================================
``clk``             in    1      S     compute clock, at the middle of the edge
``rst_n``           in    1      S     synchronous reset, active low
``rst_n_out``       out   1      N     ``rst_n`` registered once, for the tile above
``scan_en``         in    1      S     scan shift enable
``scan_en_out``     out   1      N     ``scan_en`` buffered, not registered
``scan_in``         in    4      S     chain inputs
``scan_out``        out   4      N     chain outputs, tied 0 in the RTL
``link_w_in``       in    32     W     15:0 to ``pe00``, 31:16 to ``pe10``
``link_w_out``      out   32     W     15:0 from ``pe00``, 31:16 from ``pe10``
``link_e_in``       in    32     E     15:0 to ``pe01``, 31:16 to ``pe11``
``link_e_out``      out   32     E     15:0 from ``pe01``, 31:16 from ``pe11``
``link_s_in``       in    32     S     15:0 to ``pe00``, 31:16 to ``pe01``
``link_s_out``      out   32     S     15:0 from ``pe00``, 31:16 from ``pe01``
``link_n_in``       in    32     N     15:0 to ``pe10``, 31:16 to ``pe11``
``link_n_out``      out   32     N     15:0 from ``pe10``, 31:16 from ``pe11``
``feed_in``         in    128    S     63:0 own lanes, lane l in 16l + 15 to 16l, 127:64 passed on
``feed_out``        out   128    N     63:0 is ``feed_in[127:64]`` registered, 127:64 is 0
``res_out``         out   136    S     67:0 own lanes registered, 135:68 is ``res_in`` registered
``res_in``          in    68     N     ``res_out[67:0]`` of the tile above
``ctx_in``          in    78     S     38:0 own context-load bus, 77:39 passed on
``ctx_out``         out   78     N     38:0 is ``ctx_in[77:39]`` registered, 77:39 is 0
``ctl_in``          in    14     S     6:0 own control bus, 13:7 passed on
``ctl_out``         out   14     N     6:0 is ``ctl_in[13:7]`` registered, 13:7 is 0
==================  ====  =====  ====  ==========================================================

The own result lanes (68 bits) hold lane l's data in bits 16l + 15 to 16l and
its valid in bit 64 + l. The tile registers its own control bits and own feed
lanes once at its input (the run register and the PE operand register), so
the PEs execute with a word and its run bit in the cycle after they reach the
tile pins.

The top ties the link inputs on the array's outer edges to 0, and leaves the
top-row tiles' north outputs unconnected.

===========  ==========  ===========================================================
bus          bits        field
===========  ==========  ===========================================================
context      0           write
context      2:1         PE local index l
context      6:3         context index
context      38:7        context word
control      0           run
control      1           prime
control      2           drain
control      6:3         ``last_context``
===========  ==========  ===========================================================

A context-load write of an index at or above ``CONTEXTS`` is ignored. The
context-load bus writes a store only while the array is stopped (see the
conflicts below). The store's clock gate is enabled by the write bit and by the
reset only, and the reset wins over a write in the same cycle.

Latencies
=========

The table gives the cycle counts along the way from an operand beat to the
result beat that carries the PE results made from it. A count is the number of
``clk`` edges from the edge of the first event to the edge of the second. You
can measure the whole way at the ports and subtract every row but the feeder
path to check that path, which must be equal in both rows and at most 6
cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 8 16

   * - part
     - from the edge at which
     - to the edge at which
     - cycles
     - holds when
   * - stream input
     - ``s_axis`` accepts a beat
     - the operand buffers store it
     - 2
     - the skid buffer is empty and the buffers have room
   * - run decision
     - the operand buffers store the beat
     - the feeder's read address register loads its address
     - 4
     - the kernel's run waits for this beat alone, with every other enabled
       feeder ready and result room
   * - feeder path
     - the read address register loads
     - the PE operand register loads the word
     - 4
     - always, in both rows
   * - execute
     - the PE operand register loads
     - R and the lane valid load
     - 1
     - the slot runs
   * - result lanes
     - R loads
     - the result buffer stores the word
     - 4
     - always, in both rows
   * - stream output
     - the result buffer stores the word
     - ``m_axis_tvalid`` rises with the word
     - 5
     - the output is empty, ``m_axis_tready`` is 1 and the word is the
       later of its beat
   * - result beat
     - ``m_axis_tvalid`` rises
     - the beat is taken
     - 1
     - ``m_axis_tready`` is 1
   * - whole way
     - ``s_axis`` accepts a beat
     - the first beat with its results is taken
     - 21
     - all of the above

The stream input registers the beat and then the buffer write. The run
decision passes the write count to the feeder's own copy, the feeder's check
of the word, its ready bit and the grant register. The feeder path passes the
SRAM read, the feeder output register, a row-matching register (in the band
for the bottom row, the feedthrough register of the bottom tile for the top
row) and the PE operand register. The result lanes pass the tile's lane
register, a row-matching register (the collector's input register for the
bottom row, the feedthrough register of the bottom tile for the top row) and
the collector's write register before the buffer write. The stream output
enters the word in its order queue and reads it into the read-ahead queue,
chooses the beat's words in one cycle and assembles the beat in the next, and
then loads the beat queue and the output register.

A kernel in which the PEs of two tiles of one row, in two columns, copy their
feed operand to R with the lane enabled meets every condition in the table for
its first beat. It takes 21 cycles from the first accepted beat to the first
taken result beat, in either row.
The first kernel after a reset takes the same counts as any later kernel,
because START clears each feeder's copy of the write count together with the
write count.

Resets at the ports
===================

``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the first ``clk`` edge at
which ``rst_n`` is sampled low, because they are cleared from the port input
itself, and they stay 0 while the logic behind them is in reset. ``cfg_ack`` is
0 from the first ``cfg_clk`` edge at which ``cfg_rst_n`` is sampled low. After
``rst_n`` ends, ``s_axis_tready`` stays 0 until a START, and
``m_axis_tvalid`` until a result word is ready.

Conflicts
=========

This section gives the outcome wherever two requests can meet on one address
or resource.

ALU result and product on R
---------------------------

A product is written to R at the end of the slot two run slots after its MUL
executes. When an ALU operation executes in that same slot, the product takes R
and the result lane, with the MUL's lane bit. The ALU operation still writes
the register file (when ``we`` is 1) and the flag, but its own write of R and
its lane are lost.

Register-file read and write of one entry
-----------------------------------------

A read of an entry in the slot that writes it returns the old value. The new
value is read from the next slot on. This holds for both read ports, and the
register file has no bypass.

Flag read and write in one slot
-------------------------------

A compare writes the flag at the end of its slot. A branch and a SEL read the
flag as it stood at the start of the slot, so a branch in the same context
word as a compare branches on the flag of the previous compare. The compare's
own result is seen from the next slot on. The prime cycle clears the flag.

Prime, run and drain
--------------------

``cgra_array_control`` issues the prime, run and drain bits from three
different states, so at most one of them is 1 in any cycle, and the control
pipeline delays all three equally into both rows. The prime cycle comes first,
and the first run slot follows it at the earliest in the next cycle. The two
drain cycles follow the last run slot. A prime therefore never meets a run
slot, and its setting of the index, the flag and the multiplier stages never
meets an operation. In the prime cycle the PE loads the selects of context 0,
whatever branch the context word at its current index holds.

Context load and fetch
----------------------

The PE itself does not stop a context-load write from meeting a fetch of the
same word. The register map keeps them apart. It refuses LOAD while a kernel
runs and START while a load runs, and STATUS.loading stays 1 until after the
top row's last store has been written, for the time that the specification
gives. A store write and a fetch therefore never meet, and every word that a
kernel fetches was written before its prime cycle.

Feeder read of the entry being written
--------------------------------------

The run decision keeps a feeder from reading an operand-buffer entry in the
cycle in which it is written. A feeder reads a beat only after the write count,
as registered at the feeder, shows that beat written, which is at least one
cycle after its write. A beat that reuses the same entry (128 beats later) is
written only after every enabled feeder has released the earlier beat. A
feeder releases a beat when it issues its last read of it, and the release
reaches the buffer's write port through registers, so the write of the reused
entry reaches the buffer at least one edge after that read.

Result buffer write and read
----------------------------

A result collector advances its write pointer at the edge that loads its
buffer write register, one edge before the buffer stores the word. The stream
output reads an entry only while its read pointer differs from that write
pointer, through a registered read enable, so it reads each entry at least
one edge after the entry is stored. The array reserves a place for every
granted and drain cycle until the stream output has chosen all its words for
beats, before those beats are taken on ``m_axis``, or has found that it wrote
none, and grants a cycle only while at most 30 of the 32 places are taken. A
buffer therefore never holds more than 32 words, and a write never reaches an
entry that is still to be read.

Both tiles of a column enabling lanes
-------------------------------------

When both tiles of a column have a valid lane in the same cycle, the collector
writes the bottom tile's word, drops the top tile's and sets
STATUS.lane_conflict. The bottom tile's word carries all four of its lanes,
with a lane that is not valid at 0.

Register-port access to the banks
---------------------------------

A register-port access to the bank that a LOAD is reading waits until the LOAD
ends, and ``cfg_ack`` is delayed by that time. This covers reads, even writes
and odd writes. An access to the other bank goes ahead. The waiting access is
performed once STATUS.loading has fallen, a few cycles after the loader's last
read of the bank, so the LOAD copies the bank as it stood before the access.
The LOAD that the register map accepts is itself an access, so no bank access
is in progress when a LOAD starts.

There is one holding register for both banks. It remembers the bank and word
number of the even write that filled it. An odd write of word n + 1 pairs with
it only when it holds exactly word n of the same bank, written since the last
odd write to either bank. Otherwise the odd write still writes its bank word,
with whatever the holding register contains, and sets STATUS.odd_write. This
gives the following outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - order of writes
     - bank word n / 2
     - odd_write
   * - even n, then odd n + 1
     - {odd, even}
     - 0
   * - odd n + 1 alone
     - {odd, holding register}
     - 1
   * - odd n + 1, then even n (reversed)
     - {odd, holding register}, and the even word waits in the holding register
     - 1
   * - even n, ``rst_n``, then odd n + 1
     - {odd, 0}
     - 1
   * - even n, then even m, then odd n + 1
     - {odd, word m}
     - 1
   * - even n of one bank, then odd n + 1 of the other
     - {odd, word n}, in the other bank
     - 1
   * - even n, odd n + 1, then odd n + 1 again
     - {odd, even} after each odd write
     - 1
   * - even n, then reads or register writes, then odd n + 1
     - {odd, even}
     - 0

The holding register is 0 after ``rst_n``, and ``cfg_rst_n`` leaves it alone.

Commands
--------

Each command bit of a CTRL write is judged on its own against the state
before the write. The one exception is START, which is refused when LOAD is set
in the same write.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - LOAD while a kernel runs
     - ignored, STATUS.command_error set
   * - LOAD after STATUS.running has fallen, while the last kernel's words are
       still leaving
     - accepted. The PEs are stopped, and the words leave as usual.
   * - LOAD while a load runs
     - ignored, STATUS.command_error set, and the running load goes on
   * - START while a load runs
     - ignored, STATUS.command_error set
   * - START while a kernel runs
     - ignored, STATUS.command_error set
   * - START and LOAD in one write
     - START ignored and STATUS.command_error set, LOAD acted on as above
   * - START and STOP in one write with no kernel running
     - the kernel starts, and the STOP has no effect
   * - START and STOP in one write while a kernel runs and has not ended
     - the kernel ends as for STOP alone, START is ignored and
       STATUS.command_error is set
   * - STOP with no kernel running, or after the kernel has ended (during its
       drain cycles or while its last words are collected)
     - no effect, no status change
   * - STOP before the first run slot is granted, for example before any beat
       has arrived
     - the kernel ends with no run slots and two drain cycles
   * - STOP with results in flight
     - the kernel ends, two drain cycles follow, and every result already granted leaves on ``m_axis``
   * - STOP while a beat waits for room and an enabled feeder waits for its
       word
     - the kernel ends. STATUS.window_error is set only if the wait had lasted
       16 cycles by the cycle after the register map performs the STOP.
   * - START while the previous kernel's words are still leaving
     - accepted, and the earlier kernel's words leave first

A kernel runs, in the sense of these rules, from START until the results of
its last drain cycle have reached the collectors (STATUS.running), so a LOAD
never meets a prime, a run slot or a drain. START and STOP always come in two
accesses, many cycles apart, so a STOP never reaches the array in the prime
cycle.

STATUS.done belongs to the last kernel started. Once the register map performs
a START, done reads 0 until the kernel that the START began is done. When a
START comes before the previous kernel's words have all left, the previous
kernel's done is dropped, so done is set once, for the new kernel. The previous
kernel would set done at the third edge after its last beat is taken, or a few
cycles after STATUS.running falls when no word of it is left. A done of the
previous kernel that falls before the edge at which the register map performs
the START is cleared by the START, and one that falls at that edge or later is
never set.

After STOP, the products of the last two slots reach R in the drain cycles
and leave with their lane bits, and the next kernel's prime clears the
multiplier stages, so no product of one kernel appears in the next. STATUS.done
is set once the last word has left.

Branch target and last context
------------------------------

A taken branch whose target equals LAST goes to LAST. A taken branch whose
target is above LAST goes to context 0. A CONFIG.last_context above
``CONTEXTS`` - 1 acts as ``CONTEXTS`` - 1.

Resets in mid-transfer
----------------------

``rst_n`` alone clears the whole ``clk`` domain. A beat in the skid
buffer or an operand buffer and a result word anywhere on its way out are
dropped, and a beat that is on ``m_axis`` but not yet taken is withdrawn. A
handshake at the first edge that samples ``rst_n`` low still completes,
because both ready and valid were 1 before that edge. An operand beat accepted
there is dropped like the others, and a result beat taken there counts as
taken. A LOAD in progress stops, and every context store is 0 after the
reset, so you load the kernel again. The banks keep their contents. A
register access in flight, or one that the host starts while ``rst_n`` is low,
is performed exactly once, and the time at which ``cfg_ack`` rises tells you
when:

- If ``cfg_ack`` rises while ``rst_n`` is still low, the access was performed
  before the reset. The reset clears its effect like any other state, except
  that a bank word that it wrote stays written, and a read returns its value
  from before the reset. The access is never performed again, even when
  ``cfg_req`` is still 1 after ``rst_n`` ends.
- If ``cfg_ack`` rises after ``rst_n`` has gone high, the access was performed
  once, after the reset, on the reset state. A register read returns the
  reset value, a bank read returns the bank word, and an odd bank write finds
  the holding register cleared, so it writes {odd, 0} and sets
  STATUS.odd_write. This ``cfg_ack`` comes at least 4
  ``clk`` cycles plus 2 ``cfg_clk`` cycles after ``rst_n`` rises, because the
  register map leaves reset 2 cycles after the port and needs 2 more to
  perform the access, and its acknowledge then crosses two synchronizer
  stages into the ``cfg_ack`` register.

This rule holds when ``rst_n`` is held for at least its minimum length, which
the specification derives from the latest acknowledge that the ``clk`` side
can give before the reset.

``cfg_rst_n`` alone clears the front end. From the first ``cfg_clk`` edge at
which ``cfg_rst_n`` is sampled low, ``cfg_ack`` and the front end's request
are 0 and no request rises. An access in flight may or may not take effect.
The ``clk`` side finishes an access that it has begun, except a bank access
that still waits for a LOAD, which it drops when the request falls. You repeat
the access after the reset. Nothing in the ``clk`` domain is reset, so a
running kernel and both streams go on.

Hold ``cfg_req`` at 0 while ``cfg_rst_n`` is low. The front end samples
``cfg_req`` again from the second edge that samples ``cfg_rst_n`` high, and a
``cfg_req`` that is still 1 there starts the access afresh, so an access that
was performed before the reset is performed a second time. A repeated odd bank
write, for example, writes the same bank word again and sets STATUS.odd_write,
because the first write has used the holding register. A ``cfg_req`` that is 1
only at the first edge that samples ``cfg_rst_n`` high is not seen, and its
access is neither performed nor acknowledged.

When both resets overlap, an access that the host had in flight gets no
``cfg_ack``, because the front end has forgotten it. It may have been
performed before ``rst_n``, with its effect cleared like any other state (a
bank word that it wrote stays written), or once after ``rst_n`` on the reset
state if the front end's request was still up when ``rst_n`` ended, or not at
all. You repeat it after both resets have ended. ``make bench-reset-overlap``
applies both resets at their minimum near each ``clk`` cycle of a write, a
read and an odd bank write, in three orders, and sees each of these outcomes
and no other (run 92).

The first access after either reset ends is served normally. Each reset must
be held for at least the minimum length that the specification gives. The
testbench holds each reset for exactly that minimum, ``rst_n`` for 22 ``clk``
cycles in its runs at 983.04 MHz and 23 in its runs at the grade's 957.414 ps,
with ``cfg_clk`` at 200 MHz while the reset is low, and ``cfg_rst_n`` for 3
``cfg_clk`` cycles.
