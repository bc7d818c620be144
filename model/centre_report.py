#!/usr/bin/env python3
"""Compare the demapper with an exhaustive max-log search over every point, per constellation.

Prints, for each constellation, the share of symbols whose centre is the exhaustive nearest point, the
number of bits with an exhaustive |LLR| of 4 or more that come out with the other sign or zero, and the
largest LLR error of the fixed-point lanes against the same lanes in floating point. It also gives the share
of used bits (b < 2M) whose |LLR| is more than 2 steps above the exhaustive |LLR|, over the whole grid and
over the grid points with gain 0, 1 or 2 on the faded side. The grid covers gain ratios g_I : g_Q from
1 : 1 to 1 : 4095 and the mirror, with gains 2, 1 and 0 on the faded side, at two strong gains and five
noise levels, each grid point from its own fixed seed.

    model/centre_report.py [--symbols N] [--numerics FILE] [--constellations LIST] [--jobs N] [--csv FILE]

--numerics names another file of the model's numerics to measure in place of the current one. --jobs runs
the constellations in that many processes. The figures and the order of the rows do not change with it.
--csv also writes one row per constellation with every column.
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
COLUMNS = ("constellation", "symbols", "centre_equal_%", "strong_bits", "sign_faults", "worst_lane_error",
           "lane_errors_over_1", "used_bits", "overstated_%", "overstated", "faded_used_bits",
           "faded_overstated_%", "faded_overstated")
WIDTHS = (13, 7, 14, 11, 11, 16, 18, 9, 12, 10, 15, 18, 16)


def load(path):
    spec = importlib.util.spec_from_file_location("numerics_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def constellation_figures(demapper, m, symbols):
    """Totals over the grid for constellation m, and the grid points with sign faults or centre misses."""
    total = {"symbols": 0, "centre_miss": 0, "sign_fault": 0, "strong_bits": 0, "lane_error": 0,
             "lane_error_over_1": 0, "used_bits": 0, "overstated": 0, "faded_used_bits": 0, "faded_overstated": 0}
    worst_points = []
    for pair_index, (g_i, g_q) in enumerate(reference.gain_pairs()):
        for snr_index, snr in enumerate(reference.SNR_DB):
            variance = reference.variance_for(max(g_i, g_q), snr)
            seed = 1000 * m + 10 * pair_index + snr_index
            figures = reference.compare(demapper, m, g_i, g_q, variance, symbols, seed)

            # add the grid point to the totals
            for key in figures:
                total[key] = max(total[key], figures[key]) if key == "lane_error" else total[key] + figures[key]
            if min(g_i, g_q) in reference.WEAK_FIXED:
                total["faded_used_bits"] += figures["used_bits"]
                total["faded_overstated"] += figures["overstated"]
            if figures["centre_miss"] or figures["sign_fault"]:
                worst_points.append((figures["sign_fault"], figures["centre_miss"], g_i, g_q, snr))
    return total, worst_points


def percent(count, whole):
    return 100.0 * count / whole


def row(m, total):
    """The columns of one constellation, in the order of COLUMNS."""
    return (NAMES[m], total["symbols"], f"{percent(total['symbols'] - total['centre_miss'], total['symbols']):.3f}",
            total["strong_bits"], total["sign_fault"], total["lane_error"], total["lane_error_over_1"],
            total["used_bits"], f"{percent(total['overstated'], total['used_bits']):.3f}", total["overstated"],
            total["faded_used_bits"], f"{percent(total['faded_overstated'], total['faded_used_bits']):.3f}",
            total["faded_overstated"])


def run_constellation(job):
    """One constellation in a worker process, which loads the numerics itself."""
    numerics_path, m, symbols = job
    demapper = load(numerics_path) if numerics_path else numerics
    start = time.monotonic()
    total, worst_points = constellation_figures(demapper, m, symbols)
    return total, worst_points, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--symbols", type=int, default=1000)
    parser.add_argument("--numerics")
    parser.add_argument("--constellations", default="0,1,2,3")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--csv")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be 1 or more")
    constellations = [int(x) for x in args.constellations.split(",")]
    jobs = [(args.numerics, m, args.symbols) for m in constellations]
    start = time.monotonic()

    # run the constellations, in order or in parallel
    if args.jobs == 1:
        results = map(run_constellation, jobs)
        executor = None
    else:
        executor = concurrent.futures.ProcessPoolExecutor(max_workers=min(args.jobs, len(jobs)))
        results = executor.map(run_constellation, jobs)
    print("  ".join(f"{name:>{width}s}" if index else f"{name:{width}s}"
                    for index, (name, width) in enumerate(zip(COLUMNS, WIDTHS))))
    sys.stdout.flush()

    # print each row as soon as it and the rows above it are done
    rows = []
    for m, (total, worst_points, seconds) in zip(constellations, results):
        rows.append(row(m, total))
        print("  ".join(f"{value:>{width}}" if index else f"{value:{width}s}"
                        for index, (value, width) in enumerate(zip(rows[-1], WIDTHS))))
        for faults, misses, g_i, g_q, snr in sorted(worst_points, reverse=True)[:5]:
            print(f"    g_I {g_i:4d}  g_Q {g_q:4d}  SNR {snr:4.1f} dB: {faults} sign faults, {misses} centre misses")
        sys.stdout.flush()
        print(f"{NAMES[m]} done in {seconds:.0f} s", file=sys.stderr, flush=True)
    if executor:
        executor.shutdown()

    # write the CSV file
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(COLUMNS)
            writer.writerows(rows)
        print(f"wrote {args.csv}", file=sys.stderr)
    print(f"wall time {time.monotonic() - start:.0f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
