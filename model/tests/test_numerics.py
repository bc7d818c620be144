# Rounding, saturation and constants
import math

import numpy as np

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


def test_pack_llrs_layout():
    word = nm.pack_llrs([1, -1, 0, 0, 0, 0, 0, -32])
    assert word & 63 == 1
    assert (word >> 6) & 63 == 63
    assert (word >> 42) & 63 == 32


def test_metric_constants_follow_their_formulas():
    for m in range(4):
        root = math.sqrt(nm.ENERGY[m])
        assert nm.MF_COSINE[m] == math.floor(root * nm.COSINE[m] + 0.5)
        assert nm.MF_SINE[m] == math.floor(root * nm.SINE[m] + 0.5)
        assert nm.SINE_SQUARED[m] == math.floor(nm.SINE[m] ** 2 / 256 + 0.5)
        assert nm.COSINE_SINE[m] == math.floor(nm.COSINE[m] * nm.SINE[m] / 256 + 0.5)
    assert nm.MF_COSINE == (5066, 12399, 26247, 53301)
    assert nm.COSINE_SINE[3] == 4088


def test_reciprocal_table_range():
    assert len(nm.RECIPROCAL) == 128
    assert nm.RECIPROCAL[0] == 32640
    assert nm.RECIPROCAL[127] == 16416
    assert all(0 < value < 1 << 15 for value in nm.RECIPROCAL)
    assert all(nm.RECIPROCAL[i] > nm.RECIPROCAL[i + 1] for i in range(127))


def test_normalise_covers_every_width():
    for value in [0] + [1 << bit for bit in range(18)] + [(1 << bit) - 1 for bit in range(2, 19)] + [262080]:
        index, shift = nm.normalise(value)
        held = max(value, 1)
        n = 17 - (held.bit_length() - 1)
        assert (held << n) >> 17 == 1
        assert index == ((held << n) >> 10) & 127
        assert shift == 20 - n
        assert 3 <= shift <= 20
        # the division is within 2^-7 of exact
        assert abs(nm.divide(held, index, shift) - 4096) <= 33


def test_reciprocal_error_over_every_divisor():
    """RT[idx] / 2^h is 2^12 (1 + e) / A_qq with 1 + e in [0.99609, 1.00387] for every A_qq'.

    The argument for the seed-3 mutant of dm_llr in the specification, section Test plan, subsection
    Surviving mutants, uses these bounds.
    """
    held = np.arange(1, 1 << 18, dtype=np.int64)
    n = 17 - np.floor(np.log2(held)).astype(np.int64)
    assert (((held << n) >> 17) == 1).all()
    index = ((held << n) >> 10) & 127
    shift = 20 - n
    table = np.array(nm.RECIPROCAL, dtype=np.float64)
    factor = table[index] * held / 2.0 ** (shift + 12)
    assert factor.min() >= 0.99609
    assert factor.max() <= 1.00387
    for value in (1, 5, 319, 131072, 262080):
        assert (int(index[value - 1]), int(shift[value - 1])) == nm.normalise(value)


def test_least_ratio_with_columns_on_i_in_256_qam():
    """A_aa / A_bb is at least 1/319 wherever g_Q >= g_I and A_aa >= 1 in 256-QAM (g_I = 0, g_Q = 5).

    The argument for the seed-3 mutant of dm_llr in the specification, section Test plan, subsection
    Surviving mutants, uses this bound.
    """
    m = 3
    least = 1.0
    for g_q in range(4096):
        g_i = np.arange(g_q + 1, dtype=np.int64)
        difference = g_q - g_i
        a_aa = (g_i * 65536 + difference * nm.SINE_SQUARED[m] + (1 << 9)) >> 10
        a_bb = (g_q * 65536 - difference * nm.SINE_SQUARED[m] + (1 << 9)) >> 10
        held = a_aa >= 1
        if held.any():
            least = min(least, float((a_aa[held] / a_bb[held]).min()))
    assert least == 1 / 319
    assert nm.gain_matrix(0, 5, m)[:2] == (1, 319)


def test_division_rounds_half_up():
    index, shift = nm.normalise(1 << 17)
    assert shift == 20
    # RT[0] = 32704: x * 32704 / 2^20 lands on a half for x = 2^20 / 32704 * (k + 1/2) only rarely; check the rule
    for x in range(-3000, 3000, 7):
        assert nm.divide(x, index, shift) == (x * nm.RECIPROCAL[index] + (1 << 19)) >> 20


def test_gain_matrix_rounds_half_up_and_stays_positive():
    for m in range(4):
        for g_i, g_q in ((0, 0), (4095, 0), (0, 4095), (4095, 4095), (1, 2), (2047, 3)):
            a_aa, a_bb, a_ab = nm.gain_matrix(g_i, g_q, m)
            d = g_q - g_i
            assert a_aa == (g_i * 65536 + d * nm.SINE_SQUARED[m] + 512) >> 10
            assert a_bb == (g_q * 65536 - d * nm.SINE_SQUARED[m] + 512) >> 10
            assert a_ab == (d * nm.COSINE_SINE[m] + 512) >> 10
            assert a_aa >= 0 and a_bb >= 0
    # equal gains give a diagonal matrix
    assert nm.gain_matrix(1000, 1000, 2) == (64000, 64000, 0)


def fits(value, bits, signed):
    if signed:
        return -(1 << (bits - 1)) <= value < 1 << (bits - 1)
    return 0 <= value < 1 << bits


def extreme_symbols():
    """Symbols at the ends of every input range, and a fixed draw between them."""
    import random
    draw = random.Random(11)
    ys = (-8192, -8191, -1, 0, 1, 8191)
    gains = (0, 1, 2, 3, 255, 2048, 4094, 4095)
    for m in range(4):
        for y_i in ys:
            for y_q in ys:
                for g_i in gains:
                    for g_q in gains:
                        yield y_i, g_i, y_q, g_q, m, 255
    for _ in range(20000):
        yield (draw.randint(-8192, 8191), draw.randint(0, 4095), draw.randint(-8192, 8191),
               draw.randint(0, 4095), draw.randint(0, 3), draw.randint(0, 255))


def test_intermediates_fit_their_formats():
    # the widths that the specification, section Fixed-point formats, gives without saturation
    for y_i, g_i, y_q, g_q, m, ns in extreme_symbols():
        stages = nm.demap_stages(y_i, g_i, y_q, g_q, m, ns)
        y_a, y_b = stages["filtered"]
        a_aa, a_bb, a_ab = stages["matrix"]
        terms = stages["terms"]
        assert fits(y_a, 24, True) and fits(y_b, 24, True)
        assert fits(a_aa, 18, False) and fits(a_bb, 18, False) and fits(a_ab, 18, True)
        assert fits(terms["kappa"], 13, True)
        assert fits(terms["ratio"], 14, False)
        assert fits(terms["offset"], 20, True)
        assert fits(terms["eta"], 18, True)
        top = nm.LEVELS[m] - 1
        for p in nm.column_levels():
            q_star = terms["eta"] - terms["kappa"] * p
            assert fits(q_star, 19, True)
            q, cost = nm.column_cost(p, terms, m)
            assert fits((q << 12) - 2 * q_star, 20, True)
            assert fits(cost, 23, True)
            assert abs(q) <= top
        for p, q, cost, residual in stages["columns"]:
            assert fits(residual, 13, True)
            if cost is None:
                continue
            for level in range(-top, top + 1, 2):
                assert fits(nm.level_move(cost, q, residual, level), 23, True)
        for cost0, cost1 in stages["minima"].values():
            assert fits(cost0, 23, True) and fits(cost1, 23, True)
        f, exponent = stages["scale"]
        assert fits(f, 8, False)
        assert 0 <= exponent <= 18


def test_ratio_never_exceeds_one_and_a_rounding():
    for y_i, g_i, y_q, g_q, m, ns in extreme_symbols():
        matrix = nm.gain_matrix(g_i, g_q, m)
        terms = nm.search_terms(matrix, nm.matched_filter(y_i, y_q, m), g_i, g_q)
        assert abs(terms["kappa"]) < 0.56 * 4096
        assert terms["ratio"] <= 4096 + 32


def test_llr_rounds_and_saturates():
    # the difference is shifted by 20 - e, rounding half up, then t f is rounded half up at 2^12
    scale = (128, 18)
    assert nm.llr_value(0, 64, scale) == 1
    assert nm.llr_value(0, 62, scale) == 1
    assert nm.llr_value(0, 61, scale) == 0
    assert nm.llr_value(64, 0, scale) == 0
    assert nm.llr_value(66, 0, scale) == 0
    assert nm.llr_value(67, 0, scale) == -1
    assert nm.llr_value(0, 67, scale) == 1
    assert nm.llr_value(1, 0, scale) == 0
    assert nm.llr_value(0, 96, scale) == 1
    assert nm.llr_value(0, 95, scale) == 1
    assert nm.llr_value(0, 1024, (255, 18)) == 16
    assert nm.llr_value(0, 5 << 20, (205, 0)) == 0
    assert nm.llr_value(0, 9 << 20, (205, 0)) == 0
    assert nm.llr_value(0, 10 << 20, (205, 0)) == 1


def test_llr_saturates_the_difference_and_the_llr():
    # t saturates at 12 bits before the product: 2047 2 and -2048 2 round to 1 and -1
    assert nm.llr_value(0, 1 << 30, (2, 18)) == 1
    assert nm.llr_value(1 << 30, 0, (2, 18)) == -1
    assert nm.llr_value(0, 2047 << 2, (2, 18)) == 1
    assert nm.llr_value(0, 2048 << 2, (2, 18)) == 1
    # the LLR saturates at 6 bits, and the clamp gives -32 as -31
    assert nm.llr_value(0, 1 << 30, (255, 18)) == 31
    assert nm.llr_value(1 << 30, 0, (255, 18)) == -31
    assert nm.llr_value(1 << 30, 0, (255, 18), nm.FULL_CLAMP) == -32
    assert nm.llr_value(0, 31 * 16 * 4, (255, 18)) == 31
    assert nm.llr_value(0, 64 * 16 * 4, (255, 18)) == 31


def test_difference_saturation_never_changes_the_llr():
    # t saturates only where the LLR saturates too (specification, section LLR)
    for y_i, g_i, y_q, g_q, m, ns in extreme_symbols():
        stages = nm.demap_stages(y_i, g_i, y_q, g_q, m, ns)
        f, exponent = stages["scale"]
        for cost0, cost1 in stages["minima"].values():
            wide = nm.round_shift(cost1 - cost0, nm.LLR_SHIFT - exponent)
            assert nm.llr_value(cost0, cost1, stages["scale"], nm.FULL_CLAMP) == nm.saturate(
                nm.round_shift(wide * f, nm.LLR_ROUND), 6)
            if wide != nm.saturate(wide, nm.DIFFERENCE_BITS):
                assert exponent >= 7 and f >= 128


def test_llr_magnitude_rounds_the_signed_value_half_up():
    # the other axis's LLR is formed on the magnitude and then given the sign; for a negative difference both
    # roundings take an exact half down, so it is the enumerated axis's LLR of the same difference
    scale = (128, 18)
    for difference in (0, 61, 62, 63, 64, 65, 66, 67, 95, 96, 200, 1000):
        assert nm.llr_magnitude(0, difference, scale) == nm.llr_value(0, difference, scale)
        assert nm.llr_magnitude(difference, 0, scale) == nm.llr_value(difference, 0, scale)
    assert nm.llr_magnitude(0, 64, scale) == 1
    assert nm.llr_magnitude(0, 62, scale) == 1
    assert nm.llr_magnitude(0, 61, scale) == 0
    # -62 gives u = 15 and -66, at exactly half a step, u = 16; u f = 2^11 is then an exact half of w
    assert nm.llr_magnitude(62, 0, scale) == 0
    assert nm.llr_magnitude(64, 0, scale) == 0
    assert nm.llr_magnitude(66, 0, scale) == 0
    assert nm.llr_magnitude(67, 0, scale) == -1
    # the magnitude is limited to 2047 before the product, and the LLR to 31 or -31 (-32 at the full clamp)
    assert nm.llr_magnitude(0, 1 << 30, (2, 18)) == 1
    assert nm.llr_magnitude(1 << 30, 0, (2, 18)) == -1
    assert nm.llr_magnitude(0, 1 << 30, (255, 18)) == 31
    assert nm.llr_magnitude(1 << 30, 0, (255, 18)) == -31
    assert nm.llr_magnitude(1 << 30, 0, (255, 18), nm.FULL_CLAMP) == -32
    assert nm.llr_magnitude(0, 32 * 16 * 4, (255, 18)) == 31
    assert nm.llr_magnitude(32 * 16 * 4, 0, (255, 18)) == -31
    assert nm.llr_magnitude(32 * 16 * 4, 0, (255, 18), nm.FULL_CLAMP) == -32


def test_llr_scale_keeps_eight_bits():
    assert nm.llr_scale(0, 1) == (1, 0)
    assert nm.llr_scale(255, 1) == (255, 0)
    assert nm.llr_scale(256, 1) == (128, 1)
    assert nm.llr_scale(262080, 255) == (255, 18)
    for a_qq in (1, 3, 319, 4096, 65535, 262080):
        for ns in (1, 2, 100, 129, 255):
            f, exponent = nm.llr_scale(a_qq, ns)
            assert f < 1 << nm.LLR_MANTISSA
            # f 2^e is F rounded half up to eight leading bits
            assert (2 * f - 1) << exponent <= 2 * a_qq * ns < (2 * f + 1) << exponent
            assert exponent == 0 or f >= 1 << (nm.LLR_MANTISSA - 1)


def random_columns(draw, m):
    """Sixteen columns (p, q, E, r) with random costs, many of them equal; E is None outside."""
    top = nm.LEVELS[m] - 1
    columns = []
    for p in nm.column_levels():
        q = 2 * draw.randint(0, top) - top
        cost = draw.randint(-6, 6) if draw.random() < 0.5 else draw.randint(-(1 << 22), (1 << 22) - 1)
        columns.append((p, q, cost if abs(p) <= top else None, 0))
    return columns


def test_set_minima_equal_the_least_cost_of_each_label_value():
    # the folds of the reflected Gray code give each bit the same minima as a plain split by label bit;
    # set A holds the columns whose level has the label bit of p = -1
    import random
    draw = random.Random(7)
    for m in range(4):
        top = nm.LEVELS[m] - 1
        for trial in range(2000):
            columns = random_columns(draw, m)
            sets = nm.set_minima(columns, m)
            assert sorted(sets) == list(range(nm.BITS_PER_AXIS[m]))
            for k in range(nm.BITS_PER_AXIS[m]):
                a_value = nm.level_bit(-1, k, m)
                for entry, value in zip(sets[k], (a_value, 1 - a_value)):
                    members = [(cost, q) for p, q, cost, r in columns
                               if abs(p) <= top and nm.level_bit(p, k, m) == value]
                    assert entry[0] == min(cost for cost, q in members)
                    assert entry in members


def test_set_minima_keep_the_first_of_equal_costs():
    # every column at cost 0: bit 0's sets keep the column nearest -15 of each sign, p = -15 and p = 1
    m = 3
    columns = [(p, (p + 17) // 2 % 16 * 2 - 15, 0, 0) for p in nm.column_levels()]
    sets = nm.set_minima(columns, m)
    assert sets[0] == ((0, columns[0][1]), (0, columns[8][1]))


def test_level_move_equals_the_cost_at_the_other_level():
    # E + 4 h (h 2^9 - r) against the column cost formed at the other level from scratch: the residual
    # drops three bits, so the move reads the cost from scratch less h times those bits over 2, and the two
    # roundings at 2^3 add at most 1 more; a saturated residual is left out
    draw = np.random.default_rng(12)
    exact = 0
    moves = 0
    for trial in range(3000):
        m = int(draw.integers(0, 4))
        top = nm.LEVELS[m] - 1
        g_i, g_q = (int(gain) for gain in draw.integers(0, 4096, 2))
        y_i, y_q = (int(value) for value in draw.integers(-8192, 8192, 2))
        matrix = nm.gain_matrix(g_i, g_q, m)
        terms = nm.search_terms(matrix, nm.matched_filter(y_i, y_q, m), g_i, g_q)
        for p, q, cost, residual in nm.search_columns(terms, m):
            if cost is None:
                continue
            q_star = terms["eta"] - terms["kappa"] * p
            full = q_star - (q << nm.SEARCH_FRACTION)
            if residual != full >> 3:
                continue
            for level in range(-top, top + 1, 2):
                scratch = level * ((level << 12) - 2 * q_star) + terms["ratio"] * p * p - 2 * terms["offset"] * p
                scratch = nm.round_shift(scratch, nm.COST_SHIFT)
                moved = nm.level_move(cost, q, residual, level)
                step = (level - q) // 2
                assert abs(moved - scratch) <= 4 * abs(step) + 1
                if level == q:
                    assert moved == cost
                exact += moved == scratch
                moves += 1
    print(f"{exact} of {moves} moves equal the cost from scratch")
    assert exact > 0.05 * moves
