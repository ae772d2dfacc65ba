#!/usr/bin/env python3
# ==============================================================================
# eco_trace.py
# Traced path nets of the release and the ECO
# ==============================================================================

import argparse
import csv
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_stages(path):
    paths = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            paths.setdefault((row["start"], row["end"]), []).append(row)
    if not paths:
        raise ValueError(f"{path}: no traced path")
    return paths


def lengths(row, kind):
    return " ".join(f"{float(row[f'{kind}_{layer}']):6.1f}" for layer in LAYERS[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="traced stages of the released layout")
    parser.add_argument("--eco", required=True, help="traced stages of the ECO layout")
    parser.add_argument("--nets", required=True, help="rerouted nets of the ECO and their cause")
    arguments = parser.parse_args()

    release = read_stages(arguments.release)
    eco = read_stages(arguments.eco)
    cause = {}
    with open(arguments.nets) as table:
        for line in table:
            name, reason = line.rstrip("\n").split("\t")
            cause[name] = reason

    print("Lengths in um on M2 to M7, routed and in the global route guides; capacitance in fF, delay in ps")
    for path in release:
        if path not in eco:
            raise ValueError(f"{path[0]} to {path[1]} was not traced on the ECO layout")
        for label, stages in (("release", release[path]), ("eco", eco[path])):
            arrival = float(stages[-1]["arrival_estimated"])
            extracted = float(stages[-1]["arrival_extracted"])
            print(f"\n{label}: {path[0]} to {path[1]}, arrival {arrival:.1f} estimated, {extracted:.1f} extracted, "
                  f"{(arrival - extracted) / extracted:+.1%}")
            print(f"  {'net':<28} {'change':<14} {'cap est':>8} {'cap ext':>8} {'dly est':>8} {'dly ext':>8}"
                  f"  routed{' ' * 37}guided")
            for row in stages:
                change = "" if label == "release" else cause.get(row["net"], "unchanged")
                stale = float(row[f"guided_M2"]) + sum(float(row[f"guided_{layer}"]) for layer in LAYERS[2:])
                routed = sum(float(row[f"routed_{layer}"]) for layer in LAYERS[1:])
                mark = "  stale guides" if routed > 0 and stale > 4 * routed + 10 else ""
                print(f"  {row['net'][:28]:<28} {change[:14]:<14} {float(row['cap_estimated']):8.2f} "
                      f"{float(row['cap_extracted']):8.2f} {float(row['delay_estimated']):8.2f} "
                      f"{float(row['delay_extracted']):8.2f}  {lengths(row, 'routed')}  {lengths(row, 'guided')}{mark}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
