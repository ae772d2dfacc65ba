#!/usr/bin/env python3
# ==============================================================================
# rc_band_split.py
# Wire RC capacitance share of the bus band's nets and of the rest
# ==============================================================================

"""Long nets with estimated capacitance within 10% of extraction, from the
folder of a wire RC check, split by the region group of the cell that
drives each net, as the place probe's table after legalization gives it.
Nets whose driver is not in that table were made by a later stage."""

import argparse
import collections
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_rc  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimates", required=True, help="folder of make check-rc")
    parser.add_argument("--cells", required=True, help="cells_7_legalized.tsv of make place-probe")
    arguments = parser.parse_args()
    nets = wire_rc.read_nets(os.path.join(arguments.estimates, "nets.txt"))
    estimated = wire_rc.read_spef(os.path.join(arguments.estimates, "estimated.spef"))
    extracted = wire_rc.read_spef(os.path.join(arguments.estimates, "extracted.spef"))
    group_of = {}
    with open(arguments.cells) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"rc band split: {arguments.cells}:{number}: {len(fields)} fields, not 6")
            if fields[5] != "-":
                group_of[fields[5]] = fields[2]
    if not group_of:
        sys.exit(f"rc band split: {arguments.cells}: no cells")
    counts = collections.defaultdict(lambda: [0, 0, []])
    for name, (kind, length, _) in nets.items():
        if length <= wire_rc.LONG_NET_UM:
            continue
        if name not in estimated or name not in extracted:
            sys.exit(f"rc band split: long net {name} lacks an estimate or an extraction")
        group = group_of.get(name)
        if group is None:
            part = "made after placement"
        elif group.startswith("bus_"):
            part = "bus band groups"
        else:
            part = "placed, no group"
        ratio = estimated[name][0] / extracted[name][0]
        entry = counts[(part, kind)]
        entry[0] += 1
        entry[1] += abs(ratio - 1.0) <= wire_rc.CAP_TOLERANCE
        entry[2].append(ratio)
    total = sum(entry[0] for entry in counts.values())
    within = sum(entry[1] for entry in counts.values())
    for (part, kind), (count, good, ratios) in sorted(counts.items()):
        print(f"rc band split: {part}, {kind.lower()}: {count} long nets, {good} within 10% ({good / count:.1%}), "
              f"median estimate over extraction {statistics.median(ratios):.3f}")
    print(f"rc band split: all: {total} long nets, {within} within 10% ({within / total:.1%})")


if __name__ == "__main__":
    main()
