#!/usr/bin/env python3
# ==============================================================================
# band_check.py
# Cells that stand in the bus band
# ==============================================================================

import argparse
import math
import re
import sys

from floorplan_check import read_settings, read_sizes, unescape

BUFFER = r"(BUF|INV|CKINV|HB\d)"
REGISTER = r"(DFF|SDF|DHL|DLL)"
FIRST_STAGE = r"u_fabric_pipe\.first_stage\[\d+\]"
SECOND_STAGE = r"u_fabric_pipe\.out_data\[\d+\]"

ALLOWED = [("repeater", "bus repeaters"), ("clock", "fabric clock buffers"),
           ("pin", "north pin buffers"), ("tap", "tap cells")]
OFFENDERS = [("register", "registers"), ("gate", "logic gates"), ("buffer", "buffers of core nets"),
             ("tie", "tie cells"), ("other", "other cells")]


class Fault(Exception):
    pass


# Output pins and classes of the masters
def read_masters(paths):
    outputs = {}
    classes = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs[macro] = set()
            elif words[:1] == ["CLASS"] and macro and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                outputs[macro].add(pin)
            elif words[:2] == ["END", pin]:
                pin = None
    return outputs, classes


# Statements of one section
def section(text, name):
    start = re.search(r"^%s (\d+) ;$" % name, text, re.M)
    end = re.search(r"^END %s$" % name, text, re.M)
    if not start or not end:
        raise Fault("no %s section" % name)
    statements = text[start.end():end.start()].split(";")[:-1]
    if len(statements) != int(start.group(1)):
        raise Fault("%s holds %d statements, not %s" % (name, len(statements), start.group(1)))
    return statements


# Die, rows, cells, pins and the connections of every net. A statement that
# does not read as expected stops the check, since a cell or a connection
# left out could hide an offender.
def read_layout(path):
    text = open(path).read()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
    if not unit or not die or not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise Fault("units, die area or rows of %s not read" % path)
    unit = int(unit.group(1))
    layout = {"unit": unit, "die": [int(value) for value in die.groups()]}
    layout["core"] = [min(int(row[0]) for row in rows), min(int(row[1]) for row in rows),
                      max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows), max(int(row[1]) for row in rows)]

    cells = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)\s*$",
                         statement, re.S)
        if not match:
            raise Fault("cell not read: %s" % statement.strip()[:80])
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    layout["cells"] = cells

    pins = {}
    for statement in section(text, "PINS"):
        match = re.match(r"\s*- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+)\s"
                         r".*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if not match:
            raise Fault("pin not read: %s" % statement.strip()[:80])
        pins[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    layout["pins"] = pins

    nets = {}
    for statement in section(text, "NETS"):
        head = re.split(r"\s\+\s", statement, 1)[0]
        match = re.match(r"\s*- (\S+)((?:\s+\( \S+ \S+ \))*)\s*$", head)
        if not match:
            raise Fault("net not read: %s" % head.strip()[:80])
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    layout["nets"] = nets
    return layout


# Drivers and loads of every net
class Netlist:
    def __init__(self, layout, outputs):
        self.cells = layout["cells"]
        self.driver = {}
        self.loads = {}
        self.nets_of = {}
        self.port_net = {}
        for net, terms in layout["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.port_net[unescape(pin)] = net
                    if layout["pins"].get(unescape(pin), ("",))[0] == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
                    continue
                if inst not in self.cells:
                    raise Fault("net %s names a cell %s that is not placed" % (net, inst))
                self.nets_of.setdefault(inst, {})[pin] = net
                if pin in outputs.get(self.cells[inst][0], ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def is_buffer(self, inst):
        return inst in self.cells and re.match(BUFFER, self.cells[inst][0])

    def output_nets(self, inst, outputs):
        return [net for pin, net in self.nets_of.get(inst, {}).items() if pin in outputs[self.cells[inst][0]]]

    # Buffers and inverters behind the nets
    def buffers_after(self, nets, outputs):
        found = set()
        nets = list(nets)
        while nets:
            for inst, pin in self.loads.get(nets.pop(), []):
                if self.is_buffer(inst) and inst not in found:
                    found.add(inst)
                    nets += self.output_nets(inst, outputs)
        return found

    # Buffers and inverters ahead of the nets
    def buffers_before(self, nets):
        found = set()
        nets = list(nets)
        while nets:
            inst = self.driver.get(nets.pop(), ("PIN",))[0]
            if self.is_buffer(inst) and inst not in found:
                found.add(inst)
                nets.append(self.nets_of[inst].get("A"))
        return found


# Band between the stage boxes, its floor on a row edge
def band_box(layout, settings):
    unit = layout["unit"]
    row = round(0.27 * unit)
    left, bottom, right, top = layout["core"]
    top += row
    height = round(float(settings["band_height"]) * unit)
    width = round(float(settings["stage_width"]) * unit)
    floor = bottom + math.ceil((top - bottom - height) / row) * row
    return left + width, floor, right - width, top


def pin_side(layout, x, y):
    die = layout["die"]
    edge = layout["unit"] // 2
    if x <= die[0] + edge:
        return "west"
    if x >= die[2] - edge:
        return "east"
    if y <= die[1] + edge:
        return "south"
    return "north" if y >= die[3] - edge else "inside"


# Allowed kind of each cell, first match kept
def allowed_cells(layout, netlist, outputs):
    ports = netlist.port_net
    registers = {stage: [inst for inst, (master, x, y) in layout["cells"].items()
                         if re.match(pattern, unescape(inst)) and re.match(REGISTER, master)]
                 for stage, pattern in (("first", FIRST_STAGE), ("second", SECOND_STAGE))}
    bus_in = [net for name, net in ports.items() if name.startswith("fab_in_data[")]
    bus_out = [net for name, net in ports.items() if name.startswith("fab_out_data[")]
    north = [ports[name] for name, (direction, x, y) in layout["pins"].items()
             if name in ports and pin_side(layout, x, y) == "north"]
    starts = {"fab_in_data pins": bus_in, "fab_out_data pins": bus_out, "first-stage registers": registers["first"],
              "second-stage registers": registers["second"], "clk_fabric pin": ports.get("clk_fabric"),
              "north pins": north}
    for name, found in starts.items():
        if not found:
            raise Fault("no %s found" % name)

    first_out = [net for inst in registers["first"] for net in netlist.output_nets(inst, outputs)]
    second_in = [netlist.nets_of[inst].get("D") for inst in registers["second"]]
    kinds = {}
    for inst in netlist.buffers_before(second_in + bus_out) | netlist.buffers_after(bus_in + first_out, outputs):
        kinds.setdefault(inst, "repeater")
    for inst in netlist.buffers_after([ports["clk_fabric"]], outputs):
        kinds.setdefault(inst, "clock")
    # A clock pin's own buffer only, since the tree behind it is no pin's
    clock_pins = [ports[name] for name in ports if name.startswith("clk_") and ports[name] in north]
    for net in clock_pins:
        for inst, pin in netlist.loads.get(net, []):
            if netlist.is_buffer(inst):
                kinds.setdefault(inst, "pin")
    north_in = [ports[name] for name, (direction, x, y) in layout["pins"].items()
                if ports.get(name) in north and direction == "INPUT" and ports[name] not in clock_pins]
    north_out = [ports[name] for name, (direction, x, y) in layout["pins"].items()
                 if ports.get(name) in north and direction != "INPUT"]
    for inst in netlist.buffers_after(north_in, outputs) | netlist.buffers_before(north_out):
        kinds.setdefault(inst, "pin")
    return kinds


def offender_kind(master, cell_class):
    if re.match(REGISTER, master):
        return "register"
    if re.match(BUFFER, master):
        return "buffer"
    if cell_class.startswith("CORE TIE"):
        return "tie"
    if cell_class == "CORE":
        return "gate"
    return "other"


# Sources and loads of a cell, past buffers
def describe(inst, netlist, outputs):
    master = netlist.cells[inst][0]
    seen = {inst}
    sources = []
    for pin, net in sorted(netlist.nets_of.get(inst, {}).items()):
        if pin in outputs[master]:
            continue
        driver = netlist.driver.get(net, ("none", pin))
        while netlist.is_buffer(driver[0]) and driver[0] not in seen:
            seen.add(driver[0])
            driver = netlist.driver.get(netlist.nets_of[driver[0]].get("A"), ("none", "A"))
        sources.append("%s/%s" % (unescape(driver[0]), unescape(driver[1])))
    nets = netlist.output_nets(inst, outputs)
    ends = []
    while nets:
        for load, pin in netlist.loads.get(nets.pop(), []):
            if not netlist.is_buffer(load):
                ends.append("%s/%s" % (unescape(load), unescape(pin)))
            elif load not in seen:
                seen.add(load)
                nets += netlist.output_nets(load, outputs)
    more = " and %d more" % (len(ends) - 3) if len(ends) > 3 else ""
    return "%s %s from %s to %s%s" % (unescape(inst), master, " ".join(sources) or "nothing",
                                      " ".join(sorted(ends)[:3]) or "nothing", more)


def main():
    parser = argparse.ArgumentParser(description="Judge the cells in the bus band of a layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout before fill")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/chonburi_sch", help="folder of the block's flow files")
    parser.add_argument("--list", action="store_true", help="print every offender with its sources and loads")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        sizes = read_sizes(arguments.lef)
        outputs, classes = read_masters(arguments.lef)
        layout = read_layout(arguments.layout)
        for key in ("band_height", "stage_width"):
            if key not in settings:
                raise Fault("no %s in the settings of %s" % (key, arguments.settings))
        missing = sorted({master for master, x, y in layout["cells"].values() if master not in sizes})
        if missing:
            raise Fault("%d masters not in the LEFs, such as %s" % (len(missing), missing[:3]))
        netlist = Netlist(layout, outputs)
        kinds = allowed_cells(layout, netlist, outputs)
    except (Fault, OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1

    # Cells in the band between the stage boxes. A cell across a box edge is
    # judged too, since part of it stands in the band.
    unit = layout["unit"]
    left, bottom, right, top = band_box(layout, settings)
    print("band: x %.3f to %.3f um, y %.3f to %.3f um" % (left / unit, right / unit, bottom / unit, top / unit))
    found = {}
    macros = []
    for inst, (master, x, y) in layout["cells"].items():
        width, height = (round(size * unit) for size in sizes[master])
        if x + width <= left or x >= right or y + height <= bottom or y >= top:
            continue
        if classes.get(master) == "BLOCK":
            macros.append(unescape(inst))
            continue
        if classes.get(master) == "CORE WELLTAP":
            kind = "tap"
        else:
            kind = kinds.get(inst) or offender_kind(master, classes.get(master, ""))
        found.setdefault(kind, []).append(inst)

    for kind, label in ALLOWED:
        print("band: %d %s" % (len(found.get(kind, [])), label))
    if macros:
        print("band: %d macros reach into the band, not judged here: %s"
              % (len(macros), " ".join(sorted(macros))))
    failed = False
    for kind, label in OFFENDERS:
        cells = sorted(found.get(kind, []))
        if cells:
            failed = True
            examples = ", ".join("%s (%s)" % (unescape(inst), layout["cells"][inst][0]) for inst in cells[:3])
            print("FAIL %d %s in the bus band, such as %s" % (len(cells), label, examples))
            if arguments.list:
                for inst in cells:
                    print("  %s" % describe(inst, netlist, outputs))
    if not found:
        print("FAIL no cells in the bus band")
        return 1
    print("band: %d cells, %s" % (sum(len(cells) for cells in found.values()), "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
