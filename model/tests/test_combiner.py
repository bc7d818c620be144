# Alamouti combining of noiseless pairs
import numpy as np

from t2model import numerics as nm


def multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conjugate(a):
    return a[0], -a[1]


def add(a, b):
    return a[0] + b[0], a[1] + b[1]


def negate(a):
    return -a[0], -a[1]


def test_miso_pair_recovers_symbols():
    # site 1 sends x0, x1 and site 2 sends -conj(x1), conj(x0)
    rng = np.random.default_rng(5)
    for trial in range(2000):
        h1 = tuple(int(v) for v in rng.integers(-60, 61, 2))
        h2 = tuple(int(v) for v in rng.integers(-60, 61, 2))
        x0 = tuple(int(v) for v in rng.integers(-15, 16, 2))
        x1 = tuple(int(v) for v in rng.integers(-15, 16, 2))
        r0 = add(multiply(h1, x0), negate(multiply(h2, conjugate(x1))))
        r1 = add(multiply(h1, x1), multiply(h2, conjugate(x0)))
        cell0, cell1 = nm.combine_pair(r0, r1, h1, h2, h1, h2, 1)
        g = h1[0] ** 2 + h1[1] ** 2 + h2[0] ** 2 + h2[1] ** 2
        assert cell0 == (nm.round_shift(g * x0[0], 8), nm.round_shift(g * x0[1], 8), nm.round_shift(g, 8))
        assert cell1 == (nm.round_shift(g * x1[0], 8), nm.round_shift(g * x1[1], 8), nm.round_shift(g, 8))


def test_miso_pair_averages_estimates():
    # carriers differ by one, so the averages are exact half-up values
    h1c0, h1c1 = (100, -41), (101, -40)
    h2c0, h2c1 = (-30, 7), (-31, 8)
    h1 = (101, -40)
    h2 = (-30, 8)
    x0, x1 = (3, -1), (-1, 1)
    r0 = add(multiply(h1, x0), negate(multiply(h2, conjugate(x1))))
    r1 = add(multiply(h1, x1), multiply(h2, conjugate(x0)))
    cell0, cell1 = nm.combine_pair(r0, r1, h1c0, h2c0, h1c1, h2c1, 1)
    g = sum(v * v for v in h1 + h2)
    assert cell0[:2] == (nm.round_shift(g * 3, 8), nm.round_shift(-g, 8))
    assert cell1[2] == nm.round_shift(g, 8)


def test_siso_pair_recovers_symbols():
    rng = np.random.default_rng(6)
    for trial in range(2000):
        h1c0 = tuple(int(v) for v in rng.integers(-80, 81, 2))
        h1c1 = tuple(int(v) for v in rng.integers(-80, 81, 2))
        h2 = tuple(int(v) for v in rng.integers(-2048, 2048, 2))
        x0 = tuple(int(v) for v in rng.integers(-15, 16, 2))
        x1 = tuple(int(v) for v in rng.integers(-15, 16, 2))
        r0 = multiply(h1c0, x0)
        r1 = multiply(h1c1, x1)
        cell0, cell1 = nm.combine_pair(r0, r1, h1c0, h2, h1c1, h2, 0)
        g0 = h1c0[0] ** 2 + h1c0[1] ** 2
        g1 = h1c1[0] ** 2 + h1c1[1] ** 2
        assert cell0 == (nm.round_shift(g0 * x0[0], 8), nm.round_shift(g0 * x0[1], 8), nm.round_shift(g0, 8))
        assert cell1 == (nm.round_shift(g1 * x1[0], 8), nm.round_shift(g1 * x1[1], 8), nm.round_shift(g1, 8))


def test_large_channel_recovers_scaled_point():
    # a realistic channel with |h| near 700 gives y close to G x
    h1 = (600, -400)
    h2 = (-250, 500)
    x0 = (1.0 / np.sqrt(2), -1.0 / np.sqrt(2))
    x1 = (-1.0 / np.sqrt(2), -1.0 / np.sqrt(2))
    r0 = add(multiply(h1, x0), negate(multiply(h2, conjugate(x1))))
    r1 = add(multiply(h1, x1), multiply(h2, conjugate(x0)))
    r0 = tuple(int(round(v)) for v in r0)
    r1 = tuple(int(round(v)) for v in r1)
    cell0, cell1 = nm.combine_pair(r0, r1, h1, h2, h1, h2, 1)
    gain = cell0[2]
    assert gain == 3252
    for cell, x in ((cell0, x0), (cell1, x1)):
        exact = sum(v * v for v in h1 + h2) / 256.0
        assert abs(cell[0] - exact * x[0]) <= 8
        assert abs(cell[1] - exact * x[1]) <= 8
