# Overstated LLRs against the exhaustive search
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
        a, b, labels = reference.grid_points(m)
        lanes = [(int(x), int(z), True, int(label)) for x, z, label in zip(a, b, labels)]
        return {"centre": best, "llr": llrs, "lanes": lanes}


def compare(raise_by, m, symbols=4):
    return reference.compare(Stronger(raise_by), m, 1000, 1000, reference.variance_for(1000, 12.0), symbols, 7)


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
