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

LLR_MANTISSA = 8
LLR_SHIFT = 20
LLR_ROUND = 12
DIFFERENCE_BITS = 12
RESIDUAL_BITS = 13
LLR_BITS = 8
COLUMNS = 16
FRACTION = 6
SEARCH_FRACTION = 12
RECIPROCAL_BITS = 7
ETA_BITS = 18
COST_SHIFT = 3
OFFSET_BITS = 20

# LLR clamps: [-31, 31], in which every LLR is a sign and a 5-bit magnitude, is the block's; the whole 6-bit
# range [-32, 31] serves only to write vectors with an LLR of -32, which the testbench must refuse
FULL_CLAMP = "full"
SYMMETRIC_CLAMP = "symmetric"
DEFAULT_CLAMP = SYMMETRIC_CLAMP
LLR_LOWEST = {FULL_CLAMP: -32, SYMMETRIC_CLAMP: -31}
LLR_HIGHEST = 31

# largest LLR exponent e: F is at most 66,830,400, below 255.5 2^18, so the mantissa never carries past e = 18
LLR_EXPONENT_LARGEST = 18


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


# build the candidates of each bit

def level_index(a, m):
    """Level index j, 0 for the most positive level."""
    return (LEVELS[m] - 1 - a) // 2


def gray(j):
    return j ^ (j >> 1)


def level_bit(a, k, m):
    """Label bit k (0 = MSB) of level a on its axis."""
    return (gray(level_index(a, m)) >> (BITS_PER_AXIS[m] - 1 - k)) & 1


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


def opposite_level(a, k, m):
    """Nearest level whose label bit k differs from level a's."""
    return LEVELS[m] - 1 - 2 * opposite_index(level_index(a, m), k, m)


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


def least_of_columns(columns):
    """The column of least E, the lowest p on equal costs."""
    best = None
    for column in columns:
        if column[2] is not None and (best is None or column[2] < best[2]):
            best = column
    return best


def row_residual(q_star, q):
    """r = sat13((qs - q 2^12 + 2^2) >>> 3): the row's residual at nine fractional bits, rounded half up."""
    return saturate(round_shift(q_star - (q << SEARCH_FRACTION), COST_SHIFT), RESIDUAL_BITS)


def search_columns(terms, m):
    """Every column as (p, q, E, r), with E None outside the constellation and r the row's residual."""
    top = LEVELS[m] - 1
    columns = []
    for p in column_levels():
        q, cost = column_cost(p, terms, m)
        residual = row_residual(terms["eta"] - terms["kappa"] * p, q)
        columns.append((p, q, cost if abs(p) <= top else None, residual))
    return columns


def level_move(cost, q, residual, level):
    """Cost of a column at another level: E + 4 h (h 2^9 - r) with h = (level - q) / 2.

    With r at nine fractional bits like E, this differs from the cost formed at the other level by h times the
    residual's rounding error over 2, which is at most 2 |h|.
    """
    step = (level - q) // 2
    return cost + 4 * step * ((step << (SEARCH_FRACTION - COST_SHIFT)) - residual)


def least(first, second):
    """The lesser of two (E, q) entries, the first on equal costs; None marks a column outside."""
    if second is None or (first is not None and first[0] <= second[0]):
        return first
    return second


def least_of(entries):
    result = None
    for entry in entries:
        result = entry if result is None else least(result, entry)
    return result


def set_minima(columns, m):
    """The least (E, q) of the two column sets A and B of each bit on the enumerated axis.

    Bit 0 splits the columns by sign: A holds p < 0, B p > 0. The higher bits depend on |p| only. Column
    pairs +-p are folded into eight magnitudes u = (|p| - 1) / 2, and each further fold pairs the halves
    mirror-wise, which is how a reflected Gray code repeats. Fold level l (1 to 3) gives the sets of
    label bit l - 4 + M, and set A holds |p| = 1.
    """
    entries = [None if column[2] is None else (column[2], column[1]) for column in columns]
    bits = BITS_PER_AXIS[m]
    sets = {0: (least_of(entries[0:8]), least_of(entries[8:16]))}
    magnitudes = [least(entries[7 - u], entries[8 + u]) for u in range(8)]
    folds = {1: magnitudes}
    folds[2] = [least(magnitudes[w], magnitudes[7 - w]) for w in range(4)]
    folds[3] = [least(folds[2][x], folds[2][3 - x]) for x in range(2)]
    for level in range(1, 4):
        k = level - 4 + bits
        if k < 1:
            continue
        values = folds[level]
        half = len(values) // 2
        sets[k] = (least_of(values[:half]), least_of(values[half:]))
    return sets


def bit_minima(columns, centre_column, m):
    """Least cost with label bit 0 and with bit 1, (E0, E1), of every bit on each axis.

    An enumerated-axis bit takes the least cost of its two column sets. A bit on the other axis q compares
    the centre with the best of these points of the other value: the centre column at the nearest level of
    that value, and both edge columns and the best column of the other half (the far set of bit 0), each at
    its own level or, where that has the centre's value, at the nearest level of the other value. Returns
    {("p" or "q", k): (E0, E1)}.
    """
    top = LEVELS[m] - 1
    bits = BITS_PER_AXIS[m]
    sets = set_minima(columns, m)
    minima = {}
    for k in range(bits):
        set_a, set_b = sets[k]
        a_value = level_bit(-1, k, m)
        minima["p", k] = (set_a[0], set_b[0]) if a_value == 0 else (set_b[0], set_a[0])
    # the far point: the best column of the half without the centre, the upper half on equal costs
    half_a = least_of_columns(columns[:8])
    half_b = least_of_columns(columns[8:])
    far = half_b if half_a[2] <= half_b[2] else half_a

    p0, q0, e0, r0 = centre_column
    edges = [next(column for column in columns if column[0] == edge) for edge in (-top, top)]
    for k in range(bits):
        own = level_bit(q0, k, m)
        options = [level_move(e0, q0, r0, opposite_level(q0, k, m))]
        for p, q, cost, residual in (*edges, far):
            level = q if level_bit(q, k, m) != own else opposite_level(q, k, m)
            options.append(level_move(cost, q, residual, level))
        other = min(options)
        minima["q", k] = (e0, other) if own == 0 else (other, e0)
    return minima


# scale the cost differences to LLRs

def llr_scale(a_qq, ns):
    """F = max(A_qq, 1) ns as a mantissa f of LLR_MANTISSA bits and an exponent e: returns (f, e).

    e0 = max(0, bits(F) - 8) and f = (F + 2^(e0-1)) >>> e0, rounded half up. Where the rounding carries f
    to 256, f is 128 and e is e0 + 1.
    """
    factor = max(a_qq, 1) * ns
    exponent = max(0, factor.bit_length() - LLR_MANTISSA)
    mantissa = round_shift(factor, exponent)
    if mantissa == 1 << LLR_MANTISSA:
        mantissa = 1 << (LLR_MANTISSA - 1)
        exponent += 1
    assert 0 <= exponent <= LLR_EXPONENT_LARGEST, (a_qq, ns, exponent)
    return mantissa, exponent


def llr_lowest(clamp):
    """The lowest LLR of a clamp, -31 for SYMMETRIC_CLAMP and -32 for FULL_CLAMP."""
    if clamp not in LLR_LOWEST:
        raise ValueError(f"no LLR clamp {clamp!r}: give {' or '.join(LLR_LOWEST)}")
    return LLR_LOWEST[clamp]


def difference_step(difference, exponent):
    """t = sat12((E_1 - E_0 + 2^(19-e)) >>> (20 - e)), the difference of a bit on the enumerated axis."""
    return saturate(round_shift(difference, LLR_SHIFT - exponent), DIFFERENCE_BITS)


def magnitude_step(difference, exponent):
    """u = min(2047, (|E_1 - E_0| + 2^(19-e) - c) >>> (20 - e)), the magnitude of a bit on the other axis.

    c is 1 for a negative difference and 0 otherwise, so that a negative difference at exactly half a step
    rounds toward zero: the signed value rounds half up, as a bit on the enumerated axis does.
    """
    shift = LLR_SHIFT - exponent
    negative = 1 if difference < 0 else 0
    return min((1 << (DIFFERENCE_BITS - 1)) - 1, (abs(difference) + (1 << (shift - 1)) - negative) >> shift)


def llr_value(cost0, cost1, scale, clamp=DEFAULT_CLAMP):
    """One LLR of the enumerated axis: (t f + 2^11) >>> 12 saturated to 6 bits and limited below by the clamp
    (-31, or -32 with FULL_CLAMP), with t = difference_step(E_1 - E_0, e).
    """
    f, exponent = scale
    difference = difference_step(cost1 - cost0, exponent)
    return max(llr_lowest(clamp), saturate(round_shift(difference * f, LLR_ROUND), 6))


def llr_magnitude(cost0, cost1, scale, clamp=DEFAULT_CLAMP):
    """One LLR of the other axis, formed on |E_1 - E_0| and given the sign of E_1 - E_0.

    The centre holds one of the two minima and is never above the other, so the difference's sign is the
    centre's bit. With u = magnitude_step(E_1 - E_0, e) and c = 1 for a negative difference, 0 otherwise, the
    LLR's magnitude is (u f + 2^11 - c) >>> 12, limited to 31 (to 32 for a negative LLR with FULL_CLAMP): a
    negative LLR rounds its signed value half up, as a bit on the enumerated axis does.
    """
    f, exponent = scale
    negative = 1 if cost1 < cost0 else 0
    magnitude = magnitude_step(cost1 - cost0, exponent)
    rounded = (magnitude * f + (1 << (LLR_ROUND - 1)) - negative) >> LLR_ROUND
    return min(LLR_HIGHEST, rounded) if cost1 >= cost0 else -min(-llr_lowest(clamp), rounded)


def llrs_from_minima(minima, scale, on_i, m, clamp=DEFAULT_CLAMP):
    """The eight LLRs; bit 2k is bit k of I, bit 2k+1 bit k of Q; bits above the constellation's are 0."""
    llrs = [0] * LLR_BITS
    for k in range(BITS_PER_AXIS[m]):
        cost0, cost1 = minima["p", k]
        llrs[2 * k + (0 if on_i else 1)] = llr_value(cost0, cost1, scale, clamp)
        cost0, cost1 = minima["q", k]
        llrs[2 * k + (1 if on_i else 0)] = llr_magnitude(cost0, cost1, scale, clamp)
    return llrs


def pack_llrs(llrs):
    """llr_data word: bit b's LLR in bits 6b+5..6b."""
    word = 0
    for b, value in enumerate(llrs):
        word |= (value & 63) << (6 * b)
    return word


def demap_stages(y_i, g_i, y_q, g_q, m, ns, clamp=DEFAULT_CLAMP):
    """Every intermediate of one rotated symbol, keyed by step name."""
    stages = {}
    filtered = matched_filter(y_i, y_q, m)
    matrix = gain_matrix(g_i, g_q, m)
    stages["filtered"] = filtered
    stages["matrix"] = matrix

    # search the centre
    terms = search_terms(matrix, filtered, g_i, g_q)
    stages["terms"] = terms
    columns = search_columns(terms, m)
    stages["columns"] = columns
    centre_column = least_of_columns(columns)
    p0, q0 = centre_column[0], centre_column[1]
    centre = (p0, q0) if terms["columns_on_i"] else (q0, p0)
    stages["centre"] = centre

    # take each bit's minima and scale them
    minima = bit_minima(columns, centre_column, m)
    stages["minima"] = minima
    a_qq = matrix[1] if terms["columns_on_i"] else matrix[0]
    scale = llr_scale(a_qq, ns)
    stages["scale"] = scale
    stages["llr"] = llrs_from_minima(minima, scale, terms["columns_on_i"], m, clamp)
    return stages


def demap_symbol(y_i, g_i, y_q, g_q, m, ns, clamp=DEFAULT_CLAMP):
    """The eight LLRs of one rotated symbol; bits above the constellation's are 0."""
    return demap_stages(y_i, g_i, y_q, g_q, m, ns, clamp)["llr"]
