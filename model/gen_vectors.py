# Testbench vector generator
import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from t2model import mbist, numerics, signals  # noqa: E402
from t2model.numerics import DEFAULT_CLAMP, FULL_CLAMP, LLR_LOWEST  # noqa: E402
from t2model.pairbuffer import DEPTH, FLAG_CELL_ORDER, FLAG_RETURN, FLAG_TAG, WINDOWS, seq_add  # noqa: E402
from t2model.traffic import (OPERATING_SNR, Lanes, PairSource, ReturnSource, channel_variance,  # noqa: E402
                             interleave_blocks, run)
from t2model.vectors import RING_PERIOD, Driver, configuration_word  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"

# LLR clamp of the model in the scenario that runs; generate() sets it for each scenario
scenario_clamp = DEFAULT_CLAMP


def scenario_driver(ring_period=RING_PERIOD, depth=DEPTH):
    """The vector driver of a scenario, with the model at the scenario's LLR clamp."""
    return Driver(ring_period, depth=depth, clamp=scenario_clamp)


def make_configuration(miso_pattern, shift=0, noise_step=0):
    """Twelve channels over all four constellations with the noise scale of each operating point."""
    configuration = []
    for channel in range(12):
        m = (channel + shift) % 4
        variance = channel_variance(m, OPERATING_SNR[m])
        configuration.append((m, miso_pattern[channel], min(255, signals.noise_scale(m, variance) + noise_step)))
    return configuration


def variances(configuration):
    return [channel_variance(m, OPERATING_SNR[m]) for m, miso, ns in configuration]


BASE = make_configuration([1, 0, 1, 1, 0, 1, 0, 0, 1, 1, 0, 1])
BASE_UPDATED = make_configuration([0, 0, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1], noise_step=7)
OTHER = make_configuration([0, 1, 0, 1, 1, 0, 1, 1, 0, 0, 1, 0], shift=1)

# noise scales at and near the ends of the register's range
EXTREME_NOISE = (0, 1, 255, 128, 64, 127, 200, 85, 170, 3, 254, 16)
EXTREME = [(m, miso, noise) for (m, miso, ns), noise in zip(BASE, EXTREME_NOISE)]


# common steps

def align(driver, phase=0, lanes=None):
    """Tick until the next line with the given ring_clk phase."""
    while driver.ring_phase() != phase:
        driver.tick(*(lanes.pop() if lanes is not None else (None, None, None)))


def reset_both(driver, core_lines=12, ring_lines=12, lanes=None):
    """Assert both resets on a ring_clk falling line; rst_n for core_lines, ring_rst_n for ring_lines."""
    align(driver, 0, lanes)
    driver.rst_n = 0
    driver.ring_rst_n = 0
    for line in range(max(core_lines, ring_lines)):
        if line == core_lines:
            driver.rst_n = 1
        if line == ring_lines:
            driver.ring_rst_n = 1
        driver.tick(*(lanes.pop() if lanes is not None else (None, None, None)))
    driver.rst_n = 1
    driver.ring_rst_n = 1


def load(driver, configuration, lanes=None):
    """Shift the whole chain and update, with traffic from lanes meanwhile."""
    driver.ring_shift(configuration_word(configuration))
    driver.ring_update(2)
    while driver.ring_busy():
        driver.tick(*(lanes.pop() if lanes is not None else (None, None, None)))


def start(driver, configuration, core_lines=12):
    reset_both(driver, core_lines=core_lines)
    driver.ticks(6)
    load(driver, configuration)
    driver.ticks(6)


def tick_until(driver, line, lanes):
    while driver.cycle < line:
        driver.tick(*lanes.pop())


def core_reset_at(driver, line, lanes, length=2):
    """Hold rst_n low for length lines from the given line, with traffic going on."""
    tick_until(driver, line, lanes)
    driver.rst_n = 0
    for cycle in range(length):
        driver.tick(*lanes.pop())
    driver.rst_n = 1


def restart_returns(driver, lanes, rng, configuration, length):
    """Send the two unaccepted beats after a core reset, then new blocks from the first accepted cycle."""
    driver.tick(*lanes.pop())
    driver.tick(*lanes.pop())
    lanes.ret.clear()
    lanes.ret.extend(return_traffic(rng, configuration, [length + 7 * channel for channel in range(12)]))


def ring_reset_at(driver, line, lanes, length=12):
    """Hold ring_rst_n low for length lines from a line where ring_clk is low."""
    assert driver.ring_phase(line) < driver.ring_high
    tick_until(driver, line, lanes)
    driver.ring_rst_n = 0
    for cycle in range(length):
        driver.tick(*lanes.pop())
    driver.ring_rst_n = 1


def read_flags(driver, lanes, configuration=BASE):
    """Play the lanes, then update, which moves the flags into the status of the next update."""
    run(driver, lanes, extra=10)
    assert not driver.ring_busy()
    driver.ring_shift(configuration_word(configuration))
    driver.ring_update(2)
    driver.wait_ring()
    driver.ticks(6)


def shift_out_status(driver, configuration=BASE):
    """Update once more, so that the status shows the flags that the last update moved out, and shift that
    status out to ring_so."""
    driver.ring_shift(configuration_word(configuration))
    driver.ring_update(2)
    driver.wait_ring()
    driver.ticks(6)
    driver.ring_shift(0, bits=9)
    driver.wait_ring()
    driver.ticks(20)


class PairScript:
    """Writes chosen beats of chosen pairs into the cell and estimate lanes."""

    def __init__(self, source, lanes):
        self.source = source
        self.lanes = lanes
        self.cache = {}

    def beats(self, seq):
        if seq not in self.cache:
            self.cache[seq] = self.source.pair(seq, seq % 12)
        return self.cache[seq]

    def cells(self, first, count, idle=0):
        self.lanes.cell.extend([None] * idle)
        for n in range(count):
            self.lanes.cell.extend(self.beats(seq_add(first, n))[:2])

    def estimates(self, first, count, idle=0):
        self.lanes.estimate.extend([None] * idle)
        for n in range(count):
            self.lanes.estimate.extend(self.beats(seq_add(first, n))[2:])

    def cell(self, seq, index, **changes):
        beat = dict(self.beats(seq)[index])
        beat.update(changes)
        self.lanes.cell.append(beat)

    def estimate(self, seq, index, **changes):
        beat = dict(self.beats(seq)[2 + index])
        beat.update(changes)
        self.lanes.estimate.append(beat)

    def both(self, first, count, estimate_idle=0, cell_idle=0):
        self.cells(first, count, cell_idle)
        self.estimates(first, count, estimate_idle)

    def together(self, seq, index):
        """One beat on each sub-stream in the same cycle."""
        self.cell(seq, index)
        self.estimate(seq, index)

    def idle(self, cell=0, estimate=0):
        self.lanes.cell.extend([None] * cell)
        self.lanes.estimate.extend([None] * estimate)

    def full_scale(self, first, count, rng):
        """Tied pairs with every cell and estimate component drawn over the whole input range."""
        for n in range(count):
            seq = seq_add(first, n)
            for index in range(2):
                values = [int(value) for value in rng.integers(-2048, 2048, 6)]
                # push most components to the ends of the range
                values = [value if rng.random() < 0.3 else (2047 if value >= 0 else -2048) for value in values]
                self.lanes.cell.append({"idx": index, "seq": seq, "chan": seq % 12, "i": values[0], "q": values[1]})
                self.lanes.estimate.append({"idx": index, "seq": seq, "h1_i": values[2], "h1_q": values[3],
                                            "h2_i": values[4], "h2_q": values[5]})

    def sync(self, idle=0):
        """End a phase: pad both lanes to one length, then idle both."""
        self.lanes.pad()
        self.lanes.cell.extend([None] * idle)
        self.lanes.estimate.extend([None] * idle)
        self.lanes.ret.extend([None] * idle)
        self.cache.clear()

    def check(self, driver):
        """End a case: play it, then update, so that the next update's status shows the case's flags."""
        self.sync()
        read_flags(driver, self.lanes)


def return_traffic(rng, configuration, lengths, first_channel=0, second_lengths=None):
    """Interleaved blocks, one per channel, of the given lengths, each optionally followed by a second."""
    source = ReturnSource(rng, configuration, variances(configuration))
    blocks = []
    for n, length in enumerate(lengths):
        channel = (first_channel + n) % 12
        block = source.block(channel, length)
        if second_lengths is not None:
            block += source.block(channel, second_lengths[n])
        blocks.append(block)
    return interleave_blocks(blocks)


def limit_cells():
    """(y, gain) pairs at the ends of the center search's ranges.

    Gains step through every leading-one position of A_qq, with table indexes at both ends of the
    reciprocal table, and the values are full scale, so that eta, offset and zeta reach their saturation
    limits and the residuals of the outer columns saturate.
    """
    cells = []
    for leading in range(12):
        for gain in sorted({1 << leading, (2 << leading) - 1, (3 << leading) >> 1}):
            if gain > 4095:
                continue
            for y in (8191, -8192, 4095, -4096, 1, -1):
                cells.append((y, gain))
    return cells


def extreme_block(rng, channel, length, limits):
    """A block of cells at the ends of the gain and value ranges."""
    gains = (0, 1, 2, 3, 31, 32, 63, 64, 1023, 1024, 2047, 2048, 4094, 4095)
    values = (8191, -8192, 8190, -8191, 0, 1, -1, 4096, -4096)
    beats = []
    for n in range(length):
        if limits:
            y_i, gain = limits.pop()
            y_q = y_i
        else:
            gain = int(rng.choice(gains)) if rng.random() < 0.7 else int(rng.integers(0, 4096))
            y_i = int(rng.choice(values)) if rng.random() < 0.6 else int(rng.integers(-8192, 8192))
            y_q = int(rng.choice(values)) if rng.random() < 0.6 else int(rng.integers(-8192, 8192))
        beats.append({"valid": 1, "first": 1 if n == 0 else 0, "chan": channel, "gain": gain, "i": y_i, "q": y_q})
    beats.append({"eob": 1, "chan": channel})
    return beats


def faded_block(rng, channel, length, m, variance, share):
    """A block whose cells have unequal gains, a share of them faded to a gain of 0, 1 or 2.

    Cell n carries the I of symbol n and the Q of symbol n - 1, so each faded cell erases one component of
    two neighbouring symbols while their other components keep a strong gain.
    """
    points = [signals.unit_point(*signals.random_point(rng, m), m) for n in range(length)]
    beats = []
    for n in range(length):
        if rng.random() < share:
            gain = int(rng.integers(0, 3))
        else:
            gain = int(rng.integers(1500, 4096))
        deviation = math.sqrt(max(gain, 1) * variance)
        x_i = points[n][0]
        x_q = points[n - 1][1]
        beats.append({"valid": 1, "first": 1 if n == 0 else 0, "chan": channel, "gain": gain,
                      "i": signals.clip(gain * x_i + rng.normal(0.0, deviation), 14),
                      "q": signals.clip(gain * x_q + rng.normal(0.0, deviation), 14)})
    beats.append({"eob": 1, "chan": channel})
    return beats


def full_pairs(rng, configuration, first_seq, count, estimate_delay=0, cell_delay=0):
    """Both pair sub-streams at full load; one sub-stream may start late."""
    lanes = Lanes()
    script = PairScript(PairSource(rng, configuration), lanes)
    script.both(first_seq, count, estimate_idle=estimate_delay, cell_idle=cell_delay)
    return lanes


# scenarios

def workload(rng, ring_period=RING_PERIOD):
    """Full load on both streams, twelve channels, a configuration update in mid-traffic."""
    driver = scenario_driver(ring_period)
    start(driver, BASE)
    lanes = Lanes()
    pairs = PairSource(rng, BASE)

    # cells lead by 40 pairs, then estimates lead by 12
    lanes.estimate.extend([None] * 80)
    for n in range(6700):
        beats = pairs.pair(seq_add(3000, n), n % 12)
        if n == 3300:
            lanes.cell.extend([None] * 104)
        lanes.cell.extend(beats[:2])
        lanes.estimate.extend(beats[2:])

    # twelve channels of two blocks each, every second block starting while the other channels are busy
    lanes.ret.extend(return_traffic(rng, BASE, [540 + 23 * channel for channel in range(12)],
                                    second_lengths=[380 + 11 * channel for channel in range(12)]))

    # update the configuration in mid-traffic
    for cycle in range(3000):
        driver.tick(*lanes.pop())
    load(driver, BASE_UPDATED, lanes)
    run(driver, lanes, extra=30)
    return driver


def workload_135(rng):
    """The workload with a ring_clk period of seven lines, for the power analysis of the 135 MHz grade.

    At the grade's core period of 7.407 ns, six lines would run ring_clk at 44.4 ns, faster than its
    20 MHz. Seven lines give 51.9 ns. The stimulus and its seed are the workload's.
    """
    return workload(rng, ring_period=7)


def pair_order(rng, depth=512):
    """Seq wrap, ties, either sub-stream first, and the lead limit of depth pairs both ways."""
    driver = scenario_driver(depth=depth)
    start(driver, BASE)
    lanes = Lanes()
    script = PairScript(PairSource(rng, BASE), lanes)
    driver.repeat_updates([BASE, OTHER])

    # cells run depth + 8 pairs before estimates start, so the first eight pairs are skipped
    script.cells(3990 - depth - 8, depth + 8)
    script.estimates(3990 - depth - 8, depth + 8, idle=2 * depth + 18)
    script.sync(4)

    # tie every pair across the wrap
    script.both(3990, 220)
    script.sync(4)
    seq = seq_add(3990, 220)

    # full-scale cells and estimates saturate the combined cells and the gain
    script.full_scale(seq, 48, rng)
    script.sync(4)
    seq = seq_add(seq, 48)

    # cells first by three pairs, then estimates first by five
    script.both(seq, 100, estimate_idle=6)
    script.sync(4)
    seq = seq_add(seq, 100)
    script.both(seq, 100, cell_idle=10)
    script.sync(4)
    seq = seq_add(seq, 100)

    # cells hold depth pairs against a half-written estimate pair
    script.estimate(seq, 0)
    script.cells(seq, depth, idle=1)
    script.lanes.estimate.extend([None] * (len(lanes.cell) - len(lanes.estimate)))

    # the oldest pair completes in the cycle of the overrunning beat
    script.estimate(seq, 1)
    script.cell(seq_add(seq, depth), 0)
    script.cell(seq_add(seq, depth), 1)
    script.estimates(seq_add(seq, 1), depth, idle=1)
    script.sync(4)
    seq = seq_add(seq, depth + 1)

    # estimates hold depth pairs against a half-written cell pair, which completes in the cycle of the
    # overrunning beat
    script.cell(seq, 0)
    script.estimates(seq, depth, idle=1)
    script.lanes.cell.extend([None] * (len(lanes.estimate) - len(lanes.cell)))
    script.cell(seq, 1)
    script.estimate(seq_add(seq, depth), 0)
    script.estimate(seq_add(seq, depth), 1)
    script.cells(seq_add(seq, 1), depth, idle=1)
    script.sync(4)
    seq = seq_add(seq, depth + 1)

    # estimates hold depth pairs against a finished cell pair
    script.estimates(seq, depth)
    script.estimate(seq_add(seq, depth), 0)
    script.estimate(seq_add(seq, depth), 1)
    script.cells(seq, depth + 1, idle=2 * depth + 6)
    script.sync(4)
    seq = seq_add(seq, depth + 1)

    # a gap of depth + 88 pairs on both restarts them, then estimates run depth + 8 pairs before cells
    # start
    gap = depth + 90
    script.both(seq, 2)
    script.together(seq_add(seq, gap), 0)
    script.sync(4)
    seq = seq_add(seq, gap + 98)
    script.estimates(seq, depth + 8)
    script.cells(seq, depth + 8, idle=2 * depth + 18)
    script.sync(4)
    seq = seq_add(seq, depth + 8)

    # the other sub-stream starts in the cycle in which the leader's index-0 beat of pair s + depth + 8
    # ends the start range at s + 8
    # Starting at s + 8, the other sub-stream has that pair skipped and completes the next depth. Starting
    # at s + 9, it completes every pair. Its first seq modulo 2 * depth is 0 or 2 * depth - 1, so that the
    # expiry test in the same cycle depends on each of its low bits.
    for leading, behind, late in (("cell", "estimate", 0), ("estimate", "cell", 0),
                                  ("cell", "estimate", 1), ("estimate", "cell", 1)):
        script.both(seq, 2)
        script.together(seq_add(seq, gap), 0)
        script.sync(4)
        seq = seq_add(seq, gap + 98)
        first = seq_add(seq, 8 + late)
        seq = seq_add(seq, ((2 * depth - 1 if late else 0) - first) % (2 * depth))
        getattr(script, leading + "s")(seq, depth + 8)
        getattr(script, leading)(seq_add(seq, depth + 8), 0)
        getattr(script, behind + "s")(seq_add(seq, 8 + late), depth + 1 - late, idle=2 * depth + 16)
        script.lanes.pad()
        getattr(script, leading)(seq_add(seq, depth + 8), 1)
        script.both(seq_add(seq, depth + 9), 10, **{behind + "_idle": 1})
        script.sync(4)
        seq = seq_add(seq, depth + 19)

    # settle with cells one pair ahead
    script.both(seq, 200, estimate_idle=2)
    script.sync(20)
    run(driver, lanes)
    driver.stop_updates()
    driver.wait_ring()
    driver.ticks(20)
    return driver


def pair_errors(rng, depth=512):
    """Every pair-stream error, each followed by an update whose load moves its flags into the next status.

    The gaps, widths and leads that test a limit follow the depth of the pair buffer.
    """
    driver = scenario_driver(depth=depth)
    start(driver, BASE)
    lanes = Lanes()
    script = PairScript(PairSource(rng, BASE), lanes)
    seq = 100

    # channel tags 12 to 15 with cells two pairs ahead
    script.both(seq, 10, estimate_idle=4)
    script.cell(seq_add(seq, 10), 0, chan=12)
    script.cell(seq_add(seq, 10), 1, chan=13)
    script.cell(seq_add(seq, 11), 0)
    script.cell(seq_add(seq, 11), 1, chan=14)
    script.cell(seq_add(seq, 12), 0, chan=15)
    script.cell(seq_add(seq, 12), 1)
    script.cells(seq_add(seq, 13), 10)
    script.estimates(seq_add(seq, 10), 13)
    script.check(driver)
    seq = seq_add(seq, 23)

    # cells skip three pairs
    script.cells(seq, 5)
    script.cells(seq_add(seq, 8), 10)
    script.estimates(seq, 18, idle=6)
    script.check(driver)
    seq = seq_add(seq, 18)

    # estimates skip two pairs
    script.estimates(seq, 5)
    script.estimates(seq_add(seq, 7), 10)
    script.cells(seq, 17, idle=8)
    script.check(driver)
    seq = seq_add(seq, 17)

    # cells drop an index-1 beat
    script.cells(seq, 4)
    script.cell(seq_add(seq, 4), 0)
    script.cells(seq_add(seq, 5), 6)
    script.estimates(seq, 11, idle=6)
    script.check(driver)
    seq = seq_add(seq, 11)

    # cells repeat an index-0 beat and send an index-1 beat of a later pair
    script.cells(seq, 3)
    script.cell(seq_add(seq, 3), 0)
    script.cell(seq_add(seq, 3), 0)
    script.cell(seq_add(seq, 3), 1)
    script.cell(seq_add(seq, 4), 0)
    script.cell(seq_add(seq, 6), 1)
    script.cells(seq_add(seq, 7), 5)
    script.estimates(seq, 12, idle=8)
    script.check(driver)
    seq = seq_add(seq, 12)

    # two separate cell gaps live at once
    script.cells(seq, 4)
    script.cells(seq_add(seq, 6), 5)
    script.cells(seq_add(seq, 14), 8)
    script.estimates(seq, 22, idle=40)
    script.check(driver)
    seq = seq_add(seq, 22)

    # a fifth live range restarts both sub-streams
    for n in range(5):
        script.cells(seq_add(seq, 3 * n), 2)
    script.cells(seq_add(seq, 15), 10)
    script.estimates(seq, 25, idle=60)
    script.check(driver)
    seq = seq_add(seq, 25)

    # a range that grows past depth - 1 restarts both sub-streams
    script.cells(seq, 3)
    script.cell(seq_add(seq, 303), 0)
    script.cell(seq_add(seq, depth + 41), 0)
    script.cell(seq_add(seq, depth + 41), 1)
    script.cells(seq_add(seq, depth + 42), 10)
    script.estimates(seq_add(seq, depth + 42), 10, idle=40)
    script.check(driver)
    seq = seq_add(seq, depth + 52)

    # a gap of depth + 88 pairs, estimates first, restarts both sub-streams
    script.both(seq, 10, cell_idle=2)
    script.both(seq_add(seq, depth + 98), 10)
    script.check(driver)
    seq = seq_add(seq, depth + 108)

    # a stall of 2,100 pairs on both sub-streams
    script.both(seq, 10, estimate_idle=4)
    script.sync(200)
    seq = seq_add(seq, 2110)
    script.both(seq, 30, estimate_idle=4)
    script.check(driver)
    seq = seq_add(seq, 30)

    # gaps just inside the restart limits on both sub-streams
    # Both sub-streams jump in the same cycle, so that each new range expires at once and the next gap
    # starts a range of its own.
    script.both(seq, 2)
    seq = seq_add(seq, 2)

    # index 1 of the pair depth - 2 ahead
    script.together(seq_add(seq, depth - 2), 1)
    seq = seq_add(seq, depth - 1)
    script.both(seq, 2)
    seq = seq_add(seq, 2)

    # index 0 of the pair depth - 1 ahead
    script.together(seq_add(seq, depth - 1), 0)
    script.together(seq_add(seq, depth - 1), 1)
    seq = seq_add(seq, depth)
    script.both(seq, 2)
    seq = seq_add(seq, 2)

    # the same two gaps after an index-0 beat
    script.together(seq, 0)
    script.together(seq_add(seq, depth - 2), 1)
    seq = seq_add(seq, depth - 1)
    script.both(seq, 2)
    seq = seq_add(seq, 2)
    script.together(seq, 0)
    script.together(seq_add(seq, depth - 1), 0)
    script.together(seq_add(seq, depth - 1), 1)
    seq = seq_add(seq, depth)
    script.both(seq, 4)
    script.check(driver)
    seq = seq_add(seq, 4)

    # gaps just outside the restart limits, one sub-stream at a time, each followed by a new start
    for half, index, jump in ((0, 1, depth - 1), (0, 0, depth), (1, 1, depth - 1), (1, 0, depth)):
        for jumping in ("cell", "estimate"):
            script.both(seq, 2)
            seq = seq_add(seq, 2)
            if half:
                script.together(seq, 0)
            getattr(script, jumping)(seq_add(seq, jump), index)
            script.sync()
            seq = seq_add(seq, jump + 2)
    script.both(seq, 4)
    script.check(driver)
    seq = seq_add(seq, 4)

    # index-0 beats of pairs that the other sub-stream skipped, one of them with a bad tag
    # None of them completes its side of the pair, so no SKIPPED flag is raised.
    script.both(seq, 2)
    seq = seq_add(seq, 2)

    # estimates skip a pair, cells send only its index 0
    script.estimate(seq_add(seq, 1), 0)
    script.estimate(seq_add(seq, 1), 1)
    script.estimates(seq_add(seq, 2), 2)
    script.idle(cell=6)
    script.cell(seq, 0)
    script.cells(seq_add(seq, 1), 3)
    script.sync()
    seq = seq_add(seq, 4)

    # cells skip a pair, estimates send only its index 0
    script.cell(seq_add(seq, 1), 0)
    script.cell(seq_add(seq, 1), 1)
    script.cells(seq_add(seq, 2), 2)
    script.idle(estimate=6)
    script.estimate(seq, 0)
    script.estimates(seq_add(seq, 1), 3)
    script.sync()
    seq = seq_add(seq, 4)

    # estimates skip a pair, cells send it with a bad tag on index 0
    script.estimate(seq_add(seq, 1), 0)
    script.estimate(seq_add(seq, 1), 1)
    script.estimates(seq_add(seq, 2), 2)
    script.idle(cell=6)
    script.cell(seq, 0, chan=12)
    script.cell(seq, 1)
    script.cells(seq_add(seq, 1), 3)
    script.sync()
    seq = seq_add(seq, 4)
    script.both(seq, 4)
    script.check(driver)
    seq = seq_add(seq, 4)

    # a skipped range in every slot, each one extended, with the other sub-stream behind
    # The sub-stream behind then completes every pair between the ranges and none inside them.
    for leading, behind in (("cell", "estimate"), ("estimate", "cell")):
        single = getattr(script, leading)
        pairs = getattr(script, leading + "s")
        pairs(seq, 1)

        # two index-1 gaps in a row
        single(seq_add(seq, 2), 1)
        single(seq_add(seq, 4), 1)
        pairs(seq_add(seq, 5), 1)

        # an index-0 gap, then an index-1 gap after the half pair
        single(seq_add(seq, 7), 0)
        single(seq_add(seq, 9), 1)
        pairs(seq_add(seq, 10), 1)

        # an index-0 gap, then a repeated index 0 one pair later
        single(seq_add(seq, 12), 0)
        single(seq_add(seq, 13), 0)
        single(seq_add(seq, 13), 1)
        pairs(seq_add(seq, 14), 1)

        # an index-1 gap, then an index-0 gap
        single(seq_add(seq, 16), 1)
        single(seq_add(seq, 18), 0)
        single(seq_add(seq, 18), 1)
        pairs(seq_add(seq, 19), 4)
        getattr(script, behind + "s")(seq, 23, idle=24)
        script.sync()
        seq = seq_add(seq, 23)
    script.both(seq, 4)
    script.check(driver)
    seq = seq_add(seq, 4)

    # skipped ranges next to the start range, which is never extended
    for leading, behind in (("cell", "estimate"), ("estimate", "cell")):
        single = getattr(script, leading)
        pairs = getattr(script, leading + "s")

        # restart both with a gap of depth + 88 pairs, and update, so that a merge into the start range shows
        # as a second restart in a status of its own
        script.both(seq, 2)
        script.together(seq_add(seq, depth + 90), 0)
        script.check(driver)
        seq = seq_add(seq, depth + 188)

        # start on an index-1 beat, then an index-1 gap right after the start range
        single(seq, 1)
        single(seq_add(seq, 2), 1)
        single(seq_add(seq, 4), 1)
        pairs(seq_add(seq, 5), 1)

        # two more ranges, the first one extended
        single(seq_add(seq, 7), 0)
        single(seq_add(seq, 8), 1)
        pairs(seq_add(seq, 9), 1)
        single(seq_add(seq, 11), 0)
        single(seq_add(seq, 11), 1)
        pairs(seq_add(seq, 12), 4)

        # start the other sub-stream two pairs below the start range's end
        getattr(script, behind + "s")(seq_add(seq, -2), 18, idle=24)
        script.both(seq_add(seq, 16), 4)
        script.check(driver)
        seq = seq_add(seq, 20)

    # the other sub-stream starts W - 1 pairs behind the leader's first pair, at the low end of the
    # leader's start range and at the far end of its DONE window
    # W is 1,024 at a depth of 512 and 1,536 at 1024. The start range takes its low six bits from the first
    # beat, here zero, and not from the frontier that the restart left behind.
    window = WINDOWS[depth]
    for leading, behind in (("cell", "estimate"), ("estimate", "cell")):
        count = 2
        while seq_add(seq, count) % 64 < 8:
            count += 1
        script.both(seq, count)
        seq = seq_add(seq, count)
        script.together(seq_add(seq, depth + 88), 0)
        script.sync()
        seq = seq_add(seq, depth + 188) & ~63
        getattr(script, leading + "s")(seq, 1)
        getattr(script, behind + "s")(seq_add(seq, 1 - window), 3, idle=2)
        script.sync()
        script.together(seq_add(seq, depth + 89), 0)
        script.sync()
        seq = seq_add(seq, depth + 188)
    script.both(seq, 4)
    script.check(driver)

    # estimates start 2,200 pairs ahead of the cells at a depth of 512, and 1,176 at 1024
    # The cells then lie outside the W numbers after the end of the estimates' start range. At 1024 the
    # estimates' first beat lies 1,175 past the cells' frontier, in FAR. No range expires, because neither
    # sub-stream has passed the other's, so the cells' gaps of 400 pairs merge and restart both sub-streams
    # instead of completing pair 2,000 from estimates never written.
    script.both(seq, 2)
    script.together(seq_add(seq, depth + 90), 0)
    script.check(driver)
    seq = seq_add(seq, depth + 188)
    script.cell(seq, 0)
    script.cell(seq, 1)
    script.idle(estimate=2)
    script.estimate(seq_add(seq, 3224 - 2 * depth), 1)
    script.idle(cell=1)
    for step in range(1, 6):
        script.cell(seq_add(seq, 400 * step), 0)
    script.cell(seq_add(seq, 2000), 1)
    script.check(driver)
    if depth == 1024:
        beyond_cases(driver, lanes, script)
        expiry_edge_cases(driver, lanes, script)
    shift_out_status(driver)
    return driver


def beyond_cases(driver, lanes, script):
    """Beats at 1024 pairs that lie FAR or BEYOND against the other sub-stream, each case with an update.

    At 1024 pairs a beat 1,536 to 2,559 numbers past the other sub-stream's frontier restarts both
    sub-streams. With a window of 2,048 the first case completed pair 2048 with the estimates of pair 0, and
    the second wrote and read address 0 on one edge.
    """
    # after rst_n, E (0, 0), then C (0, 2047), (1, 2047), (0, 2048), (1, 2048)
    # C's first beat restarts both. The estimates of pair 2048 then complete it with its own cells.
    align(driver, 0, lanes)
    core_reset_at(driver, driver.cycle, lanes)
    driver.ticks(4)
    load(driver, BASE, lanes)
    script.estimate(0, 0)
    script.idle(cell=1)
    script.cell(2047, 0)
    script.cell(2047, 1)
    script.cell(2048, 0)
    script.cell(2048, 1)
    lanes.pad()
    script.estimate(2048, 0)
    script.estimate(2048, 1)
    script.check(driver)

    # after rst_n, the first four beats above, then C (1, 2048) with E (0, 0) in one cycle
    align(driver, 0, lanes)
    core_reset_at(driver, driver.cycle, lanes)
    driver.ticks(4)
    load(driver, BASE, lanes)
    script.estimate(0, 0)
    script.idle(cell=1, estimate=3)
    script.cell(2047, 0)
    script.cell(2047, 1)
    script.cell(2048, 0)
    script.cell(2048, 1)
    script.estimate(0, 0)
    script.check(driver)

    # estimates start 1,536 past the cells' frontier, then cells start 2,559 past the estimates'
    seq = 300
    script.cells(seq, 2)
    script.idle(estimate=4)
    script.estimate(seq_add(seq, 2 + 1536), 0)
    script.check(driver)
    seq = 900
    script.estimates(seq, 2)
    script.idle(cell=4)
    script.cell(seq_add(seq, 2 + 2559), 1)
    script.check(driver)

    # estimates start 1,535 past the cells' frontier, an overrun that keeps both sub-streams
    seq = 1500
    script.cells(seq, 2)
    script.idle(estimate=4)
    script.estimate(seq_add(seq, 2 + 1535), 0)
    script.estimate(seq_add(seq, 2 + 1535), 1)
    script.check(driver)

    # restart both with gaps over 1023 pairs
    script.together(seq_add(seq, 2 + 1535 + 1100), 0)
    script.check(driver)

    # cells 1,000 ahead skip to 1,536 ahead of the estimates' half pair
    seq = 2200
    script.estimate(seq, 0)
    script.cells(seq, 1, idle=1)
    script.cells(seq_add(seq, 1000), 1)
    script.cell(seq_add(seq, 1536), 0)
    script.check(driver)

    # estimates 1,000 ahead skip with an index-1 beat to 2,023 ahead of the cells' half pair
    seq = 3300
    script.cell(seq, 0)
    script.estimates(seq, 1, idle=1)
    script.estimates(seq_add(seq, 1000), 1)
    script.estimate(seq_add(seq, 2023), 1)
    script.check(driver)

    # cells 1,000 ahead skip to 1,535 ahead, an overrun that moves their frontier to 1,536 ahead
    # The estimates' index-1 beat then lies at the far end of their DONE window and completes its pair.
    seq = 400
    script.estimate(seq, 0)
    script.cells(seq, 1, idle=1)
    script.cells(seq_add(seq, 1000), 1)
    script.cell(seq_add(seq, 1535), 0)
    script.cell(seq_add(seq, 1535), 1)
    lanes.pad()
    script.estimate(seq, 1)
    script.check(driver)

    # restart both with gaps over 1023 pairs
    script.together(seq_add(seq, 1536 + 1100), 0)
    script.check(driver)

    # cells run from the estimates' half pair to 1,535 pairs ahead of it, with an overrun at every index-0
    # beat from 1,024 ahead on, and their beat 1,536 ahead restarts both
    seq = 1000
    script.estimate(seq, 0)
    script.cells(seq, 1536, idle=1)
    script.cell(seq_add(seq, 1536), 0)
    script.check(driver)


def expiry_edge_cases(driver, lanes, script):
    """Start ranges that the other sub-stream has passed by 1,536 or 1,535 numbers, at 1024 pairs.

    A range counts as passed while the other sub-stream's frontier lies 1 to 1,536 numbers after its end.
    One passed by 1,536 stays and takes one of the four slots, so the fourth skip ahead of the other
    sub-stream restarts both. One passed by 1,535 expires, and the other sub-stream then completes the pairs
    between the four skips. The sub-stream behind starts at the edge, the leader's start range slides to it
    in the cycle of the other's first beat, or that first beat lies at the edge.
    """
    def skip_ahead(ahead, frontier):
        # one pair at each of frontier + 2, + 4, + 6 and + 8
        for step in range(1, 5):
            ahead(seq_add(frontier, 2 * step), 1)
        lanes.pad()

    # the sub-stream behind starts 1,536 or 1,535 pairs below the leader's frontier
    # At 1,535 the leader's index-1 beat in the next cycle, an overrun, moves its frontier one on. A start
    # range kept in the first cycle would then lie 1,536 behind it and stay. The second pair of the sub-stream
    # behind lies 701 pairs on, so that the range between expires at once.
    seq = 1700
    for lag in (1536, 1535):
        for leading, behind in (("estimate", "cell"), ("cell", "estimate")):
            getattr(script, leading + "s")(seq, 2)
            frontier = seq_add(seq, 2)
            if lag == 1535:
                getattr(script, leading)(frontier, 0)
            lanes.pad()
            getattr(script, behind + "s")(seq_add(frontier, -lag), 1)
            if lag == 1535:
                script.idle(**{leading: 1})
                getattr(script, leading)(frontier, 1)
            getattr(script, behind + "s")(seq_add(frontier, 701 - lag), 1)
            skip_ahead(getattr(script, behind + "s"), frontier)
            getattr(script, leading + "s")(seq_add(frontier, 1536 - lag), 10)
            script.check(driver)
            script.together(seq_add(frontier, 1100), 0)
            script.check(driver)
            seq = seq_add(seq, 1200)

    # the leader's start range slides to end 1,536 or 1,535 below the frontier of the other's first beat
    # The leader skips 999 pairs, so that its start range slides from its 1,025th pair on. The other
    # sub-stream's first beat lies 513 or 512 pairs past the leader's frontier, in AHEAD. At 1,535 its
    # index-1 beat follows in the next cycle.
    seq = 3000
    for lag in (1536, 1535):
        for leading, behind in (("cell", "estimate"), ("estimate", "cell")):
            ahead = getattr(script, leading + "s")
            ahead(seq, 1)
            ahead(seq_add(seq, 1000), 24)
            lanes.pad()
            frontier = seq_add(seq, lag + 1)
            getattr(script, leading)(seq_add(seq, 1024), 0)
            getattr(script, behind)(frontier, 0)
            getattr(script, leading)(seq_add(seq, 1024), 1)
            if lag == 1535:
                getattr(script, behind)(frontier, 1)
            skip_ahead(ahead, frontier)
            if lag == 1536:
                getattr(script, behind)(frontier, 1)
            getattr(script, behind + "s")(seq_add(frontier, 1), 9)
            script.check(driver)
            script.together(seq_add(frontier, 1100), 0)
            script.check(driver)
            seq = seq_add(seq, 2700)

    # the other sub-stream's first beat lies 1,536 or 1,535 numbers past the end of the leader's start range
    # The leader skips 599 pairs, so that its start range does not slide. The first beat lies 935 or 934
    # pairs past the leader's frontier, in AHEAD, and the other sub-stream then waits, so that the distance
    # holds for every cycle of the skips.
    seq = 1200
    for lag in (1536, 1535):
        for leading, behind in (("estimate", "cell"), ("cell", "estimate")):
            ahead = getattr(script, leading + "s")
            ahead(seq, 1)
            ahead(seq_add(seq, 600), 1)
            lanes.pad()
            frontier = seq_add(seq, lag)
            getattr(script, behind)(frontier, 0)
            lanes.pad()
            skip_ahead(ahead, frontier)
            getattr(script, behind)(frontier, 1)
            getattr(script, behind + "s")(seq_add(frontier, 1), 9)
            script.check(driver)
            script.together(seq_add(frontier, 1100), 0)
            script.check(driver)
            seq = seq_add(seq, 2700)


def ret_protocol(rng):
    """Short blocks and every return-stream protocol error, each followed by an update whose load moves its
    flags into the next status."""
    driver = scenario_driver()
    start(driver, BASE)
    lanes = Lanes()
    source = ReturnSource(rng, BASE, variances(BASE))

    # blocks of one and two cells, back to back and interleaved
    lanes.ret.extend(source.block(3, 1) + source.block(4, 2))
    lanes.ret.extend(interleave_blocks([source.block(5, 1), source.block(6, 2), source.block(7, 5)]))
    read_flags(driver, lanes)

    # a late end-of-block beat
    block = source.block(5, 4)
    other = source.block(6, 3)
    lanes.ret.extend(block[:4] + other[:3] + [block[4], other[3]])
    read_flags(driver, lanes)

    # a first cell while the block is open
    block = source.block(6, 6)
    again = source.block(6, 3)
    lanes.ret.extend(block[:3] + again)
    read_flags(driver, lanes)

    # a cell and an end beat with no open block
    lanes.ret.extend([dict(source.block(7, 2)[1]), None, {"eob": 1, "chan": 8}])
    read_flags(driver, lanes)

    # an end beat together with a cell
    block = source.block(9, 4)
    joined = dict(block[2])
    joined["eob"] = 1
    lanes.ret.extend(block[:2] + [joined] + block[3:])
    read_flags(driver, lanes)

    # channel tags 12 to 15
    block = source.block(10, 3)
    lanes.ret.extend([block[0], dict(block[1], chan=12), block[1], {"eob": 1, "chan": 13},
                      dict(block[2], first=1, chan=15), block[2], block[3], {"eob": 1, "chan": 14}])
    read_flags(driver, lanes)

    # cells at the ends of the gain and value ranges, with noise scales at the ends of theirs
    load(driver, EXTREME)
    limits = limit_cells()
    blocks = [extreme_block(rng, channel, 40, limits if BASE[channel][0] == 3 else []) for channel in range(12)]
    lanes.ret.extend(interleave_blocks(blocks))
    read_flags(driver, lanes)

    # full load with blocks of both short lengths among long ones
    lanes.ret.extend(interleave_blocks([source.block(channel, 1 + (channel % 3) * 40) for channel in range(12)]))
    read_flags(driver, lanes)
    shift_out_status(driver)
    return driver


def reset_core(rng):
    """rst_n alone in mid-traffic with estimates 300 pairs ahead, and around updates."""
    driver = scenario_driver()
    start(driver, BASE)
    lanes = full_pairs(rng, BASE, 1000, 5000, cell_delay=600)
    lanes.ret.extend(return_traffic(rng, BASE, [900 + 11 * channel for channel in range(12)]))

    # reset in mid-traffic, with beats in every cycle after it
    for cycle in range(1500):
        driver.tick(*lanes.pop())
    align(driver, 1, lanes)
    core_reset_at(driver, driver.cycle, lanes)
    restart_returns(driver, lanes, rng, BASE, 400)
    load(driver, BASE, lanes)

    # reset just before, during and after an update, each read by a confirming update
    for offset in (-10, -4, 1, 5):
        driver.ring_shift(configuration_word(OTHER if offset < 0 else BASE))
        driver.ring_update(2)
        edge = driver.update_line()
        core_reset_at(driver, edge + offset, lanes)
        restart_returns(driver, lanes, rng, BASE_UPDATED, 150)
        while driver.ring_busy():
            driver.tick(*lanes.pop())
        load(driver, BASE_UPDATED, lanes)
    for cycle in range(300):
        driver.tick(*lanes.pop())
    lanes.ret.clear()
    lanes.cell.clear()
    lanes.estimate.clear()
    driver.ticks(40)

    # reset with the cells 500 pairs ahead, then the cells pause while the estimates lead by 101 pairs
    # The estimates store all 601 pairs before the first cell, and every pair from the cells' first on
    # completes with no flag.
    align(driver, 0, lanes)
    core_reset_at(driver, driver.cycle, lanes)
    driver.ticks(4)
    load(driver, BASE, lanes)
    script = PairScript(PairSource(rng, BASE), lanes)
    first = 3300
    script.cells(first, 1000)
    script.estimates(first, 500, idle=1000)
    line = driver.cycle + 2000
    script.idle(cell=8 + 1202, estimate=8)
    script.cells(seq_add(first, 1000), 200)
    script.estimates(seq_add(first, 500), 800)
    tick_until(driver, line, lanes)
    if driver.ring_phase() == driver.ring_high:
        driver.tick(*lanes.pop())
    core_reset_at(driver, driver.cycle, lanes)
    load(driver, BASE, lanes)
    read_flags(driver, lanes)
    shift_out_status(driver)
    return driver


def reset_ring(rng):
    """ring_rst_n alone in mid-traffic, around each cycle of an update, and with ring_upd held high."""
    driver = scenario_driver()
    start(driver, BASE)
    lanes = full_pairs(rng, BASE, 2000, 9000, estimate_delay=10)
    lanes.ret.extend(return_traffic(rng, BASE, [1400] * 12))

    # reset while the chain shifts
    for cycle in range(200):
        driver.tick(*lanes.pop())
    driver.ring_shift(configuration_word(OTHER))
    align(driver, 0, lanes)
    ring_reset_at(driver, driver.cycle + 300, lanes)
    driver.ring_update(2)
    while driver.ring_busy():
        driver.tick(*lanes.pop())

    # reset at each line around the update edge where ring_rst_n may change, and once so that the
    # synchronized release comes two ring edges before the update edge
    configurations = [BASE, OTHER]
    period = driver.ring_period
    high = driver.ring_high
    offsets = (-5 * period - 2, *range(-high, 0), *range(period - high, period), 2 * period - high)
    for number, offset in enumerate(offsets):
        driver.ring_shift(configuration_word(configurations[number % 2]))
        driver.ring_update(2)
        edge = driver.update_line()
        ring_reset_at(driver, edge + offset, lanes)
        while driver.ring_busy():
            driver.tick(*lanes.pop())
        for cycle in range(30):
            driver.tick(*lanes.pop())

    # reset with ring_upd held high, then a plain update
    load(driver, BASE_UPDATED, lanes)
    align(driver, 0, lanes)
    ring_reset_at(driver, driver.cycle + driver.ring_period, lanes)
    for cycle in range(60):
        driver.tick(*lanes.pop())
    load(driver, OTHER, lanes)
    for cycle in range(60):
        driver.tick(*lanes.pop())
    lanes.ret.clear()
    lanes.cell.clear()
    lanes.estimate.clear()
    driver.ticks(40)
    return driver


def reset_both_case(rng):
    """Both resets together at their minimum lengths after traffic, from a random start."""
    driver = scenario_driver()
    start(driver, BASE, core_lines=2)
    lanes = full_pairs(rng, BASE, 500, 3000, estimate_delay=30)
    lanes.ret.extend(return_traffic(rng, BASE, [600] * 12))
    for cycle in range(1200):
        driver.tick(*lanes.pop())

    # both resets at minimum length, traffic in every cycle
    align(driver, 0, lanes)
    driver.rst_n = 0
    driver.ring_rst_n = 0
    driver.tick(*lanes.pop())
    driver.tick(*lanes.pop())
    driver.rst_n = 1
    restart_returns(driver, lanes, rng, OTHER, 500)
    for cycle in range(2 * driver.ring_period - 4):
        driver.tick(*lanes.pop())
    driver.ring_rst_n = 1
    for cycle in range(100):
        driver.tick(*lanes.pop())
    load(driver, OTHER, lanes)
    for cycle in range(600):
        driver.tick(*lanes.pop())

    # both resets again with rst_n ending last
    reset_both(driver, core_lines=15, ring_lines=2 * driver.ring_period, lanes=lanes)
    restart_returns(driver, lanes, rng, BASE, 300)
    load(driver, BASE, lanes)
    for cycle in range(400):
        driver.tick(*lanes.pop())
    lanes.ret.clear()
    lanes.cell.clear()
    lanes.estimate.clear()
    driver.ticks(40)
    return driver


def update_traffic(rng):
    """Updates with pairs and symbols in flight, flags raised around updates, each flag in one status."""
    driver = scenario_driver()
    start(driver, BASE)
    lanes = full_pairs(rng, BASE, 0, 7000, estimate_delay=10)
    lanes.ret.extend(return_traffic(rng, BASE, [1100] * 12))

    # updates that change MISO, constellation and noise scale in flight
    for configuration in (OTHER, BASE, BASE_UPDATED, OTHER):
        load(driver, configuration, lanes)
        for cycle in range(37):
            driver.tick(*lanes.pop())

    # raise the return flag before, between and after the status capture and the load
    bad_beat = {"eob": 1, "chan": 13}
    for offset in (-20, -5, 1, 2, 3, 6):
        driver.ring_shift(configuration_word(BASE))
        driver.ring_update(2)
        edge = driver.update_line()
        tick_until(driver, edge + offset, lanes)

        # keep an end beat right after its block's last cell
        if lanes.ret and lanes.ret[0] is not None and "eob" in lanes.ret[0]:
            driver.tick(*lanes.pop())
        lanes.ret.appendleft(bad_beat)
        while driver.ring_busy():
            driver.tick(*lanes.pop())

    # read the status twice with no new error
    load(driver, OTHER, lanes)
    load(driver, BASE, lanes)
    lanes.ret.clear()
    lanes.cell.clear()
    lanes.estimate.clear()
    driver.ticks(40)
    return driver


def stored_faults(rng, depth=512, first=200):
    """Stored seq numbers and data flipped in the pair SRAMs between a half's write and its read.

    The pairs run from seq first on, in a pair buffer of depth pairs.
    """
    driver = scenario_driver(depth=depth)
    start(driver, BASE)
    lanes = Lanes()
    script = PairScript(PairSource(rng, BASE), lanes)

    # P1 holds the stored seq in its bits 31:20
    def seq_bits(bits):
        return sum(1 << (20 + bit) for bit in bits)

    def play_through(stream, seq, index):
        """Play the lanes up to the given beat and return its line."""
        while True:
            beats = lanes.pop()
            line = driver.cycle
            driver.tick(*beats)
            beat = beats[0 if stream == "cell" else 1]
            if beat is not None and (beat["seq"], beat["idx"]) == (seq, index):
                return line

    def flip_on(line, memory, seq, flip):
        """Flip bits of the word of pair seq on the given line."""
        tick_until(driver, line, lanes)
        driver.corrupt(memory, seq % depth, flip)

    # A half is written at edge k+2 after its beat in cycle k, and the completing beat in cycle c reads at
    # edge c+2. A flip on line t acts between edges t and t+1, so it reaches the read for k+2 <= t <= c+1.
    seq = first

    # cells lead by six pairs; flips just after the index-0 write and just before the read
    script.both(seq, 24, estimate_idle=12)
    script.sync()
    target = seq_add(seq, 6)
    written = play_through("cell", target, 0) + 2
    flip_on(written, "sram_p1", target, seq_bits([0]))
    target = seq_add(seq, 12)
    play_through("cell", target, 0)
    completing = play_through("estimate", target, 1)
    flip_on(completing + 1, "sram_p1", target, seq_bits([11]))
    read_flags(driver, lanes)
    seq = seq_add(seq, 24)

    # estimates lead by five pairs; the index-1 cell follows its index 0 at once, so one line is open
    # The flipped bit is the lowest bit above the address, so the stored seq names another pair of the same
    # slot.
    script.both(seq, 16, cell_idle=10)
    script.sync()
    target = seq_add(seq, 9)
    written = play_through("cell", target, 0) + 2
    flip_on(written, "sram_p1", target, seq_bits([depth.bit_length() - 1]))
    read_flags(driver, lanes)
    seq = seq_add(seq, 16)

    # a tie completes the pair, with every stored seq bit flipped
    script.both(seq, 10)
    script.sync()
    target = seq_add(seq, 5)
    written = play_through("cell", target, 0) + 2
    flip_on(written, "sram_p1", target, seq_bits(range(12)))
    read_flags(driver, lanes)
    seq = seq_add(seq, 10)

    # flips that miss the read: one line before the write, which rewrites the seq, and one line after the
    # read, which has taken the word already
    script.both(seq, 20, estimate_idle=8)
    script.sync()
    target = seq_add(seq, 5)
    before = play_through("cell", target, 0) + 1
    flip_on(before, "sram_p1", target, seq_bits([3, 10]))
    target = seq_add(seq, 11)
    play_through("cell", target, 0)
    completing = play_through("estimate", target, 1)
    flip_on(completing + 2, "sram_p1", target, seq_bits([4]))
    read_flags(driver, lanes)
    seq = seq_add(seq, 20)

    # flipped data bits reach the combined cells unchecked: cell 0 in P0, cell 1 across P0 and P1, and
    # stored estimates of both carriers in E0, E1 and E2
    script.both(seq, 20, estimate_idle=8)
    script.sync()
    for offset, memory, flip in ((3, "sram_p0", 1 << 5), (6, "sram_p0", 1 << 27), (9, "sram_p1", 1 << 2)):
        target = seq_add(seq, offset)
        written = play_through("cell", target, 1) + 2
        flip_on(written, memory, target, flip)
    read_flags(driver, lanes)
    seq = seq_add(seq, 20)
    script.both(seq, 20, cell_idle=8)
    script.sync()
    for offset, memory, flip in ((3, "sram_e0", 1 << 30), (6, "sram_e1", (1 << 1) | (1 << 17)),
                                 (9, "sram_e2", 1 << 31)):
        target = seq_add(seq, offset)
        written = play_through("estimate", target, 1) + 2
        flip_on(written, memory, target, flip)
    read_flags(driver, lanes)
    shift_out_status(driver)
    return driver


def fault_case(rng, change=None, depth=512):
    """One stored seq flip that the model leaves out, for the testbench's bad inputs.

    The expected outputs show the pair combined and no SEQ flag. change edits the listed fault. The flip
    takes word 601 mod depth.
    """
    driver = scenario_driver(depth=depth)
    start(driver, BASE)
    lanes = Lanes()
    script = PairScript(PairSource(rng, BASE), lanes)
    script.both(600, 8, estimate_idle=6)
    script.sync()
    for cycle in range(10):
        driver.tick(*lanes.pop())
    driver.corrupt("sram_p1", 601 % depth, 1 << 20, modelled=False)
    read_flags(driver, lanes)
    shift_out_status(driver)
    if change is not None:
        driver.faults = [change(*fault) for fault in driver.faults]
    return driver


def stored_faults_unseen(rng):
    """Expected outputs without the flip that the fault list asks for."""
    return fault_case(rng)


def stored_faults_misnamed(rng):
    """A fault in an SRAM instance that the pair buffer does not have."""
    return fault_case(rng, lambda line, memory, address, flip: (line, "sram_p5", address, flip))


def stored_faults_unlisted(rng):
    """A fault listed one line after the line that marks it."""
    return fault_case(rng, lambda line, memory, address, flip: (line + 1, memory, address, flip))


def stored_faults_garbled(rng):
    """A fault list line that cannot be read."""
    return fault_case(rng, lambda line, memory, address, flip: (line, "sram p1", address, flip))


# 16-QAM symbols (y_I, g_I, y_Q, g_Q, constellation) with one component faded, in which the far point, the
# best column of the other half, is alone least among the points of the other value of one bit of the
# strong axis and decides that bit's LLR. One for each faded axis and faded gain 0, 1 and 2, in that order.
# In 16-QAM this needs the far column at p = 1 or -1, and the random faded blocks reach it in under 0.1 % of
# the bits. Found by drawing faded cells as faded_block does, at the base noise scale.
FADED_FAR_SYMBOLS = ((22, 0, 324, 2779, 1), (22, 1, 2086, 2868, 1), (-23, 2, 1493, 2994, 1),
                     (-1321, 1863, 18, 0, 1), (-270, 1863, 21, 1, 1), (1000, 2140, 24, 2, 1))


def deep_fade(rng):
    """Unequal gains with one component of about a third of the symbols faded, all four constellations.

    The noise is that of each channel's operating point at the mean gain; the strong components lie at
    gains of 1,500 to 4,095, and the faded cells at 0 to 2. The 16-QAM symbols above follow.
    """
    driver = scenario_driver()
    start(driver, BASE)
    lanes = Lanes()
    blocks = []
    for channel in range(12):
        m = BASE[channel][0]
        variance = channel_variance(m, OPERATING_SNR[m])
        blocks.append(faded_block(rng, channel, 300, m, variance, 0.35))
    lanes.ret.extend(interleave_blocks(blocks))
    read_flags(driver, lanes)

    # the far point deciding a 16-QAM bit
    lanes = Lanes()
    lanes.ret.extend(symbol_blocks(FADED_FAR_SYMBOLS))
    read_flags(driver, lanes)
    return driver



# Symbols (y_I, g_I, y_Q, g_Q, constellation) whose LLRs change when the division products of the center
# search are one step off: the first group when bit 11 of the low kappa product A_pq RT[7:0] reads 0, the
# second when 2^12 is added to the eta product. Both were found by searching a copied search_terms with the
# change made, over small unequal gains and values spread over each constellation's range.
KAPPA_PRODUCT_SYMBOLS = (
    (-40, 40, -4, 5, 2), (-8, 21, 53, 46, 3), (-28, 30, -1, 3, 2), (54, 36, 4, 3, 2), (3, 4, -26, 61, 1),
    (62, 40, 0, 1, 3), (42, 54, -5, 5, 2),
)
ETA_PRODUCT_SYMBOLS = ((0, 1, -30, 32, 2), (-49, 51, 4, 6, 1), (97, 61, 1, 1, 3))

# 256-QAM symbols at the noise scale 255 whose centre (13, 15) lies on the edge of a row: the 7-bit
# reciprocal reads A_qq a little low, so the row search rounds q*(13), just below 14, up to 15, with a
# residual near -2^12, and the columns 11 and 13 lie within one step of cost. Release 1.1 added them for a
# mutant of its lane unit; they keep a level move from the end of the residual's rounding range and a near
# tie of two columns in the vectors. Found by a search over gains and received values around these ties.
ROW_EDGE_SYMBOLS = ((1150, 1343, 3186, 2820, 3), (354, 403, 3212, 2839, 3), (729, 845, 3390, 2998, 3))

# the base configuration with channel 3, which carries the symbols above, at the largest noise scale
LARGEST_NOISE_SCALE = [(m, miso, 255 if channel == 3 else ns) for channel, (m, miso, ns) in enumerate(BASE)]

# 256-QAM symbols at the base noise scale 129 with the columns on Q, in which the row search's rounding of
# q* puts the centre's I level on the other side of 4 from the exact row minimum (4.0007 against 3.9876,
# 3.9990 against 4.0122, 3.9973 against 4.0121), so that the centre's residual lies near 2^12 or -2^12.
# Release 1.1 added them for a mutant of its lane unit.
ROW_SIDE_SYMBOLS = ((277, 1128, 994, 1027, 3), (395, 1154, -426, 767, 3), (252, 1027, 378, 382, 3))

# Symbols at the base noise scales in which the least cost of the columns p = 1 and 3 and that of p = 5
# and 7 are equal and even, or the second is one below an odd first. They catch the mutant of the
# configured draw that inverts bit 0 of the left cost in the comparison of dm_search's group 2 (columns 8
# to 11): it then takes p = 5 on the tie, or p = 3 where p = 5 costs one less, and the center moves to that
# column. Centers and moved centers: 64-QAM (3, 3) to (5, 1) at costs -3736 and -3736, and (-3, 5) to
# (-5, 3) at -11263 and -11264; 256-QAM (1, 3) to (3, 5) at -2210 and -2210, and (5, -15) to (3, -13) at
# -98413 and -98414.
COLUMN_TIE_SYMBOLS = ((257, 483, 1402, 3577, 2), (-2807, 4057, 516, 1059, 2), (486, 3592, 153, 500, 3),
                      (198, 550, -3666, 3483, 3))

# 16-QAM symbols received beyond the edge along the enumerated axis p, by noise scale of channel 1: of all
# sixteen column costs, formed past the edge too, the least lies at |p| = 7 to 15. On that side each column
# p = 5, 7, 9 and 11 costs less than the inside columns of its set of bit 1 (|p| = 3 for 5 and 11, |p| = 1
# for 7 and 9), so the LLR word changes when dm_sets takes any one of them as inside, as it does with bit 2
# of 1 << m stuck at 1 in that column's test. The gain of p is 350 to 539, or below 140 against 2,620 to
# 3,466. The first symbol of each noise scale has the columns on I, the second on Q, and each block's second
# symbol, the same with the axes swapped, changes too. Found by a search with a changed copy of the model.
OUTSIDE_COLUMN_SYMBOLS = (
    (138, ((1564, 509, 1038, 2916, 1), (832, 1636, -1620, 539, 1))),
    (40, ((-525, 110, -7460, 2947, 1), (-6865, 2620, 487, 98, 1))),
    (255, ((-985, 350, 734, 2707, 1), (-1248, 3466, 673, 139, 1))),
)


def with_noise_scale(channel, ns):
    """The base configuration with one channel at another noise scale."""
    return [(m, miso, ns if number == channel else scale) for number, (m, miso, scale) in enumerate(BASE)]


def symbol_blocks(symbols):
    """One two-cell block per symbol on channel m, which BASE sets to constellation m.

    Cell 0 carries y_I and g_I, cell 1 y_Q and g_Q, so the block's first symbol is the one given; its second
    is the same symbol with the axes swapped.
    """
    queues = {}
    for y_i, g_i, y_q, g_q, m in symbols:
        queues.setdefault(m, []).extend([
            {"valid": 1, "first": 1, "chan": m, "gain": g_i, "i": y_i, "q": y_i},
            {"valid": 1, "first": 0, "chan": m, "gain": g_q, "i": y_q, "q": y_q},
            {"eob": 1, "chan": m}])
    return interleave_blocks([queues[m] for m in sorted(queues)])


def mutant_cases(rng, depth=512):
    """Cases that catch single-bit changes which the other runs leave unseen.

    The estimate sub-stream's own fifth live range and its range wider than depth - 1, each of which restarts
    both sub-streams (pair_errors has them on the cell sub-stream), then the symbols above at the base noise
    scales and the row-edge group at the largest noise scale, a core reset with the estimates ahead, and last
    the 16-QAM symbols beyond the edge at their noise scales.
    """
    driver = scenario_driver(depth=depth)
    start(driver, BASE)
    lanes = Lanes()
    script = PairScript(PairSource(rng, BASE), lanes)
    seq = 100
    script.both(seq, 10, cell_idle=4)
    script.check(driver)
    seq = seq_add(seq, 10)

    # a fifth live range on the estimate sub-stream
    for n in range(5):
        script.estimates(seq_add(seq, 3 * n), 2)
    script.estimates(seq_add(seq, 15), 10)
    script.cells(seq, 25, idle=60)
    script.check(driver)
    seq = seq_add(seq, 25)

    # an estimate range that grows past depth - 1, while the cells follow within the lead limit
    script.estimates(seq, 3)
    script.estimate(seq_add(seq, 303), 0)
    script.cells(seq, 290, idle=8)
    script.sync()
    script.estimate(seq_add(seq, depth + 41), 0)
    script.estimate(seq_add(seq, depth + 41), 1)
    script.estimates(seq_add(seq, depth + 42), 10)
    script.cells(seq_add(seq, 290), depth - 238, idle=8)
    script.check(driver)

    # the symbols
    lanes = Lanes()
    lanes.ret.extend(symbol_blocks(KAPPA_PRODUCT_SYMBOLS + ETA_PRODUCT_SYMBOLS + ROW_SIDE_SYMBOLS
                                   + COLUMN_TIE_SYMBOLS))
    read_flags(driver, lanes)

    # the row-edge symbols at the noise scale 255
    load(driver, LARGEST_NOISE_SCALE)
    lanes = Lanes()
    lanes.ret.extend(symbol_blocks(ROW_EDGE_SYMBOLS))
    read_flags(driver, lanes, LARGEST_NOISE_SCALE)

    # a core reset with the estimates 200 pairs ahead, just below the seq wrap
    # The cells' frontier reads 0 after the reset, 96 past the end of the estimates' start range, so the
    # range would expire at once if the cells counted as started. It must stay live: the cells' pairs
    # 3800 to 3999, whose estimates were stored before the reset, are dropped with SKIPPED.
    lanes = Lanes()
    align(driver, 0, lanes)
    core_reset_at(driver, driver.cycle, lanes)
    driver.ticks(4)
    load(driver, BASE, lanes)
    script = PairScript(PairSource(rng, BASE), lanes)
    script.estimates(3600, 400)
    script.cells(3600, 200, idle=400)
    script.sync(20)
    run(driver, lanes)
    align(driver, 0, lanes)
    core_reset_at(driver, driver.cycle, lanes)
    driver.ticks(4)
    load(driver, BASE, lanes)
    script.estimates(4000, 100)
    script.cells(3800, 300, idle=20)
    script.check(driver)
    shift_out_status(driver)

    # the 16-QAM symbols beyond the edge, at three noise scales of channel 1
    # The base configuration is loaded already.
    for ns, symbols in OUTSIDE_COLUMN_SYMBOLS:
        configuration = with_noise_scale(1, ns)
        if configuration != BASE:
            load(driver, configuration)
        lanes = Lanes()
        lanes.ret.extend(symbol_blocks(symbols))
        read_flags(driver, lanes, configuration)
    return driver


# memory test

def lane_beats(lanes):
    return lanes.pop() if lanes is not None else (None, None, None)


def start_memory_test(driver, lanes=None, start_lines=2):
    """Raise mbist_start for start_lines lines; the test starts at the edge that ends the first."""
    assert driver.block.memory_test.test_edge is None
    driver.mbist_start = 1
    for line in range(start_lines):
        driver.tick(*lane_beats(lanes))
    driver.mbist_start = 0
    assert driver.block.memory_test.test_edge is not None


def memory_test(driver, lanes=None, extra=12):
    """A whole memory test from a start pulse to some lines after mbist_done."""
    start_memory_test(driver, lanes)
    while driver.block.memory_test.done != 1:
        driver.tick(*lane_beats(lanes))
    for line in range(extra):
        driver.tick(*lane_beats(lanes))


def traffic_after_reset(driver, rng, first_seq, pairs=400, block=120):
    """rst_n at its minimum length, the configuration loaded, then both streams compared bit for bit."""
    align(driver, 0)
    core_reset_at(driver, driver.cycle, Lanes())
    driver.ticks(4)
    load(driver, BASE)
    lanes = full_pairs(rng, BASE, first_seq, pairs, estimate_delay=20)
    lanes.ret.extend(return_traffic(rng, BASE, [block + 7 * channel for channel in range(12)]))
    run(driver, lanes, extra=40)


def mbist_clean(rng, depth=512):
    """A memory test of the fault-free macros after traffic, then rst_n and traffic."""
    driver = scenario_driver(depth=depth)
    start(driver, BASE)
    lanes = full_pairs(rng, BASE, 100, 300, estimate_delay=20)
    lanes.ret.extend(return_traffic(rng, BASE, [60] * 12))
    run(driver, lanes, extra=30)
    memory_test(driver)
    assert driver.block.memory_test.fail == [0] * len(mbist.MACROS)
    traffic_after_reset(driver, rng, 2000)
    return driver


def array_faults(rng):
    """For each macro, one fault of each kind, at drawn places and values, each seen by the test."""
    faults = []
    for macro in mbist.MACROS:
        for kind in mbist.FAULT_KINDS:
            address = int(rng.integers(0, mbist.WORDS - 1))
            bit = int(rng.integers(0, mbist.WORD_BITS - 1))
            value = int(rng.integers(0, 2))
            # A falling aggressor that sets the next word's bit to 1 is found only by element 5's read.
            if kind == mbist.MASK:
                value = 0
            elif kind == mbist.COUPLE_FALL:
                value = 1
            faults.append((macro, mbist.Fault(kind, address, bit, value)))
    return faults


def upper_array_faults(rng, depth=1024):
    """Faults for the macros of 1024 words, each seen by the test.

    One fault of each cell kind, the first in P0 and the last in E2, at a drawn word of the upper half, then
    in each macro an alias of two words that differ in address bit 9 alone, first words 0x000 and 0x200 of
    P0, then at drawn words.
    """
    faults = []
    for macro, kind in zip(mbist.MACROS, mbist.FAULT_KINDS):
        address = int(rng.integers(depth // 2, depth - 1))
        bit = int(rng.integers(0, mbist.WORD_BITS - 1))
        value = int(rng.integers(0, 2))
        if kind == mbist.MASK:
            value = 0
        elif kind == mbist.COUPLE_FALL:
            value = 1
        faults.append((macro, mbist.Fault(kind, address, bit, value, depth)))
    for macro in mbist.MACROS:
        address = 0 if macro == mbist.MACROS[0] else int(rng.integers(0, depth))
        faults.append((macro, mbist.Fault(mbist.ALIAS, address, 9, 0, depth)))
    return faults


def mbist_faults(rng, depth=512, faults=array_faults):
    """Each array fault alone in a test of its own; only its macro's flag rises, at the model's edge."""
    driver = scenario_driver(depth=depth)
    start(driver, BASE)
    for macro, fault in faults(rng):
        driver.array_fault(macro, fault)
        driver.ticks(6)
        memory_test(driver)
        flags = driver.block.memory_test.fail
        assert flags == [1 if name == macro else 0 for name in mbist.MACROS], (macro, fault, flags)
        driver.array_fault(macro, None)
        driver.ticks(6)
    traffic_after_reset(driver, rng, 3000, pairs=200, block=60)
    return driver


def mbist_reset(rng, depth=512):
    """rst_n during tests, a new test after it, a start during a test and a start held high."""
    driver = scenario_driver(depth=depth)
    start(driver, BASE)
    length = driver.block.memory_test.length

    # rst_n while a flag is set, before the BIST enables rise and in the last cycle before mbist_done
    # The start line k is placed so that rst_n falls on line k + offset, where ring_clk is low.
    driver.array_fault("sram_e1", mbist.Fault(mbist.STUCK, 3, 7, 1))
    driver.ticks(6)
    for offset in (9006, 2, length):
        align(driver, -offset % driver.ring_period)
        first = driver.cycle
        start_memory_test(driver)
        tick_until(driver, first + offset, Lanes())
        core_reset_at(driver, driver.cycle, Lanes())
        driver.ticks(6)
        if offset == 9006:
            driver.array_fault("sram_e1", None)
            driver.ticks(6)

    # a new test with a second start pulse inside it
    start_memory_test(driver)
    driver.ticks(5000)
    start_memory_test_ignored(driver)
    while driver.block.memory_test.done != 1:
        driver.tick()
    driver.ticks(12)

    # a start held high through a whole test and after it
    driver.mbist_start = 1
    driver.ticks(length + 300)
    driver.mbist_start = 0
    driver.ticks(12)

    # a start captured at the edge before the one where mbist_done rises is ignored; one captured at that
    # edge starts the next test at once
    for offset, taken in ((length - 1, False), (length, True)):
        start_memory_test(driver)
        while driver.block.memory_test.test_edge < offset - 1:
            driver.tick()
        driver.mbist_start = 1
        driver.tick()
        driver.mbist_start = 0
        driver.tick()
        if taken:
            assert driver.block.memory_test.test_edge == 1
            while driver.block.memory_test.done != 1:
                driver.tick()
        else:
            assert driver.block.memory_test.test_edge is None and driver.block.memory_test.done == 1
        driver.ticks(12)

    # a start held high across rst_n is not a rise
    driver.mbist_start = 1
    align(driver, 0)
    core_reset_at(driver, driver.cycle, Lanes())
    driver.ticks(12)
    assert driver.block.memory_test.test_edge is None
    driver.mbist_start = 0
    driver.ticks(6)

    # the first start after a release: rst_n rises on line r, start low on line r+1 and high on r+2
    align(driver, 0)
    core_reset_at(driver, driver.cycle, Lanes())
    driver.ticks(2)
    driver.mbist_start = 1
    driver.ticks(2)
    driver.mbist_start = 0
    assert driver.block.memory_test.test_edge is not None
    while driver.block.memory_test.done != 1:
        driver.tick()
    driver.ticks(12)
    traffic_after_reset(driver, rng, 1000)
    return driver


def start_memory_test_ignored(driver, start_lines=2):
    """A start pulse during a running test, which the controller ignores."""
    edge = driver.block.memory_test.test_edge
    driver.mbist_start = 1
    driver.ticks(start_lines)
    driver.mbist_start = 0
    assert driver.block.memory_test.test_edge == edge + start_lines


def mbist_traffic(rng, depth=512):
    """Both streams and ring updates during a test; after rst_n the streams are compared again."""
    driver = scenario_driver(depth=depth)
    start(driver, BASE)
    lanes = full_pairs(rng, BASE, 500, 9000, estimate_delay=30)
    lanes.ret.extend(return_traffic(rng, BASE, [1500] * 12))
    for cycle in range(600):
        driver.tick(*lanes.pop())
    driver.repeat_updates([BASE, OTHER])
    start_memory_test(driver, lanes)
    for cycle in range(6000):
        driver.tick(*lane_beats(lanes))
    driver.stop_updates()
    while driver.block.memory_test.done != 1:
        driver.tick(*lane_beats(lanes))
    driver.ticks(12)
    assert driver.block.memory_test.fail == [0] * len(mbist.MACROS)

    # rst_n in mid-traffic, then the streams with new return blocks
    while driver.ring_busy():
        driver.tick(*lanes.pop())
    align(driver, 1, lanes)
    core_reset_at(driver, driver.cycle, lanes)
    restart_returns(driver, lanes, rng, BASE, 200)
    load(driver, BASE, lanes)
    for cycle in range(1500):
        driver.tick(*lanes.pop())
    lanes.ret.clear()
    lanes.cell.clear()
    lanes.estimate.clear()
    driver.ticks(40)
    return driver


# word aliases put on during element 5 of the second background, where the test reads and never writes
# Each aliased word is even, so its partner is the next word, which element 5 reads after it. From element 6
# on, every write of the word under one mask is followed by the partner's own write under that mask before
# the partner is read, so the test never sees the alias. A write in element 5 would copy the word's
# checkerboard D(0) into the partner just before its read, and raise the macro's flag.
LATE_ALIASES = (("sram_p0", 256), ("sram_e2", 98))


def mbist_late_alias(rng):
    """A memory test with aliases put on in element 5 of background 1, which no flag may report."""
    driver = scenario_driver()
    start(driver, BASE)
    element_5 = (len(mbist.ELEMENTS) + 5) * mbist.ELEMENT_CYCLES
    start_memory_test(driver)
    while driver.block.memory_test.test_edge < element_5 + mbist.PERFORM_DELAY:
        driver.tick()
    for macro, address in LATE_ALIASES:
        driver.array_fault(macro, mbist.Fault(mbist.ALIAS, address, 0))
        driver.tick()
    while driver.block.memory_test.done != 1:
        driver.tick()
    driver.ticks(12)
    assert driver.block.memory_test.fail == [0] * len(mbist.MACROS)
    for macro, address in LATE_ALIASES:
        driver.array_fault(macro, None)
        driver.tick()
    driver.ticks(6)
    traffic_after_reset(driver, rng, 2000, pairs=200, block=60)
    return driver


def mbist_fault_moved(rng):
    """A stuck bit that the fault list puts on the next word of the one that the model tests.

    The testbench's SRAM model then fails the read two cycles later than the expected outputs show.
    """
    driver = scenario_driver()
    start(driver, BASE)
    driver.array_fault("sram_p1", mbist.Fault(mbist.STUCK, 200, 5, 1))
    driver.ticks(6)
    memory_test(driver)
    driver.faults = [(line, memory, kind, address + 1, bit, value)
                     for line, memory, kind, address, bit, value in driver.faults]
    return driver


# the 1024-pair derivative t2_comb_demap_pb1024
# The runs that depend on the depth, written by the model at 1024 pairs. The derivative's bench plays the
# other scenarios as they are, since the model gives the same outputs for them at either depth.

def pb1024_pair_order(rng):
    """pair_order at 1024 pairs: leads of 1024 and 1025, and a start range that slides 1032 pairs."""
    return pair_order(rng, depth=1024)


def pb1024_pair_errors(rng):
    """pair_errors at 1024 pairs: ranges wider than 1023, gaps at the restart limits of 1022 and 1023, beats
    in FAR and BEYOND of the other sub-stream, and start ranges at both sides of the expiry window's edge."""
    return pair_errors(rng, depth=1024)


def pb1024_mutant_cases(rng):
    """mutant_cases at 1024 pairs: the estimate range wider than 1023."""
    return mutant_cases(rng, depth=1024)


def pb1024_stored_faults(rng):
    """stored_faults at 1024 pairs from pair 712 on, whose words lie in the upper half of each SRAM."""
    return stored_faults(rng, depth=1024, first=712)


def pb1024_mbist_clean(rng):
    """mbist_clean over 1024 words."""
    return mbist_clean(rng, depth=1024)


def pb1024_mbist_faults(rng):
    """Memory tests over 1024 words, each with one fault in the upper half or an alias on address bit 9."""
    return mbist_faults(rng, depth=1024, faults=upper_array_faults)


def pb1024_mbist_reset(rng):
    """mbist_reset over 1024 words."""
    return mbist_reset(rng, depth=1024)


def pb1024_mbist_traffic(rng):
    """mbist_traffic over 1024 words."""
    return mbist_traffic(rng, depth=1024)


def pb1024_stored_faults_unseen(rng):
    """Expected outputs without a flip of word 0x259, which a 9-bit address would put on word 0x059."""
    return fault_case(rng, depth=1024)


def pb1024_mbist_alias_moved(rng):
    """An alias of words 0x000 and 0x200 in P1 that the fault list puts on address bit 8.

    The testbench's SRAM model then writes word 0x100, whose read in element 1 fails 512 cycles earlier than
    the expected outputs show.
    """
    driver = scenario_driver(depth=1024)
    start(driver, BASE)
    driver.array_fault("sram_p1", mbist.Fault(mbist.ALIAS, 0, 9, 0, 1024))
    driver.ticks(6)
    memory_test(driver)
    driver.faults = [(line, memory, kind, address, 8, value)
                     for line, memory, kind, address, bit, value in driver.faults]
    return driver


# LLRs at the ends of the range
# Channel c carries constellation c mod 4 at the noise scale 255, 128 or 45 (c / 4), so that each
# constellation has three scales.
SATURATION = [(channel % 4, 0, (255, 128, 45)[channel // 4]) for channel in range(12)]

# LLR values that every constellation, field and enumerated axis must show, with the number of symbols of each
SATURATION_VALUES = {-32: 2, -31: 1, 31: 1}


def saturation_symbols(rng, draws=200000):
    """Symbols (y_I, g_I, y_Q, g_Q, channel) whose LLRs reach the ends of the range in every field.

    Symbols are drawn over the whole input range, with gains often at 0 to 2 or 4,095, on a random channel
    of SATURATION. One is kept when, at the full clamp, it gives an LLR value of SATURATION_VALUES that its
    constellation, field and enumerated axis still lack, until each has as many as the table gives. The
    enumerated axis decides which of the LLR units forms the field, so each field comes from both.
    """
    wanted = {(m, field, on_i, value): count for m in range(4) for field in range(2 * numerics.BITS_PER_AXIS[m])
              for on_i in (True, False) for value, count in SATURATION_VALUES.items()}
    gains = (0, 1, 2, 4095)
    symbols = []
    for draw in range(draws):
        if not any(wanted.values()):
            return symbols
        channel = int(rng.integers(0, 12))
        m, miso, ns = SATURATION[channel]
        g_i = int(rng.choice(gains)) if rng.random() < 0.3 else int(rng.integers(0, 4096))
        g_q = int(rng.choice(gains)) if rng.random() < 0.3 else int(rng.integers(0, 4096))
        y_i = int(rng.integers(-8192, 8192))
        y_q = int(rng.integers(-8192, 8192))
        stages = numerics.demap_stages(y_i, g_i, y_q, g_q, m, ns, FULL_CLAMP)
        on_i = stages["terms"]["columns_on_i"]
        keys = [(m, field, on_i, value) for field, value in enumerate(stages["llr"])
                if wanted.get((m, field, on_i, value), 0) > 0]
        if keys:
            symbols.append((y_i, g_i, y_q, g_q, channel))
            for key in keys:
                wanted[key] -= 1
    missing = [key for key, count in wanted.items() if count > 0]
    raise RuntimeError(f"no symbols found in {draws} draws for (constellation, field, columns on I, LLR) {missing}")


def llr_saturation(rng):
    """LLRs at the ends of the range in every field of every constellation: -31 and 31, and the LLRs that the
    full clamp gives as -32, which are -31.

    Each symbol is a two-cell block on its channel, as symbol_blocks writes it, so that the block's second
    symbol has the axes swapped.
    """
    driver = scenario_driver()
    start(driver, SATURATION)
    lanes = Lanes()
    lanes.ret.extend(symbol_blocks(saturation_symbols(rng)))
    read_flags(driver, lanes, SATURATION)
    return driver


# Symbols (y_I, g_I, y_Q, g_Q, channel) in which the rounding of one narrowing of the demapper decides an LLR,
# with ROUNDING giving each channel's constellation and noise scale. Each symbol is a two-cell block, as
# symbol_blocks writes it, whose second symbol has the axes swapped.
# First the four symbols whose LLR the specification's narrowings were checked against: bit 0 of QPSK at the
# noise scale 157, where the mantissa of F = 9,366,306 rounds to 143 (e = 16, -4 truncated, -5 rounded);
# bit 0 of QPSK at 79, where t rounds (-6 and -5); bit 6 of 256-QAM at 170, where u rounds (8 and 9; the
# rounding of f alone gives 9 as well); and bit 7 of 256-QAM at 234, where r rounds (19 and 18).
ROUNDING = [(0, 0, 157), (0, 0, 79), (3, 0, 170), (3, 0, 234), (1, 0, 45), (1, 0, 200), (2, 0, 90), (2, 0, 255),
            (0, 0, 255), (3, 0, 255), (1, 0, 128), (2, 0, 160)]
ROUNDING_CHECKED_SYMBOLS = ((-292, 1045, -548, 565, 0), (-1818, 1890, 966, 3513, 1), (-232, 2343, 5, 26, 2),
                            (1565, 1786, -1264, 2618, 3))

# For each narrowing, symbols in which it alone decides an LLR: with that narrowing truncated and the others
# rounded the LLR differs, and it differs from the LLR with all four truncated too. Found by a search with a
# changed copy of the demapper over random points of each channel's constellation at random gains and noise.
# The residual r: LLRs of the other axis, over all four constellations and both enumerated axes.
ROUNDING_RESIDUAL_SYMBOLS = ((2402, 3808, 4112, 3577, 2), (-2194, 3433, 1046, 2894, 5), (811, 864, -2369, 4011, 7),
                             (-565, 3529, -1951, 3633, 0), (-1094, 1897, 1413, 1165, 2))
# The mantissa f without a carry, at e = 16, 17 and 18
ROUNDING_MANTISSA_SYMBOLS = ((2302, 3980, -593, 494, 3), (673, 2710, -1052, 3006, 6), (-787, 2097, -31, 1736, 6),
                            (-204, 2275, 2926, 2520, 0), (-294, 2743, -2931, 3241, 4))
# The mantissa f where F lies in [255.5 2^e0, 256 2^e0), so that f is 128 and e is e0 + 1: e = 16, 17 and 18,
# bits on either axis, among them a bit on the other axis with a negative difference at e = 16
ROUNDING_CARRY_SYMBOLS = ((-2612, 2938, -3555, 2576, 4), (2382, 2060, 400, 512, 9), (1674, 1375, -287, 2261, 8),
                          (217, 163, -573, 2972, 6), (-2488, 2278, 148, 2650, 5))
# t of a bit on the enumerated axis, among them E1 - E0 at exactly half a step at e = 18 (-1,074 with a shift
# of 2), at e = 16 and at e = 17
ROUNDING_DIFFERENCE_SYMBOLS = ((1181, 1998, -1151, 2546, 3), (-2965, 3680, -6, 540, 5), (297, 713, -1499, 1323, 2),
                               (807, 4010, 760, 3435, 1), (-65, 1633, 1414, 1636, 10))
# u of a bit on the other axis: positive differences at exactly half a step, which round up (1,998 at e = 18,
# 372 and 1,884 at e = 17), and negative differences beyond half a step, whose magnitude rounds up (-3,308
# and -3,436 at e = 16)
ROUNDING_MAGNITUDE_SYMBOLS = ((216, 390, -224, 3433, 7), (-810, 3462, 2341, 3404, 1), (-611, 546, 1743, 2846, 2),
                              (754, 756, -454, 606, 9), (1786, 984, 495, 1327, 10))
# A bit on the other axis whose negative difference lies at exactly half a step of u or of w: the magnitude
# takes the half down, so that the LLR is the one that a bit on the enumerated axis gives for the same
# difference, one step nearer 0 than with the magnitude rounded half up. u: -366 at e = 18, where bit 0 of the
# enumerated axis has the same difference and LLR, and -3,064 at e = 16. w: u f of 38,912 (-1,216 at e = 18),
# 30,720 (-1,280 at e = 17) and 14,336 (-4,096 at e = 14).
ROUNDING_NEGATIVE_HALF_SYMBOLS = ((-17, 16, 1367, 4094, 11), (566, 1362, -279, 385, 10),
                                  (-109, 2060, -528, 1973, 7), (1610, 2154, 2339, 2464, 11),
                                  (-395, 1269, -120, 1272, 4))
ROUNDING_SYMBOLS = (ROUNDING_CHECKED_SYMBOLS + ROUNDING_RESIDUAL_SYMBOLS + ROUNDING_MANTISSA_SYMBOLS
                    + ROUNDING_CARRY_SYMBOLS + ROUNDING_DIFFERENCE_SYMBOLS + ROUNDING_MAGNITUDE_SYMBOLS
                    + ROUNDING_NEGATIVE_HALF_SYMBOLS)


def channel_blocks(symbols):
    """One two-cell block per symbol (y_I, g_I, y_Q, g_Q, channel) on its channel, as symbol_blocks writes it."""
    queues = {}
    for y_i, g_i, y_q, g_q, channel in symbols:
        queues.setdefault(channel, []).extend([
            {"valid": 1, "first": 1, "chan": channel, "gain": g_i, "i": y_i, "q": y_i},
            {"valid": 1, "first": 0, "chan": channel, "gain": g_q, "i": y_q, "q": y_q},
            {"eob": 1, "chan": channel}])
    return interleave_blocks([queues[channel] for channel in sorted(queues)])


def rounding_cases(rng):
    """The symbols above, each the only symbol of its block, on the channels of ROUNDING."""
    driver = scenario_driver()
    start(driver, ROUNDING)
    lanes = Lanes()
    lanes.ret.extend(channel_blocks(ROUNDING_SYMBOLS))
    read_flags(driver, lanes, ROUNDING)
    return driver


# Offsets, in lines, of the swept events from the line of the update edge U: the status sample of that update
# is taken at the ring_clk edge of line U - 12, and the load at clk edge U + 3, which ends line U + 2. A beat in
# line k sets TAG or RET at edge k + 2.
FLAG_SWEEP = range(-16, 7)

# the reset configuration, whose chain shifts in few distinct lines
FLAG_CONFIGURATION = [(0, 0, 0)] * 12

# ring_clk edges from the assertion of a two-period ring reset to the last shift before the first update edge
# that the release allows: the reset falls before edge q - 1, the port rises between q and q + 1, the ring is
# released at edge q + 2 and takes the last shift at q + 3
RING_RESET_SHIFTS = 5


def flag_after_sample(rng):
    """Flag events swept one cycle at a time across an update's status sample and load.

    The estimates of 200 pairs are written first. Then, for each offset o of FLAG_SWEEP, two updates U1 and U2
    follow, each shifting the whole chain with FLAG_CONFIGURATION. Early in U1's shift, event A sets TAG (a cell
    beat with tag 12 that the order step accepts) and RET (an end beat with tag 12). Event B sets TAG (a beat
    with tag 13) and RET (an end beat with tag 13) in line U1 + o, and CELL_ORDER (a pair that skips one pair,
    with no event A) in line U1 + o - 2. U2's status shows A, and B where it came before U1's load; the status
    of the next offset's U1 shows B where it came at or after that load. The pairs of the tagged beats are
    dropped, and the pair after each skip is combined.

    Last, a ring reset after a load that took flags (design review, section Eleventh review, case 11-1): event
    A again early in an update's shift, whose load takes TAG and RET; then the next update's chain shifts in,
    and ring_rst_n is low for its minimum of two ring_clk periods such that the update edge is the first that
    the release allows, edge q + 4 with ring_rst_n rising between edges q and q + 1. The status synchronizers
    keep sampling during the reset, so that update shows TAG and RET, and the final update's status shows
    none.
    """
    driver = scenario_driver()
    start(driver, FLAG_CONFIGURATION)
    lanes = Lanes()
    script = PairScript(PairSource(rng, BASE), lanes)
    seq = 1000
    script.estimates(seq, 200)
    run(driver, lanes, extra=20)

    def play(beats):
        while driver.ring_busy() or beats:
            driver.tick(*beats.pop(driver.cycle, (None, None, None)))

    def status():
        chain = driver.block.ring.chain
        return {flag: chain[132 + flag] for flag in (FLAG_TAG, FLAG_CELL_ORDER, FLAG_RETURN)}

    late = {FLAG_TAG: 0, FLAG_CELL_ORDER: 0, FLAG_RETURN: 0}
    for offset in FLAG_SWEEP:
        driver.ring_shift(configuration_word(FLAG_CONFIGURATION))
        driver.ring_update(2)
        edge = driver.update_line()
        beats = {}
        early = driver.cycle + 12
        beats[early] = (script.beats(seq)[0] | {"chan": 12}, None, {"eob": 1, "chan": 12})
        beats[early + 1] = (script.beats(seq)[1], None, None)
        beats[edge + offset - 2] = (script.beats(seq_add(seq, 2))[0], None, None)
        beats[edge + offset - 1] = (script.beats(seq_add(seq, 2))[1], None, None)
        beats[edge + offset] = (script.beats(seq_add(seq, 3))[0] | {"chan": 13}, None, {"eob": 1, "chan": 13})
        beats[edge + offset + 1] = (script.beats(seq_add(seq, 3))[1], None, None)
        play(beats)

        # U1's status: the B events of the offset before that came at or after its U1's load
        assert status() == late, (offset, status(), late)
        assert any(entry[:2] == (edge + 3, "load") for entry in driver.block.history)

        # U2's status: A, and the B events before U1's load
        driver.ring_shift(configuration_word(FLAG_CONFIGURATION))
        driver.ring_update(2)
        driver.wait_ring()
        order_early = int(offset < 3)
        tag_early = int(offset + 2 < 3)
        assert status() == {FLAG_TAG: 1, FLAG_CELL_ORDER: order_early, FLAG_RETURN: 1}, (offset, status())
        late = {FLAG_TAG: 1 - tag_early, FLAG_CELL_ORDER: 1 - order_early, FLAG_RETURN: 1 - tag_early}
        seq = seq_add(seq, 4)

    # update A: its status shows the last offset's late events, and its load takes event A's TAG and RET
    driver.ring_shift(configuration_word(FLAG_CONFIGURATION))
    driver.ring_update(2)
    edge = driver.update_line()
    early = driver.cycle + 12
    play({early: (script.beats(seq)[0] | {"chan": 12}, None, {"eob": 1, "chan": 12}),
          early + 1: (script.beats(seq)[1], None, None)})
    assert status() == late, status()
    assert any(entry[:2] == (edge + 3, "load") for entry in driver.block.history)

    # update R at the first edge after a ring reset of two ring_clk periods: the reset falls on the low line
    # whose ring_clk edge takes the fifth last shift, so that the port rises between edges q and q + 1, edge
    # q + 3 takes the last shift with ring_upd low and q + 4 is the update edge
    driver.ring_shift(configuration_word(FLAG_CONFIGURATION))
    driver.ring_update(2)
    while len(driver.ring_queue) > RING_RESET_SHIFTS + 2 or driver.ring_phase() != 0:
        driver.tick()
    reset_line = driver.cycle
    edge = driver.update_line()
    assert edge == reset_line + driver.ring_high + (RING_RESET_SHIFTS * driver.ring_period)
    driver.ring_rst_n = 0
    driver.ticks(2 * driver.ring_period)
    driver.ring_rst_n = 1
    driver.wait_ring()
    driver.ticks(driver.ring_period)
    assert status() == {FLAG_TAG: 1, FLAG_CELL_ORDER: 0, FLAG_RETURN: 1}, status()
    assert driver.block.ring.chain[132 + 8] == 1
    assert any(entry[:2] == (edge + 3, "load") for entry in driver.block.history)

    # the final update shifts R's status out to ring_so, and its own status shows no flag
    driver.ring_shift(configuration_word(FLAG_CONFIGURATION))
    driver.ring_update(2)
    driver.wait_ring()
    assert status() == {FLAG_TAG: 0, FLAG_CELL_ORDER: 0, FLAG_RETURN: 0}, status()
    driver.ticks(6)
    driver.ring_shift(0, bits=9)
    driver.wait_ring()
    return driver


SCENARIOS = {
    "workload": workload,
    "pair_order": pair_order,
    "pair_errors": pair_errors,
    "ret_protocol": ret_protocol,
    "reset_core": reset_core,
    "reset_ring": reset_ring,
    "reset_both": reset_both_case,
    "update_traffic": update_traffic,
    "deep_fade": deep_fade,
    "stored_faults": stored_faults,
    "mutant_cases": mutant_cases,
    "mbist_clean": mbist_clean,
    "mbist_faults": mbist_faults,
    "mbist_reset": mbist_reset,
    "mbist_traffic": mbist_traffic,
    "workload_135": workload_135,
    "llr_saturation": llr_saturation,
    "mbist_late_alias": mbist_late_alias,
    "rounding_cases": rounding_cases,
    "flag_after_sample": flag_after_sample,
}

# bad inputs that the testbench must fail on
# llr_saturation_full is llr_saturation written at the full clamp: its expected LLRs of -32 lie outside the
# range [-31, 31] that the testbench checks, on an RTL without the symmetric clamp.
BAD_SCENARIOS = {
    "stored_faults_unseen": stored_faults_unseen,
    "stored_faults_misnamed": stored_faults_misnamed,
    "stored_faults_unlisted": stored_faults_unlisted,
    "stored_faults_garbled": stored_faults_garbled,
    "mbist_fault_moved": mbist_fault_moved,
    "llr_saturation_full": llr_saturation,
}


PB1024_SCENARIOS = {
    "pb1024_pair_order": pb1024_pair_order,
    "pb1024_pair_errors": pb1024_pair_errors,
    "pb1024_mutant_cases": pb1024_mutant_cases,
    "pb1024_stored_faults": pb1024_stored_faults,
    "pb1024_mbist_clean": pb1024_mbist_clean,
    "pb1024_mbist_faults": pb1024_mbist_faults,
    "pb1024_mbist_reset": pb1024_mbist_reset,
    "pb1024_mbist_traffic": pb1024_mbist_traffic,
}

PB1024_BAD_SCENARIOS = {
    "pb1024_stored_faults_unseen": pb1024_stored_faults_unseen,
    "pb1024_mbist_alias_moved": pb1024_mbist_alias_moved,
}

# scenarios that run another one's stimulus with its seed
SEED_OF = {"workload_135": "workload", "llr_saturation_full": "llr_saturation"}

# LLR clamp of each scenario that is not written at the symmetric clamp
CLAMP_OF = {"llr_saturation_full": FULL_CLAMP}

# the seed of each list's first entry
SEED_BASES = ((SCENARIOS, 1000), (BAD_SCENARIOS, 2000), (PB1024_SCENARIOS, 3000), (PB1024_BAD_SCENARIOS, 4000))

# seeds that do not follow a scenario's place in its list
SEEDS = {"llr_saturation": 5012, "mbist_late_alias": 5013}


def seed_of(name):
    """The fixed seed of a scenario: its own, or that of the scenario whose stimulus it runs."""
    seed_name = SEED_OF.get(name, name)
    if seed_name in SEEDS:
        return SEEDS[seed_name]
    return next(base + list(scenarios).index(seed_name) for scenarios, base in SEED_BASES if seed_name in scenarios)


def generate(name, clamp=None):
    """Run one scenario or bad input with its fixed seed, at its own LLR clamp or the one given."""
    global scenario_clamp
    function = next((scenarios[name] for scenarios, base in SEED_BASES if name in scenarios), None)
    if function is None:
        raise KeyError(f"no scenario {name}")
    clamp = CLAMP_OF.get(name, DEFAULT_CLAMP) if clamp is None else clamp
    numerics.llr_lowest(clamp)
    scenario_clamp = clamp
    try:
        return function(np.random.default_rng(seed_of(name)))
    finally:
        scenario_clamp = DEFAULT_CLAMP


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("names", nargs="*", help="scenarios to write (default: all)")
    parser.add_argument("--out", default=str(CASES), help="output folder")
    parser.add_argument("--clamp", choices=tuple(LLR_LOWEST),
                        help="LLR clamp of the model for every scenario written, in place of each one's own: "
                             "symmetric for [-31, 31], full for [-32, 31] (only with --out to another folder)")
    arguments = parser.parse_args()
    names = arguments.names or [name for scenarios, base in SEED_BASES for name in scenarios]
    out = pathlib.Path(arguments.out)
    if arguments.clamp is not None and out.resolve() == CASES.resolve():
        parser.error(f"--clamp writes to another folder than {CASES}, whose files keep each scenario's own clamp")
    out.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in names:
        print(f"writing {name} ...", flush=True)
        driver = generate(name, arguments.clamp)
        driver.write(out / f"{name}.vec", out / f"{name}.len")
        total += driver.cycle
        print(f"  {name}: {driver.cycle} cycles", flush=True)
    print(f"wrote {len(names)} scenarios, {total} cycles in all")


if __name__ == "__main__":
    main()
