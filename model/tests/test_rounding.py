# Rounding half up at the demapper's narrowings: the residual r, the LLR scale f and e, t, and u and w, the
# magnitudes of a bit on the other axis, whose signed values round half up
import pathlib
import sys

import numpy as np
import pytest

from t2model import numerics as nm

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
import gen_vectors  # noqa: E402


# the narrowings with truncation in place of rounding, for the cases that one rounding alone decides

def truncated_residual(q_star, q):
    return nm.saturate((q_star - (q << nm.SEARCH_FRACTION)) >> nm.COST_SHIFT, nm.RESIDUAL_BITS)


def truncated_scale(a_qq, ns):
    factor = max(a_qq, 1) * ns
    exponent = max(0, factor.bit_length() - nm.LLR_MANTISSA)
    return factor >> exponent, exponent


def truncated_difference(difference, exponent):
    return nm.saturate(difference >> (nm.LLR_SHIFT - exponent), nm.DIFFERENCE_BITS)


def truncated_magnitude(difference, exponent):
    return min(2047, abs(difference) >> (nm.LLR_SHIFT - exponent))


TRUNCATED = {"r": ("row_residual", truncated_residual), "f": ("llr_scale", truncated_scale),
             "t": ("difference_step", truncated_difference), "u": ("magnitude_step", truncated_magnitude)}


def llrs_truncated(monkeypatch, symbol, m, ns, narrowings):
    """The LLRs with the given narrowings truncated and the others rounded half up."""
    with monkeypatch.context() as patch:
        for narrowing in narrowings:
            name, function = TRUNCATED[narrowing]
            patch.setattr(nm, name, function)
        return nm.demap_symbol(*symbol, m, ns)


# (y_I, g_I, y_Q, g_Q), constellation, noise scale, LLR bit, truncated LLR and rounded LLR
CHECKED_SYMBOLS = (
    ((-292, 1045, -548, 565), 0, 157, 0, -4, -5),
    ((-1818, 1890, 966, 3513), 0, 79, 0, -6, -5),
    ((-232, 2343, 5, 26), 3, 170, 6, 8, 9),
    ((1565, 1786, -1264, 2618), 3, 234, 7, 19, 18),
)


@pytest.mark.parametrize("symbol, m, ns, bit, old, new", CHECKED_SYMBOLS)
def test_checked_symbols_give_the_rounded_llr(symbol, m, ns, bit, old, new):
    llr = nm.demap_symbol(*symbol, m, ns)[bit]
    assert llr != old
    assert llr == new


@pytest.mark.parametrize("symbol, m, ns, bit, old, new", CHECKED_SYMBOLS)
def test_checked_symbols_give_the_truncated_llr_with_every_rounding_undone(monkeypatch, symbol, m, ns, bit, old,
                                                                          new):
    assert llrs_truncated(monkeypatch, symbol, m, ns, "rftu")[bit] == old


def test_checked_symbols_are_decided_by_their_narrowings(monkeypatch):
    """The mantissa decides the first, t the second, r the fourth; u and f each round the third up."""
    deciding = {0: "f", 1: "t", 3: "r"}
    for number, (symbol, m, ns, bit, old, new) in enumerate(CHECKED_SYMBOLS):
        changed = {narrowing for narrowing in "rftu"
                   if llrs_truncated(monkeypatch, symbol, m, ns, narrowing)[bit] != new}
        alone = {narrowing for narrowing in "rftu"
                 if llrs_truncated(monkeypatch, symbol, m, ns, set("rftu") - {narrowing})[bit] == new}
        if number in deciding:
            assert changed == {deciding[number]}
            assert alone == {deciding[number]}
        else:
            assert changed == set()
            assert alone == {"f", "u"}


def test_first_checked_symbol_rounds_the_mantissa():
    stages = nm.demap_stages(-292, 1045, -548, 565, 0, 157)
    a_qq = stages["matrix"][1] if stages["terms"]["columns_on_i"] else stages["matrix"][0]
    assert max(a_qq, 1) * 157 == 9366306
    assert stages["scale"] == (143, 16)
    assert truncated_scale(a_qq, 157) == (142, 16)


# LLR scale

def test_scale_rounds_the_mantissa_half_up():
    assert nm.llr_scale(1, 255) == (255, 0)
    assert nm.llr_scale(256, 1) == (128, 1)
    assert nm.llr_scale(257, 1) == (129, 1)
    assert nm.llr_scale(258, 1) == (129, 1)
    assert nm.llr_scale(259, 1) == (130, 1)
    assert nm.llr_scale(511, 1) == (128, 2)
    assert nm.llr_scale(9366306, 1) == (143, 16)
    assert nm.llr_scale(0, 0) == (0, 0)
    assert nm.llr_scale(1000, 0) == (0, 0)


@pytest.mark.parametrize("exponent", range(1, 18))
def test_mantissa_carry_gives_128_at_the_next_exponent(exponent):
    """F in [255.5 2^e, 256 2^e) rounds to 256 2^e: f = 128 and e + 1, the value of 256 2^e."""
    low = 511 << (exponent - 1)
    high = (256 << exponent) - 1
    for factor in sorted({low, min(low + 1, high), high}):
        assert nm.llr_scale(factor, 1) == (128, exponent + 1)
        assert truncated_scale(factor, 1) == (255, exponent)
    assert nm.llr_scale(low - 1, 1) == (255, exponent)
    assert nm.llr_scale(256 << exponent, 1) == (128, exponent + 1)


def test_mantissa_carry_at_17_gives_the_largest_exponent():
    factor = 131400 * 255
    assert 255.5 * 2 ** 17 <= factor < 256 * 2 ** 17
    assert nm.llr_scale(131400, 255) == (128, 18)
    assert truncated_scale(131400, 255) == (255, 17)


def test_scale_exponent_stays_within_18():
    """F is at most 262,080 x 255 = 66,830,400, below 255.5 2^18, so no carry passes e = 18."""
    largest = 262080 * 255
    assert largest == 66830400 < 255.5 * 2 ** 18
    assert nm.llr_scale(262080, 255) == (255, 18)
    for ns in range(256):
        for a_qq in (1, 131400, 255 << 9, (511 << 8) + 1, 262079, 262080):
            f, exponent = nm.llr_scale(a_qq, ns)
            assert 0 <= exponent <= nm.LLR_EXPONENT_LARGEST
            assert f < 256


def test_scale_asserts_an_exponent_above_18():
    with pytest.raises(AssertionError):
        nm.llr_scale(1 << 26, 1)


# halfway cases

def test_residual_rounds_half_up():
    # qs - q 2^12 at 4 and -4 is exactly half a step of 2^3
    assert nm.row_residual(4096 + 4, 1) == 1
    assert truncated_residual(4096 + 4, 1) == 0
    assert nm.row_residual(4096 - 4, 1) == 0
    assert truncated_residual(4096 - 4, 1) == -1
    assert nm.row_residual(4096 + 3, 1) == 0
    assert nm.row_residual(4096 - 5, 1) == -1
    assert nm.row_residual(4096 + 12, 1) == 2
    assert nm.row_residual(4096 - 12, 1) == -1


def test_residual_saturates_after_rounding():
    assert nm.row_residual((4095 << 3) - 4 + 4096, 1) == 4095
    assert nm.row_residual((4096 << 3) + 4096, 1) == 4095
    assert nm.row_residual(4096 - (4096 << 3) - 4, 1) == -4096
    assert nm.row_residual(4096 - (4096 << 3) - 5, 1) == -4096


def test_search_columns_round_the_residual():
    terms = {"eta": 4096 + 4, "kappa": 0, "ratio": 4096, "offset": 0}
    columns = nm.search_columns(terms, 0)
    assert all(residual == 1 for p, q, cost, residual in columns)
    terms["eta"] = 4096 - 4
    assert all(residual == 0 for p, q, cost, residual in nm.search_columns(terms, 0))


def test_difference_rounds_half_up():
    # e = 18: a shift of 2, half a step at 2
    assert nm.difference_step(2, 18) == 1
    assert truncated_difference(2, 18) == 0
    assert nm.difference_step(-2, 18) == 0
    assert truncated_difference(-2, 18) == -1
    assert nm.difference_step(-3, 18) == -1
    assert nm.difference_step(6, 18) == 2
    # e = 0: a shift of 20
    assert nm.difference_step(1 << 19, 0) == 1
    assert nm.difference_step((1 << 19) - 1, 0) == 0
    assert nm.difference_step(-(1 << 19), 0) == 0
    assert nm.difference_step(-(1 << 19) - 1, 0) == -1


def test_difference_saturates_after_rounding():
    assert nm.difference_step((2047 << 2) + 1, 18) == 2047
    assert nm.difference_step((2047 << 2) + 2, 18) == 2047
    assert nm.difference_step(-(2048 << 2) - 2, 18) == -2048
    assert nm.difference_step(-(2048 << 2) + 2, 18) == -2047


def test_magnitude_rounds_the_signed_value_half_up():
    # e = 18: a shift of 2, half a step at 2. A positive exact half rounds up, a negative one toward 0
    assert nm.magnitude_step(2, 18) == 1
    assert nm.magnitude_step(-2, 18) == 0
    assert truncated_magnitude(-2, 18) == 0
    assert nm.magnitude_step(6, 18) == 2
    assert nm.magnitude_step(-6, 18) == 1
    # a negative difference beyond half a step rounds its magnitude up, and one below half a step down
    assert nm.magnitude_step(-3, 18) == 1
    assert truncated_magnitude(-3, 18) == 0
    assert nm.magnitude_step(-7, 18) == 2
    assert nm.magnitude_step(-1, 18) == 0
    assert nm.magnitude_step(-5, 18) == 1
    # e = 0: a shift of 20
    assert nm.magnitude_step(1 << 19, 0) == 1
    assert nm.magnitude_step(-(1 << 19), 0) == 0
    assert nm.magnitude_step(-(1 << 19) - 1, 0) == 1
    assert nm.magnitude_step(-(1 << 19) + 1, 0) == 0
    # saturation after the rounding: -2,047.5 steps, an exact half, gives 2,047 by its rounding alone
    assert nm.magnitude_step((2047 << 2) + 1, 18) == 2047
    assert nm.magnitude_step((2047 << 2) + 2, 18) == 2047
    assert nm.magnitude_step(-(2047 << 2) - 2, 18) == 2047
    assert nm.magnitude_step(-(2048 << 2), 18) == 2047
    assert nm.magnitude_step(1 << 24, 18) == 2047


@pytest.mark.parametrize("exponent", (0, 1, 9, 16, 17, 18))
def test_magnitude_is_the_rounded_signed_difference(exponent):
    """Below saturation, u is |t| with t the signed difference rounded half up, for either sign."""
    step = 1 << (nm.LLR_SHIFT - exponent)
    for units in range(-40, 41):
        for offset in (-1, 0, 1, step // 2 - 1, step // 2, step // 2 + 1):
            difference = units * step + offset
            signed = nm.round_shift(difference, nm.LLR_SHIFT - exponent)
            assert nm.magnitude_step(difference, exponent) == abs(signed)


def test_halfway_differences_reach_the_llrs():
    scale = (128, 18)
    # t of 15.5 rounds to 16, whose LLR 0.5 rounds to 1; truncated, t = 15 gives 0
    assert nm.llr_value(0, 62, scale) == 1
    assert nm.llr_value(0, 61, scale) == 0
    # t of -16.5 rounds up to -16, whose LLR -0.5 rounds up to 0; truncated, t = -17 gives -1
    assert nm.llr_value(66, 0, scale) == 0
    assert nm.llr_value(67, 0, scale) == -1
    # u of 15.5 rounds up to 16 for a positive difference, whose LLR 0.5 rounds up to 1
    assert nm.llr_magnitude(0, 62, scale) == 1
    assert nm.llr_magnitude(0, 61, scale) == 0
    # u of 16.5 for a negative difference rounds down to 16, and u f = 2^11 is an exact half of w, which
    # rounds down to 0 (2^11 - 1 added): -16.5 gives the LLR 0, as on the enumerated axis
    assert nm.magnitude_step(-66, 18) == 16
    assert (16 * 128 + (1 << 11) - 1) >> 12 == 0
    assert nm.llr_magnitude(66, 0, scale) == 0
    # -16 steps: u = 16 with no half, and w at exactly half a step gives 0
    assert nm.llr_magnitude(64, 0, scale) == 0
    assert nm.llr_magnitude(0, 64, scale) == 1
    # -15.5 steps, a negative exact half of u, gives u = 15 and the LLR 0
    assert nm.magnitude_step(-62, 18) == 15
    assert nm.llr_magnitude(62, 0, scale) == 0
    # negative differences that are not an exact half: -15.25 steps gives u = 15, and -16.75 u = 17 and -1
    assert nm.magnitude_step(-61, 18) == 15
    assert nm.llr_magnitude(61, 0, scale) == 0
    assert nm.magnitude_step(-67, 18) == 17
    assert nm.llr_magnitude(67, 0, scale) == -1
    # w at exactly half a step of a larger LLR: u f = 9.5 2^12 gives 10 for a positive LLR and -9 for a negative
    assert nm.llr_magnitude(0, 304 << 2, scale) == 10
    assert nm.llr_magnitude(304 << 2, 0, scale) == -9
    assert nm.llr_value(304 << 2, 0, scale) == -9


def random_scale(rng):
    """A scale (f, e) as llr_scale gives it: f below 2^8 at e = 0, and from 2^7 on at e = 1 to 18."""
    exponent = int(rng.integers(0, nm.LLR_EXPONENT_LARGEST + 1))
    if exponent == 0:
        return int(rng.integers(0, 256)), 0
    return int(rng.integers(128, 256)), exponent


def random_difference(rng, exponent):
    """E1 - E0 within 24 bits, often small, and often at exactly half a step of t and u or of w."""
    shift = nm.LLR_SHIFT - exponent
    kind = rng.random()
    if kind < 0.3:
        steps = int(rng.integers(-2200, 2201))
        difference = (steps << shift) + (1 << (shift - 1))
    elif kind < 0.6:
        difference = int(rng.integers(-(2 ** 23), 2 ** 23))
    else:
        bits = int(rng.integers(0, 24))
        difference = int(rng.integers(-(1 << bits), (1 << bits) + 1))
    return max(-(2 ** 23), min(2 ** 23 - 1, difference))


def test_bit_on_q_gives_the_llr_of_a_bit_on_p():
    """For random signed differences and scales, llr_magnitude equals llr_value except where t or u saturates,
    and there both give the end of the range."""
    rng = np.random.default_rng(19)
    compared = saturated = halves = negative_halves_of_w = 0
    for draw in range(200000):
        f, exponent = random_scale(rng)
        scale = (f, exponent)
        difference = random_difference(rng, exponent)
        shift = nm.LLR_SHIFT - exponent
        t = nm.round_shift(difference, shift)
        negative = 1 if difference < 0 else 0
        u = (abs(difference) + (1 << (shift - 1)) - negative) >> shift
        for clamp in (nm.SYMMETRIC_CLAMP, nm.FULL_CLAMP):
            on_q = nm.llr_magnitude(0, difference, scale, clamp)
            on_p = nm.llr_value(0, difference, scale, clamp)
            if t == nm.saturate(t, nm.DIFFERENCE_BITS) and u <= 2047:
                assert on_q == on_p, (difference, scale, clamp)
            else:
                assert f >= 128 and on_q == on_p == (nm.LLR_HIGHEST if difference > 0 else nm.llr_lowest(clamp))
        if t == nm.saturate(t, nm.DIFFERENCE_BITS) and u <= 2047:
            compared += 1
            halves += abs(difference) % (1 << shift) == 1 << (shift - 1)
            negative_halves_of_w += negative and (u * f) % (1 << 12) == 1 << 11
        else:
            saturated += 1
    assert compared >= 100000 and saturated >= 1000 and halves >= 20000 and negative_halves_of_w >= 500


# the vector set's symbols

ROUNDING_GROUPS = (("r", gen_vectors.ROUNDING_RESIDUAL_SYMBOLS), ("f", gen_vectors.ROUNDING_MANTISSA_SYMBOLS),
                   ("f", gen_vectors.ROUNDING_CARRY_SYMBOLS), ("t", gen_vectors.ROUNDING_DIFFERENCE_SYMBOLS),
                   ("u", gen_vectors.ROUNDING_MAGNITUDE_SYMBOLS))


def channel_of(channel):
    m, miso, ns = gen_vectors.ROUNDING[channel]
    return m, ns


@pytest.mark.parametrize("narrowing, symbols", ROUNDING_GROUPS)
def test_rounding_symbols_are_decided_by_their_narrowing_alone(monkeypatch, narrowing, symbols):
    """In each symbol, truncating the group's narrowing alone changes an LLR that no other narrowing changes,
    and every truncation together changes it too."""
    assert len(symbols) >= 3
    assert len({channel for *values, channel in symbols}) >= 3
    for *symbol, channel in symbols:
        m, ns = channel_of(channel)
        rounded = nm.demap_symbol(*symbol, m, ns)
        alone = llrs_truncated(monkeypatch, symbol, m, ns, narrowing)
        every = llrs_truncated(monkeypatch, symbol, m, ns, "rftu")
        others = [llrs_truncated(monkeypatch, symbol, m, ns, other) for other in "rftu" if other != narrowing]
        assert any(alone[bit] != rounded[bit] and every[bit] != rounded[bit]
                   and all(other[bit] == rounded[bit] for other in others) for bit in range(8)), symbol


def test_carry_symbols_carry_the_mantissa():
    exponents = set()
    for y_i, g_i, y_q, g_q, channel in gen_vectors.ROUNDING_CARRY_SYMBOLS:
        m, ns = channel_of(channel)
        stages = nm.demap_stages(y_i, g_i, y_q, g_q, m, ns)
        a_qq = stages["matrix"][1] if stages["terms"]["columns_on_i"] else stages["matrix"][0]
        f, exponent = stages["scale"]
        assert f == 128
        assert 255.5 * 2 ** (exponent - 1) <= max(a_qq, 1) * ns < 256 * 2 ** (exponent - 1)
        exponents.add(exponent)
    assert exponents == {16, 17, 18}


def test_magnitude_symbols_hold_positive_halves_and_negative_differences(monkeypatch):
    """The LLRs that u alone decides in its symbols include positive differences at exactly half a step, which
    round up, the first at e = 18, and negative differences beyond half a step, whose magnitude rounds up."""
    kinds = set()
    for *symbol, channel in gen_vectors.ROUNDING_MAGNITUDE_SYMBOLS:
        m, ns = channel_of(channel)
        stages = nm.demap_stages(*symbol, m, ns)
        on_i = stages["terms"]["columns_on_i"]
        shift = nm.LLR_SHIFT - stages["scale"][1]
        alone = llrs_truncated(monkeypatch, symbol, m, ns, "u")
        others = [llrs_truncated(monkeypatch, symbol, m, ns, other) for other in "rft"]
        for k in range(nm.BITS_PER_AXIS[m]):
            bit = 2 * k + (1 if on_i else 0)
            if alone[bit] == stages["llr"][bit] or any(other[bit] != stages["llr"][bit] for other in others):
                continue
            cost0, cost1 = stages["minima"]["q", k]
            difference = cost1 - cost0
            half = abs(difference) % (1 << shift) == 1 << (shift - 1)
            kinds.add(("positive" if difference > 0 else "negative", half))
    assert ("positive", True) in kinds and ("negative", False) in kinds
    assert ("negative", True) not in kinds
    y_i, g_i, y_q, g_q, channel = gen_vectors.ROUNDING_MAGNITUDE_SYMBOLS[0]
    m, ns = channel_of(channel)
    stages = nm.demap_stages(y_i, g_i, y_q, g_q, m, ns)
    assert stages["scale"][1] == 18
    cost0, cost1 = stages["minima"]["q", 2]
    assert cost1 - cost0 == 1998
    assert stages["llr"][5] == 26
    assert llrs_truncated(monkeypatch, (y_i, g_i, y_q, g_q), m, ns, "u")[5] == 25


def magnitude_rounded_up(cost0, cost1, scale):
    """The other axis's LLR with both roundings of the magnitude half up for either sign."""
    f, exponent = scale
    magnitude = min(2047, nm.round_shift(abs(cost1 - cost0), nm.LLR_SHIFT - exponent))
    rounded = nm.round_shift(magnitude * f, nm.LLR_ROUND)
    return min(31, rounded) if cost1 >= cost0 else -min(31, rounded)


def test_negative_half_symbols_take_the_half_down():
    """Each symbol has a bit on the other axis whose negative difference lies at exactly half a step of u or
    of w; its LLR is the enumerated axis's LLR of that difference, one step nearer 0 than the magnitude
    rounded half up."""
    kinds = set()
    symbols = gen_vectors.ROUNDING_NEGATIVE_HALF_SYMBOLS
    assert len(symbols) >= 3
    assert len({channel for *values, channel in symbols}) >= 3
    for *symbol, channel in symbols:
        m, ns = channel_of(channel)
        stages = nm.demap_stages(*symbol, m, ns)
        on_i = stages["terms"]["columns_on_i"]
        f, exponent = stages["scale"]
        shift = nm.LLR_SHIFT - exponent
        found = False
        for k in range(nm.BITS_PER_AXIS[m]):
            cost0, cost1 = stages["minima"]["q", k]
            difference = cost1 - cost0
            if difference >= 0:
                continue
            u = nm.magnitude_step(difference, exponent)
            u_half = abs(difference) % (1 << shift) == 1 << (shift - 1)
            w_half = (u * f) % (1 << nm.LLR_ROUND) == 1 << (nm.LLR_ROUND - 1)
            llr = stages["llr"][2 * k + (1 if on_i else 0)]
            if (u_half or w_half) and llr == magnitude_rounded_up(cost0, cost1, (f, exponent)) + 1:
                assert llr == nm.llr_value(cost0, cost1, (f, exponent))
                kinds.add("u" if u_half else "w")
                found = True
        assert found, symbol
    assert kinds == {"u", "w"}


def test_halfway_symbols_of_t_and_u():
    """The first symbol of t lies exactly half a step from the shift's boundary at e = 18. The first negative
    half of u is -366 at e = 18, which rounds toward 0, to the LLR of the same difference on the enumerated
    axis."""
    y_i, g_i, y_q, g_q, channel = gen_vectors.ROUNDING_DIFFERENCE_SYMBOLS[0]
    m, ns = channel_of(channel)
    stages = nm.demap_stages(y_i, g_i, y_q, g_q, m, ns)
    assert stages["scale"][1] == 18
    cost0, cost1 = stages["minima"]["p", 1]
    assert cost1 - cost0 == -1074
    y_i, g_i, y_q, g_q, channel = gen_vectors.ROUNDING_NEGATIVE_HALF_SYMBOLS[0]
    m, ns = channel_of(channel)
    stages = nm.demap_stages(y_i, g_i, y_q, g_q, m, ns)
    assert stages["scale"][1] == 18
    assert stages["terms"]["columns_on_i"]
    cost0, cost1 = stages["minima"]["q", 2]
    assert cost1 - cost0 == -366
    assert nm.magnitude_step(cost1 - cost0, 18) == 91
    assert stages["llr"][5] == -3
    assert magnitude_rounded_up(cost0, cost1, stages["scale"]) == -4
    # bit 0, on the enumerated axis, has the same difference and LLR
    cost0, cost1 = stages["minima"]["p", 0]
    assert cost1 - cost0 == -366
    assert stages["llr"][0] == -3
