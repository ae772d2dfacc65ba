#!/usr/bin/env python3
# ==============================================================================
# floorplan_check.py
# Floorplan and scan targets of a placed layout
# ==============================================================================

import argparse
import glob
import os
import re
import sys

BUS_LAYERS = {"M4", "M6"}
TRACK_PITCH = {"M4": 0.048, "M6": 0.064}
SIGNAL_TOP = 7
CHAINS = {"core": 13, "fabric": 2, "apb": 1}


def read_settings(folder):
    settings = {}
    paths = [os.path.join(folder, "setup.tcl")] + sorted(glob.glob(os.path.join(folder, "settings", "*.tcl")))
    for path in paths:
        for line in open(path):
            match = re.match(r"set ::settings\(([\w,]+)\)\s+(.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    core = [min(int(r[0]) for r in rows) / unit, min(int(r[1]) for r in rows) / unit,
            max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / unit, max(int(r[1]) for r in rows) / unit + 0.27]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for block in section.split(";"):
        match = re.search(r"- (\S+) (\S+)", block)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(1)) / unit, int(place.group(2)) / unit, place.group(3))
        else:
            components[match.group(1)] = (match.group(2), None, None, None)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\w+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if layer and place:
            pins[name] = (layer.group(1), int(place.group(1)) / unit, int(place.group(2)) / unit)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block)
    return {"die": die, "core": core, "components": components, "pins": pins, "nets": nets}


def unescape(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.faults = []
        self.count = 0

    def hold(self, condition, message):
        self.count += 1
        if not condition:
            self.faults.append(message)


# Cells and macros of the synthesized netlist over the core
def utilization(netlist, design, sizes):
    core = design["core"]
    area = 0.0
    for line in open(netlist):
        match = re.match(r"\s+(\w+)\s+\S+\s*\($", line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_settings(check, settings):
    # A later release may raise the setting a little to keep a released
    # outline for a slightly larger netlist
    check.hold(abs(float(settings["utilization"]) - 0.50) < 0.005,
               "starting utilization setting is %s, not 0.50 within 0.005" % settings["utilization"])
    check.hold(float(settings["aspect"]) == 2.5, "aspect setting is %s, not 2.5" % settings["aspect"])
    for key in ("signal_layers", "clock_layers"):
        top = int(settings[key].split("-")[1][1:])
        check.hold(top <= SIGNAL_TOP, "%s reach M%d, above M%d" % (key, top, SIGNAL_TOP))
    chains = settings["scan_chains"].split()
    counts = dict(zip(chains[0::2], (int(value) for value in chains[1::2])))
    expected = {"clk_core": CHAINS["core"], "clk_fabric": CHAINS["fabric"], "clk_apb": CHAINS["apb"]}
    check.hold(counts == expected, "scan chain split %s, not %s" % (counts, expected))


def check_outline(check, design, netlist, sizes):
    core = design["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    check.hold(abs(width / height - 2.5) < 0.05, "core is %.1f x %.1f um, not 2.5:1 east-west" % (width, height))
    start = utilization(netlist, design, sizes)
    check.hold(abs(start - 0.50) < 0.01, "starting utilization is %.1f%%, not 50%%" % (100 * start))


def check_macros(check, design, sizes, halo):
    macros = {unescape(name).rsplit(".u_ram", 1)[0]: value for name, value in design["components"].items()
              if value[0].startswith("fakeram")}
    check.hold(len(macros) == 7, "%d macros, not 7" % len(macros))
    middle = (design["core"][0] + design["core"][2]) / 2
    west = ["u_leaf_rt_curve", "u_leaf_rt_state", "u_leaf_ls_curve", "u_leaf_ls_state"]
    east = ["u_et_dl", "u_leaf_vt", "u_agg"]
    for name in west + east:
        if name not in macros:
            check.hold(False, "macro %s is missing" % name)
            return
    for name in west:
        master, x, y, orient = macros[name]
        check.hold(x + sizes[master][0] <= middle, "%s is not in the west half" % name)
    for name in east:
        master, x, y, orient = macros[name]
        check.hold(x >= middle, "%s is not in the east half" % name)

    # Pins face inward: the mirrored macro of each pair stands west of its partner
    for left, right in (("u_leaf_rt_curve", "u_leaf_rt_state"), ("u_leaf_ls_curve", "u_leaf_ls_state")):
        check.hold(macros[left][3] == "FN" and macros[right][3] == "N", "%s and %s do not face each other" % (left, right))
        check.hold(macros[left][1] < macros[right][1], "%s does not stand west of %s" % (left, right))
    check.hold(macros["u_et_dl"][3] == "FN", "u_et_dl does not face east")
    for name in ("u_leaf_vt", "u_agg"):
        check.hold(macros[name][3] == "N", "%s does not face west" % name)
        check.hold(macros[name][1] > macros["u_et_dl"][1], "%s is not east of u_et_dl" % name)

    # Placement grid and keep-outs
    for name, (master, x, y, orient) in macros.items():
        check.hold(abs(round((x - design["core"][0]) / 0.054) * 0.054 - (x - design["core"][0])) < 1e-3
                   and abs(round((y - design["core"][1]) / 0.27) * 0.27 - (y - design["core"][1])) < 1e-3,
                   "%s is off the placement grid" % name)
    boxes = [(x - halo, y - halo, x + sizes[m][0] + halo, y + sizes[m][1] + halo) for m, x, y, o in macros.values()]
    intruders = []
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeram") or master.startswith("TAPCELL") or x is None:
            continue
        width, height = sizes[master]
        for box in boxes:
            if x < box[2] - 1e-3 and x + width > box[0] + 1e-3 and y < box[3] - 1e-3 and y + height > box[1] + 1e-3:
                intruders.append(unescape(name))
    check.hold(not intruders, "%d cells inside macro keep-outs, such as %s" % (len(intruders), intruders[:3]))
    return macros


def check_pins(check, design):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    sides = {}
    for name, (layer, x, y) in design["pins"].items():
        side = "west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else "south" if y <= die[1] + 0.5 else "north"
        sides[name] = (side, layer, x, y)
    wrong = []
    for name, (side, layer, x, y) in sides.items():
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        if base == "fab_in_data":
            want = side == "west" and layer in BUS_LAYERS and y > (die[1] + die[3]) / 2
        elif base == "fab_out_data":
            want = side == "east" and layer in BUS_LAYERS and y > (die[1] + die[3]) / 2
        elif base.startswith("evt_"):
            want = side == "south" and x < middle
        elif base.startswith("dec_"):
            want = side == "south" and x > middle
        elif base.split("_")[0] in ("apb", "clk", "rst", "scan"):
            want = side == "north"
        else:
            want = layer in ("M8", "M9")
        if not want or int(layer[1:]) > SIGNAL_TOP and base not in ("VDD", "VSS"):
            wrong.append("%s (%s, %s)" % (name, side, layer))
    check.hold(not wrong, "%d pins on a wrong side or layer, such as %s" % (len(wrong), wrong[:3]))

    # Bus pins on one side and layer stand two tracks apart or more
    for side in ("west", "east"):
        for layer in BUS_LAYERS:
            ys = sorted(y for name, (s, l, x, y) in sides.items() if name.startswith("fab_") and s == side and l == layer)
            gaps = [b - a for a, b in zip(ys, ys[1:])]
            check.hold(not gaps or min(gaps) >= 2 * TRACK_PITCH[layer] - 1e-3,
                       "bus pins on the %s edge are %.3f um apart on %s" % (side, min(gaps) if gaps else 0, layer))


def check_band(check, design, sizes, band_height, stage_width):
    core = design["core"]
    bottom = core[1] + round((core[3] - band_height - core[1]) / 0.27 + 0.5) * 0.27
    misplaced = []
    for name, (master, x, y, orient) in design["components"].items():
        if y is None or y + sizes[master][1] <= bottom + 1e-3 or master.startswith("fakeram"):
            continue
        if x < core[0] + stage_width or x > core[2] - stage_width:
            continue
        if re.match(r"(BUF|INV|TAPCELL|TIE)", master):
            continue
        misplaced.append(unescape(name))
    check.hold(not misplaced, "%d logic cells in the bus band, such as %s" % (len(misplaced), misplaced[:3]))


# The bus stages at the ends of the band: every first-stage register in the
# west stage box and every second-stage register in the east one
def check_stages(check, design, sizes, band_height, stage_width):
    core = design["core"]
    bottom = core[1] + round((core[3] - band_height - core[1]) / 0.27 + 0.5) * 0.27
    boxes = {"first": (core[0], core[0] + stage_width), "second": (core[2] - stage_width, core[2])}
    patterns = {"first": r"u_fabric_pipe\.first_stage\[\d+\]", "second": r"u_fabric_pipe\.out_data\[\d+\]"}
    sides = {"first": "west", "second": "east"}
    for stage in ("first", "second"):
        left, right = boxes[stage]
        found = 0
        outside = []
        for name, (master, x, y, orient) in design["components"].items():
            if not re.match(patterns[stage], unescape(name)) or "DF" not in master:
                continue
            found += 1
            if x is None or x < left - 1e-3 or x + sizes[master][0] > right + 1e-3 or y < bottom - 1e-3:
                outside.append(unescape(name))
        check.hold(found > 0, "no %s-stage bus register found" % stage)
        check.hold(not outside, "%d %s-stage registers outside the %s stage box, such as %s"
                   % (len(outside), stage, sides[stage], outside[:3]))
        print("stages: %d of %d %s-stage registers in the %s stage box" % (found - len(outside), found, stage, sides[stage]))


# Scan inputs and ports that a net reaches, through buffers, inverters and
# the scan output gates
def reached(net, loads, components, output_of):
    found = []
    for inst, pin in loads.get(net, []):
        master = components.get(inst, ("",))[0]
        through = re.match(r"(BUF|INV|CKINV|HB)", master) or re.match(r"scan_out_gate_\d+$", unescape(inst))
        if through and pin == "A":
            found += reached(output_of.get(inst), loads, components, output_of)
        else:
            found.append((inst, unescape(pin)))
    return found


def scan_loads(net, loads, components, output_of):
    return [inst for inst, pin in reached(net, loads, components, output_of) if pin == "SI"]


def port_loads(net, loads, components, output_of):
    return [(inst, pin) for inst, pin in reached(net, loads, components, output_of) if inst == "PIN"]


def check_chains(check, design):
    components = design["components"]
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if pin == "QN":
                drivers[net] = inst
            loads.setdefault(net, []).append((inst, pin))
    output_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if pin in ("QN", "Y"):
                output_of[inst] = net
    port_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[unescape(pin)] = net

    flops = [name for name, value in components.items() if value[0].startswith("SDF")]
    plain = [unescape(name) for name, value in components.items()
             if value[0].startswith("DFF") and "reset_sync" not in unescape(name)]
    check.hold(not plain, "%d flops without scan, such as %s" % (len(plain), plain[:3]))

    seen = set()
    lengths = []
    for chain in range(16):
        net = port_net.get("scan_in[%d]" % chain)
        members = []
        while net is not None:
            nexts = scan_loads(net, loads, components, output_of)
            if len(nexts) != 1:
                break
            inst = nexts[0]
            if inst in seen:
                break
            seen.add(inst)
            members.append(inst)
            net = output_of.get(inst)
        ends = members and ("PIN", "scan_out[%d]" % chain) in port_loads(output_of[members[-1]], loads, components, output_of)
        check.hold(bool(ends), "chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
        if members:
            check.hold(not re.search(r"sync\.first_stage", unescape(members[-1])), "chain %d ends on a synchronizer's first stage" % chain)
            fabric = ["u_fabric_pipe" in unescape(name) for name in members]
            apb = [unescape(name).startswith("u_apb.") for name in members]
            if chain < 13:
                check.hold(not any(fabric) and not any(apb), "core chain %d holds fabric or APB flops" % chain)
            elif chain < 15:
                check.hold(all(fabric), "fabric chain %d holds other flops" % chain)
            else:
                check.hold(all(apb), "APB chain %d holds other flops" % chain)
        lengths.append(len(members))
    check.hold(len(seen) == len(flops), "%d of %d scan flops are on no chain" % (len(flops) - len(seen), len(flops)))
    limit = 1.25 * len(flops) / 16
    check.hold(max(lengths) <= limit, "longest chain has %d flops, over %.0f" % (max(lengths), limit))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--settings", default="flow/chonburi_sch", help="folder of the block's flow files")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage-boxes", action="store_true",
                        help="also require each bus stage's registers in its stage box")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef)
    design = read_def(arguments.placed)
    check = Check()
    check_settings(check, settings)
    check_outline(check, design, arguments.netlist, sizes)
    check_macros(check, design, sizes, float(settings["macro_halo"]))
    check_pins(check, design)
    check_band(check, design, sizes, float(settings["band_height"]), float(settings["stage_width"]))
    if arguments.stage_boxes:
        check_stages(check, design, sizes, float(settings["band_height"]), float(settings["stage_width"]))
    lengths = check_chains(check, design)

    for fault in check.faults:
        print("FAIL " + fault)
    print("chains: %s" % " ".join(str(length) for length in lengths))
    print("%d passed, %d failed" % (check.count - len(check.faults), len(check.faults)))
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
