#!/usr/bin/env python3
"""Compare the demapper with an exhaustive max-log search over every point, per constellation.

Prints, for each constellation, the share of symbols whose centre is the exhaustive nearest point and the
number of bits with an exhaustive |LLR| of 4 or more that come out with the other sign or zero. It also
gives the share of used bits (b < 2M) whose |LLR| is more than 2 steps above the exhaustive |LLR|
(overstated) and more than 2 steps below it (understated), over the whole grid and over the grid points
with gain 0, 1 or 2 on the faded side. The grid covers gain ratios g_I : g_Q from 1 : 1 to 1 : 4095 and
the mirror, with gains 2, 1 and 0 on the faded side, at two strong gains and five noise levels, each grid
point from its own fixed seed. The documented figures use --symbols 2000 (300,000 symbols per
constellation).

    model/centre_report.py [--symbols N] [--numerics FILE] [--constellations LIST] [--jobs N] [--csv FILE]
                           [--kinds]

--numerics names another file of the model's numerics to measure in place of the current one. --jobs runs
the constellations in that many processes. The figures and the order of the rows do not change with it.
--csv also writes one row per constellation with every column.

--kinds splits the overstated bits by kind: the faded gain class (0-2 or other), the bit's axis (p, the
enumerated axis of the columns, or q), and the level steps dp and dq from the centre to the exhaustive
search's best point whose bit has the other value. With --csv it also writes the table to FILE with
.kinds before the suffix. It reads only the stages 'centre', 'llr' and 'terms' (columns_on_i) of the
numerics, so it measures older numerics too.
"""
import argparse
import concurrent.futures
import csv
import importlib.util
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from t2model import numerics, reference  # noqa: E402

NAMES = ("QPSK", "16-QAM", "64-QAM", "256-QAM")
COLUMNS = ("constellation", "symbols", "centre_equal_%", "strong_bits", "sign_faults", "used_bits",
           "overstated_%", "overstated", "understated_%", "understated", "faded_used_bits",
           "faded_overstated_%", "faded_overstated", "faded_understated_%", "faded_understated")
WIDTHS = (13, 7, 14, 11, 11, 9, 12, 10, 13, 11, 15, 18, 16, 19, 17)
KIND_COLUMNS = ("constellation", "gains", "axis", "dp", "dq", "overstated", "share_%")
KIND_WIDTHS = (13, 5, 4, 5, 6, 10, 7)
TOTALS = ("symbols", "centre_miss", "sign_fault", "strong_bits", "used_bits", "overstated", "understated",
          "faded_used_bits", "faded_overstated", "faded_understated")


def load(path):
    spec = importlib.util.spec_from_file_location("numerics_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def constellation_figures(demapper, m, symbols, kinds=None):
    """Totals over the grid for constellation m, and the grid points with sign faults or centre misses.

    With a dictionary kinds, each overstated bit is added to kinds[(gains, axis, dp, dq)], where gains is
    "0-2" at the faded grid points and "other" elsewhere.
    """
    total = dict.fromkeys(TOTALS, 0)
    worst_points = []
    for pair_index, (g_i, g_q) in enumerate(reference.gain_pairs()):
        faded = min(g_i, g_q) in reference.WEAK_FIXED
        for snr_index, snr in enumerate(reference.SNR_DB):
            variance = reference.variance_for(max(g_i, g_q), snr)
            seed = 1000 * m + 10 * pair_index + snr_index
            point_kinds = {} if kinds is not None else None
            figures = reference.compare(demapper, m, g_i, g_q, variance, symbols, seed, point_kinds)

            # add the grid point to the totals
            for key in figures:
                total[key] += figures[key]
            if faded:
                total["faded_used_bits"] += figures["used_bits"]
                total["faded_overstated"] += figures["overstated"]
                total["faded_understated"] += figures["understated"]
            if kinds is not None:
                for kind, count in point_kinds.items():
                    key = ("0-2" if faded else "other", *kind)
                    kinds[key] = kinds.get(key, 0) + count
            if figures["centre_miss"] or figures["sign_fault"]:
                worst_points.append((figures["sign_fault"], figures["centre_miss"], g_i, g_q, snr))
    return total, worst_points


def percent(count, whole):
    return 100.0 * count / whole


def row(m, total):
    """The columns of one constellation, in the order of COLUMNS."""
    return (NAMES[m], total["symbols"], f"{percent(total['symbols'] - total['centre_miss'], total['symbols']):.3f}",
            total["strong_bits"], total["sign_fault"], total["used_bits"],
            f"{percent(total['overstated'], total['used_bits']):.3f}", total["overstated"],
            f"{percent(total['understated'], total['used_bits']):.3f}", total["understated"],
            total["faded_used_bits"], f"{percent(total['faded_overstated'], total['faded_used_bits']):.3f}",
            total["faded_overstated"], f"{percent(total['faded_understated'], total['faded_used_bits']):.3f}",
            total["faded_understated"])


KIND_ORDER = {"0-2": 0, "other": 1, "p": 0, "q": 1, "dp=0": 0, "dp!=0": 1, "dq=0": 0, "|dq|=1": 1, "|dq|>1": 2}


def kind_rows(m, kinds, total):
    """Rows of the kinds table of one constellation: counts and shares of its overstated bits."""
    rows = []
    for key in sorted(kinds, key=lambda key: [KIND_ORDER[part] for part in key]):
        share = f"{percent(kinds[key], total['overstated']):.1f}"
        rows.append((NAMES[m], *key, kinds[key], share))
    return rows


def print_row(values, widths):
    print("  ".join(f"{value:>{width}}" if index else f"{value:{width}s}"
                    for index, (value, width) in enumerate(zip(values, widths))))


def run_constellation(job):
    """One constellation in a worker process, which loads the numerics itself."""
    numerics_path, m, symbols, with_kinds = job
    demapper = load(numerics_path) if numerics_path else numerics
    kinds = {} if with_kinds else None
    start = time.monotonic()
    total, worst_points = constellation_figures(demapper, m, symbols, kinds)
    return total, worst_points, kinds, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--symbols", type=int, default=1000)
    parser.add_argument("--numerics")
    parser.add_argument("--constellations", default="0,1,2,3")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--csv")
    parser.add_argument("--kinds", action="store_true")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be 1 or more")
    constellations = [int(x) for x in args.constellations.split(",")]
    jobs = [(args.numerics, m, args.symbols, args.kinds) for m in constellations]
    start = time.monotonic()

    # run the constellations, in order or in parallel
    if args.jobs == 1:
        results = map(run_constellation, jobs)
        executor = None
    else:
        executor = concurrent.futures.ProcessPoolExecutor(max_workers=min(args.jobs, len(jobs)))
        results = executor.map(run_constellation, jobs)
    print_row(COLUMNS, WIDTHS)
    sys.stdout.flush()

    # print each row as soon as it and the rows above it are done
    rows = []
    kinds_table = []
    for m, (total, worst_points, kinds, seconds) in zip(constellations, results):
        rows.append(row(m, total))
        print_row(rows[-1], WIDTHS)
        for faults, misses, g_i, g_q, snr in sorted(worst_points, reverse=True)[:5]:
            print(f"    g_I {g_i:4d}  g_Q {g_q:4d}  SNR {snr:4.1f} dB: {faults} sign faults, {misses} centre misses")
        if kinds is not None:
            kinds_table.extend(kind_rows(m, kinds, total))
        sys.stdout.flush()
        print(f"{NAMES[m]} done in {seconds:.0f} s", file=sys.stderr, flush=True)
    if executor:
        executor.shutdown()

    # print the overstated bits by kind
    if args.kinds:
        print()
        print("Overstated bits by kind (share of the constellation's overstated bits)")
        print_row(KIND_COLUMNS, KIND_WIDTHS)
        for kind_row in kinds_table:
            print_row(kind_row, KIND_WIDTHS)

    # write the CSV files
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(COLUMNS)
            writer.writerows(rows)
        print(f"wrote {args.csv}", file=sys.stderr)
        if args.kinds:
            path = pathlib.Path(args.csv)
            kinds_path = path.with_suffix(".kinds" + path.suffix)
            with open(kinds_path, "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(KIND_COLUMNS)
                writer.writerows(kinds_table)
            print(f"wrote {kinds_path}", file=sys.stderr)
    print(f"wall time {time.monotonic() - start:.0f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
