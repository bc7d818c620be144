# Memory test model
import pytest

from t2model import mbist
from t2model.mbist import ELEMENTS, LENGTH, MACROS, Fault, run_test
from t2model.vectors import Driver

import gen_vectors

FAULTS = (
    Fault(mbist.STUCK, 0, 0, 1), Fault(mbist.STUCK, 511, 31, 0), Fault(mbist.STUCK, 258, 16, 1),
    Fault(mbist.COUPLE_ADDRESS, 0, 5, 1), Fault(mbist.COUPLE_ADDRESS, 510, 30, 0),
    Fault(mbist.COUPLE_ADDRESS, 77, 12, 0),
    Fault(mbist.COUPLE_BIT, 3, 0, 1), Fault(mbist.COUPLE_BIT, 400, 30, 0), Fault(mbist.COUPLE_BIT, 129, 17, 1),
    Fault(mbist.MASK, 0, 0), Fault(mbist.MASK, 511, 31), Fault(mbist.MASK, 300, 10),
)


def test_clean_test_ends_after_22532_edges_with_no_flag():
    assert LENGTH == 22532
    assert run_test() == (22532, {})


def test_element_table():
    assert len(ELEMENTS) == 11
    assert mbist.STEPS == 22 * 1024
    assert mbist.data_word(0, 1, 7) == 0xFFFFFFFF
    assert mbist.data_word(1, 0, 6) == 0x55555555
    assert mbist.data_word(1, 0, 7) == 0xAAAAAAAA
    assert mbist.data_word(1, 1, 6) == 0xAAAAAAAA
    assert mbist.expected_word(0, "mixed", 0) == 0x55555555
    assert mbist.expected_word(1, "mixed", 0) == 0x00000000
    assert mbist.expected_word(1, "mixed", 1) == 0xFFFFFFFF
    assert mbist.expected_word(0, "crossed", 0) == 0xAAAAAAAA
    assert mbist.expected_word(1, "crossed", 0) == 0xFFFFFFFF
    assert mbist.expected_word(1, "crossed", 1) == 0x00000000

    # step s = 1,024 element + 2 address step + slot, down elements from address 511
    assert mbist.operation(1) == (0, 0, 0, ("write", 0, 0xFFFFFFFF))
    assert mbist.operation(3 * 1024 + 2 * 5) == (3, 0, 506, ("read", 0))
    assert mbist.operation(11 * 1024 + 6 * 1024 + 2 * 9 + 1) == (17, 1, 9, ("read", "mixed"))
    assert mbist.operation(9 * 1024 + 2 * 4) == (9, 0, 4, ("write", 0, 0x55555555))
    assert mbist.operation(22527) == (21, 1, 511, ("read", "crossed"))


@pytest.mark.parametrize("address", (0, 5, 511))
def test_flag_rises_five_edges_after_the_first_failing_step(address):
    # a stuck 1 fails element 1's read, a stuck 0 element 2's read
    assert run_test([("sram_e0", Fault(mbist.STUCK, address, 9, 1))])[1] == {2: 1024 + 2 * address + 5}
    assert run_test([("sram_e0", Fault(mbist.STUCK, address, 9, 0))])[1] == {2: 2048 + 2 * address + 5}


@pytest.mark.parametrize("macro", MACROS)
@pytest.mark.parametrize("fault", FAULTS, ids=repr)
def test_each_fault_raises_only_its_macro_flag(macro, fault):
    done, rises = run_test([(macro, fault)])
    assert done == 22532
    assert list(rises) == [MACROS.index(macro)]


def test_result_does_not_depend_on_the_array_content():
    fault = [("sram_p1", Fault(mbist.COUPLE_BIT, 40, 6, 0))]
    results = {repr(run_test(fault, image=mbist.random_image(seed))) for seed in range(4)}
    zeros = {macro: [0] * 512 for macro in MACROS}
    ones = {macro: [0xFFFFFFFF] * 512 for macro in MACROS}
    results |= {repr(run_test(fault, image=zeros)), repr(run_test(fault, image=ones))}
    assert len(results) == 1


def test_mask_fault_on_an_even_bit_is_missed_without_elements_7_and_10():
    fault = [("sram_p0", Fault(mbist.MASK, 100, 4))]
    assert run_test(fault)[1] == {0: 7374}
    without_7 = ELEMENTS[:7] + ELEMENTS[8:]
    assert run_test(fault, elements=without_7)[1] != {}
    without_7_and_10 = ELEMENTS[:7] + ELEMENTS[8:10]
    assert run_test(fault, elements=without_7_and_10)[1] == {}


def test_falling_coupling_to_1_is_found_by_element_5_alone():
    # The aggressor falls in element 4, which runs down, so the next word has been read already; only the
    # final read of element 5 sees the victim at 1.
    # On an even bit, the mask elements write the victim's value before reading it, so without element 5
    # the fault is first seen in the checkerboard background.
    fault = [("sram_e1", Fault(mbist.COUPLE_FALL, 200, 8, 1))]
    assert run_test(fault)[1] == {3: 5 * 1024 + 2 * 201 + 5}
    without_5 = ELEMENTS[:5] + ELEMENTS[6:]
    assert run_test(fault, elements=without_5)[1][3] > 10 * 1024


def test_bit_coupling_to_1_needs_the_checkerboard():
    # with the solid background the victim is written to 1 on the same write
    fault = [("sram_p0", Fault(mbist.COUPLE_BIT, 100, 3, 1))]
    assert run_test(fault)[1] == {0: 11 * 1024 + 2 * 1024 + 200 + 5}


def late_alias_rises(elements):
    """Flag rises of a test whose word aliases are put on at the start of element 5 of background 1."""
    test = mbist.MemoryTest(elements=elements)
    test.edge(0, True)
    test.edge(1, True)
    edge = 0
    rises = {}
    while not test.done:
        if test.test_edge == (len(elements) + 5) * mbist.ELEMENT_CYCLES + mbist.PERFORM_DELAY:
            for macro, address in gen_vectors.LATE_ALIASES:
                test.set_fault(macro, Fault(mbist.ALIAS, address, 0))
        test.edge(0, True)
        edge += 1
        for number, flag in enumerate(test.fail):
            if flag and number not in rises:
                rises[number] = edge
    return rises


def test_late_aliases_are_seen_only_by_a_write_in_element_5():
    # mbist_late_alias: element 5 reads alone, so no flag rises; a D(0) write in its second slot
    # copies each aliased word's checkerboard into the next word before element 5 reads it
    assert late_alias_rises(ELEMENTS) == {}
    writing_5 = ELEMENTS[:5] + (("up", ("read", 0), ("write", 0, mbist.ALL_BITS)),) + ELEMENTS[6:]
    element_5 = (11 + 5) * 1024
    assert late_alias_rises(writing_5) == {MACROS.index(macro): element_5 + 2 * (address + 1) + 5
                                          for macro, address in gen_vectors.LATE_ALIASES}


def test_a_fault_at_the_last_word_or_bit_has_no_victim():
    with pytest.raises(ValueError):
        Fault(mbist.COUPLE_ADDRESS, 511, 0, 1)
    with pytest.raises(ValueError):
        Fault(mbist.COUPLE_BIT, 0, 31, 1)


def outputs_from(driver, name):
    return [line[name] for line in driver.log]


def start_test(driver, lines=2):
    driver.mbist_start = 1
    driver.ticks(lines)
    driver.mbist_start = 0


def test_block_outputs_follow_the_interface_timing():
    driver = Driver()
    driver.rst_n = 0
    driver.ticks(2)
    driver.rst_n = 1
    driver.ticks(6)
    assert outputs_from(driver, "mbist_done")[3:] == [0] * 5
    driver.array_fault("sram_e2", Fault(mbist.STUCK, 0, 0, 1))
    driver.ticks(2)
    k = driver.cycle
    start_test(driver)
    driver.ticks(LENGTH + 10)
    done = outputs_from(driver, "mbist_done")
    fail = outputs_from(driver, "mbist_fail")

    # mbist_done from cycle k + 18,437, the flag five edges after step 1,024
    assert done[k + 22532] == 0 and done[k + 22533] == 1
    assert fail[k + 1 + 1029 - 1] == 0 and fail[k + 1 + 1029] == 1 << 4

    # a second test clears both from cycle k + 2
    k = driver.cycle
    start_test(driver)
    driver.ticks(4)
    assert outputs_from(driver, "mbist_done")[k + 1] == 1
    assert outputs_from(driver, "mbist_done")[k + 2] == 0
    assert outputs_from(driver, "mbist_fail")[k + 1] == 1 << 4
    assert outputs_from(driver, "mbist_fail")[k + 2] == 0


def test_streams_unknown_from_the_start_to_the_next_reset():
    driver = Driver()
    driver.rst_n = 0
    driver.ticks(2)
    driver.rst_n = 1
    driver.ticks(6)
    start_test(driver)
    driver.ticks(LENGTH + 10)
    assert driver.log[-1]["cmb_valid"] is None and driver.log[-1]["llr_valid"] is None
    driver.rst_n = 0
    driver.ticks(2)
    driver.rst_n = 1
    driver.ticks(2)
    assert driver.log[-1]["cmb_valid"] == 0 and driver.log[-1]["mbist_done"] == 0
    assert driver.log[-1]["cmb_seq"] is None


def test_start_during_a_test_and_held_start_are_ignored():
    driver = Driver()
    driver.rst_n = 0
    driver.ticks(2)
    driver.rst_n = 1
    driver.ticks(6)
    start_test(driver)
    driver.ticks(100)
    start_test(driver)
    driver.mbist_start = 1
    driver.ticks(LENGTH)
    assert driver.block.memory_test.done == 1
    driver.ticks(LENGTH)
    assert driver.block.memory_test.done == 1


def test_reset_abandons_the_test():
    driver = Driver()
    driver.rst_n = 0
    driver.ticks(2)
    driver.rst_n = 1
    driver.ticks(6)
    driver.array_fault("sram_p0", Fault(mbist.STUCK, 0, 0, 1))
    start_test(driver)
    driver.ticks(2000)
    assert driver.log[-1]["mbist_fail"] == 1
    driver.rst_n = 0
    driver.ticks(2)
    driver.rst_n = 1
    assert driver.log[-1]["mbist_fail"] == 0 and driver.block.memory_test.test_edge is None
