# Pair and return traffic with channel and noise
import math
from collections import deque

import numpy as np

from t2model import signals


class Lanes:
    """Per-cycle queues of beats for the cell, estimate and return ports; None is an idle cycle."""

    def __init__(self):
        self.cell = deque()
        self.estimate = deque()
        self.ret = deque()

    def busy(self):
        return bool(self.cell or self.estimate or self.ret)

    def pop(self):
        cell = self.cell.popleft() if self.cell else None
        estimate = self.estimate.popleft() if self.estimate else None
        ret = self.ret.popleft() if self.ret else None
        return cell, estimate, ret

    def pad(self):
        """Idle the shorter lanes so that all three end together."""
        length = max(len(self.cell), len(self.estimate), len(self.ret))
        for lane in (self.cell, self.estimate, self.ret):
            lane.extend([None] * (length - len(lane)))


def run(driver, lanes, extra=0):
    """Tick until every lane is empty, then extra idle cycles."""
    while lanes.busy():
        driver.tick(*lanes.pop())
    driver.ticks(extra)


def complex_gaussian(rng, scale):
    values = rng.normal(0.0, scale, 2)
    return complex(values[0], values[1])


def to_pair(value, bits=12):
    return signals.clip(value.real, bits), signals.clip(value.imag, bits)


class PairSource:
    """Cell pairs and channel estimates of a two-site MISO or single-site channel per tag."""

    def __init__(self, rng, configuration, snr_db=25.0):
        self.rng = rng
        self.configuration = configuration
        self.noise = 10 ** (-snr_db / 20.0)
        self.site1 = [complex_gaussian(rng, 300.0) for channel in range(16)]
        self.site2 = [complex_gaussian(rng, 300.0) for channel in range(16)]

    def symbol(self, channel):
        m = self.configuration[channel % 12][0]
        a, b = signals.random_point(self.rng, m)
        x_i, x_q = signals.unit_point(a, b, m)
        return complex(x_i, x_q)

    def pair(self, seq, channel):
        """The four beats of one pair: cell 0, cell 1, estimate 0, estimate 1."""
        rng = self.rng

        # drift the channel slowly and keep it inside the input range
        for sites in (self.site1, self.site2):
            sites[channel] = 0.995 * sites[channel] + complex_gaussian(rng, 25.0)
            if abs(sites[channel]) > 700.0:
                sites[channel] *= 700.0 / abs(sites[channel])
        h1 = self.site1[channel]
        h2 = self.site2[channel]
        h1_next = h1 + complex_gaussian(rng, 4.0)
        h2_next = h2 + complex_gaussian(rng, 4.0)
        miso = self.configuration[channel % 12][1]

        # send x0, x1 from site 1 and -conj(x1), conj(x0) from site 2
        x0 = self.symbol(channel)
        x1 = self.symbol(channel)
        level = math.sqrt(abs(h1) ** 2 + (abs(h2) ** 2 if miso else 0.0))
        r0 = h1 * x0 + complex_gaussian(rng, level * self.noise / math.sqrt(2.0))
        r1 = h1_next * x1 + complex_gaussian(rng, level * self.noise / math.sqrt(2.0))
        if miso:
            r0 -= h2 * x1.conjugate()
            r1 += h2_next * x0.conjugate()

        # estimate with a small error
        estimates = [h + complex_gaussian(rng, 3.0) for h in (h1, h2, h1_next, h2_next)]
        cell0 = {"idx": 0, "seq": seq, "chan": channel}
        cell1 = {"idx": 1, "seq": seq, "chan": channel}
        cell0["i"], cell0["q"] = to_pair(r0)
        cell1["i"], cell1["q"] = to_pair(r1)
        beats = [cell0, cell1]
        for index in range(2):
            beat = {"idx": index, "seq": seq}
            beat["h1_i"], beat["h1_q"] = to_pair(estimates[2 * index])
            beat["h2_i"], beat["h2_q"] = to_pair(estimates[2 * index + 1])
            beats.append(beat)
        return beats


class ReturnSource:
    """Deinterleaved cells of rotated symbols with per-cell gain and noise."""

    def __init__(self, rng, configuration, variances):
        self.rng = rng
        self.configuration = configuration
        self.variances = variances

    def block(self, channel, length):
        """Beats of one FEC block of length cells, ending with its end-of-block beat."""
        rng = self.rng
        m = self.configuration[channel][0]
        points = [signals.unit_point(*signals.random_point(rng, m), m) for n in range(length)]
        gains = np.clip(rng.rayleigh(1500.0, length), 150, 4095).astype(int)
        beats = []
        for n in range(length):
            gain = int(gains[n])
            deviation = math.sqrt(gain * self.variances[channel])
            x_i = points[n][0]
            x_q = points[n - 1][1]
            beat = {"valid": 1, "first": 1 if n == 0 else 0, "chan": channel, "gain": gain,
                    "i": signals.clip(gain * x_i + rng.normal(0.0, deviation), 14),
                    "q": signals.clip(gain * x_q + rng.normal(0.0, deviation), 14)}
            beats.append(beat)
        beats.append({"eob": 1, "chan": channel})
        return beats


def interleave_blocks(blocks):
    """Round-robin over channels, one beat per cycle; an end beat follows its last cell at once."""
    queues = [deque(block) for block in blocks]
    result = []
    while any(queues):
        for queue in queues:
            if not queue:
                continue
            result.append(queue.popleft())
            if queue and "eob" in queue[0]:
                result.append(queue.popleft())
    return result


def channel_variance(m, snr_db, gain=1500.0):
    """Noise variance per unit gain that gives snr_db at the given gain."""
    return gain / (2.0 * 10 ** (snr_db / 10.0))


# operating points of QPSK to 256-QAM at the mean gain
OPERATING_SNR = (6.0, 12.0, 18.0, 24.0)
