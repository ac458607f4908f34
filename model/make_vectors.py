#!/usr/bin/env python3
"""Kiltimagh-CGRA test vectors"""

import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from cgra_model import *  # noqa: E402,F403

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# script operations, read by tests/bench/cgra_top_bench.sv
OP_WRITE = 0x01
OP_READ = 0x02
OP_RESET = 0x03
OP_KERNEL = 0x04
OP_STREAM = 0x05
OP_WAIT_DONE = 0x06
OP_WAIT_LOAD = 0x07
OP_WAIT_QUIET = 0x08
OP_HOP = 0x09
OP_FEED_LATENCY = 0x0A
OP_FEED_CHECK = 0x0B
OP_WINDOW = 0x0C
OP_MODE = 0x0D
OP_DELAY = 0x0E
OP_RESET_MIDWAY = 0x0F
OP_FLUSH_STREAM = 0x10
OP_RESET_DURING_ACCESS = 0x11
OP_CFG_RESET_SWEEP = 0x12
OP_PRINT = 0x13
OP_ACCEPTED = 0x14
OP_END = 0x15
OP_STOP_IN_WAIT = 0x16
OP_START_AT_DONE = 0x17
OP_CAPTURE_RESET = 0x18
OP_SHORT_REQUEST = 0x19
OP_EARLY_REQUEST = 0x1A
OP_RATE = 0x1B
OP_RESET_EDGE_REQUEST = 0x1C

# beats that the input's skid buffer takes as s_axis_tready falls
SKID_BEATS = 2

# clk cycles from the acceptance of the first beat that waits for room to the STOP write
# The STOP then ends the wait about 10 cycles in, and its acknowledge returns within 16 cycles of that acceptance.
STOP_IN_WAIT_DELAY = 4

# cycles of the latency table outside the feeder path: stream input and run decision before it, execute, result
# lanes, stream output and result beat after it
STAGES_BEFORE_FEEDER = 2 + 4
STAGES_AFTER_FEEDER = 1 + 4 + 5 + 1

# the latency table's whole way, from an accepted beat to the taken beat that carries its results
FEEDER_PATH = 4
WHOLE_WAY = STAGES_BEFORE_FEEDER + FEEDER_PATH + STAGES_AFTER_FEEDER

MODE_RANDOM_READY = 1
MODE_INPUT_GAPS = 2
MODE_HOLD_LAST = 4

RESET_CLK = 0
RESET_CFG = 1
RESET_BOTH = 2

# OP_RESET_MIDWAY: both resets together
RESET_BOTH_FLAG = 1 << 23

# OP_KERNEL: words queued behind the previous kernel's
KERNEL_APPEND = 1 << 23

# OP_RESET_DURING_ACCESS: the access that rst_n meets
ACCESS_WRITE = 0
ACCESS_READ = 1
ACCESS_BANK = 2

ALU_OPS = [ADD, SUB, AND, OR, XOR, MIN, MAX, SLL, SRA, CEQ, CLT, SEL, MOV, CLTU]
ALL_SOURCES = list(range(8))


class Script:
    """A test script for the bench, with the model that predicts every check."""

    def __init__(self, name, seed):
        self.name = name
        self.words = []
        self.array = Array()
        self.random = random.Random(seed)
        self.known = set()

    def op(self, code, argument=0, *operands):
        assert 0 <= argument < (1 << 24)
        self.words.append(code << 24 | argument)
        self.words += [value & 0xFFFFFFFF for value in operands]

    def say(self, text):
        data = text.encode("ascii")
        data += b" " * (-len(data) % 4)
        self.op(OP_PRINT, len(data) // 4, *[int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)])

    def write(self, address, data):
        self.array.write(address, data)
        for bank, base in enumerate(ADDR_BANK):
            if base <= address < base + BANK_WORDS and address & 1:
                self.known.add((bank, (address - base) >> 1))
        self.op(OP_WRITE, 0, address, data)

    def read(self, address, mask=0xFFFFFFFF):
        for bank, base in enumerate(ADDR_BANK):
            if base <= address < base + BANK_WORDS:
                assert (bank, (address - base) >> 1) in self.known, f"{self.name}: bank word of {address:03x} never written"
        self.op(OP_READ, 0, address, self.array.read(address) & mask, mask)

    def check_status(self, mask=STATUS_STICKY | STATUS_RUNNING | STATUS_LOADING):
        self.read(ADDR_STATUS, mask)

    def clear_status(self):
        self.write(ADDR_STATUS, STATUS_STICKY)

    def reset(self, which=RESET_CLK):
        if which != RESET_CFG:
            self.array.reset()
        self.op(OP_RESET, which)

    def mode(self, value):
        self.op(OP_MODE, value)

    # kernels

    def write_image(self, bank, program, last):
        """Write contexts 0 to last (rounded up to a pair) of every PE, even word first, skipping bank words that
        this script has already written with the same contents."""
        for pe in range(PES):
            for k in range(0, last + 1, 2):
                even = program[pe][k]
                odd = program[pe][k + 1] if k + 1 <= last else 0
                number = 16 * pe + k
                if (bank, number >> 1) in self.known and self.array.banks[bank][number >> 1] == odd << 32 | even:
                    continue
                self.write(ADDR_BANK[bank] + number, even)
                self.write(ADDR_BANK[bank] + number + 1, odd)

    def setting(self, address, value):
        """Write a register only when the model shows that it holds another value."""
        if self.array.read(address) != value:
            self.write(address, value)

    def load(self, bank, program, last, write_image=True):
        if write_image:
            self.write_image(bank, program, last)
        self.write(ADDR_CONFIG, last << 4 | bank)
        self.write(ADDR_CTRL, CTRL_LOAD)
        self.array.load()
        self.op(OP_WAIT_LOAD)

    def kernel(self, feeds, beats, slots=None, run_cycles=None, stop=False, window_error=False, expect_conflict=False,
               late=None, stop_in_wait=None):
        """Program the feeders, start, stream, and check every result word. Returns the words. With stop_in_wait, a
        kernel that stops the input is ended that many cycles after the first beat that waits for room, before the
        wait sets window_error."""
        for tile in range(TILES):
            self.setting(ADDR_FEED + tile, feeds[tile])
        self.setting(ADDR_RUN_CYCLES, 0 if stop else (run_cycles if run_cycles is not None else slots))
        limit = slots if not stop else 100000
        runnable, blocked = self.array.runnable_slots(len(beats), limit)
        if stop:
            slots = runnable
        assert runnable == slots, f"{self.name}: only {runnable} of {slots} slots can run"
        assert blocked == (window_error or stop_in_wait is not None), f"{self.name}: window error {blocked}"
        accepted = self.accepted_before_deadlock(beats, slots) if blocked else len(beats)
        earlier_conflict = self.array.status & STATUS_LANE_CONFLICT
        self.array.status &= ~STATUS_DONE
        self.array.status &= ~STATUS_LANE_CONFLICT
        words = self.array.run(beats, slots)
        conflict = bool(self.array.status & STATUS_LANE_CONFLICT)
        assert expect_conflict is None or conflict == expect_conflict, f"{self.name}: lane conflict {conflict}"
        self.array.status |= earlier_conflict
        if window_error:
            self.array.status |= STATUS_WINDOW_ERROR
        self.expect(words)
        if late is None:
            self.stream(beats)
            self.write(ADDR_CTRL, CTRL_START)
        else:
            self.write(ADDR_CTRL, CTRL_START)
            self.op(OP_DELAY, late)
            self.stream(beats)
        if stop_in_wait is not None:
            self.op(OP_STOP_IN_WAIT, stop_in_wait, self.first_waiting_beat(slots))
        elif stop:
            self.op(OP_WAIT_QUIET, 200)
            self.write(ADDR_CTRL, CTRL_STOP)
        self.op(OP_WAIT_DONE)
        if blocked:
            self.op(OP_FLUSH_STREAM, accepted)
        else:
            self.op(OP_ACCEPTED, accepted)
        self.array.status |= STATUS_DONE
        self.check_status()
        return words

    def first_waiting_beat(self, slots):
        feeders = [Feeder(setting) for setting in self.array.feeds]
        return min(feeder.released_below(slots) for feeder in feeders if feeder.enabled) + BUFFER_DEPTH

    def accepted_before_deadlock(self, beats, slots):
        return min(len(beats), self.first_waiting_beat(slots) + SKID_BEATS)

    def expect(self, words, append=False):
        """Queue a kernel's result words for the bench's scoreboard."""
        self.op(OP_KERNEL, len(words) | (KERNEL_APPEND if append else 0),
                *[half for word in words for half in (word & 0xFFFFFFFF, word >> 32)])

    def expect_until_reset(self, beats):
        """Expect the words of a kernel that runs until stopped, on beats, up to a reset that cuts it short."""
        slots, _ = self.array.runnable_slots(len(beats), 2000)
        words = self.array.run(beats, slots)
        self.expect(words)

    def stream(self, beats):
        self.op(OP_STREAM, len(beats), *[(beat >> (32 * j)) & 0xFFFFFFFF for beat in beats for j in range(8)])

    def random_beats(self, count):
        return [self.random.getrandbits(256) for _ in range(count)]

    def save(self):
        self.op(OP_END)
        CASES.mkdir(parents=True, exist_ok=True)
        path = CASES / f"{self.name}.hex"
        with open(path, "w") as out:
            out.write("// generated by model/make_vectors.py from model/cgra_model.py; do not edit, run make model\n")
            for word in self.words:
                out.write(f"{word:08x}\n")
        print(f"{path.relative_to(CASES.parent.parent)}: {len(self.words)} words")


def empty_program():
    return [[context_word()] * CONTEXTS for _ in range(PES)]


def streaming(tiles=range(TILES)):
    return [feeder_setting(0, 0, 1, 1, 1) if tile in tiles else 0 for tile in range(TILES)]


def tile_pes(tile):
    return [4 * tile + local for local in range(4)]


def random_source(rng, allowed=ALL_SOURCES):
    return rng.choice(allowed)


def random_alu(rng, lane, sources=ALL_SOURCES, write=True):
    """A random add/logic/compare operation; a compare often gets the same operand twice, so that it finds them equal."""
    op = rng.choice(ALU_OPS)
    source_a, source_b = random_source(rng, sources), random_source(rng, sources)
    ra, rb = rng.randrange(8), rng.randrange(8)
    if op in (CEQ, CLT, CLTU) and rng.random() < 0.5:
        source_b, rb = source_a, ra
    return context_word(op, source_a, source_b, ra, rb, int(write and rng.random() < 0.4), rng.randrange(8), rng.randrange(32),
                        lane=lane)


def live_sources(pe):
    """The operand sources of a PE that can carry data: links only towards a neighbour."""
    x, y = pe_position(pe)
    dead = {SRC_NORTH: y == 2 * ROWS - 1, SRC_SOUTH: y == 0, SRC_WEST: x == 0, SRC_EAST: x == 2 * COLUMNS - 1}
    return [source for source in ALL_SOURCES if not dead.get(source, False)]


def busy_program(rng, lane_tiles, last, loop_start=0):
    """Every PE issues an operation in every context, lanes only in lane_tiles[k], products without lanes where they
    cannot land on a lane. The last context branches back to loop_start in every PE."""
    program = empty_program()
    successor = [k + 1 for k in range(last)] + [loop_start]
    for pe in range(PES):
        tile = pe // 4
        for k in range(last + 1):
            lane = int(tile in lane_tiles[k])
            landing_on_lane = (pe // 4) in lane_tiles[successor[successor[k]]]
            if not lane and not landing_on_lane and rng.random() < 0.5:
                program[pe][k] = context_word(MUL, SRC_FEED, random_source(rng, [SRC_REG, SRC_WEST, SRC_SOUTH, SRC_OWN, SRC_IMM]),
                                              rng.randrange(8), rng.randrange(8), 0, 0, rng.randrange(32), lane=0)
            else:
                program[pe][k] = random_alu(rng, lane, live_sources(pe) if lane else ALL_SOURCES)
        if loop_start:
            program[pe][last] |= BR_ALWAYS << 25 | loop_start << 27
    return program


# two tiles of different columns in each context
WORKLOAD_LANES = [(0, 1), (6, 7), (0, 6), (5, 3), (4, 3), (1, 6), (4, 5), (2, 3),
                  (7, 4), (2, 5), (3, 0), (6, 1), (0, 7), (5, 2), (4, 6), (1, 3)]


def workload(script, slots):
    """All contexts in every PE, the last branching back to the middle of the store."""
    rng = script.random
    last = CONTEXTS - 1
    program = busy_program(rng, WORKLOAD_LANES, last, (last + 1) // 2)
    script.load(0, program, last)
    beats = script.random_beats(slots)
    words = script.kernel(streaming(), beats, slots)
    assert len(words) == 2 * slots
    return program


# tests


def test_workload():
    script = Script("workload", 1)
    script.reset(RESET_BOTH)
    script.say(f"workload: 32 PEs busy in every slot on {CONTEXTS} contexts, 8 lanes a slot, one beat a cycle in and out")
    script.read(ADDR_ID)
    slots = 2400
    workload(script, slots)
    script.op(OP_WINDOW, 0, 400, slots - 400, 32)
    script.save()


def test_hop():
    script = Script("hop", 2)
    script.reset(RESET_BOTH)
    hops = [
        ((0, 0), (1, 0), SRC_WEST, "inside a tile, east"),
        ((1, 0), (0, 0), SRC_EAST, "inside a tile, west"),
        ((0, 0), (0, 1), SRC_SOUTH, "inside a tile, north"),
        ((1, 1), (1, 0), SRC_NORTH, "inside a tile, south"),
        ((1, 0), (2, 0), SRC_WEST, "across tiles, east"),
        ((4, 1), (3, 1), SRC_EAST, "across tiles, west"),
        ((0, 1), (0, 2), SRC_SOUTH, "across tiles, north"),
        ((5, 2), (5, 1), SRC_NORTH, "across tiles, south"),
    ]
    for number, (source, destination, direction, text) in enumerate(hops):
        script.say(f"hop: pe({source[0]},{source[1]}) to pe({destination[0]},{destination[1]}), {text}")
        hop_measure(script, source, destination, direction, number & 1)
    operand_sweep(script)
    last_context_sweep(script)
    script.save()


# Context pairs of the operand sweep: the first context of a pair sends no lane and writes register p, the second
# reads register p and sends. Together they read all eight registers and every other source on both ports.
SWEEP_QUIET = [(SRC_REG, 1, SRC_OWN, 0), (SRC_OWN, 0, SRC_REG, 0), (SRC_REG, 3, SRC_FEED, 0), (SRC_FEED, 0, SRC_REG, 2),
               (SRC_REG, 5, SRC_IMM, 0), (SRC_IMM, 0, SRC_REG, 4), (SRC_REG, 7, SRC_REG, 6), (SRC_FEED, 0, SRC_IMM, 0)]
SWEEP_LINKS = [SRC_NORTH, SRC_NORTH, SRC_EAST, SRC_EAST, SRC_SOUTH, SRC_SOUTH, SRC_WEST, SRC_WEST]


def operand_sweep(script):
    """Every PE reads each source on both operand ports with random data, in contexts whose results all show."""
    rng = script.random
    script.say("hop: every source on both operand ports in every PE, and every context's result seen on a lane")
    last = CONTEXTS - 1
    program = empty_program()
    for pe in range(PES):
        row = pe // 16
        for pair in range(8):
            quiet = (2 * pair + row - 1) % CONTEXTS
            sending = (quiet + 1) % CONTEXTS
            source_a, ra, source_b, rb = SWEEP_QUIET[pair]
            program[pe][quiet] = context_word(rng.choice([XOR, ADD, SUB]), source_a, source_b, ra, rb, we=1, wa=pair,
                                              imm=rng.randrange(32))
            if pair % 2 == 0:
                source_a, ra, source_b, rb = SRC_REG, pair, SWEEP_LINKS[pair], 0
            else:
                source_a, ra, source_b, rb = SWEEP_LINKS[pair], 0, SRC_REG, pair
            program[pe][sending] = context_word(rng.choice([XOR, ADD, SUB]), source_a, source_b, ra, rb, lane=1)
    script.load(0, program, last)
    slots = 12 * CONTEXTS
    words = script.kernel(streaming(), script.random_beats(slots), slots)
    assert len(words) == 4 * slots


def last_context_sweep(script):
    """Each CONFIG.last_context in turn, on the operand sweep's image with new contexts in the two tiles of column 0.
    The bottom tile steps to the next context and the top tile branches to it, so that every PE position wraps from
    the last context to 0 by both ways of choosing the next index."""
    script.say("hop: each CONFIG.last_context from 0 to 15, column 0 wrapping in sequence below and by branches above")
    program = [list(contexts) for contexts in script.array.contexts]
    for tile in (0, COLUMNS):
        row = tile // COLUMNS
        for pe in tile_pes(tile):
            for k in range(CONTEXTS):
                program[pe][k] = context_word(ADD, SRC_OWN, SRC_IMM, imm=k + 1, lane=int(row == k % 2))
                if row == 1:
                    program[pe][k] |= BR_ALWAYS << 25 | (k + 1) % 16 << 27
    script.load(0, program, CONTEXTS - 1)
    for last in range(16):
        script.write(ADDR_CONFIG, last << 4)
        slots = 2 * (last + 1) + 1
        words = script.kernel(streaming(), script.random_beats(slots), slots)
        assert len(words) == 4 * slots


def hop_measure(script, source, destination, direction, bank):
    """Load and run a hop kernel, then ask the bench for the cycles between the beats that carry a value and its copy."""
    program = empty_program()
    sx, sy = source
    dx, dy = destination
    source_pe, destination_pe = pe_number(sx, sy), pe_number(dx, dy)
    source_tile, destination_tile = source_pe // 4, destination_pe // 4
    same_tile = source_tile == destination_tile
    same_column = source_tile % COLUMNS == destination_tile % COLUMNS
    last = 1 if same_column and not same_tile else 0
    used = {source_tile % COLUMNS, destination_tile % COLUMNS}
    pacer_column = next(column for column in range(COLUMNS) if column not in used)
    paced = same_tile or same_column
    if paced:
        for k in range(last + 1):
            program[4 * pacer_column][k] = context_word(ADD, SRC_OWN, SRC_IMM, imm=3, lane=1)
    program[source_pe][0] = context_word(ADD, SRC_OWN, SRC_IMM, imm=1, lane=1)
    program[destination_pe][last] = context_word(MOV, direction, lane=1)
    script.load(bank, program, last)
    slots = 40
    words = script.kernel([0] * TILES, [], slots)
    assert len(words) == 2 * slots, (source, destination, len(words))

    # find the source's value in slot 20 and the first word that carries its copy
    probe = 20
    lane_source, lane_destination = source_pe % 4, destination_pe % 4
    columns = {source_tile % COLUMNS, destination_tile % COLUMNS} | ({pacer_column} if paced else set())
    columns_in_order = sorted(columns)
    source_rank = columns_in_order.index(source_tile % COLUMNS)
    destination_rank = columns_in_order.index(destination_tile % COLUMNS)
    source_index = 2 * probe + source_rank
    source_value = (words[source_index] >> (16 * lane_source)) & 0xFFFF
    copy_index = None
    for index in range(source_index + 1, len(words)):
        if index % 2 == destination_rank and (words[index] >> (16 * lane_destination)) & 0xFFFF == source_value:
            copy_index = index
            break
    assert copy_index is not None and copy_index // 2 == probe + 1, (source, destination, source_index, copy_index)

    # every slot gives exactly two words, one beat, so beats count slots
    script.op(OP_HOP, 0, sx << 24 | sy << 16 | dx << 8 | dy, source_index, copy_index, 1, lane_source, lane_destination)
    return words


def test_feed_latency():
    script = Script("feed_latency", 3)
    script.reset(RESET_BOTH)
    for number, row in enumerate((0, 0, 1)):
        when = "the first kernel after rst_n" if number == 0 else "after another kernel"
        script.say(f"feed latency: row {row} passes its feed operands straight to R, {when}")
        program = empty_program()
        tiles = [4 * row, 4 * row + 1]
        for tile in tiles:
            for pe in tile_pes(tile):
                program[pe][0] = context_word(MOV, SRC_FEED, lane=1)
        script.load(row, program, 0)
        beats = script.random_beats(32)
        words = script.kernel(streaming(tiles), beats, 32)
        assert len(words) == 64
        script.op(OP_FEED_LATENCY, number, row)
    script.op(OP_FEED_CHECK, 0, STAGES_BEFORE_FEEDER, STAGES_AFTER_FEEDER)
    script.save()


def simple_program(rng, tiles_by_context, last, sources=ALL_SOURCES):
    """Every PE of the listed tiles issues a random ALU op with its lane on in context k; others a random op without."""
    program = empty_program()
    for pe in range(PES):
        for k in range(last + 1):
            lane = int(pe // 4 in tiles_by_context[k])
            program[pe][k] = random_alu(rng, lane, sources)
    return program


def test_regport():
    script = Script("regport", 4)
    rng = script.random
    script.reset(RESET_BOTH)
    script.say("regport: identity, parameters, unmapped addresses")
    script.read(ADDR_ID)
    script.read(ADDR_PARAMS)
    script.read(ADDR_CTRL)
    for address in (0x006, 0x00F, 0x018, 0x01F, 0x100, 0x7FF, 0xA00, 0xBFF, 0xE00, 0xFFF):
        script.write(address, 0xFFFFFFFF)
        script.read(address)
    script.say("regport: CONFIG, RUN_CYCLES and every FEED register")
    script.write(ADDR_CONFIG, 0x71)
    script.read(ADDR_CONFIG)
    script.write(ADDR_CONFIG, 0x30)
    script.read(ADDR_CONFIG)
    for value in (0xDEADBEEF, 0x12345678, 0xFFFFFFFF, 0):
        script.write(ADDR_RUN_CYCLES, value)
        script.read(ADDR_RUN_CYCLES)
    for tile in range(TILES):
        script.write(ADDR_FEED + tile, rng.getrandbits(32))
    for tile in range(TILES):
        script.read(ADDR_FEED + tile)
    for tile in range(TILES):
        script.write(ADDR_FEED + tile, 0xFFFFFFFF if tile & 1 else 0x80000000 | rng.getrandbits(31))
        script.read(ADDR_FEED + tile)
    script.check_status()

    script.say("regport: bank words in order, both banks")
    for bank in range(2):
        for number in range(0, 32, 2):
            script.write(ADDR_BANK[bank] + number, rng.getrandbits(32))
            script.write(ADDR_BANK[bank] + number + 1, rng.getrandbits(32))
        for number in range(32):
            script.read(ADDR_BANK[bank] + number)
    script.check_status()

    # fill the bank words that the cases below read back before writing them whole, since the banks are not reset
    for bank in range(2):
        for number in (62, 64, 70, 90):
            script.write(ADDR_BANK[bank] + number, rng.getrandbits(32))
            script.write(ADDR_BANK[bank] + number + 1, rng.getrandbits(32))

    script.say("regport: reversed order and a lone odd word set odd_write")
    script.write(ADDR_BANK[0] + 41, 0x13579BDF)
    script.write(ADDR_BANK[0] + 40, 0x2468ACE0)
    script.read(ADDR_BANK[0] + 40)
    script.read(ADDR_BANK[0] + 41)
    script.check_status()
    script.clear_status()
    script.check_status()
    script.write(ADDR_BANK[1] + 40, 0x0F0F0F0F)
    script.write(ADDR_BANK[1] + 41, 0xF0F0F0F0)
    script.check_status()
    script.write(ADDR_BANK[1] + 43, 0xCAFEF00D)
    script.read(ADDR_BANK[1] + 42)
    script.read(ADDR_BANK[1] + 43)
    script.check_status()
    script.clear_status()
    script.say("regport: an even word of another number or bank, then an odd word")
    script.write(ADDR_BANK[0] + 60, 0x11111111)
    script.write(ADDR_BANK[0] + 62, 0x22222222)
    script.write(ADDR_BANK[0] + 61, 0x33333333)
    script.read(ADDR_BANK[0] + 60)
    script.read(ADDR_BANK[0] + 61)
    script.read(ADDR_BANK[0] + 62)
    script.check_status()
    script.clear_status()
    script.write(ADDR_BANK[0] + 64, 0x44444444)
    script.write(ADDR_BANK[1] + 65, 0x55555555)
    script.read(ADDR_BANK[1] + 64)
    script.read(ADDR_BANK[1] + 65)
    script.read(ADDR_BANK[0] + 64)
    script.check_status()
    script.clear_status()
    script.write(ADDR_BANK[0] + 70, 0x66666666)
    script.write(ADDR_BANK[1] + 70, 0x77777777)
    script.write(ADDR_BANK[0] + 71, 0x88888888)
    script.read(ADDR_BANK[0] + 70)
    script.read(ADDR_BANK[0] + 71)
    script.read(ADDR_BANK[1] + 70)
    script.check_status()
    script.clear_status()
    script.write(ADDR_BANK[1] + 80, 0x99999999)
    script.write(ADDR_BANK[0] + 80, 0xAAAAAAAA)
    script.write(ADDR_BANK[1] + 81, 0xBBBBBBBB)
    script.read(ADDR_BANK[1] + 80)
    script.read(ADDR_BANK[1] + 81)
    script.check_status()
    script.clear_status()
    script.say("regport: reads and register writes between the halves leave the pair intact")
    script.write(ADDR_BANK[0] + 90, 0xCCCCCCCC)
    script.read(ADDR_BANK[0] + 90)
    script.read(ADDR_BANK[1] + 91)
    script.write(ADDR_RUN_CYCLES, 0x1234)
    script.write(ADDR_BANK[0] + 91, 0xDDDDDDDD)
    script.read(ADDR_BANK[0] + 90)
    script.read(ADDR_BANK[0] + 91)
    script.check_status()
    script.say("regport: a second odd write of the same word, and an odd write after a paired one")
    script.write(ADDR_BANK[0] + 91, 0xEEEEEEEE)
    script.read(ADDR_BANK[0] + 90)
    script.read(ADDR_BANK[0] + 91)
    script.check_status()
    script.clear_status()
    script.write(ADDR_BANK[1] + 92, 0x12121212)
    script.write(ADDR_BANK[1] + 93, 0x34343434)
    script.write(ADDR_BANK[1] + 95, 0x56565656)
    script.read(ADDR_BANK[1] + 94)
    script.read(ADDR_BANK[1] + 95)
    script.check_status()
    script.clear_status()
    script.check_status()
    script.say("regport: CONFIG.last_context reads back its largest value")
    script.write(ADDR_CONFIG, 15 << 4)
    script.read(ADDR_CONFIG)
    if CONTEXTS < 16:
        script.say("regport: CONFIG.last_context above the last context acts as the last")
        last = CONTEXTS - 1
        pattern = [(0, 1), (2, 3), (4, 5), (6, 7), (0, 2), (1, 3), (4, 6), (5, 7)]
        program = simple_program(random.Random(9), [pattern[k % len(pattern)] for k in range(last + 1)], last)
        script.write_image(0, program, last)
        script.write(ADDR_CTRL, CTRL_LOAD)
        script.array.load()
        script.op(OP_WAIT_LOAD)
        script.kernel(streaming(), script.random_beats(20), 20)

    script.say("regport: rst_n between the halves of a bank word")
    script.write(ADDR_BANK[1] + 50, 0xA5A5A5A5)
    script.reset(RESET_CLK)
    script.write(ADDR_BANK[1] + 51, 0x5A5A5A5A)
    script.read(ADDR_BANK[1] + 50)
    script.read(ADDR_BANK[1] + 51)
    script.check_status()
    script.clear_status()
    script.check_status()

    script.say("regport: kernel A from bank 0, then bank 0 reloaded with kernel B, then bank 1")
    lanes = [(0, 1), (6, 7)]
    for bank, seed in ((0, 10), (0, 11), (1, 12)):
        program = simple_program(random.Random(seed), lanes, 1)
        script.load(bank, program, 1)
        for pe in range(0, PES, 5):
            script.read(ADDR_BANK[bank] + 16 * pe + 1)
        script.kernel(streaming(), script.random_beats(24), 24)
    script.say("regport: LOAD of bank 0 again takes kernel B back without writing it")
    script.write(ADDR_CONFIG, 1 << 4 | 0)
    script.write(ADDR_CTRL, CTRL_LOAD)
    script.array.load()
    script.op(OP_WAIT_LOAD)
    script.kernel(streaming(), script.random_beats(16), 16)
    script.say("regport: done is cleared by writing it")
    script.write(ADDR_STATUS, STATUS_DONE)
    script.check_status()
    regport_capture(script)
    script.save()


def column_program(rng, pattern, last):
    program = empty_program()
    for pe in range(PES):
        for k in range(last + 1):
            lane = int(pe // 4 in pattern[k % len(pattern)])
            program[pe][k] = random_alu(rng, lane)
    return program


def test_backpressure():
    script = Script("backpressure", 5)
    rng = script.random
    script.reset(RESET_BOTH)
    script.say("backpressure: random m_axis_tready on a full-rate kernel")
    script.mode(MODE_RANDOM_READY)
    program = busy_program(rng, WORKLOAD_LANES, 3)
    script.load(0, program, 3)
    script.kernel(streaming(), script.random_beats(400), 400)
    script.say("backpressure: random m_axis_tready and gaps in s_axis_tvalid")
    script.mode(MODE_RANDOM_READY | MODE_INPUT_GAPS)
    script.kernel(streaming(), script.random_beats(300), 300)
    script.say("backpressure: column 0 only, odd word count, last word alone with m_axis_tuser")
    program = column_program(rng, [(0,), (4,), (0,), (0,)], 3)
    script.load(1, program, 3)
    words = script.kernel(streaming(), script.random_beats(151), 151)
    assert len(words) % 2 == 1
    script.mode(0)
    script.kernel(streaming(), script.random_beats(99), 99)
    script.say("backpressure: columns 0 and 1, eight lanes a slot")
    script.mode(MODE_RANDOM_READY)
    program = column_program(rng, [(0, 1), (4, 5), (0, 5), (4, 1)], 3)
    script.load(0, program, 3)
    script.kernel(streaming(), script.random_beats(200), 200)
    script.mode(0)
    script.kernel(streaming(), script.random_beats(200), 200)
    script.say("backpressure: the first beats arrive some cycles after START, over entries of the last kernel")
    program = column_program(rng, [(0, 1), (6, 7)], 1)
    script.load(1, program, 1)
    for delay in (0, 1, 2, 4, 9, 30):
        script.kernel(streaming(), script.random_beats(12), 12, late=delay)
    script.say("backpressure: one word in a whole kernel")
    program = empty_program()
    program[4 * 6 + 2][0] = context_word(MOV, SRC_FEED, lane=1)
    program[4 * 6 + 2][1] = context_word(MOV, SRC_FEED)
    script.load(1, program, 1)
    script.mode(MODE_RANDOM_READY | MODE_INPUT_GAPS)
    words = script.kernel(streaming([6]), script.random_beats(1), 1)
    assert len(words) == 1
    script.save()


def test_bubbles():
    script = Script("bubbles", 6)
    rng = script.random
    script.reset(RESET_BOTH)
    script.say("bubbles: enabled adds and landing products with input gaps and output back-pressure")
    program = empty_program()
    for pe in range(PES):
        tile = pe // 4
        for k in range(4):
            if tile == 0:
                program[pe][k] = context_word(ADD, SRC_FEED, SRC_OWN, lane=1)
            elif tile == 3:
                program[pe][k] = context_word(MUL, SRC_FEED, SRC_IMM, imm=rng.randrange(32), lane=1)
            elif tile == 5:
                program[pe][k] = context_word(MUL, SRC_FEED, SRC_FEED, imm=rng.randrange(16), lane=int(k & 1)) if k < 2 else \
                    context_word(ADD, SRC_FEED, SRC_OWN, lane=int(k & 1))
            elif tile == 6:
                program[pe][k] = context_word(SUB, SRC_FEED, SRC_WEST, lane=int(k % 2 == 0))
            else:
                program[pe][k] = random_alu(rng, 0)
    script.load(0, program, 3)
    script.mode(MODE_RANDOM_READY | MODE_INPUT_GAPS)
    script.kernel(streaming(), script.random_beats(300), 300)
    script.mode(MODE_INPUT_GAPS)
    script.kernel(streaming(), script.random_beats(200), 200)

    script.say("bubbles: a block of 13 beats, a wait, STOP in a looping kernel")
    loop = empty_program()
    for pe in range(PES):
        tile = pe // 4
        for k in range(6):
            lane = int(tile == (k % 4))
            loop[pe][k] = random_alu(rng, lane)
        loop[pe][4] = context_word(CLT, SRC_FEED, SRC_OWN, lane=int(tile == 2), br=BR_FLAG, target=2)
        loop[pe][5] = context_word(MOV, SRC_FEED, lane=int(tile == 3), br=BR_ALWAYS, target=1)
    script.load(0, loop, 5)
    script.mode(MODE_RANDOM_READY)
    script.kernel(streaming(), script.random_beats(13), stop=True)

    script.say("bubbles: the next kernel starts at context 0 with feed word 0 in every PE")
    first = empty_program()
    for pe in range(PES):
        tile = pe // 4
        row = tile // COLUMNS
        first[pe][0] = context_word(MOV, SRC_FEED, lane=int(row == 0), we=1, wa=5)
        first[pe][1] = context_word(MOV, SRC_REG, ra=5, lane=int(row == 1))
        first[pe][2] = context_word(ADD, SRC_FEED, SRC_OWN, lane=int(row == 0))
        first[pe][3] = context_word(XOR, SRC_FEED, SRC_REG, rb=5, lane=int(row == 1))
    script.load(1, first, 3)
    words = script.kernel(streaming(), script.random_beats(20), 20)

    script.say("bubbles: STOP with products in flight, then a kernel without products")
    products = empty_program()
    for pe in range(PES):
        tile = pe // 4
        for k in range(2):
            products[pe][k] = context_word(MUL, SRC_FEED, SRC_OWN if k else SRC_FEED, imm=rng.randrange(20), lane=int(tile % 2 == k % 2 and tile < 4))
    script.load(0, products, 1)
    script.kernel(streaming(), script.random_beats(9), stop=True)
    quiet = empty_program()
    for pe in range(PES):
        quiet[pe][0] = context_word(ADD, SRC_FEED, SRC_OWN, lane=int(pe // 4 in (2, 3)))
    script.load(1, quiet, 0)
    script.mode(MODE_RANDOM_READY | MODE_INPUT_GAPS)
    script.kernel(streaming(), script.random_beats(10), 10)
    column_rate(script)
    script.save()


def test_multiply():
    script = Script("multiply", 7)
    rng = script.random
    script.reset(RESET_BOTH)
    script.say("multiply: -32768 squared at shifts 0, 30 and 31, saturation both ways, random products")
    program = empty_program()
    shifts = [0, 30, 31, 0, 1, 15, 16, 8]
    immediates = [0, 16, 15, 1, 31, 30, 2, 17]
    for pe in range(PES):
        tile = pe // 4
        local = pe % 4
        for k in range(4):
            lane = int(tile == k % 4 or tile == 4 + (k + 2) % 4)
            choice = k + 4 * (local % 2)
            if tile in (0, 4):
                program[pe][k] = context_word(MUL, SRC_FEED, SRC_FEED, imm=shifts[choice], lane=lane)
            elif tile in (1, 5):
                program[pe][k] = context_word(MUL, SRC_FEED, SRC_IMM, imm=immediates[choice], lane=lane)
            else:
                program[pe][k] = context_word(MUL, SRC_FEED, random_source(rng, [SRC_WEST, SRC_REG, SRC_OWN, SRC_NORTH]),
                                              rng.randrange(8), rng.randrange(8), imm=rng.randrange(32), lane=lane)
    script.load(0, program, 3)
    extremes = [0x8000, 0x7FFF, 0x8001, 0xFFFF, 0x0001, 0x0000, 0x4000, 0xC000]
    beats = []
    for b in range(64):
        beat = 0
        for lane in range(16):
            value = 0x8000 if b < 16 else rng.choice(extremes) if rng.random() < 0.5 else rng.getrandbits(16)
            beat |= value << (16 * lane)
        beats.append(beat)
    script.kernel(streaming(), beats, 64)

    script.say("multiply: product and ALU op landing on R in one slot, register read and write of one entry")
    program = empty_program()
    for pe in range(PES):
        tile = pe // 4
        if tile < 4:
            program[pe][0] = context_word(MUL, SRC_FEED, SRC_IMM, imm=1 + pe % 4, lane=int(pe % 2))
            program[pe][1] = context_word(ADD, SRC_REG, SRC_FEED, ra=3, lane=0, we=1, wa=3)
            program[pe][2] = context_word(CLT, SRC_FEED, SRC_IMM, imm=0, lane=1, we=1, wa=4)
            program[pe][3] = context_word(SEL, SRC_REG, SRC_REG, ra=4, rb=3, lane=1)
        else:
            program[pe][0] = context_word(ADD, SRC_REG, SRC_IMM, ra=2, imm=5, we=1, wa=2)
            program[pe][1] = context_word(MOV, SRC_REG, ra=2, lane=0, we=1, wa=2)
            program[pe][2] = context_word(SUB, SRC_REG, SRC_REG, ra=2, rb=2, we=1, wa=2)
            program[pe][3] = context_word(OR, SRC_REG, SRC_REG, ra=2, rb=4, lane=0)
    for pe in range(16, 32, 3):
        program[pe][1] = context_word(MOV, SRC_REG, ra=2, lane=1, we=1, wa=2)
    script.load(1, program, 3)
    script.mode(MODE_RANDOM_READY)
    script.kernel(streaming(), script.random_beats(40), 40)

    script.say("multiply: branches on the flag, and a target beyond the last context goes to 0")
    program = empty_program()
    for pe in range(PES):
        tile = pe // 4
        lane = int(tile < 4)
        program[pe][0] = context_word(CLT, SRC_FEED, SRC_IMM, imm=0, lane=lane, br=BR_NOT_FLAG, target=3)
        program[pe][1] = context_word(ADD, SRC_FEED, SRC_OWN, lane=lane, br=BR_FLAG, target=7)
        program[pe][2] = context_word(CEQ, SRC_FEED, SRC_FEED, lane=lane, br=BR_ALWAYS, target=9)
        program[pe][3] = context_word(XOR, SRC_FEED, SRC_OWN, lane=lane, br=BR_NOT_FLAG, target=1)
        program[pe][4] = context_word(SUB, SRC_OWN, SRC_FEED, lane=lane, br=BR_ALWAYS, target=15)
        if tile >= 4:
            program[pe][4] = context_word(MOV, SRC_SOUTH, lane=1, br=BR_ALWAYS, target=6)
    script.load(0, program, 4)
    script.mode(0)
    words = script.kernel(streaming(), script.random_beats(48), 48, expect_conflict=True)
    script.clear_status()
    script.check_status()
    compare_and_multiply(script)
    carry_runs(script)
    script.save()


def compare_and_multiply(script):
    """Equality compares of words one bit apart, on each bit, each port and both polarities, and products of full-range
    operands, so that every Booth digit value shows."""
    rng = script.random
    script.say("multiply: equality on words one bit apart, and products of full-range operands")
    program = empty_program()
    for pe in range(PES):
        row = pe // 16
        program[pe][0] = context_word(MOV, SRC_FEED, we=1, wa=1)
        program[pe][1] = context_word(CEQ, SRC_FEED, SRC_OWN, lane=int(row == 0))
        program[pe][2] = context_word(MOV, SRC_FEED, we=1, wa=2)
        program[pe][3] = context_word(CEQ, SRC_OWN, SRC_FEED, lane=int(row == 1))
        program[pe][4] = context_word(MUL, SRC_FEED, SRC_REG, rb=1, imm=rng.choice([15, 16, 17]), lane=int(row == 0))
        program[pe][5] = context_word(MUL, SRC_FEED, SRC_REG, rb=2, imm=rng.choice([7, 8]), lane=int(row == 1))
    # The products land in contexts 6 and 7, which stay NOP, so that no ALU result gives way to them.
    script.load(1, program, 7)
    iterations = 32
    beats = []
    for i in range(iterations):
        iteration_beats = [0] * 8
        for lane in range(16):
            bit = 1 << ((i + lane) % 16)
            other = 1 << ((i + lane + 8) % 16)
            first = rng.getrandbits(16)
            second = rng.getrandbits(16)
            if (i // 16) % 2 == 0:
                pair_one = (first & ~bit, first | bit)
                pair_two = (second | other, second & ~other)
            else:
                pair_one = (first | bit, first & ~bit)
                pair_two = (second & ~other, second | other)
            if i % 4 == 3:
                pair_two = (second, second)
            small = rng.randrange(-128, 128) & 0xFFFF
            values = [*pair_one, *pair_two, rng.getrandbits(16), small, rng.getrandbits(16), rng.getrandbits(16)]
            for k in range(8):
                iteration_beats[k] |= values[k] << (16 * lane)
        beats += iteration_beats
    script.kernel(streaming(), beats, 8 * iterations)


def multiplicand_with_zeros(rng):
    zeros = rng.randrange(16)
    return rng.getrandbits(16) >> zeros << zeros


def multiplier_of_width(rng):
    width = rng.randrange(1, 17)
    value = rng.getrandbits(width)
    if value >> (width - 1):
        value -= 1 << width
    return value & 0xFFFF


def carry_runs(script):
    """Products that carry through long runs of the final adder in every PE, at shifts 0 to 15."""
    rng = script.random
    script.say("multiply: multiplicands with zero low bits, multipliers of every width, shifts 0 to 15 in every PE")
    # The negated Booth rows of a multiplicand with zero low bits hold runs of ones there, which the negation bits
    # turn into long carry runs in the final adder. Random full-range operands seldom give such runs, and a narrow
    # multiplier keeps the product clear of saturation at small shifts.
    program = empty_program()
    for pe in range(PES):
        row = pe // 16
        for k in range(8):
            if k % 2 == row:
                program[pe][k] = context_word(MOV, SRC_FEED, we=1, wa=1)
            else:
                shift = 4 * (k // 2) + (pe + k // 2) % 4
                program[pe][k] = context_word(MUL, SRC_FEED, SRC_REG, rb=1, imm=shift, lane=1)
    script.load(0, program, 7)

    # Feed even beats to the bottom row and odd beats to the top row, so that each row takes its own operands.
    feeds = [feeder_setting(tile // COLUMNS, 0, 1, 2, 1) for tile in range(TILES)]
    slots = 128
    beats = []
    for number in range(2 * slots):
        slot, row = divmod(number, 2)
        draw = multiplicand_with_zeros if slot % 2 != row else multiplier_of_width
        beats.append(sum(draw(rng) << (16 * lane) for lane in range(16)))
    words = script.kernel(feeds, beats, slots)
    assert len(words) == 4 * slots


def test_window():
    script = Script("window", 8)
    rng = script.random
    script.reset(RESET_BOTH)
    script.say("window: a filter on sliding windows over more than 128 beats")
    program = empty_program()
    for pe in range(PES):
        if pe // 4 < 4:
            program[pe][0] = context_word(MUL, SRC_FEED, SRC_REG, rb=2, imm=3)
            program[pe][1] = context_word(MUL, SRC_FEED, SRC_REG, rb=1, imm=1, lane=1)
            program[pe][2] = context_word(MOV, SRC_FEED, we=1, wa=1)
            program[pe][3] = context_word(ADD, SRC_OWN, SRC_REG, rb=1, we=1, wa=2)
        else:
            program[pe][0] = context_word(ADD, SRC_FEED, SRC_OWN, we=1, wa=2)
            program[pe][1] = context_word(SUB, SRC_OWN, SRC_REG, rb=2, lane=1)
            program[pe][2] = context_word(MAX, SRC_FEED, SRC_OWN)
            program[pe][3] = context_word(XOR, SRC_OWN, SRC_REG, rb=2)
    script.load(0, program, 3)
    feeds = [feeder_setting(0, 1, 4, 1, 1)] * TILES
    feeds[5] = feeder_setting(0, 1, 8, 2, 1)
    feeds[7] = 0
    slots = 1200
    beats = script.random_beats(script.array.needed_beats(slots, feeds))
    assert len(beats) > 2 * BUFFER_DEPTH
    script.mode(MODE_RANDOM_READY | MODE_INPUT_GAPS)
    words = script.kernel(feeds, beats, slots)
    assert len(words) == 2 * slots

    script.say("window: a window that is never released sets window_error after 128 beats")
    program = empty_program()
    for pe in range(PES):
        program[pe][0] = context_word(ADD, SRC_FEED, SRC_OWN, lane=int(pe // 4 in (0, 5)))
    script.load(1, program, 0)
    feeds = streaming()
    feeds[2] = feeder_setting(0, 1, 4, 0, 1)
    script.mode(0)
    script.kernel(feeds, script.random_beats(160), stop=True, window_error=True)
    script.clear_status()
    script.check_status()
    script.say("window: a window wider than the buffer sets window_error")
    feeds = streaming()
    feeds[1] = feeder_setting(0, 70, 3, 1, 1)
    script.kernel(feeds, script.random_beats(160), stop=True, window_error=True)
    script.clear_status()
    script.check_status()
    script.say("window: STOP within 16 cycles of the first beat that waits for room leaves window_error clear")
    script.kernel(feeds, script.random_beats(160), stop=True, stop_in_wait=STOP_IN_WAIT_DELAY)
    script.say("window: passes of two beats 127 apart, which fill the operand buffers exactly")
    feeds = [feeder_setting(0, 127, 2, 1, 1)] * TILES
    feeds[3] = streaming()[3]
    slots = 120
    script.mode(MODE_INPUT_GAPS)
    script.kernel(feeds, script.random_beats(script.array.needed_beats(slots, feeds)), slots)
    script.mode(0)
    script.say("window: the next kernel runs clean")
    script.kernel(streaming(), script.random_beats(100), 100)
    script.save()


def random_program(rng, last):
    program = empty_program()
    for pe in range(PES):
        for k in range(last + 1):
            if rng.random() < 0.2:
                program[pe][k] = context_word(MUL, random_source(rng), random_source(rng), rng.randrange(8), rng.randrange(8),
                                              imm=rng.randrange(32), lane=rng.randrange(2))
            else:
                program[pe][k] = random_alu(rng, int(rng.random() < 0.3))
            if rng.random() < 0.2:
                program[pe][k] |= rng.randrange(1, 4) << 25 | rng.randrange(16) << 27
    return program


def cleared_state_check(script):
    """R and the eight register-file entries of every PE ORed into R one after another, every step sent, all 0."""
    program = empty_program()
    for pe in range(PES):
        row = pe // 16
        for k in range(8):
            program[pe][k] = context_word(OR, SRC_OWN, SRC_REG, rb=k, lane=int(row == k % 2))
    script.load(1, program, 7)
    script.mode(0)
    words = script.kernel([0] * TILES, [], 16)
    assert all(word == 0 for word in words) and len(words) == 64


def test_reset_clk():
    script = Script("reset_clk", 9)
    rng = script.random
    script.reset(RESET_BOTH)
    script.say("reset_clk: rst_n alone in mid-traffic at a random cycle, held for its minimum length")
    program = busy_program(rng, WORKLOAD_LANES, 3)
    script.load(0, program, 3)
    for tile in range(TILES):
        script.write(ADDR_FEED + tile, streaming()[tile])
    script.write(ADDR_RUN_CYCLES, 0)
    beats = script.random_beats(200)
    script.expect_until_reset(beats)
    script.mode(MODE_RANDOM_READY)
    script.stream(beats)
    script.write(ADDR_CTRL, CTRL_START)
    script.op(OP_RESET_MIDWAY, 100, 5)
    script.array.reset()
    script.say("reset_clk: every register reads its reset value")
    for address in (ADDR_CONFIG, ADDR_RUN_CYCLES, ADDR_STATUS):
        script.read(address)
    for tile in range(TILES):
        script.read(ADDR_FEED + tile)
    script.say("reset_clk: context stores, R and register files are 0 after rst_n")
    for tile in range(TILES):
        script.write(ADDR_FEED + tile, 0)
    script.write(ADDR_CONFIG, (CONTEXTS - 1) << 4)
    script.write(ADDR_RUN_CYCLES, 2 * CONTEXTS)
    script.op(OP_KERNEL, 0)
    script.write(ADDR_CTRL, CTRL_START)
    script.op(OP_WAIT_DONE)
    script.array.status |= STATUS_DONE
    script.check_status()
    cleared_state_check(script)

    script.say("reset_clk: every register-file entry and R of every PE set, then rst_n alone, and each read back as 0")
    program = empty_program()
    for pe in range(PES):
        row = pe // 16
        for k in range(8):
            program[pe][k] = context_word(MOV, SRC_IMM, imm=0x10 | k, we=1, wa=k, lane=int(row == k % 2))
    script.load(0, program, 7)
    script.kernel([0] * TILES, [], 8)
    assert all(all(entries) for entries in script.array.registers) and all(script.array.r)
    script.reset(RESET_CLK)
    cleared_state_check(script)

    script.say("reset_clk: a random start state, rst_n at its minimum length, alone and with cfg_rst_n, an access in the first cycle after it")
    programs = [random_program(rng, 3), random_program(rng, 3)]
    for trial in range(3):
        script.load(trial & 1, programs[trial & 1], 3)
        feeds = [feeder_setting(rng.randrange(4), rng.randrange(3), rng.randrange(1, 5), rng.randrange(1, 3), rng.randrange(2)) for _ in range(TILES)]
        for tile in range(TILES):
            script.write(ADDR_FEED + tile, feeds[tile])
        script.write(ADDR_RUN_CYCLES, 0)
        beats = script.random_beats(150)
        script.expect_until_reset(beats)
        script.mode(MODE_RANDOM_READY | MODE_INPUT_GAPS)
        script.stream(beats)
        script.write(ADDR_CTRL, CTRL_START)
        script.op(OP_RESET_MIDWAY, 60 | (RESET_BOTH_FLAG if trial == 1 else 0), 1)
        script.array.reset()
        script.mode(0)
        beats = script.random_beats(30)
        script.stream(beats)
        script.read(ADDR_STATUS)
        script.write(ADDR_CONFIG, 3 << 4 | (trial & 1))
        script.write(ADDR_CTRL, CTRL_LOAD)
        script.array.load()
        script.op(OP_WAIT_LOAD)
        for tile in range(TILES):
            script.write(ADDR_FEED + tile, streaming()[tile])
        script.write(ADDR_RUN_CYCLES, 30)
        words = script.array.run(beats, 30)
        script.array.status = STATUS_DONE | (script.array.status & STATUS_LANE_CONFLICT)
        script.expect(words)
        script.write(ADDR_CTRL, CTRL_START)
        script.op(OP_WAIT_DONE)
        script.op(OP_ACCEPTED, 30)
        script.check_status()
        script.clear_status()

    script.say("reset_clk: rst_n in each clk cycle of a register write between the clocks, and a write started while rst_n is low")
    script.op(OP_RESET_DURING_ACCESS, 56, 1, ACCESS_WRITE, 4, ADDR_RUN_CYCLES, 0x5EED0000)
    script.array.reset()
    script.say("reset_clk: rst_n in every second clk cycle of a register read")
    script.op(OP_RESET_DURING_ACCESS, 40, 2, ACCESS_READ, 2, ADDR_RUN_CYCLES, 0x0BAD0000)
    script.array.reset()
    script.say("reset_clk: rst_n in every third clk cycle of an odd bank write after its even word")
    script.op(OP_RESET_DURING_ACCESS, 40, 3, ACCESS_BANK, 2, ADDR_BANK[1] + BANK_WORDS - 1, 0x600D0000)
    script.array.reset()
    script.known.discard((1, BANK_WORDS // 2 - 1))
    script.write(ADDR_RUN_CYCLES, 0x00C0FFEE)
    script.read(ADDR_RUN_CYCLES)
    script.check_status()
    script.say("reset_clk: a kernel after the resets")
    script.load(1, programs[1], 3)
    script.kernel(streaming(), script.random_beats(64), 64, expect_conflict=None)
    script.save()


def test_reset_cfg():
    script = Script("reset_cfg", 10)
    rng = script.random
    script.reset(RESET_BOTH)
    script.say("reset_cfg: cfg_rst_n in each cfg_clk cycle of a write, then the write again in the first cycle after")
    script.op(OP_CFG_RESET_SWEEP, 12, ADDR_FEED + 3, 0x81000000)
    script.array.write(ADDR_FEED + 3, 0x81000000 + 11)
    script.read(ADDR_FEED + 3)
    script.check_status()
    script.say("reset_cfg: a kernel runs on while cfg_rst_n interrupts register reads")
    program = busy_program(rng, WORKLOAD_LANES, 3)
    script.load(0, program, 3)
    for tile in range(TILES):
        script.write(ADDR_FEED + tile, streaming()[tile])
    slots = 600
    script.write(ADDR_RUN_CYCLES, slots)
    beats = script.random_beats(slots)
    words = script.array.run(beats, slots)
    script.expect(words)
    script.mode(MODE_RANDOM_READY | MODE_INPUT_GAPS)
    script.stream(beats)
    script.write(ADDR_CTRL, CTRL_START)
    script.op(OP_CFG_RESET_SWEEP, 12 | 0x800000, ADDR_ID, IDENTITY)
    script.op(OP_WAIT_DONE)
    script.op(OP_ACCEPTED, slots)
    script.array.status |= STATUS_DONE
    script.check_status()
    script.say("reset_cfg: both resets together at their minimum lengths")
    script.reset(RESET_BOTH)
    script.read(ADDR_ID)
    script.read(ADDR_FEED + 3)
    script.check_status()
    program = busy_program(rng, WORKLOAD_LANES, 3)
    script.load(1, program, 3)
    script.mode(0)
    script.kernel(streaming(), script.random_beats(64), 64)
    script.say("reset_cfg: cfg_rst_n alone, then an access in its first cycle after")
    script.reset(RESET_CFG)
    script.write(ADDR_RUN_CYCLES, 77)
    script.read(ADDR_RUN_CYCLES)
    script.check_status()
    script.say("reset_cfg: cfg_rst_n while an odd bank write waits for a LOAD of its bank, then the write again")
    script.write(ADDR_CONFIG, 3 << 4 | 1)
    script.write(ADDR_CTRL, CTRL_LOAD)
    script.array.load()
    address = ADDR_BANK[1] + 81
    first = 4
    script.op(OP_CFG_RESET_SWEEP, first << 16 | (first + 1), address, 0x0DD00000)
    script.array.write(address, 0x0DD00000 + first)
    script.known.add((1, (address - ADDR_BANK[1]) >> 1))
    script.op(OP_WAIT_LOAD)
    script.read(address - 1)
    script.check_status()
    script.clear_status()
    script.check_status()
    script.save()


def test_hazards():
    script = Script("hazards", 11)
    rng = script.random
    script.reset(RESET_BOTH)
    script.say("hazards: both tiles of a column enable lanes in one slot")
    program = column_program(rng, [(0, 4), (1,), (2, 6, 3), (7,)], 3)
    script.load(0, program, 3)
    script.kernel(streaming(), script.random_beats(40), 40, expect_conflict=True)
    script.clear_status()
    script.check_status()

    script.say("hazards: STOP with no kernel running changes nothing")
    script.write(ADDR_CTRL, CTRL_STOP)
    script.op(OP_KERNEL, 0)
    script.op(OP_DELAY, 40)
    script.check_status()

    script.say("hazards: START and LOAD in one write, START is refused and LOAD acts")
    script.write(ADDR_CTRL, CTRL_START | CTRL_LOAD)
    script.array.load()
    script.array.status |= STATUS_COMMAND_ERROR
    script.op(OP_WAIT_LOAD)
    script.op(OP_DELAY, 60)
    script.check_status()
    script.clear_status()

    script.say("hazards: START during LOAD is ignored and sets command_error")
    # Every PE adds its feed in both contexts and each row sends in one, so that the next run shows every feeder.
    second = empty_program()
    for pe in range(PES):
        for k in range(2):
            second[pe][k] = context_word(rng.choice([ADD, XOR, SUB]), SRC_FEED, SRC_OWN, lane=int(pe // 16 == k))
    script.write_image(1, second, 1)
    script.write(ADDR_CONFIG, 1 << 4 | 1)
    script.write(ADDR_RUN_CYCLES, 10)
    for tile in range(TILES):
        script.write(ADDR_FEED + tile, 0)
    script.write(ADDR_CTRL, CTRL_LOAD)
    script.array.load()
    script.write(ADDR_CTRL, CTRL_START)
    script.array.status |= STATUS_COMMAND_ERROR
    script.op(OP_WAIT_LOAD)
    script.check_status()
    script.op(OP_KERNEL, 0)
    script.op(OP_DELAY, 100)
    script.clear_status()
    script.check_status()
    script.kernel(streaming(), script.random_beats(30), 30)

    script.say("hazards: LOAD during a run is ignored and sets command_error")
    third = column_program(rng, [(2, 3), (4,)], 1)
    for pe in tile_pes(4):
        third[pe][1] = context_word(ADD, SRC_FEED, SRC_OWN, lane=1)
    script.write_image(0, third, 1)
    script.write(ADDR_CONFIG, 1 << 4 | 0)
    for tile in range(TILES):
        script.write(ADDR_FEED + tile, streaming()[tile])
    script.write(ADDR_RUN_CYCLES, 0)
    beats = script.random_beats(25)
    slots = 25
    words = script.array.run(beats, slots)
    script.expect(words)
    script.array.status &= ~STATUS_DONE
    script.write(ADDR_CTRL, CTRL_START)
    script.stream(beats[:10])
    script.op(OP_WAIT_QUIET, 60)
    script.write(ADDR_CTRL, CTRL_LOAD)
    script.array.status |= STATUS_COMMAND_ERROR | STATUS_RUNNING
    script.read(ADDR_STATUS, STATUS_COMMAND_ERROR | STATUS_RUNNING | STATUS_LOADING)
    script.clear_status()
    script.say("hazards: FEED, CONFIG and RUN_CYCLES written during a run act only at the next START")
    for tile in range(TILES):
        script.write(ADDR_FEED + tile, feeder_setting(2, 3, 3, 1, 1))
    script.write(ADDR_CONFIG, 0 << 4 | 1)
    script.write(ADDR_RUN_CYCLES, 2)
    script.say("hazards: START while a kernel runs is ignored and sets command_error")
    script.write(ADDR_CTRL, CTRL_START)
    script.array.status |= STATUS_COMMAND_ERROR
    script.read(ADDR_STATUS, STATUS_COMMAND_ERROR | STATUS_RUNNING | STATUS_LOADING)
    script.array.status &= ~STATUS_RUNNING
    script.stream(beats[10:])
    script.op(OP_WAIT_QUIET, 200)
    script.write(ADDR_CTRL, CTRL_STOP)
    script.op(OP_WAIT_DONE)
    script.op(OP_ACCEPTED, 25)
    script.array.status |= STATUS_DONE
    script.check_status()
    script.clear_status()
    script.say("hazards: the ignored LOAD left the stores alone, a real LOAD takes the new image")
    script.load(0, third, 1, write_image=False)
    script.kernel(streaming(), script.random_beats(20), 20)

    script.say("hazards: register-port accesses to the bank that the loader reads wait for the load")
    fourth = column_program(rng, [(1, 2), (5, 6)], 1)
    script.write_image(1, fourth, 1)
    script.write(ADDR_CONFIG, 1 << 4 | 1)
    script.write(ADDR_CTRL, CTRL_LOAD)
    script.array.load()
    script.read(ADDR_BANK[1] + 16 * 31)
    script.write(ADDR_BANK[1] + 16 * 31, context_word(MOV, SRC_IMM, imm=9, lane=1))
    script.write(ADDR_BANK[1] + 16 * 31 + 1, context_word(MOV, SRC_IMM, imm=7, lane=1))
    script.read(ADDR_BANK[1] + 16 * 31)
    script.read(ADDR_BANK[1] + 16 * 31 + 1)
    script.op(OP_WAIT_LOAD)
    script.check_status()
    script.kernel(streaming(), script.random_beats(20), 20)
    script.say("hazards: a second LOAD takes the words written during the first")
    script.write(ADDR_CTRL, CTRL_LOAD)
    script.array.load()
    script.op(OP_WAIT_LOAD)
    script.kernel(streaming(), script.random_beats(20), 20)
    script.save()


# clk edges from the START to the previous kernel's done: 0 to 3, where done once outlived the START, and four each side
START_AT_DONE_OFFSETS = range(-4, 8)
START_AT_DONE_READS = 2


def test_start_at_done():
    script = Script("start_at_done", 12)
    script.reset(RESET_BOTH)
    script.say("start_at_done: START at each clk edge around the previous kernel's done, done stays 0 until the new kernel's")
    program = empty_program()
    for pe in range(PES):
        tile = pe // 4
        program[pe][0] = context_word(ADD, SRC_FEED, SRC_OWN, lane=int(tile in (0, 5)))
        program[pe][1] = context_word(XOR, SRC_FEED, SRC_OWN, lane=int(tile == 2))
    script.load(0, program, 1)
    for tile in range(TILES):
        script.setting(ADDR_FEED + tile, streaming()[tile])
    script.mode(MODE_HOLD_LAST)
    for offset in START_AT_DONE_OFFSETS:
        # run a short kernel whose last beat waits on m_axis
        script.setting(ADDR_RUN_CYCLES, 3)
        beats = script.random_beats(3)
        script.array.status &= ~STATUS_DONE
        script.expect(script.array.run(beats, 3))
        script.stream(beats)
        script.write(ADDR_CTRL, CTRL_START)
        script.op(OP_WAIT_QUIET, 100)
        script.op(OP_ACCEPTED, len(beats))
        script.check_status()

        # start a kernel that runs until STOP, letting that beat go so that done comes offset edges after the START
        script.setting(ADDR_RUN_CYCLES, 0)
        beats = script.random_beats(6)
        slots, blocked = script.array.runnable_slots(len(beats), 100000)
        assert slots == len(beats) and not blocked
        script.expect(script.array.run(beats, slots), append=True)
        script.stream(beats)
        mask = STATUS_STICKY | STATUS_RUNNING | STATUS_LOADING
        script.op(OP_START_AT_DONE, 0, offset, START_AT_DONE_READS, (script.array.status | STATUS_RUNNING) & mask, mask)
        script.op(OP_WAIT_QUIET, 200)
        script.write(ADDR_CTRL, CTRL_STOP)
        script.op(OP_WAIT_DONE)
        script.op(OP_ACCEPTED, len(beats))
        script.array.status |= STATUS_DONE
        script.check_status()
    script.save()


# OP_CAPTURE_RESET: the access in flight is a write, and cfg_clk edges of the sweep
CAPTURE_WRITE = 1 << 16
CAPTURE_EDGES = (1, 9)

# OP_SHORT_REQUEST, OP_EARLY_REQUEST: cfg_clk at 200 MHz
AT_200_MHZ = 1 << 8


def regport_capture(script):
    """The command is taken only from edges that sample cfg_req at 1, and the first edge of cfg_rst_n raises no
    request."""
    rng = script.random
    script.reset(RESET_BOTH)
    first, last = CAPTURE_EDGES
    script.say(f"regport_capture: cfg_rst_n {first} to {last} edges after cfg_req is first sampled, an unrequested write of RUN_CYCLES on the pins")
    kept = rng.getrandbits(32)
    before = rng.getrandbits(32) & 0xFF7F7F7F
    data = rng.getrandbits(32) & 0xFF7F7F00 | 0x20
    script.write(ADDR_RUN_CYCLES, kept)
    script.write(ADDR_FEED + 2, before)
    script.op(OP_CAPTURE_RESET, first | last << 8, ADDR_ID, IDENTITY, 0, ADDR_RUN_CYCLES, kept, 0xDEAD0000)
    script.op(OP_CAPTURE_RESET, first | last << 8 | CAPTURE_WRITE, ADDR_FEED + 2, data, before, ADDR_RUN_CYCLES, kept,
              0xDEAD0040)
    script.read(ADDR_RUN_CYCLES)
    script.read(ADDR_FEED + 2)
    script.read(ADDR_ID)
    script.check_status()

    script.say("regport_capture: cfg_req falls 1, 2 and 3 edges after it is first sampled, an unrequested write of FEED_3 on the pins")
    for speed in (0, AT_200_MHZ):
        for edges in (1, 2, 3):
            script.write(ADDR_FEED + 3, rng.getrandbits(32))
            value = rng.getrandbits(32)
            script.array.write(ADDR_RUN_CYCLES, value)
            script.op(OP_SHORT_REQUEST, edges | speed, ADDR_RUN_CYCLES, value, ADDR_FEED + 3, rng.getrandbits(32))
            script.read(ADDR_RUN_CYCLES)
            script.read(ADDR_FEED + 3)

    script.say("regport_capture: cfg_req sampled 0 and raised again while cfg_ack is 1, the next write waits and takes its own inputs")
    for speed in (0, AT_200_MHZ):
        for delay in (1, 2, 3):
            value = rng.getrandbits(32)
            setting = rng.getrandbits(32)
            script.array.write(ADDR_RUN_CYCLES, value)
            script.array.write(ADDR_FEED + 3, setting)
            script.op(OP_EARLY_REQUEST, delay | speed, ADDR_RUN_CYCLES, value, ADDR_FEED + 3, setting)
            script.read(ADDR_RUN_CYCLES)
            script.read(ADDR_FEED + 3)

    script.say("regport_capture: cfg_req at 1 only at the first edge that samples cfg_rst_n high is not seen")
    kept = rng.getrandbits(32)
    script.array.write(ADDR_RUN_CYCLES, kept)
    script.op(OP_RESET_EDGE_REQUEST, 0, ADDR_RUN_CYCLES, kept, rng.getrandbits(32))
    script.read(ADDR_RUN_CYCLES)
    script.check_status()


def rate_kernel(script, bank, tiles_by_context, slots):
    """The PEs of the listed tiles copy their feed operand to R with the lane on, one beat a slot, and the bench times
    the last result beat from the first operand beat."""
    program = empty_program()
    last = len(tiles_by_context) - 1
    for pe in range(PES):
        for k in range(last + 1):
            if pe // 4 in tiles_by_context[k]:
                program[pe][k] = context_word(MOV, SRC_FEED, lane=1)
    script.load(bank, program, last)
    words = script.kernel(streaming(), script.random_beats(slots), slots)

    # The last slot runs on the beat accepted slots - 1 cycles after the first, and the last result beat carries its
    # word as the later word, so the whole way of the latency table follows it.
    assert len(words) % 2 == 0 and tiles_by_context[(slots - 1) % len(tiles_by_context)]
    script.op(OP_RATE, slots, slots - 1 + WHOLE_WAY)


def column_rate(script):
    """Results of one column, and of one column and a half, at one slot a cycle."""
    script.reset(RESET_BOTH)
    script.mode(0)
    script.say("column_rate: one tile of the bottom row writes a word in every slot, one slot a cycle")
    rate_kernel(script, 0, [(1,)], 200)
    script.say("column_rate: one tile of the top row writes a word in every slot, one slot a cycle")
    rate_kernel(script, 1, [(6,)], 200)
    script.say("column_rate: one column writes a word in every slot and another in every second slot, one slot a cycle")
    rate_kernel(script, 0, [(3, 4), (3,)], 400)


TESTS = [test_workload, test_hop, test_feed_latency, test_regport, test_backpressure, test_bubbles, test_multiply,
         test_window, test_reset_clk, test_reset_cfg, test_hazards, test_start_at_done]


def main():
    for test in TESTS:
        print(f"writing {test.__name__[5:]}")
        test()


if __name__ == "__main__":
    main()
