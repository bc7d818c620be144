# Rounding, saturation and constants
import math

from t2model import numerics as nm


def test_round_shift_is_half_up():
    assert nm.round_shift(128, 8) == 1
    assert nm.round_shift(127, 8) == 0
    assert nm.round_shift(-128, 8) == 0
    assert nm.round_shift(-129, 8) == -1
    assert nm.round_shift(-384, 8) == -1
    assert nm.round_shift(5, 0) == 5


def test_saturate_limits():
    assert nm.saturate(8191, 14) == 8191
    assert nm.saturate(8192, 14) == 8191
    assert nm.saturate(-8193, 14) == -8192
    assert nm.saturate(40, 6) == 31
    assert nm.saturate(-40, 6) == -32


def test_rotation_constants_match_angles():
    for m in range(4):
        angle = math.radians(nm.ANGLE_DEGREES[m])
        assert nm.COSINE[m] == round(4096 * math.cos(angle))
        assert nm.SINE[m] == round(4096 * math.sin(angle))


def test_reciprocal_table_range():
    assert nm.RECIPROCAL[0][0] == 2874
    assert nm.RECIPROCAL[3][0] == 26496
    for m in range(4):
        row = nm.RECIPROCAL[m]
        assert len(row) == 64
        assert all(0 < value < 1 << 15 for value in row)
        assert all(row[i] > row[i + 1] for i in range(63))


def test_average_rounds_half_up():
    assert nm.average(1, 2) == 2
    assert nm.average(-1, -2) == -1
    assert nm.average(-2048, -2048) == -2048
    assert nm.average(2047, 2047) == 2047


def test_combiner_output_rounds_half_up():
    # y_I = 128 and y_Q = -128 land exactly on the half
    cell0, cell1 = nm.combine_pair((128, -128), (384, -384), (1, 0), (0, 0), (1, 0), (0, 0), 0)
    assert cell0[:2] == (1, 0)
    assert cell1[:2] == (2, -1)


def test_combiner_output_saturates():
    most_negative = (-2048, -2048)
    cell0, cell1 = nm.combine_pair(most_negative, most_negative, most_negative, most_negative,
                                   most_negative, most_negative, 1)
    assert cell0 == (8191, 0, 4095)
    assert cell1 == (0, 0, 4095)
    cell0, cell1 = nm.combine_pair((-2048, 2047), (2047, -2048), most_negative, (0, 0),
                                   most_negative, (0, 0), 0)
    assert cell0 == (8, -8192, 4095)
    assert cell1 == (8, 8191, 4095)


def test_gain_rounds_half_up():
    # g = 8 * 8 + 8 * 8 = 128 is exactly the half
    cell0, cell1 = nm.combine_pair((0, 0), (0, 0), (16, 0), (0, 0), (8, 8), (0, 0), 0)
    assert cell0[2] == 1
    assert cell1[2] == 1
    cell0, cell1 = nm.combine_pair((0, 0), (0, 0), (11, 5), (0, 0), (11, 4), (0, 0), 0)
    assert cell0[2] == 1
    assert cell1[2] == 1
    cell0, cell1 = nm.combine_pair((0, 0), (0, 0), (11, 3), (0, 0), (0, 0), (0, 0), 0)
    assert cell0[2] == 1
    assert cell1[2] == 0


def test_equalised_component_saturates():
    assert nm.equalise(8191, 1, 3)[0] == 4095
    assert nm.equalise(-8192, 1, 3)[0] == -4096
    assert nm.equalise(0, 0, 0)[0] == 0


def test_equalised_component_rounds_half_up():
    # g = 2048 gives s = 16, so the product's bit 15 is the half
    w = nm.RECIPROCAL[0][0]
    for y in range(-200, 200):
        product = y * w
        expected = (product + 32768) // 65536
        assert nm.equalise(y, 2048, 0)[0] == expected


def test_gain_normalise_covers_every_width():
    for g in range(0, 4096):
        index, shift = nm.gain_normalise(g)
        g1 = max(g, 1)
        n = 11 - (g1.bit_length() - 1)
        assert shift == 16 - n
        assert index == ((g1 << n) >> 5) & 63
        assert 5 <= shift <= 16


def test_error_saturates_to_eleven_bits():
    big = nm.component_distance(4095, -1100, 4095)
    assert big == (((1023 * 1023 + 8) >> 4) * 4095 + 128) >> 8
    small = nm.component_distance(-4096, 1100, 4095)
    assert small == (((1024 * 1024 + 8) >> 4) * 4095 + 128) >> 8
    assert big + small < 1 << 21


def test_error_rounds_half_up():
    assert nm.component_distance(2, 0, 256) == 0
    assert nm.component_distance(-2, 0, 256) == 0
    assert nm.component_distance(-3, 0, 256) == 0
    assert nm.component_distance(16, 0, 256) == 1


def test_llr_rounds_and_saturates():
    assert nm.llr_value(0, 4096, 1) == 1
    assert nm.llr_value(0, 4095, 1) == 0
    assert nm.llr_value(4096, 0, 1) == 0
    assert nm.llr_value(4097, 0, 1) == -1
    assert nm.llr_value(0, nm.D_MAX, 255) == 31
    assert nm.llr_value(nm.D_MAX, 0, 255) == -32


def test_derotation_rounds_half_up():
    # 2048 / 4096 is the half
    for m in range(4):
        u, v = nm.derotate(0, 0, m)
        assert (u, v) == (0, 0)
    u, v = nm.derotate(1, 0, 3)
    assert u == (4088 + 2048) >> 12
    assert v == (-256 + 2048) >> 12


def test_pack_llrs_layout():
    word = nm.pack_llrs([1, -1, 0, 0, 0, 0, 0, -32])
    assert word & 63 == 1
    assert (word >> 6) & 63 == 63
    assert (word >> 42) & 63 == 32
