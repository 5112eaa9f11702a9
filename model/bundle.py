"""Bundle and program formats of the engine."""

from dataclasses import dataclass, field

NUM_BUNDLES = 64
BUNDLE_BITS = 256
NUM_MACS = 3
NUM_ADDSUBS = 2
NUM_MEMORY_WRITES = 4

LOAD = 1
GATHER = 2

# operand codes of the multiply-add a and c fields
CHALLENGE_FLAG = 0x20
ZERO = 0x20


def challenge(k):
    return CHALLENGE_FLAG | k


@dataclass
class Mac:
    a: int
    b: int
    c: int
    dst: int
    stage: int = 0


@dataclass
class AddSub:
    a: int
    b: int
    dst: int
    subtract: bool = False
    stage: int = 0


@dataclass
class Memory:
    op: int
    writes: tuple = (None, None, None, None)
    half: int = 0
    lane: int = 0
    stage: int = 0


@dataclass
class Store:
    a: int
    b: int
    last: bool = False
    stage: int = 0


@dataclass
class Bundle:
    macs: list = field(default_factory=lambda: [None] * NUM_MACS)
    addsubs: list = field(default_factory=lambda: [None] * NUM_ADDSUBS)
    memory: Memory = None
    store: Store = None

    def is_empty(self):
        slots = self.macs + self.addsubs + [self.memory, self.store]
        return all(slot is None for slot in slots)


@dataclass
class Program:
    bundles: list
    kstart: int = 0
    kend: int = 0
    pend: int = 0
    stages: int = 0
    count: int = 1
    needs_tables: bool = False
    out_dest: int = 0
    challenges: list = field(default_factory=lambda: [0] * 8)
    name: str = ""

    def program_register(self):
        return (self.kstart | self.kend << 8 | self.pend << 16
                | self.stages << 24 | int(self.needs_tables) << 28
                | self.out_dest << 29)

    def loop_register(self):
        return self.count

    @classmethod
    def from_registers(cls, program_value, loop_value, challenges, bundles=()):
        return cls(bundles=list(bundles), kstart=program_value & 0x3F, kend=(program_value >> 8) & 0x3F,
                   pend=(program_value >> 16) & 0x3F, stages=(program_value >> 24) & 3,
                   needs_tables=bool(program_value >> 28 & 1), out_dest=program_value >> 29 & 1,
                   count=loop_value & 0xFFFF, challenges=list(challenges))


def put(word, value, position, width):
    assert 0 <= value < (1 << width), (value, width)
    return word | value << position


def get(word, position, width):
    return (word >> position) & ((1 << width) - 1)


def check_stage(stage):
    assert 0 <= stage <= 3, stage
    return stage


def encode(bundle):
    word = 0
    for k, slot in enumerate(bundle.macs):
        if slot is None:
            continue
        base = 32 * k
        word = put(word, 1, base, 1)
        word = put(word, check_stage(slot.stage), base + 1, 2)
        word = put(word, slot.a, base + 3, 6)
        word = put(word, slot.b, base + 9, 6)
        word = put(word, slot.c, base + 15, 6)
        word = put(word, slot.dst, base + 21, 6)
    for k, slot in enumerate(bundle.addsubs):
        if slot is None:
            continue
        base = 96 + 32 * k
        word = put(word, 1, base, 1)
        word = put(word, check_stage(slot.stage), base + 1, 2)
        word = put(word, int(slot.subtract), base + 3, 1)
        word = put(word, slot.a, base + 4, 6)
        word = put(word, slot.b, base + 10, 6)
        word = put(word, slot.dst, base + 16, 6)
    slot = bundle.memory
    if slot is not None:
        base = 160
        word = put(word, slot.op, base, 2)
        word = put(word, check_stage(slot.stage), base + 2, 2)
        for n, destination in enumerate(slot.writes):
            if destination is None:
                continue
            assert slot.op == GATHER or n < 2
            word = put(word, 1, base + 4 + 7 * n, 1)
            word = put(word, destination, base + 5 + 7 * n, 6)
        word = put(word, slot.half, base + 32, 1)
        word = put(word, slot.lane, base + 33, 1)
    slot = bundle.store
    if slot is not None:
        base = 224
        word = put(word, 1, base, 1)
        word = put(word, check_stage(slot.stage), base + 1, 2)
        word = put(word, slot.a, base + 3, 6)
        word = put(word, slot.b, base + 9, 6)
        word = put(word, int(slot.last), base + 15, 1)
    return word


def decode(word):
    bundle = Bundle()
    for k in range(NUM_MACS):
        base = 32 * k
        if get(word, base, 1):
            bundle.macs[k] = Mac(a=get(word, base + 3, 6), b=get(word, base + 9, 6),
                                 c=get(word, base + 15, 6), dst=get(word, base + 21, 6),
                                 stage=get(word, base + 1, 2))
    for k in range(NUM_ADDSUBS):
        base = 96 + 32 * k
        if get(word, base, 1):
            bundle.addsubs[k] = AddSub(a=get(word, base + 4, 6), b=get(word, base + 10, 6),
                                       dst=get(word, base + 16, 6),
                                       subtract=bool(get(word, base + 3, 1)),
                                       stage=get(word, base + 1, 2))
    base = 160
    op = get(word, base, 2)
    if op in (LOAD, GATHER):
        count = NUM_MEMORY_WRITES if op == GATHER else 2
        writes = [None] * NUM_MEMORY_WRITES
        for n in range(count):
            if get(word, base + 4 + 7 * n, 1):
                writes[n] = get(word, base + 5 + 7 * n, 6)
        bundle.memory = Memory(op=op, writes=tuple(writes), half=get(word, base + 32, 1),
                               lane=get(word, base + 33, 1), stage=get(word, base + 2, 2))
    base = 224
    if get(word, base, 1):
        bundle.store = Store(a=get(word, base + 3, 6), b=get(word, base + 9, 6),
                             last=bool(get(word, base + 15, 1)), stage=get(word, base + 1, 2))
    return bundle


def bundle_image(program):
    """The 64 encoded bundles of a program, unused ones zero."""
    assert len(program.bundles) <= NUM_BUNDLES
    words = [encode(bundle) for bundle in program.bundles]
    return words + [0] * (NUM_BUNDLES - len(words))
