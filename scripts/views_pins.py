#!/usr/bin/env python3
# ==============================================================================
# views_pins.py
# Abstract LEF pins and covers against the plan and DEF
# ==============================================================================

import argparse
import re
import sys

BUS_WIDTH = 576
BUS_LAYERS = ("M4", "M6")
SIDE_LAYER = "M5"
SUPPLY_LAYER = "M9"
SIGNAL_TOP = 7
TOLERANCE = 0.0015


# ==============================================================================
# Files
# ==============================================================================

def read_pitches(path):
    pitches = {}
    layer = None
    kinds = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and layer:
            kinds[layer] = words[1]
        elif words[:1] == ["PITCH"] and layer and layer not in pitches:
            pitches[layer] = float(words[1])
    return pitches, {name for name, kind in kinds.items() if kind == "ROUTING"}


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "class": None}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif head == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif head == "OBS":
            section = "obs"
        elif head == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif head == "USE" and section == "pin":
            pin["use"] = words[1]
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if len(rect) != 4:
                raise ValueError(f"{path}:{number}: unparsed rectangle")
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(rect)
            else:
                raise ValueError(f"{path}:{number}: rectangle outside a pin or OBS")
        elif head == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
            pin = None
            section = None
        elif head == "END" and len(words) == 1 and section == "obs":
            section = None
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no macro size or no pins")
    return macro


def read_def(path):
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place or place.group(3) != "N":
            raise ValueError(f"{path}: pin {name} is not placed in orientation N")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, ((x + int(a)) / unit, (y + int(b)) / unit, (x + int(c)) / unit, (y + int(d)) / unit))
                  for layer, a, b, c, d in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)]
        pins[name] = {"direction": direction, "shapes": shapes}
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    supply_wires = []
    for width, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) " + SUPPLY_LAYER + r" (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        half = int(width) / 2
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        left, right = sorted((int(x1), int(x2)))
        bottom, top = sorted((int(y1), int(y2)))
        if left == right:
            supply_wires.append(((left - half) / unit, bottom / unit, (right + half) / unit, top / unit))
        else:
            supply_wires.append((left / unit, (bottom - half) / unit, right / unit, (top + half) / unit))
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    high = sorted(set(re.findall(r"(?:ROUTED|NEW) (M(?:8|9))\b", nets)))
    return {"die": die, "pins": pins, "supply_wires": supply_wires, "signal_high": high}


# ==============================================================================
# Geometry
# ==============================================================================

def inside(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def area(rects):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)


def side(rect, die):
    touches = []
    if abs(rect[0] - die[0]) < TOLERANCE:
        touches.append("west")
    if abs(rect[2] - die[2]) < TOLERANCE:
        touches.append("east")
    if abs(rect[1] - die[1]) < TOLERANCE:
        touches.append("south")
    if abs(rect[3] - die[3]) < TOLERANCE:
        touches.append("north")
    return touches[0] if len(touches) == 1 else "inside" if not touches else "corner"


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# ==============================================================================
# Checks
# ==============================================================================

class Check:
    def __init__(self):
        self.faults = []
        self.count = 0

    def hold(self, condition, message):
        self.count += 1
        if not condition:
            self.faults.append(message)


# Edge, layer and half of the edge that the pin plan gives each group
def planned(name, die):
    width, height = die[2] - die[0], die[3] - die[1]
    middle_x = die[0] + width / 2
    middle_y = die[1] + height / 2
    base = base_name(name)
    if base == "fab_in_data":
        return "west", BUS_LAYERS, lambda r: r[1] >= middle_y, "upper half"
    if base == "fab_out_data":
        return "east", BUS_LAYERS, lambda r: r[1] >= middle_y, "upper half"
    if base.startswith("evt_"):
        return "south", (SIDE_LAYER,), lambda r: r[2] <= middle_x, "west half"
    if base.startswith("dec_"):
        return "south", (SIDE_LAYER,), lambda r: r[0] >= middle_x, "east half"
    if base.split("_")[0] in ("apb", "clk", "rst", "scan"):
        return "north", (SIDE_LAYER,), lambda r: True, "edge"
    return None


def check_outline(check, lef, design):
    die = design["die"]
    check.hold(lef["class"] == "BLOCK", f"macro class {lef['class']}, not BLOCK")
    check.hold(abs(lef["size"][0] - (die[2] - die[0])) < TOLERANCE and abs(lef["size"][1] - (die[3] - die[1])) < TOLERANCE,
               "LEF size %.3f x %.3f um, DEF die %.3f x %.3f um" % (*lef["size"], die[2] - die[0], die[3] - die[1]))


def check_pins(check, lef, design):
    die = design["die"]
    lef_pins, def_pins = lef["pins"], design["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    check.hold(not missing, f"{len(missing)} DEF pins missing from the LEF, such as {missing[:3]}")
    check.hold(not extra, f"{len(extra)} LEF pins not in the DEF, such as {extra[:3]}")

    moved, wrong, directions, counts = [], [], [], {}
    for name, pin in sorted(lef_pins.items()):
        if name in def_pins:
            ours = sorted(pin["shapes"])
            theirs = sorted(def_pins[name]["shapes"])
            same = len(ours) == len(theirs) and all(a[0] == b[0] and all(abs(p - q) < TOLERANCE for p, q in zip(a[1], b[1]))
                                                   for a, b in zip(ours, theirs))
            if not same:
                moved.append(name)
            if pin["direction"] != def_pins[name]["direction"]:
                directions.append(name)
        if name in ("VDD", "VSS"):
            continue
        plan = planned(name, die)
        if plan is None:
            wrong.append(f"{name} (no place in the pin plan)")
            continue
        edge, layers, half, where = plan
        counts[base_name(name)] = counts.get(base_name(name), 0) + 1
        for layer, rect in pin["shapes"]:
            found = side(rect, die)
            if found != edge or layer not in layers or not half(rect):
                wrong.append(f"{name} ({found}, {layer}, at {rect[0]:.3f} {rect[1]:.3f}; plan: {edge} {where}, {'/'.join(layers)})")
        if pin["use"] != "SIGNAL" or not pin["shapes"]:
            wrong.append(f"{name} (use {pin['use']}, {len(pin['shapes'])} shapes)")
    check.hold(not moved, f"{len(moved)} pins differ from the DEF in layer or place, such as {moved[:3]}")
    check.hold(not directions, f"{len(directions)} pins differ from the DEF in direction, such as {directions[:3]}")
    check.hold(not wrong, f"{len(wrong)} pins off the pin plan, such as {wrong[:3]}")
    for bus in ("fab_in_data", "fab_out_data"):
        check.hold(counts.get(bus, 0) == BUS_WIDTH, f"{bus} has {counts.get(bus, 0)} pins, not {BUS_WIDTH}")
    return counts


def check_bus_spacing(check, lef, design, pitches):
    die = design["die"]
    for edge in ("west", "east"):
        for layer in BUS_LAYERS:
            ys = sorted(rect[1] for name, pin in lef["pins"].items() if name.startswith("fab_")
                        for shape_layer, rect in pin["shapes"] if shape_layer == layer and side(rect, die) == edge)
            gaps = [b - a for a, b in zip(ys, ys[1:])]
            least = min(gaps) if gaps else 0.0
            check.hold(ys and least >= 2 * pitches[layer] - TOLERANCE,
                       f"bus pins on the {edge} edge on {layer} are {least:.3f} um apart, under two tracks ({2 * pitches[layer]:.3f} um)")


def check_supplies(check, lef, design):
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None:
            check.hold(False, f"no {name} pin")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        check.hold(pin["use"] == use, f"{name} has use {pin['use']}, not {use}")
        check.hold(layers == [SUPPLY_LAYER], f"{name} pin shapes on {layers}, not {SUPPLY_LAYER} alone")
        check.hold(len(pin["shapes"]) >= 2, f"{name} has {len(pin['shapes'])} straps")
    straps = [rect for name in ("VDD", "VSS") if name in lef["pins"] for _, rect in lef["pins"][name]["shapes"]]
    loose = [wire for wire in design["supply_wires"] if not any(inside(wire, strap) for strap in straps)]
    check.hold(not loose, f"{len(loose)} {SUPPLY_LAYER} supply wires of the DEF lie outside the supply pins, such as {loose[:2]}")
    check.hold(not design["signal_high"], f"signal nets of the DEF route on {design['signal_high']}")


def check_covers(check, lef, design, pitches, routing):
    die = design["die"]
    obstructions = lef["obstructions"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    others = sorted(set(obstructions) - routing)
    check.hold(not others, f"obstructions on layers that are not routing layers: {others}")
    for number in range(1, SIGNAL_TOP + 2):
        layer = f"M{number}"
        rects = obstructions.get(layer, [])
        pins = [rect for pin in lef["pins"].values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        clear = pitches.get(layer, 0.0)
        allowance = sum((r[2] - r[0] + 2 * clear) * (r[3] - r[1] + 2 * clear) for r in pins)
        covered = area(rects)
        check.hold(covered >= die_area - allowance - 1e-3,
                   f"{layer} obstructions cover {covered:.1f} of {die_area:.1f} um2, with {allowance:.2f} um2 left for pins")
        check.hold(all(inside(rect, die) for rect in rects), f"{layer} obstructions reach outside the die")
    blocked = [name for name, pin in lef["pins"].items()
               for layer, rect in pin["shapes"] if any(overlap(rect, obs) for obs in obstructions.get(layer, []))]
    check.hold(not blocked, f"{len(blocked)} pins lie under an obstruction of their layer, such as {sorted(set(blocked))[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    arguments = parser.parse_args()

    pitches, routing = read_pitches(arguments.tech)
    lef = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    check = Check()
    check_outline(check, lef, design)
    counts = check_pins(check, lef, design)
    check_bus_spacing(check, lef, design, pitches)
    check_supplies(check, lef, design)
    check_covers(check, lef, design, pitches, routing)

    for fault in check.faults:
        print("FAIL " + fault)
    print("pins: %s" % ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    print("obstructions: %s" % ", ".join(f"{layer} {len(rects)}" for layer, rects in sorted(lef["obstructions"].items())))
    print("%d passed, %d failed" % (check.count - len(check.faults), len(check.faults)))
    return 1 if check.faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL views pin check cannot run: {error}")
        sys.exit(2)
