#!/usr/bin/env python3
# ==============================================================================
# pin_table.py
# Outline, pins and supply straps from a DEF
# ==============================================================================

import argparse
import collections
import re
import sys

BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")
EDGES = ("north", "south", "west", "east")
ORIENTATIONS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
BANNER_RULE = ".. " + "=" * 76


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}$", text, re.M | re.S)
    if match is None:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[:1] != ["-"] or len(tokens) < 2:
        raise ValueError(f"unparsed pin: {statement[:80]}")
    pin = Pin(tokens[1])
    position = 2
    pending = []

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise ValueError(f"{pin.name}: bad point near {' '.join(tokens[at:at + 4])}")
        return int(tokens[at + 1]), int(tokens[at + 2])

    while position < len(tokens):
        if tokens[position] != "+":
            raise ValueError(f"{pin.name}: unexpected {tokens[position]}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            value = tokens[position]
            position += 1
            if keyword == "DIRECTION":
                pin.direction = value
            elif keyword == "USE":
                pin.use = value
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword == "LAYER":
            layer = tokens[position]
            position += 1
            if tokens[position] != "(":
                raise ValueError(f"{pin.name}: layer option {tokens[position]} not handled")
            low, high = point(position), point(position + 4)
            position += 8
            pending.append((layer, low, high))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            origin = point(position)
            orientation = tokens[position + 4]
            position += 5
            if orientation not in ORIENTATIONS:
                raise ValueError(f"{pin.name}: orientation {orientation} not handled")
            sign_x, sign_y = ORIENTATIONS[orientation]
            for layer, low, high in pending:
                xs = sorted((origin[0] + sign_x * low[0], origin[0] + sign_x * high[0]))
                ys = sorted((origin[1] + sign_y * low[1], origin[1] + sign_y * high[1]))
                pin.shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
            pending = []
        else:
            raise ValueError(f"{pin.name}: keyword {keyword} not handled")
    if pending or not pin.shapes:
        raise ValueError(f"{pin.name}: shapes without a placement")
    if pin.direction is None:
        raise ValueError(f"{pin.name}: no direction")
    return pin


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if units is None or die is None:
        raise ValueError("no units or no rectangular DIEAREA")
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        raise ValueError("no rows")
    body = section(text, "PINS")
    statements = [part.strip() for part in body.split(";") if part.strip()]
    declared = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
    pins = [read_pin(statement) for statement in statements]
    if len(pins) != declared:
        raise ValueError(f"{declared} pins declared, {len(pins)} read")
    outline = tuple(int(value) for value in die.groups())
    for pin in pins:
        for _, x1, y1, x2, y2 in pin.shapes:
            if x1 < outline[0] or y1 < outline[1] or x2 > outline[2] or y2 > outline[3]:
                raise ValueError(f"{pin.name}: shape outside the outline")
    return int(units.group(1)), outline, rows, pins


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def core_box(rows):
    heights = sorted({int(row[1]) for row in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    row_height = min(steps) if steps else None
    if row_height is None:
        raise ValueError("one row height only")
    left = min(int(row[0]) for row in rows)
    right = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows)
    return left, heights[0], right, heights[-1] + row_height


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    found = []
    if y2 >= die[3]:
        found.append("north")
    if y1 <= die[1]:
        found.append("south")
    if x1 <= die[0]:
        found.append("west")
    if x2 >= die[2]:
        found.append("east")
    if len(found) != 1:
        return None
    return found[0]


def along(shape, edge):
    _, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2


def width_and_depth(shape, edge):
    _, x1, y1, x2, y2 = shape
    return (x2 - x1, y2 - y1) if edge in ("north", "south") else (y2 - y1, x2 - x1)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def um(value, unit, digits=3):
    return f"{value / unit:,.{digits}f}"


def signal_rows(pins, die, unit):
    groups = collections.OrderedDict()
    for pin in pins:
        bit = BUS_BIT.match(pin.name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin.name, None)
        groups.setdefault(base, []).append((index, pin))

    rows = []
    shapes_by_layer = collections.defaultdict(set)
    for base, members in groups.items():
        indexes = [index for index, _ in members]
        if None in indexes and len(members) > 1:
            raise ValueError(f"{base}: a bus and a single pin share the name")
        edges = set()
        layers = set()
        positions = []
        directions = {pin.direction for _, pin in members}
        for _, pin in members:
            for shape in pin.shapes:
                edge = edge_of(shape, die)
                if edge is None:
                    raise ValueError(f"{pin.name}: shape not on exactly one edge of the outline")
                edges.add(edge)
                layers.add(shape[0])
                positions.append(along(shape, edge))
                shapes_by_layer[shape[0]].add((edge, width_and_depth(shape, edge)))
        if len(edges) != 1 or len(directions) != 1:
            raise ValueError(f"{base}: pins on {len(edges)} edges or with {len(directions)} directions")
        if indexes == [None]:
            name = f"``{base}``"
        else:
            if sorted(indexes) != list(range(min(indexes), max(indexes) + 1)):
                raise ValueError(f"{base}: indexes are not contiguous")
            name = f"``{base}[{max(indexes)}:{min(indexes)}]``"
        edge = edges.pop()
        rows.append((EDGES.index(edge), min(positions), name, len(members), directions.pop().lower(),
                     edge, " and ".join(sorted(layers)), min(positions), max(positions)))
    rows.sort()
    return rows, shapes_by_layer


def supply_rows(pins, die, unit):
    rows = []
    for pin in pins:
        layers = {shape[0] for shape in pin.shapes}
        if len(layers) != 1:
            raise ValueError(f"{pin.name}: supply shapes on {len(layers)} layers")
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin.shapes)
        widths = {shape[3] - shape[1] for shape in pin.shapes}
        bottoms = {shape[2] for shape in pin.shapes}
        tops = {shape[4] for shape in pin.shapes}
        if len(widths) != 1 or len(bottoms) != 1 or len(tops) != 1:
            raise ValueError(f"{pin.name}: straps of unequal width or length")
        pitches = {round(upper - lower) for lower, upper in zip(centres, centres[1:])}
        if len(pitches) > 1:
            raise ValueError(f"{pin.name}: straps at unequal pitch")
        rows.append((pin.name, pin.use.lower(), layers.pop(), len(centres), widths.pop(),
                     centres[0], centres[-1], pitches.pop() if pitches else None,
                     bottoms.pop(), tops.pop()))
    return rows


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_tables(output, source, unit, die, rows, pins):
    left, bottom, right, top = core_box(rows)
    signals = [pin for pin in pins if pin.use not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin.use in ("POWER", "GROUND")]
    pin_rows, shapes_by_layer = signal_rows(signals, die, unit)
    margins = (left - die[0], bottom - die[1], die[2] - right, die[3] - top)

    lines = [
        BANNER_RULE,
        ".. integration_pins.rst",
        ".. Outline and pins, generated by scripts/pin_table.py",
        BANNER_RULE,
        "",
        f".. Written by make pin-table from {source}. Do not edit.",
        "",
        "The outline of the final layout is given in the table below. Positions are",
        "in um from the south-west corner of the outline.",
        "",
    ]
    lines += list_table(["Item", "Width (um)", "Height (um)", "Lower left (um)"], [
        ["Outline (DIEAREA)", um(die[2] - die[0], unit), um(die[3] - die[1], unit),
         f"{um(die[0], unit)}, {um(die[1], unit)}"],
        ["Core (rows)", um(right - left, unit), um(top - bottom, unit),
         f"{um(left, unit)}, {um(bottom, unit)}"],
    ])
    if len(set(margins)) == 1:
        lines += [f"The core stands {um(margins[0], unit)} um inside the outline on every side.", ""]
    else:
        lines += ["The core stands " + ", ".join(
            f"{um(value, unit)} um from the {edge} edge"
            for value, edge in zip(margins, ("west", "south", "east", "north"))) + ".", ""]

    lines += [
        f"The {len(signals):,} signal pins are given in the table below, one row for each",
        "port or bus. The span gives the least and greatest pin centre along the edge,",
        "as x on the north and south edges and as y on the west and east edges.",
        "",
    ]
    lines += list_table(["Port", "Pins", "Direction", "Edge", "Layers", "Span (um)"], [
        [name, f"{count:,}", direction, edge, layers,
         um(low, unit) if low == high else f"{um(low, unit)} to {um(high, unit)}"]
        for _, _, name, count, direction, edge, layers, low, high in pin_rows
    ])

    shape_rows = []
    for layer in sorted(shapes_by_layer):
        edges = sorted({edge for edge, _ in shapes_by_layer[layer]}, key=EDGES.index)
        sizes = {size for _, size in shapes_by_layer[layer]}
        for width, reach in sorted(sizes):
            shape_rows.append([layer, ", ".join(edges), um(width, unit), um(reach, unit)])
    lines += ["The pin shapes are given in the table below. The depth is measured from",
              "the edge into the outline.", ""]
    lines += list_table(["Layer", "Edges", "Width (um)", "Depth (um)"], shape_rows)

    lines += ["The supply pins are given in the table below. Each is a set of straps",
              "that run from south to north, and x gives the strap centres.", ""]
    lines += list_table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Centres, x (um)", "Extent, y (um)"], [
        [f"``{name}``", use, layer, str(count), um(width, unit),
         f"{um(first, unit, 2)} to {um(last, unit, 2)}, every {um(pitch, unit, 1)}" if pitch else um(first, unit, 2),
         f"{um(low, unit)} to {um(high, unit)}"]
        for name, use, layer, count, width, first, last, pitch, low, high in supply_rows(supplies, die, unit)
    ])
    output.write("\n".join(lines).rstrip("\n") + "\n")
    return len(pin_rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--source", help="name of the DEF in the generated header")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        unit, die, rows, pins = read_def(arguments.layout)
        with open(arguments.output, "w") as output:
            count = write_tables(output, arguments.source or arguments.layout, unit, die, rows, pins)
    except (OSError, ValueError) as error:
        sys.exit(f"pin table: {error}")
    print(f"pin table: {len(pins)} pins in {count} rows written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
