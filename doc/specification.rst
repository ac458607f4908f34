============================
Kiltimagh-CGRA specification
============================

Kiltimagh-CGRA is a coarse-grained reconfigurable array of 32 processing
elements (PEs) for the multimode modem and video SoC. Each PE issues one
16-bit operation per cycle from its own store of context words, and registered
links join it to its four neighbours. The array runs on the compute clock
``clk`` at 983.04 MHz, which is 32 times the 30.72 Msps sample rate, and
sustains 32 operations per cycle with both streams busy every cycle. Operands
enter on a 256-bit AXI4-Stream and results leave on a 128-bit AXI4-Stream,
both on ``clk``. A request and acknowledge register port on its own 200 MHz
clock ``cfg_clk`` loads kernels and settings.

The block is hardened on ASAP7 at two levels. The tile ``cgra_tile`` holds
four PEs and is hardened once and placed eight times. The top ``cgra_top``
holds the tiles, 14 SRAM macros and the logic that feeds and drains the array.
You will find the ports, the register map and the outcome of every conflict
in the interface specification.

Array and numbering
===================

The eight tiles sit in two rows of four, all in the same orientation. Tile
instances are named ``u_tile_r{row}_c{col}``, with row 0 at the south and
column 0 at the west. The tile number is t = 4 row + col.

A tile holds four PEs in its quadrants.

===========  ==========  ===========
local ``l``  instance    position
===========  ==========  ===========
0            ``pe00``    south-west
1            ``pe01``    south-east
2            ``pe10``    north-west
3            ``pe11``    north-east
===========  ==========  ===========

On the array's grid, PE l of tile t sits at x = 2 col + (l mod 2), counted
0 to 7 from west to east, and y = 2 row + (l div 2), counted 0 to 3 from south
to north. Its global number is g = 4 t + l. The global number places a PE's
contexts in a context bank, and the tile number selects the tile's feeder,
operand buffer and feeder register.

The parameter ``CONTEXTS`` is the number of context words in each PE. Any
value from 4 to 16 is legal, and it changes no throughput figure. It was set
from the first synthesis of the tile to bring the tile nearest its estimate of
26,000 cells. Each context adds about 284 cells to a tile, and at 16 contexts
the tile synthesizes to about 20,000 cells, so ``CONTEXTS`` is 16, the largest
legal value and the nearest to the estimate that the legal range allows. As
placed and routed in the release build (run 45), the tile has 22,140 cells and
the top 29,686, taps and fill left out, so the array has
8 x 22,140 + 29,686 = 206,806 cells and 14 SRAMs against the estimate of about
223,000. The context index is 4 bits wide whatever the value of ``CONTEXTS``,
and the PARAMS register reports the value that was built.

Processing element
==================

Each PE contains a context store, a fetch stage, two input switches, an
add/logic/compare unit (the ALU), a 16x16 multiplier with three stages, an
8-entry register file, the result register R, the compare flag and a
lane-valid flop. All arithmetic is two's complement on 16 bits, and results
wrap to 16 bits unless a rule below says otherwise.

The context store holds ``CONTEXTS`` words of 32 bits in flops. Only the
context loader writes it, and only while the array is stopped.

Context word
------------

=======  ===========  ====================================================
bits     field        meaning
=======  ===========  ====================================================
3:0      ``op``       operation (table below)
6:4      ``src_a``    source of operand A
9:7      ``src_b``    source of operand B
12:10    ``ra``       register-file read address of port A
15:13    ``rb``       register-file read address of port B
16       ``we``       register-file write enable
19:17    ``wa``       register-file write address
24:20    ``imm``      immediate, also the shift of SLL, SRA and MUL
26:25    ``br``       branch condition
30:27    ``target``   branch target index
31       ``lane``     result-lane enable
=======  ===========  ====================================================

Both operand sources use the same code.

====  ==================================================
code  operand
====  ==================================================
0     register file (port A reads ``ra``, port B reads ``rb``)
1     link from the north neighbour
2     link from the east neighbour
3     link from the south neighbour
4     link from the west neighbour
5     feed operand
6     immediate, sign-extended from 5 to 16 bits
7     the PE's own R
====  ==================================================

A link from outside the array, where the PE has no neighbour, reads 0.

Operations
----------

A and B are the 16-bit operands. A compare writes 1 or 0 to R.

====  ========  ============================================  =================
op    name      value written to R                            flag
====  ========  ============================================  =================
0     NOP       none (R holds)                                holds
1     ADD       A + B                                         holds
2     SUB       A - B                                         holds
3     AND       A and B, bitwise                              holds
4     OR        A or B, bitwise                               holds
5     XOR       A xor B, bitwise                              holds
6     MIN       the smaller of A and B, signed                holds
7     MAX       the larger of A and B, signed                 holds
8     SLL       A shifted left by ``imm[3:0]``                holds
9     SRA       A shifted right arithmetically by             holds
                ``imm[3:0]``
10    CEQ       1 if A = B                                    A = B
11    CLT       1 if A < B, signed                            A < B, signed
12    MUL       the product, read three slots later (below)   holds
13    SEL       A if the flag is 1, else B                    holds
14    MOV       A                                             holds
15    CLTU      1 if A < B, unsigned                          A < B, unsigned
====  ========  ============================================  =================

SEL reads the registered flag as it stands at the start of its slot. An ALU
operation is any operation except NOP and MUL. When ``we`` is 1 in an ALU
operation, register-file entry ``wa`` takes the operation's result. MUL and NOP
never write the register file.

When ``lane`` is 1, the value that the operation writes to R is also sent on
the PE's result lane. NOP never sends. The lane bit of a MUL travels with the
product and is acted on when the product reaches R.

Multiply
--------

MUL forms the signed 32-bit product P = A x B and takes the shift s from the
whole immediate field (0 to 31). With s = 0 the value is Y = P. Otherwise it is
rounded half up, Y = (P + 2^(s-1)) >> s, where the addition and the arithmetic
shift are done on 33 bits so that nothing overflows. R takes Y saturated to the
range -32768 to 32767.

=========  =========  ====  =======
A          B          s     R
=========  =========  ====  =======
-32768     -32768     31    1
-32768     -32768     30    1
-32768     -32768     0     32767
3          1          1     2
-3         1          1     -1
=========  =========  ====  =======

Pipeline
--------

A PE has a fetch stage (F) and an execute stage (X), with the multiplier's
three stages beside X.

In F, the next context index is chosen, the word at that index is read from
the context store, predecoded into one-hot selects and registered. Each select
register is replicated once for every 4 bits of the operand path and kept
through synthesis, because a single copy would fan out to all 16 bits of both
input switches.

In X, the two input switches pick A and B, the ALU computes its result, and
R, the flag and the register file are written at the end of the cycle. R
drives the four outgoing links and the PE's result lane.

The multiplier is Booth-encoded. The rounding constant for the shift enters the
compression tree as one more row, and the final add, the shift and the
saturation take the last stage. The tree, the final adder and the shifter are
33 bits wide, because at a shift of 31 the product of two -32768 operands plus
the rounding constant is 2^31.

Run slots
---------

Time in a PE is counted in run slots, the cycles in which its run bit is 1.
The run bit is the same for all 32 PEs in each cycle, so the array works in
lockstep. In a run slot, each PE does the following:

1. It executes the context at its current index i, with operands read at the
   start of the slot (register file, neighbours' R, own R, feed operand and
   the registered flag).
2. It writes R, the flag and the register file at the end of the slot, as
   the operation table says.
3. It chooses the next index from the branch field of context i and the flag
   as it stood at the start of the slot.
4. It advances the multiplier. Stage 1 takes this slot's MUL, if there is
   one, stage 2 takes stage 1, and the product in stage 2 is written to R at
   the end of the slot.

The branch is taken when ``br`` is 3, when ``br`` is 1 and the flag is 1, or
when ``br`` is 2 and the flag is 0. A ``br`` of 0 never branches. Let LAST be
the kernel's last context index (CONFIG.last_context). A taken branch goes to
``target``, or to 0 when ``target`` is above LAST. An untaken branch goes to
i + 1, or to 0 when i is LAST. An index above LAST is therefore never reached.

Because the branch reads the flag at the start of its slot, the branch in the
context of slot k sees the flag set by the compare of slot k - 1, and the
chosen context executes in slot k + 1.

A value written to R in slot k is read by the PE itself and by each of its
neighbours in slot k + 1, across tile boundaries too. A product of a MUL that
executes in slot k is written to R at the end of slot k + 2 and is read from R
in slot k + 3.

Prime, drain and bubbles
------------------------

A kernel begins with one prime cycle and ends with two drain cycles. A cycle in
which the run bit is 0 and that is neither prime nor drain is a bubble.

========  ==========  =================  =================  ==============  ==================  ============
cycle     index       selects            R                  flag            register file       lane valid
========  ==========  =================  =================  ==============  ==================  ============
prime     set to 0    context 0          holds              cleared         holds               0
run slot  next index  next context       as the operation   as the          as the operation    as the
                                         and the product    operation                           write to R
drain     holds       hold               product, if one    holds           holds               product's
                                         lands                                                  lane bit
bubble    holds       hold               holds              holds           holds               0
========  ==========  =================  =================  ==============  ==================  ============

The prime cycle also clears both multiplier stages, so no product is in flight
at a kernel's first slot, and context 0 meets the kernel's first feed word.
The drain cycles advance only the multiplier stages, so that the products of a
kernel's last two slots reach R and their lanes, and none reaches the next
kernel. R and the register file are not cleared between kernels. A kernel
initialises what it uses.

The lane-valid flop sits outside the run clock gate and is loaded in each
cycle. It becomes 1 for the one cycle after an operation or a product with its
lane bit set writes R, so a bubble never sends a result twice.

Register file
-------------

The register file has 8 entries of 16 bits, two read ports and one write port,
and is built from flops. It holds its values across contexts and across
kernels. Port A reads entry ``ra`` and port B reads entry ``rb`` at the start
of a slot, and the write of entry ``wa`` takes effect at the end of the slot.

Links and result lanes
----------------------

Each PE drives its R onto the link towards each of its four neighbours,
through at most one buffer. Links within a tile come from R itself. Links that
leave the tile come from a copy of R for the vertical edge and another for the
horizontal edge, written with the same value as R in every cycle, so that R's
own fan-out to the switches and the result lane does not slow the tile's
outputs. R and its copies take no clock gate and hold through their D inputs,
so they are clocked at the mean arrival of the tile's tree, from which the
link budgets count. Links within a tile and across tile edges have the same
timing. An incoming link goes to the input
switches with no register, so the hop from R through a link, the switch and
the ALU into the neighbour's R takes one cycle.

The result lane of a PE is R and its lane-valid flop. The tile registers its
four lanes once and sends them south to the top's result collectors.

Operand path
============

Stream input and operand buffers
--------------------------------

Each accepted operand beat carries 16 operands. The b-th beat accepted since
the kernel's START (b = 0, 1, ...) is split into four 64-bit slices, and slice
c (bits 64c + 63 to 64c) is written into entry b mod 128 of the operand buffers
of both tiles of column c. The eight buffers share one write pointer.
Each operand buffer is a 128 x 64 two-port SRAM (``fakeregfile_128x64``),
one per tile. A 64-bit buffer word holds one operand for each PE of the tile,
with lane l (PE l) in bits 16l + 15 to 16l.

Beats are accepted only while a kernel runs. START empties the buffers, so the
write count and all feeder windows restart at 0, and beats left over from the
previous kernel are dropped.

The operand buffers hold streamed data only. Constants belong in the register
files and the context immediates, and a kernel loads its coefficients from the
stream at its start.

Feeders
-------

Each tile has a feeder that reads one word from its operand buffer in each
run slot and delivers lane l of it to PE l as the feed operand. A feeder is
programmed with five fields in its FEED register.

=========  ==========  ==================================================
field      range       meaning
=========  ==========  ==================================================
BASE       0 to 127    first beat read
STRIDE     0 to 127    distance between the beats of a pass
COUNT      1 to 128    words in a pass (stored as COUNT - 1)
RELEASE    0 to 127    distance between the starts of consecutive passes
ENABLE     0 or 1      the feeder takes part in the kernel
=========  ==========  ==================================================

Addresses are absolute beat numbers b. The feeder reads passes of COUNT words.
Pass p reads beats S_p + i x STRIDE for i = 0 to COUNT - 1, where S_0 = BASE and
S_(p+1) = S_p + RELEASE. The feeder's k-th read, which serves the kernel's
k-th run slot, is word k of this sequence. While the feeder is in pass p, all
beats below S_p are released. A beat is written only after every enabled feeder
has released the beat 128 below it.

Some common settings follow.

======================================  ====  ======  =====  =======
use                                     BASE  STRIDE  COUNT  RELEASE
======================================  ====  ======  =====  =======
one new beat every slot                 0     0       1      1
a sliding window of 8 beats, step 1     0     1       8      1
a window of 8 beats, decimated by 2     0     1       8      2
the even beats only                     0     0       1      2
======================================  ====  ======  =====  =======

You must keep (COUNT - 1) x STRIDE at most 127, because the feeder cannot
release the start of a pass before it has read the pass's last beat. A word
128 or more beats beyond the start of its pass is never available to the
feeder, and a kernel that needs one stops there (see the window error). When
feeders are programmed differently they can drift apart, and in each slot the
highest beat that any enabled feeder reads must stay below the lowest pass
start S_p of any enabled feeder plus 128. The run decision adds bubbles while
the input catches up and needs no further margin.

A feeder whose ENABLE is 0 reads nothing, delivers zero operands, releases
all beats and never holds the array.

When a kernel starts, each feeder copies all fields of its FEED register and
clears its own copy of the write count together with the write count, so that
no feeder takes a beat of the previous kernel for one of the new kernel.

A feeder read takes the same path to both rows. After the read address
register come the SRAM read, the feeder output register, a row-matching
register and the PE operand register in the tile. The bottom row's matching
register is in the band next to the tile, and the top row's is the
feedthrough register in the bottom-row tile. The run bit travels with the feed
word through the same registers, so all 32 PEs execute with the word, or
bubble, in the cycle after it reaches the tile pins. The cycle counts of this
path and of the rest of the way from port to port are given in the interface
specification.

Window error
------------

A feeder whose window never moves on (a RELEASE of 0 in a long kernel) stops
the input, and so does a window wider than the rule above allows, because its
word 128 or more beats beyond the pass start never becomes available. The array
then waits for a word that it cannot get while the input waits for room that
cannot be freed. STATUS.window_error is set when, for 16 consecutive cycles of
the kernel's run, a beat waits at the stream input for want of room and an
enabled feeder's word for the next slot is missing. It is set once for each
wait, so a clear while the wait lasts leaves it at 0. The count of 16 covers
the pipelines of the run decision and of the release, so a passing wait never
sets the bit. When the input simply has no further beats, nothing waits for
room and the bit stays 0 while the array waits. The kernel cannot go on after a
window error, and you must end it with STOP.

Run decision
============

The array runs a slot only when every enabled feeder has the word for that slot
written in its buffer, and the result path has room for the slot's words. Each
feeder and each result collector registers its own state, the array control
combines them, and a register broadcasts the run bit with the feed words. The
decision therefore looks two cycles ahead. It is conservative. It may insert
bubbles, and it never loses or repeats a word.

Result room is counted in granted cycles, not in words. Each granted slot and
each drain cycle reserves one of 32 places until the stream output has chosen
all its words for beats, before those beats are taken on ``m_axis``, or has
found that it wrote none. A cycle is granted only while at most 30 places are
reserved, because the grant of the cycle before is not yet counted. The queue
that keeps the order of the words for the stream output has 32 entries, one for
each cycle that wrote a word. A result buffer takes at most one word in each
granted cycle, so it never holds more than 32 words, and neither it nor the
order queue can overflow. When ``m_axis_tready`` holds the output, the places
fill and the array inserts bubbles until beats leave again. The two drain
cycles wait for result room in the same way.

The input stream is held off only when the operand buffers have no room, and
the output stream only by ``m_axis_tready``. With one input beat per cycle, an
output that is never held and slots that write at most two result words each,
a kernel runs a slot in each cycle.

Result path
===========

Each column has a result collector and a result buffer (``fakeregfile_128x64``,
128 words of 64 bits). The result lanes of both rows reach the collectors in
the same number of cycles, through a register in the tile and then either the
bottom tile's feedthrough register or a matching register in the band.

In each cycle, collector c takes the four lanes of the bottom tile of its
column if any of them is valid, and otherwise the four lanes of the top tile.
When any lane of the chosen tile is valid, it writes one 64-bit word with lane
l in bits 16l + 15 to 16l. A lane that is not valid reads 0 in the word. A
kernel should enable lanes in only one tile of a column in any one slot.

Result words leave on ``m_axis`` in the order of the cycle in which the PEs
produced them, and words of the same cycle leave in column order 0 to 3. Two
words go in each beat, the earlier in bits 63 to 0. A small read-ahead queue
for each result buffer lets one beat take two words of the same column, so a
kernel whose results come from one column or two still uses the whole output.
While a kernel runs, a beat leaves only with two words. When the kernel has
ended, its drain is done and all its words have been collected, a single word that
is left over leaves alone, with ``m_axis_tuser`` set to 1 and bits 127 to 64 at
0.

The stream output chooses the words of a beat in one cycle and assembles the
beat from the read-ahead queues in the next. A queue of three beats sits in
front of the output register, whose load enable ``m_axis_tready`` drives.

A kernel that writes two result words per cycle on average (8 results) keeps
the output busy all the time.

Kernels
=======

A kernel is a context image, a set of feeder settings and a run length. The top
holds two context banks (``fakeram_256x64``, 256 words of 64 bits), one for
each resident kernel. Context word n of a bank sits in bank word n div 2, with
even n in bits 31 to 0 and odd n in bits 63 to 32. PE g takes its context k
from context word n = 16 g + k. Each PE has 16 words of room in a bank, so an
image fits one bank for any value of ``CONTEXTS``.

You run a kernel as follows:

1. Write the kernel's context words into a bank through the BANK0 or BANK1
   window, even word first, then odd word.
2. Write CONFIG with ``load_bank`` and ``last_context``.
3. Write CTRL.LOAD, and wait until STATUS.loading is 0.
4. Write each FEED register and RUN_CYCLES.
5. Write CTRL.START, then send the operands and take the results.
6. Wait for STATUS.done, or write CTRL.STOP to end a kernel that runs until
   stopped.

LOAD copies bank ``load_bank`` into the context stores of all PEs, contexts 0 to
``CONTEXTS`` - 1. The loader walks the PEs in order of g and writes one context
word per cycle over the column's context-load bus, reading each bank word once,
so a load takes about 32 x ``CONTEXTS`` cycles, 512 cycles at 16 contexts.
STATUS.loading is 1 from the LOAD and falls at the ``clk`` edge
32 x ``CONTEXTS`` + 8 cycles after the one at which the register map performs
it, 520 cycles at 16 contexts, which is three cycles after the top row's last
store is written.

START empties the operand buffers, loads the feeders' windows from their FEED
registers, sends one prime cycle to all tiles, then grants run slots. The
prime, run and drain bits reach both tile rows in the same cycle. The kernel
ends after RUN_CYCLES run slots, or at STOP, and a RUN_CYCLES of 0 runs it until
STOP. Two drain cycles follow the end. STATUS.running is 1 from START until
the words of the last drain cycle have been collected. STATUS.done is set once
the kernel has ended and the stream output is empty, which is when the last
beat of the kernel has been taken on ``m_axis``. START clears it.

The second bank lets you write the next kernel's image while the current one
runs. Only a LOAD moves an image into the PEs, and a LOAD is acted on only
while no kernel runs.

Resets
======

Both resets are synchronous and active low. Each clears its own clock domain
only.

``rst_n`` resets the whole ``clk`` domain. The array stops, the operand and
result buffers are empty, both stream ports are idle and the status bits are
cleared. The feeder, CONFIG and RUN_CYCLES registers and the bank holding
register return to 0. In each PE, the context store, R, the flag, the
register file, the context index and the multiplier stages return to 0. The
SRAM contents are not reset, so the context banks keep their images.

``cfg_rst_n`` resets the register port's front end in the ``cfg_clk`` domain
only, and nothing in the ``clk`` domain changes.

What each reset does to a transfer in flight is given in the interface
specification.

Minimum reset lengths
---------------------

A synchronous reset passes through the reset registers as a pulse of its own
length, so the depth of the distribution delays the reset at the far registers
but does not call for a longer one. From the ``rst_n`` port, the reset reaches
the top's units through two registers (the port register and the unit reset
register), the PEs of the bottom row through three and those of the top row
through four. Each PE's own reset register drives both its clock gate enables
and its reset inputs, so a gated register sees its reset edge in the same
cycle as an ungated one.

The minimum length of each reset is set by what must stay cleared, or must
finish, while it is low. Let e0 be the first ``clk`` edge at which ``rst_n`` is
sampled low. The reset is driven low just after the edge before e0, and its
length is counted from there.

1. A port that is cleared from the reset input itself must stay cleared until
   the reset has reached the logic behind it. For ``rst_n`` this is the depth
   from the port to the top's units, 2 ``clk`` cycles.
2. An access that the ``clk`` side acknowledged before the reset must raise
   ``cfg_ack`` while ``rst_n`` is still low, because that is how the host tells
   an access performed before the reset from one performed after it. The
   register map takes its reset through two registers, so it can still raise
   its acknowledge at e0 + 1, 2 ``clk`` cycles into the reset. ``cfg_ack`` then
   follows within 4 ``cfg_clk`` edges. The first edge can miss the acknowledge
   through setup or metastability, and the two synchronizer stages and the
   ``cfg_ack`` register take the other three.
3. For ``cfg_rst_n``, the ``clk`` side must have lowered its acknowledge by
   the time the reset ends. The front end's acknowledge synchronizer is reset
   with it and shows 0 until it has sampled the acknowledge again, so a late
   acknowledge would be taken for the next access. The front end lowers its
   request at the first ``cfg_clk`` edge of the reset, since its handshake
   takes the reset from the pin as well as from its reset register. The
   ``clk`` side then finishes the access that it has begun, in
   at most six cycles (a bank read), while the fall crosses its request
   synchronizer (two stages and one cycle of phase), and lowers its
   acknowledge one cycle later. These 7 ``clk`` cycles, about 7.1 ns, round up
   to 2 ``cfg_clk`` cycles. A bank access that waits for a LOAD is dropped
   when its request falls, so it adds nothing here.

.. list-table:: Minimum reset lengths, from the RTL's pipeline depths
   :header-rows: 1

   * - reset
     - term
     - clock
     - cycles
   * - ``rst_n``
     - port to the top's units
     - ``clk``
     - 2
   * - ``rst_n``
     - last acknowledge before the reset, at e0 + 1
     - ``clk``
     - 2
   * - ``rst_n``
     - that acknowledge's crossing to ``cfg_ack``
     - ``cfg_clk``
     - 4
   * - ``cfg_rst_n``
     - request register
     - ``cfg_clk``
     - 1
   * - ``cfg_rst_n``
     - ``clk`` side's return to idle (7 ``clk`` cycles)
     - ``cfg_clk``
     - 2

``rst_n`` must be held low for 2 ``clk`` cycles plus 4 ``cfg_clk`` cycles,
2 x 1.017 + 4 x 5 = 22.03 ns, which is 21.7 cycles of ``clk`` at 983.04 MHz and
rounds up to 22 ``clk`` cycles. This also covers the port term. ``cfg_rst_n``
must be held low for the sum of its terms, 3 ``cfg_clk`` cycles. These figures
change with the pipeline depths named above.

The testbench holds each reset for exactly this minimum. It derives the length
of ``rst_n`` from the periods of the run, 2 ``clk`` cycles plus 4 ``cfg_clk``
cycles rounded up to whole ``clk`` cycles, and runs ``cfg_clk`` at 200 MHz
while either reset is low. ``rst_n`` is therefore 22 ``clk`` cycles in the runs
at 983.04 MHz and 23 in the runs at the speed grade's 957.414 ps (see the
section on the grade). Its reset tests, each reset alone, both together, from
a random start state in mid-traffic and in each cycle of a register-port
transfer, run at 983.04 MHz in the configurations of release 1.4 and at
957.414 ps in those of release 1.5. Both resets together inside a
register access are probed on the RTL apart from the bench, at both periods
and in both simulators (``make bench-reset-overlap``), against the three
outcomes that the interface allows. The bench drives the register
port's inputs, as it drives the resets, a quarter of a ``cfg_clk`` period after
an edge, and reads ``cfg_ack`` and ``cfg_rdata`` there, so that Verilator and
Icarus Verilog count an access in the same cycles.

Clocks and constraints
======================

=============  ===========  ==========  ==========  ========================================
clock          port         frequency   period      domain
=============  ===========  ==========  ==========  ========================================
compute        ``clk``      983.04 MHz  1017.25 ps  array, streams, feeders, buffers, loader
configuration  ``cfg_clk``  200 MHz     5000 ps     register port front end
=============  ===========  ==========  ==========  ========================================

The two clocks are asynchronous. The block has two modes. In ``func`` both
clocks run at frequency. In ``shift``, ``scan_en`` is 1 and both clocks run at
100 MHz.

Setup is signed off at the SS corner (0.63 V, 100 C) and hold at SS and FF,
with 5% OCV and an uncertainty of 30 ps for setup and 8 ps for hold. The stream
ports have an input and output delay of 410 ps, because the stream hub is
adjacent, and the register port has 2.5 ns. The SDCs are written in ps, as the
cell library's Liberty is. Both SRAM views are typical-only and in ns, and
every figure that rests on them is an estimate.

The implementation targets below are checked on the placed and routed design.

====================================================  ============================
target                                                limit
====================================================  ============================
clock skew across the array's registers               at most 100 ps
clock insertion delay from ``clk`` to any register    at most 595 ps
SLVT cells, at each level                             at most 25%
hold buffers, share of cell area                      under 8% (tile), 10% (top)
static IR drop, per rail                              1% (tile) plus 2% (top)
tile starting utilization                             54%
plain channel between tiles                           at most 8 um
routing layers                                        M1 to M5 (tile), M1 to M7
                                                      (top), M8 and M9 for power
====================================================  ============================

Floorplan
=========

Tile
----

The tile is square, and its side follows from its cell area at 54% starting
utilization. At 16 contexts the synthesized tile has 3,044 um2 of cells,
mapped at SS with LVT cells before placement. They need 3,044 / 0.54 =
5,637 um2, which gives a side of 75.08 um. The side is rounded to the nearest
multiple of 2.16 um, the smallest length that holds whole rows (0.27 um), sites
and the M3, M4 and M5 pitches, so the tile is 75.6 um square at 53.3%. The
floorplan stage computes the side from the synthesized area in the same way,
so the side follows the RTL.

The four PEs take the quadrants, and a vertical spine 23.6 um wide runs
down the middle. The spine carries the feedthrough registers for the row
above, the tile's control and context-load decode, and the own operand lanes up
to the north PEs.

The spine holds all pins of the feed, result, context-load and control buses
and the clock, reset and scan pins. On the south edge these are 128 feed, 136
result, 78 context-load, 14 control, and 7 clock, reset and scan pins, 363 in
all. M5 has a pitch of 48 nm, which gives 491 tracks in 23.6 um, and M3 has a
pitch of 36 nm, which gives 655. The result buses therefore use M3, at both
edges and through the spine, and the other 227 pins and the clock use M5, at
two tracks each (21.9 um). One VDD and VSS pair of 120 nm M5 straps runs down
the spine 0.3 um east of the clock and closes about 0.7 um of pin tracks, so
the spine is 23.6 um wide with 114 M5 pins on each side of the clock. The
pair keeps the spine's cells within about 7.5 um of a strap along the rails:
without it they sat up to 11 um away, and VSS dropped 1.011% of the supply in
the spine against the tile's 1.0% share (run 27). The M3 result pins keep off
the pair, whose via stack at the core's edge rail stands within an M3 pin's
end spacing. The tile's own M4 routing may cross the spine, and its own M5
routing keeps to the quadrants there.

The links sit on the edge next to the PEs that they serve, north and south
links on M5 and east and west links on M4.

Facing pins
-----------

All tiles are placed at R0. A north pin at x faces the south pin at x of the
tile above, and an east pin at y faces the west pin at y of the tile to the
east, on the same layer and track. Every inter-tile net therefore crosses its
channel straight, with zero offset between facing pins, and the channels hold
no cells.

Because all tiles are the same, a tile's own pins obey the rule among
themselves. Each north output sits at the x of the south input that it feeds
in the tile above, and each east output at the y of the west input that it
feeds in the tile to the east. The north outputs that face a passed input in
the tile above (the upper halves of ``feed_out``, ``ctx_out`` and ``ctl_out``)
drive zeros from inside the tile, so that the row above has no undriven input
and no tie cell sits in a channel.

``clk`` is the one exception. It is a south input that faces no output of the
tile below. The top reaches the top-row tile's ``clk`` over the bottom tile on
M7, and the bottom tile keeps the facing track on its north edge free.

Port cells
----------

Every input of the tile except ``clk`` drives exactly one ``BUFx2`` placed at
its pin, so that no logic meets a port and the channel wire sees one load. A
register that drives an output is an ``SDFHx4`` placed at its pin, and its
``QN`` drives the pin through one ``INVx4``, which is the port's buffer. The scan
chain leaves a port register through a buffer of its own, so that the
register's net stays short. Any other output that a register or gate drives
directly gets a ``BUFx4`` at its pin, because every port that switches must
have a buffer. A buffer in place of the inverter would cost the link outputs
about 40 ps at SS against the 100 ps budget.

Each constant output has a tie cell of its own. The array joins every output to
a net of its own, and outputs that shared one tie cell would be shorted
together through the tile.

A pin on M5 keeps 72 nm from the edge of an M5 strap, the spacing that the
layer's table gives a 120 nm wide strap, rather than the layer's minimum of
24 nm.

Array and band
--------------

The tiles sit at a pitch of the tile side plus 8 um, so the array of 4 by 2
tiles is 4 x 75 + 3 x 8 = 324 um wide and 2 x 75 + 8 = 158 um tall.

A band about 50 um tall runs along the whole south side, under the array. It
holds the 14 SRAMs in one row, the feeders, the collectors, the array control
and the stream registers. The tallest SRAM (``fakeram_256x64``) is 42 um tall,
and the band leaves room for the registers between the macros and the tiles.
Under each column sit its two operand buffers and its result buffer, with their
pins facing the feeders and collectors. The result buffer stands east of the
operand buffers in columns 0, 2 and 3 and west of them in column 1, so that no
SRAM sits at the die's west end, far from the supply bumps, or against the
context banks. The two context banks and the register
port sit in the middle, under the boundary of columns 1 and 2, and each top
port bus sits under the column that it serves. The 14 macros take about 134 um
of the die's width.

A margin of about 5 um along the north edge holds standard-cell rows for the
ties of the array's outer inputs, and a margin of 4 um on the east and west
sides keeps the outer tiles clear of the die edge. The die is therefore about
324 + 2 x 4 = 332 um wide and 158 + 50 + 5 = 213 um tall. These sizes rest on
the tile side of about 75 um and move with it.

=================  ======================  =======================================
region             estimated size          contents
=================  ======================  =======================================
tile               75.6 x 75.6 um          four PEs, spine of 23.6 um
channel            8 um                    inter-tile wires only
array              324 x 158 um            8 tiles at R0
band               332 x 50 um             14 SRAMs, feeders, collectors, control
north margin       332 x 5 um              tie cells for the outer inputs
die                332 x 213 um
=================  ======================  =======================================

Pins and layers
---------------

Tiles use M1 to M5 and leave M6 and M7 free for the top's routes over them. The
top routes on M1 to M7, and M8 and M9 carry power. Every top port is on the
south edge, where the stream hub abuts, in the hub's bit order with bit 0 at the
west end.

Clock tree
==========

The top's clock pin is at the middle of the south edge. Its tree runs along the
band and gives each tile its own branch. The bottom-row tiles' clock pins are
reached directly, and the top-row tiles' pins over the bottom tile on M7 with a
double-spacing rule. A double-width rule, as first planned, leaves notches
where the wide wires meet vias, which the kit's rectangle-only rule on M2 to M7
forbids. The eight tile pins are balanced to arrive within 10 ps of each other,
by sizing each tile's branch buffer on the global routes.

The tile's clock pin is at the middle of its south edge. Its tree has the
PEs' run-enable and load-enable clock gates as its only cells besides buffers,
and keeps the registers on its links and feedthroughs within 20 ps of each
other. Every gate's enable includes the PE's reset besides its own condition,
and the gates of registers that the prime or the drain changes include those
too. ``scan_en`` drives the test enable of each gate.

The insertion delay from ``clk`` to any register is at most 595 ps, to balance
with the stream hub, and the skew across the array's registers is at most
100 ps. The top's tree to the tile pins gets 595 ps less the tile's own
insertion delay, which is planned at about 175 ps at SS (a clock gate and about
three buffer levels) and is measured on the tile's layout.

The SRAM clock pins hang on an earlier branch, because the SRAMs need 50 ps of
hold on their inputs at every corner. Clock buffers at FF are about 0.6 times
as fast as at SS, so the lead is stated at FF. It is at least 40 ps there,
about 70 ps at SS. Delay cells on the SRAM inputs make up the rest of the hold,
and they count in the top's share of hold buffers. These figures rest on the
typical-only SRAM views and are estimates.

``cfg_clk`` has a small tree of its own in the middle of the band, under the
register port.

Power grid
==========

The tile's grid has M1 and M2 rails, M4 straps every 6.48 um and M5 straps
every 5.4 um over the quadrants with one pair down the spine, and its supply
pins are on the M5 straps. In the band the top has the same M1 and M2 rails and
M5 straps every 1.35 um that run over the SRAMs and land on their M4 supply
bars. A mesh of 2.0 um M8 and M9 straps every 6.0 um covers the whole die. The
band's M5 straps join the mesh by stacked single cuts, six to each crossing
with M8, and the tiles' M5 straps by two. Both keep the stacks' M6 and M7 pads
within the kit's width and enclosure rules. The band's M5 straps stop just
short of the array. M6 and M7 carry no supply straps, in the band or over the
tiles, and are left to the top's routes. The mesh is fed from the SoC's bumps
on M9, as the integration notes describe.

The static IR drop is at most 3% per rail. The drops of the two levels add, so
the tile is allowed 1% and the top 2%. In the release build's sign-off
(run 45) the tile drops 0.36% on VDD and 0.53% on VSS, and the top 1.01% and
1.88%, so the two levels sum to 1.37% and 2.41%.

=====  ==========  ===============  ========  ===============  ==================
layer  width (um)  pair pitch (um)  cover     sheet (ohm/sq)   role
=====  ==========  ===============  ========  ===============  ==================
M5     0.12        1.35             9%        5.2              lands on SRAM bars
M8     2.0         6.0              33%       1.2              die, west-east
M9     2.0         6.0              33%       1.2              die, south-north
=====  ==========  ===============  ========  ===============  ==================

The cover and the sheet resistance are each rail's own.

Strap sizes
-----------

The band's SRAMs set the grid. Sign-off takes each SRAM's Liberty power at the
workload's activity and adds the 2.5 mW that the limits assign to it, so a
register file draws 8.0 mW (11.4 mA) and a context bank 5.3 mW. The top's grid
also carries the eight tiles, which sign-off counts at the tile's own 2.28 mW
each. In the release build's sign-off (run 45) the top draws 143.2 mW in all, or
205 mA on each rail at 0.7 V. The tiles draw 18.2 mW of it, and the top's own
cells and SRAMs, nearly all in the band, draw 125 mW. The SRAM views are
typical-only, so these figures are estimates. The top's 14 mV (2% of 0.7 V) was
to be split into about 2 mV from an SRAM's bars up to M8, 9 mV in the mesh
between the bumps and the band, and 3 mV of margin.

A register file has 44 M4 bars on each rail. The M5 straps put six straps of
each rail across it, with two V4 cuts at each crossing, so 528 cuts of 11.8 ohm
carry its current for 0.3 mV. From M5 up, each crossing with an M8 strap of its
rail holds a stack of six single cuts on each of V5, V6 and V7, about 34
crossings a rail over a register file. At half that many straps with four cuts
to a stack, the stacks added several mV. M6 straps that crossed the M5 straps,
with M7 straps above them, would carry that current through arrays instead.

All metals from M6 up have a sheet resistance of about 0.4 ohm/sq. M8 and M9
take straps of 2.0 um, the widest that the layers allow, at the 1.0 um spacing
that wide straps need, so each rail covers a third of each layer. The VSS
bumps lie along the band's north edge, 50 um apart, and each feeds the band
beneath it, 205 mA x 50 / 334 = 31 mA, drawn evenly over the L = 40 um from the
lowest feed point under the bump down to the SRAMs' south ends. This counts the
tiles' 26 mA as if the band drew it, so the estimate is pessimistic. The far end
then lies I R L / (2 W) below the bump, where W is the bump pitch and R the
rail's sheet resistance down the band. M9 alone gives 1.2 ohm/sq and 15 mV,
more than the top's whole share. At the west end no VSS bump column lies at
x = 0, and the bump at x = 50 um feeds half as much again. M7 straps in
parallel with M9 would lower that part to 9 mV, and M6 straps would spread each
bump's current sideways.

Those straps cost the band's routes. The band's long buses run west to east
across the SRAM columns, where only M6 is free above the SRAMs' own layers, and
its clock and its links to the tiles run south to north on M5 and M7. Each grid
below was built on a clocked placement and routed globally, and its drop was
analysed with sign-off's resistances, supply points and instance power on the
final placement of run 22.

=======================================  ======  ======  ===========  ================  ====================
band grid                                VDD     VSS     global wire  setup at global   run
                                                                      route, ps
=======================================  ======  ======  ===========  ================  ====================
M5 every 5.4 um, 1.6 um mesh             3.64%   6.74%   371,900 um   -66               23, 28
M6 0.288 um, M7 0.544 um across band     0.94%   1.57%   440,400 um   -364              31
M6 0.288 um, M7 0.288 um across band     1.02%   1.87%   404,700 um   -369 (-206 after  32, 34
                                                                      repair)
M6 and M7 over the SRAM columns only     1.13%   2.25%   396,900 um   -457              35
M5 to M8 stacks, two cuts                2.35%   3.45%   --           --                35
M5 to M8 stacks, four cuts               1.83%   2.95%   355,000 um   +60               35
M5 to M8 stacks, six cuts                1.64%   2.78%   --           --                41
M5 every 1.35 um, four cuts              1.35%   2.37%   --           --                41
M5 every 1.35 um, six cuts               1.25%   2.28%   --           --                41
M5 every 2.7 um, four cuts, SRAM moved   1.82%   2.61%   --           --                42
M5 every 1.35 um, six cuts, SRAM moved   1.01%   1.88%   364,300 um   met               43, 45
=======================================  ======  ======  ===========  ================  ====================

The setup column is the worst path before repair, at SS. Rows with no wire
length were analysed for their drop only and not routed. With M6 or M7 straps
in the band, global routing carried the band's long nets up over the bottom
tiles, and the band's clock arrivals spread by up to 200 ps. The stacks leave
M6 and M7 to the routes, but with four cuts and M5 every 2.7 um they left the
VSS drop at 2.95%, worst at ``u_result_buffer_c0`` at the band's west end, 50 um
from the nearest VSS bump column. In the rows marked "SRAM moved", column 0's
result buffer stands east of its operand buffers, as in columns 2 and 3, so no
SRAM sits at the west end. That and the denser M5 straps with six-cut stacks,
the grid built, give 1.88% on VSS in sign-off. Global routing then has no
overflow and repairs no setup path, and the detailed router ends at 0 markers.

Sign-off already counts the tiles, so the 143.2 mW raises the estimate above
but leaves the measured margin as it was. The grid built drops 7.1 mV on VDD
and 13.2 mV on VSS in run 45, which leaves 6.9 mV and 0.8 mV of the top's
14 mV. Run 43, which counted the tiles at no power, found 1.87% on VSS, and
run 44 found 1.88% with them on the same database. These drops rest on the
same SRAM views and are estimates too.

Scan
====

Resets are synchronous, so every register takes a scan flop. The flow maps
flops to ``DFFHQNx1`` cells, swaps them for ``SDFH`` cells after placement, and
stitches the chains by location. The RTL ties ``scan_out`` to 0.

A tile has 4,468 flops at 16 contexts, so each of its 4 chains has
about 1,117 flops. The chains enter on the south edge and leave on the north
edge at the facing positions, so the two tiles of a column join into 4 chains
of about 2,234 flops, which take about 22.3 us to load at 100 MHz. The top-row
tile's ``scan_out`` returns to the band over the column on M7. The top adds four
chains of its own ``clk`` registers and one chain of the ``cfg_clk``
registers, 21 chains in all. No chain ends on the first stage of a
synchronizer. Shift runs at 100 MHz on both clocks.

Neighbour hop budget
====================

The one-cycle hop from R in one PE to R in its neighbour sets the clock
frequency. At a tile edge the path leaves R, crosses the channel, and goes
through the neighbour's input switch and ALU into its R. The budget below is
for SS with LVT cells and is planned. Placed figures replace it.

===========================================================================================  =====
item                                                                                         ps
===========================================================================================  =====
period                                                                                       1017
setup uncertainty                                                                            30
5% OCV on the unshared clock path (about 300 ps)                                             30
5% derate on the data path                                                                   30
clock arrival difference, 10 ps between tile pins and 20 ps between a tile's link registers  30
R clock to output                                                                            65
wire to the tile edge, channel, to the neighbour's switch                                    80
input switch with one-hot selects                                                            80
ALU and result select                                                                        330
setup of R                                                                                   25
slack left for placement and wire loads                                                      317
===========================================================================================  =====

The tile's port budgets follow from this table. They count from the mean clock
arrival at the tile's registers, not from the tile's clock pin, because R sits
behind a clock gate and several buffer levels.

1. The link output leaves R through at most one buffer. Clock to output
   (65 ps) and the wire to the edge (35 ps of the 80 ps) give the output
   budget of 100 ps after the mean arrival.
2. The channel adds 20 ps of wire, so the link input may arrive 120 ps after
   the mean arrival of the sending tile.
3. Inside the receiving tile, the path from the link input to R then has
   1017 - 120 - 30 - 30 - 30 - 30 = 777 ps for the remaining 25 ps of wire,
   the switch, the ALU and setup (460 ps), which leaves the 317 ps of slack.

Hold on the same path at FF must allow the 30 ps of arrival difference plus
the 8 ps of uncertainty, 38 ps in all. It is closed inside the receiving tile,
because the channels hold no cells. Flat timing across both levels, at SS and
FF, judges every tile-to-tile and feedthrough path.

The stream ports leave 1017 - 410 - 30 = 577 ps for the path from an input port
to its first register, or from the last register to an output port. Of that,
``m_axis_tready`` uses about 550 ps to reach the load enable of the output
register.

Speed grade of 1,044.48 MHz
===========================

The SoC's faster bin clocks the array at 1,044.48 MHz, 34 times the 30.72 Msps
sample rate, a period of 957.414 ps. Release 1.5 is that grade of release 1.4,
with the same function, ports, pins, outlines, grid and clock tree. Every
other target stays as it is: the corners, OCV and uncertainties, the stream
and register-port budgets, ``cfg_clk``, scan shift, skew and insertion delay,
the SLVT and hold-buffer shares and the 3% of static drop, which the grade
splits as 0.8% for the tile and 2.2% for the top.

The grade takes 59.836 ps from the period. The tile's port budgets at the grade
follow from the neighbour hop as above:

1. The link output keeps its 100 ps after the mean arrival, because it leaves
   R through at most one buffer, whatever the period. Its output delay is
   957.414 - 30 - 100 = 827.414 ps.
2. The link input keeps its arrival of 120 ps after the mean arrival, since
   the channel's wire does not change either.
3. The whole 59.836 ps therefore comes off the receiving tile's part, the path
   from the link input to R: 957.414 - 120 - 30 - 30 - 30 - 30 = 717 ps for the
   460 ps of the table, which leaves 257 ps in the plan. Register-to-register
   paths inside a tile lose the same 59.836 ps.
4. A channel bus gives each tile half of the period less the uncertainty,
   (957.414 - 30) / 2 = 463.707 ps, split as at 983.04 MHz. The context-load
   inputs are the tightest channel paths: in the tile they keep 7.5 ps at the
   grade (``runs/12-grade-1044.rst``).

Hold is the same at both grades: the clock edges that a hold check compares
do not depend on the period, so the hold budgets of 30 ps and 38 ps stand.

The minimum length of ``rst_n`` keeps its terms, 2 ``clk`` cycles plus 4
``cfg_clk`` cycles: 2 x 0.957 + 4 x 5 = 21.91 ns, 22.9 cycles of ``clk`` at the
grade, which rounds up to 23 ``clk`` cycles instead of 22. The bench derives
the count from the period of each run, so its reset tests hold ``rst_n`` for
23 cycles at the grade's period.
The stream ports keep 410 ps, which leaves 957 - 410 - 30 = 517 ps inside the
top.

The grade is made as a timing ECO on release 1.4's routed tile and top, the
method of a grade on a routed block. Cells of the cones that miss the period
are swapped to their SLVT twins in place, which moves nothing and keeps every
wire, since ASAP7's Vt twins share footprint and pins. Cells are sized where a
swap is not enough, hold is repaired with legally placed buffers, and only the
nets of moved, sized or added cells are routed again.
``constraints/cgra_tile_1044.func.sdc`` and
``constraints/cgra_top_1044.func.sdc`` hold the grade's constraints, and
``runs/12-grade-1044.rst`` records how the grade was made.

RTL freeze
==========

The RTL was frozen at commit ``d77ed11``. The first full pass to GDS at both
levels called for no RTL change, and the bench covers every line and branch.
A later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit.

A change after release is made either as an ECO on the released layout or as
a new layout from the changed RTL. An ECO keeps the frozen RTL, bench, cases,
constraints and flow scripts as they are, so that ``make`` still rebuilds the
release exactly. Its RTL and test changes are patches in ``eco/``, which
``make`` applies to a copy of the frozen files, and the ECO is a scripted stage
on the released top's final database with a sign-off configuration of its own.
Release 1.1 was such an ECO on release 1.0's top (``runs/11-release-1-1.rst``).
Release 1.4 is a new layout. Its RTL (commit ``205f0ab``) holds release 1.1's
change to STATUS.done and the mends of the register port's capture and the
stream output's read-ahead queues, so the ECOs on earlier layouts, release
1.1's and the power recovery of release 1.2 (release 1.3), are not built any
more. Their scripts, patches and configurations stay in the tree and run at
commit ``2d30771``.
