# Vector file format and generator agreement
import pathlib
import sys

import pytest

from t2model import numerics
from t2model.vectors import INPUT_BITS, INPUT_FIELDS, OUTPUT_BITS, OUTPUT_FIELDS, expand, pack, ring_high

MODEL = pathlib.Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"
SCENARIOS = ("workload", "pair_order", "pair_errors", "ret_protocol", "reset_core", "reset_ring",
             "reset_both", "update_traffic", "deep_fade", "stored_faults", "mutant_cases", "mbist_clean",
             "mbist_faults", "mbist_reset", "mbist_traffic", "workload_135", "llr_saturation", "mbist_late_alias",
             "rounding_cases", "flag_after_sample")
BAD_SCENARIOS = ("stored_faults_unseen", "stored_faults_misnamed", "stored_faults_unlisted",
                 "stored_faults_garbled", "mbist_fault_moved", "llr_saturation_full")

# ring_clk period in lines, where it is not 6
RING_PERIODS = {"workload_135": 7}
RING_FIELDS = ("ring_rst_n", "ring_clk", "ring_si", "ring_upd")

sys.path.insert(0, str(MODEL))
import gen_vectors  # noqa: E402


def field(word, fields, name):
    position = 0
    for field_name, width in fields:
        if field_name == name:
            return (word >> position) & ((1 << width) - 1)
        position += width
    raise KeyError(name)


def test_field_widths():
    assert sum(width for name, width in INPUT_FIELDS) == INPUT_BITS
    assert INPUT_FIELDS[-2:] == (("sram_fault", 1), ("mbist_start", 1))
    assert sum(width for name, width in OUTPUT_FIELDS) == OUTPUT_BITS


def test_pack_twos_complement_and_care():
    word, care = pack(OUTPUT_FIELDS, {"cmb_valid": 1, "cmb_i": -1, "cmb_q": None})
    assert field(word, OUTPUT_FIELDS, "cmb_i") == (1 << 14) - 1
    assert field(care, OUTPUT_FIELDS, "cmb_q") == 0
    assert field(care, OUTPUT_FIELDS, "cmb_valid") == 1


def test_generator_is_in_the_scenario_list():
    assert tuple(gen_vectors.SCENARIOS) == SCENARIOS
    assert tuple(gen_vectors.BAD_SCENARIOS) == BAD_SCENARIOS


@pytest.mark.parametrize("name", SCENARIOS)
def test_committed_vectors_are_well_formed(name):
    text = (CASES / f"{name}.vec").read_text().splitlines()
    for number, line in enumerate(text):
        words = line.split(" ")
        assert [len(word) for word in words] == [42, 31, 31] or words[0] == "repeat", f"{name} line {number}"
    lines = expand(text)
    assert int((CASES / f"{name}.len").read_text()) == len(lines)
    assert len(text) <= 25000
    period = RING_PERIODS.get(name, 6)
    previous = None
    for number, (value, expected, care) in enumerate(lines):
        assert field(value, INPUT_FIELDS, "scan_en") == 0
        assert field(value, INPUT_FIELDS, "test_mode") == 0

        # ring inputs change only while ring_clk is low
        clock = field(value, INPUT_FIELDS, "ring_clk")
        if previous is not None and clock:
            for ring_input in ("ring_si", "ring_upd", "ring_rst_n"):
                assert field(value, INPUT_FIELDS, ring_input) == field(previous, INPUT_FIELDS, ring_input)
        assert clock == (1 if number % period >= ring_high(period) else 0)
        previous = value


def test_committed_vectors_match_generator(tmp_path):
    names = ["reset_both", "ret_protocol", "stored_faults", "mbist_clean", "mbist_reset", "workload_135",
             "rounding_cases", "flag_after_sample"]
    names += list(BAD_SCENARIOS)
    for name in names:
        driver = gen_vectors.generate(name)
        driver.write(tmp_path / f"{name}.vec", tmp_path / f"{name}.len")
        for suffix in (".vec", ".len", ".evt"):
            assert (tmp_path / f"{name}{suffix}").exists() == (CASES / f"{name}{suffix}").exists(), name + suffix
            if (CASES / f"{name}{suffix}").exists():
                assert (tmp_path / f"{name}{suffix}").read_text() == (CASES / f"{name}{suffix}").read_text()


def ring_clk_rises(lines):
    clock = [field(value, INPUT_FIELDS, "ring_clk") for value, expected, care in lines]
    return [number for number in range(1, len(clock)) if clock[number] and not clock[number - 1]]


@pytest.mark.parametrize("name, period", [("workload", 6), ("workload_135", 7)])
def test_ring_clk_period_in_lines(name, period):
    lines = expand((CASES / f"{name}.vec").read_text().splitlines())
    rises = ring_clk_rises(lines)
    assert len(rises) >= len(lines) // period - 1
    assert {later - earlier for earlier, later in zip(rises, rises[1:])} == {period}


def test_workload_135_has_the_workload_stimulus():
    """From the first beat on, the port inputs other than the ring's are the workload's, line for line."""
    mask = 0
    position = 0
    for name, width in INPUT_FIELDS:
        if name not in RING_FIELDS:
            mask |= ((1 << width) - 1) << position
        position += width
    stimulus = {}
    for name in ("workload", "workload_135"):
        inputs = [value & mask for value, expected, care in expand((CASES / f"{name}.vec").read_text().splitlines())]
        first = next(number for number, value in enumerate(inputs) if field(value, INPUT_FIELDS, "cin_valid"))
        stimulus[name] = inputs[first:]
    assert stimulus["workload_135"] == stimulus["workload"]


def exact_row(stages, p):
    """q*(p) = (Y_q - A_pq p) / A_qq in floating point, from the rounded A and Y."""
    a_aa, a_bb, a_ab = stages["matrix"]
    y_a, y_b = stages["filtered"]
    a_qq, y_q = (a_bb, y_b) if stages["terms"]["columns_on_i"] else (a_aa, y_a)
    return (y_q - a_ab * p) / a_qq


def test_row_edge_symbols_round_the_row_of_column_13_up():
    """The symbols stay what the mutant_cases comment says they are."""
    assert gen_vectors.LARGEST_NOISE_SCALE[3] == (3, 1, 255)
    for y_i, g_i, y_q, g_q, m in gen_vectors.ROW_EDGE_SYMBOLS:
        stages = numerics.demap_stages(y_i, g_i, y_q, g_q, m, 255)
        columns = {column[0]: column for column in stages["columns"]}
        terms = stages["terms"]
        assert terms["columns_on_i"]
        assert stages["centre"] == (13, 15)
        assert terms["eta"] - 13 * terms["kappa"] >= 14 << 12
        assert exact_row(stages, 13) < 14
        assert -(1 << 9) <= columns[13][3] < -500
        assert 0 < columns[11][2] - columns[13][2] <= 1


def test_row_side_symbols_put_the_centre_across_level_4():
    """The symbols stay what the mutant_cases comment says they are."""
    ns = gen_vectors.BASE[3][2]
    assert gen_vectors.BASE[3][0] == 3
    for y_i, g_i, y_q, g_q, m in gen_vectors.ROW_SIDE_SYMBOLS:
        stages = numerics.demap_stages(y_i, g_i, y_q, g_q, m, ns)
        assert not stages["terms"]["columns_on_i"]
        a0, b0 = stages["centre"]
        assert a0 in (3, 5)
        assert (exact_row(stages, b0) < 4) == (a0 == 5)
        column = next(column for column in stages["columns"] if column[0] == b0)
        assert abs(column[3]) > 500


def llrs_at_centre(stages, m, p):
    """The LLRs that the column costs give around the centre column p."""
    centre_column = next(column for column in stages["columns"] if column[0] == p)
    minima = numerics.bit_minima(stages["columns"], centre_column, m)
    return numerics.llrs_from_minima(minima, stages["scale"], stages["terms"]["columns_on_i"], m)


def test_column_tie_symbols_move_the_centre_with_bit_0_of_the_left_cost_inverted():
    """Group 2 of dm_search holds columns p = 1 and 3 (left) and 5 and 7 (right)."""
    for y_i, g_i, y_q, g_q, m in gen_vectors.COLUMN_TIE_SYMBOLS:
        ns = gen_vectors.BASE[m][2]
        stages = numerics.demap_stages(y_i, g_i, y_q, g_q, m, ns)
        terms = stages["terms"]
        top = numerics.LEVELS[m] - 1
        costs = {p: numerics.column_cost(p, terms, m) for p in numerics.column_levels() if abs(p) <= top}
        left = min((1, 3), key=lambda p: costs[p][1])
        right = min((5, 7), key=lambda p: costs[p][1])
        left_cost, right_cost = costs[left][1], costs[right][1]

        # the inverted bit turns the comparison
        assert (right_cost < left_cost) != (right_cost < left_cost ^ 1)
        others = [cost for p, (q, cost) in costs.items() if p not in (left, right)]
        assert min(others) > max(left_cost, right_cost)

        # the center moves to the other column and the LLRs change
        taken, moved = (right, left) if right_cost < left_cost else (left, right)
        q = costs[taken][0]
        assert stages["centre"] == ((taken, q) if terms["columns_on_i"] else (q, taken))
        assert llrs_at_centre(stages, m, taken) == stages["llr"]
        assert llrs_at_centre(stages, m, moved) != stages["llr"]


def llrs_with_inside_columns(stages, m, inside):
    """The LLRs when dm_sets takes the columns in inside as inside the constellation.

    A changed copy of the model's minima of the enumerated-axis bits: those columns enter the fold sets of bits
    1 and up with the cost that the column formula gives them. Bit 0 and the other axis's bits take the
    search's columns, as before.
    """
    terms = stages["terms"]
    columns = [(p, q, numerics.column_cost(p, terms, m)[1] if p in inside else cost, r)
               for p, q, cost, r in stages["columns"]]
    sets = numerics.set_minima(columns, m)
    minima = dict(stages["minima"])
    for k in range(1, numerics.BITS_PER_AXIS[m]):
        set_a, set_b = sets[k]
        minima["p", k] = (set_a[0], set_b[0]) if numerics.level_bit(-1, k, m) == 0 else (set_b[0], set_a[0])
    return numerics.llrs_from_minima(minima, stages["scale"], terms["columns_on_i"], m)


def test_outside_column_symbols_change_the_llrs_with_any_outside_column_inside():
    """The symbols stay what the mutant_cases comment says they are.

    With bit 2 of 1 << m stuck at 1 in the test of one column from |p| = 5 to 11, dm_sets takes that column as
    inside in 16-QAM.
    """
    # set A of bit 1 holds |p| = 1, 7, 9 and 15, set B 3, 5, 11 and 13
    inside_of_set = {5: 3, 7: 1, 9: 1, 11: 3}
    assert [ns for ns, symbols in gen_vectors.OUTSIDE_COLUMN_SYMBOLS] == [gen_vectors.BASE[1][2], 40, 255]
    for ns, symbols in gen_vectors.OUTSIDE_COLUMN_SYMBOLS:
        assert gen_vectors.with_noise_scale(1, ns)[1] == (1, 0, ns)
        axes = []
        for y_i, g_i, y_q, g_q, m in symbols:
            assert m == 1
            for symbol in ((y_i, g_i, y_q, g_q), (y_q, g_q, y_i, g_i)):
                stages = numerics.demap_stages(*symbol, m, ns)
                terms = stages["terms"]
                axes.append(terms["columns_on_i"])
                costs = {p: numerics.column_cost(p, terms, m)[1] for p in numerics.column_levels()}

                # the least column lies far out, and every column's cost fits the RTL's 23 bits
                assert abs(min(costs, key=costs.get)) >= 7
                assert all(-(1 << 22) <= cost < 1 << 22 for cost in costs.values())

                # each outside column of the centre's side alone, then all of them
                side = 1 if stages["centre"][0 if terms["columns_on_i"] else 1] > 0 else -1
                for magnitude, inside in inside_of_set.items():
                    p = side * magnitude
                    assert costs[p] < min(costs[inside], costs[-inside])
                    assert llrs_with_inside_columns(stages, m, {p}) != stages["llr"]
                assert llrs_with_inside_columns(stages, m, {p for p in costs if abs(p) <= 11}) != stages["llr"]
        assert axes[0] and not axes[2]


def marked_and_listed(name):
    """Lines that carry the fault mark, and the lines that the fault list gives."""
    lines = expand((CASES / f"{name}.vec").read_text().splitlines())
    marked = [number for number, line in enumerate(lines) if field(line[0], INPUT_FIELDS, "sram_fault")]
    faults = CASES / f"{name}.evt"
    listed = [int(line.split(" ")[0]) for line in faults.read_text().splitlines()] if faults.exists() else []
    return marked, listed


@pytest.mark.parametrize("name", SCENARIOS)
def test_marked_lines_match_the_fault_list(name):
    marked, listed = marked_and_listed(name)
    assert marked == listed


def test_fault_list_one_line_late_is_seen():
    marked, listed = marked_and_listed("stored_faults_unlisted")
    assert marked != listed


def test_deep_fade_fades_either_component_in_every_constellation(monkeypatch):
    # count the symbols that the model demaps with one gain at 0 to 2 and the other at 1,500 or more
    faded = {}
    demap = numerics.demap_symbol

    def counting(y_i, g_i, y_q, g_q, m, ns, clamp=numerics.FULL_CLAMP):
        if max(g_i, g_q) >= 1500 and min(g_i, g_q) <= 2:
            key = (m, "I" if g_i <= 2 else "Q")
            faded[key] = faded.get(key, 0) + 1
        return demap(y_i, g_i, y_q, g_q, m, ns, clamp)

    monkeypatch.setattr(numerics, "demap_symbol", counting)
    gen_vectors.generate("deep_fade")
    print(sorted(faded.items()))
    assert set(faded) == {(m, axis) for m in range(4) for axis in ("I", "Q")}
    assert min(faded.values()) >= 150


def other_axis_options(stages, m):
    """Per bit of the other axis, its own value at the centre and the least cost of each kind of option.

    The kinds are the centre column moved to the nearest level of the other value, the edge columns other
    than the centre's (an edge that is the centre's column gives the centre's move), and the far point,
    where its level has the other value.
    """
    columns = stages["columns"]
    p0, q0, e0, r0 = numerics.least_of_columns(columns)
    top = numerics.LEVELS[m] - 1
    half_a, half_b = numerics.set_minima(columns, m)[0]
    far_cost, far_q = half_b if half_a[0] <= half_b[0] else half_a
    edges = [column for column in columns if abs(column[0]) == top and column[0] != p0]
    result = []
    for k in range(numerics.BITS_PER_AXIS[m]):
        own = numerics.level_bit(q0, k, m)
        options = {"centre": numerics.level_move(e0, q0, r0, numerics.opposite_level(q0, k, m))}
        for p, q, cost, residual in edges:
            level = q if numerics.level_bit(q, k, m) != own else numerics.opposite_level(q, k, m)
            move = numerics.level_move(cost, q, residual, level)
            options["edge"] = min(options["edge"], move) if "edge" in options else move
        if numerics.level_bit(far_q, k, m) != own:
            options["far"] = far_cost
        result.append((own, options))
    return result


def winning_options(stages, m):
    """Per bit of the other axis, the kind of option alone least, and whether it decides the bit's LLR.

    A far point on an edge column costs the same as that edge's option, and the two count as one kind,
    "edge=far". Any other tie gives None. The winner decides the LLR when the LLR differs without it.
    """
    e0 = numerics.least_of_columns(stages["columns"])[2]
    result = []
    for own, options in other_axis_options(stages, m):
        least = min(options.values())
        kinds = sorted(kind for kind, cost in options.items() if cost == least)
        if kinds == ["edge", "far"]:
            kind = "edge=far"
        elif len(kinds) == 1:
            kind = kinds[0]
        else:
            result.append((None, False))
            continue
        rest = [cost for other, cost in options.items() if other not in kinds]
        if not rest:
            result.append((kind, True))
            continue

        def llr(cost):
            return numerics.llr_value(*((e0, cost) if own == 0 else (cost, e0)), stages["scale"])

        result.append((kind, llr(least) != llr(min(rest))))
    return result


def faded_option_counts(symbols):
    """Bits of the other axis decided by each kind of option, by constellation and enumerated axis.

    Only symbols with one gain at 0 to 2 and the other at 1,500 or more count.
    """
    counts = {}
    for y_i, g_i, y_q, g_q, m, ns in symbols:
        if max(g_i, g_q) < 1500 or min(g_i, g_q) > 2:
            continue
        stages = numerics.demap_stages(y_i, g_i, y_q, g_q, m, ns)
        axis = "I" if stages["terms"]["columns_on_i"] else "Q"
        for kind, decides in winning_options(stages, m):
            if decides:
                counts[m, axis, kind] = counts.get((m, axis, kind), 0) + 1
    return counts


def deep_fade_option_counts(monkeypatch):
    """faded_option_counts over the symbols that the model demaps in deep_fade."""
    symbols = []
    demap = numerics.demap_symbol

    def collecting(y_i, g_i, y_q, g_q, m, ns, clamp=numerics.FULL_CLAMP):
        symbols.append((y_i, g_i, y_q, g_q, m, ns))
        return demap(y_i, g_i, y_q, g_q, m, ns, clamp)

    monkeypatch.setattr(numerics, "demap_symbol", collecting)
    gen_vectors.generate("deep_fade")
    return faded_option_counts(symbols)


def test_deep_fade_decides_other_axis_bits_by_every_option(monkeypatch):
    counts = deep_fade_option_counts(monkeypatch)
    print(sorted(counts.items()))

    # In QPSK the far column is the one column besides the centre's, an edge, so the far point is
    # always also that edge's option.
    for m in range(4):
        kinds = ("centre", "edge", "edge=far") if m == 0 else ("centre", "edge", "far")
        for axis in ("I", "Q"):
            for kind in kinds:
                assert counts.get((m, axis, kind), 0) >= 3, (m, axis, kind)
    assert not any(kind == "far" for m, axis, kind in counts if m == 0)


def test_deep_fade_without_the_far_symbols_misses_the_far_point_in_16_qam(monkeypatch):
    monkeypatch.setattr(gen_vectors, "FADED_FAR_SYMBOLS", ())
    counts = deep_fade_option_counts(monkeypatch)
    assert counts.get((1, "I", "far"), 0) < 3
    assert counts.get((1, "Q", "far"), 0) == 0


def test_faded_far_symbols_are_decided_by_the_far_point():
    """The symbols stay what the deep_fade comment says they are."""
    ns = gen_vectors.BASE[1][2]
    assert gen_vectors.BASE[1][0] == 1
    faded = []
    for y_i, g_i, y_q, g_q, m in gen_vectors.FADED_FAR_SYMBOLS:
        assert m == 1
        faded.append(("I", g_i) if g_i <= 2 else ("Q", g_q))
        assert max(g_i, g_q) >= 1500
        stages = numerics.demap_stages(y_i, g_i, y_q, g_q, m, ns)
        assert stages["terms"]["columns_on_i"] == (g_i <= 2)
        assert ("far", True) in winning_options(stages, m)
    assert faded == [(axis, gain) for axis in ("I", "Q") for gain in range(3)]


def test_option_count_sees_a_far_point_that_loses():
    """A far point raised above the others no longer counts as a win."""
    y_i, g_i, y_q, g_q, m = gen_vectors.FADED_FAR_SYMBOLS[0]
    stages = numerics.demap_stages(y_i, g_i, y_q, g_q, m, gen_vectors.BASE[1][2])
    columns = stages["columns"]
    p0 = numerics.least_of_columns(columns)[0]
    stages["columns"] = [(p, q, cost + 10 ** 6 if cost is not None and (p < 0) != (p0 < 0) else cost, r)
                         for p, q, cost, r in columns]
    assert "far" not in [kind for kind, decides in winning_options(stages, m)]


def test_repeat_lines_round_trip():
    from t2model.vectors import compact_lines
    words = [(n % 6, 0, 1) for n in range(60)] + [(1 << 166, 0, 1)] + [(n % 6, 0, 1) for n in range(61, 90)]
    text = compact_lines(words)
    assert any(line.startswith("repeat") for line in text)
    assert expand(text) == words
    assert sum(1 for line in text if not line.startswith("repeat") and int(line.split(" ")[0], 16) >> 166) == 1


def test_memory_test_faults_cover_every_macro_and_kind():
    from t2model import mbist
    events = [line.split(" ") for line in (CASES / "mbist_faults.evt").read_text().splitlines()]
    faults = [(words[1], words[2]) for words in events if words[2] != "off"]
    assert sorted(faults) == sorted((macro, kind) for macro in mbist.MACROS for kind in mbist.FAULT_KINDS)

    # each test's flags show only its own macro when mbist_done rises
    lines = expand((CASES / "mbist_faults.vec").read_text().splitlines())
    results = []
    for previous, line in zip(lines, lines[1:]):
        if field(line[1], OUTPUT_FIELDS, "mbist_done") and not field(previous[1], OUTPUT_FIELDS, "mbist_done"):
            results.append(field(line[1], OUTPUT_FIELDS, "mbist_fail"))
    assert results == [1 << mbist.MACROS.index(macro) for macro, kind in faults]
