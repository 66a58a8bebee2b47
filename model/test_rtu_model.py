import struct

import pytest

from rtu_model import (
    FLAG_ACC_SATURATED,
    FLAG_NAN_SEEN,
    OP_ACCUMULATE,
    OP_REDUCE,
    OP_TRANSPOSE,
    Job,
    acc_add,
    descriptor_valid,
    drain,
    run,
    to_fixed,
    tree_sum,
)

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
NAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF
TOP = (1 << 47) - 1
BOTTOM = -(1 << 47)


def padded(*values):
    return list(values) + [0] * (16 - len(values))


def make_row(values):
    row = 0
    for lane, bits in enumerate(values):
        row |= bits << (32 * lane)
    return row


def row_lanes(row):
    return [(row >> (32 * lane)) & 0xFFFFFFFF for lane in range(16)]


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# input decode

def test_subnormal_inputs_flush_to_zero():
    assert tree_sum(padded(0x00000001, ONE)) == (ONE, False)
    assert tree_sum(padded(0x007FFFFF)) == (0x00000000, False)
    assert tree_sum(padded(0x807FFFFF, 0x007FFFFF)) == (0x00000000, False)

    # 2^-126 plus the subnormal 2^-127 would give 1.5 * 2^-126 unflushed
    assert tree_sum(padded(0x00800000, 0x00400000)) == (0x00800000, False)

    assert to_fixed(0x00400000, 63) == (0, False, False)
    assert to_fixed(0x807FFFFF, 63) == (0, False, False)


def test_nan_and_infinity_give_canonical_nan():
    assert tree_sum(padded(0x7F800000)) == (NAN, True)
    assert tree_sum(padded(ONE, 0xFF800000)) == (NAN, True)
    assert tree_sum(padded(0x7F800000, 0xFF800000)) == (NAN, True)
    assert tree_sum(padded(0xFFC00001, ONE)) == (NAN, True)
    assert tree_sum([0x7F800001] * 16) == (NAN, True)

    assert to_fixed(0x7F800000, 0) == (0, False, True)
    assert to_fixed(0xFFFFFFFF, -64) == (0, False, True)
    assert drain(5, 0, True) == NAN
    assert drain(0, 0, True) == NAN


def test_all_zero_rows():
    assert tree_sum([0] * 16) == (0x00000000, False)
    assert tree_sum([0x80000000] * 16) == (0x00000000, False)
    assert tree_sum([0x80000000, 0] * 8) == (0x00000000, False)


# adder tree

def test_exact_small_sums():
    # 3.0 - 1.0 + 0.5 = 2.5
    assert tree_sum(padded(0x40400000, MINUS_ONE, 0x3F000000)) == (0x40200000, False)
    assert tree_sum([ONE] * 16) == (0x41800000, False)
    assert tree_sum([MINUS_ONE] * 16) == (0xC1800000, False)


def test_window_truncates_small_term():
    # 1.0 + 2^-24 * (1 + 2^-23): term (2^27 + 16) >> 24 = 8, sum 2^27 + 8
    # is then an exact tie and stays at 1.0 (ieee gives 0x3F800001)
    assert tree_sum(padded(ONE, 0x33800001)) == (0x3F800000, False)

    # 1.0 - 2^-25 * (1 + 2^-23): term truncates to 4, sum 2^27 - 4 has
    # leading bit 26, kept 2^24 - 1 is odd, the tie rounds up to 1.0
    # (ieee gives 0x3F7FFFFF)
    assert tree_sum(padded(ONE, 0xB3000001)) == (0x3F800000, False)


def test_window_edge_at_28_bits():
    # shift 27 keeps one bit: 2^27 + 8 + 1 is above the tie
    assert tree_sum(padded(ONE, 0x33800000, 0x32000000)) == (0x3F800001, False)

    # shift 28 drops the term: 2^27 + 8 is a tie, kept even
    assert tree_sum(padded(ONE, 0x33800000, 0x31800000)) == (0x3F800000, False)


def test_ties_to_even_both_ways():
    # 1.0 + 2^-24: kept 2^23 is even, stays
    assert tree_sum(padded(ONE, 0x33800000)) == (0x3F800000, False)

    # 1.0 + 2^-23 + 2^-24: kept 2^23 + 1 is odd, goes to 2^23 + 2
    assert tree_sum(padded(ONE, 0x34000000, 0x33800000)) == (0x3F800002, False)

    # same with negative sign
    assert tree_sum(padded(MINUS_ONE, 0xB4000000, 0xB3800000)) == (0xBF800002, False)
    assert tree_sum(padded(MINUS_ONE, 0xB3800000)) == (0xBF800000, False)


def test_cancellation_gives_positive_zero():
    assert tree_sum(padded(ONE, MINUS_ONE)) == (0x00000000, False)
    assert tree_sum(padded(0xC0000000, ONE, ONE)) == (0x00000000, False)
    assert tree_sum([MAX_FINITE, 0xFF7FFFFF] * 8) == (0x00000000, False)


def test_overflow_to_signed_infinity():
    # 2 * (2^28 - 16) = 2^29 - 32, leading bit 28, exponent 28 + 254 - 27 = 255
    assert tree_sum(padded(MAX_FINITE, MAX_FINITE)) == (0x7F800000, False)
    assert tree_sum(padded(0xFF7FFFFF, 0xFF7FFFFF)) == (0xFF800000, False)
    assert tree_sum([MAX_FINITE] * 16) == (0x7F800000, False)

    # max + 2^103: term 8, 2^28 - 8 ties with odd kept, carry makes 2^128
    assert tree_sum(padded(MAX_FINITE, 0x73000000)) == (0x7F800000, False)
    assert tree_sum(padded(0xFF7FFFFF, 0xF3000000)) == (0xFF800000, False)


def test_underflow_flushes_to_positive_zero():
    # 1.5 * 2^-126 - 2^-126: sum 2^26 with largest exponent 1 gives exponent 0
    assert tree_sum(padded(0x00C00000, 0x80800000)) == (0x00000000, False)
    assert tree_sum(padded(0x80C00000, 0x00800000)) == (0x00000000, False)

    # 2^-124 - 1.5 * 2^-125 = 2^-126 is the smallest normal and survives
    assert tree_sum(padded(0x01800000, 0x81400000)) == (0x00800000, False)
    assert tree_sum(padded(0x00800000, 0x00800000)) == (0x01000000, False)


# accumulator arithmetic

def test_conversion_truncates_toward_zero():
    assert to_fixed(0x3FC00000, 0) == (1, False, False)
    assert to_fixed(0xBFC00000, 0) == (-1, False, False)
    assert to_fixed(0xBF400000, 0) == (0, False, False)

    # -2.75 at point 1 is -5.5, truncated to -5
    assert to_fixed(0xC0300000, 1) == (-5, False, False)
    assert to_fixed(0xC0200000, 1) == (-5, False, False)


def test_conversion_saturates_both_ways():
    # 2^47 does not fit
    assert to_fixed(0x57000000, 0) == (TOP, True, False)
    assert to_fixed(0xD7000000, 0) == (-TOP, True, False)

    # 2^47 - 2^23 fits
    assert to_fixed(0x56FFFFFF, 0) == ((1 << 47) - (1 << 23), False, False)
    assert to_fixed(0xD6FFFFFF, 0) == (-(1 << 47) + (1 << 23), False, False)
    assert to_fixed(ONE, 46) == (1 << 46, False, False)
    assert to_fixed(ONE, 47) == (TOP, True, False)


def test_sum_saturates_both_ways():
    assert acc_add(5, -7) == (-2, False)
    assert acc_add(TOP, 1) == (TOP, True)
    assert acc_add(1 << 46, 1 << 46) == (TOP, True)
    assert acc_add(TOP - 1, 1) == (TOP, False)
    assert acc_add(BOTTOM, -1) == (BOTTOM, True)
    assert acc_add(-TOP, -1) == (BOTTOM, False)
    assert acc_add(-TOP, -TOP) == (BOTTOM, True)


def test_binary_point_63():
    # 2^-63 is one unit, 2^-64 is below it
    assert to_fixed(0x20000000, 63) == (1, False, False)
    assert to_fixed(0x20400000, 63) == (1, False, False)
    assert to_fixed(0x1F800000, 63) == (0, False, False)
    assert to_fixed(ONE, 63) == (TOP, True, False)
    assert to_fixed(MINUS_ONE, 63) == (-TOP, True, False)

    # exponent 0 - 63 + 127 = 64
    assert drain(1, 63, False) == 0x20000000
    assert drain(-3, 63, False) == 0xA0C00000


def test_binary_point_minus_64():
    # 2^64 is one unit, 2^110 is 2^46 units
    assert to_fixed(0x5F800000, -64) == (1, False, False)
    assert to_fixed(0x5F000000, -64) == (0, False, False)
    assert to_fixed(0x76800000, -64) == (1 << 46, False, False)
    assert to_fixed(MAX_FINITE, -64) == (TOP, True, False)

    # -2^47 units is -2^111, exponent 47 + 64 + 127 = 238
    assert drain(BOTTOM, -64, False) == 0xF7000000
    assert drain(TOP, -64, False) == 0x77000000
    assert drain(1, -64, False) == 0x5F800000


def test_drain_rounding():
    assert drain(1, 0, False) == ONE
    assert drain(-1, 0, False) == MINUS_ONE
    assert drain(3, 1, False) == 0x3FC00000
    assert drain(0, 0, False) == 0x00000000

    # 2^24 + 1: tie, kept 2^23 even, stays at 2^24
    assert drain((1 << 24) + 1, 0, False) == 0x4B800000

    # 2^24 + 3: tie, kept 2^23 + 1 odd, up to 2^24 + 4
    assert drain((1 << 24) + 3, 0, False) == 0x4B800002
    assert drain(-(1 << 24) - 3, 0, False) == 0xCB800002

    # 2^25 + 3 rounds up, 2^25 + 1 rounds down
    assert drain((1 << 25) + 3, 0, False) == 0x4C000001
    assert drain((1 << 25) + 1, 0, False) == 0x4C000000

    # 2^25 - 1 carries into the next exponent
    assert drain((1 << 25) - 1, 0, False) == 0x4C000000


# descriptors

def test_descriptor_words():
    assert Job(OP_ACCUMULATE, 1, 300, stride=3, segment=7, point=-64).words() == [0x312, 0x12C, 7, 0x40]
    assert Job(OP_TRANSPOSE, 0, 16).words() == [0x100, 16, 1, 0]
    assert Job(OP_REDUCE, 0, 65535, stride=4, point=-1).words() == [0x401, 0xFFFF, 1, 0x7F]
    assert Job.from_words(0x312, 300, 7, 0x40).words() == [0x312, 300, 7, 0x40]
    assert Job.from_words(0x312, 300, 7, 0x40).point == -64


def test_descriptor_validity():
    assert descriptor_valid(0x100, 1, 0)
    assert not descriptor_valid(0x103, 16, 1)
    assert not descriptor_valid(0x000, 16, 1)
    assert not descriptor_valid(0x500, 16, 1)
    assert descriptor_valid(0x400, 16, 1)
    assert descriptor_valid(0x001, 16, 0)
    assert not descriptor_valid(0x011, 16, 0)
    assert not descriptor_valid(0x101, 0, 1)
    assert not descriptor_valid(0x102, 16, 0)
    assert descriptor_valid(0x002, 16, 1)
    assert descriptor_valid(0x102, 16, 1, queued=3)
    assert not descriptor_valid(0x102, 16, 1, queued=4)
    assert not Job(3, 0, 16).valid()


# tiles for rows - 1, rows, rows + 1 at 16 * stride
TILE_COUNTS = [
    (1, 15, 1), (1, 16, 1), (1, 17, 2),
    (2, 31, 2), (2, 32, 2), (2, 33, 3),
    (3, 47, 3), (3, 48, 3), (3, 49, 4),
    (4, 63, 4), (4, 64, 4), (4, 65, 5),
    (3, 95, 6), (3, 96, 6), (3, 97, 7),
    (4, 1, 1), (4, 2, 2), (4, 5, 4),
]


@pytest.mark.parametrize("stride, rows, tiles", TILE_COUNTS)
def test_output_row_counts(stride, rows, tiles):
    assert Job(OP_TRANSPOSE, 0, rows, stride).output_rows() == 16 * tiles
    assert Job(OP_REDUCE, 1, rows, stride).output_rows() == tiles
    assert Job(OP_ACCUMULATE, 1, rows, stride, segment=16).output_rows() == tiles
    assert Job(OP_ACCUMULATE, 1, rows, stride, segment=5).output_rows() == -(-16 * tiles // 5)

    inputs = [make_row([index + 1] * 16) for index in range(rows)]
    result = run([Job(OP_TRANSPOSE, 0, rows, stride), Job(OP_REDUCE, 1, rows, stride)], inputs * 2)
    assert result.per_job_rows == [16 * tiles, tiles]
    assert len(result.out_rows) == 17 * tiles


def test_row_read_counts():
    assert Job(OP_REDUCE, 0, 15).output_rows() == 1
    assert Job(OP_REDUCE, 0, 16).output_rows() == 1
    assert Job(OP_REDUCE, 0, 17).output_rows() == 2
    assert Job(OP_ACCUMULATE, 0, 17, segment=4).output_rows() == 5
    assert Job(OP_ACCUMULATE, 0, 16, segment=4).output_rows() == 4
    assert Job(OP_ACCUMULATE, 0, 3, segment=65535).output_rows() == 1


def test_read_cycles():
    assert Job(OP_TRANSPOSE, 0, 16, 1).read_cycles() == 16
    assert Job(OP_TRANSPOSE, 0, 32, 2).read_cycles() == 64
    assert Job(OP_TRANSPOSE, 0, 48, 3).read_cycles() == 48
    assert Job(OP_TRANSPOSE, 0, 64, 4).read_cycles() == 256
    assert Job(OP_TRANSPOSE, 0, 1, 4).read_cycles() == 64
    assert Job(OP_REDUCE, 0, 10).read_cycles() == 10
    assert Job(OP_ACCUMULATE, 0, 10).read_cycles() == 10
    assert Job(OP_ACCUMULATE, 0, 10).read_cycles(acc_lanes=8) == 20
    assert Job(OP_ACCUMULATE, 1, 16, 1).read_cycles(acc_lanes=8) == 32
    assert Job(OP_ACCUMULATE, 1, 64, 4).read_cycles(acc_lanes=8) == 256


# transpose

def test_transpose_full_tile():
    inputs = [make_row([(index << 8) | lane for lane in range(16)]) for index in range(16)]
    result = run([Job(OP_TRANSPOSE, 0, 16, 1)], inputs)
    assert result.per_job_rows == [16]
    assert result.flags == 0

    # row c lane j = lane c of input j
    for column in range(16):
        assert row_lanes(result.out_rows[column]) == [(index << 8) | column for index in range(16)]


def test_transpose_full_group_stride_2():
    inputs = [make_row([(index << 8) | lane for lane in range(16)]) for index in range(32)]
    result = run([Job(OP_TRANSPOSE, 0, 32, 2)], inputs)
    assert result.per_job_rows == [32]

    # tile 0 holds even inputs, tile 1 odd ones
    assert row_lanes(result.out_rows[0]) == [0x000, 0x200, 0x400, 0x600, 0x800, 0xA00, 0xC00, 0xE00,
                                             0x1000, 0x1200, 0x1400, 0x1600, 0x1800, 0x1A00, 0x1C00, 0x1E00]
    assert row_lanes(result.out_rows[19]) == [0x103, 0x303, 0x503, 0x703, 0x903, 0xB03, 0xD03, 0xF03,
                                              0x1103, 0x1303, 0x1503, 0x1703, 0x1903, 0x1B03, 0x1D03, 0x1F03]


def test_transpose_partial_group_stride_3():
    inputs = [make_row([(index << 8) | lane for lane in range(16)]) for index in range(20)]
    result = run([Job(OP_TRANSPOSE, 0, 20, 3)], inputs)
    assert result.per_job_rows == [48]

    # tile 0 takes inputs 0, 3, .. 18, tile 1 inputs 1, 4, .. 19, tile 2 inputs 2, 5, .. 17
    assert row_lanes(result.out_rows[5]) == padded(0x005, 0x305, 0x605, 0x905, 0xC05, 0xF05, 0x1205)
    assert row_lanes(result.out_rows[16 + 15]) == padded(0x10F, 0x40F, 0x70F, 0xA0F, 0xD0F, 0x100F, 0x130F)
    assert row_lanes(result.out_rows[32]) == padded(0x200, 0x500, 0x800, 0xB00, 0xE00, 0x1100)


def test_transpose_partial_tile_after_full_one():
    inputs = [make_row([(index << 8) | lane for lane in range(16)]) for index in range(17)]
    result = run([Job(OP_TRANSPOSE, 0, 17, 1)], inputs)
    assert len(result.out_rows) == 32
    assert row_lanes(result.out_rows[16]) == padded(0x1000)
    assert row_lanes(result.out_rows[31]) == padded(0x100F)


def test_transpose_keeps_bits_and_sets_no_flag():
    inputs = [make_row(padded(0x7F800001, 0x00000001, 0xFF800000))] + [0] * 15
    result = run([Job(OP_TRANSPOSE, 0, 16, 1)], inputs)
    assert result.flags == 0
    assert row_lanes(result.out_rows[0])[0] == 0x7F800001
    assert row_lanes(result.out_rows[1])[0] == 0x00000001
    assert row_lanes(result.out_rows[2])[0] == 0xFF800000


# reduce

# 16 * (c + 1) for c = 0 .. 15
COLUMN_SUMS = [0x41800000, 0x42000000, 0x42400000, 0x42800000, 0x42A00000, 0x42C00000, 0x42E00000, 0x43000000,
               0x43100000, 0x43200000, 0x43300000, 0x43400000, 0x43500000, 0x43600000, 0x43700000, 0x43800000]

# 1.0 .. 16.0
SMALL_INTEGERS = [0x3F800000, 0x40000000, 0x40400000, 0x40800000, 0x40A00000, 0x40C00000, 0x40E00000, 0x41000000,
                  0x41100000, 0x41200000, 0x41300000, 0x41400000, 0x41500000, 0x41600000, 0x41700000, 0x41800000]


def test_reference_tables():
    assert COLUMN_SUMS == [float_bits(16.0 * (column + 1)) for column in range(16)]
    assert SMALL_INTEGERS == [float_bits(float(value + 1)) for value in range(16)]


def test_reduce_rows_packs_sixteen_sums():
    # 1 + 2 + .. + 16 = 136
    inputs = [make_row(SMALL_INTEGERS)] * 17
    result = run([Job(OP_REDUCE, 0, 17)], inputs)
    assert result.per_job_rows == [2]
    assert row_lanes(result.out_rows[0]) == [0x43080000] * 16
    assert row_lanes(result.out_rows[1]) == padded(0x43080000)
    assert result.flags == 0


def test_reduce_with_transpose_gives_column_sums():
    inputs = [make_row(SMALL_INTEGERS)] * 16
    result = run([Job(OP_REDUCE, 1, 16, 1)], inputs)
    assert result.per_job_rows == [1]
    assert row_lanes(result.out_rows[0]) == COLUMN_SUMS


def test_reduce_with_transpose_partial_group():
    inputs = [make_row(SMALL_INTEGERS)] * 32 + [make_row(padded(ONE, 0xC0000000))]
    result = run([Job(OP_REDUCE, 1, 33, 2)], inputs)
    assert result.per_job_rows == [3]
    assert row_lanes(result.out_rows[0]) == COLUMN_SUMS
    assert row_lanes(result.out_rows[1]) == COLUMN_SUMS

    # third tile holds only input 32
    assert row_lanes(result.out_rows[2]) == padded(ONE, 0xC0000000)


def test_reduce_sets_nan_flag():
    inputs = [make_row(padded(ONE, 0x7F800000)), make_row(padded(ONE))]
    result = run([Job(OP_REDUCE, 0, 2)], inputs)
    assert row_lanes(result.out_rows[0]) == padded(NAN, ONE)
    assert result.flags == FLAG_NAN_SEEN


def test_reduce_overflow_sets_no_flag():
    result = run([Job(OP_REDUCE, 0, 1)], [make_row(padded(MAX_FINITE, MAX_FINITE))])
    assert row_lanes(result.out_rows[0]) == padded(0x7F800000)
    assert result.flags == 0


# accumulate

def test_accumulate_partial_last_segment():
    # lane 0 takes 1 .. 5, lane 1 takes -1.5 which truncates to -1
    inputs = [make_row(padded(SMALL_INTEGERS[index], 0xBFC00000)) for index in range(5)]
    result = run([Job(OP_ACCUMULATE, 0, 5, segment=2)], inputs)
    assert result.per_job_rows == [3]
    assert row_lanes(result.out_rows[0]) == padded(0x40400000, 0xC0000000)
    assert row_lanes(result.out_rows[1]) == padded(0x40E00000, 0xC0000000)
    assert row_lanes(result.out_rows[2]) == padded(0x40A00000, MINUS_ONE)
    assert result.flags == 0


def test_accumulate_binary_point():
    # -1.5 is -3 units and 0.75 truncates to 1 unit, so three rows give -4.5 and 1.5
    inputs = [make_row(padded(0xBFC00000, 0x3F400000))] * 3
    result = run([Job(OP_ACCUMULATE, 0, 3, segment=3, point=1)], inputs)
    assert row_lanes(result.out_rows[0]) == padded(0xC0900000, 0x3FC00000)


def test_accumulate_nan_is_per_segment():
    inputs = [make_row(padded(0, 0, 0, 0x7FC00000)), make_row(padded(0, 0, 0, ONE)),
              make_row(padded(0, 0, 0, ONE)), make_row(padded(0, 0, 0, ONE))]
    result = run([Job(OP_ACCUMULATE, 0, 4, segment=2)], inputs)
    assert row_lanes(result.out_rows[0]) == padded(0, 0, 0, NAN)
    assert row_lanes(result.out_rows[1]) == padded(0, 0, 0, 0x40000000)
    assert result.flags == FLAG_NAN_SEEN


def test_accumulate_saturation_flag():
    # 2^46 + 2^46 clamps to 2^47 - 1, which drains as 2^47
    inputs = [make_row(padded(0x56800000, 0xD6800000))] * 2
    result = run([Job(OP_ACCUMULATE, 0, 2, segment=2)], inputs)
    assert row_lanes(result.out_rows[0]) == padded(0x57000000, 0xD7000000)
    assert result.flags == FLAG_ACC_SATURATED

    # the negative lane alone reaches -2^47 exactly without clamping
    inputs = [make_row(padded(0, 0xD6800000))] * 2
    assert run([Job(OP_ACCUMULATE, 0, 2, segment=2)], inputs).flags == 0

    result = run([Job(OP_ACCUMULATE, 0, 1)], [make_row(padded(0x57000000))])
    assert result.flags == FLAG_ACC_SATURATED


def test_accumulate_with_transpose_gives_row_sums():
    inputs = [make_row(SMALL_INTEGERS)] * 16
    result = run([Job(OP_ACCUMULATE, 1, 16, 1, segment=16)], inputs)
    assert row_lanes(result.out_rows[0]) == [0x43080000] * 16


# job sequencing

def test_jobs_consume_rows_in_order():
    inputs = [make_row(padded(ONE)), make_row(padded(0x40000000)), make_row(padded(0x40400000)), 0]
    result = run([Job(OP_TRANSPOSE, 0, 1, 1), Job(OP_REDUCE, 0, 2), Job(OP_ACCUMULATE, 0, 1)], inputs)
    assert result.per_job_rows == [16, 1, 1]
    assert row_lanes(result.out_rows[0]) == padded(ONE)
    assert row_lanes(result.out_rows[1]) == [0] * 16
    assert row_lanes(result.out_rows[16]) == padded(0x40000000, 0x40400000)
    assert row_lanes(result.out_rows[17]) == [0] * 16


def test_rejected_job_consumes_nothing():
    inputs = [make_row(padded(ONE))]
    result = run([Job(OP_ACCUMULATE, 0, 1, segment=0), Job(OP_REDUCE, 0, 1)], inputs)
    assert result.per_job_rows == [0, 1]
    assert row_lanes(result.out_rows[0]) == padded(ONE)


def test_missing_input_rows_raise():
    with pytest.raises(ValueError):
        run([Job(OP_REDUCE, 0, 2)], [0])
