# Test signal functions
import math

from t2model import numerics as nm


def unit_point(a, b, m):
    """Rotated constellation point (a, b) at unit average power."""
    angle = math.radians(nm.ANGLE_DEGREES[m])
    scale = 1.0 / math.sqrt(nm.ENERGY[m])
    x_i = (a * math.cos(angle) - b * math.sin(angle)) * scale
    x_q = (a * math.sin(angle) + b * math.cos(angle)) * scale
    return x_i, x_q


def random_point(rng, m):
    """Grid point (a, b) drawn uniformly from the constellation."""
    top = nm.LEVELS[m] - 1
    a = 2 * int(rng.integers(0, nm.LEVELS[m])) - top
    b = 2 * int(rng.integers(0, nm.LEVELS[m])) - top
    return a, b


def noise_scale(m, variance):
    """Noise register for a per-component noise variance of variance * G on y.

    The value makes one LLR step one nat of the max-log metric.
    """
    value = round(65536.0 / (nm.ENERGY[m] * variance))
    return max(1, min(255, value))


def clip(value, bits):
    return nm.saturate(int(round(value)), bits)
