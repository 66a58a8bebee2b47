#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.append(str(ROOT / "model"))

import rtu_model as model
from rtu_model import Job, OP_TRANSPOSE, OP_REDUCE, OP_ACCUMULATE

LANES = 16
RANDOM_SEEDS = (1, 2)

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000
SIGNALING_NAN = 0x7F800001
NEGATIVE_NAN = 0xFFC12345
LARGEST_FINITE = 0x7F7FFFFF
SMALLEST_NORMAL = 0x00800000
SUBNORMAL = 0x00000001
LARGEST_SUBNORMAL = 0x007FFFFF


def bits(sign, exponent, fraction=0):
    return (sign << 31) | (exponent << 23) | fraction


def one(exponent_offset=0, fraction=0, sign=0):
    return bits(sign, 127 + exponent_offset, fraction)


def negate(value):
    return value ^ 0x80000000


def pad(lanes):
    return lanes + [POSITIVE_ZERO] * (LANES - len(lanes))


def row(lanes):
    return model.join_lanes(pad(lanes))


def random_float(rng, low, high, negative=0.5):
    sign = 1 if rng.random() < negative else 0
    return bits(sign, rng.randint(low, high), rng.getrandbits(23))


def random_row(rng, low=110, high=140, specials=0.0):
    lanes = []
    for _ in range(LANES):
        draw = rng.random()
        if draw < specials:
            lanes.append(rng.choice([POSITIVE_INFINITY, NEGATIVE_INFINITY, QUIET_NAN, SIGNALING_NAN, NEGATIVE_NAN]))
        elif draw < specials + 0.03:
            lanes.append(rng.choice([POSITIVE_ZERO, NEGATIVE_ZERO, SUBNORMAL, LARGEST_SUBNORMAL]))
        else:
            lanes.append(random_float(rng, low, high))
    return model.join_lanes(lanes)


def random_bits_row(rng):
    return rng.getrandbits(32 * LANES)


def random_rows(rng, count, **options):
    return [random_row(rng, **options) for _ in range(count)]


def workload_case(rng):
    jobs = [
        Job(OP_TRANSPOSE, 0, 480, stride=3),
        Job(OP_REDUCE, 0, 320),
        Job(OP_ACCUMULATE, 0, 256, segment=16, point=16),
    ]
    rows = [random_bits_row(rng) for _ in range(480)]
    rows += random_rows(rng, 320, low=100, high=150)
    rows += random_rows(rng, 256, low=110, high=135)
    return jobs, rows


def strides_case(rng):
    jobs = []
    groups = {1: 3, 2: 2, 3: 2, 4: 1}
    for stride, count in groups.items():
        span = 16 * stride * count
        for rows in (span - 1, span, span + 1):
            jobs.append(Job(OP_TRANSPOSE, 0, rows, stride=stride))
    rows = [random_bits_row(rng) for _ in range(sum(job.rows for job in jobs))]
    return jobs, rows


def tree_rows(rng):
    half_ulp = one(-24)
    rows = [
        [],
        [NEGATIVE_ZERO] * LANES,
        [SUBNORMAL, LARGEST_SUBNORMAL, negate(LARGEST_SUBNORMAL)],
        [one(), LARGEST_SUBNORMAL],
        [one(3, 0x123456), negate(one(3, 0x123456))],
        [one(), QUIET_NAN, one(2)],
        [POSITIVE_INFINITY, one()],
        [NEGATIVE_INFINITY],
        [POSITIVE_INFINITY, NEGATIVE_INFINITY],
        [SIGNALING_NAN],
        [NEGATIVE_NAN, LARGEST_FINITE],
        [LARGEST_FINITE] * LANES,
        [negate(LARGEST_FINITE)] * LANES,
        [LARGEST_FINITE, LARGEST_FINITE],
        [bits(0, 1, 0x400000), negate(SMALLEST_NORMAL)],
        [negate(bits(0, 1, 0x400000)), SMALLEST_NORMAL],
        [SMALLEST_NORMAL] * LANES,
        [one(), half_ulp],
        [one(0, 1), half_ulp],
        [one(0, 0x7FFFFF), half_ulp],
        [negate(one(0, 0x7FFFFF)), negate(half_ulp)],
        [one(), one(-25), one(-25)],
        [one(), one(-24), one(-26)],
        [one(30), one()],
        [one(27), one()],
        [one(26), one(), one(-1)],
        [one(), negate(one(-30, 0x400000))],
        [negate(one()), one(-27, 0x7FFFFF)],
        [one()] * LANES,
        [one(0, 0x7FFFFF)] * LANES,
        [negate(one(0, 0x7FFFFF))] * LANES,
        [one(10), negate(one(12)), one(11), one(-5, 0x2AAAAA)],
        [one(0, 0x7FFFFF), negate(one(0, 0x7FFFFE))],
        [one(-120), negate(one(-120, 1))],
        [one(100), one(-100)],
        [bits(0, 254, 0), bits(0, 254, 0)],
        [bits(1, 254, 0x7FFFFF), bits(1, 254, 0x000001)],
        [one()] * 8 + [one(-21, 0x020000)],
        [negate(one())] * 8 + [negate(one(-21, 0x020000))],
        [one(0, 0x100000)] * 15 + [one(-20, 0x020000)],
        [negate(one(0, 0x100000))] * 15 + [negate(one(-20, 0x020000))],
    ]
    rows = [row(lanes) for lanes in rows]
    rows += random_rows(rng, 24, low=120, high=134)
    rows += random_rows(rng, 12, low=1, high=254, specials=0.01)
    return rows


def arith_reduce_case(rng):
    rows = tree_rows(rng)
    transposed = random_rows(rng, 40, low=118, high=136)
    transposed[5] = row([one(), negate(one()), QUIET_NAN])
    jobs = [
        Job(OP_REDUCE, 0, len(rows)),
        Job(OP_REDUCE, 1, len(transposed), stride=3),
    ]
    return jobs, rows + transposed


def lanes_row(values):
    return model.join_lanes([values[lane % len(values)] for lane in range(LANES)])


def carry_rows(point):
    first = []
    second = []
    for column in range(LANES):
        leading = 24 + (7 * column) % 23
        sign = 1 if column % 3 == 2 else 0
        first.append(one(leading - point, 0x7FFFFF, sign))
        second.append(one(leading - 24 - point, 0, sign))
    return [model.join_lanes(first), model.join_lanes(second)]


def power_rows():
    rows = []
    for index in range(47):
        lanes = []
        for column in range(LANES):
            power = (index + 3 * column) % 47
            if (index + column) % 2 and power > 0:
                lanes.append(one(power, 0x400000, 1))
            else:
                lanes.append(one(power, 0, 1))
        rows.append(model.join_lanes(lanes))
    return rows


def arith_accumulate_case(rng):
    jobs = []
    rows = []

    # truncation toward zero at point 0
    jobs.append(Job(OP_ACCUMULATE, 0, 4, segment=4, point=0))
    rows += [
        row([one(0, 0x400000), negate(one(0, 0x400000)), one(-1, 0x400000), negate(one(-1)), one(-30), one(23, 1), one(24, 1), one(46, 0x7FFFFF)]),
        row([one(0, 0x400000), negate(one(0, 0x400000)), one(-1, 0x400000), negate(one(-1)), one(-30), one(23, 1), one(24, 1), one(-2)]),
        row([one(), one(), one(), one(), one(), one(), one(), one()]),
        row([POSITIVE_ZERO, NEGATIVE_ZERO, SUBNORMAL, negate(SUBNORMAL), POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO]),
    ]

    # conversion saturation at the top point
    jobs.append(Job(OP_ACCUMULATE, 0, 2, segment=2, point=63))
    rows += [
        row([one(), negate(one()), one(-16), one(-17), one(-16, 0x7FFFFF), negate(one(-17, 0x7FFFFF)), one(-64), one(-87)]),
        row([POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, one(-64), one(-87)]),
    ]

    # bottom point with large inputs
    jobs.append(Job(OP_ACCUMULATE, 0, 3, segment=3, point=-64))
    rows += [
        row([one(100), one(110, 0x12345), negate(one(111)), one(63), one(64), LARGEST_FINITE, one(40), one(87)]),
        row([one(100), one(-10), negate(one(111)), one(63), one(64), negate(LARGEST_FINITE), one(40), one(87)]),
        row([one(100), one(0), one(0), one(63), one(64), one(0), one(40), one(87, 0x7FFFFF)]),
    ]

    # sum saturation both ways, then recovery on the next segment
    jobs.append(Job(OP_ACCUMULATE, 0, 6, segment=3, point=40))
    big = one(6)
    rows += [
        row([big, negate(big), big, negate(big), one(6, 0x7FFFFF), one(), big, negate(one(7))]),
        row([big, negate(big), negate(big), big, one(6, 0x7FFFFF), one(), big, negate(one(7))]),
        row([big, negate(big), one(), negate(one()), one(-40), one(), negate(big), one(7)]),
        row([one(), one(-1), one(-2), one(-3), one(-4), one(-5), one(-6), one(-7)]),
        row([one(), one(-1), one(-2), one(-3), one(-4), one(-5), one(-6), one(-7)]),
        row([one(), one(-1), one(-2), one(-3), one(-4), one(-5), one(-6), one(-7)]),
    ]

    # nan marks only its own segment
    jobs.append(Job(OP_ACCUMULATE, 0, 6, segment=2, point=8))
    rows += [
        row([QUIET_NAN, POSITIVE_INFINITY, one(), one(), one(), one(), one(), one()]),
        row([one(), one(), NEGATIVE_INFINITY, SIGNALING_NAN, one(), one(), one(), one()]),
        row([one()] * 8),
        row([one()] * 8),
        row([one(), NEGATIVE_NAN, one(), one(), one(), one(), one(), POSITIVE_INFINITY]),
        row([one()] * 8),
    ]

    # drain rounding, ties and carry
    jobs.append(Job(OP_ACCUMULATE, 0, 2, segment=2, point=0))
    rows += [
        row([one(24), one(24), one(24), one(25), one(3), one(26), negate(one(24)), one(40)]),
        row([one(), one(1, 0x400000), one(1), negate(one()), negate(one(3)), one(2, 0x600000), negate(one()), one(16)]),
    ]

    # drain rounding that carries into the exponent, at three points
    for point in (0, 60, -50):
        jobs.append(Job(OP_ACCUMULATE, 0, 2, segment=2, point=point))
        rows += carry_rows(point)

    # negative sums whose negation carries through the low bits
    jobs.append(Job(OP_ACCUMULATE, 0, 47, segment=1, point=0))
    rows += power_rows()

    # one row a segment and a short last segment
    jobs.append(Job(OP_ACCUMULATE, 0, 7, segment=1, point=12))
    rows += random_rows(rng, 7, low=115, high=140)
    jobs.append(Job(OP_ACCUMULATE, 0, 23, segment=5, point=-3))
    rows += random_rows(rng, 23, low=120, high=160)

    # transposed reads
    jobs.append(Job(OP_ACCUMULATE, 1, 50, stride=3, segment=7, point=20))
    rows += random_rows(rng, 50, low=110, high=135)
    jobs.append(Job(OP_ACCUMULATE, 1, 70, stride=4, segment=16, point=5))
    rows += random_rows(rng, 70, low=100, high=140, specials=0.005)
    jobs.append(Job(OP_ACCUMULATE, 1, 33, stride=2, segment=40, point=-20))
    rows += random_rows(rng, 33, low=140, high=170)
    return jobs, rows


def arith_clean_case(rng):
    jobs = [
        Job(OP_REDUCE, 0, 33),
        Job(OP_ACCUMULATE, 1, 40, stride=1, segment=5, point=8),
        Job(OP_REDUCE, 1, 70, stride=4),
        Job(OP_ACCUMULATE, 0, 30, segment=30, point=30),
    ]
    rows = random_rows(rng, 33, low=100, high=150)
    rows += random_rows(rng, 40, low=110, high=135)
    rows += random_rows(rng, 70, low=90, high=160)
    rows += random_rows(rng, 30, low=110, high=130)
    return jobs, rows


def arith_events_case(rng):
    rows = []
    for _ in range(256):
        lanes = model.split_lanes(random_row(rng, low=120, high=130))
        lanes[rng.randrange(LANES)] = QUIET_NAN
        rows.append(model.join_lanes(lanes))
    return [Job(OP_REDUCE, 0, 256)], rows


def mixed_case(rng, shapes, specials=0.0):
    jobs = []
    rows = []
    for op, transpose, count, stride, segment, point in shapes:
        jobs.append(Job(op, transpose, count, stride=stride, segment=segment, point=point))
        if op == OP_TRANSPOSE:
            rows += [random_bits_row(rng) for _ in range(count)]
        else:
            rows += random_rows(rng, count, low=105, high=140, specials=specials)
    return jobs, rows


def backpressure_random_case(rng):
    shapes = [
        (OP_TRANSPOSE, 0, 70, 2, 1, 0),
        (OP_REDUCE, 0, 50, 1, 1, 0),
        (OP_ACCUMULATE, 0, 60, 1, 9, 10),
        (OP_REDUCE, 1, 50, 3, 1, 0),
        (OP_ACCUMULATE, 1, 65, 4, 16, 12),
        (OP_TRANSPOSE, 0, 33, 1, 1, 0),
        (OP_ACCUMULATE, 0, 40, 1, 1, 14),
    ]
    return mixed_case(rng, shapes, specials=0.002)


def backpressure_wait_case(rng):
    shapes = [
        (OP_TRANSPOSE, 0, 32, 1, 1, 0),
        (OP_REDUCE, 0, 40, 1, 1, 0),
        (OP_ACCUMULATE, 0, 20, 1, 4, 9),
        (OP_TRANSPOSE, 0, 50, 3, 1, 0),
    ]
    return mixed_case(rng, shapes)


def long_stall_case(rng):
    shapes = [
        (OP_TRANSPOSE, 0, 64, 1, 1, 0),
        (OP_REDUCE, 0, 64, 1, 1, 0),
        (OP_ACCUMULATE, 0, 64, 1, 16, 10),
        (OP_TRANSPOSE, 0, 48, 3, 1, 0),
        (OP_REDUCE, 1, 64, 2, 1, 0),
    ]
    return mixed_case(rng, shapes)


def long_stall_reduce_case(rng):
    shapes = [
        (OP_REDUCE, 0, 160, 1, 1, 0),
        (OP_REDUCE, 1, 64, 2, 1, 0),
        (OP_ACCUMULATE, 0, 40, 1, 1, 10),
    ]
    return mixed_case(rng, shapes)


def back_to_back_case(rng):
    shapes = [
        (OP_TRANSPOSE, 0, 16, 1, 1, 0),
        (OP_TRANSPOSE, 0, 20, 2, 1, 0),
        (OP_REDUCE, 0, 16, 1, 1, 0),
        (OP_REDUCE, 0, 1, 1, 1, 0),
        (OP_ACCUMULATE, 0, 16, 1, 16, 8),
        (OP_ACCUMULATE, 0, 3, 1, 2, 8),
        (OP_TRANSPOSE, 0, 5, 3, 1, 0),
        (OP_ACCUMULATE, 0, 16, 1, 16, 4),
        (OP_REDUCE, 0, 1, 1, 1, 0),
        (OP_TRANSPOSE, 0, 3, 4, 1, 0),
        (OP_REDUCE, 1, 16, 1, 1, 0),
        (OP_REDUCE, 0, 1, 1, 1, 0),
        (OP_REDUCE, 1, 20, 2, 1, 0),
        (OP_ACCUMULATE, 1, 16, 1, 16, 6),
        (OP_ACCUMULATE, 0, 1, 1, 1, 6),
        (OP_ACCUMULATE, 1, 7, 3, 4, 6),
        (OP_ACCUMULATE, 0, 2, 1, 1, 3),
        (OP_TRANSPOSE, 0, 1, 1, 1, 0),
    ]
    return mixed_case(rng, shapes)


def core_reset_traffic_case(rng):
    shapes = [
        (OP_TRANSPOSE, 0, 96, 2, 1, 0),
        (OP_REDUCE, 0, 64, 1, 1, 0),
        (OP_ACCUMULATE, 0, 64, 1, 16, 10),
    ]
    return mixed_case(rng, shapes)


def core_reset_clean_case(rng):
    shapes = [
        (OP_REDUCE, 0, 32, 1, 1, 0),
        (OP_TRANSPOSE, 0, 20, 1, 1, 0),
        (OP_ACCUMULATE, 0, 20, 1, 8, 10),
    ]
    jobs, rows = mixed_case(rng, shapes)
    lanes = model.split_lanes(rows[3])
    lanes[7] = QUIET_NAN
    rows[3] = model.join_lanes(lanes)
    return jobs, rows


def axi_reset_traffic_case(rng):
    shapes = [
        (OP_REDUCE, 0, 32, 1, 1, 0),
        (OP_TRANSPOSE, 0, 96, 3, 1, 0),
        (OP_ACCUMULATE, 0, 96, 1, 32, 10),
    ]
    jobs, rows = mixed_case(rng, shapes)
    lanes = model.split_lanes(rows[2])
    lanes[4] = NEGATIVE_INFINITY
    rows[2] = model.join_lanes(lanes)
    return jobs, rows


def axi_reset_sweep_case(rng):
    shapes = []
    for index in range(8):
        if index % 2:
            shapes.append((OP_TRANSPOSE, 0, 16, 1, 1, 0))
        else:
            shapes.append((OP_REDUCE, 0, 16, 1, 1, 0))
    return mixed_case(rng, shapes)


def regs_case(rng):
    jobs = [
        Job(3, 0, 4),
        Job(OP_TRANSPOSE, 0, 16, stride=0),
        Job(OP_TRANSPOSE, 0, 16, stride=5),
        Job(OP_REDUCE, 1, 16, stride=7),
        Job(OP_ACCUMULATE, 1, 16, stride=0, segment=4),
        Job(OP_REDUCE, 0, 0),
        Job(OP_ACCUMULATE, 0, 8, segment=0),
        Job(OP_REDUCE, 0, 5, stride=0, segment=0),
        Job(OP_TRANSPOSE, 0, 16, stride=1),
        Job(OP_REDUCE, 0, 20),
        Job(OP_ACCUMULATE, 0, 10, segment=4, point=7),
        Job(OP_REDUCE, 1, 40, stride=2),
        Job(OP_ACCUMULATE, 0, 9, stride=6, segment=3, point=-7),
    ]
    rows = []
    for job in jobs:
        if job.valid():
            rows += random_rows(rng, job.rows)
    return jobs, rows


def overrun_case(rng):
    shapes = [
        (OP_TRANSPOSE, 0, 65, 4, 1, 0),
        (OP_TRANSPOSE, 0, 192, 4, 1, 0),
    ]
    jobs, rows = mixed_case(rng, shapes)
    jobs.append(Job(OP_ACCUMULATE, 0, 1024, segment=1024, point=8))
    rows += random_rows(rng, 1024, low=115, high=135)
    return jobs, rows


def overrun_late_case(rng):
    shapes = [
        (OP_TRANSPOSE, 0, 16, 1, 1, 0),
        (OP_TRANSPOSE, 0, 1024, 1, 1, 0),
    ]
    return mixed_case(rng, shapes)


def random_case(rng):
    jobs = []
    rows = []
    for _ in range(14):
        op = rng.choice([OP_TRANSPOSE, OP_REDUCE, OP_ACCUMULATE])
        transpose = rng.randint(0, 1) if op != OP_TRANSPOSE else 0
        stride = rng.randint(1, 4)
        count = rng.choice([rng.randint(1, 20), rng.randint(1, 100)])
        segment = rng.randint(1, 40) if op == OP_ACCUMULATE else rng.randint(0, 3)
        point = rng.randint(-20, 40)
        if rng.random() < 0.08:
            jobs.append(Job(3, 0, count))
            continue
        jobs.append(Job(op, transpose, count, stride=stride, segment=segment, point=point))
        low = rng.randint(60, 140)
        rows += random_rows(rng, count, low=low, high=low + rng.randint(0, 40), specials=0.003)
    return jobs, rows


def write_words(path, words):
    path.write_text("".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words))


def write_rows(path, rows):
    path.write_text("".join(f"{value:0128x}\n" for value in rows))


def write_case(directory, name, jobs, rows):
    result = model.run(jobs, rows)
    words = []
    for job in jobs:
        words += job.words()
    meta = [len(jobs), len(rows), len(result.out_rows), result.flags]
    write_words(directory / f"{name}.meta.hex", meta)
    write_words(directory / f"{name}.jobs.hex", words)
    write_rows(directory / f"{name}.in.hex", rows)
    write_rows(directory / f"{name}.out.hex", result.out_rows)
    print(f"{name}: {len(jobs)} jobs, {len(rows)} rows in, {len(result.out_rows)} rows out, flags {result.flags}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    builders = {
        "workload": workload_case,
        "strides": strides_case,
        "arith_reduce": arith_reduce_case,
        "arith_accumulate": arith_accumulate_case,
        "arith_clean": arith_clean_case,
        "arith_events": arith_events_case,
        "backpressure_random": backpressure_random_case,
        "backpressure_wait": backpressure_wait_case,
        "long_stall": long_stall_case,
        "back_to_back": back_to_back_case,
        "core_reset_traffic": core_reset_traffic_case,
        "core_reset_clean": core_reset_clean_case,
        "axi_reset_traffic": axi_reset_traffic_case,
        "axi_reset_sweep": axi_reset_sweep_case,
        "regs": regs_case,
        "overrun": overrun_case,
        "long_stall_reduce": long_stall_reduce_case,
        "overrun_late": overrun_late_case,
    }
    for index, (name, builder) in enumerate(builders.items()):
        rng = random.Random(1000 + index)
        jobs, rows = builder(rng)
        write_case(arguments.out, name, jobs, rows)

    for seed in RANDOM_SEEDS:
        jobs, rows = random_case(random.Random(seed))
        write_case(arguments.out, f"random_{seed}", jobs, rows)

    # later cases carry their own seeds, so that a builder added anywhere moves none of them
    for name, (seed, builder) in LATER_CASES.items():
        jobs, rows = builder(random.Random(seed))
        write_case(arguments.out, name, jobs, rows)


def arith_lower_special_case(rng):
    # specials in columns 0 to 7 alone, which the accumulators take in the first cycle of a row
    rows = random_rows(rng, 6, low=115, high=135)
    lanes = model.split_lanes(rows[1])
    lanes[2] = POSITIVE_INFINITY
    rows[1] = model.join_lanes(lanes)
    lanes = model.split_lanes(rows[4])
    lanes[7] = NEGATIVE_NAN
    rows[4] = model.join_lanes(lanes)
    return [Job(OP_ACCUMULATE, 0, 6, segment=3, point=8)], rows


def overrun_fill_case(rng):
    # the last group of the transpose holds two rows
    shapes = [
        (OP_TRANSPOSE, 0, 18, 1, 1, 0),
        (OP_REDUCE, 0, 140, 1, 1, 0),
    ]
    return mixed_case(rng, shapes)


def backpressure_late_case(rng):
    shapes = [
        (OP_REDUCE, 0, 20, 1, 1, 0),
        (OP_REDUCE, 0, 20, 1, 1, 0),
        (OP_ACCUMULATE, 0, 12, 1, 5, 10),
        (OP_ACCUMULATE, 0, 12, 1, 5, 10),
    ]
    return mixed_case(rng, shapes)


LATER_CASES = {
    "arith_lower_special": (2001, arith_lower_special_case),
    "overrun_fill": (2002, overrun_fill_case),
    "backpressure_late": (2003, backpressure_late_case),
}


if __name__ == "__main__":
    main()
