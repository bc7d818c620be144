# Combiner and demapper arithmetic
import math

# define the constellation constants
BITS_PER_AXIS = (1, 2, 3, 4)
LEVELS = (2, 4, 8, 16)
ENERGY = (2, 10, 42, 170)
ANGLE_DEGREES = (29.0, 16.8, 8.6, math.degrees(math.atan(1.0 / 16.0)))

# Rotation constants are typed in so that the RTL and the model share one source of truth.
COSINE = (3582, 3921, 4050, 4088)
SINE = (1986, 1184, 612, 256)

# Metric constants derived from the rotation constants, with round half up:
# MF_COSINE = round(sqrt(E) CS) and MF_SINE = round(sqrt(E) SN) for the matched filter,
# SINE_SQUARED = round(SN^2 / 256) and COSINE_SINE = round(CS SN / 256) for the gain matrix.
def _round_half_up(value):
    return math.floor(value + 0.5)


MF_COSINE = tuple(_round_half_up(math.sqrt(e) * c) for e, c in zip(ENERGY, COSINE))
MF_SINE = tuple(_round_half_up(math.sqrt(e) * s) for e, s in zip(ENERGY, SINE))
SINE_SQUARED = tuple(_round_half_up(s * s / 256.0) for s in SINE)
COSINE_SINE = tuple(_round_half_up(c * s / 256.0) for c, s in zip(COSINE, SINE))

LANES = 9
LLR_BITS = 8
COLUMNS = 16
FRACTION = 6
SEARCH_FRACTION = 12
RECIPROCAL_BITS = 7
ETA_BITS = 18
COST_SHIFT = 3
OFFSET_BITS = 20
SCALE_SHIFT = 7
INNER_BITS = 19
T_BITS = 10
T_SHIFT = 7
T_MAX = (1 << (T_BITS - 1)) - 1
T_MIN = -(1 << (T_BITS - 1))


def round_shift(value, shift):
    """Arithmetic right shift with rounding half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    """Clamp to a signed two's complement range of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# combine a pair

def average(a, b):
    """Site estimate averaged over the pair's two carriers."""
    return (a + b + 1) >> 1


def combiner_products(r0, r1, h1c0, h2c0, h1c1, h2c1, miso):
    """Full-precision outputs y0, y1 and gains g0, g1 before narrowing."""
    r0i, r0q = r0
    r1i, r1q = r1

    # use each carrier's own site-1 estimate
    if not miso:
        h1i, h1q = h1c0
        y0 = (h1i * r0i + h1q * r0q, h1i * r0q - h1q * r0i)
        g0 = h1i * h1i + h1q * h1q
        h1i, h1q = h1c1
        y1 = (h1i * r1i + h1q * r1q, h1i * r1q - h1q * r1i)
        g1 = h1i * h1i + h1q * h1q
        return y0, y1, g0, g1

    # average the sites over the pair
    h1i = average(h1c0[0], h1c1[0])
    h1q = average(h1c0[1], h1c1[1])
    h2i = average(h2c0[0], h2c1[0])
    h2q = average(h2c0[1], h2c1[1])

    # form both Alamouti outputs
    y0i = h1i * r0i + h1q * r0q + h2i * r1i + h2q * r1q
    y0q = h1i * r0q - h1q * r0i + h2q * r1i - h2i * r1q
    y1i = h1i * r1i + h1q * r1q - h2i * r0i - h2q * r0q
    y1q = h1i * r1q - h1q * r1i - h2q * r0i + h2i * r0q
    gain = h1i * h1i + h1q * h1q + h2i * h2i + h2q * h2q
    return (y0i, y0q), (y1i, y1q), gain, gain


def narrow_cell(y, g):
    """Combined cell at the east port width: 14-bit I/Q and a 12-bit gain."""
    cell_i = saturate(round_shift(y[0], 8), 14)
    cell_q = saturate(round_shift(y[1], 8), 14)
    gain = min(4095, round_shift(g, 8))
    return cell_i, cell_q, gain


def combine_pair(r0, r1, h1c0, h2c0, h1c1, h2c1, miso):
    """Both combined cells of a pair as ((i0, q0, g0), (i1, q1, g1))."""
    y0, y1, g0, g1 = combiner_products(r0, r1, h1c0, h2c0, h1c1, h2c1, miso)
    return narrow_cell(y0, g0), narrow_cell(y1, g1)


# form the matched filter and the gain matrix

def matched_filter(y_i, y_q, m):
    """Y = sqrt(E) R^T y with four fractional bits: returns (Y_a, Y_b)."""
    y_a = round_shift(y_i * MF_COSINE[m] + y_q * MF_SINE[m], 12 - FRACTION)
    y_b = round_shift(y_q * MF_COSINE[m] - y_i * MF_SINE[m], 12 - FRACTION)
    return y_a, y_b


def gain_matrix(g_i, g_q, m):
    """A = R^T diag(g_I, g_Q) R with four fractional bits: returns (A_aa, A_bb, A_ab)."""
    difference = g_q - g_i
    a_aa = round_shift(g_i * 65536 + difference * SINE_SQUARED[m], 16 - FRACTION)
    a_bb = round_shift(g_q * 65536 - difference * SINE_SQUARED[m], 16 - FRACTION)
    a_ab = round_shift(difference * COSINE_SINE[m], 16 - FRACTION)
    return a_aa, a_bb, a_ab


def metric(a, b, matrix, filtered):
    """M(a, b) = A_aa a^2 + 2 A_ab a b + A_bb b^2 - 2 Y_a a - 2 Y_b b, exact."""
    a_aa, a_bb, a_ab = matrix
    y_a, y_b = filtered
    return a_aa * a * a + 2 * a_ab * a * b + a_bb * b * b - 2 * y_a * a - 2 * y_b * b


# search the centre column by column

def reciprocal_entry(index):
    """RT[idx] = floor(2^(15 + RB) / (2^RB + idx + 0.5) + 0.5), 16 bits unsigned."""
    return math.floor((1 << (15 + RECIPROCAL_BITS)) / ((1 << RECIPROCAL_BITS) + index + 0.5) + 0.5)


RECIPROCAL = tuple(reciprocal_entry(index) for index in range(1 << RECIPROCAL_BITS))
A_BITS = 12 + FRACTION


def normalise(value):
    """Table index and shift of an A_BITS-bit divisor, with value' = max(value, 1)."""
    value = max(value, 1)
    n = A_BITS - 1 - (value.bit_length() - 1)
    mantissa = value << n
    index = (mantissa >> (A_BITS - 1 - RECIPROCAL_BITS)) & ((1 << RECIPROCAL_BITS) - 1)
    return index, 14 + A_BITS - n - SEARCH_FRACTION


def divide(numerator, index, shift):
    """numerator / divisor with SEARCH_FRACTION fractional bits, rounded half up."""
    return round_shift(numerator * RECIPROCAL[index], shift)


def search_terms(matrix, filtered, g_i, g_q):
    """Per-symbol terms of the column search.

    The enumerated axis p is I when g_Q >= g_I and Q otherwise; q is the other axis. Returns a dict with
    the axis, eta = Y_q / A_qq, kappa = A_pq / A_qq, ratio = A_pp / A_qq and offset = Y_p / A_qq, all with
    SEARCH_FRACTION fractional bits.
    """
    a_aa, a_bb, a_ab = matrix
    y_a, y_b = filtered
    columns_on_i = g_q >= g_i
    if columns_on_i:
        a_pp, a_qq, y_p, y_q = a_aa, a_bb, y_a, y_b
    else:
        a_pp, a_qq, y_p, y_q = a_bb, a_aa, y_b, y_a
    index, shift = normalise(a_qq)
    eta = saturate(divide(y_q, index, shift), ETA_BITS)
    kappa = divide(a_ab, index, shift)
    ratio = divide(a_pp, index, shift)
    offset = saturate(divide(y_p, index, shift), OFFSET_BITS)
    return {"columns_on_i": columns_on_i, "index": index, "shift": shift, "eta": eta, "kappa": kappa,
            "ratio": ratio, "offset": offset}


def column_levels():
    """The sixteen column levels, -15 to 15."""
    return tuple(range(-15, 16, 2))


def column_cost(p, terms, m):
    """Row level and cost E(p) of column p, rounded to SEARCH_FRACTION - COST_SHIFT fractional bits.

    E(p) = q (q - 2 q*(p)) + ratio p^2 - 2 offset p is M(p, q) / A_qq less a term common to all columns.
    Returns (q, cost).
    """
    top = LEVELS[m] - 1
    q_star = terms["eta"] - terms["kappa"] * p
    q = max(-top, min(top, 2 * (q_star >> (SEARCH_FRACTION + 1)) + 1))
    cost = q * ((q << SEARCH_FRACTION) - 2 * q_star) + terms["ratio"] * p * p - 2 * terms["offset"] * p
    return q, round_shift(cost, COST_SHIFT)


def search_centre(terms, m):
    """Centre (a0, b0): the column of least cost, the first of equal costs from -15 up."""
    top = LEVELS[m] - 1
    best = None
    for p in column_levels():
        if abs(p) > top:
            continue
        q, cost = column_cost(p, terms, m)
        if best is None or cost < best[2]:
            best = (p, q, cost)
    p, q = best[0], best[1]
    return (p, q) if terms["columns_on_i"] else (q, p)


# build the candidate lanes

def level_index(a, m):
    """Level index j, 0 for the most positive level."""
    return (LEVELS[m] - 1 - a) // 2


def gray(j):
    return j ^ (j >> 1)


def opposite_index(j, k, m):
    """Nearest level index whose label bit k (0 = MSB) differs from level j's."""
    bit = BITS_PER_AXIS[m] - 1 - k
    own = (gray(j) >> bit) & 1
    best = None
    for other in range(LEVELS[m]):
        if (gray(other) >> bit) & 1 == own:
            continue
        if best is None or abs(other - j) < abs(best - j):
            best = other
    return best


def point_label(a, b, m):
    """Eight-bit label of point (a, b): I gives the even bits, MSB first."""
    bits = BITS_PER_AXIS[m]
    gray_a = gray(level_index(a, m))
    gray_b = gray(level_index(b, m))
    label = 0
    for i in range(bits):
        label |= ((gray_a >> (bits - 1 - i)) & 1) << (2 * i)
        label |= ((gray_b >> (bits - 1 - i)) & 1) << (2 * i + 1)
    return label


def lanes(a0, b0, m):
    """The nine lanes as (a, b, valid, label); an invalid lane repeats the centre."""
    bits = BITS_PER_AXIS[m]
    top = LEVELS[m] - 1
    result = [(a0, b0, True, point_label(a0, b0, m))]

    # add the opposite levels on I
    for k in range(4):
        if k < bits:
            a = top - 2 * opposite_index(level_index(a0, m), k, m)
            result.append((a, b0, True, point_label(a, b0, m)))
        else:
            result.append((a0, b0, False, point_label(a0, b0, m)))

    # add the opposite levels on Q
    for k in range(4):
        if k < bits:
            b = top - 2 * opposite_index(level_index(b0, m), k, m)
            result.append((a0, b, True, point_label(a0, b, m)))
        else:
            result.append((a0, b0, False, point_label(a0, b0, m)))
    return result


# measure the lanes against the centre

def scale_terms(matrix, filtered, ns):
    """A and Y scaled by the noise scale and rounded at 2^(SCALE_SHIFT + FRACTION) = 2^13: (A'_aa, A'_bb, A'_ab, Y'_a, Y'_b)."""
    shift = SCALE_SHIFT + FRACTION
    return tuple(round_shift(value * ns, shift) for value in (*matrix, *filtered))


def gradient(centre, scaled):
    """P' = Y' - A' s0 at the centre s0: returns (P'_a, P'_b)."""
    a0, b0 = centre
    a_aa, a_bb, a_ab, y_a, y_b = scaled
    return y_a - a0 * a_aa - b0 * a_ab, y_b - a0 * a_ab - b0 * a_bb


def lane_step(step, weight, slope):
    """Scaled metric change of a lane that moves one axis by step: step (step A' - 2 P'), saturated."""
    inner = saturate(step * weight - 2 * slope, INNER_BITS)
    return saturate(round_shift(step * inner, T_SHIFT), T_BITS)


def lane_values(lane_list, centre, scaled, slope):
    """Scaled metric of every lane relative to the centre; the centre's is 0."""
    a0, b0 = centre
    weight_a, weight_b = scaled[0], scaled[1]
    slope_a, slope_b = slope
    values = []
    for a, b, valid, label in lane_list:
        if a != a0:
            values.append(lane_step(a - a0, weight_a, slope_a))
        elif b != b0:
            values.append(lane_step(b - b0, weight_b, slope_b))
        else:
            values.append(0)
    return values


# reduce to LLRs

def minimum_trees(values, lane_list):
    """Per-bit minima (tmin0, tmin1) over the valid lanes; an empty set reads T_MAX."""
    tmin0 = [T_MAX] * LLR_BITS
    tmin1 = [T_MAX] * LLR_BITS
    for value, (a, b, valid, label) in zip(values, lane_list):
        if not valid:
            continue
        for bit in range(LLR_BITS):
            if (label >> bit) & 1:
                tmin1[bit] = min(tmin1[bit], value)
            else:
                tmin0[bit] = min(tmin0[bit], value)
    return tmin0, tmin1


def llr_value(tmin0, tmin1):
    """One LLR: the difference of the minima, rounded at 2^2 and saturated to 6 bits."""
    return saturate(round_shift(tmin1 - tmin0, 17 - SCALE_SHIFT - T_SHIFT), 6)


def llrs_from_minima(tmin0, tmin1, m):
    used = 2 * BITS_PER_AXIS[m]
    return [llr_value(tmin0[b], tmin1[b]) if b < used else 0 for b in range(LLR_BITS)]


def pack_llrs(llrs):
    """llr_data word: bit b's LLR in bits 6b+5..6b."""
    word = 0
    for b, value in enumerate(llrs):
        word |= (value & 63) << (6 * b)
    return word


def demap_stages(y_i, g_i, y_q, g_q, m, ns):
    """Every intermediate of one rotated symbol, keyed by step name."""
    stages = {}
    filtered = matched_filter(y_i, y_q, m)
    matrix = gain_matrix(g_i, g_q, m)
    stages["filtered"] = filtered
    stages["matrix"] = matrix

    # search the centre
    terms = search_terms(matrix, filtered, g_i, g_q)
    stages["terms"] = terms
    centre = search_centre(terms, m)
    stages["centre"] = centre
    lane_list = lanes(*centre, m)
    stages["lanes"] = lane_list

    # measure each lane against the centre
    scaled = scale_terms(matrix, filtered, ns)
    stages["scaled"] = scaled
    slope = gradient(centre, scaled)
    stages["slope"] = slope
    values = lane_values(lane_list, centre, scaled, slope)
    stages["values"] = values

    # take the minima and LLRs
    tmin0, tmin1 = minimum_trees(values, lane_list)
    stages["tmin0"] = tmin0
    stages["tmin1"] = tmin1
    stages["llr"] = llrs_from_minima(tmin0, tmin1, m)
    return stages


def demap_symbol(y_i, g_i, y_q, g_q, m, ns):
    """The eight LLRs of one rotated symbol; bits above the constellation's are 0."""
    return demap_stages(y_i, g_i, y_q, g_q, m, ns)["llr"]
