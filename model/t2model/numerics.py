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

LANES = 9
LLR_BITS = 8
D_MAX = (1 << 21) - 1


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


def reciprocal_entry(m, index):
    """One reciprocal table word from its defining formula."""
    exact = math.sqrt(ENERGY[m]) * (1 << 17) / (64 + index + 0.5)
    return math.floor(exact + 0.5)


RECIPROCAL = tuple(tuple(reciprocal_entry(m, index) for index in range(64)) for m in range(4))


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


# equalise the components

def gain_normalise(g):
    """Leading-one position, table index and shift of one component gain."""
    g = max(g, 1)
    leading = g.bit_length() - 1
    n = 11 - leading
    mantissa = g << n
    index = (mantissa >> 5) & 63
    shift = 16 - n
    return index, shift


def equalise(y, g, m):
    """Component scaled to Q6 grid units: returns (yhat, w, s, product)."""
    index, shift = gain_normalise(g)
    w = RECIPROCAL[m][index]
    product = y * w
    yhat = saturate(round_shift(product, shift), 13)
    return yhat, w, shift, product


# find the centre point

def derotate(yhat_i, yhat_q, m):
    """Received point turned back by the constellation's angle."""
    u = (yhat_i * COSINE[m] + yhat_q * SINE[m] + 2048) >> 12
    v = (yhat_q * COSINE[m] - yhat_i * SINE[m] + 2048) >> 12
    return u, v


def centre_level(u, m):
    """Nearest odd level to a Q6 coordinate, clamped to the constellation."""
    top = LEVELS[m] - 1
    return max(-top, min(top, 2 * (u >> 7) + 1))


def centre(u, v, m):
    """Centre point (a0, b0) of the lane set."""
    return centre_level(u, m), centre_level(v, m)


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


# measure the lane distances

def lane_point(a, b, m):
    """Rotated point of a lane in Q6 grid units."""
    x_i = (a * COSINE[m] - b * SINE[m] + 32) >> 6
    x_q = (a * SINE[m] + b * COSINE[m] + 32) >> 6
    return x_i, x_q


def component_distance(yhat, x, g):
    """Weighted squared error of one component."""
    error = yhat - x
    error4 = saturate(round_shift(error, 2), 11)
    square = (error4 * error4 + 8) >> 4
    return (square * g + 128) >> 8


def distance(yhat_i, yhat_q, x_i, x_q, g_i, g_q):
    """Lane distance D, 21 bits unsigned."""
    return component_distance(yhat_i, x_i, g_i) + component_distance(yhat_q, x_q, g_q)


# reduce to LLRs

def minimum_trees(distances, lane_list):
    """Per-bit minima (dmin0, dmin1); an empty set reads D_MAX."""
    dmin0 = [D_MAX] * LLR_BITS
    dmin1 = [D_MAX] * LLR_BITS
    for d, (a, b, valid, label) in zip(distances, lane_list):
        if not valid:
            continue
        for bit in range(LLR_BITS):
            if (label >> bit) & 1:
                dmin1[bit] = min(dmin1[bit], d)
            else:
                dmin0[bit] = min(dmin0[bit], d)
    return dmin0, dmin1


def llr_value(dmin0, dmin1, ns):
    """One LLR: noise-scaled difference, rounded and saturated to 6 bits."""
    difference = dmin1 - dmin0
    scaled = difference * ns
    return saturate((scaled + 4096) >> 13, 6)


def llrs_from_minima(dmin0, dmin1, ns, m):
    used = 2 * BITS_PER_AXIS[m]
    return [llr_value(dmin0[b], dmin1[b], ns) if b < used else 0 for b in range(LLR_BITS)]


def pack_llrs(llrs):
    """llr_data word: bit b's LLR in bits 6b+5..6b."""
    word = 0
    for b, value in enumerate(llrs):
        word |= (value & 63) << (6 * b)
    return word


def demap_stages(y_i, g_i, y_q, g_q, m, ns):
    """Every intermediate of one rotated symbol, keyed by step name."""
    stages = {}
    yhat_i, w_i, s_i, product_i = equalise(y_i, g_i, m)
    yhat_q, w_q, s_q, product_q = equalise(y_q, g_q, m)
    stages["w"] = (w_i, w_q)
    stages["s"] = (s_i, s_q)
    stages["product"] = (product_i, product_q)
    stages["yhat"] = (yhat_i, yhat_q)

    # place the centre and lanes
    u, v = derotate(yhat_i, yhat_q, m)
    stages["uv"] = (u, v)
    a0, b0 = centre(u, v, m)
    stages["centre"] = (a0, b0)
    lane_list = lanes(a0, b0, m)
    stages["lanes"] = lane_list

    # measure each lane
    points = [lane_point(a, b, m) for a, b, valid, label in lane_list]
    stages["points"] = points
    distances = [distance(yhat_i, yhat_q, x_i, x_q, g_i, g_q) for x_i, x_q in points]
    stages["distances"] = distances

    # take the minima and LLRs
    dmin0, dmin1 = minimum_trees(distances, lane_list)
    stages["dmin0"] = dmin0
    stages["dmin1"] = dmin1
    stages["llr"] = llrs_from_minima(dmin0, dmin1, ns, m)
    return stages


def demap_symbol(y_i, g_i, y_q, g_q, m, ns):
    """The eight LLRs of one rotated symbol; bits above the constellation's are 0."""
    return demap_stages(y_i, g_i, y_q, g_q, m, ns)["llr"]

