"""Bundle-level model of the engine, in issued cycles."""

from bisect import bisect_right
from collections import defaultdict
from dataclasses import dataclass, field

from babybear import P, mac, add, sub
from bundle import LOAD, GATHER, CHALLENGE_FLAG, decode, bundle_image

MAC_LATENCY = 8
ADDSUB_LATENCY = 4
MEMORY_LATENCY = 5
DRAIN_CYCLES = 8

MAC_PORT = 0
ADDSUB_PORT = 3
MEMORY_PORT = 5

TILE_WORDS = 256
TABLE_WORDS = 256
SLOT_MASK = (1 << 31) - 1
WORD_MASK = (1 << 64) - 1

# STATUS bits
RUNNING = 1 << 0
STALLED = 1 << 1
ERROR = 1 << 2
DONE = 1 << 3
SUB_LOADED = 1 << 4
CNT_LOADED = 1 << 5
WAITING = 1 << 6
ABORTED = 1 << 7
ERRCODE_SHIFT = 8
ERRCODE_SHORT_TILE = 1
ERRCODE_PROGRAM = 2


class ModelError(Exception):
    """The program or its stream cannot run to an end, or depends on unknown values."""


@dataclass
class Beat:
    data: int
    dest: int = 0
    last: bool = False

    def encode(self):
        return int(self.last) << 130 | self.dest << 128 | self.data


@dataclass
class InTile:
    words: list
    position: int = 0

    def short(self):
        return len(self.words) < TILE_WORDS


@dataclass
class OutTile:
    dest: int
    words: list = field(default_factory=list)


@dataclass
class Result:
    beats: list
    status: int
    issued_cycles: int = 0
    open_out_words: int = 0
    noncanonical_inputs: int = 0
    ambiguous_cancel: bool = False
    peak_live: int = 0
    live_by_cycle: list = field(default_factory=list)
    entries_used: set = field(default_factory=set)
    loads: int = 0
    stores: int = 0
    load_events: list = field(default_factory=list)
    store_events: list = field(default_factory=list)
    trace: object = None


@dataclass
class Read:
    """One register-file read by an issued operation."""
    cycle: int
    port: int
    entry: int
    value: int
    source: int
    op: int
    bypass: object = None
    masked: bool = False


@dataclass
class Landing:
    """The writes that land on one entry in one cycle; the highest port wins."""
    cycle: int
    entry: int
    values: dict
    source: int
    ops: dict


@dataclass
class Trace:
    """Register-file traffic of one run, with the data flow from reads to stored words."""
    reads: list = field(default_factory=list)
    challenge_reads: list = field(default_factory=list)
    landings: list = field(default_factory=list)
    op_cycles: list = field(default_factory=list)
    op_stores: list = field(default_factory=list)
    op_results: dict = field(default_factory=dict)

    def new_op(self, cycle, store=False):
        self.op_cycles.append(cycle)
        self.op_stores.append(store)
        return len(self.op_cycles) - 1

    def observed_ops(self):
        """Operations whose result reaches a stored word, masking by arithmetic aside."""
        readers = defaultdict(list)
        for read in self.reads:
            if not read.masked:
                readers[read.source].append(read.op)
        observed = [False] * len(self.op_cycles)
        for op in sorted(range(len(self.op_cycles)), key=lambda n: -self.op_cycles[n]):
            if self.op_stores[op]:
                observed[op] = True
            elif op in self.op_results:
                observed[op] = any(observed[reader] for reader in readers[self.op_results[op]])
        return observed


def slot_value(word, slot):
    return (word >> (32 * slot)) & SLOT_MASK


def tile_beats(tile, closed_by_last):
    """Drained beats of a closed out-bank tile."""
    beats = []
    words = tile.words
    for j in range(0, len(words), 2):
        low = words[j]
        high = words[j + 1] if j + 1 < len(words) else 0
        final = j + 2 >= len(words)
        beats.append(Beat(data=low | high << 64, dest=tile.dest, last=final and closed_by_last))
    return beats


class Engine:
    def __init__(self, num_regs=24):
        assert 1 <= num_regs <= 32
        self.num_regs = num_regs
        self.entries = [None] * num_regs
        self.lane = None
        self.subtables = [[None] * TABLE_WORDS, [None] * TABLE_WORDS]
        self.counts = [[None] * TABLE_WORDS, [None] * TABLE_WORDS]
        self.table_position = {1: 0, 2: 0}
        self.sub_loaded = False
        self.cnt_loaded = False
        self.in_tiles = []
        self.filling = []
        self.out_tile = None
        self.out_beats = []
        self.tracing = False

    # host side

    def write_tables(self, value):
        if value & 1:
            self.sub_loaded = False
        if value & 2:
            self.cnt_loaded = False

    def stream(self, beats):
        for beat in beats:
            if beat.dest == 0:
                self.stream_in_bank(beat)
            elif beat.dest in (1, 2):
                self.stream_table(beat)

    def stream_in_bank(self, beat):
        self.filling.append(beat.data & WORD_MASK)
        self.filling.append(beat.data >> 64)
        if len(self.filling) == TILE_WORDS or beat.last:
            self.in_tiles.append(InTile(words=self.filling))
            self.filling = []

    def stream_table(self, beat):
        position = self.table_position[beat.dest]
        low, high = beat.data & WORD_MASK, beat.data >> 64
        pair = self.subtables if beat.dest == 1 else self.counts
        pair[0][position] = low
        pair[1][position] = high
        self.table_position[beat.dest] = (position + 1) % TABLE_WORDS
        if beat.last:
            self.table_position[beat.dest] = 0
            if beat.dest == 1:
                self.sub_loaded = True
            else:
                self.cnt_loaded = True

    def loaded_bits(self):
        return (SUB_LOADED if self.sub_loaded else 0) | (CNT_LOADED if self.cnt_loaded else 0)

    # register file

    def read(self, entry):
        if entry >= self.num_regs:
            return 0
        return self.entries[entry]

    def read_mac_a(self, code, challenges):
        if code & CHALLENGE_FLAG:
            return challenges[code & 7]
        return self.read(code)

    def read_mac_c(self, code):
        if code & CHALLENGE_FLAG:
            return 0
        return self.read(code)

    # out-bank tiles

    def store_word(self, word, last, dest):
        if self.out_tile is None:
            self.out_tile = OutTile(dest=dest)
        self.out_tile.words.append(word)
        if last or len(self.out_tile.words) == TILE_WORDS:
            self.out_beats.extend(tile_beats(self.out_tile, last))
            self.out_tile = None
            return True
        return False

    # program run

    def run(self, program, bundle_words=None):
        """Run one program; bundle_words defaults to the encoded program."""
        if bundle_words is None:
            bundle_words = bundle_image(program)
        bundles = [decode(word) for word in bundle_words]
        if not program.kstart <= program.kend <= program.pend:
            return Result(beats=[], status=ERROR | ERRCODE_PROGRAM << ERRCODE_SHIFT | self.loaded_bits())
        if program.needs_tables and not (self.sub_loaded and self.cnt_loaded):
            raise ModelError("program waits for tables that are never loaded")
        return Run(self, program, bundles).execute()


def issue_sequence(program):
    """(bundle index, kernel pass or None) for every issued cycle."""
    sequence = [(i, None) for i in range(program.kstart)]
    passes = program.count + program.stages
    for p in range(passes):
        sequence.extend((i, p) for i in range(program.kstart, program.kend + 1))
    sequence.extend((i, None) for i in range(program.kend + 1, program.pend + 1))
    return sequence


def enabled(stage, kernel_pass, count):
    return kernel_pass is None or stage <= kernel_pass <= count - 1 + stage


def last_honoured(stage, kernel_pass, count):
    return kernel_pass is None or kernel_pass == count - 1 + stage


class Run:
    def __init__(self, engine, program, bundles):
        self.engine = engine
        self.program = program
        self.bundles = bundles
        self.pending = defaultdict(list)
        self.lane_pending = {}
        self.short_end = False
        self.last_close_issue = None
        self.result = Result(beats=[], status=0)
        self.reads = defaultdict(list)
        self.writes = defaultdict(list)
        self.trace = Trace() if engine.tracing else None
        self.sources = {}
        self.landed = {}
        self.op = None

    def schedule(self, cycle, port, entry, value):
        self.pending[cycle].append((port, entry, value, self.op))

    def land(self, cycle):
        engine = self.engine
        self.landed = {}
        for port, entry, value, op in sorted(self.pending.pop(cycle, []), key=lambda write: write[0]):
            if entry < engine.num_regs:
                engine.entries[entry] = value
                self.writes[entry].append(cycle)
                self.result.entries_used.add(entry)
                if self.trace is not None:
                    landing = self.landed.setdefault(entry, Landing(cycle, entry, {}, None, {}))
                    landing.values[port] = value
                    landing.ops[port] = op
        if self.trace is not None:
            for entry, landing in self.landed.items():
                landing.source = len(self.trace.landings)
                self.sources[entry] = landing.source
                self.trace.op_results[landing.ops[max(landing.values)]] = landing.source
                self.trace.landings.append(landing)
        if cycle in self.lane_pending:
            engine.lane = self.lane_pending.pop(cycle)

    def begin_op(self, cycle, store=False):
        if self.trace is not None:
            self.op = self.trace.new_op(cycle, store)

    def trace_read(self, cycle, port, entry, value, code_is_entry=True, partner=None):
        """Notes a register-file read on one read port; partner is the other factor of a product."""
        if self.trace is None or not code_is_entry or entry >= self.engine.num_regs:
            return
        landing = self.landed.get(entry)
        self.trace.reads.append(Read(cycle, port, entry, value, self.sources.get(entry), self.op,
                                     bypass=landing, masked=partner == 0))

    def note_read(self, cycle, entry, code_is_entry=True):
        if code_is_entry and entry < self.engine.num_regs:
            self.reads[entry].append(cycle)

    def arithmetic(self, function, *operands):
        if any(x is None for x in operands):
            return None
        if any(x >= P for x in operands):
            self.result.noncanonical_inputs += 1
        return function(*operands)

    def execute(self):
        engine, program = self.engine, self.program
        base = len(engine.out_beats)
        sequence = issue_sequence(program)
        cycle = 0
        for index, kernel_pass in sequence:
            self.land(cycle)
            if not self.issue(cycle, self.bundles[index], kernel_pass):
                return self.stop(cycle, base)
            cycle += 1
        for extra in range(DRAIN_CYCLES):
            self.land(cycle + extra)
        result = self.result
        result.issued_cycles = cycle + DRAIN_CYCLES
        result.status = DONE | engine.loaded_bits()
        result.beats = engine.out_beats[base:]
        result.open_out_words = len(engine.out_tile.words) if engine.out_tile else 0
        result.trace = self.trace
        self.liveness()
        return result

    def stop(self, cycle, base):
        """Error stop at a LOAD past a short tile's end: issue ends, the open out tile is dropped."""
        engine, result = self.engine, self.result
        if self.last_close_issue is not None and cycle - self.last_close_issue <= 2:
            result.ambiguous_cancel = True
        self.pending.clear()
        self.lane_pending.clear()
        engine.out_tile = None
        engine.in_tiles = []
        result.issued_cycles = cycle
        result.status = ERROR | ERRCODE_SHORT_TILE << ERRCODE_SHIFT | engine.loaded_bits()
        result.beats = engine.out_beats[base:]
        self.liveness()
        return result

    def issue(self, cycle, bundle, kernel_pass):
        engine, program = self.engine, self.program
        count = program.count
        memory = bundle.memory
        if memory is not None and enabled(memory.stage, kernel_pass, count) and memory.op == LOAD:
            if self.short_end:
                return False
            if not engine.in_tiles:
                raise ModelError(f"LOAD at cycle {cycle} waits for an in-bank tile that never closes")

        for k, slot in enumerate(bundle.macs):
            if slot is None or not enabled(slot.stage, kernel_pass, count):
                continue
            a = engine.read_mac_a(slot.a, program.challenges)
            b = engine.read(slot.b)
            c = engine.read_mac_c(slot.c)
            self.note_read(cycle, slot.a, not slot.a & CHALLENGE_FLAG)
            self.note_read(cycle, slot.b)
            self.note_read(cycle, slot.c, not slot.c & CHALLENGE_FLAG)
            self.begin_op(cycle)
            self.trace_read(cycle, 3 * k, slot.a, a, not slot.a & CHALLENGE_FLAG, partner=b)
            if self.trace is not None and slot.a & CHALLENGE_FLAG:
                self.trace.challenge_reads.append(Read(cycle, 3 * k, slot.a & 7, a, None, self.op, masked=b == 0))
            self.trace_read(cycle, 3 * k + 1, slot.b, b, partner=a)
            self.trace_read(cycle, 3 * k + 2, slot.c, c, not slot.c & CHALLENGE_FLAG)
            self.schedule(cycle + MAC_LATENCY, MAC_PORT + k, slot.dst, self.arithmetic(mac, a, b, c))

        for k, slot in enumerate(bundle.addsubs):
            if slot is None or not enabled(slot.stage, kernel_pass, count):
                continue
            a, b = engine.read(slot.a), engine.read(slot.b)
            self.note_read(cycle, slot.a)
            self.note_read(cycle, slot.b)
            self.begin_op(cycle)
            self.trace_read(cycle, 9 + 2 * k, slot.a, a)
            self.trace_read(cycle, 10 + 2 * k, slot.b, b)
            function = sub if slot.subtract else add
            self.schedule(cycle + ADDSUB_LATENCY, ADDSUB_PORT + k, slot.dst, self.arithmetic(function, a, b))

        if memory is not None and enabled(memory.stage, kernel_pass, count):
            self.begin_op(cycle)
            if memory.op == LOAD:
                self.load(cycle, memory)
            elif memory.op == GATHER:
                self.gather(cycle, memory)

        slot = bundle.store
        if slot is not None and enabled(slot.stage, kernel_pass, count):
            low, high = engine.read(slot.a), engine.read(slot.b)
            self.note_read(cycle, slot.a)
            self.note_read(cycle, slot.b)
            self.begin_op(cycle, store=True)
            self.trace_read(cycle, 13, slot.a, low)
            self.trace_read(cycle, 14, slot.b, high)
            if low is None or high is None:
                raise ModelError(f"STORE at cycle {cycle} reads an unknown value")
            last = slot.last and last_honoured(slot.stage, kernel_pass, count)
            closes = engine.store_word(low | high << 32, last, program.out_dest)
            if closes:
                self.last_close_issue = cycle
            self.result.stores += 1
            self.result.store_events.append((cycle, closes))
        return True

    def load(self, cycle, memory):
        engine = self.engine
        tile = engine.in_tiles[0]
        word = tile.words[tile.position]
        tile.position += 1
        finished = tile.position == len(tile.words)
        if finished:
            engine.in_tiles.pop(0)
            self.short_end = tile.short()
        self.result.load_events.append((cycle, finished))
        landing = cycle + MEMORY_LATENCY
        self.lane_pending[landing] = word
        for n, entry in enumerate(memory.writes[:2]):
            if entry is not None:
                self.schedule(landing, MEMORY_PORT + n, entry, slot_value(word, n))
        self.result.loads += 1

    def gather(self, cycle, memory):
        engine = self.engine
        half = memory.half
        lane = engine.lane
        if lane is None:
            values = [None] * 4
        else:
            operand = (lane >> (32 * memory.lane)) & 0xFFFFFFFF
            low_chunk = (operand >> (8 * half)) & 0xFF
            high_chunk = (operand >> (8 * (2 + half))) & 0xFF
            words = [engine.subtables[0][low_chunk], engine.subtables[1][high_chunk],
                     engine.counts[0][low_chunk], engine.counts[1][high_chunk]]
            values = [None if word is None else slot_value(word, half) for word in words]
        landing = cycle + MEMORY_LATENCY
        for n, entry in enumerate(memory.writes):
            if entry is not None:
                self.schedule(landing, MEMORY_PORT + n, entry, values[n])

    def liveness(self):
        """Live entries per issued cycle: a value is live from its landing to its last read."""
        cycles = self.result.issued_cycles
        live = [0] * (cycles + 1)
        for entry, reads in self.reads.items():
            landings = sorted(set(self.writes.get(entry, [])))
            covered = -1
            for read in sorted(set(reads)):
                position = bisect_right(landings, read)
                if position == 0:
                    continue
                start = max(landings[position - 1], covered + 1)
                for t in range(start, read + 1):
                    live[t] |= 1 << entry
                covered = max(covered, read)
        counts = [bin(mask).count("1") for mask in live]
        self.result.live_by_cycle = counts
        self.result.peak_live = max(counts, default=0)


def run_case(program, table_beats=(), in_beats=(), tables_register=0, num_regs=24):
    """Run one program from reset, the way a testbench replays a case."""
    engine = Engine(num_regs)
    if tables_register:
        engine.write_tables(tables_register)
    engine.stream(table_beats)
    engine.stream(in_beats)
    return engine.run(program)


def timed_estimate(result, in_tile_words, capture_cycles=3):
    """Clock cycles from the first input beat to the last output beat, with stalls.

    The stream fills an empty in-bank at one word a cycle from cycle 0, the program
    issues from cycle 0, and a closed out tile drains at one word a cycle with
    m_axis_tready high. Pipeline and skid-buffer stages are left out."""
    events = sorted([(cycle, "load", flag) for cycle, flag in result.load_events]
                    + [(cycle, "store", flag) for cycle, flag in result.store_events])
    fill_done, released = [], []
    drain_done = []
    out_words = 0
    stall = 0
    tile = 0

    def filled(k):
        while len(fill_done) <= k:
            n = len(fill_done)
            start = max(fill_done[n - 1] if n else 0, released[n - 2] if n >= 2 else 0)
            fill_done.append(start + in_tile_words[n])
        return fill_done[k]

    for cycle, kind, flag in events:
        now = cycle + stall
        if kind == "load":
            ready = filled(tile)
            if ready > now:
                stall += ready - now
                now = ready
            if flag:
                released.append(now + capture_cycles)
                tile += 1
            continue
        index = len(drain_done)
        if out_words == 0 and index >= 2 and drain_done[index - 2] > now:
            stall += drain_done[index - 2] - now
            now = drain_done[index - 2]
        out_words += 1
        if flag:
            start = max(now + 2, drain_done[-1] if drain_done else 0)
            drain_done.append(start + out_words + out_words % 2)
            out_words = 0
    return {"cycles": drain_done[-1] if drain_done else 0, "stall": stall,
            "first_tile": in_tile_words[0] if in_tile_words else 0}
