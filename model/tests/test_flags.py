# Flags and the status: every event shows in exactly one status, and no status shows an event that did not happen
import numpy as np
import pytest

from t2model.pairbuffer import FLAG_RETURN, FLAG_TAG
from t2model.ring import STATUS_LOW
from t2model.vectors import Driver, configuration_word

CONFIGURATION = [(0, 0, 100)] * 12

# A beat in line k sets its flag at clk edge k + 2. An update edge in line U is the ring_clk edge that loads the
# status, and the core loads at clk edge U + 3 with ring_clk edges on clk falling edges, six lines a period.
EVENT_DELAY = 2
LOAD_DELAY = 3


def started_driver():
    driver = Driver()
    driver.rst_n = 0
    driver.ring_rst_n = 0
    driver.ticks(12)
    driver.rst_n = 1
    driver.ring_rst_n = 1
    driver.ticks(6)
    return driver


def run_random_updates(seed, updates=14):
    """Updates at random gaps with RET events at random lines, many of them near a status sample or a load.

    Returns the event edges, the update lines and each update's status bit of RET.
    """
    rng = np.random.default_rng(seed)
    driver = started_driver()
    events = []
    update_lines = []
    statuses = []
    for number in range(updates):
        driver.ring_shift(configuration_word(CONFIGURATION))
        driver.ring_update(int(rng.integers(2, 4)))
        update = driver.update_line()
        update_lines.append(update)
        plan = set()
        for event in range(int(rng.integers(0, 4))):
            if rng.random() < 0.8:
                plan.add(update + int(rng.integers(-24, 13)))
            else:
                plan.add(int(rng.integers(driver.cycle, update + 13)))
        while driver.ring_busy() or plan or driver.cycle <= update:
            line = driver.cycle
            beat = None
            if line in plan:
                plan.discard(line)
                beat = {"eob": 1, "chan": int(rng.integers(12, 16))}
                events.append(line + EVENT_DELAY)
            driver.tick(ret=beat)
            if line == update:
                statuses.append(driver.block.ring.chain[STATUS_LOW + FLAG_RETURN])
        driver.ticks(int(rng.integers(0, 20)))
    return events, update_lines, statuses


@pytest.mark.parametrize("seed", range(12))
def test_every_event_shows_in_exactly_one_later_status(seed):
    events, update_lines, statuses = run_random_updates(seed)
    loads = [line + LOAD_DELAY for line in update_lines]

    # update n + 1 shows the events from load n - 1 (or the reset) up to the edge before load n
    for n in range(len(loads) - 1):
        low = loads[n - 1] if n > 0 else 0
        shown = [event for event in events if low <= event < loads[n]]
        assert statuses[n + 1] == (1 if shown else 0), (n, shown)

    # the first update shows nothing, since no load came before it
    assert statuses[0] == 0

    # each event before the second last load falls in exactly one such interval, whose status shows it
    for event in events:
        if event >= loads[-2]:
            continue
        windows = [n for n in range(len(loads) - 1) if (loads[n - 1] if n > 0 else 0) <= event < loads[n]]
        assert len(windows) == 1
        assert statuses[windows[0] + 1] == 1
    assert len([event for event in events if event < loads[-2]]) >= 5


def test_event_in_the_load_cycle_counts_to_the_next_status():
    """An event at the load edge itself goes into the next status, one at the edge before into this one."""
    for offset, shows_first in ((LOAD_DELAY - EVENT_DELAY, False), (LOAD_DELAY - EVENT_DELAY - 1, True)):
        driver = started_driver()
        statuses = []
        for number in range(3):
            driver.ring_shift(configuration_word(CONFIGURATION))
            driver.ring_update(2)
            update = driver.update_line()
            while driver.cycle <= update or driver.ring_busy():
                line = driver.cycle
                beat = {"eob": 1, "chan": 13} if number == 0 and line == update + offset else None
                driver.tick(ret=beat)
                if line == update:
                    statuses.append(driver.block.ring.chain[STATUS_LOW + FLAG_RETURN])
        assert statuses == ([0, 1, 0] if shows_first else [0, 0, 1])


def test_load_moves_the_flags_into_the_status_flags():
    """At a load the flags go into the status flags and restart from the cycle's events; the status flags hold
    until the next load, whatever the flags do."""
    driver = started_driver()
    block = driver.block
    block.flags = [0] * 8
    block.flags[FLAG_TAG] = 1
    block.update_configuration(1, {FLAG_RETURN})
    assert block.status_flags[FLAG_TAG] == 1 and block.status_flags[FLAG_RETURN] == 0
    assert block.flags[FLAG_TAG] == 0 and block.flags[FLAG_RETURN] == 1
    block.update_configuration(0, {FLAG_TAG})
    assert block.status_flags[FLAG_TAG] == 1 and block.status_flags[FLAG_RETURN] == 0
    assert block.flags[FLAG_TAG] == 1 and block.flags[FLAG_RETURN] == 1
    assert block.status()[:8] == block.status_flags
    assert block.status()[8] == block.configured == 1


def test_unknown_load_merges_both_outcomes():
    driver = started_driver()
    block = driver.block
    block.flags = [0] * 8
    block.flags[FLAG_TAG] = 1
    block.status_flags = [0] * 8
    block.update_configuration(None, {FLAG_RETURN})
    # the status flag of TAG is 1 after a load and 0 without, the flag of TAG 0 after a load and 1 without
    assert block.status_flags[FLAG_TAG] is None
    assert block.flags[FLAG_TAG] is None
    # RET is set either way, and its status flag is 0 either way
    assert block.flags[FLAG_RETURN] == 1
    assert block.status_flags[FLAG_RETURN] == 0


def test_update_at_the_first_edge_after_a_ring_reset_shows_the_held_status():
    """The status synchronizers have no reset and sample the core's status during a ring reset, so an update at
    the first edge that a ring reset of two ring_clk periods allows (edge q + 4, with ring_rst_n rising
    between edges q and q + 1) loads the status flags that the core holds, and no flag is lost."""
    driver = started_driver()
    driver.tick(ret={"eob": 1, "chan": 13})
    driver.ticks(6)

    # update A's load takes RET into the status flags
    driver.ring_shift(configuration_word(CONFIGURATION))
    driver.ring_update(2)
    driver.wait_ring()
    driver.ticks(6)
    assert driver.block.status_flags[FLAG_RETURN] == 1

    # update R: ring_rst_n low for two periods from the low line whose edge takes the fifth last shift
    driver.ring_shift(configuration_word(CONFIGURATION))
    driver.ring_update(2)
    while len(driver.ring_queue) > 7 or driver.ring_phase() != 0:
        driver.tick()
    reset_line = driver.cycle
    update = driver.update_line()
    assert update == reset_line + 5 * driver.ring_period + driver.ring_high
    driver.ring_rst_n = 0
    driver.ticks(2 * driver.ring_period)
    driver.ring_rst_n = 1
    while driver.cycle <= update:
        driver.tick()
    assert driver.block.ring.chain[STATUS_LOW + FLAG_RETURN] == 1
    assert driver.block.ring.chain[STATUS_LOW + 8] == 1
    driver.wait_ring()
    driver.ticks(6)
    assert any(entry[:2] == (update + LOAD_DELAY, "load") for entry in driver.block.history)

    # the update after R shows no flag: R's load took none
    driver.ring_shift(configuration_word(CONFIGURATION))
    driver.ring_update(2)
    driver.wait_ring()
    assert driver.block.ring.chain[STATUS_LOW + FLAG_RETURN] == 0
    assert driver.block.ring.chain[STATUS_LOW + 8] == 1
