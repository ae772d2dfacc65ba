#!/usr/bin/env python3
# ==============================================================================
# layout_figures.py
# Cell count, area, utilization and Vt shares
# ==============================================================================

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of cells, in percent")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    text = open(arguments.layout).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    row_height = 0.27
    core_width = (max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) - min(int(r[0]) for r in rows)) / unit
    core_height = (max(int(r[1]) for r in rows) - min(int(r[1]) for r in rows)) / unit + row_height
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = re.findall(r"^\s+- \S+ (\S+)", section, re.M)

    vts = collections.Counter()
    flops = 0
    cell_area = 0.0
    macro_area = 0.0
    tap_area = 0.0
    for master in masters:
        if master.startswith("fakeram"):
            macro_area += sizes[master]
            continue
        if PHYSICAL.match(master):
            tap_area += sizes[master]
            continue
        cell_area += sizes[master]
        vts[master.rsplit("_", 1)[1]] += 1
        if re.match(r"^S?DF", master):
            flops += 1
    cells = sum(vts.values())
    core_area = core_width * core_height
    slvt = 100.0 * vts["SL"] / cells

    print("cells            %d" % cells)
    print("flops            %d" % flops)
    print("cell_area_um2    %.1f" % cell_area)
    print("macro_area_um2   %.1f" % macro_area)
    print("core_um          %.2f x %.2f" % (core_width, core_height))
    print("utilization_pct  %.1f" % (100.0 * (cell_area + macro_area + tap_area) / core_area))
    for vt, name in (("L", "lvt"), ("R", "rvt"), ("SL", "slvt")):
        print("%-16s %.1f" % (name + "_pct", 100.0 * vts[vt] / cells))
    if arguments.max_slvt is not None and slvt > arguments.max_slvt:
        print("FAIL SLVT share %.1f%% is over %.1f%%" % (slvt, arguments.max_slvt))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
