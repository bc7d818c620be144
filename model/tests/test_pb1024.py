# Pair buffer of 1024 pairs
import pathlib
import random
import sys

import pytest

from t2model import mbist, pairbuffer
from t2model.command import main, read_flips, read_vectors, run_model
from t2model.mbist import Fault, run_test
from t2model.pairbuffer import (FLAG_CELL_ORDER, FLAG_ESTIMATE_ORDER, FLAG_OVERRUN, FLAG_RESTART, FLAG_SKIPPED,
                                PairBuffer, SubStream, add_range, order_step)
from t2model.vectors import INPUT_FIELDS, OUTPUT_FIELDS, Driver, configuration_word, expand, ring_high

MODEL = pathlib.Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"
PB1024_SCENARIOS = ("pb1024_pair_order", "pb1024_pair_errors", "pb1024_mutant_cases", "pb1024_stored_faults",
                    "pb1024_mbist_clean", "pb1024_mbist_faults", "pb1024_mbist_reset", "pb1024_mbist_traffic")
PB1024_BAD_SCENARIOS = ("pb1024_stored_faults_unseen", "pb1024_mbist_alias_moved")
SHARED = ("workload", "ret_protocol", "reset_core", "reset_ring", "reset_both", "update_traffic", "deep_fade",
          "stored_faults", "rounding_cases", "flag_after_sample", "llr_saturation")

sys.path.insert(0, str(MODEL))
import gen_vectors  # noqa: E402

MISO_ON = [(1, 1, 100)] * 12


def field(word, fields, name):
    position = 0
    for field_name, width in fields:
        if field_name == name:
            return (word >> position) & ((1 << width) - 1)
        position += width
    raise KeyError(name)


def started(depth):
    """Driver after both resets and one whole-chain update."""
    driver = Driver(depth=depth)
    driver.rst_n = 0
    driver.ring_rst_n = 0
    driver.ticks(12)
    driver.rst_n = 1
    driver.ring_rst_n = 1
    driver.ticks(6)
    driver.ring_shift(configuration_word(MISO_ON))
    driver.ring_update(2)
    driver.wait_ring()
    driver.ticks(6)
    return driver


def numbered_pair(seq, chan=3):
    """A pair whose values follow its seq, so that a pair combined from another's half shows."""
    cells = ({"idx": 0, "seq": seq, "chan": chan, "i": seq % 1500 - 750, "q": -120},
             {"idx": 1, "seq": seq, "chan": chan, "i": -40, "q": (3 * seq) % 1500 - 750})
    estimates = tuple({"idx": index, "seq": seq, "h1_i": seq % 2000 - 1000, "h1_q": 90, "h2_i": -220,
                       "h2_q": (7 * seq + index) % 2000 - 1000} for index in range(2))
    return cells, estimates


def completed_pairs(log):
    """Seq and values of each completed pair, from its two output beats."""
    beats = [out for out in log if out["cmb_valid"]]
    assert [out["cmb_idx"] for out in beats] == [0, 1] * (len(beats) // 2)
    return {first["cmb_seq"]: [(out["cmb_i"], out["cmb_q"], out["cmb_gain"]) for out in (first, second)]
            for first, second in zip(beats[0::2], beats[1::2])}


def stream_at(depth, frontier, half=0):
    stream = SubStream("C", depth)
    stream.started = True
    stream.frontier = frontier
    stream.half = half
    return stream


# rules of the interface specification, section Pair stream, at either depth

@pytest.mark.parametrize("depth, lead, region", [
    (512, 0, "AHEAD"), (512, 511, "AHEAD"), (512, 512, "FAR"), (512, 3071, "FAR"), (512, 3072, "DONE"),
    (512, 4095, "DONE"),
    (1024, 0, "AHEAD"), (1024, 1023, "AHEAD"), (1024, 1024, "FAR"), (1024, 1535, "FAR"), (1024, 1536, "BEYOND"),
    (1024, 2559, "BEYOND"), (1024, 2560, "DONE"), (1024, 4095, "DONE"),
])
def test_region_edges_follow_the_depth(depth, lead, region):
    # lead is (s - f_Y) mod 4096
    for frontier in (100, 4000):
        assert stream_at(depth, frontier).region((frontier + lead) % 4096) == region


@pytest.mark.parametrize("depth, widths", [
    (512, {"AHEAD": 512, "FAR": 2560, "DONE": 1024}),
    (1024, {"AHEAD": 1024, "FAR": 512, "BEYOND": 1024, "DONE": 1536}),
])
def test_region_widths_follow_the_depth(depth, widths):
    # at 512 no beat lies in BEYOND
    stream = stream_at(depth, 3000)
    counts = {}
    for s in range(4096):
        region = stream.region(s)
        counts[region] = counts.get(region, 0) + 1
    assert counts == widths
    assert {SubStream("E", depth).region(s) for s in range(4096)} == {"AHEAD"}


@pytest.mark.parametrize("depth", (512, 1024))
def test_order_step_limits_follow_the_depth(depth):
    f = 3000

    # half 0: index 0 up to depth - 1 ahead, index 1 up to depth - 2
    assert order_step(stream_at(depth, f), 0, (f + depth - 1) % 4096)[0] == "accept0"
    assert order_step(stream_at(depth, f), 0, (f + depth) % 4096)[0] == "restart"
    assert order_step(stream_at(depth, f), 1, (f + depth - 2) % 4096)[0] == "drop"
    assert order_step(stream_at(depth, f), 1, (f + depth - 1) % 4096)[0] == "restart"

    # half 1: the same limits
    assert order_step(stream_at(depth, f, 1), 0, (f + depth - 1) % 4096)[0] == "accept0"
    assert order_step(stream_at(depth, f, 1), 0, (f + depth) % 4096)[0] == "restart"
    assert order_step(stream_at(depth, f, 1), 1, (f + depth - 2) % 4096)[0] == "drop"
    assert order_step(stream_at(depth, f, 1), 1, (f + depth - 1) % 4096)[0] == "restart"


@pytest.mark.parametrize("depth, window", [(512, 1024), (1024, 1536)])
def test_start_range_reaches_the_window_back(depth, window):
    kind, after, order_error, new_range = order_step(SubStream("E", depth), 0, 100)
    assert after.ranges == [((100 - window) % 4096, 99, True)]
    kind, after, order_error, new_range = order_step(SubStream("E", depth), 1, 100)
    assert after.ranges == [((100 - window) % 4096, 100, True)]


@pytest.mark.parametrize("depth", (512, 1024))
def test_ranges_wider_than_depth_minus_1_restart(depth):
    assert add_range([], 10, 10 + depth - 2, depth) == [(10, 10 + depth - 2, False)]
    assert add_range([], 10, 10 + depth - 1, depth) is None
    ranges = add_range([], 10, 20, depth)
    assert add_range(ranges, 21, 10 + depth - 2, depth) == [(10, 10 + depth - 2, False)]
    assert add_range(ranges, 21, 10 + depth - 1, depth) is None


def test_depth_other_than_512_or_1024_is_refused():
    with pytest.raises(ValueError):
        Driver(depth=2048)


# the block at 1024 pairs

def lead_case(count, half_pair):
    """Cells run count pairs ahead of estimates that stop at pair 0 (half-written or not)."""
    driver = started(1024)
    if half_pair:
        driver.tick(estimate=numbered_pair(0)[1][0])
    for seq in range(count):
        cells, estimates = numbered_pair(seq)
        driver.tick(cell=cells[0])
        driver.tick(cell=cells[1])
    driver.ticks(3)
    return driver


def test_lead_of_1024_is_accepted_and_1025_overruns():
    driver = lead_case(1024, half_pair=True)
    assert driver.block.flags[FLAG_OVERRUN] == 0
    driver.tick(cell=numbered_pair(1024)[0][0])
    driver.ticks(2)
    assert driver.block.flags[FLAG_OVERRUN] == 1


def test_estimates_1023_pairs_after_their_cells_complete_every_pair():
    # the estimates of pair s arrive after the cells of pair s + 1023
    driver = lead_case(1024, half_pair=True)
    start = driver.cycle
    driver.tick(estimate=numbered_pair(0)[1][1])
    for seq in range(1, 1024):
        cells, estimates = numbered_pair(seq)
        driver.tick(estimate=estimates[0])
        driver.tick(estimate=estimates[1])
    driver.ticks(14)
    assert driver.block.flags == [0] * 8
    completed = completed_pairs(driver.log[start:])
    assert sorted(completed) == list(range(1024))
    reference = started(512)
    for seq in (0, 1, 511, 512, 1023):
        cells, estimates = numbered_pair(seq)
        reference.tick(cell=cells[0], estimate=estimates[0])
        reference.tick(cell=cells[1], estimate=estimates[1])
        reference.ticks(14)
        assert completed[seq] == completed_pairs(reference.log[-16:])[seq]


def test_overrun_in_the_completing_cycle_counts_the_pair():
    driver = lead_case(1024, half_pair=True)
    driver.tick(cell=numbered_pair(1024)[0][0], estimate=numbered_pair(0)[1][1])
    driver.ticks(14)
    assert driver.block.flags[FLAG_OVERRUN] == 1
    assert [out["cmb_seq"] for out in driver.log if out["cmb_valid"]] == [0, 0]


def test_gap_of_1023_is_an_order_error_and_1024_restarts():
    driver = started(1024)
    cells, estimates = numbered_pair(10)
    driver.tick(cell=cells[0], estimate=estimates[0])
    driver.tick(cell=cells[1], estimate=estimates[1])
    driver.tick(cell=numbered_pair(11 + 1023)[0][0])
    driver.ticks(2)
    assert driver.block.flags[FLAG_RESTART] == 0
    assert driver.block.pairs.cells.ranges[-1][:2] == (11, 11 + 1022)
    driver.tick(cell=numbered_pair(11 + 1023 + 1024)[0][0])
    driver.ticks(2)
    assert driver.block.flags[FLAG_RESTART] == 1


def test_leader_1112_ahead_lets_no_pair_complete_from_an_overwritten_half():
    # estimates 0..1111 overwrite the slots of pairs 0..87 before any cell arrives
    driver = started(1024)
    for seq in range(1112):
        cells, estimates = numbered_pair(seq)
        driver.tick(estimate=estimates[0])
        driver.tick(estimate=estimates[1])
    assert driver.block.pairs.estimates.ranges[0] == ((1111 - 1024 - 1535) % 4096, 1111 - 1024, True)
    start = driver.cycle
    for seq in range(1112):
        cells, estimates = numbered_pair(seq)
        driver.tick(cell=cells[0])
        driver.tick(cell=cells[1])
    driver.ticks(14)
    completed = completed_pairs(driver.log[start:])
    assert sorted(completed) == list(range(88, 1112))
    assert len([entry for entry in driver.block.history if FLAG_SKIPPED in entry[2]]) == 88
    assert driver.block.flags[FLAG_OVERRUN] == 0


def logged_decide(decide, decisions):
    """The pair buffer's decide, logging the beats, events, writes and completion of every decision."""
    def logged(*arguments):
        cell_beat, estimate_beat = arguments[-2:]
        events, writes, completion = decide(*arguments)
        decisions.append({
            "cell": None if cell_beat is None else (cell_beat["idx"], cell_beat["seq"]),
            "estimate": None if estimate_beat is None else (estimate_beat["idx"], estimate_beat["seq"]),
            "events": set(events), "writes": [(memory, half, seq) for memory, half, seq, beat in writes],
            "completion": completion})
        return events, writes, completion
    return logged


def record_decisions(driver):
    decisions = []
    driver.block.pairs.decide = logged_decide(driver.block.pairs.decide, decisions)
    return decisions


def read_and_written_on_one_edge(decisions, depth):
    """Decisions whose completion reads an address that a write of the same edge takes."""
    return [decision for decision in decisions if decision["completion"] is not None
            and any(seq % depth == decision["completion"][1] % depth for memory, half, seq in decision["writes"])]


def reference_pair(seq):
    """Combined cells of a pair that meets its own halves, from a tie in a fresh block."""
    reference = started(512)
    cells, estimates = numbered_pair(seq)
    reference.tick(cell=cells[0], estimate=estimates[0])
    reference.tick(cell=cells[1], estimate=estimates[1])
    reference.ticks(14)
    return completed_pairs(reference.log[-16:])[seq]


def send_cells(driver, *beats):
    for index, seq in beats:
        driver.tick(cell=numbered_pair(seq)[0][index])


@pytest.mark.parametrize("index, seq, events, kept", [
    (1, 1025, set(), True), (1, 1536, set(), True), (0, 1536, {FLAG_OVERRUN}, True),
    (1, 1537, {FLAG_RESTART}, False), (0, 1537, {FLAG_RESTART}, False), (1, 2560, {FLAG_RESTART}, False),
    (0, 2560, {FLAG_RESTART}, False), (1, 2561, set(), False), (1, 4000, set(), False), (0, 2561, set(), True),
])
def test_estimate_start_keeps_its_range_outside_the_window_and_restarts_in_beyond(index, seq, events, kept):
    # The cells have sent pair 0, so their frontier is 1 and the estimates' first beat lies seq - 1 past it.
    # Leads 1024 to 1535 are FAR, 1536 to 2559 BEYOND, and from 2560 on the cells have passed the beat. The
    # start range expires when the cells' frontier lies 1 to 1,536 numbers after its end.
    driver = started(1024)
    decisions = record_decisions(driver)
    send_cells(driver, (0, 0), (1, 0))
    driver.tick(estimate=numbered_pair(seq)[1][index])
    driver.ticks(2)
    assert decisions[-1]["events"] == events
    assert driver.block.pairs.estimates.started == (FLAG_RESTART not in events)
    assert bool(driver.block.pairs.estimates.ranges) == kept


def test_cells_that_start_2047_ahead_restart_and_complete_no_pair():
    # E (0, 0), then C (0, 2047), (1, 2047), (0, 2048), (1, 2048) after reset
    # With a window of 2,048 the estimates' start range expired at C's start, C's beats of pair 2048 counted
    # as DONE, and pair 2048 completed with the carrier-0 estimates of pair 0.
    driver = started(1024)
    decisions = record_decisions(driver)
    driver.tick(estimate=numbered_pair(0)[1][0])
    send_cells(driver, (0, 2047), (1, 2047), (0, 2048), (1, 2048))
    driver.ticks(14)
    assert [decision["events"] for decision in decisions] == [set(), {FLAG_RESTART}, set(), set(), set()]
    assert [decision["writes"] for decision in decisions] == [[("E", 0, 0)], [], [], [("C", 0, 2048)],
                                                              [("C", 1, 2048)]]
    assert all(decision["completion"] is None for decision in decisions)
    assert not any(out["cmb_valid"] for out in driver.log)
    assert driver.block.flags[FLAG_OVERRUN] == 0

    # the estimates of pair 2048 then meet its own cells
    start = driver.cycle
    estimates = numbered_pair(2048)[1]
    driver.tick(estimate=estimates[0])
    driver.tick(estimate=estimates[1])
    driver.ticks(14)
    assert decisions[-1]["completion"] == ("E", 2048)
    assert completed_pairs(driver.log[start:]) == {2048: reference_pair(2048)}


def test_estimate_0_with_the_cells_of_2048_neither_writes_nor_reads():
    # the first four beats above, then C (1, 2048) with E (0, 0) in one cycle
    # With a window of 2,048 pair 2048 completed, reading address 0, while E wrote address 0 on the same edge.
    driver = started(1024)
    decisions = record_decisions(driver)
    driver.tick(estimate=numbered_pair(0)[1][0])
    send_cells(driver, (0, 2047), (1, 2047), (0, 2048))
    driver.tick(cell=numbered_pair(2048)[0][1], estimate=numbered_pair(0)[1][0])
    driver.ticks(14)
    assert decisions[-1]["events"] == {FLAG_RESTART}
    assert decisions[-1]["writes"] == []
    assert decisions[-1]["completion"] is None
    assert read_and_written_on_one_edge(decisions, 1024) == []
    assert not any(out["cmb_valid"] for out in driver.log)


def test_cell_beats_1024_to_1535_ahead_overrun_and_1536_restarts():
    driver = started(1024)
    decisions = record_decisions(driver)
    driver.tick(estimate=numbered_pair(0)[1][0])
    for seq in range(1536):
        send_cells(driver, (0, seq), (1, seq))
    driver.ticks(2)
    assert driver.block.pairs.cells.ranges[-1][:2] == (1024, 1535)
    send_cells(driver, (0, 1536))
    driver.ticks(2)
    overruns = [decision["cell"] for decision in decisions if FLAG_OVERRUN in decision["events"]]
    assert overruns == [(0, seq) for seq in range(1024, 1536)]
    assert [decision["cell"] for decision in decisions if FLAG_RESTART in decision["events"]] == [(0, 1536)]


@pytest.mark.parametrize("index, seq, events", [
    (0, 1535, {FLAG_CELL_ORDER, FLAG_OVERRUN}), (0, 1536, {FLAG_RESTART}), (0, 2024, {FLAG_RESTART}),
    (1, 1535, {FLAG_CELL_ORDER}), (1, 1536, {FLAG_RESTART}), (1, 2023, {FLAG_RESTART}),
])
def test_cell_skip_into_beyond_restarts(index, seq, events):
    # cells with their frontier at 1001, 1001 ahead of the estimates' half pair 0, skip to seq within the
    # order step's limits
    driver = started(1024)
    decisions = record_decisions(driver)
    driver.tick(estimate=numbered_pair(0)[1][0])
    send_cells(driver, (0, 0), (1, 0), (0, 1000), (1, 1000), (index, seq))
    driver.ticks(2)
    assert decisions[-1]["events"] == events


@pytest.mark.parametrize("last, completes", [(1535, True), (1536, False)])
def test_estimates_complete_pair_0_from_1536_behind(last, completes):
    # Cells overrun at pair 1535, which moves their frontier to 1536, the far end of DONE for the estimates'
    # pair 0. Their index-0 beat of pair 1536 lies in BEYOND and restarts both sub-streams instead.
    driver = started(1024)
    decisions = record_decisions(driver)
    driver.tick(estimate=numbered_pair(0)[1][0])
    send_cells(driver, (0, 0), (1, 0), (0, 1000), (1, 1000), (0, last))
    if last == 1535:
        send_cells(driver, (1, 1535))
    start = driver.cycle
    driver.tick(estimate=numbered_pair(0)[1][1])
    driver.ticks(14)
    if completes:
        assert driver.block.pairs.cells.frontier == 1536
        assert decisions[-1]["completion"] == ("E", 0)
        assert completed_pairs(driver.log[start:]) == {0: reference_pair(0)}
        assert driver.block.flags[FLAG_RESTART] == 0
    else:
        assert decisions[-2]["events"] == {FLAG_RESTART}
        assert not any(out["cmb_valid"] for out in driver.log)


@pytest.mark.parametrize("first, events", [(64, {FLAG_SKIPPED}), (63, {FLAG_RESTART})])
def test_estimates_starting_1536_behind_meet_the_slid_range_and_1537_restart(first, events):
    # cells alone through pair 1599; their start range has slid over pair 64, which pair 1088 overwrote
    driver = started(1024)
    decisions = record_decisions(driver)
    for seq in range(1600):
        send_cells(driver, (0, seq), (1, seq))
    estimates = numbered_pair(first)[1]
    driver.tick(estimate=estimates[0])
    driver.tick(estimate=estimates[1])
    driver.ticks(14)
    assert set().union(*(decision["events"] for decision in decisions[-2:])) == events
    assert not any(out["cmb_valid"] for out in driver.log)


def random_pair_beats(depth, seed, cycles):
    """Beats of both sub-streams with stalls, skips, leads near L, 1.5 L, 2 L, 2.5 L and 3 L, and resets.

    Send True after a restart, so that one sub-stream may return near the other, as an estimator does.
    """
    rng = random.Random(seed)
    position = {"C": [0, 0], "E": [0, 0]}
    stall = {"C": 0, "E": 0}
    other = {"C": "E", "E": "C"}
    leads = [sign * (multiple * depth // 2 + step)
             for sign in (1, -1) for multiple in (2, 3, 4, 5, 6) for step in (-1, 0, 1)]
    for cycle in range(cycles):
        beats = {"C": None, "E": None}
        for name in ("C", "E"):
            if stall[name]:
                stall[name] -= 1
                continue
            seq, index = position[name]
            draw = rng.random()
            if draw < 0.0005:
                stall[name] = rng.randrange(1, 3 * depth)
                continue
            if draw < 0.0025:
                seq = (position[other[name]][0] + rng.choice(leads) + rng.randrange(-2, 3)) % 4096
                index = rng.randrange(2)
            elif draw < 0.0045:
                seq = (seq + rng.randrange(1, depth + 2)) % 4096
                index = rng.randrange(2)
            elif draw < 0.0055:
                index ^= 1
            elif draw < 0.25:
                continue
            beats[name] = {"idx": index, "seq": seq, "chan": 3}
            position[name] = [seq, 1] if index == 0 else [(seq + 1) % 4096, 0]
        restarted = yield beats["C"], beats["E"], rng.random() < 0.0001
        if restarted and rng.random() < 0.5:
            name = rng.choice(("C", "E"))
            position[name] = [(position[other[name]][0] + rng.randrange(-40, 41)) % 4096, 0]


def count_wrong_completions(depth, seed, cycles):
    """Count completions, those that read a half of another pair, and those that read a word written on the
    same edge, with the halves written since the last reset or restart."""
    buffer = PairBuffer(depth)
    written = {}
    counts = {"completions": 0, "other_pair": 0, "one_edge": 0, "overruns": 0, "restarts": 0}
    source = random_pair_beats(depth, seed, cycles)
    restarted = None
    while True:
        try:
            cell_beat, estimate_beat, reset = source.send(restarted)
        except StopIteration:
            break
        restarted = False
        if reset:
            buffer.reset()
            written = {}
        events, writes, completion = buffer.decide(cell_beat, estimate_beat)
        counts["overruns"] += FLAG_OVERRUN in events
        if FLAG_RESTART in events:
            counts["restarts"] += 1
            restarted = True
            written = {}
        if completion is not None:
            kind, seq = completion
            address = seq % depth
            counts["completions"] += 1

            # the completing beat's own half comes from its register
            halves = [("C", 0), ("E", 0)]
            if kind not in ("C", "tie"):
                halves.append(("C", 1))
            if kind not in ("E", "tie"):
                halves.append(("E", 1))
            counts["other_pair"] += any(written.get((memory, half, address)) != seq for memory, half in halves)
            counts["one_edge"] += any(write[2] % depth == address for write in writes)
        for memory, half, seq, beat in writes:
            written[(memory, half, seq % depth)] = seq
    return counts


@pytest.mark.parametrize("depth", (512, 1024))
def test_random_beats_complete_only_from_their_own_halves(depth):
    print(f"random beats at {depth} pairs, 100,000 cycles", flush=True)
    counts = count_wrong_completions(depth, 7, 100000)
    print(counts, flush=True)
    assert counts["completions"] > 2000
    assert counts["overruns"] > 100
    assert counts["other_pair"] == 0
    assert counts["one_edge"] == 0


def test_wrong_completions_are_counted_with_the_window_of_2048_at_1024_pairs(monkeypatch):
    # every window at 2 L and no BEYOND, as in the first plan of the derivative
    monkeypatch.setitem(pairbuffer.WINDOWS, 1024, 2048)
    monkeypatch.setitem(pairbuffer.BEYOND_FROM, 1024, 2048)
    counts = count_wrong_completions(1024, 7, 100000)
    print(counts, flush=True)
    assert counts["other_pair"] > 100
    assert counts["one_edge"] > 0


def test_flip_above_word_511_needs_the_1024_word_sram():
    with pytest.raises(ValueError):
        started(512).corrupt("sram_p1", 512, 1 << 20)
    driver = started(1024)
    cells, estimates = numbered_pair(600)
    driver.tick(cell=cells[0])
    driver.tick(cell=cells[1])
    driver.corrupt("sram_p1", 600, 1 << 30)
    driver.tick(estimate=estimates[0])
    assert driver.block.memory[("P", 600, 0)][3] == 600 ^ 1024
    driver.tick(estimate=estimates[1])
    driver.ticks(14)
    assert not any(out["cmb_valid"] for out in driver.log[-16:])


# memory test over 1024 words

def test_clean_test_over_1024_words_ends_after_45060_edges():
    assert mbist.length_of(1024) == 45060
    assert run_test(words=1024) == (45060, {})


def test_step_numbering_over_1024_words():
    assert mbist.operation(3 * 2048 + 2 * 5, words=1024) == (3, 0, 1018, ("read", 0))
    assert mbist.operation(1024, words=1024) == (0, 0, 512, None)
    assert mbist.operation(45055, words=1024) == (21, 1, 1023, ("read", "crossed"))


@pytest.mark.parametrize("fault", (
    Fault(mbist.STUCK, 512, 0, 1, 1024), Fault(mbist.STUCK, 1023, 31, 0, 1024),
    Fault(mbist.COUPLE_ADDRESS, 511, 4, 1, 1024), Fault(mbist.COUPLE_ADDRESS, 1022, 30, 0, 1024),
    Fault(mbist.COUPLE_BIT, 700, 17, 1, 1024), Fault(mbist.COUPLE_FALL, 900, 8, 1, 1024),
    Fault(mbist.MASK, 1000, 4, 0, 1024), Fault(mbist.ALIAS, 0x200, 9, 0, 1024), Fault(mbist.ALIAS, 5, 3, 0, 1024),
), ids=repr)
def test_faults_of_the_upper_half_raise_only_their_macro_flag(fault):
    done, rises = run_test([("sram_e1", fault)], words=1024)
    assert done == 45060
    assert list(rises) == [3]


def test_alias_on_address_bit_9_is_found_at_word_0x200():
    # the write of D(1) to word 0x000 in element 1 also writes word 0x200, which the element reads next
    assert run_test([("sram_p0", Fault(mbist.ALIAS, 0, 9, 0, 1024))], words=1024)[1] == {0: 2048 + 2 * 512 + 5}
    assert run_test([("sram_p0", Fault(mbist.ALIAS, 0, 8, 0, 1024))], words=1024)[1] == {0: 2048 + 2 * 256 + 5}


def test_alias_at_512_words_takes_address_bits_0_to_8():
    with pytest.raises(ValueError):
        Fault(mbist.ALIAS, 0, 9, 0)
    assert run_test([("sram_p1", Fault(mbist.ALIAS, 0, 8, 0))])[1] == {1: 1024 + 2 * 256 + 5}


def test_words_above_511_need_the_1024_word_macros():
    with pytest.raises(ValueError):
        Fault(mbist.STUCK, 512, 0, 1)
    with pytest.raises(ValueError):
        Fault(mbist.COUPLE_ADDRESS, 1023, 0, 1, 1024)
    with pytest.raises(ValueError):
        Driver(depth=512).array_fault("sram_e0", Fault(mbist.STUCK, 600, 0, 1, 1024))


# vector files of the derivative

def test_generator_lists_the_derivative_scenarios():
    assert tuple(gen_vectors.PB1024_SCENARIOS) == PB1024_SCENARIOS
    assert tuple(gen_vectors.PB1024_BAD_SCENARIOS) == PB1024_BAD_SCENARIOS


@pytest.mark.parametrize("name", PB1024_SCENARIOS + PB1024_BAD_SCENARIOS)
def test_committed_vectors_are_well_formed(name):
    text = (CASES / f"{name}.vec").read_text().splitlines()
    for number, line in enumerate(text):
        words = line.split(" ")
        assert [len(word) for word in words] == [42, 31, 31] or words[0] == "repeat", f"{name} line {number}"
    lines = expand(text)
    assert int((CASES / f"{name}.len").read_text()) == len(lines)

    # the bench's limits of lines and cycles
    assert len(text) <= 262144
    assert len(lines) <= 1048576
    previous = None
    for number, (value, expected, care) in enumerate(lines):
        assert field(value, INPUT_FIELDS, "scan_en") == 0
        assert field(value, INPUT_FIELDS, "test_mode") == 0
        clock = field(value, INPUT_FIELDS, "ring_clk")
        if previous is not None and clock:
            for ring_input in ("ring_si", "ring_upd", "ring_rst_n"):
                assert field(value, INPUT_FIELDS, ring_input) == field(previous, INPUT_FIELDS, ring_input)
        assert clock == (1 if number % 6 >= ring_high(6) else 0)
        previous = value

    # the marked lines are those of the event list
    marked = [number for number, line in enumerate(lines) if field(line[0], INPUT_FIELDS, "sram_fault")]
    events = CASES / f"{name}.evt"
    listed = [int(line.split(" ")[0]) for line in events.read_text().splitlines()] if events.exists() else []
    assert marked == listed


@pytest.mark.parametrize("name", ["pb1024_pair_errors", "pb1024_stored_faults", "pb1024_mutant_cases"]
                         + list(PB1024_BAD_SCENARIOS))
def test_committed_vectors_match_generator(name, tmp_path):
    driver = gen_vectors.generate(name)
    driver.write(tmp_path / f"{name}.vec", tmp_path / f"{name}.len")
    for suffix in (".vec", ".len", ".evt"):
        assert (tmp_path / f"{name}{suffix}").exists() == (CASES / f"{name}{suffix}").exists(), name + suffix
        if (CASES / f"{name}{suffix}").exists():
            assert (tmp_path / f"{name}{suffix}").read_text() == (CASES / f"{name}{suffix}").read_text()


def test_pair_errors_at_1024_pairs_hold_the_far_and_beyond_cases(monkeypatch):
    decisions = []
    monkeypatch.setattr(PairBuffer, "decide", logged_decide(PairBuffer.decide, decisions))
    print("generating pb1024_pair_errors", flush=True)
    gen_vectors.generate("pb1024_pair_errors")
    assert read_and_written_on_one_edge(decisions, 1024) == []

    def events_of(cell=None, estimate=None):
        return [decision["events"] for decision in decisions
                if decision["cell"] == cell and decision["estimate"] == estimate]

    # the other sub-stream starting 1,535 pairs behind the leader's first pair, at the far end of DONE,
    # meets the leader's start range (leaders at pairs 128 and 2496)
    for behind, first in (("estimate", 2689), ("cell", 961)):
        assert events_of(**{behind: (0, first)}) == [set()]
        assert [events_of(**{behind: (1, first + n)}) for n in range(3)] == [[{FLAG_SKIPPED}]] * 3

    # E (0, 0), then C (0, 2047) restarts both, twice; the second time C (1, 2048) comes with E (0, 0)
    for number, decision in enumerate(decisions):
        if decision["cell"] == (0, 2047) and decisions[number - 1]["estimate"] == (0, 0):
            assert decision["events"] == {FLAG_RESTART}
    assert len([decision for decision in decisions if decision["cell"] == (0, 2047)]) >= 2
    assert events_of(cell=(1, 2048), estimate=(0, 0)) == [{FLAG_RESTART}]
    assert ("E", 2048) in [decision["completion"] for decision in decisions]

    # starts 1,536 and 2,559 past the other's frontier restart, 1,535 past is an overrun
    assert events_of(estimate=(0, 1838)) == [{FLAG_RESTART}]
    assert events_of(cell=(1, 3461)) == [{FLAG_RESTART}]
    assert events_of(estimate=(0, 3037)) == [{FLAG_OVERRUN}]

    # skips to 1,536 and 2,023 ahead restart, a skip to 1,535 ahead is an overrun and pair 400 completes
    assert events_of(cell=(0, 3736)) == [{FLAG_RESTART}]
    assert events_of(estimate=(1, 1227)) == [{FLAG_RESTART}]
    assert events_of(cell=(0, 1935))[0] == {FLAG_CELL_ORDER, FLAG_OVERRUN}
    assert events_of(estimate=(1, 400)) == [set()]
    assert ("E", 400) in [decision["completion"] for decision in decisions]

    # every cell index 0 from 1,024 to 1,535 ahead of pair 1000 overruns, and 1,536 ahead restarts
    run = [decision for decision in decisions if decision["cell"] is not None and decision["estimate"] is None
           and 2024 <= decision["cell"][1] <= 2536 and decision["cell"][0] == 0]
    assert [decision["events"] for decision in run][-513:] == [{FLAG_OVERRUN}] * 512 + [{FLAG_RESTART}]


def logged_states(decide, states):
    """The pair buffer's decide, logging the beats, events and completion, and both sub-streams after it."""
    def logged(pairs, cell_beat, estimate_beat):
        events, writes, completion = decide(pairs, cell_beat, estimate_beat)
        states.append({
            "C": None if cell_beat is None else (cell_beat["idx"], cell_beat["seq"]),
            "E": None if estimate_beat is None else (estimate_beat["idx"], estimate_beat["seq"]),
            "events": set(events), "completion": completion,
            "frontier": {"C": pairs.cells.frontier, "E": pairs.estimates.frontier},
            "ranges": {"C": list(pairs.cells.ranges), "E": list(pairs.estimates.ranges)}})
        return events, writes, completion
    return logged


def expiry_outcome(states, skipping, frontier, lag):
    """Check the fourth skip past the other frontier: a restart at 1,536, pairs completed between skips at 1,535."""
    other = "E" if skipping == "C" else "C"
    skips = [number for number, state in enumerate(states)
             if state[skipping] == (0, (frontier + 8) % 4096) and state[other] is None]
    assert len(skips) == 1
    if lag == 1536:
        assert states[skips[0]]["events"] == {FLAG_RESTART}
    else:
        assert states[skips[0]]["events"] == {FLAG_CELL_ORDER if skipping == "C" else FLAG_ESTIMATE_ORDER}
        end = next(number for number in range(skips[0], len(states)) if FLAG_RESTART in states[number]["events"])
        completions = [state["completion"] for state in states[skips[0]:end] if state["completion"]]
        assert completions == [(other, (frontier + step) % 4096) for step in (2, 4, 6, 8)]


def test_pair_errors_at_1024_pairs_hold_the_expiry_edges(monkeypatch):
    # A start range passed by 1,536 numbers stays, one passed by 1,535 expires. Where a start or a slide
    # leaves it 1,535 behind, the other sub-stream moves one number on in the next cycle, and where the
    # other's first beat does, the other waits. A range kept one cycle too long would then stay.
    states = []
    monkeypatch.setattr(PairBuffer, "decide", logged_states(PairBuffer.decide, states))

    # keep the decisions of the expiry cases alone
    cases = gen_vectors.expiry_edge_cases

    def expiry_cases_only(*arguments):
        states.clear()
        cases(*arguments)
        states.append(None)
    monkeypatch.setattr(gen_vectors, "expiry_edge_cases", expiry_cases_only)
    print("generating pb1024_pair_errors", flush=True)
    gen_vectors.generate("pb1024_pair_errors")
    states = states[:states.index(None)]

    # the sub-stream behind starts lag pairs below the leader's frontier
    for leader, lag, frontier in (("E", 1536, 1702), ("C", 1536, 2902), ("E", 1535, 6), ("C", 1535, 1206)):
        behind = "E" if leader == "C" else "C"
        first = (frontier - lag) % 4096
        starts = [number for number, state in enumerate(states) if state[behind] == (0, first)]
        assert len(starts) == 1
        state = states[starts[0]]
        assert state[leader] is None
        assert state["frontier"][leader] == frontier
        if lag == 1536:
            assert state["ranges"][behind] == [((first - 1536) % 4096, (first - 1) % 4096, True)]
            assert states[starts[0] + 1][leader] is None
            assert states[starts[0] + 1]["ranges"][behind] == state["ranges"][behind]
        else:
            assert state["ranges"][behind] == []
            following = states[starts[0] + 1]
            assert following[leader] == (1, frontier)
            assert FLAG_OVERRUN in following["events"]
            assert (following["frontier"][leader] - first) % 4096 == 1536
        expiry_outcome(states, behind, frontier, lag)

    # the leader's start range slides to end lag numbers below the other's first frontier
    for leader, lag, seq in (("C", 1536, 3000), ("E", 1536, 1604), ("C", 1535, 208), ("E", 1535, 2908)):
        behind = "E" if leader == "C" else "C"
        frontier = (seq + lag + 1) % 4096
        slides = [number for number, state in enumerate(states)
                  if state[leader] == (0, (seq + 1024) % 4096) and state[behind] == (0, frontier)]
        assert len(slides) == 1
        assert states[slides[0] - 1]["ranges"][leader][0] == ((seq - 1536) % 4096, (seq - 1) % 4096, True)
        state = states[slides[0]]
        assert state["frontier"][behind] == frontier
        if lag == 1536:
            assert state["ranges"][leader] == [((seq - 1535) % 4096, seq, True)]
            assert states[slides[0] + 1][behind] is None
            assert states[slides[0] + 1]["ranges"][leader][0] == state["ranges"][leader][0]
        else:
            assert state["ranges"][leader] == []
            following = states[slides[0] + 1]
            assert following[behind] == (1, frontier)
            assert (following["frontier"][behind] - seq - 1) % 4096 == 1536
        expiry_outcome(states, leader, frontier, lag)

    # the other's first beat lies lag numbers past the end of the leader's start range, and it then waits
    for leader, lag, seq in (("E", 1536, 1200), ("C", 1536, 3900), ("E", 1535, 2504), ("C", 1535, 1108)):
        behind = "E" if leader == "C" else "C"
        frontier = (seq + lag) % 4096
        firsts = [number for number, state in enumerate(states) if state[behind] == (0, frontier)]
        assert len(firsts) == 1
        start_range = ((seq - 1536) % 4096, (seq - 1) % 4096, True)
        skip_range = ((seq + 1) % 4096, (seq + 599) % 4096, False)
        assert states[firsts[0] - 1]["ranges"][leader] == [start_range, skip_range]
        state = states[firsts[0]]
        assert state[leader] is None
        assert state["ranges"][leader] == ([start_range] if lag == 1536 else [])
        skips = [number for number, state in enumerate(states) if state[leader] == (0, (frontier + 8) % 4096)]
        assert all(state[behind] is None for state in states[firsts[0] + 1:skips[0] + 1])
        expiry_outcome(states, leader, frontier, lag)


def test_memory_test_faults_reach_the_upper_half_and_address_bit_9():
    events = [line.split(" ") for line in (CASES / "pb1024_mbist_faults.evt").read_text().splitlines()]
    faults = [(words[1], words[2], int(words[3], 16), int(words[4])) for words in events if words[2] != "off"]

    # each cell kind once, above word 511, and an alias on address bit 9 in every macro
    cell_faults = [fault for fault in faults if fault[1] != mbist.ALIAS]
    assert sorted(kind for macro, kind, address, bit in cell_faults) == sorted(mbist.FAULT_KINDS)
    assert all(address >= 512 for macro, kind, address, bit in cell_faults)
    aliases = [fault for fault in faults if fault[1] == mbist.ALIAS]
    assert sorted(macro for macro, kind, address, bit in aliases) == sorted(mbist.MACROS)
    assert all(bit == 9 for macro, kind, address, bit in aliases)
    assert ("sram_p0", mbist.ALIAS, 0, 9) in aliases

    # each test ends with only its macro's flag
    lines = expand((CASES / "pb1024_mbist_faults.vec").read_text().splitlines())
    results = []
    for previous, line in zip(lines, lines[1:]):
        if field(line[1], OUTPUT_FIELDS, "mbist_done") and not field(previous[1], OUTPUT_FIELDS, "mbist_done"):
            results.append(field(line[1], OUTPUT_FIELDS, "mbist_fail"))
    assert results == [1 << mbist.MACROS.index(macro) for macro, kind, address, bit in faults]


@pytest.mark.parametrize("name", SHARED)
def test_shared_scenarios_give_the_same_outputs_at_1024_pairs(name):
    path = CASES / f"{name}.vec"
    results, compared = run_model(read_vectors(path), read_flips(path, 1024), 1024)
    assert compared == len(results)


@pytest.mark.parametrize("name, line", [
    ("pair_order", 1930), ("pair_errors", 8330), ("mutant_cases", 3888), ("mbist_clean", 24172),
])
def test_depth_dependent_scenarios_differ_at_1024_pairs(name, line, capsys):
    assert main(["run", "--depth", "1024", str(CASES / f"{name}.vec")]) == 1
    assert f"line {line}: " in capsys.readouterr().err


@pytest.mark.parametrize("name, message", [
    ("pb1024_stored_faults_unseen", "line 896: cmb_valid expected 0x1, model 0x0"),
    ("pb1024_mbist_alias_moved", "mbist_fail expected 0x0, model 0x2"),
])
def test_command_fails_on_the_derivative_bad_cases(name, message, capsys):
    assert main(["run", "--depth", "1024", str(CASES / f"{name}.vec")]) == 1
    assert message in capsys.readouterr().err


def test_command_takes_the_depth(capsys):
    assert main(["run", "--depth", "1024", str(CASES / "pb1024_stored_faults.vec")]) == 0
    assert "PASS" in capsys.readouterr().out
    assert main(["run", str(CASES / "pb1024_stored_faults_unseen.vec")]) == 1
    assert "at an address below 200 hex" in capsys.readouterr().err
