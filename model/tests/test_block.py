# Cycle model timing, configuration binding and pair-stream rules
import pytest

from t2model import numerics as nm
from t2model.block import ModelError
from t2model.pairbuffer import FLAG_OVERRUN, FLAG_RESTART, FLAG_RETURN, FLAG_SEQ, FLAG_SKIPPED, FLAG_TAG
from t2model.vectors import Driver, configuration_word

MISO_ON = [(1, 1, 100)] * 12
MISO_OFF = [(2, 0, 60)] * 12


def started(configuration=MISO_ON):
    """Driver after both resets and one whole-chain update."""
    driver = Driver()
    driver.rst_n = 0
    driver.ring_rst_n = 0
    driver.ticks(12)
    driver.rst_n = 1
    driver.ring_rst_n = 1
    driver.ticks(6)
    driver.ring_shift(configuration_word(configuration))
    driver.ring_update(2)
    driver.wait_ring()
    driver.ticks(6)
    return driver


def pair(seq, chan=3):
    cells = ({"idx": 0, "seq": seq, "chan": chan, "i": 300, "q": -120},
             {"idx": 1, "seq": seq, "chan": chan, "i": -40, "q": 210})
    estimates = ({"idx": 0, "seq": seq, "h1_i": 500, "h1_q": 90, "h2_i": -220, "h2_q": 310},
                 {"idx": 1, "seq": seq, "h1_i": 506, "h1_q": 88, "h2_i": -218, "h2_q": 300})
    return cells, estimates


def expected_cells(miso):
    cells, estimates = pair(0)
    h = [((beat["h1_i"], beat["h1_q"]), (beat["h2_i"], beat["h2_q"])) for beat in estimates]
    return nm.combine_pair((cells[0]["i"], cells[0]["q"]), (cells[1]["i"], cells[1]["q"]),
                           h[0][0], h[0][1], h[1][0], h[1][1], miso)


def outputs_after(driver, count):
    return [driver.tick() for cycle in range(count)]


def test_combiner_latency_is_ten_and_eleven():
    driver = started()
    cells, estimates = pair(5)
    driver.tick(cell=cells[0], estimate=estimates[0])
    completing = driver.cycle
    driver.tick(cell=cells[1], estimate=estimates[1])
    log = outputs_after(driver, 14)
    valid = [completing + 1 + n for n, out in enumerate(log) if out["cmb_valid"]]
    assert valid == [completing + 10, completing + 11]
    first = log[valid[0] - completing - 1]
    assert (first["cmb_idx"], first["cmb_seq"], first["cmb_chan"]) == (0, 5, 3)
    assert (first["cmb_i"], first["cmb_q"], first["cmb_gain"]) == expected_cells(1)[0]


def test_demapper_latency_is_fourteen():
    driver = started()
    start = driver.cycle
    driver.tick(ret={"valid": 1, "first": 1, "chan": 2, "i": 500, "q": -300, "gain": 900})
    driver.tick(ret={"valid": 1, "chan": 2, "i": -200, "q": 400, "gain": 1100})
    driver.tick(ret={"eob": 1, "chan": 2})
    log = outputs_after(driver, 20)
    valid = [start + 3 + n for n, out in enumerate(log) if out["llr_valid"]]
    assert valid == [start + 1 + 14, start + 2 + 14]
    last = log[valid[1] - start - 3]
    assert (last["llr_first"], last["llr_last"], last["llr_mod"]) == (0, 1, 1)
    assert last["llr_data"] == nm.pack_llrs(nm.demap_symbol(-200, 1100, -300, 900, 1, 100))


def test_data_outputs_hold_and_start_unknown():
    driver = started()
    out = driver.tick()
    assert out["cmb_valid"] == 0 and out["cmb_i"] is None and out["llr_data"] is None
    cells, estimates = pair(9)
    driver.tick(cell=cells[0], estimate=estimates[0])
    driver.tick(cell=cells[1], estimate=estimates[1])
    log = outputs_after(driver, 30)
    assert log[-1]["cmb_valid"] == 0
    assert log[-1]["cmb_idx"] == 1 and log[-1]["cmb_seq"] == 9


def test_first_beat_accepted_two_cycles_after_reset_rises():
    for delay, accepted in ((1, False), (2, True)):
        driver = started()
        driver.rst_n = 0
        driver.ticks(2)
        driver.rst_n = 1
        driver.ticks(delay)
        driver.tick(ret={"valid": 1, "first": 1, "chan": 4, "i": 10, "q": 20, "gain": 800})
        driver.tick(ret={"eob": 1, "chan": 4})
        log = outputs_after(driver, 20)
        assert any(out["llr_valid"] for out in log) == accepted


def test_core_reset_clears_valids_at_once():
    driver = started()
    cells, estimates = pair(1)
    driver.tick(cell=cells[0], estimate=estimates[0])
    driver.tick(cell=cells[1], estimate=estimates[1])
    driver.ticks(5)
    driver.rst_n = 0
    driver.ticks(2)
    driver.rst_n = 1
    log = outputs_after(driver, 10)
    assert not any(out["cmb_valid"] for out in log)
    assert driver.block.configured == 0


def load_offset_case(offset, demap):
    """Change the configuration with a pair or symbol completing offset cycles after the update edge."""
    driver = started(MISO_ON)
    driver.ring_shift(configuration_word(MISO_OFF))
    driver.ring_update(2)
    edge = driver.update_line()
    cells, estimates = pair(0)
    while driver.cycle < edge + offset - 1:
        driver.tick()
    if demap:
        driver.tick(ret={"valid": 1, "first": 1, "chan": 3, "i": 700, "q": -100, "gain": 1500})
        driver.tick(ret={"eob": 1, "chan": 3})
    else:
        driver.tick(cell=cells[0], estimate=estimates[0])
        driver.tick(cell=cells[1], estimate=estimates[1])
    log = outputs_after(driver, 20)
    return edge, log


@pytest.mark.parametrize("offset", range(-3, 4))
def test_combiner_binds_miso_three_cycles_after_completion(offset):
    # the configuration loads at edge n+3 for an update edge in cycle n
    edge, log = load_offset_case(offset, demap=False)
    miso = 0 if offset >= 0 else 1
    produced = [(out["cmb_i"], out["cmb_q"], out["cmb_gain"]) for out in log if out["cmb_valid"]]
    assert produced == list(expected_cells(miso))


@pytest.mark.parametrize("offset", range(-1, 5))
def test_demapper_binds_configuration_one_cycle_after_completion(offset):
    edge, log = load_offset_case(offset, demap=True)
    m, ns = (2, 60) if offset >= 2 else (1, 100)
    produced = [out for out in log if out["llr_valid"]]
    assert len(produced) == 1
    assert produced[0]["llr_mod"] == m
    assert produced[0]["llr_data"] == nm.pack_llrs(nm.demap_symbol(700, 1500, -100, 1500, m, ns))


def test_configuration_appears_three_cycles_after_update_edge():
    driver = started(MISO_ON)
    driver.ring_shift(configuration_word(MISO_OFF))
    driver.ring_update(2)
    edge = driver.update_line()
    # ticking line t runs the clk edge t+1
    while driver.cycle <= edge + 1:
        driver.tick()
    assert driver.block.configuration[0]["m"] == 1
    driver.tick()
    assert driver.block.configuration[0]["m"] == 2


def update(driver, configuration=MISO_ON, event_offset=None):
    """One whole-chain update, with a return-stream error at an offset from the update edge."""
    driver.ring_shift(configuration_word(configuration))
    driver.ring_update(2)
    edge = driver.update_line()
    if event_offset is not None:
        while driver.cycle < edge + event_offset:
            driver.tick()
        driver.tick(ret={"eob": 1, "chan": 5})
    driver.wait_ring()
    driver.ticks(6)


def status_bit(driver, flag):
    return driver.block.ring.chain[132 + flag]


def test_status_shows_the_flags_that_the_previous_load_moved_out():
    driver = started(MISO_ON)
    assert driver.block.configured == 1

    # an error long before an update goes into its load's status flags
    driver.tick(ret={"eob": 1, "chan": 5})
    driver.ticks(3)
    assert driver.block.flags[FLAG_RETURN] == 1
    update(driver)
    assert status_bit(driver, FLAG_RETURN) == 0
    assert driver.block.status_flags[FLAG_RETURN] == 1
    assert driver.block.flags[FLAG_RETURN] == 0

    # the next update shows it; an error after its status sample goes into its own load's status flags
    update(driver, event_offset=-5)
    assert status_bit(driver, FLAG_RETURN) == 1
    assert driver.block.status_flags[FLAG_RETURN] == 1
    assert driver.block.flags[FLAG_RETURN] == 0

    # an error in the load cycle stays in the flags for the next load
    update(driver, event_offset=1)
    assert status_bit(driver, FLAG_RETURN) == 1
    assert driver.block.status_flags[FLAG_RETURN] == 0
    assert driver.block.flags[FLAG_RETURN] == 1

    # the next reads show nothing, then the load cycle's error, then nothing
    update(driver)
    assert status_bit(driver, FLAG_RETURN) == 0
    update(driver)
    assert status_bit(driver, FLAG_RETURN) == 1
    update(driver)
    assert status_bit(driver, FLAG_RETURN) == 0
    assert driver.block.ring.chain[140] == 1


def test_error_after_the_sample_while_the_flag_is_set_is_kept():
    """The status flags change only at a load, so a second error between the sample and the load is never
    cleared unseen: both errors show in the next update's status."""
    driver = started(MISO_ON)
    driver.tick(ret={"eob": 1, "chan": 5})
    driver.ticks(30)
    update(driver, event_offset=-5)
    assert status_bit(driver, FLAG_RETURN) == 0
    assert driver.block.status_flags[FLAG_RETURN] == 1
    history = [entry for entry in driver.block.history if FLAG_RETURN in entry[2]]
    assert len(history) == 2
    update(driver)
    assert status_bit(driver, FLAG_RETURN) == 1
    update(driver)
    assert status_bit(driver, FLAG_RETURN) == 0


def test_ring_reset_with_update_high_loads_nothing():
    driver = started(MISO_ON)
    driver.ring_rst_n = 0
    driver.ticks(12)
    driver.ring_rst_n = 1
    driver.ticks(60)
    assert driver.block.ring.request == 0
    loads = [entry for entry in driver.block.history if entry[1]]
    assert len(loads) == 1


def test_ring_so_unknown_until_shifted():
    driver = Driver()
    driver.rst_n = 0
    driver.ring_rst_n = 0
    driver.ticks(12)
    driver.rst_n = 1
    driver.ring_rst_n = 1
    driver.ring_shift(1, bits=1)
    driver.wait_ring()
    driver.ticks(6)
    assert driver.block.ring.ring_so() is None
    driver.ring_shift(configuration_word(MISO_ON) | 1 << 140)
    driver.wait_ring()
    driver.ticks(6)
    assert driver.block.ring.ring_so() == 1


def lead_case(count, half_pair):
    """Cells run count pairs ahead of estimates that stop at pair 0 (half-written or not)."""
    driver = started()
    pairs = [pair(seq) for seq in range(count + 1)]
    if half_pair:
        driver.tick(estimate=pairs[0][1][0])
    for seq in range(count):
        driver.tick(cell=pairs[seq][0][0])
        driver.tick(cell=pairs[seq][0][1])
    driver.ticks(3)
    return driver, pairs


def test_lead_of_512_is_accepted_and_513_overruns():
    driver, pairs = lead_case(512, half_pair=True)
    assert driver.block.flags[FLAG_OVERRUN] == 0
    driver.tick(cell={"idx": 0, "seq": 512, "chan": 1, "i": 0, "q": 0})
    driver.ticks(2)
    assert driver.block.flags[FLAG_OVERRUN] == 1


def test_pending_pair_completes_after_an_overrun():
    # the overrunning pair moves the cell frontier to 513 ahead; pair 0 is still within the window
    driver, pairs = lead_case(512, half_pair=True)
    driver.tick(cell={"idx": 0, "seq": 512, "chan": 1, "i": 0, "q": 0})
    driver.tick(cell={"idx": 1, "seq": 512, "chan": 1, "i": 0, "q": 0})
    driver.tick(estimate=pairs[0][1][1])
    log = outputs_after(driver, 14)
    assert driver.block.flags[FLAG_OVERRUN] == 1
    assert [out["cmb_seq"] for out in log if out["cmb_valid"]] == [0, 0]


def test_overrun_in_the_completing_cycle_counts_the_pair():
    driver, pairs = lead_case(512, half_pair=True)
    driver.tick(cell={"idx": 0, "seq": 512, "chan": 1, "i": 0, "q": 0}, estimate=pairs[0][1][1])
    log = outputs_after(driver, 14)
    assert driver.block.flags[FLAG_OVERRUN] == 1
    assert [out["cmb_seq"] for out in log if out["cmb_valid"]] == [0, 0]


def test_tie_completes_without_writes():
    driver = started()
    cells, estimates = pair(77)
    driver.tick(cell=cells[0], estimate=estimates[0])
    driver.tick(cell=cells[1], estimate=estimates[1])
    log = outputs_after(driver, 14)
    assert [out["cmb_idx"] for out in log if out["cmb_valid"]] == [0, 1]
    assert ("P", 77, 1) not in driver.block.memory
    assert ("E", 77, 1) not in driver.block.memory


def test_tag_beat_skips_its_pair():
    driver = started()
    cells, estimates = pair(19)
    driver.tick(cell=cells[0], estimate=estimates[0])
    driver.tick(cell=cells[1], estimate=estimates[1])
    cells, estimates = pair(20, chan=13)
    driver.tick(cell=cells[0])
    driver.tick(cell=cells[1])
    driver.tick(estimate=estimates[0])
    driver.tick(estimate=estimates[1])
    log = outputs_after(driver, 14)
    assert [out["cmb_seq"] for out in log if out["cmb_valid"]] == [19, 19]
    assert driver.block.flags[FLAG_TAG] == 1
    assert driver.block.flags[FLAG_SKIPPED] == 1


def test_error_on_first_pair_adds_a_range_without_restart():
    # the start range is never extended, so [s, s] is a range of its own
    driver = started()
    cells, estimates = pair(20, chan=13)
    driver.tick(cell=cells[0])
    driver.tick(cell=cells[1])
    driver.ticks(2)
    assert driver.block.flags[FLAG_TAG] == 1
    assert driver.block.flags[FLAG_RESTART] == 0


def test_seq_wraps_at_4096():
    driver = started()
    for seq in (4094, 4095, 0, 1):
        cells, estimates = pair(seq)
        driver.tick(cell=cells[0])
        driver.tick(cell=cells[1], estimate=estimates[0])
        driver.tick(estimate=estimates[1])
    log = outputs_after(driver, 14)
    assert driver.block.flags == [0] * 8
    seqs = [out["cmb_seq"] for out in driver.log if out["cmb_valid"] and out["cmb_idx"] == 0]
    assert seqs == [4094, 4095, 0, 1]


def test_gap_over_511_restarts():
    driver = started()
    cells, estimates = pair(10)
    driver.tick(cell=cells[0], estimate=estimates[0])
    driver.tick(cell=cells[1], estimate=estimates[1])
    driver.tick(cell={"idx": 0, "seq": 10 + 513, "chan": 1, "i": 0, "q": 0})
    driver.ticks(2)
    assert driver.block.flags[FLAG_RESTART] == 1
    assert not driver.block.pairs.cells.started


def numbered_pair(seq):
    """A pair whose estimate values follow its seq, so that a pair combined from another's half shows."""
    cells, estimates = pair(seq)
    estimates = tuple(dict(beat, h1_i=seq % 2000 - 1000, h2_q=(7 * seq + index) % 2000 - 1000)
                      for index, beat in enumerate(estimates))
    return cells, estimates


def combined_values(seq, miso=1):
    cells, estimates = numbered_pair(seq)
    h = [((beat["h1_i"], beat["h1_q"]), (beat["h2_i"], beat["h2_q"])) for beat in estimates]
    return list(nm.combine_pair((cells[0]["i"], cells[0]["q"]), (cells[1]["i"], cells[1]["q"]),
                                h[0][0], h[0][1], h[1][0], h[1][1], miso))


def completed_pairs(log):
    """Seq and combined values of each completed pair, from its two output beats."""
    beats = [out for out in log if out["cmb_valid"]]
    assert [out["cmb_idx"] for out in beats] == [0, 1] * (len(beats) // 2)
    return {first["cmb_seq"]: [(out["cmb_i"], out["cmb_q"], out["cmb_gain"]) for out in (first, second)]
            for first, second in zip(beats[0::2], beats[1::2])}


def test_leader_after_a_reset_stores_until_the_other_resumes():
    # before the reset the cells are at pair 1000 and the estimates at 500
    driver = started()
    for seq in range(1000):
        cells, estimates = numbered_pair(seq)
        driver.tick(cell=cells[0], estimate=estimates[0] if seq < 500 else None)
        driver.tick(cell=cells[1], estimate=estimates[1] if seq < 500 else None)
    driver.ticks(20)
    driver.rst_n = 0
    driver.ticks(2)
    driver.rst_n = 1
    driver.ticks(2)

    # the estimates send 500..1100 while the cells pause, then the cells resume at 1000
    start = driver.cycle
    for seq in range(500, 1101):
        cells, estimates = numbered_pair(seq)
        driver.tick(estimate=estimates[0])
        driver.tick(estimate=estimates[1])
    for seq in range(1000, 1101):
        cells, estimates = numbered_pair(seq)
        driver.tick(cell=cells[0])
        driver.tick(cell=cells[1])
    driver.ticks(14)
    assert driver.block.flags == [0] * 8
    completed = completed_pairs(driver.log[start:])
    assert sorted(completed) == list(range(1000, 1101))

    # the reset has cleared the configuration, so MISO is off
    assert all(completed[seq] == combined_values(seq, miso=0) for seq in completed)


def test_leader_600_ahead_lets_no_pair_complete_from_an_overwritten_half():
    # estimates 0..599 overwrite the slots of pairs 0..87 before any cell arrives
    driver = started()
    for seq in range(600):
        cells, estimates = numbered_pair(seq)
        driver.tick(estimate=estimates[0])
        driver.tick(estimate=estimates[1])
    assert driver.block.flags[FLAG_OVERRUN] == 0
    for seq in range(600):
        cells, estimates = numbered_pair(seq)
        driver.tick(cell=cells[0])
        driver.tick(cell=cells[1])
    driver.ticks(14)

    # pairs 0..87 are skipped, the rest combine with their own estimates
    completed = completed_pairs(driver.log)
    assert sorted(completed) == list(range(88, 600))
    assert all(completed[seq] == combined_values(seq) for seq in completed)
    skipped = [entry for entry in driver.block.history if FLAG_SKIPPED in entry[2]]
    assert len(skipped) == 88
    assert driver.block.flags[FLAG_OVERRUN] == 0


def test_range_stays_while_the_other_sub_stream_is_far_behind():
    # the estimate start range lies 2,200 pairs ahead of the cells and must not expire
    driver = started()
    start = driver.cycle
    beats = [("C", 0, 0), ("C", 1, 0), ("E", 1, 2200), ("C", 0, 400), ("C", 0, 800), ("C", 0, 1200),
             ("C", 0, 1600), ("C", 0, 2000), ("C", 1, 2000)]
    for name, index, seq in beats:
        cells, estimates = numbered_pair(seq)
        if name == "C":
            driver.tick(cell=cells[index])
        else:
            driver.tick(estimate=estimates[index])
    driver.ticks(14)
    assert not any(out["cmb_valid"] for out in driver.log[start:])
    assert driver.block.flags[FLAG_RESTART] == 1


def test_stored_seq_flip_drops_the_pair_and_sets_seq():
    # the index-0 cell is written at edge k+2, the completing beat reads at edge c+2
    driver = started()
    cells, estimates = pair(40)
    driver.tick(cell=cells[0])
    driver.tick(cell=cells[1])
    driver.corrupt("sram_p1", 40, 1 << 29)
    driver.tick(estimate=estimates[0])
    assert driver.block.memory[("P", 40, 0)][3] == 40 ^ 512
    driver.tick(estimate=estimates[1])
    log = outputs_after(driver, 14)
    assert not any(out["cmb_valid"] for out in log)
    assert driver.block.flags[FLAG_SEQ] == 1
    assert driver.faults == [(driver.faults[0][0], "sram_p1", 40, 1 << 29)]


def test_seq_flip_before_the_write_is_overwritten():
    driver = started()
    cells, estimates = pair(41)
    driver.corrupt("sram_p1", 41, 1 << 20)
    driver.tick(cell=cells[0])
    driver.tick(cell=cells[1], estimate=estimates[0])
    driver.tick(estimate=estimates[1])
    log = outputs_after(driver, 14)
    assert [out["cmb_seq"] for out in log if out["cmb_valid"]] == [41, 41]
    assert driver.block.flags[FLAG_SEQ] == 0


@pytest.mark.parametrize("memory, flip, changed", [
    ("sram_p0", 1 << 5, ("r0", 0, 32)),
    ("sram_p0", 1 << 27, ("r1", 0, 8)),
    ("sram_p1", 1 << 4, ("r1", 1, 1)),
])
def test_flipped_cell_bits_reach_the_combined_cells(memory, flip, changed):
    driver = started()
    cells, estimates = pair(0)
    driver.tick(cell=cells[0])
    driver.tick(cell=cells[1])
    driver.ticks(1)
    driver.corrupt(memory, 0, flip)
    driver.tick(estimate=estimates[0])
    driver.tick(estimate=estimates[1])
    log = outputs_after(driver, 14)
    combined = [(out["cmb_i"], out["cmb_q"], out["cmb_gain"]) for out in log if out["cmb_valid"]]

    # rebuild the pair with the flipped component
    received = {"r0": [cells[0]["i"], cells[0]["q"]], "r1": [cells[1]["i"], cells[1]["q"]]}
    name, component, bit = changed
    received[name][component] ^= bit
    h = [((beat["h1_i"], beat["h1_q"]), (beat["h2_i"], beat["h2_q"])) for beat in estimates]
    expected = nm.combine_pair(tuple(received["r0"]), tuple(received["r1"]), h[0][0], h[0][1], h[1][0], h[1][1], 1)
    assert combined == list(expected)
    assert combined != list(expected_cells(1))
    assert driver.block.flags[FLAG_SEQ] == 0


def test_flipped_estimate_sign_bit_reaches_the_combined_cells():
    driver = started()
    cells, estimates = pair(0)
    driver.tick(estimate=estimates[0])
    driver.tick(estimate=estimates[1])
    driver.ticks(1)
    driver.corrupt("sram_e2", 0, 1 << 31)
    driver.tick(cell=cells[0])
    driver.tick(cell=cells[1])
    log = outputs_after(driver, 14)
    combined = [(out["cmb_i"], out["cmb_q"], out["cmb_gain"]) for out in log if out["cmb_valid"]]
    h = [[[beat["h1_i"], beat["h1_q"]], [beat["h2_i"], beat["h2_q"]]] for beat in estimates]
    h[1][1][1] ^= -1 << 11
    expected = nm.combine_pair((cells[0]["i"], cells[0]["q"]), (cells[1]["i"], cells[1]["q"]),
                               tuple(h[0][0]), tuple(h[0][1]), tuple(h[1][0]), tuple(h[1][1]), 1)
    assert combined == list(expected)


def test_flip_of_an_unwritten_half_leaves_it_unknown():
    driver = started()
    driver.corrupt("sram_e1", 300, 0xFFFF0000)
    driver.tick()
    assert ("E", 300, 0) not in driver.block.memory
    assert ("E", 300, 1) not in driver.block.memory


def test_flip_to_a_channel_tag_over_11_is_refused():
    driver = started()
    cells, estimates = pair(2, chan=4)
    driver.tick(cell=cells[0])
    driver.tick(cell=cells[1])
    driver.corrupt("sram_p1", 2, 1 << 19)
    with pytest.raises(ModelError):
        driver.tick()
