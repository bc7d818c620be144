# Command line: run the model on a vector file
import argparse
import pathlib
import re
import sys

from t2model.block import SRAM_WORDS, Block, ModelError
from t2model.mbist import ALL_FAULT_KINDS, Fault
from t2model.numerics import DEFAULT_CLAMP, LLR_LOWEST
from t2model.pairbuffer import DEPTH, DEPTHS
from t2model.vectors import (INPUT_FIELDS, OUTPUT_FIELDS, SIGNED_INPUTS, compact_lines, event_text, pack,
                             ring_period_of, unpack)

VECTOR_LINE = re.compile(r"([0-9a-fA-F]{42})(?: ([0-9a-fA-F]{31}) ([0-9a-fA-F]{31}))?")
REPEAT_LINE = re.compile(r"repeat ([1-9]\d*) ([1-9]\d*)")
FLIP_LINE = re.compile(r"(\d+) (\S+) ([0-9a-fA-F]{3}) ([0-9a-fA-F]{8})")
ARRAY_FAULT_LINE = re.compile(r"(\d+) (\S+) (" + "|".join(ALL_FAULT_KINDS) + r") ([0-9a-fA-F]{3}) (\d+) ([01])")
ARRAY_OFF_LINE = re.compile(r"(\d+) (\S+) off")


class VectorError(Exception):
    """A vector file or flip list that cannot be read or run, or outputs that differ."""


def read_vectors(path):
    """Cycles of (inputs, expected, care); expected and care are None on a line with only inputs.

    A line 'repeat N P' plays the P cycles before it N more times.
    """
    lines = []
    for number, text in enumerate(path.read_text().splitlines()):
        repeat = REPEAT_LINE.fullmatch(text)
        if repeat is not None:
            periods, period = int(repeat[1]), int(repeat[2])
            if period > len(lines):
                raise VectorError(f"{path} line {number}: repeats {period} cycles after only {len(lines)}")
            lines.extend(lines[-period:] * periods)
            continue
        match = VECTOR_LINE.fullmatch(text)
        if match is None:
            raise VectorError(f"{path} line {number}: not 42 hex digits of inputs, optionally followed by "
                              f"31 of expected outputs and 31 of care mask, nor 'repeat N P': {text!r}")
        inputs = int(match[1], 16)
        expected = int(match[2], 16) if match[2] else None
        care = int(match[3], 16) if match[3] else None
        lines.append((inputs, expected, care))
    if not lines:
        raise VectorError(f"{path}: no lines")
    check_length(path, len(lines))
    return lines


def check_length(path, count):
    """NAME.len, where it exists, must give the number of cycles."""
    length_path = path.with_suffix(".len")
    if length_path.exists() and length_path.read_text().strip() != str(count):
        raise VectorError(f"{length_path} gives {length_path.read_text().strip()!r}, but {path} has {count} cycles")


def read_flips(path, depth=DEPTH):
    """Events listed in NAME.evt beside the vector file, in order, for SRAMs of depth words.

    A stored-data flip is (line, memory, address, mask), an array fault (line, memory, kind, address, bit,
    value) and its removal (line, memory, 'off').
    """
    flips_path = path.with_suffix(".evt")
    if not flips_path.exists():
        return []
    flips = []
    for number, text in enumerate(flips_path.read_text().splitlines()):
        match = FLIP_LINE.fullmatch(text)
        array_fault = ARRAY_FAULT_LINE.fullmatch(text)
        array_off = ARRAY_OFF_LINE.fullmatch(text)
        if match is not None:
            flip = (int(match[1]), match[2], int(match[3], 16), int(match[4], 16))
            if flip[1] not in SRAM_WORDS or flip[2] >= depth or flip[3] == 0:
                raise VectorError(f"{flips_path} line {number}: not a flip of one of {', '.join(SRAM_WORDS)} "
                                  f"at an address below {depth:x} hex with a mask other than 0: {text!r}")
        elif array_fault is not None:
            flip = (int(array_fault[1]), array_fault[2], array_fault[3], int(array_fault[4], 16),
                    int(array_fault[5]), int(array_fault[6]))
            try:
                Fault(*flip[2:], words=depth)
            except ValueError as error:
                raise VectorError(f"{flips_path} line {number}: {error}: {text!r}") from None
        elif array_off is not None:
            flip = (int(array_off[1]), array_off[2], "off")
        else:
            raise VectorError(f"{flips_path} line {number}: not 'line memory address mask', "
                              f"'line memory kind address bit value' nor 'line memory off': {text!r}")
        if flip[1] not in SRAM_WORDS:
            raise VectorError(f"{flips_path} line {number}: no SRAM {flip[1]}: {text!r}")
        flips.append(flip)
    return flips


def take_flips(flips, number):
    """The listed events for the marked line number, at least one."""
    if not flips or flips[0][0] != number:
        listed = f"the next listed flip is for line {flips[0][0]}" if flips else "no listed flip is left"
        raise VectorError(f"line {number} is marked with input bit 166, but {listed}")
    taken = []
    while flips and flips[0][0] == number:
        taken.append(flips.pop(0))
    return taken


def apply_event(block, event):
    """Make a stored-data flip, or put an array fault on or off."""
    if len(event) == 4:
        block.corrupt(*event[1:])
    elif len(event) == 3:
        block.set_array_fault(event[1], None)
    else:
        block.set_array_fault(event[1], Fault(*event[2:], words=block.depth))


def differences(expected, actual, care):
    """Output fields whose cared bits differ, each as 'name expected X, model Y' in hexadecimal."""
    expected_fields = unpack(OUTPUT_FIELDS, expected & care)
    actual_fields = unpack(OUTPUT_FIELDS, actual & care)
    return [f"{name} expected {expected_fields[name]:#x}, model {actual_fields[name]:#x}"
            for name, width in OUTPUT_FIELDS if expected_fields[name] != actual_fields[name]]


def run_model(lines, flips, depth=DEPTH, clamp=DEFAULT_CLAMP):
    """Step the model through the lines, comparing where a line has expected outputs.

    Returns the model's lines (inputs, outputs, care) and the number of lines compared. A flip is made
    before the step of its marked line, as the vector driver makes it.
    """
    block = Block(depth, clamp)
    pending = list(flips)
    results = []
    compared = 0
    for number, (inputs, expected, care) in enumerate(lines):
        values = unpack(INPUT_FIELDS, inputs, SIGNED_INPUTS)
        try:
            if values["sram_fault"]:
                for event in take_flips(pending, number):
                    apply_event(block, event)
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
    """Write NAME.vec, NAME.len and NAME.evt (or remove an old NAME.evt when there are no flips).

    The repeat lines take the ring_clk period of the inputs, as the generator writes them.
    """
    path.write_text("".join(text + "\n" for text in compact_lines(results, ring_period_of(results))))
    path.with_suffix(".len").write_text(f"{len(results)}\n")
    flips_path = path.with_suffix(".evt")
    if not flips:
        flips_path.unlink(missing_ok=True)
        return
    flips_path.write_text("".join(event_text(flip) + "\n" for flip in flips))


def run(vectors, out, depth=DEPTH, clamp=DEFAULT_CLAMP):
    """The run command: returns the exit status."""
    try:
        lines = read_vectors(vectors)
        flips = read_flips(vectors, depth)
        results, compared = run_model(lines, flips, depth, clamp)
        if compared == 0 and out is None:
            raise VectorError("no line has expected outputs, so nothing was compared; "
                              "give --out to write the model's outputs")
        if out is not None:
            write_vectors(out, results, flips)
            print(f"wrote {out} with {len(results)} lines")
    except (VectorError, OSError) as error:
        print(f"FAIL {vectors}: {error}", file=sys.stderr)
        return 1
    print(f"PASS {vectors}: {len(lines)} cycles, {compared} compared, {len(flips)} events")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="t2model", description="Bit-exact reference model of t2_comb_demap")
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run", help="run the model on a vector file and compare its outputs")
    run_parser.add_argument("vectors", type=pathlib.Path, help="vector file; its flip list is NAME.evt beside it")
    run_parser.add_argument("--out", type=pathlib.Path, help="write the model's outputs to this vector file")
    run_parser.add_argument("--depth", type=int, choices=DEPTHS, default=DEPTH,
                            help="pairs in the pair buffer: 512 for t2_comb_demap, 1024 for t2_comb_demap_pb1024")
    run_parser.add_argument("--clamp", choices=tuple(LLR_LOWEST), default=DEFAULT_CLAMP,
                            help="LLR range: symmetric for [-31, 31], the block's (default), or full for "
                                 "[-32, 31], which only bad vector sets use")
    arguments = parser.parse_args(argv)
    return run(arguments.vectors, arguments.out, arguments.depth, arguments.clamp)
