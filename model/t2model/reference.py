# Floating-point max-log reference for the demapper
import functools
import math

import numpy as np

from t2model import numerics as nm


def rotation(m):
    """Cosine and sine of the constellation's angle as the typed constants give them: CS / 4096, SN / 4096.

    The specification defines each rotated constellation by its typed constants, so the reference uses
    them, in floating point.
    """
    return nm.COSINE[m] / 4096.0, nm.SINE[m] / 4096.0


@functools.cache
def grid_points(m):
    """Every point (a, b) of the constellation and its label, as arrays (shared, not to be changed)."""
    top = nm.LEVELS[m] - 1
    levels = np.arange(-top, top + 1, 2)
    a, b = np.meshgrid(levels, levels, indexing="ij")
    a = a.ravel()
    b = b.ravel()
    labels = np.array([nm.point_label(int(x), int(z), m) for x, z in zip(a, b)])
    for array in (a, b, labels):
        array.flags.writeable = False
    return a, b, labels


def float_metric(a, b, y_i, g_i, y_q, g_q, m):
    """M(a, b) = s^T A s - 2 s^T Y in gain units, with the exact rotation and sqrt(E).

    It equals g_I (yhat_I - x_I)^2 + g_Q (yhat_Q - x_Q)^2 in grid units less a term common to all points,
    where yhat = sqrt(E) y / g. One LLR step is M * ns / 2^17.
    """
    c, s = rotation(m)
    root = math.sqrt(nm.ENERGY[m])
    a_aa = g_i * c * c + g_q * s * s
    a_bb = g_i * s * s + g_q * c * c
    a_ab = c * s * (g_q - g_i)
    y_a = root * (c * y_i + s * y_q)
    y_b = root * (c * y_q - s * y_i)
    return a_aa * a * a + 2 * a_ab * a * b + a_bb * b * b - 2 * y_a * a - 2 * y_b * b


def float_llrs(metrics, labels, ns, m, clamp=nm.DEFAULT_CLAMP):
    """Max-log LLRs over the given points, rounded half up and limited to the clamp's range."""
    lowest = nm.llr_lowest(clamp)
    llrs = []
    for bit in range(nm.LLR_BITS):
        if bit >= 2 * nm.BITS_PER_AXIS[m]:
            llrs.append(0)
            continue
        ones = (labels >> bit) & 1
        if ones.all() or not ones.any():
            raise ValueError("a bit has candidates of one value only")
        difference = metrics[ones == 1].min() - metrics[ones == 0].min()
        llrs.append(max(lowest, min(nm.LLR_HIGHEST, math.floor(difference * ns / (1 << 17) + 0.5))))
    return llrs


def exhaustive(y_i, g_i, y_q, g_q, m, ns, clamp=nm.DEFAULT_CLAMP):
    """Max-log LLRs and the nearest point over all L x L points: returns (llrs, (a, b), metrics)."""
    a, b, labels = grid_points(m)
    metrics = float_metric(a, b, y_i, g_i, y_q, g_q, m)
    best = int(np.argmin(metrics))
    return float_llrs(metrics, labels, ns, m, clamp), (int(a[best]), int(b[best])), metrics


def received(rng, m, g_i, g_q, variance):
    """A random point of constellation m at gains (g_I, g_Q), with noise of variance g v on each y."""
    top = nm.LEVELS[m] - 1
    a = 2 * int(rng.integers(0, nm.LEVELS[m])) - top
    b = 2 * int(rng.integers(0, nm.LEVELS[m])) - top
    c, s = rotation(m)
    scale = 1.0 / math.sqrt(nm.ENERGY[m])
    x_i = (a * c - b * s) * scale
    x_q = (a * s + b * c) * scale
    y_i = g_i * x_i + rng.normal(0.0, math.sqrt(g_i * variance)) if g_i > 0 else rng.normal(0.0, math.sqrt(variance))
    y_q = g_q * x_q + rng.normal(0.0, math.sqrt(g_q * variance)) if g_q > 0 else rng.normal(0.0, math.sqrt(variance))
    return (a, b), nm.saturate(int(round(y_i)), 14), nm.saturate(int(round(y_q)), 14)


def noise_scale(m, variance):
    """Noise register that makes one LLR step one nat: round(2^16 / (E v)), limited to 1 to 255."""
    return max(1, min(255, round(65536.0 / (nm.ENERGY[m] * variance))))


def level_steps(centre, point, on_i):
    """Level steps (dp, dq) from the centre to a point, on the enumerated axis p and the other axis q."""
    step_a = (point[0] - centre[0]) // 2
    step_b = (point[1] - centre[1]) // 2
    return (step_a, step_b) if on_i else (step_b, step_a)


def step_group(step, axis):
    """Group of a level step: 0 or not on p; 0, 1 or more than 1 in magnitude on q."""
    if step == 0:
        return f"d{axis}=0"
    if axis == "p":
        return "dp!=0"
    return "|dq|=1" if abs(step) == 1 else "|dq|>1"


def bit_kind(stages, bit, metrics, m):
    """Kind of an overstated bit: its axis, and the steps to the nearest point of the other bit value.

    The axis is p when the bit belongs to the enumerated axis, q otherwise. The point is the exhaustive
    search's best point whose label bit differs from that of the demapper's centre. Only the stages
    'centre' and 'terms' are read, so any demapper with the same keys can be measured.
    """
    on_i = stages["terms"]["columns_on_i"]
    a, b, labels = grid_points(m)
    centre = stages["centre"]
    centre_index = int(np.flatnonzero((a == centre[0]) & (b == centre[1]))[0])
    other = ((labels >> bit) & 1) != ((labels[centre_index] >> bit) & 1)
    index = int(np.flatnonzero(other)[np.argmin(metrics[other])])
    dp, dq = level_steps(centre, (int(a[index]), int(b[index])), on_i)
    axis = "p" if (bit % 2 == 0) == on_i else "q"
    return axis, step_group(dp, "p"), step_group(dq, "q")


def compare(demapper, m, g_i, g_q, variance, symbols, seed, kinds=None):
    """Figures of one grid point: symbols, centre misses, sign faults, exhaustive |LLR| >= 4, used bits.

    It counts the used bits (b < 2M) whose |LLR| is more than 2 steps above the exhaustive one (overstated)
    and more than 2 steps below it (understated). With a dictionary kinds, it also adds each overstated
    bit to kinds[bit_kind(...)].
    """
    rng = np.random.default_rng(seed)
    ns = noise_scale(m, variance)
    used = 2 * nm.BITS_PER_AXIS[m]
    a, b, labels = grid_points(m)
    figures = {"symbols": 0, "centre_miss": 0, "sign_fault": 0, "strong_bits": 0, "used_bits": 0,
               "overstated": 0, "understated": 0}
    for _ in range(symbols):
        sent, y_i, y_q = received(rng, m, g_i, g_q, variance)
        stages = demapper.demap_stages(y_i, g_i, y_q, g_q, m, ns)
        reference, best, metrics = exhaustive(y_i, g_i, y_q, g_q, m, ns)
        figures["symbols"] += 1

        # the centre counts as the nearest point when no point is nearer
        centre_index = int(np.flatnonzero((a == stages["centre"][0]) & (b == stages["centre"][1]))[0])
        if metrics[centre_index] > metrics.min() + 1e-9 * max(1.0, abs(metrics.min())):
            figures["centre_miss"] += 1

        # count bits more than 2 steps above or below the exhaustive search
        figures["used_bits"] += used
        for bit in range(used):
            excess = abs(stages["llr"][bit]) - abs(reference[bit])
            if excess > 2:
                figures["overstated"] += 1
                if kinds is not None:
                    kind = bit_kind(stages, bit, metrics, m)
                    kinds[kind] = kinds.get(kind, 0) + 1
            elif excess < -2:
                figures["understated"] += 1

        # strong bits keep their sign
        for bit in range(used):
            if abs(reference[bit]) >= 4:
                figures["strong_bits"] += 1
                if stages["llr"][bit] == 0 or (stages["llr"][bit] > 0) != (reference[bit] > 0):
                    figures["sign_fault"] += 1
    return figures


STRONG_GAINS = (4095, 700)
WEAK_SHARES = (1, 4, 16, 64, 256, 1024, None, None, None)
WEAK_FIXED = (2, 1, 0)
SNR_DB = (30.0, 24.0, 18.0, 12.0, 6.0)


def gain_pairs():
    """(g_I, g_Q) from 1:1 to 1:4095 and the mirror, with gains 2, 1 and 0 on the faded side."""
    pairs = []
    for strong in STRONG_GAINS:
        weaks = sorted({strong // share for share in WEAK_SHARES if share} | set(WEAK_FIXED), reverse=True)
        for weak in weaks:
            pairs.append((weak, strong))
            if weak != strong:
                pairs.append((strong, weak))
    return pairs


def variance_for(strong, snr_db):
    """Noise variance per unit gain for an SNR of the strong component (signal power g^2 / 2)."""
    return strong / (2.0 * 10.0 ** (snr_db / 10.0))
