# Pair buffer of 1024 pairs
import pathlib
import sys

import pytest

from t2model import mbist
from t2model.command import main, read_flips, read_vectors, run_model
from t2model.mbist import Fault, run_test
from t2model.pairbuffer import FLAG_OVERRUN, FLAG_RESTART, FLAG_SKIPPED, SubStream, add_range, order_step
from t2model.vectors import INPUT_FIELDS, OUTPUT_FIELDS, Driver, configuration_word, expand, ring_high

MODEL = pathlib.Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"
PB1024_SCENARIOS = ("pb1024_pair_order", "pb1024_pair_errors", "pb1024_mutant_cases", "pb1024_stored_faults",
                    "pb1024_mbist_clean", "pb1024_mbist_faults", "pb1024_mbist_reset", "pb1024_mbist_traffic")
PB1024_BAD_SCENARIOS = ("pb1024_stored_faults_unseen", "pb1024_mbist_alias_moved")
SHARED = ("workload", "ret_protocol", "reset_core", "reset_ring", "reset_both", "update_traffic", "deep_fade",
          "stored_faults")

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

@pytest.mark.parametrize("depth", (512, 1024))
def test_regions_follow_the_depth(depth):
    stream = stream_at(depth, 100)
    assert stream.region((100 - 1) % 4096) == "DONE"
    assert stream.region((100 - 2 * depth) % 4096) == "DONE"
    assert stream.region((100 - 2 * depth - 1) % 4096) == "FAR"
    assert stream.region(100) == "AHEAD"
    assert stream.region(100 + depth - 1) == "AHEAD"
    assert stream.region(100 + depth) == "FAR"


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


@pytest.mark.parametrize("depth", (512, 1024))
def test_start_range_reaches_two_depths_back(depth):
    kind, after, order_error, new_range = order_step(SubStream("E", depth), 0, 100)
    assert after.ranges == [((100 - 2 * depth) % 4096, 99, True)]
    kind, after, order_error, new_range = order_step(SubStream("E", depth), 1, 100)
    assert after.ranges == [((100 - 2 * depth) % 4096, 100, True)]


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
    assert driver.block.pairs.estimates.ranges[0][1] == 1111 - 1024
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


@pytest.mark.parametrize("lead, kept", [(2200, False), (1176, True)])
def test_range_stays_only_while_the_other_sub_stream_is_outside_its_window(lead, kept):
    # an estimate start range ending at pair lead; the cells at pair 1 have passed it if they lie within
    # 2,048 numbers after its end
    driver = started(1024)
    cells, estimates = numbered_pair(0)
    driver.tick(cell=cells[0])
    driver.tick(cell=cells[1])
    driver.tick(estimate=numbered_pair(lead)[1][1])
    driver.tick(cell=numbered_pair(1)[0][0])
    driver.ticks(2)
    assert bool(driver.block.pairs.estimates.ranges) == kept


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


@pytest.mark.parametrize("name", ["pb1024_stored_faults", "pb1024_mutant_cases"] + list(PB1024_BAD_SCENARIOS))
def test_committed_vectors_match_generator(name, tmp_path):
    driver = gen_vectors.generate(name)
    driver.write(tmp_path / f"{name}.vec", tmp_path / f"{name}.len")
    for suffix in (".vec", ".len", ".evt"):
        assert (tmp_path / f"{name}{suffix}").exists() == (CASES / f"{name}{suffix}").exists(), name + suffix
        if (CASES / f"{name}{suffix}").exists():
            assert (tmp_path / f"{name}{suffix}").read_text() == (CASES / f"{name}{suffix}").read_text()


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
