# LLR clamp setting: the block's symmetric range [-31, 31], and the full range [-32, 31] of one bad input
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


def test_default_clamp_is_the_symmetric_range():
    """Every entry point gives the block's range [-31, 31] unless told otherwise."""
    assert nm.DEFAULT_CLAMP == nm.SYMMETRIC_CLAMP
    assert nm.llr_value(1 << 30, 0, (255, 18)) == -31
    assert nm.llr_magnitude(1 << 30, 0, (255, 18)) == -31
    assert Block().clamp == nm.SYMMETRIC_CLAMP
    assert Driver().block.clamp == nm.SYMMETRIC_CLAMP
    assert Driver(depth=1024).block.clamp == nm.SYMMETRIC_CLAMP
    assert gen_vectors.scenario_driver().block.clamp == nm.SYMMETRIC_CLAMP


def test_symmetric_clamp_at_the_ends_of_each_llr_unit():
    full = nm.FULL_CLAMP

    # the enumerated axis: saturated to 6 bits, then -32 given as -31
    assert nm.llr_value(1 << 30, 0, (255, 18)) == -31
    assert nm.llr_value(0, 1 << 30, (255, 18)) == 31
    assert nm.llr_value(1 << 30, 0, (255, 18), full) == -32

    # the other axis: a magnitude of exactly 31 and 32 before the limit, negative and positive; at e = 18 the
    # difference is 4 u, and u f / 2^12 is u / 32
    scale = (128, 18)
    for magnitude, limited, wide in ((31 * 32, -31, -31), (32 * 32, -31, -32), (33 * 32, -31, -32)):
        assert nm.llr_magnitude(4 * magnitude, 0, scale) == limited
        assert nm.llr_magnitude(4 * magnitude, 0, scale, full) == wide
        assert nm.llr_magnitude(0, 4 * magnitude, scale) == min(31, -wide)


def test_symmetric_clamp_changes_only_minus_32():
    """Over random symbols, the symmetric LLRs are the full ones with each -32 given as -31."""
    floors = 0
    for y_i, g_i, y_q, g_q, m, ns in random_symbols(4000, 18):
        full = nm.demap_symbol(y_i, g_i, y_q, g_q, m, ns, nm.FULL_CLAMP)
        symmetric = nm.demap_symbol(y_i, g_i, y_q, g_q, m, ns)
        assert symmetric == [-31 if value == -32 else value for value in full]
        assert min(symmetric) >= -31
        floors += full.count(-32)
    assert floors >= 500


def test_block_and_driver_take_the_clamp():
    assert Block(clamp=nm.FULL_CLAMP).clamp == nm.FULL_CLAMP
    assert Driver(depth=1024, clamp=nm.FULL_CLAMP).block.clamp == nm.FULL_CLAMP
    with pytest.raises(ValueError, match="no LLR clamp"):
        Block(clamp="half")


def test_reference_takes_the_clamp():
    a, b, labels = reference.grid_points(1)
    metrics = reference.float_metric(a, b, 4000, 4095, -4000, 4095, 1)
    full = reference.float_llrs(metrics, labels, 255, 1, nm.FULL_CLAMP)
    symmetric = reference.float_llrs(metrics, labels, 255, 1)
    assert -32 in full
    assert symmetric == [-31 if value == -32 else value for value in full]
    assert reference.exhaustive(4000, 4095, -4000, 4095, 1, 255)[0] == symmetric


def test_run_command_compares_at_the_clamp_given(capsys):
    """The saturation scenario's vectors pass only at the clamp that wrote them."""
    symmetric = str(CASES / "llr_saturation.vec")
    full = str(CASES / "llr_saturation_full.vec")
    assert main(["run", symmetric]) == 0
    assert main(["run", "--clamp", "full", full]) == 0
    assert main(["run", full]) == 1
    assert "llr_data expected" in capsys.readouterr().err
    assert main(["run", "--clamp", "full", symmetric]) == 1
    assert "llr_data expected" in capsys.readouterr().err


def test_run_command_refuses_an_unknown_clamp(capsys):
    with pytest.raises(SystemExit):
        main(["run", "--clamp", "half", str(CASES / "llr_saturation.vec")])
    assert "invalid choice" in capsys.readouterr().err


def test_scenarios_and_their_clamps():
    """Only the bad input llr_saturation_full is written at the full clamp, with llr_saturation's seed."""
    assert gen_vectors.CLAMP_OF == {"llr_saturation_full": nm.FULL_CLAMP}
    assert "llr_saturation_full" in gen_vectors.BAD_SCENARIOS
    assert gen_vectors.SEED_OF["llr_saturation_full"] == "llr_saturation"
    assert gen_vectors.seed_of("llr_saturation_full") == gen_vectors.seed_of("llr_saturation") == 5012
    assert gen_vectors.seed_of("mbist_late_alias") == 5013
    assert gen_vectors.seed_of("workload") == gen_vectors.seed_of("workload_135") == 1000
    assert gen_vectors.seed_of("pb1024_pair_order") == 3000
    for name in ("llr_saturation", "mbist_late_alias", "rounding_cases", "flag_after_sample"):
        assert name in gen_vectors.SCENARIOS
        assert (CASES / f"{name}.vec").exists()
    assert not list(CASES.glob("eco_llr_*"))


def test_generator_sets_the_clamp_for_one_scenario_only():
    driver = gen_vectors.generate("llr_saturation_full")
    assert driver.block.clamp == nm.FULL_CLAMP
    assert gen_vectors.scenario_clamp == nm.SYMMETRIC_CLAMP
    assert gen_vectors.generate("reset_both").block.clamp == nm.SYMMETRIC_CLAMP
    assert gen_vectors.generate("reset_both", nm.FULL_CLAMP).block.clamp == nm.FULL_CLAMP
    with pytest.raises(ValueError, match="no LLR clamp"):
        gen_vectors.generate("reset_both", "half")
    assert gen_vectors.scenario_clamp == nm.SYMMETRIC_CLAMP


def test_generator_clamp_option_writes_elsewhere_only(tmp_path):
    command = [sys.executable, str(MODEL / "gen_vectors.py"), "llr_saturation", "--clamp", "full"]
    refused = subprocess.run(command, capture_output=True, text=True)
    assert refused.returncode == 2
    assert "another folder" in refused.stderr
    written = subprocess.run(command + ["--out", str(tmp_path)], capture_output=True, text=True)
    assert written.returncode == 0, written.stderr
    assert (tmp_path / "llr_saturation.vec").read_text() == (CASES / "llr_saturation_full.vec").read_text()


@pytest.mark.parametrize("name", ["llr_saturation", "llr_saturation_full", "mbist_late_alias"])
def test_committed_saturation_vectors_match_generator(tmp_path, name):
    driver = gen_vectors.generate(name)
    driver.write(tmp_path / f"{name}.vec", tmp_path / f"{name}.len")
    for suffix in (".vec", ".len", ".evt"):
        assert (tmp_path / f"{name}{suffix}").exists() == (CASES / f"{name}{suffix}").exists()
        if (CASES / f"{name}{suffix}").exists():
            assert (tmp_path / f"{name}{suffix}").read_text() == (CASES / f"{name}{suffix}").read_text()


def test_saturation_scenario_reaches_minus_32_in_every_field():
    """Every constellation shows -32 in every field it uses at the full clamp, and never at the symmetric one."""
    used = {(m, field) for m in range(4) for field in range(2 * nm.BITS_PER_AXIS[m])}
    full = llr_data_codes(CASES / "llr_saturation_full.vec")
    symmetric = llr_data_codes(CASES / "llr_saturation.vec")
    assert {(m, field) for m, field, code in full if code == 32} == used
    assert not any(code == 32 for m, field, code in symmetric)
    assert [(m, field, 33 if code == 32 else code) for m, field, code in full] == symmetric


GOOD_SETS = sorted(path.stem for path in CASES.glob("*.vec") if path.stem != "llr_saturation_full")


@pytest.mark.parametrize("name", GOOD_SETS)
def test_no_vector_set_but_the_bad_input_expects_minus_32(name):
    assert not any(code == 32 for m, field, code in llr_data_codes(CASES / f"{name}.vec"))


def test_saturation_symbols_cover_both_llr_units():
    """Each field's -32, -31 and 31 at the full clamp come from the enumerated axis' unit and from the other
    axis' unit."""
    symbols = gen_vectors.saturation_symbols(np.random.default_rng(7))
    seen = set()
    for y_i, g_i, y_q, g_q, channel in symbols:
        m, miso, ns = gen_vectors.SATURATION[channel]
        stages = nm.demap_stages(y_i, g_i, y_q, g_q, m, ns, nm.FULL_CLAMP)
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
