# LLR clamp setting: the full range [-32, 31] and release 1.8's symmetric range [-31, 31]
import pathlib
import subprocess
import sys

import numpy as np
import pytest

from t2model import numerics as nm
from t2model import reference
from t2model.block import Block
from t2model.command import main
from t2model.vectors import OUTPUT_FIELDS, Driver, expand

MODEL = pathlib.Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"

sys.path.insert(0, str(MODEL))
import gen_vectors  # noqa: E402

ECO_LLR_SOURCES = ("workload", "ret_protocol", "reset_core", "reset_ring", "reset_both", "update_traffic",
                   "deep_fade", "mutant_cases", "mbist_clean", "mbist_faults", "mbist_reset", "mbist_traffic")


def random_symbols(count, seed):
    """Symbols (y_I, g_I, y_Q, g_Q, m, ns) over the whole input range, many of them saturating."""
    rng = np.random.default_rng(seed)
    symbols = []
    for _ in range(count):
        g_i = int(rng.choice((0, 1, 2, 4095))) if rng.random() < 0.3 else int(rng.integers(0, 4096))
        g_q = int(rng.choice((0, 1, 2, 4095))) if rng.random() < 0.3 else int(rng.integers(0, 4096))
        symbols.append((int(rng.integers(-8192, 8192)), g_i, int(rng.integers(-8192, 8192)), g_q,
                        int(rng.integers(0, 4)), int(rng.integers(1, 256))))
    return symbols


def llr_data_codes(path):
    """Every cared 6-bit llr_data field of cycles with llr_valid expected 1, as (m, field, code)."""
    position = {}
    low = 0
    for name, width in OUTPUT_FIELDS:
        position[name] = low
        low += width
    codes = []
    for inputs, expected, care in expand(path.read_text().splitlines()):
        if not (expected >> position["llr_valid"]) & (care >> position["llr_valid"]) & 1:
            continue
        m = (expected >> position["llr_mod"]) & 3
        for field in range(8):
            bit = position["llr_data"] + 6 * field
            if (care >> bit) & 63 == 63:
                codes.append((m, field, (expected >> bit) & 63))
    return codes


def test_clamp_names_and_lowest_llrs():
    assert nm.llr_lowest(nm.FULL_CLAMP) == -32
    assert nm.llr_lowest(nm.SYMMETRIC_CLAMP) == -31
    assert nm.LLR_HIGHEST == 31
    with pytest.raises(ValueError, match="no LLR clamp"):
        nm.llr_lowest("half")


def test_default_clamp_is_the_full_range():
    """Release 1.5's LLRs stay the default of every entry point."""
    assert nm.llr_value(1 << 30, 0, (255, 18)) == -32
    assert nm.llr_magnitude(1 << 30, 0, (255, 18)) == -32
    assert Block().clamp == nm.FULL_CLAMP
    assert Driver().block.clamp == nm.FULL_CLAMP
    assert gen_vectors.scenario_driver().block.clamp == nm.FULL_CLAMP


def test_symmetric_clamp_at_the_ends_of_each_llr_unit():
    symmetric = nm.SYMMETRIC_CLAMP

    # the enumerated axis: saturated to 6 bits, then -32 given as -31
    assert nm.llr_value(1 << 30, 0, (255, 18), symmetric) == -31
    assert nm.llr_value(0, 1 << 30, (255, 18), symmetric) == 31
    assert nm.llr_value(1 << 30, 0, (255, 18), nm.FULL_CLAMP) == -32

    # the other axis: a magnitude of exactly 31 and 32 before the limit, negative and positive
    scale = (128, 20)
    for magnitude, full, limited in ((31 * 32, -31, -31), (32 * 32, -32, -31), (33 * 32, -32, -31)):
        assert nm.llr_magnitude(magnitude, 0, scale) == full
        assert nm.llr_magnitude(magnitude, 0, scale, symmetric) == limited
        assert nm.llr_magnitude(0, magnitude, scale, symmetric) == min(31, -full)


def test_symmetric_clamp_changes_only_minus_32():
    """Over random symbols, the symmetric LLRs are the full ones with each -32 given as -31."""
    floors = 0
    for y_i, g_i, y_q, g_q, m, ns in random_symbols(4000, 18):
        full = nm.demap_symbol(y_i, g_i, y_q, g_q, m, ns)
        symmetric = nm.demap_symbol(y_i, g_i, y_q, g_q, m, ns, nm.SYMMETRIC_CLAMP)
        assert symmetric == [-31 if value == -32 else value for value in full]
        assert min(symmetric) >= -31
        floors += full.count(-32)
    assert floors >= 500


def test_block_and_driver_take_the_clamp():
    assert Block(clamp=nm.SYMMETRIC_CLAMP).clamp == nm.SYMMETRIC_CLAMP
    assert Driver(depth=1024, clamp=nm.SYMMETRIC_CLAMP).block.clamp == nm.SYMMETRIC_CLAMP
    with pytest.raises(ValueError, match="no LLR clamp"):
        Block(clamp="half")


def test_reference_takes_the_clamp():
    a, b, labels = reference.grid_points(1)
    metrics = reference.float_metric(a, b, 4000, 4095, -4000, 4095, 1)
    full = reference.float_llrs(metrics, labels, 255, 1)
    symmetric = reference.float_llrs(metrics, labels, 255, 1, nm.SYMMETRIC_CLAMP)
    assert -32 in full
    assert symmetric == [-31 if value == -32 else value for value in full]
    assert reference.exhaustive(4000, 4095, -4000, 4095, 1, 255, nm.SYMMETRIC_CLAMP)[0] == symmetric


def test_run_command_compares_at_the_clamp_given(capsys):
    """The saturation scenario's vectors pass only at the clamp that wrote them."""
    symmetric = str(CASES / "eco_llr_saturation.vec")
    full = str(CASES / "eco_llr_saturation_full.vec")
    assert main(["run", "--clamp", "symmetric", symmetric]) == 0
    assert main(["run", full]) == 0
    assert main(["run", symmetric]) == 1
    assert "llr_data expected" in capsys.readouterr().err
    assert main(["run", "--clamp", "symmetric", full]) == 1
    assert "llr_data expected" in capsys.readouterr().err


def test_run_command_refuses_an_unknown_clamp(capsys):
    with pytest.raises(SystemExit):
        main(["run", "--clamp", "half", str(CASES / "eco_llr_saturation.vec")])
    assert "invalid choice" in capsys.readouterr().err


def test_eco_llr_scenarios_and_their_clamps():
    assert tuple(gen_vectors.ECO_LLR_SOURCES) == ECO_LLR_SOURCES
    eco_names = [f"eco_llr_{name}" for name in ECO_LLR_SOURCES] + ["eco_llr_saturation", "eco_llr_mbist_late_alias"]
    assert list(gen_vectors.ECO_LLR_SCENARIOS) == eco_names
    assert list(gen_vectors.ECO_LLR_BAD_SCENARIOS) == ["eco_llr_saturation_full"]
    for name in gen_vectors.ECO_LLR_SCENARIOS:
        assert gen_vectors.CLAMP_OF[name] == nm.SYMMETRIC_CLAMP
        assert (CASES / f"{name}.vec").exists()
    for name in ECO_LLR_SOURCES:
        assert gen_vectors.SEED_OF[f"eco_llr_{name}"] == name
    for scenarios in (gen_vectors.SCENARIOS, gen_vectors.BAD_SCENARIOS, gen_vectors.PB1024_SCENARIOS,
                      gen_vectors.PB1024_BAD_SCENARIOS, gen_vectors.ECO_LLR_BAD_SCENARIOS):
        assert not set(scenarios) & set(gen_vectors.CLAMP_OF)


def test_generator_sets_the_clamp_for_one_scenario_only():
    driver = gen_vectors.generate("eco_llr_reset_both")
    assert driver.block.clamp == nm.SYMMETRIC_CLAMP
    assert gen_vectors.scenario_clamp == nm.FULL_CLAMP
    assert gen_vectors.generate("eco_llr_reset_both", nm.FULL_CLAMP).block.clamp == nm.FULL_CLAMP
    with pytest.raises(ValueError, match="no LLR clamp"):
        gen_vectors.generate("reset_both", "half")
    assert gen_vectors.scenario_clamp == nm.FULL_CLAMP


def test_generator_clamp_option_writes_elsewhere_only(tmp_path):
    command = [sys.executable, str(MODEL / "gen_vectors.py"), "reset_both", "--clamp", "symmetric"]
    refused = subprocess.run(command, capture_output=True, text=True)
    assert refused.returncode == 2
    assert "another folder" in refused.stderr
    written = subprocess.run(command + ["--out", str(tmp_path)], capture_output=True, text=True)
    assert written.returncode == 0, written.stderr
    assert (tmp_path / "reset_both.vec").read_text() == (CASES / "eco_llr_reset_both.vec").read_text()


@pytest.mark.parametrize("name", ["eco_llr_saturation", "eco_llr_saturation_full", "eco_llr_deep_fade"])
def test_committed_eco_llr_vectors_match_generator(tmp_path, name):
    driver = gen_vectors.generate(name)
    driver.write(tmp_path / f"{name}.vec", tmp_path / f"{name}.len")
    for suffix in (".vec", ".len"):
        assert (tmp_path / f"{name}{suffix}").read_text() == (CASES / f"{name}{suffix}").read_text()
    assert not (CASES / f"{name}.evt").exists()


def test_saturation_scenario_reaches_minus_32_in_every_field():
    """Every constellation shows -32 in every field it uses at the full clamp, and never at the symmetric one."""
    used = {(m, field) for m in range(4) for field in range(2 * nm.BITS_PER_AXIS[m])}
    full = llr_data_codes(CASES / "eco_llr_saturation_full.vec")
    symmetric = llr_data_codes(CASES / "eco_llr_saturation.vec")
    assert {(m, field) for m, field, code in full if code == 32} == used
    assert not any(code == 32 for m, field, code in symmetric)
    assert [(m, field, 33 if code == 32 else code) for m, field, code in full] == symmetric


def test_saturation_symbols_cover_both_llr_units():
    """Each field's -32, -31 and 31 come from the enumerated axis' unit and from the other axis' unit."""
    symbols = gen_vectors.saturation_symbols(np.random.default_rng(7))
    seen = set()
    for y_i, g_i, y_q, g_q, channel in symbols:
        m, miso, ns = gen_vectors.SATURATION[channel]
        stages = nm.demap_stages(y_i, g_i, y_q, g_q, m, ns)
        for field, value in enumerate(stages["llr"]):
            seen.add((m, field, stages["terms"]["columns_on_i"], value))
    for m in range(4):
        for field in range(2 * nm.BITS_PER_AXIS[m]):
            for on_i in (True, False):
                for value in gen_vectors.SATURATION_VALUES:
                    assert (m, field, on_i, value) in seen


def test_saturation_search_fails_when_it_runs_out_of_draws():
    with pytest.raises(RuntimeError, match="no symbols found"):
        gen_vectors.saturation_symbols(np.random.default_rng(7), draws=100)
