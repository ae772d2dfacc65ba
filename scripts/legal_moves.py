#!/usr/bin/env python3
"""Far moves of the place stage's legalization, from the tables of
scripts/place_probe.tcl: for each cell that legalization moved further than
a limit, the step that made it, its group after each step, the step that
took it away from its group's box, the net it drives and the groups of that
net's driver and loads. Then, for the cells that each step made, their
group against the group of the register or port that drives them through
buffers and inverters."""

import argparse
import collections
import os
import sys

STEPS = ["1_regions", "2_scan", "3_timing_placement", "4_repair_design",
         "5_repair_timing", "6_join", "7_legalized"]


def read_cells(folder, step):
    path = os.path.join(folder, f"cells_{step}.tsv")
    cells = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"legal moves: {path}:{number}: {len(fields)} fields, not 6")
            name, master, group, x, y, driven = fields
            cells[name] = (master, group, float(x), float(y), driven)
    return cells


def read_nets(folder, step):
    path = os.path.join(folder, f"nets_{step}.tsv")
    nets = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"legal moves: {path}:{number}: {len(fields)} fields, not 3")
            name, driver, loads = fields
            nets[name] = (driver, loads.split(",") if loads else [])
    return nets


def distance(a, b):
    return abs(a[2] - b[2]) + abs(a[3] - b[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--limit", type=float, default=50.0, help="um")
    parser.add_argument("--list", type=int, default=10, help="cells listed in full")
    arguments = parser.parse_args()
    cells = {step: read_cells(arguments.folder, step) for step in STEPS}
    nets = read_nets(arguments.folder, "5_repair_timing")
    joined, legal = cells["6_join"], cells["7_legalized"]

    def group(step, name):
        if name.startswith("port:"):
            return "port"
        return cells[step][name][1] if name in cells[step] else "absent"

    moved = sorted(((distance(joined[name], legal[name]), name) for name in legal
                    if name in joined and distance(joined[name], legal[name]) > arguments.limit),
                   reverse=True)
    largest = max((distance(joined[n], legal[n]) for n in legal if n in joined), default=0.0)
    print(f"legal moves: largest move {largest:.1f} um; {len(moved)} cells moved more than "
          f"{arguments.limit:.0f} um")
    made = collections.Counter()
    histories = collections.Counter()
    movers = collections.Counter()
    for _, name in moved:
        made[next(step for step in STEPS if name in cells[step])] += 1
        histories[" > ".join(group(step, name) for step in STEPS)] += 1
        for before, after in zip(STEPS[:5], STEPS[1:6]):
            if name in cells[before] and distance(cells[before][name], cells[after][name]) > arguments.limit:
                movers[after] += 1
    for step, count in made.items():
        print(f"legal moves: {count} made by step {step}")
    for history, count in histories.items():
        print(f"legal moves: {count} with groups by step {history}")
    for step, count in movers.items():
        print(f"legal moves: {count} moved more than {arguments.limit:.0f} um by step {step} before legalization")
    for _, name in moved[:arguments.list]:
        places = " ".join(f"{step.split('_')[0]}:{cells[step][name][2]:.1f}" for step in STEPS if name in cells[step])
        driven = legal[name][4]
        driver, loads = nets.get(driven, ("-", []))
        load_groups = dict(collections.Counter(group("6_join", load) for load in loads))
        inputs = [(net, d) for net, (d, l) in nets.items() if name in l]
        source = ", ".join(f"{net} from {d} ({group('6_join', d)})" for net, d in inputs)
        print(f"legal moves: {name} {legal[name][0]} x by step {places}; driven by {source}; "
              f"drives {driven} with loads {load_groups}")

    # Cells made by each step, by their group and the group of the register
    # or port ahead of them through buffers and inverters
    load_of = collections.defaultdict(list)
    for net, (driver, loads) in nets.items():
        for load in loads:
            load_of[load].append(driver)
    final = cells["5_repair_timing"]

    def source(name, depth=0):
        for driver in load_of.get(name, []):
            if driver.startswith("port:") or depth > 60:
                return driver
            if final[driver][0].startswith(("BUF", "INV")):
                return source(driver, depth + 1)
            return driver
        return None

    for before, after in zip(STEPS[1:5], STEPS[2:6]):
        table = collections.Counter()
        for name in cells[after]:
            if name in cells[before] or name not in final:
                continue
            origin = source(name)
            table[(final[name][1], group("5_repair_timing", origin) if origin else "none")] += 1
        for (own, origin), count in sorted(table.items()):
            print(f"new cells: step {after}: {count} in group {own}, source in group {origin}")


if __name__ == "__main__":
    main()
