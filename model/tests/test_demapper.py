# Demapper candidates, weighting and max-log agreement
import math

import numpy as np
import pytest

from t2model import numerics as nm
from t2model import signals


def exhaustive(y_i, g_i, y_q, g_q, m, ns, metric=None):
    """Max-log LLRs and best point over every point of the constellation."""
    yhat_i = nm.equalise(y_i, g_i, m)[0]
    yhat_q = nm.equalise(y_q, g_q, m)[0]
    if metric is None:
        metric = nm.distance
    top = nm.LEVELS[m] - 1
    distances = []
    lane_list = []
    for a in range(-top, top + 1, 2):
        for b in range(-top, top + 1, 2):
            x_i, x_q = nm.lane_point(a, b, m)
            distances.append(metric(yhat_i, yhat_q, x_i, x_q, g_i, g_q))
            lane_list.append((a, b, True, nm.point_label(a, b, m)))
    dmin0, dmin1 = nm.minimum_trees(distances, lane_list)
    best = lane_list[distances.index(min(distances))][:2]
    return nm.llrs_from_minima(dmin0, dmin1, ns, m), best


def unweighted_distance(yhat_i, yhat_q, x_i, x_q, g_i, g_q):
    """Squared error of y against G x without the 1/G weight."""
    return g_i * g_i * (yhat_i - x_i) ** 2 + g_q * g_q * (yhat_q - x_q) ** 2


def received(a, b, m, g_i, g_q, noise_i=0.0, noise_q=0.0):
    """Combined components y for point (a, b) at gains (g_i, g_q) plus noise."""
    x_i, x_q = signals.unit_point(a, b, m)
    return signals.clip(g_i * x_i + noise_i, 14), signals.clip(g_q * x_q + noise_q, 14)


def sign(value):
    return (value > 0) - (value < 0)


def test_noiseless_points_decode():
    for m in range(4):
        top = nm.LEVELS[m] - 1
        for a in range(-top, top + 1, 2):
            for b in range(-top, top + 1, 2):
                y_i, y_q = received(a, b, m, 1500, 1500)
                stages = nm.demap_stages(y_i, 1500, y_q, 1500, m, 64)
                assert stages["centre"] == (a, b)
                label = nm.point_label(a, b, m)
                for bit in range(2 * nm.BITS_PER_AXIS[m]):
                    assert (stages["llr"][bit] < 0) == bool((label >> bit) & 1)
                assert stages["llr"][2 * nm.BITS_PER_AXIS[m]:] == [0] * (8 - 2 * nm.BITS_PER_AXIS[m])


def test_every_bit_has_both_values_for_every_centre():
    for m in range(4):
        top = nm.LEVELS[m] - 1
        used = 2 * nm.BITS_PER_AXIS[m]
        for a0 in range(-top, top + 1, 2):
            for b0 in range(-top, top + 1, 2):
                lane_list = nm.lanes(a0, b0, m)
                assert len(lane_list) == nm.LANES
                assert sum(valid for a, b, valid, label in lane_list) == 1 + used
                for bit in range(used):
                    values = {(label >> bit) & 1 for a, b, valid, label in lane_list if valid}
                    assert values == {0, 1}


def test_opposite_lane_is_nearest_level_with_other_bit():
    # 16-QAM levels 3, 1, -1, -3 carry Gray labels 00, 01, 11, 10
    assert [nm.point_label(a, 3, 1) & 0b101 for a in (3, 1, -1, -3)] == [0b000, 0b100, 0b101, 0b001]
    lane_list = nm.lanes(1, 3, 1)
    assert [lane[:2] for lane in lane_list[:5]] == [(1, 3), (-1, 3), (3, 3), (1, 3), (1, 3)]
    assert [lane[2] for lane in lane_list] == [True, True, True, False, False, True, True, False, False]


def test_weighted_metric_picks_by_component_gain():
    # I gain 1024, Q gain 256: A misses by 2u on y_I, B by 1.5u on y_Q, with u = 512
    g_i, g_q = 1024, 256
    miss_a = 2 * 512 * 64 // g_i
    miss_b = 3 * 256 * 64 // g_q
    d_a = nm.distance(miss_a, 0, 0, 0, g_i, g_q)
    d_b = nm.distance(0, miss_b, 0, 0, g_i, g_q)
    assert (d_a, d_b) == (64, 144)
    assert d_a < d_b

    # the same misses without the weight pick B
    assert unweighted_distance(miss_a, 0, 0, 0, g_i, g_q) > unweighted_distance(0, miss_b, 0, 0, g_i, g_q)


def test_weighting_decides_llr_signs():
    # find noisy 16-QAM symbols where the weight changes the best point
    rng = np.random.default_rng(2)
    g_i, g_q = 1024, 256
    m = 1
    differ = 0
    for trial in range(3000):
        a, b = signals.random_point(rng, m)
        noise = rng.normal(0.0, 40.0, 2)
        y_i, y_q = received(a, b, m, g_i, g_q, noise[0] * math.sqrt(g_i / 256), noise[1] * math.sqrt(g_q / 256))
        weighted, best = exhaustive(y_i, g_i, y_q, g_q, m, 255)
        plain, plain_best = exhaustive(y_i, g_i, y_q, g_q, m, 255, unweighted_distance)
        if best == plain_best:
            continue

        # check that the model follows the weighted search
        differ += 1
        stages = nm.demap_stages(y_i, g_i, y_q, g_q, m, 255)
        best_distance = nm.distance(*stages["yhat"], *nm.lane_point(*best, m), g_i, g_q)
        assert min(stages["distances"]) == best_distance
        assert [sign(x) for x in stages["llr"][:4]] == [sign(x) for x in weighted[:4]]
        assert [sign(x) for x in stages["llr"][:4]] != [sign(x) for x in plain[:4]]
    assert differ > 100


def test_llr_grows_linearly_with_gain():
    m = 2
    for offset in ((0.21, -0.13), (-0.35, 0.08), (0.05, 0.4)):
        x_i, x_q = signals.unit_point(3, -5, m)
        x_i += offset[0] / math.sqrt(nm.ENERGY[m])
        x_q += offset[1] / math.sqrt(nm.ENERGY[m])
        previous = None
        for gain in (500, 1000, 2000, 4000):
            y_i = round(gain * x_i)
            y_q = round(gain * x_q)
            stages = nm.demap_stages(y_i, gain, y_q, gain, m, 255)
            differences = [stages["dmin1"][b] - stages["dmin0"][b] for b in range(6)]
            if previous is not None:
                for now, before in zip(differences, previous):
                    assert abs(now - 2 * before) <= 0.04 * abs(now) + 4
            previous = differences

        # LLRs follow the same ratio before saturation
        low = nm.demap_symbol(round(500 * x_i), 500, round(500 * x_q), 500, m, 40)
        high = nm.demap_symbol(round(1000 * x_i), 1000, round(1000 * x_q), 1000, m, 40)
        for small, large in zip(low[:6], high[:6]):
            if abs(large) < 31:
                assert abs(large - 2 * small) <= 2


@pytest.mark.parametrize("m, snr_db", [(0, 3.0), (1, 10.0), (2, 16.0), (3, 22.0)])
def test_lanes_match_exhaustive_search(m, snr_db, record_property):
    rng = np.random.default_rng(10 + m)
    trials = 1500
    same_sign = 0
    equal = 0
    bits = 0
    for trial in range(trials):
        a, b = signals.random_point(rng, m)
        gain = int(rng.integers(200, 4096))
        variance = gain * gain / (2.0 * 10 ** (snr_db / 10.0))
        noise = rng.normal(0.0, math.sqrt(variance), 2)
        y_i, y_q = received(a, b, m, gain, gain, noise[0], noise[1])
        ns = signals.noise_scale(m, variance / gain)
        model = nm.demap_symbol(y_i, gain, y_q, gain, m, ns)
        search = exhaustive(y_i, gain, y_q, gain, m, ns)[0]
        for bit in range(2 * nm.BITS_PER_AXIS[m]):
            bits += 1
            same_sign += sign(model[bit]) == sign(search[bit])
            equal += model[bit] == search[bit]
    record_property("sign_agreement", same_sign / bits)
    record_property("exact_agreement", equal / bits)
    print(f"m={m} snr={snr_db} dB: sign agreement {same_sign / bits:.4f}, exact {equal / bits:.4f}")
    assert same_sign / bits >= 0.99


@pytest.mark.xfail(strict=True, reason="the centre lands on (3, -3), so the lanes miss the points that make bits 0 and 1 "
                   "uncertain in the exhaustive search, and the model saturates those bits instead of reading about 0")
def test_unequal_gain_centre(record_property):
    # 16-QAM, G_I = 1, G_Q = 4000, sent (-3, 1), I error of two standard deviations
    m = 1
    g_i, g_q = 1, 4000
    variance = 63.0
    ns = signals.noise_scale(m, variance)
    noise_i = 2.0 * math.sqrt(g_i * variance)
    y_i, y_q = received(-3, 1, m, g_i, g_q, noise_i, 0.0)
    stages = nm.demap_stages(y_i, g_i, y_q, g_q, m, ns)
    search, best = exhaustive(y_i, g_i, y_q, g_q, m, ns)
    record_property("centre", stages["centre"])
    record_property("best", best)
    print(f"y=({y_i}, {y_q}) centre {stages['centre']} best {best} model {stages['llr'][:4]} search {search[:4]}")
    lane_points = [lane[:2] for lane in stages["lanes"] if lane[2]]
    assert best in lane_points
    assert [sign(x) for x in stages["llr"][:4]] == [sign(x) for x in search[:4]]
