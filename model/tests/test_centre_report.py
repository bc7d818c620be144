# Overstated and understated LLRs against the exhaustive search
import numpy as np

import centre_report
from t2model import numerics as nm
from t2model import reference


class Stronger:
    """A demapper that returns the exhaustive LLRs with the magnitude of some bits raised or lowered."""

    def __init__(self, raise_by):
        self.raise_by = raise_by

    def demap_stages(self, y_i, g_i, y_q, g_q, m, ns):
        llrs, best, metrics = reference.exhaustive(y_i, g_i, y_q, g_q, m, ns)
        for bit, steps in self.raise_by.items():
            magnitude = max(0, abs(llrs[bit]) + steps)
            llrs[bit] = magnitude if llrs[bit] >= 0 else -magnitude
        return {"centre": best, "llr": llrs, "terms": {"columns_on_i": g_q >= g_i}}


def compare(raise_by, m, symbols=4, kinds=None):
    return reference.compare(Stronger(raise_by), m, 1000, 1000, reference.variance_for(1000, 12.0), symbols, 7,
                             kinds)


def compare_llrs(m, symbols=4):
    """The exhaustive LLRs of the symbols that compare() draws."""
    rng = np.random.default_rng(7)
    variance = reference.variance_for(1000, 12.0)
    ns = reference.noise_scale(m, variance)
    llrs = []
    for _ in range(symbols):
        sent, y_i, y_q = reference.received(rng, m, 1000, 1000, variance)
        llrs.append(reference.exhaustive(y_i, 1000, y_q, 1000, m, ns)[0])
    return llrs


def test_exhaustive_llrs_are_not_overstated():
    for m in range(4):
        figures = compare({}, m)
        assert figures["used_bits"] == 4 * 2 * nm.BITS_PER_AXIS[m]
        assert figures["overstated"] == 0


def test_one_bit_three_steps_stronger_counts_once_per_symbol():
    figures = compare({0: 3}, 0)
    assert figures["used_bits"] == 8
    assert figures["overstated"] == 4


def test_two_steps_stronger_or_weaker_bits_are_not_counted():
    assert compare({0: 2, 1: 2}, 0)["overstated"] == 0
    assert compare({0: -3, 1: -5}, 0)["overstated"] == 0
    assert compare({0: 3, 1: -3}, 0)["overstated"] == 4
    assert compare({0: -2, 1: 2}, 0)["understated"] == 0


def test_weaker_bits_count_as_understated():
    # an exhaustive |LLR| of 3 or more lowered by 3 counts; a lower one reaches 0 first and does not
    figures = compare({0: -3, 1: -5}, 0)
    reference_llrs = compare_llrs(0)
    assert figures["understated"] == sum(abs(llrs[0]) >= 3 for llrs in reference_llrs) + sum(
        abs(llrs[1]) >= 3 for llrs in reference_llrs)
    assert figures["understated"] > 0
    assert compare({0: 3, 1: -3}, 0)["understated"] == sum(abs(llrs[1]) >= 3 for llrs in reference_llrs)



def test_only_used_bits_count():
    assert compare({2: 3, 7: 3}, 0)["overstated"] == 0
    assert compare({7: 3}, 3)["overstated"] == 4
    assert compare({1: 3, 7: 3}, 3)["used_bits"] == 32
    assert compare({1: 3, 7: 3}, 3)["overstated"] == 8


def test_report_counts_faded_grid_points_apart():
    # The grid has 30 gain pairs at 5 SNRs. Twelve pairs have gain 0, 1 or 2 on the faded side: 2, 1 and 0
    # against 4095 and against 700, each both ways round.
    total, worst_points = centre_report.constellation_figures(Stronger({0: 3}), 0, 1)
    print(f"QPSK, bit 0 raised by 3: {total['overstated']} of {total['used_bits']} bits, "
          f"{total['faded_overstated']} of {total['faded_used_bits']} at faded points")
    assert total["symbols"] == 150
    assert total["used_bits"] == 300
    assert total["overstated"] == 150
    assert total["faded_used_bits"] == 120
    assert total["faded_overstated"] == 60
    assert worst_points == []
    columns = dict(zip(centre_report.COLUMNS, centre_report.row(0, total)))
    assert columns["overstated_%"] == "50.000"
    assert columns["overstated"] == 150
    assert columns["faded_overstated_%"] == "50.000"
    assert columns["faded_overstated"] == 60
    assert columns["understated"] == 0


def test_kinds_split_the_overstated_bits():
    # equal gains put the columns on I, so bit 0 (I) is on p and bit 1 (Q) on q; in QPSK the point of the
    # other value of an I bit is one level step away on I and none on Q
    kinds = {}
    figures = compare({0: 3, 1: 3}, 0, kinds=kinds)
    assert sum(kinds.values()) == figures["overstated"] == 8
    assert kinds == {("p", "dp!=0", "dq=0"): 4, ("q", "dp=0", "|dq|=1"): 4}


def test_kind_groups_of_level_steps():
    assert [reference.step_group(step, "p") for step in (0, 1, -3)] == ["dp=0", "dp!=0", "dp!=0"]
    assert [reference.step_group(step, "q") for step in (0, -1, 1, 2, -5)] == [
        "dq=0", "|dq|=1", "|dq|=1", "|dq|>1", "|dq|>1"]
    # level steps are on p and q: with the columns on Q, p is the b level
    assert reference.level_steps((1, 3), (-3, 5), True) == (-2, 1)
    assert reference.level_steps((1, 3), (-3, 5), False) == (1, -2)


def test_report_kinds_name_the_faded_class():
    kinds = {}
    total, worst_points = centre_report.constellation_figures(Stronger({1: 3}), 0, 1, kinds)
    assert sum(kinds.values()) == total["overstated"] == 150
    assert sum(count for key, count in kinds.items() if key[0] == "0-2") == total["faded_overstated"] == 60
    assert {key[0] for key in kinds} == {"0-2", "other"}
    rows = centre_report.kind_rows(0, kinds, total)
    assert sum(kind_row[5] for kind_row in rows) == 150
