#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py
# Bump map over the M9 straps of a DEF
# ==============================================================================

import argparse
import re
import sys


def read_def(path):
    die = None
    straps = {}
    net = None
    in_special = False
    for line in open(path):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        if not in_special:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = re.search(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match and net is not None:
            x1, y1, x2, y2 = (int(value) for value in match.groups())
            if x1 == x2:
                straps.setdefault(net, set()).add(x1)
    if die is None:
        sys.exit(f"bump sources: FAIL no DIEAREA in {path}")
    return die, straps


def main():
    parser = argparse.ArgumentParser(description="Bump rows over the M9 straps of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--first-row", type=float, default=20.0)
    parser.add_argument("--row-pitch", type=float, default=30.0)
    parser.add_argument("--straps-apart", type=int, default=3)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--points", type=float, nargs="+", default=[-6.0, 0.0, 6.0])
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file)
    units = arguments.units
    for rail in ("VDD", "VSS"):
        if not straps.get(rail):
            sys.exit(f"bump sources: FAIL no M9 straps on {rail}")
    owner = {x: rail for rail in ("VDD", "VSS") for x in straps[rail]}
    columns = sorted(owner)
    pitch = min(b - a for a, b in zip(columns, columns[1:]))
    rails = [owner[columns[0]], owner[columns[1]]]

    # Rows every row pitch, with a bump on every third strap position and
    # odd rows one strap east. A position past the last strap takes its
    # rail's last strap to the west.
    sources = {"VDD": [], "VSS": []}
    row = 0
    y = arguments.first_row
    while (y + arguments.pad / 2) * units <= die[3]:
        index = row % 2
        while columns[0] + index * pitch <= die[2]:
            x = columns[0] + index * pitch
            rail = rails[index % 2]
            if x not in owner:
                west = [strap for strap in straps[rail] if strap < x]
                x = max(west)
            for offset in arguments.points:
                sources[rail].append((x / units, y + offset))
            index += arguments.straps_apart
        row += 1
        y += arguments.row_pitch

    for rail in ("VDD", "VSS"):
        entries = sorted(set(sources[rail]))
        print(f"sources.{rail} = [")
        for start in range(0, len(entries), 3):
            group = entries[start:start + 3]
            print("    " + " ".join(f'["M9", {x:.2f}, {y:.1f}],' for x, y in group))
        print("]")
    print(f"# bump sources: {len(sources['VDD']) // len(arguments.points)} VDD and "
          f"{len(sources['VSS']) // len(arguments.points)} VSS bumps over a {die[2] / units:.2f} x "
          f"{die[3] / units:.2f} um die", file=sys.stderr)


if __name__ == "__main__":
    main()
