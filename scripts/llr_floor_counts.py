#!/usr/bin/env python3
# Lowest LLRs in testbench vectors
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from t2model.numerics import BITS_PER_AXIS, LLR_BITS  # noqa: E402
from t2model.vectors import OUTPUT_FIELDS, expand  # noqa: E402

CONSTELLATIONS = ("QPSK", "16QAM", "64QAM", "256QAM")
FULL_LOWEST = 32
SYMMETRIC_LOWEST = 33


def field_position(name):
    position = 0
    for field_name, width in OUTPUT_FIELDS:
        if field_name == name:
            return position
        position += width
    raise KeyError(name)


LLR_VALID = field_position("llr_valid")
LLR_MOD = field_position("llr_mod")
LLR_DATA = field_position("llr_data")


def used_fields():
    """The 20 (constellation, field) pairs: fields 2k and 2k + 1 exist from constellation k on."""
    return [(m, field) for m in range(len(CONSTELLATIONS)) for field in range(2 * BITS_PER_AXIS[m])]


def read_cycles(path):
    """Words (inputs, expected, care) of every cycle of a vector file, checked against NAME.len."""
    cycles = expand(path.read_text().splitlines())
    length_path = path.with_suffix(".len")
    if not length_path.exists() or int(length_path.read_text()) != len(cycles):
        raise ValueError(f"{path}: {len(cycles)} cycles, which {length_path} does not give")
    for number, words in enumerate(cycles):
        if len(words) != 3:
            raise ValueError(f"{path}: cycle {number} has no expected outputs")
    return cycles


def llr_fields(expected, care):
    """(field, 6-bit code) of each LLR whose care bits are all set."""
    fields = []
    for field in range(LLR_BITS):
        low = LLR_DATA + 6 * field
        if (care >> low) & 63 == 63:
            fields.append((field, (expected >> low) & 63))
    return fields


def count_codes(cycles, code):
    """Per (constellation, field), the LLRs of the given code in cycles whose llr_valid is expected 1."""
    counts = {}
    for inputs, expected, care in cycles:
        if not (care >> LLR_VALID) & 1 or not (expected >> LLR_VALID) & 1 or (care >> LLR_MOD) & 3 != 3:
            continue
        m = (expected >> LLR_MOD) & 3
        for field, value in llr_fields(expected, care):
            if value == code:
                counts[m, field] = counts.get((m, field), 0) + 1
    return counts


def print_table(title, counts):
    print(title)
    print("  " + " " * 8 + "".join(f"{'field ' + str(field):>9}" for field in range(LLR_BITS)))
    for m, name in enumerate(CONSTELLATIONS):
        print(f"  {name:<8}" + "".join(f"{counts.get((m, field), 0):>9}" for field in range(LLR_BITS)))


def symmetric_differences(full, symmetric):
    """Faults of the symmetric-clamp vectors against the full-clamp ones of the same scenario.

    The inputs and care masks must be equal in every cycle, and the expected outputs too, except that each
    cared LLR of -32 is -31. No cared LLR of the symmetric vectors may be -32, on any line.
    """
    faults = []
    if len(full) != len(symmetric):
        return [f"{len(full)} cycles against {len(symmetric)}"]
    llr_mask = ((1 << (6 * LLR_BITS)) - 1) << LLR_DATA
    for number, (first, second) in enumerate(zip(full, symmetric)):
        if first == second and not any(code == FULL_LOWEST for field, code in llr_fields(second[1], second[2])):
            continue
        if first[0] != second[0] or first[2] != second[2]:
            faults.append(f"cycle {number}: inputs or care masks differ")
        elif (first[1] & ~llr_mask) != (second[1] & ~llr_mask):
            faults.append(f"cycle {number}: expected outputs other than llr_data differ")
        else:
            changed = dict(llr_fields(second[1], second[2]))
            for field, code in llr_fields(first[1], first[2]):
                wanted = SYMMETRIC_LOWEST if code == FULL_LOWEST else code
                if changed[field] != wanted:
                    faults.append(f"cycle {number}: LLR field {field} is {changed[field] - 64 * (changed[field] >> 5)}"
                                  f" where the full clamp gives {code - 64 * (code >> 5)}")
        if len(faults) >= 20:
            faults.append("stopped after 20 faults")
            break
    return faults


def main():
    parser = argparse.ArgumentParser(description="Count the LLRs of -32 and -31 in vectors written at the full "
                                                 "clamp, per constellation and field.")
    parser.add_argument("full", type=pathlib.Path, help="vector file written at the full clamp [-32, 31]")
    parser.add_argument("--every-field", action="store_true",
                        help="fail unless every constellation shows -32 in every field that it uses")
    parser.add_argument("--symmetric", type=pathlib.Path,
                        help="vector file of the same scenario at the symmetric clamp [-31, 31]: fail unless it "
                             "gives each -32 as -31 and equals the first file everywhere else")
    arguments = parser.parse_args()
    faults = []
    try:
        full = read_cycles(arguments.full)
        symmetric = read_cycles(arguments.symmetric) if arguments.symmetric else None
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # count the lowest codes
    floor = count_codes(full, FULL_LOWEST)
    print(f"{arguments.full}: {len(full)} cycles, {sum(floor.values())} LLRs of -32")
    print_table("LLRs of -32 by constellation and field", floor)
    outside = sorted(key for key in floor if key not in used_fields())
    if outside:
        faults.append(f"-32 in fields that the constellation does not use: {outside}")
    if arguments.every_field:
        missing = [f"{CONSTELLATIONS[m]} field {field}" for m, field in used_fields() if floor.get((m, field), 0) == 0]
        if missing:
            faults.append(f"no LLR of -32 in {len(missing)} of 20 constellation fields: {', '.join(missing)}")

    # compare with the symmetric clamp
    if symmetric is not None:
        print(f"{arguments.symmetric}: {len(symmetric)} cycles")
        remaining = count_codes(symmetric, FULL_LOWEST)
        if remaining:
            faults.append(f"{sum(remaining.values())} LLRs of -32 at the symmetric clamp")
        before = count_codes(full, SYMMETRIC_LOWEST)
        after = count_codes(symmetric, SYMMETRIC_LOWEST)
        print_table("LLRs of -31 at the symmetric clamp by constellation and field", after)
        for key in set(before) | set(after) | set(floor):
            if after.get(key, 0) != before.get(key, 0) + floor.get(key, 0):
                faults.append(f"{CONSTELLATIONS[key[0]]} field {key[1]}: {after.get(key, 0)} LLRs of -31, against "
                              f"{before.get(key, 0)} of -31 and {floor.get(key, 0)} of -32 at the full clamp")
        faults += symmetric_differences(full, symmetric)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
