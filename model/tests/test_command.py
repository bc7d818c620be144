# The t2model run command on vector files
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

from t2model.command import main
from t2model.vectors import OUTPUT_FIELDS, expand

MODEL = pathlib.Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"


def copy_case(name, folder):
    """Copy NAME.vec and its .evt and .len, where they exist, into folder; returns the new .vec path."""
    for suffix in (".vec", ".evt", ".len"):
        if (CASES / f"{name}{suffix}").exists():
            shutil.copy(CASES / f"{name}{suffix}", folder / f"{name}{suffix}")
    return folder / f"{name}.vec"


def expanded_lines(path):
    """Lines of a vector file with every repeat written out, one line per cycle."""
    return [f"{inputs:042x} {expected:031x} {care:031x}" for inputs, expected, care in
            expand(path.read_text().splitlines())]


def input_lines(path):
    """The inputs of a vector file, keeping its repeat lines."""
    return "".join((line if line.startswith("repeat") else line.split(" ")[0]) + "\n"
                   for line in path.read_text().splitlines())


def field_at(bit):
    position = 0
    for name, width in OUTPUT_FIELDS:
        if position <= bit < position + width:
            return name
        position += width
    raise ValueError(bit)


@pytest.mark.parametrize("name", ["reset_both", "stored_faults"])
def test_command_passes_on_committed_vectors(name, capsys):
    assert main(["run", str(CASES / f"{name}.vec")]) == 0
    assert "PASS" in capsys.readouterr().out


def test_command_fails_on_one_flipped_expected_bit(tmp_path, capsys):
    path = copy_case("stored_faults", tmp_path)
    lines = expanded_lines(path)
    number = 4000
    inputs, expected, care = (int(word, 16) for word in lines[number].split(" "))
    assert care != 0
    bit = (care & -care).bit_length() - 1
    lines[number] = f"{inputs:042x} {expected ^ (1 << bit):031x} {care:031x}"
    path.write_text("\n".join(lines) + "\n")
    assert main(["run", str(path)]) == 1
    message = capsys.readouterr().err
    assert f"line {number}: {field_at(bit)} expected" in message


@pytest.mark.parametrize("name, message", [
    ("stored_faults_unseen", "line 896: cmb_valid expected 0x1, model 0x0"),
    ("stored_faults_misnamed", "'887 sram_p5 059 00100000'"),
    ("stored_faults_unlisted", "line 887 is marked with input bit 166, but the next listed flip is for line 888"),
    ("stored_faults_garbled", "stored_faults_garbled.evt line 0: not 'line memory address mask'"),
])
def test_command_fails_on_committed_bad_cases(name, message, capsys):
    assert main(["run", str(CASES / f"{name}.vec")]) == 1
    assert message in capsys.readouterr().err


def test_command_fails_on_a_short_word(tmp_path, capsys):
    path = copy_case("reset_both", tmp_path)
    lines = expanded_lines(path)
    lines[10] = lines[10][1:]
    path.write_text("\n".join(lines) + "\n")
    assert main(["run", str(path)]) == 1
    assert "line 10: not 42 hex digits" in capsys.readouterr().err


def test_command_fails_on_a_flip_left_over(tmp_path, capsys):
    path = copy_case("reset_both", tmp_path)
    path.with_suffix(".evt").write_text("4000 sram_p0 010 00000001\n")
    assert main(["run", str(path)]) == 1
    assert "flips listed for lines [4000] are left over" in capsys.readouterr().err


def test_command_fails_with_nothing_to_compare(tmp_path, capsys):
    path = tmp_path / "inputs.vec"
    path.write_text(input_lines(CASES / "reset_both.vec"))
    assert main(["run", str(path)]) == 1
    assert "nothing was compared" in capsys.readouterr().err


def test_out_round_trips(tmp_path):
    # inputs only, with the flip list: the written outputs are the committed file, and checking them passes
    source = CASES / "stored_faults.vec"
    inputs = tmp_path / "inputs.vec"
    inputs.write_text(input_lines(source))
    shutil.copy(source.with_suffix(".evt"), inputs.with_suffix(".evt"))
    out = tmp_path / "out.vec"
    assert main(["run", str(inputs), "--out", str(out)]) == 0
    assert out.read_text() == source.read_text()
    assert out.with_suffix(".evt").read_text() == source.with_suffix(".evt").read_text()
    assert out.with_suffix(".len").read_text() == source.with_suffix(".len").read_text()
    assert main(["run", str(out)]) == 0


def test_out_keeps_the_ring_clk_period(tmp_path):
    # inputs with ring_clk at seven lines: the repeat lines are written with seven, as the generator does
    source = CASES / "workload_135.vec"
    inputs = tmp_path / "inputs.vec"
    inputs.write_text(input_lines(source))
    out = tmp_path / "out.vec"
    assert main(["run", str(inputs), "--out", str(out)]) == 0
    assert "repeat" in out.read_text()
    assert out.read_text() == source.read_text()


def test_python_m_t2model_runs_the_command():
    environment = dict(os.environ, PYTHONPATH=str(MODEL))
    result = subprocess.run([sys.executable, "-m", "t2model", "run", str(CASES / "stored_faults_unseen.vec")],
                            capture_output=True, text=True, env=environment, timeout=60)
    assert result.returncode == 1
    assert "FAIL" in result.stderr
