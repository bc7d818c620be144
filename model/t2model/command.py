# Command line: run the model on a vector file
import argparse
import pathlib
import re
import sys

from t2model.block import SRAM_WORDS, Block, ModelError
from t2model.vectors import INPUT_BITS, INPUT_FIELDS, OUTPUT_FIELDS, SIGNED_INPUTS, pack, unpack

VECTOR_LINE = re.compile(r"([0-9a-fA-F]{42})(?: ([0-9a-fA-F]{29}) ([0-9a-fA-F]{29}))?")
FLIP_LINE = re.compile(r"(\d+) (\S+) ([0-9a-fA-F]{3}) ([0-9a-fA-F]{8})")


class VectorError(Exception):
    """A vector file or flip list that cannot be read or run, or outputs that differ."""


def read_vectors(path):
    """Lines of (inputs, expected, care); expected and care are None on a line with only inputs."""
    lines = []
    for number, text in enumerate(path.read_text().splitlines()):
        match = VECTOR_LINE.fullmatch(text)
        if match is None:
            raise VectorError(f"{path} line {number}: not 42 hex digits of inputs, optionally followed by "
                              f"29 of expected outputs and 29 of care mask: {text!r}")
        inputs = int(match[1], 16)
        if inputs >> (INPUT_BITS - 1):
            raise VectorError(f"{path} line {number}: input bit {INPUT_BITS - 1} is not a port and must be 0")
        expected = int(match[2], 16) if match[2] else None
        care = int(match[3], 16) if match[3] else None
        lines.append((inputs, expected, care))
    if not lines:
        raise VectorError(f"{path}: no lines")
    check_length(path, len(lines))
    return lines


def check_length(path, count):
    """NAME.len, where it exists, must give the number of lines."""
    length_path = path.with_suffix(".len")
    if length_path.exists() and length_path.read_text().strip() != str(count):
        raise VectorError(f"{length_path} gives {length_path.read_text().strip()!r}, but {path} has {count} lines")


def read_flips(path):
    """Flips listed in NAME.evt beside the vector file, in order: (line, memory, address, mask)."""
    flips_path = path.with_suffix(".evt")
    if not flips_path.exists():
        return []
    flips = []
    for number, text in enumerate(flips_path.read_text().splitlines()):
        match = FLIP_LINE.fullmatch(text)
        if match is None:
            raise VectorError(f"{flips_path} line {number}: not 'line memory address mask': {text!r}")
        flip = (int(match[1]), match[2], int(match[3], 16), int(match[4], 16))
        if flip[1] not in SRAM_WORDS or flip[2] >= 512 or flip[3] == 0:
            raise VectorError(f"{flips_path} line {number}: not a flip of one of {', '.join(SRAM_WORDS)} "
                              f"at an address below 200 hex with a mask other than 0: {text!r}")
        flips.append(flip)
    return flips


def take_flip(flips, number):
    """The next listed flip, which must be for the marked line number."""
    if not flips or flips[0][0] != number:
        listed = f"the next listed flip is for line {flips[0][0]}" if flips else "no listed flip is left"
        raise VectorError(f"line {number} is marked with input bit 166, but {listed}")
    return flips.pop(0)


def differences(expected, actual, care):
    """Output fields whose cared bits differ, each as 'name expected X, model Y' in hexadecimal."""
    expected_fields = unpack(OUTPUT_FIELDS, expected & care)
    actual_fields = unpack(OUTPUT_FIELDS, actual & care)
    return [f"{name} expected {expected_fields[name]:#x}, model {actual_fields[name]:#x}"
            for name, width in OUTPUT_FIELDS if expected_fields[name] != actual_fields[name]]


def run_model(lines, flips):
    """Step the model through the lines, comparing where a line has expected outputs.

    Returns the model's lines (inputs, outputs, care) and the number of lines compared. A flip is made
    before the step of its marked line, as the vector driver makes it.
    """
    block = Block()
    pending = list(flips)
    results = []
    compared = 0
    for number, (inputs, expected, care) in enumerate(lines):
        values = unpack(INPUT_FIELDS, inputs, SIGNED_INPUTS)
        try:
            if values["sram_fault"]:
                line, memory, address, mask = take_flip(pending, number)
                block.corrupt(memory, address, mask)
            outputs = block.step(values)
        except ModelError as error:
            raise VectorError(f"line {number}: the model stops: {error}") from None
        actual, actual_care = pack(OUTPUT_FIELDS, outputs)
        if expected is not None:
            differing = differences(expected, actual, care & actual_care)
            if differing:
                raise VectorError(f"line {number}: " + "; ".join(differing))
            compared += 1
        results.append((inputs, actual, actual_care))
    if pending:
        raise VectorError(f"flips listed for lines {[flip[0] for flip in pending]} are left over: "
                          f"no marked line took them")
    return results, compared


def write_vectors(path, results, flips):
    """Write NAME.vec, NAME.len and NAME.evt (or remove an old NAME.evt when there are no flips)."""
    path.write_text("".join(f"{inputs:042x} {outputs:029x} {care:029x}\n" for inputs, outputs, care in results))
    path.with_suffix(".len").write_text(f"{len(results)}\n")
    flips_path = path.with_suffix(".evt")
    if not flips:
        flips_path.unlink(missing_ok=True)
        return
    flips_path.write_text("".join(f"{line} {memory} {address:03x} {mask:08x}\n"
                                  for line, memory, address, mask in flips))


def run(vectors, out):
    """The run command: returns the exit status."""
    try:
        lines = read_vectors(vectors)
        flips = read_flips(vectors)
        results, compared = run_model(lines, flips)
        if compared == 0 and out is None:
            raise VectorError("no line has expected outputs, so nothing was compared; "
                              "give --out to write the model's outputs")
        if out is not None:
            write_vectors(out, results, flips)
            print(f"wrote {out} with {len(results)} lines")
    except (VectorError, OSError) as error:
        print(f"FAIL {vectors}: {error}", file=sys.stderr)
        return 1
    print(f"PASS {vectors}: {len(lines)} lines, {compared} compared, {len(flips)} flips")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="t2model", description="Bit-exact reference model of t2_comb_demap")
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run", help="run the model on a vector file and compare its outputs")
    run_parser.add_argument("vectors", type=pathlib.Path, help="vector file; its flip list is NAME.evt beside it")
    run_parser.add_argument("--out", type=pathlib.Path, help="write the model's outputs to this vector file")
    arguments = parser.parse_args(argv)
    return run(arguments.vectors, arguments.out)
