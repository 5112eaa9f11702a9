"""Checks of the engine model, runnable with pytest or as a plain script."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from babybear import (P, R, R_MOD_P, R_INVERSE, P_PRIME, mont_mul, mac, add, sub, to_mont,
                      from_mont, ext_mul)
from bundle import encode, decode, bundle_image
from engine import Beat, Engine, ModelError, run_case
import gen_cases
import schedule

EDGE_VALUES = [0, 1, 2, P - 2, P - 1, R_MOD_P, (1 << 30), P // 2]


def random_values(count, seed):
    rng = random.Random(seed)
    return EDGE_VALUES + [rng.randrange(P) for _ in range(count)]


# field arithmetic

def test_montgomery_constants():
    assert P == 2013265921
    assert (P * P_PRIME) % R == R - 1
    assert P_PRIME == 15 * 2**27 - 1


def test_mont_mul_against_modular():
    values = random_values(300, 1)
    for a in values:
        for b in values[:40]:
            assert mont_mul(a, b) == a * b * R_INVERSE % P


def test_reduced_product_below_two_p():
    for a in random_values(2000, 2):
        for b in EDGE_VALUES:
            product = a * b
            quotient = ((product % R) * P_PRIME) % R
            assert (product + quotient * P) % R == 0
            assert (product + quotient * P) // R < 2 * P


def test_mac_add_sub_against_modular():
    rng = random.Random(3)
    values = random_values(500, 4)
    for a in values:
        b, c = rng.choice(values), rng.choice(values)
        assert mac(a, b, c) == (a * b * R_INVERSE + c) % P
        assert add(a, b) == (a + b) % P
        assert sub(a, b) == (a - b) % P
        assert from_mont(mac(to_mont(a), to_mont(b), to_mont(c))) == (a * b + c) % P


# extension field

def polynomial_product(a, b):
    """Product of two cubics reduced by x^4 - 11, highest degree first."""
    product = [0] * 7
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] += x * y
    for degree in range(6, 3, -1):
        product[degree - 4] += 11 * product[degree]
        product[degree] = 0
    return tuple(x % P for x in product[:4])


def test_extension_multiply_against_polynomial_product():
    rng = random.Random(5)
    for _ in range(300):
        a = tuple(rng.randrange(P) for _ in range(4))
        b = tuple(rng.randrange(P) for _ in range(4))
        assert ext_mul(a, b) == polynomial_product(a, b)
    x = (0, 1, 0, 0)
    assert ext_mul(ext_mul(x, x), ext_mul(x, x)) == (11, 0, 0, 0)


# bundles

def test_bundle_round_trip():
    for case in gen_cases.all_cases()[1:]:
        for word in bundle_image(case.program):
            assert encode(decode(word)) == word


# programs on the model

def direct_fold(table, r):
    outputs = []
    for i in range(len(table) // 2):
        lo, hi = table[2 * i], table[2 * i + 1]
        difference = tuple((h - l) % P for h, l in zip(hi, lo))
        product = polynomial_product(r, difference)
        outputs.append(tuple((l + x) % P for l, x in zip(lo, product)))
    return outputs


def run_fold(entries, num_regs, seed):
    rng = random.Random(seed)
    table = [tuple(rng.randrange(P) for _ in range(4)) for _ in range(entries)]
    r = tuple(rng.randrange(P) for _ in range(4))
    beats = [gen_cases.ext_beat([to_mont(x) for x in entry]) for entry in table]
    beats[-1].last = True
    result = run_case(schedule.fold_program(entries // 2, r, num_regs), in_beats=beats, num_regs=num_regs)
    found = [tuple(from_mont((beat.data >> (32 * k)) & 0x7FFFFFFF) for k in range(4)) for beat in result.beats]
    return result, found, direct_fold(table, r)


def test_fold_program_against_direct_fold():
    for num_regs, entries in ((20, 64), (24, 384), (32, 64)):
        result, found, expected = run_fold(entries, num_regs, seed=num_regs)
        assert found == expected
        assert [beat.last for beat in result.beats] == [False] * (entries // 2 - 1) + [True]
        assert result.status == 0x8


def test_fold_kernel_fits_twenty_entries():
    kernel = schedule.fold_kernel()
    assert kernel.period == 11 and kernel.stages() <= 4
    assert len(schedule.fold_program(2, (1, 2, 3, 4)).bundles) <= 64
    assert kernel.peak_live() <= 20
    assert kernel.allocate(list(range(20))) is not None


def test_latency_seen_at_issue_plus_latency():
    program = schedule.straight_program([
        schedule.Bundle(memory=schedule.Memory(op=1, writes=(0, 1, None, None))),
    ] + [schedule.Bundle() for _ in range(3)] + [
        schedule.Bundle(store=schedule.Store(a=0, b=1)),
        schedule.Bundle(store=schedule.Store(a=0, b=1, last=True)),
    ])
    beats = [Beat(data=5 | 6 << 32 | 7 << 64, last=True)]
    engine_result = None
    try:
        engine_result = run_case(program, in_beats=beats)
    except ModelError:
        pass
    assert engine_result is None, "a STORE of entries not yet written must be rejected"

    program.bundles[4].store = None
    program.bundles[5].store = schedule.Store(a=0, b=1, last=True)
    result = run_case(program, in_beats=beats)
    assert result.beats[0].data == 5 | 6 << 32


def test_generated_cases_pass_the_model():
    for case in gen_cases.all_cases():
        gen_cases.check(case)


def test_generated_files_are_current():
    for case in gen_cases.all_cases():
        result = gen_cases.check(case)
        directory = os.path.join(gen_cases.CASES_DIRECTORY, case.name)
        for name, text in gen_cases.case_files(case, result).items():
            with open(os.path.join(directory, name)) as handle:
                assert handle.read() == text, f"{case.name}/{name} differs from the generator"


def test_case_files_replay_on_the_model():
    for name in sorted(os.listdir(gen_cases.CASES_DIRECTORY)):
        directory = os.path.join(gen_cases.CASES_DIRECTORY, name)
        for num_regs in gen_cases.NUM_REGS_RANGE:
            beats, status, expected, expected_status = gen_cases.replay(directory, num_regs)
            assert [b.encode() for b in beats] == [b.encode() for b in expected], name
            assert status == expected_status, name


# register-file sweeps

def traced_run(program, beats):
    engine = Engine(20)
    engine.tracing = True
    engine.stream(beats)
    return engine.run(program)


def test_trace_follows_values_to_stored_words():
    bundles = [schedule.Bundle() for _ in range(16)]
    bundles[0].memory = schedule.Memory(op=1, writes=(0, 1, None, None))
    bundles[6].macs[0] = schedule.Mac(a=0, b=1, c=0x20, dst=2)
    bundles[6].macs[1] = schedule.Mac(a=1, b=0, c=1, dst=3)
    bundles[10].addsubs[0] = schedule.AddSub(a=0, b=1, dst=3)
    bundles[15].store = schedule.Store(a=2, b=2, last=True)
    result = traced_run(schedule.straight_program(bundles), [Beat(data=5 | 6 << 32, last=True)])
    trace = result.trace
    observed = trace.observed_ops()
    by_cycle = {(read.cycle, read.port): read for read in trace.reads}
    assert observed[by_cycle[(6, 0)].op] and observed[by_cycle[(6, 1)].op]
    assert not observed[by_cycle[(6, 3)].op], "a result that loses its landing is not observed"
    assert not observed[by_cycle[(10, 9)].op], "a result never read is not observed"
    assert by_cycle[(6, 0)].bypass is None
    landing = [landing for landing in trace.landings if landing.entry == 3][0]
    assert sorted(landing.values) == [1, 3] and landing.cycle == 14


def test_regfile_cases_meet_their_goals():
    cases = [case for case in gen_cases.all_cases() if case.name in gen_cases.REGFILE_CASES]
    assert len(cases) == len(gen_cases.REGFILE_CASES)
    assert gen_cases.regfile_coverage(cases).misses() == []


def test_held_end_tiles():
    case = [case for case in gen_cases.all_cases() if case.name == "held_end"][0]
    lasts = [index for index, beat in enumerate(case.expected) if beat.last]
    assert lasts == [0, len(case.expected) - 1]
    assert len(case.expected) - 1 < 128


# the checker itself

def test_checker_rejects_a_wrong_expected_value():
    case = gen_cases.fold_case("fold_64", 64, 64)
    gen_cases.check(case)
    wrong = case.expected[5]
    case.expected[5] = Beat(data=wrong.data ^ 1, dest=wrong.dest, last=wrong.last)
    try:
        gen_cases.check(case)
    except ModelError as error:
        assert "output beats differ" in str(error)
    else:
        raise AssertionError("a wrong expected beat was accepted")


def test_checker_rejects_a_wrong_status():
    case = gen_cases.overlong_case("overlong", 24)
    case.status = 0x8
    try:
        gen_cases.check(case)
    except ModelError as error:
        assert "STATUS 0x104" in str(error)
    else:
        raise AssertionError("a wrong expected STATUS was accepted")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
