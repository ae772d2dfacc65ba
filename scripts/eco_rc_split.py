#!/usr/bin/env python3
# ==============================================================================
# eco_rc_split.py
# Wire RC capacitance figure of an ECO layout split by kept and rerouted nets
# ==============================================================================

# Reads the folders of two wire RC checks (make check-rc on the released
# layout and on the ECO's), the ECO's rerouted nets by cause (make
# eco1-check-nets) and the guide lengths of those nets in the ECO's database
# (scripts/eco_guides.tcl). It prints how many long nets have an estimated
# capacitance within the tolerance, for the nets that kept their wires and
# for those that the ECO routed, the same figure of the rerouted released
# nets in the released layout, and the length of the rerouted nets on each
# layer by guide and by wire. It judges nothing, and stops on any file that
# it cannot read in full.

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_rc import CAP_TOLERANCE, LAYERS, LONG_NET_UM, read_layers, read_nets, read_spef, read_spef_parts  # noqa: E402


def read_check(folder):
    nets = read_nets(os.path.join(folder, "nets.txt"))
    if not nets:
        raise ValueError(f"{folder}/nets.txt: no nets")
    estimated = read_spef(os.path.join(folder, "estimated.spef"))
    extracted = read_spef(os.path.join(folder, "extracted.spef"))
    layers = read_layers(os.path.join(folder, "layers.txt"))
    return nets, estimated, extracted, layers


def read_rerouted(path):
    rerouted = {}
    for line in open(path):
        parts = line.rstrip("\n").split("\t")
        if len(parts) != 2 or not parts[0] or not parts[1]:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        rerouted[parts[0]] = parts[1]
    if not rerouted:
        raise ValueError(f"{path}: no nets")
    return rerouted


def ratios(names, estimated, extracted):
    missing = [name for name in names if name not in estimated or name not in extracted
               or extracted[name][0] <= 0]
    if missing:
        raise ValueError(f"{len(missing)} nets without both values, such as {missing[:3]}")
    return numpy.array([estimated[name][0] / extracted[name][0] for name in names])


def line(label, names, estimated, extracted):
    if not names:
        return f"{label}: none"
    ratio = ratios(names, estimated, extracted)
    within = int(numpy.sum(numpy.abs(ratio - 1.0) <= CAP_TOLERANCE))
    return (f"{label}: {within} of {len(names)} within {CAP_TOLERANCE:.0%} ({within / len(names):.2%}), "
            f"median estimate over extraction {numpy.median(ratio):.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rc", required=True, help="wire RC check folder of the ECO layout")
    parser.add_argument("--released-rc", required=True, help="wire RC check folder of the released layout")
    parser.add_argument("--rerouted", required=True, help="rerouted nets by cause")
    parser.add_argument("--guides", required=True, help="guide lengths of the rerouted nets by layer")
    parser.add_argument("--compare", action="append", default=[],
                        help="another wire RC check folder, against which the kept nets are compared")
    arguments = parser.parse_args()

    nets, estimated, extracted, layers = read_check(arguments.rc)
    released_nets, released_estimated, released_extracted, _ = read_check(arguments.released_rc)
    rerouted = read_rerouted(arguments.rerouted)
    guides = read_layers(arguments.guides)
    unknown = [name for name in rerouted if name not in nets]
    if unknown:
        raise ValueError(f"{len(unknown)} rerouted nets not in the check, such as {unknown[:3]}")
    unguided = [name for name in rerouted if name not in guides]
    if unguided:
        raise ValueError(f"{len(unguided)} rerouted nets without guide lengths, such as {unguided[:3]}")

    long_names = [name for name, (_, length, _) in nets.items() if length > LONG_NET_UM]
    kept = [name for name in long_names if name not in rerouted]
    moved = [name for name in long_names if name in rerouted]
    released = [name for name in moved if name in released_nets]
    added = [name for name in moved if name not in released_nets]
    before = [name for name in released if released_nets[name][1] > LONG_NET_UM]

    print(f"eco rc split: {line('long nets', long_names, estimated, extracted)}")
    print(f"eco rc split: {line('  kept wires', kept, estimated, extracted)}")
    print(f"eco rc split: {line('  rerouted', moved, estimated, extracted)}")
    print(f"eco rc split: {line('    released nets', released, estimated, extracted)}")
    print(f"eco rc split: {line('    added nets', added, estimated, extracted)}")
    print(f"eco rc split: {line('  rerouted released nets long before, in the released layout', before, released_estimated, released_extracted)}")

    # Kept nets that change sides of the tolerance against another layout,
    # by whether the estimate or the extraction moved more
    def within(table_estimated, table_extracted, name):
        return abs(table_estimated[name][0] / table_extracted[name][0] - 1.0) <= CAP_TOLERANCE

    for folder in arguments.compare:
        other_nets, other_estimated, other_extracted, _ = read_check(folder)
        common = [name for name in kept if name in other_nets and other_nets[name][1] > LONG_NET_UM]
        ratios(common, other_estimated, other_extracted)
        counts = {}
        for name in common:
            here, there = within(estimated, extracted, name), within(other_estimated, other_extracted, name)
            if here == there:
                continue
            moved_estimate = abs(estimated[name][0] / other_estimated[name][0] - 1.0)
            moved_extraction = abs(extracted[name][0] / other_extracted[name][0] - 1.0)
            key = ("gained" if here else "lost", "estimate" if moved_estimate >= moved_extraction else "extraction")
            counts[key] = counts.get(key, 0) + 1
        print(f"eco rc split: kept nets against {folder}: {len(common)} long in both; "
              + ", ".join(f"{kind} {sum(count for (k, _), count in counts.items() if k == kind)} "
                          f"({counts.get((kind, 'estimate'), 0)} by the estimate, "
                          f"{counts.get((kind, 'extraction'), 0)} by the extraction)"
                          for kind in ("gained", "lost")))

    # Share of the extracted capacitance that couples to other nets
    parts = read_spef_parts(os.path.join(arguments.rc, "extracted.spef"))
    released_parts = read_spef_parts(os.path.join(arguments.released_rc, "extracted.spef"))

    def coupling(table, names):
        return numpy.median([table[name][1] / table[name][0] for name in names if table[name][0] > 0])

    print(f"eco rc split: coupling share of extraction, median: kept wires {coupling(parts, kept):.3f}, "
          f"rerouted released nets {coupling(parts, before):.3f} against {coupling(released_parts, before):.3f} "
          f"before, added nets {coupling(parts, added) if added else float('nan'):.3f}")

    guide_total = numpy.sum([guides[name] for name in rerouted], axis=0)
    wire_total = numpy.sum([layers[name] for name in rerouted if name in layers], axis=0)
    print(f"eco rc split: length of the {len(rerouted)} rerouted nets in um, {' '.join(LAYERS[1:])}")
    print("eco rc split:   guides " + " ".join(f"{value:6.0f}" for value in guide_total[1:])
          + f"  total {guide_total.sum():.0f}")
    print("eco rc split:   wires  " + " ".join(f"{value:6.0f}" for value in wire_total[1:])
          + f"  total {wire_total.sum():.0f}")
    if guide_total[0] or wire_total[0]:
        print(f"eco rc split: M1 guides {guide_total[0]:.0f} um, wires {wire_total[0]:.0f} um")


if __name__ == "__main__":
    main()
