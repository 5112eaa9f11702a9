"""Schedule generator and program builders of the engine."""

import itertools
import math
import random
import sys
from dataclasses import dataclass, field

from babybear import challenge_registers, fold_challenge_index
from bundle import (Bundle, Mac, AddSub, Memory, Store, Program, LOAD, GATHER, ZERO,
                    NUM_BUNDLES, challenge)
from engine import MAC_LATENCY, ADDSUB_LATENCY, MEMORY_LATENCY, DRAIN_CYCLES

LATENCY = {"mac": MAC_LATENCY, "addsub": ADDSUB_LATENCY, "memory": MEMORY_LATENCY, "store": 0}
CAPACITY = {"mac": 3, "addsub": 2, "memory": 1, "store": 1}
MAX_STAGES = 4

# entries every build has, and one that every build reserves
SAFE_ENTRIES = 20
RESERVED_ENTRY = 63


class ScheduleError(Exception):
    pass


@dataclass
class Op:
    """One operation. Operands are value names (str, allocated) or raw field codes (int)."""
    unit: str
    time: int
    a: object = None
    b: object = None
    c: object = None
    dst: object = None
    subtract: bool = False
    kind: int = LOAD
    writes: tuple = (None, None, None, None)
    half: int = 0
    lane: int = 0
    last: bool = False
    name: str = ""

    def reads(self):
        if self.unit == "mac":
            operands = (self.a, self.b, self.c)
        elif self.unit in ("addsub", "store"):
            operands = (self.a, self.b)
        else:
            operands = ()
        return [x for x in operands if isinstance(x, str)]

    def outputs(self):
        targets = [self.dst] if self.unit in ("mac", "addsub") else list(self.writes)
        return [x for x in targets if x is not None]

    def landing(self):
        return self.time + LATENCY[self.unit]


def mac_op(time, a, b, c, dst, name=""):
    return Op("mac", time, a=a, b=b, c=c, dst=dst, name=name)


def addsub_op(time, a, b, dst, subtract=False, name=""):
    return Op("addsub", time, a=a, b=b, dst=dst, subtract=subtract, name=name)


def load_op(time, w0=None, w1=None, name=""):
    return Op("memory", time, kind=LOAD, writes=(w0, w1, None, None), name=name)


def gather_op(time, half, lane, writes, name=""):
    return Op("memory", time, kind=GATHER, writes=tuple(writes), half=half, lane=lane, name=name)


def store_op(time, a, b, last=False, name=""):
    return Op("store", time, a=a, b=b, last=last, name=name)


def resolve(operand, allocation):
    if isinstance(operand, str):
        return allocation[operand]
    return operand


def to_slot(op, allocation, stage):
    entry = lambda x: resolve(x, allocation)
    if op.unit == "mac":
        return Mac(a=entry(op.a), b=entry(op.b), c=entry(op.c), dst=entry(op.dst), stage=stage)
    if op.unit == "addsub":
        return AddSub(a=entry(op.a), b=entry(op.b), dst=entry(op.dst), subtract=op.subtract, stage=stage)
    if op.unit == "memory":
        writes = tuple(None if w is None else entry(w) for w in op.writes)
        return Memory(op=op.kind, writes=writes, half=op.half, lane=op.lane, stage=stage)
    return Store(a=entry(op.a), b=entry(op.b), last=op.last, stage=stage)


def place(bundles, op, allocation, stage=0, index=None):
    bundle = bundles[op.time if index is None else index]
    slot = to_slot(op, allocation, stage)
    if op.unit == "mac":
        free = [k for k, s in enumerate(bundle.macs) if s is None]
        if not free:
            raise ScheduleError(f"no multiply-add slot for {op.name} at {op.time}")
        bundle.macs[free[0]] = slot
    elif op.unit == "addsub":
        free = [k for k, s in enumerate(bundle.addsubs) if s is None]
        if not free:
            raise ScheduleError(f"no add/subtract slot for {op.name} at {op.time}")
        bundle.addsubs[free[0]] = slot
    elif op.unit == "memory":
        if bundle.memory is not None:
            raise ScheduleError(f"memory slot taken at {op.time}")
        bundle.memory = slot
    else:
        if bundle.store is not None:
            raise ScheduleError(f"store slot taken at {op.time}")
        bundle.store = slot


# value lifetimes

def lifetimes(ops):
    """Landing and last read of every allocated value, in iteration time."""
    landing, last_read = {}, {}
    for op in ops:
        for value in op.outputs():
            if isinstance(value, str):
                if value in landing:
                    raise ScheduleError(f"{value} written twice")
                landing[value] = op.landing()
    for op in ops:
        for value in op.reads():
            if value not in landing:
                raise ScheduleError(f"{value} read by {op.name} is never written")
            if op.time < landing[value]:
                raise ScheduleError(f"{op.name} reads {value} at {op.time}, before it lands at {landing[value]}")
            last_read[value] = max(last_read.get(value, op.time), op.time)
    for value in landing:
        if value not in last_read:
            raise ScheduleError(f"{value} is written and never read")
    return {value: (landing[value], last_read[value]) for value in landing}


def arcs_overlap(first, second, period):
    (start1, length1), (start2, length2) = first, second
    return (start2 - start1) % period < length1 or (start1 - start2) % period < length2


def allocate_circular(intervals, entries, period):
    """Entries for values that repeat every period cycles (backtracking arc colouring)."""
    arcs = {v: (start % period, end - start + 1) for v, (start, end) in intervals.items()}
    order = sorted(arcs, key=lambda v: (-arcs[v][1], arcs[v][0], v))
    assignment = {}
    holders = {entry: [] for entry in entries}

    def attempt(position):
        if position == len(order):
            return True
        value = order[position]
        for entry in entries:
            if all(not arcs_overlap(arcs[value], arcs[other], period) for other in holders[entry]):
                holders[entry].append(value)
                assignment[value] = entry
                if attempt(position + 1):
                    return True
                holders[entry].pop()
        return False

    sys.setrecursionlimit(10000)
    if not attempt(0):
        return None
    return assignment


def allocate_linear(intervals, entries):
    """Entries for straight-line values (interval colouring by start)."""
    assignment = {}
    free_from = {entry: -1 for entry in entries}
    for value in sorted(intervals, key=lambda v: intervals[v]):
        start, end = intervals[value]
        candidates = [entry for entry in entries if free_from[entry] < start]
        if not candidates:
            raise ScheduleError(f"no free entry for {value} at {start}")
        entry = min(candidates, key=lambda e: (free_from[e], e))
        assignment[value] = entry
        free_from[entry] = end
    return assignment


def peak_circular(intervals, period):
    live = [0] * period
    for start, end in intervals.values():
        for t in range(start, end + 1):
            live[t % period] += 1
    return max(live)


# modulo-scheduled kernels

@dataclass
class Kernel:
    ops: list
    period: int
    entries: list = field(default_factory=lambda: list(range(SAFE_ENTRIES)))
    gather_sources: dict = field(default_factory=dict)

    def stages(self):
        return max(op.time for op in self.ops) // self.period + 1

    def check(self):
        if min(op.time for op in self.ops) != 0:
            raise ScheduleError("kernel times must start at 0")
        if self.stages() > MAX_STAGES:
            raise ScheduleError(f"kernel needs {self.stages()} stages")
        usage = {}
        for op in self.ops:
            key = (op.unit, op.time % self.period)
            usage[key] = usage.get(key, 0) + 1
            if usage[key] > CAPACITY[op.unit]:
                raise ScheduleError(f"{op.unit} over capacity at kernel cycle {key[1]}")
        for unit in ("memory", "store"):
            self.check_order([op for op in self.ops if op.unit == unit and (unit == "store" or op.kind == LOAD)])
        intervals = lifetimes(self.ops)
        for value, (start, end) in intervals.items():
            if end - start + 1 > self.period:
                raise ScheduleError(f"{value} lives {end - start + 1} cycles, longer than the period")
        self.check_lane()
        return intervals

    def check_order(self, ops):
        """LOADs and STOREs take words in list order, one iteration's before the next one's."""
        times = [op.time for op in ops]
        if times != sorted(times) or len(set(times)) != len(times):
            raise ScheduleError("stream operations out of order")
        if times and times[-1] - times[0] >= self.period:
            raise ScheduleError("stream operations of one iteration overlap the next")

    def check_lane(self):
        loads = [op.time for op in self.ops if op.unit == "memory" and op.kind == LOAD]
        for op in self.ops:
            if op.unit != "memory" or op.kind != GATHER:
                continue
            source = self.gather_sources[op.name]
            land = source + MEMORY_LATENCY
            if op.time < land:
                raise ScheduleError(f"{op.name} issues before its lane word lands")
            for load in loads:
                for shift in range(-MAX_STAGES, MAX_STAGES + 1):
                    other = load + shift * self.period + MEMORY_LATENCY
                    if other != land and land < other <= op.time:
                        raise ScheduleError(f"{op.name} sees a later lane word")

    def allocate(self, entries=None):
        intervals = self.check()
        assignment = allocate_circular(intervals, entries or self.entries, self.period)
        if assignment is None:
            raise ScheduleError("values do not fit the entries")
        return assignment

    def peak_live(self):
        return peak_circular(self.check(), self.period)

    def bundles(self, allocation):
        bundles = [Bundle() for _ in range(self.period)]
        for op in self.ops:
            place(bundles, op, allocation, op.time // self.period, op.time % self.period)
        return bundles


# fold kernel

FOLD_PERIOD = 11

# Issue times of one iteration, from "schedule.py --search 500 1500000". The names
# give the kind, then the output (0, 1) and the coefficient or word: L load, S
# subtract d = hi - lo, A and B the two multiply-add chains (1 first, 2 second),
# D the final addition, W the store.
FOLD_TIMES = {
    "L00": 0, "L01": 1, "L02": 2, "L03": 5,
    "S00": 7, "S01": 7, "S02": 10, "S03": 10,
    "A100": 11, "A200": 20, "B100": 11, "B200": 19, "D00": 28,
    "A101": 12, "A201": 20, "B101": 12, "B201": 20, "D01": 28,
    "A102": 13, "A202": 23, "B102": 13, "B202": 21, "D02": 31,
    "A103": 11, "A203": 21, "B103": 13, "B203": 21, "D03": 30,
    "W00": 32, "W01": 35,
    "L10": 6, "L11": 7, "L12": 8, "L13": 10,
    "S10": 13, "S11": 13, "S12": 15, "S13": 16,
    "A110": 17, "A210": 25, "B110": 17, "B210": 25, "D10": 33,
    "A111": 17, "A211": 25, "B111": 18, "B211": 26, "D11": 34,
    "A112": 18, "A212": 26, "B112": 18, "B212": 26, "D12": 34,
    "A113": 19, "A213": 27, "B113": 19, "B213": 27, "D13": 36,
    "W10": 38, "W11": 40,
}

# d index taken by A1, A2, B1 and B2 of each coefficient, output 0 first
FOLD_TERMS = [
    (1, 2, 0, 3),
    (0, 2, 1, 3),
    (0, 3, 1, 2),
    (0, 2, 1, 3),
    (1, 3, 0, 2),
    (1, 3, 0, 2),
    (0, 2, 1, 3),
    (0, 2, 1, 3),
]


def fold_ops(times, terms):
    ops = []
    for j in range(2):
        lo = [f"lo{j}{k}" for k in range(4)]
        hi = [f"hi{j}{k}" for k in range(4)]
        d = [f"d{j}{k}" for k in range(4)]
        words = [(lo[0], lo[1]), (lo[2], lo[3]), (hi[0], hi[1]), (hi[2], hi[3])]
        for w, (low, high) in enumerate(words):
            ops.append(load_op(times[f"L{j}{w}"], low, high, name=f"L{j}{w}"))
        for k in range(4):
            ops.append(addsub_op(times[f"S{j}{k}"], hi[k], lo[k], d[k], subtract=True, name=f"S{j}{k}"))
        for k in range(4):
            a1, a2, b1, b2 = terms[4 * j + k]
            term = lambda i: challenge(fold_challenge_index(k, i))
            ops.append(mac_op(times[f"A1{j}{k}"], term(a1), d[a1], lo[k], f"a1{j}{k}", name=f"A1{j}{k}"))
            ops.append(mac_op(times[f"A2{j}{k}"], term(a2), d[a2], f"a1{j}{k}", f"a2{j}{k}", name=f"A2{j}{k}"))
            ops.append(mac_op(times[f"B1{j}{k}"], term(b1), d[b1], ZERO, f"b1{j}{k}", name=f"B1{j}{k}"))
            ops.append(mac_op(times[f"B2{j}{k}"], term(b2), d[b2], f"b1{j}{k}", f"b2{j}{k}", name=f"B2{j}{k}"))
            ops.append(addsub_op(times[f"D{j}{k}"], f"a2{j}{k}", f"b2{j}{k}", f"o{j}{k}", name=f"D{j}{k}"))
        for w in range(2):
            last = j == 1 and w == 1
            ops.append(store_op(times[f"W{j}{w}"], f"o{j}{2 * w}", f"o{j}{2 * w + 1}", last=last, name=f"W{j}{w}"))
    return ops


def fold_kernel(times=None, terms=None):
    return Kernel(ops=fold_ops(times or FOLD_TIMES, terms or FOLD_TERMS), period=FOLD_PERIOD)


def fold_program(outputs, r, num_regs=SAFE_ENTRIES):
    """Fold 2 * outputs extension entries with challenge r (plain extension element)."""
    assert outputs % 2 == 0 and outputs > 0
    kernel = fold_kernel()
    allocation = kernel.allocate(list(range(num_regs)))
    bundles = kernel.bundles(allocation)
    return Program(bundles=bundles, kstart=0, kend=len(bundles) - 1, pend=len(bundles) - 1,
                   stages=kernel.stages() - 1, count=outputs // 2,
                   challenges=challenge_registers(r), name="fold")


# fold search

FOLD_LOADS = [f"L{j}{w}" for j in range(2) for w in range(4)]
FOLD_STORES = [f"W{j}{w}" for j in range(2) for w in range(2)]
TERM_ORDERS = list(itertools.permutations(range(4)))


def fold_graph(terms):
    """(name, unit, reads, outputs) of every operation of one iteration."""
    times = {name: 0 for name in fold_start_times()}
    return [(op.name, op.unit, op.reads(), op.outputs()) for op in fold_ops(times, terms)]


def fold_start_times():
    times = {}
    for j in range(2):
        for w in range(4):
            times[f"L{j}{w}"] = 4 * j + w
        for k in range(4):
            times[f"S{j}{k}"] = 4 * j + 7 + (k >= 2)
        for k in range(4):
            start = 4 * j + 12 + k
            times[f"A1{j}{k}"] = times[f"B1{j}{k}"] = start
            times[f"A2{j}{k}"] = times[f"B2{j}{k}"] = start + 8
            times[f"D{j}{k}"] = start + 16
        times[f"W{j}0"] = 4 * j + 33
        times[f"W{j}1"] = 4 * j + 35
    return times


def search_cost(graph, times):
    """Constraint violations, peak live values and total lifetime of a trial schedule."""
    period = FOLD_PERIOD
    violations = 0
    usage, landing, last = {}, {}, {}
    for name, unit, reads, outputs in graph:
        key = (unit, times[name] % period)
        usage[key] = usage.get(key, 0) + 1
        for value in outputs:
            landing[value] = times[name] + LATENCY[unit]
    for key, count in usage.items():
        violations += max(0, count - CAPACITY[key[0]])
    for name, unit, reads, outputs in graph:
        for value in reads:
            violations += max(0, landing[value] - times[name])
            last[value] = max(last.get(value, -1), times[name])
    live = [0] * period
    total = 0
    for value, start in landing.items():
        length = last[value] - start + 1
        violations += max(0, length - period)
        total += length
        for t in range(start, start + min(length, period)):
            live[t % period] += 1
    for sequence in (FOLD_LOADS, FOLD_STORES):
        for first, second in zip(sequence, sequence[1:]):
            violations += max(0, times[first] - times[second] + 1)
        violations += max(0, times[sequence[-1]] - times[sequence[0]] - period + 1)
    span = max(times.values()) - min(times.values())
    violations += max(0, span - MAX_STAGES * period + 1)
    return violations, max(live), total


def search_score(cost):
    return 1000 * cost[0] + 40 * cost[1] + cost[2]


def successors(graph):
    producer = {value: name for name, _, _, outputs in graph for value in outputs}
    following = {name: [] for name, _, _, _ in graph}
    for name, _, reads, _ in graph:
        for value in reads:
            following[producer[value]].append(name)
    return following


def dependants(following, name):
    found, stack = {name}, [name]
    while stack:
        for other in following[stack.pop()]:
            if other not in found:
                found.add(other)
                stack.append(other)
    return found


def fold_search(seed, iterations):
    """Simulated annealing over issue times and term orders; returns times, terms, cost.

    Moves shift one operation, or one with everything that depends on it in the
    starting term orders, by one or two cycles, or change one coefficient's term order."""
    rng = random.Random(seed)
    terms = [rng.choice(TERM_ORDERS) for _ in range(8)]
    graph = fold_graph(terms)
    following = successors(graph)
    times = fold_start_times()
    names = [name for name, _, _, _ in graph]
    cost = search_cost(graph, times)
    score = search_score(cost)
    best = (score, dict(times), list(terms), cost)

    def accept(new_score):
        return new_score <= score or rng.random() < math.exp(-(new_score - score) / temperature)

    for step in range(iterations):
        temperature = 60.0 * (1 - step / iterations) ** 2 + 0.3
        choice = rng.random()
        if choice < 0.05:
            index = rng.randrange(8)
            previous = terms[index]
            terms[index] = rng.choice(TERM_ORDERS)
            new_graph = fold_graph(terms)
            new_cost = search_cost(new_graph, times)
            new_score = search_score(new_cost)
            if accept(new_score):
                score, cost, graph = new_score, new_cost, new_graph
            else:
                terms[index] = previous
            continue
        name = rng.choice(names)
        shift = rng.choice((-2, -1, 1, 2))
        moved = dependants(following, name) if choice < 0.35 else {name}
        previous = {m: times[m] for m in moved}
        for m in moved:
            times[m] += shift
        new_cost = search_cost(graph, times)
        new_score = search_score(new_cost)
        if accept(new_score):
            score, cost = new_score, new_cost
        else:
            times.update(previous)
        if score < best[0]:
            best = (score, dict(times), list(terms), cost)
    _, times, terms, cost = best
    first = min(times.values())
    return {name: t - first for name, t in times.items()}, terms, cost


# gather kernel

GATHER_PERIOD = 8

# (time, half, lane) of the four GATHERs that follow the LOAD at time 0. The next
# iteration's LOAD lands at 13, so the last GATHER still sees this lane word at 9.
GATHER_STEPS = ((5, 0, 0), (6, 1, 0), (7, 0, 1), (9, 1, 1))
GATHER_STORE_TIMES = (10, 11, 12, 13, 14, 15, 16, 17)


def gather_kernel():
    ops = [load_op(0, name="L")]
    sources = {}
    for n, (time, half, lane) in enumerate(GATHER_STEPS):
        values = [f"g{n}w{w}" for w in range(4)]
        name = f"G{n}"
        ops.append(gather_op(time, half, lane, values, name=name))
        sources[name] = 0
        ops.append(store_op(GATHER_STORE_TIMES[2 * n], values[0], values[1], name=f"W{2 * n}"))
        ops.append(store_op(GATHER_STORE_TIMES[2 * n + 1], values[2], values[3],
                            last=n == len(GATHER_STEPS) - 1, name=f"W{2 * n + 1}"))
    return Kernel(ops=ops, period=GATHER_PERIOD, gather_sources=sources)


def gather_program(words, num_regs=SAFE_ENTRIES):
    """Look up both operands of each of words lane words: table values and read counts."""
    kernel = gather_kernel()
    bundles = kernel.bundles(kernel.allocate(list(range(num_regs))))
    return Program(bundles=bundles, kstart=0, kend=len(bundles) - 1, pend=len(bundles) - 1,
                   stages=kernel.stages() - 1, count=words, needs_tables=True, name="gather")


# round-polynomial program

ROUND_PERIOD = 4
ROUND_SUMS = (list(range(2, 6)), list(range(6, 10)))
ROUND_SCRATCH = list(range(10, 14))


def round_kernel():
    """Sums of lo and hi coefficients over pairs, one pair an iteration."""
    sums_lo, sums_hi = ROUND_SUMS
    ops = []
    for w in range(4):
        pair = (f"t{w}0", f"t{w}1")
        ops.append(load_op(w, *pair, name=f"L{w}"))
        sums = (sums_lo if w < 2 else sums_hi)[2 * (w % 2):2 * (w % 2) + 2]
        for value, total in zip(pair, sums):
            ops.append(addsub_op(w + MEMORY_LATENCY, total, value, total, name=f"S{total}"))
    return Kernel(ops=ops, period=ROUND_PERIOD, entries=[0, 1] + list(range(14, SAFE_ENTRIES)))


def round_program(pairs, challenges):
    """g(0) = sum of lo, g(1) = sum of hi, g(2) = 2 g(1) - g(0), stored as one 6-word tile."""
    sums_lo, sums_hi = ROUND_SUMS
    zero = RESERVED_ENTRY
    prologue = [Bundle(), Bundle()]
    for k, entry in enumerate((sums_hi[1], sums_hi[2], sums_hi[3])):
        prologue[0].macs[k] = Mac(a=challenge(k), b=zero, c=ZERO, dst=entry)
    prologue[1].macs[0] = Mac(a=challenge(3), b=zero, c=zero, dst=sums_hi[0])
    for k in range(2):
        prologue[0].addsubs[k] = AddSub(a=zero, b=zero, dst=sums_lo[k])
        prologue[1].addsubs[k] = AddSub(a=zero, b=zero, dst=sums_lo[2 + k], subtract=True)

    kernel = round_kernel()
    kernel_bundles = kernel.bundles(kernel.allocate())

    epilogue = Timeline()
    for k in range(4):
        epilogue.add(addsub_op(k // 2, sums_hi[k], sums_lo[k], ROUND_SCRATCH[k], subtract=True))
        epilogue.add(addsub_op(4 + k // 2, sums_hi[k], ROUND_SCRATCH[k], ROUND_SCRATCH[k]))
    outputs = [(sums_lo[0], sums_lo[1]), (sums_lo[2], sums_lo[3]), (sums_hi[0], sums_hi[1]),
               (sums_hi[2], sums_hi[3]), (ROUND_SCRATCH[0], ROUND_SCRATCH[1]),
               (ROUND_SCRATCH[2], ROUND_SCRATCH[3])]
    for time, (low, high) in zip((0, 1, 2, 3, 8, 9), outputs):
        epilogue.add(store_op(time, low, high, last=time == 9))

    bundles = prologue + kernel_bundles + epilogue.bundles()
    kstart = len(prologue)
    kend = kstart + len(kernel_bundles) - 1
    return Program(bundles=bundles, kstart=kstart, kend=kend, pend=len(bundles) - 1,
                   stages=kernel.stages() - 1, count=pairs, out_dest=1,
                   challenges=list(challenges), name="roundpoly")


# straight-line programs

class Timeline:
    """Operations at absolute cycles; value names get entries by interval colouring."""

    def __init__(self):
        self.ops = []

    def add(self, op):
        self.ops.append(op)
        return op

    def fixed_entries(self):
        used = set()
        for op in self.ops:
            operands = [op.a, op.b, op.c, op.dst] + list(op.writes)
            used.update(x for x in operands if isinstance(x, int) and x < SAFE_ENTRIES)
        return used

    def intervals(self):
        landing, last_read = {}, {}
        for op in self.ops:
            for value in op.outputs():
                if isinstance(value, str):
                    landing[value] = op.landing()
        for op in self.ops:
            for value in op.reads():
                if op.time < landing[value]:
                    raise ScheduleError(f"{value} read at {op.time} before it lands at {landing[value]}")
                last_read[value] = max(last_read.get(value, op.time), op.time)
        return {value: (start, last_read.get(value, start)) for value, start in landing.items()}

    def bundles(self):
        entries = [e for e in range(SAFE_ENTRIES) if e not in self.fixed_entries()]
        allocation = allocate_linear(self.intervals(), entries)
        length = max(op.time for op in self.ops) + 1
        bundles = [Bundle() for _ in range(length)]
        for op in self.ops:
            place(bundles, op, allocation)
        return bundles


def straight_program(bundles, kernel_at=0, name="", **settings):
    """A program whose kernel is one bundle issued once, with prologue and epilogue around it."""
    return Program(bundles=bundles, kstart=kernel_at, kend=kernel_at, pend=len(bundles) - 1,
                   stages=0, count=1, name=name, **settings)


def stallmix_program(words, tile_sizes):
    """LOADs and GATHERs of every lane, with STOREs that close a tile every few words."""
    timeline = Timeline()
    stored = []
    for w in range(words):
        load_time = 8 * w
        low, high = f"lane{w}low", f"lane{w}high"
        timeline.add(load_op(load_time, low, high))
        for n, (half, lane) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            time = load_time + MEMORY_LATENCY + 2 * n
            values = [f"g{w}{n}w{k}" for k in range(4)]
            timeline.add(gather_op(time, half, lane, values))
            stored.append((time + MEMORY_LATENCY, values[0], values[1]))
            stored.append((time + MEMORY_LATENCY + 1, values[2], values[3]))
    end = stored[-1][0]
    for w in range(words):
        stored.append((end + 1 + w, f"lane{w}low", f"lane{w}high"))
    closing = set(itertools.accumulate(tile_sizes))
    assert max(closing) == len(stored)
    for index, (time, low, high) in enumerate(stored):
        timeline.add(store_op(time, low, high, last=index + 1 in closing))
    return straight_program(timeline.bundles(), needs_tables=True, name="stallmix")


def overlong_program(words_first, count):
    """STOREs a first tile, then LOADs and echoes words in a kernel until the stream runs out."""
    timeline = Timeline()
    for w in range(words_first):
        timeline.add(load_op(w, 2 * w, 2 * w + 1))
        timeline.add(store_op(w + MEMORY_LATENCY + 1, 2 * w, 2 * w + 1, last=w == words_first - 1))
    prologue = timeline.bundles()
    kernel = Kernel(ops=[load_op(0, "x", "y"), store_op(MEMORY_LATENCY, "x", "y", last=True)], period=2)
    kernel_bundles = kernel.bundles(kernel.allocate())
    epilogue = Bundle(store=Store(a=0, b=1, last=True))
    bundles = prologue + kernel_bundles + [epilogue]
    return Program(bundles=bundles, kstart=len(prologue), kend=len(prologue) + 1, pend=len(bundles) - 1,
                   stages=kernel.stages() - 1, count=count, name="overlong")


# directed programs

ONE_CHALLENGE = 7


def load_setup(timeline, words):
    """LOAD words 0 to words-1 into entries 2w and 2w+1 from cycle 0."""
    for w in range(words):
        timeline.add(load_op(w, 2 * w, 2 * w + 1))


def latency_program(challenges):
    """Reads of every unit's result one cycle before its latency (old value) and at it."""
    zero = RESERVED_ENTRY
    t = Timeline()
    load_setup(t, 8)

    # multiply-adds
    t.add(mac_op(12, challenge(0), 2, 3, 0))
    t.add(mac_op(12, challenge(1), 4, 5, 1))
    t.add(store_op(19, 0, 1))
    t.add(store_op(20, 0, 1))
    t.add(mac_op(14, challenge(2), 6, 7, 2))

    # add/subtract, landing with mac2
    t.add(addsub_op(18, 8, 9, 3))
    t.add(store_op(21, 2, 3))
    t.add(store_op(22, 2, 3))
    t.add(addsub_op(20, 10, 11, 6, subtract=True))
    t.add(addsub_op(23, 6, zero, 16))
    t.add(addsub_op(24, zero, 6, 17))

    # LOAD, landing with addsub1
    t.add(load_op(19, 4, 5))
    t.add(store_op(23, 4, 5))
    t.add(store_op(24, 4, 5))

    # lane register: GATHERs 4 and 5 cycles after the LOAD of word 10
    t.add(load_op(22, 18, None))
    t.add(load_op(25))
    t.add(gather_op(29, 0, 0, (7, 8, 9, 10)))
    t.add(gather_op(30, 1, 1, (11, 12, 13, 14)))
    t.add(load_op(31))

    # GATHER results
    t.add(store_op(33, 7, 8))
    t.add(addsub_op(33, 9, zero, 19))
    t.add(addsub_op(33, zero, 10, 15))
    t.add(store_op(34, 7, 8))
    t.add(mac_op(34, challenge(ONE_CHALLENGE), 9, ZERO, 0))
    t.add(mac_op(34, challenge(3), zero, 10, 1))
    t.add(mac_op(34, 11, 4, ZERO, 2))
    t.add(store_op(35, 11, 12))
    t.add(store_op(36, 13, 14))

    # copies
    t.add(store_op(37, 16, 17))
    t.add(store_op(38, 19, 15))
    t.add(store_op(42, 0, 1))
    t.add(store_op(43, 2, 18, last=True))
    return straight_program(t.bundles(), kernel_at=12, needs_tables=True,
                            challenges=list(challenges), name="latency")


def collide_program(challenges):
    """Writes that land on one entry in one cycle, read through the bypass and afterwards."""
    zero = RESERVED_ENTRY
    reserved = 40
    t = Timeline()
    load_setup(t, 8)

    # multiply-add at t and add at t + 4: the add wins
    t.add(mac_op(12, challenge(0), 0, 1, 12))
    t.add(addsub_op(16, 2, 3, 12))
    t.add(store_op(19, 12, 13))
    t.add(store_op(20, 12, 13))
    t.add(addsub_op(20, 12, zero, 14))

    # three multiply-adds: mac2 wins
    for k, (a, b) in enumerate(((4, 5), (4, 5), (6, 7))):
        t.add(mac_op(13, challenge(1 + k), a, b, 15))
    t.add(store_op(21, 15, 12))

    # two add/subtracts: addsub1 wins
    t.add(addsub_op(18, 8, 9, 16))
    t.add(addsub_op(18, 10, 11, 16, subtract=True))
    t.add(store_op(22, 15, 16))

    # multiply-add and a LOAD naming one entry twice: w1 wins
    t.add(mac_op(15, challenge(4), 0, 2, 17))
    t.add(load_op(18, 17, 17))
    t.add(store_op(23, 17, 16))
    t.add(store_op(24, 17, 14))

    # GATHER writes to one entry, with mac2 and addsub1 on another: w2 and w3 win
    t.add(load_op(19))
    t.add(mac_op(21, challenge(5), 8, 9, 19))
    t.add(gather_op(24, 0, 1, (18, 18, 18, 19)))
    t.add(addsub_op(25, 0, 1, 19))
    t.add(gather_op(26, 1, 0, (13, 13, None, None)))
    t.add(store_op(29, 18, 19))
    t.add(store_op(30, 18, 19))
    t.add(store_op(31, 13, 18))
    t.add(store_op(32, 13, 19))

    # a reserved entry drops its writes and reads zero, also in its landing cycle
    t.add(mac_op(18, challenge(6), 0, 1, reserved))
    t.add(addsub_op(22, 2, 3, reserved))
    t.add(store_op(26, reserved, 0))
    t.add(addsub_op(26, reserved, reserved, 11))
    t.add(store_op(33, 11, reserved, last=True))
    return straight_program(t.bundles(), needs_tables=True, challenges=list(challenges), name="collide")


# register-file sweeps

SWEEP_PERIOD = SAFE_ENTRIES
SWEEP_KSTART = 16
SWEEP_LOADS = (11, 12, 15, 18)


def entry_load_bundles(count):
    """LOADs of entries 0 to 19 in the first ten bundles, then empty bundles up to count."""
    bundles = [Bundle() for _ in range(count)]
    for j in range(SAFE_ENTRIES // 2):
        bundles[j].memory = Memory(op=LOAD, writes=(2 * j, 2 * j + 1, None, None))
    return bundles


def sweep_program(read_entry, land_entry, passes, name):
    """A kernel of SWEEP_PERIOD bundles in which every unit and the store issue in every bundle.

    Bundle i reads entry read_entry(i, port) on every read port, and a result of write
    port p landing in kernel position i goes to land_entry(i, p). The memory slot
    LOADs a fresh lane word at the SWEEP_LOADS positions and GATHERs with all four
    writes elsewhere. Entries are loaded first and dumped by ten STOREs at the end."""
    period = SWEEP_PERIOD
    kernel = [Bundle() for _ in range(period)]
    for i, bundle in enumerate(kernel):
        def reads(port):
            return read_entry(i, port)
        for k in range(3):
            bundle.macs[k] = Mac(a=reads(3 * k), b=reads(3 * k + 1), c=reads(3 * k + 2),
                                 dst=land_entry((i + MAC_LATENCY) % period, k))
        for k in range(2):
            bundle.addsubs[k] = AddSub(a=reads(9 + 2 * k), b=reads(10 + 2 * k),
                                       dst=land_entry((i + ADDSUB_LATENCY) % period, 3 + k),
                                       subtract=(i + k) % 2 == 1)
        landing = (i + MEMORY_LATENCY) % period
        if i in SWEEP_LOADS:
            bundle.memory = Memory(op=LOAD, writes=(land_entry(landing, 5), land_entry(landing, 6), None, None))
        else:
            bundle.memory = Memory(op=GATHER, writes=tuple(land_entry(landing, 5 + n) for n in range(4)),
                                   half=i % 2, lane=(i // 2) % 2)
        bundle.store = Store(a=reads(13), b=reads(14))

    prologue = entry_load_bundles(SWEEP_KSTART)
    epilogue = [Bundle() for _ in range(MAC_LATENCY)]
    for j in range(SAFE_ENTRIES // 2):
        epilogue.append(Bundle(store=Store(a=2 * j, b=2 * j + 1, last=j == SAFE_ENTRIES // 2 - 1)))
    bundles = prologue + kernel + epilogue
    return Program(bundles=bundles, kstart=SWEEP_KSTART, kend=SWEEP_KSTART + period - 1,
                   pend=len(bundles) - 1, stages=0, count=passes, needs_tables=True, name=name)


# Read shifts of the flop sweep by read port. Results land on the entries
# 0, 2, ..., 16 places ahead of the position, which no port reads in that
# cycle, and each is read by the ports one place behind in the next cycle.
FLOP_READ_SHIFTS = (1, 3, 5, 7, 9, 11, 13, 15, 17, 19, 18, 1, 5, 19, 9)


def flop_sweep_program(passes):
    """Every entry read through every read port from its flops, and written by every unit port."""
    return sweep_program(lambda i, port: (i + FLOP_READ_SHIFTS[port]) % SWEEP_PERIOD,
                         lambda i, port: (i + 2 * port) % SWEEP_PERIOD, passes, "flop_sweep")


def bypass_sweep_program(passes):
    """Every result read through the bypass on every read port in its landing cycle.

    Read port r reads the entry r places ahead of the position, and write port p lands
    on the entry that read port (p + i) mod 15 reads in that cycle."""
    return sweep_program(lambda i, port: (i + port) % SWEEP_PERIOD,
                         lambda i, port: (i + (port + i) % 15) % SWEEP_PERIOD, passes, "bypass_sweep")


COLLIDE_FIRST = 23
COLLIDE_SPARES = (7, 12)


def collide_all_program():
    """All nine write ports land on entry j in cycle 23 + j, for j = 0 to 19.

    A STORE reads the entry through the bypass in its landing cycle and from its flops
    in the next one. Two more collisions are read on every read port in their landing
    cycle, and those results are stored."""
    length = COLLIDE_FIRST + SAFE_ENTRIES + len(COLLIDE_SPARES) + 16
    bundles = entry_load_bundles(length)
    targets = list(range(SAFE_ENTRIES)) + list(COLLIDE_SPARES)
    for j, entry in enumerate(targets):
        landing = COLLIDE_FIRST + j
        for k in range(3):
            bundles[landing - MAC_LATENCY].macs[k] = Mac(a=(3 * k + j) % SAFE_ENTRIES, b=(3 * k + j + 1) % SAFE_ENTRIES,
                                                          c=(3 * k + j + 2) % SAFE_ENTRIES, dst=entry)
        for k in range(2):
            bundles[landing - ADDSUB_LATENCY].addsubs[k] = AddSub(a=(j + 4 * k + 9) % SAFE_ENTRIES,
                                                                  b=(j + 4 * k + 11) % SAFE_ENTRIES,
                                                                  dst=entry, subtract=k == 1)
        bundles[landing - MEMORY_LATENCY].memory = Memory(op=GATHER, writes=(entry,) * 4, half=j % 2,
                                                          lane=(j // 2) % 2)
    for j in range(SAFE_ENTRIES + 1):
        bundles[COLLIDE_FIRST + j].store = Store(a=targets[j], b=targets[j - 1] if j else targets[0])

    # every read port on the spare collisions, results on entries already checked
    results = iter(range(10))
    stored = []
    for j, entry in enumerate(COLLIDE_SPARES):
        cycle = COLLIDE_FIRST + SAFE_ENTRIES + j
        bundle = bundles[cycle]
        for k in range(3):
            destination = next(results)
            bundle.macs[k] = Mac(a=entry, b=entry, c=entry, dst=destination)
            stored.append((cycle + MAC_LATENCY, destination))
        for k in range(2):
            destination = next(results)
            bundle.addsubs[k] = AddSub(a=entry, b=entry, dst=destination, subtract=k == 1)
            stored.append((cycle + ADDSUB_LATENCY, destination))
    bundles[COLLIDE_FIRST + SAFE_ENTRIES + 1].store = Store(a=COLLIDE_SPARES[1], b=COLLIDE_SPARES[0])
    cycle = max(time for time, _ in stored) + 1
    stored.sort()
    for index in range(0, len(stored), 2):
        bundles[cycle].store = Store(a=stored[index][1], b=stored[index + 1][1], last=index + 2 == len(stored))
        cycle += 1
    bundles = bundles[:cycle]
    return straight_program(bundles, kernel_at=32, needs_tables=True, name="collide_all")


def challenge_sweep_program(challenges, kernel_at):
    """Every multiply-add reads every challenge register as its a operand."""
    t = Timeline()
    for w in range(SAFE_ENTRIES // 2):
        t.add(load_op(w, f"v{2 * w}", f"v{2 * w + 1}"))
    start = SWEEP_KSTART
    results = []
    for j in range(8):
        for k in range(3):
            c = ZERO if k == 0 else f"v{(5 * j + k) % SAFE_ENTRIES}"
            t.add(mac_op(start + j, challenge((j + k) % 8), f"v{(3 * j + k) % SAFE_ENTRIES}", c, f"r{j}{k}"))
            results.append(f"r{j}{k}")
    first_store = start + MAC_LATENCY + 1
    for i in range(0, len(results), 2):
        t.add(store_op(first_store + i // 2, results[i], results[i + 1], last=i + 2 == len(results)))
    return straight_program(t.bundles(), kernel_at=kernel_at, challenges=list(challenges), name="challenge_sweep")


# multiply-adds at the edges of the reduction

EDGE_PERIOD = 4
EDGE_B_ENTRIES = (17, 18, 19)
EDGE_KSTART = 2


def mac_edges_program(passes, challenges):
    """Six multiply-adds a pass whose c operands are LOADed, with a and b fixed for each kind.

    Kind k multiplies challenge k by entry EDGE_B_ENTRIES[k], so the c word chosen by the
    generator places the sum before the subtractions of p where it wants. An add and a
    subtract of the same words run beside them."""
    kinds = (0, 1, 2, 0, 1, 2)
    ops = [load_op(w, f"c{2 * w}", f"c{2 * w + 1}", name=f"L{w}") for w in range(3)]
    for n, kind in enumerate(kinds):
        time = MEMORY_LATENCY + n // 2
        ops.append(mac_op(time, challenge(kind), EDGE_B_ENTRIES[kind], f"c{n}", f"r{n}", name=f"M{n}"))
    ops.append(addsub_op(MEMORY_LATENCY + 2, "c0", "c2", "s0", name="A0"))
    ops.append(addsub_op(MEMORY_LATENCY + 2, "c1", "c3", "s1", subtract=True, name="A1"))
    landing = MEMORY_LATENCY + MAC_LATENCY
    ops.append(store_op(MEMORY_LATENCY + 2 + ADDSUB_LATENCY + 1, "s0", "s1", name="W0"))
    for n in range(3):
        ops.append(store_op(landing + n, f"r{2 * n}", f"r{2 * n + 1}", last=n == 2, name=f"W{n + 1}"))
    kernel = Kernel(ops=ops, period=EDGE_PERIOD, entries=[e for e in range(SAFE_ENTRIES) if e not in EDGE_B_ENTRIES])
    prologue = [Bundle(memory=Memory(op=LOAD, writes=(EDGE_B_ENTRIES[0], EDGE_B_ENTRIES[1], None, None))),
                Bundle(memory=Memory(op=LOAD, writes=(EDGE_B_ENTRIES[2], None, None, None)))]
    bundles = prologue + kernel.bundles(kernel.allocate())
    return Program(bundles=bundles, kstart=EDGE_KSTART, kend=len(bundles) - 1, pend=len(bundles) - 1,
                   stages=kernel.stages() - 1, count=passes, challenges=list(challenges), name="mac_edges")


HELD_END_PASSES = 250


def held_end_program():
    """A one-word tile, then a STORE in every cycle into the other out-bank, closed at the end.

    No STORE goes to a tile that waits to drain, so the program never freezes, even
    with the first tile held at the pins."""
    bundles = [Bundle(memory=Memory(op=LOAD, writes=(2 * w, 2 * w + 1, None, None))) for w in range(2)]
    bundles += [Bundle() for _ in range(MEMORY_LATENCY + 3)]
    kernel = MEMORY_LATENCY + 3
    bundles[kernel - 1].store = Store(a=0, b=1, last=True)
    bundles[kernel].store = Store(a=1, b=2)
    bundles[kernel + 1].store = Store(a=3, b=0, last=True)
    return Program(bundles=bundles, kstart=kernel, kend=kernel, pend=kernel + 1, stages=0,
                   count=HELD_END_PASSES, name="held_end")


# reports

UNIT_COLUMNS = ("mac0", "mac1", "mac2", "addsub0", "addsub1", "memory", "store")


def kernel_table(kernel):
    """One row per kernel bundle: the operation and its stage in every slot."""
    rows = [{column: "" for column in UNIT_COLUMNS} for _ in range(kernel.period)]
    for op in sorted(kernel.ops, key=lambda op: op.time):
        row = rows[op.time % kernel.period]
        cell = f"{op.name}/{op.time // kernel.period}"
        columns = {"mac": UNIT_COLUMNS[0:3], "addsub": UNIT_COLUMNS[3:5],
                   "memory": ("memory",), "store": ("store",)}[op.unit]
        column = next(c for c in columns if not row[c])
        row[column] = cell
    lines = ["bundle " + " ".join(f"{c:>8s}" for c in UNIT_COLUMNS)]
    for index, row in enumerate(rows):
        lines.append(f"{index:6d} " + " ".join(f"{row[c]:>8s}" for c in UNIT_COLUMNS))
    return "\n".join(lines)


def fold_check(num_regs, entries=64, seed=1):
    """Fold on the model at num_regs against the direct fold; returns the model result."""
    from babybear import P, ext_fold, ext_to_mont
    from engine import Beat, run_case
    rng = random.Random(seed)
    table = [tuple(rng.randrange(P) for _ in range(4)) for _ in range(entries)]
    r = tuple(rng.randrange(P) for _ in range(4))
    beats = []
    for index, entry in enumerate(ext_to_mont(e) for e in table):
        data = sum(value << (32 * k) for k, value in enumerate(entry))
        beats.append(Beat(data=data, last=index == entries - 1))
    result = run_case(fold_program(entries // 2, r, num_regs), in_beats=beats, num_regs=num_regs)
    expected = [ext_to_mont(ext_fold(table[2 * i], table[2 * i + 1], r)) for i in range(entries // 2)]
    found = [tuple((beat.data >> (32 * k)) & 0x7FFFFFFF for k in range(4)) for beat in result.beats]
    return result, found == expected


def fold_report(outputs=2048):
    from engine import timed_estimate
    kernel = fold_kernel()
    passes = outputs // 2 + kernel.stages() - 1
    lines = [f"fold kernel: period {kernel.period}, stages {kernel.stages()}, "
             f"static peak live entries {kernel.peak_live()}", kernel_table(kernel), ""]
    lines.append("NUM_REGS  bundles  passes  cycles  peak live  fits")
    for num_regs in (20, 24, 32):
        program = fold_program(outputs, (1, 2, 3, 4), num_regs)
        cycles = passes * kernel.period + DRAIN_CYCLES
        result, matches = fold_check(num_regs)
        fits = matches and len(program.bundles) <= NUM_BUNDLES and result.peak_live <= num_regs
        lines.append(f"{num_regs:8d} {len(program.bundles):8d} {passes:7d} {cycles:7d} "
                     f"{result.peak_live:10d}  {'yes' if fits else 'no'}")

    result, _ = fold_check(24, entries=2 * outputs)
    estimate = timed_estimate(result, [TILE_WORDS_IN] * (4 * outputs // TILE_WORDS_IN))
    to_last_write = max(cycle for cycle, _ in result.store_events) + 2
    total = TILE_WORDS_IN + to_last_write + TILE_WORDS_IN
    lines += ["", f"fold of {2 * outputs} entries, first input beat to last output beat:",
              f"  first in tile fill              {TILE_WORDS_IN:6d}",
              f"  {passes} passes to the last write  {to_last_write:6d}",
              f"  last out tile drain             {TILE_WORDS_IN:6d}",
              f"  sum                             {total:6d}",
              f"  timed model                     {estimate['cycles']:6d}, limit 13000"]
    return "\n".join(lines)


TILE_WORDS_IN = 256


def main(arguments):
    if arguments[:1] == ["--search"]:
        seed, iterations = int(arguments[1]), int(arguments[2])
        times, terms, cost = fold_search(seed, iterations)
        print(f"violations {cost[0]}, peak live {cost[1]}, total lifetime {cost[2]}")
        print(times)
        print(terms)
        return
    print(fold_report())


if __name__ == "__main__":
    main(sys.argv[1:])
