#!/usr/bin/env python3
"""Compare the demapper with an exhaustive max-log search over every point, per constellation.

Prints, for each constellation, the share of symbols whose centre is the exhaustive nearest point, the
number of bits with an exhaustive |LLR| of 4 or more that come out with the other sign or zero, and the
largest LLR error of the fixed-point lanes against the same lanes in floating point. The grid covers gain
ratios g_I : g_Q from 1 : 1 to 1 : 4095 and the mirror, with gains 2, 1 and 0 on the faded side, at two
strong gains and five noise levels, each grid point from its own fixed seed.

    model/centre_report.py [--symbols N] [--numerics FILE]

--numerics names another file of the model's numerics to measure in place of the current one.
"""
import argparse
import importlib.util
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from t2model import numerics, reference  # noqa: E402


def load(path):
    spec = importlib.util.spec_from_file_location("numerics_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--symbols", type=int, default=1000)
    parser.add_argument("--numerics")
    parser.add_argument("--constellations", default="0,1,2,3")
    args = parser.parse_args()
    demapper = load(args.numerics) if args.numerics else numerics
    names = ("QPSK", "16-QAM", "64-QAM", "256-QAM")
    print("constellation  symbols  centre_equal_%  strong_bits  sign_faults  worst_lane_error  lane_errors_over_1")
    for m in (int(x) for x in args.constellations.split(",")):
        total = {"symbols": 0, "centre_miss": 0, "sign_fault": 0, "strong_bits": 0, "lane_error": 0,
                 "lane_error_over_1": 0}
        worst_points = []
        for pair_index, (g_i, g_q) in enumerate(reference.gain_pairs()):
            for snr_index, snr in enumerate(reference.SNR_DB):
                variance = reference.variance_for(max(g_i, g_q), snr)
                seed = 1000 * m + 10 * pair_index + snr_index
                figures = reference.compare(demapper, m, g_i, g_q, variance, args.symbols, seed)
                for key in total:
                    total[key] = max(total[key], figures[key]) if key == "lane_error" else total[key] + figures[key]
                if figures["centre_miss"] or figures["sign_fault"]:
                    worst_points.append((figures["sign_fault"], figures["centre_miss"], g_i, g_q, snr))
        share = 100.0 * (total["symbols"] - total["centre_miss"]) / total["symbols"]
        print(f"{names[m]:13s}  {total['symbols']:7d}  {share:13.3f}  {total['strong_bits']:11d}  "
              f"{total['sign_fault']:11d}  {total['lane_error']:16d}  {total['lane_error_over_1']:18d}")
        for faults, misses, g_i, g_q, snr in sorted(worst_points, reverse=True)[:5]:
            print(f"    g_I {g_i:4d}  g_Q {g_q:4d}  SNR {snr:4.1f} dB: {faults} sign faults, {misses} centre misses")
        sys.stdout.flush()


if __name__ == "__main__":
    main()
