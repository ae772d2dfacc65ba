#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py
# Changed register cones between two synthesized netlists
# ==============================================================================

import argparse
import gzip
import random
import re
import subprocess
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
CONSTANT = re.compile(r"^1'b[01]$")
CELL_SUFFIXES = ("_R", "_L", "_SL")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions[macro] = {}
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.master = {}
        self.pins = {}
        self.driver = {}
        text = open(path).read()
        body = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S)
        if body is None:
            raise ValueError(f"{path}: no module found")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire"):
                continue
            port = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$", statement)
            if port:
                kind, high, low, name = port.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assignments are not expected: {statement[:80]}")
            match = re.match(rf"(\w+)\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
            if match is None:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            master, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            if master not in directions:
                raise ValueError(f"{path}: no LEF view of {master}")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                if value.startswith("{"):
                    bits = [clean(bit) for bit in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                elif value:
                    pins[pin] = clean(value)
            self.master[instance] = master
            self.pins[instance] = pins
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
        self.directions = directions

    def is_input(self, instance, pin):
        return self.directions[self.master[instance]].get(pin) == "INPUT"

    def registers(self):
        return {name for name, master in self.master.items() if REGISTER.match(master)}

    # Where a net starts when it leaves the logic: a register output, a
    # port, a macro output or a clock gate output
    def boundary(self, net):
        if CONSTANT.match(net):
            return f"const:{net[-1]}"
        if net in self.inputs:
            return f"port:{net}"
        if net not in self.driver:
            raise ValueError(f"{self.path}: net {net} has no driver")
        instance, pin = self.driver[net]
        master = self.master[instance]
        if REGISTER.match(master):
            return f"q:{instance}"
        if CLOCK_GATE.match(master) or not master.endswith(CELL_SUFFIXES):
            return f"out:{instance}/{pin}"
        return None


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression.strip() == "1":
                        expression = "ALL"
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


# Values of every net for one set of patterns. Boundary values are drawn by
# name, so that both netlists see the same register outputs, ports and
# macro outputs.
class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions

    def run(self, draw, mask):
        values = {}
        for net in self.netlist.driver.keys() | self.netlist.inputs:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                edge = self.netlist.boundary(current)
                if edge is not None:
                    values[current] = draw(edge)
                    stack.pop()
                    continue
                instance, pin = self.netlist.driver[current]
                inputs = {name: value for name, value in self.netlist.pins[instance].items()
                          if self.netlist.is_input(instance, name)}
                missing = [value for value in inputs.values() if value not in values]
                if missing:
                    stack.extend(missing)
                    continue
                master = self.netlist.master[instance]
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise ValueError(f"no Liberty function for {master}/{pin}")
                arguments = {name: values[value] for name, value in inputs.items()}
                arguments["ALL"] = mask
                values[current] = eval(function, {}, arguments) & mask
                stack.pop()
        return values


# Endpoints of the logic: register and clock gate inputs other than the
# clock, macro inputs and output ports
def endpoints(netlist):
    found = {}
    for instance, master in netlist.master.items():
        if not (REGISTER.match(master) or CLOCK_GATE.match(master) or not master.endswith(CELL_SUFFIXES)):
            continue
        for pin, net in netlist.pins[instance].items():
            if pin not in ("CLK", "clk") and netlist.is_input(instance, pin):
                found[f"{instance}/{pin}"] = net
    for port in netlist.outputs:
        found[f"port:{port}"] = port
    return found


# Endpoints of both netlists whose values differ in some pattern. Half of
# the patterns are even, the others lean to 0 or to 1, so that wide
# compares and decoders switch too. A difference is certain, an equality is
# only likely: the equivalence checker proves the netlists.
def compare(old, new, functions, patterns):
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    common = set(old_ends) & set(new_ends)
    differing = set()
    width = patterns // 4
    mask = (1 << width) - 1
    for seed, bias in enumerate((0.5, 0.5, 0.1, 0.9)):
        drawn = {}

        # Each boundary net draws from its own generator, seeded by its name,
        # so that its values do not follow the order of the simulation
        def draw(name):
            if name.startswith("const:"):
                return mask if name.endswith("1") else 0
            if name not in drawn:
                generator = random.Random(f"{seed} {name}")
                bits = [generator.random() < bias for _ in range(width)]
                drawn[name] = sum(1 << index for index, bit in enumerate(bits) if bit)
            return drawn[name]

        old_values = Simulation(old, functions).run(draw, mask)
        new_values = Simulation(new, functions).run(draw, mask)
        differing.update(end for end in common if old_values[old_ends[end]] != new_values[new_ends[end]])
    return common, differing, sorted(set(old_ends) - set(new_ends))


# ------------------------------------------------------------------------------
# Cone copy
# ------------------------------------------------------------------------------

def copy_cones(netlist, registers, prefix):
    cells = {}
    nets = {}
    lines = []

    def reference(net):
        edge = netlist.boundary(net)
        if edge is not None:
            return edge
        if net not in nets:
            nets[net] = f"{prefix}net_{len(nets)}"
        return f"net:{nets[net]}"

    pending = [netlist.pins[register]["D"] for register in registers]
    while pending:
        net = pending.pop()
        if netlist.boundary(net) is not None:
            continue
        instance, _ = netlist.driver[net]
        if instance in cells:
            continue
        cells[instance] = f"{prefix}cell_{len(cells)}"
        for pin, value in netlist.pins[instance].items():
            if netlist.is_input(instance, pin):
                pending.append(value)

    for instance in sorted(cells, key=lambda name: int(cells[name].rsplit("_", 1)[1])):
        lines.append(f"cell\t{cells[instance]}\t{netlist.master[instance]}")
        for pin, value in sorted(netlist.pins[instance].items()):
            lines.append(f"pin\t{cells[instance]}\t{pin}\t{reference(value)}")
    for register in registers:
        lines.append(f"register\t{register}\t{netlist.master[register]}\t{reference(netlist.pins[register]['D'])}")
    return lines, cells


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def read_registers(path):
    names = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3:
            names[fields[0]] = fields[2]
    return names


def listed_registers(settings):
    script = f"source {settings}; puts [join [dict keys $::eco(registers)] \\n]; puts $::eco(prefix)"
    words = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()
    return words[:-1], words[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--settings", required=True, help="Tcl file with the changed registers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--output", required=True, help="cone table for the layout edit")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        new = Netlist(arguments.new, directions)
        old = Netlist(arguments.old, directions)
        new_names = read_registers(arguments.new_registers)
        old_names = read_registers(arguments.old_registers)
        listed, prefix = listed_registers(arguments.settings)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        sys.exit(f"eco cones: {error}")

    failures = []

    # Listed names to register instances of the new netlist
    changed = set()
    for name in listed:
        bits = [source for source in new_names if source == name or re.fullmatch(re.escape(name) + r"\[\d+\]", source)]
        if not bits:
            failures.append(f"{name} is listed but is no register of the new netlist")
        changed.update(new_names[source] for source in bits)
    missing = sorted(changed - new.registers())
    if missing:
        failures.append(f"listed registers missing from {arguments.new}: {missing[:4]}")

    # Registers that the released netlist lacks must be listed, and none may
    # be lost
    added = set(new_names.values()) - set(old_names.values())
    lost = set(old_names.values()) - set(new_names.values())
    if lost:
        failures.append(f"{len(lost)} registers of the released netlist are gone, such as {sorted(lost)[:4]}")
    unlisted_new = sorted(added - changed)
    if unlisted_new:
        failures.append(f"{len(unlisted_new)} new registers are not listed, such as {unlisted_new[:4]}")

    # Every endpoint that both netlists have keeps its cone, but those of the
    # listed registers
    try:
        common, differing, only_old = compare(old, new, read_functions(arguments.liberty), arguments.patterns)
    except (OSError, ValueError) as error:
        sys.exit(f"eco cones: {error}")
    if only_old:
        failures.append(f"{len(only_old)} endpoints of the released netlist are gone, such as {only_old[:4]}")

    changed_ends = {f"{register}/D" for register in changed}
    unlisted = sorted(differing - changed_ends)
    same = sorted(end for end in changed_ends & common if end not in differing)
    if unlisted:
        failures.append(f"{len(unlisted)} cones differ outside the listed registers, such as {unlisted[:4]}")
    if same:
        failures.append(f"{len(same)} listed registers showed no change in any pattern, such as {same[:4]}")

    print(f"eco cones: {len(common)} endpoints compared over {arguments.patterns} patterns, {len(differing)} differ, "
          f"{len(added)} new registers")
    for end in sorted(differing):
        print(f"eco cones: changed {end}")
    for failure in failures:
        print(f"eco cones: FAIL {failure}")
    if failures:
        sys.exit(1)

    lines, cells = copy_cones(new, sorted(changed), prefix)
    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {arguments.new}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"eco cones: {len(changed)} registers take {len(cells)} cells")


if __name__ == "__main__":
    main()
