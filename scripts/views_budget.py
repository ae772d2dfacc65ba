#!/usr/bin/env python3
# ==============================================================================
# views_budget.py
# Timing models' port timing against the port budgets
# ==============================================================================

import argparse
import os
import re
import sys
import tomllib

CORNERS = ("slow", "typical", "fast")


# ==============================================================================
# Liberty
# ==============================================================================

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        yield match.group(0)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(stream, group):
    for word in stream:
        if word == "}":
            return group
        following = next(stream)
        if following == ":":
            value = next(stream)
            group.attributes[word] = unquote(value)
            end = next(stream)
            if end != ";":
                raise ValueError(f"Liberty: ';' expected after {word}, found {end}")
        elif following == "(":
            arguments = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    arguments.append(unquote(item))
            after = next(stream)
            if after == "{":
                group.groups.append(parse_group(stream, Group(word, arguments)))
            else:
                group.complex[word] = arguments
                if after != ";":
                    raise ValueError(f"Liberty: ';' expected after {word}(...), found {after}")
        else:
            raise ValueError(f"Liberty: unexpected '{following}' after {word}")
    raise ValueError("Liberty: file ends inside a group")


def read_liberty(path):
    stream = tokens(open(path).read())
    top = Group("file", [])
    word = next(stream)
    if word != "library" or next(stream) != "(":
        raise ValueError(f"{path}: no library group")
    name = unquote(next(stream))
    if next(stream) != ")" or next(stream) != "{":
        raise ValueError(f"{path}: library header unparsed")
    library = parse_group(stream, Group("library", [name]))
    top.groups.append(library)
    return library


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        variables = []
        indices = []
        for position in ("1", "2"):
            variable = template.attributes.get("variable_" + position) if template else None
            index = group.complex.get("index_" + position) or (template.complex.get("index_" + position) if template else None)
            if variable and index:
                variables.append(variable)
                indices.append(numbers(index))
        self.variables = variables
        self.indices = indices
        values = numbers(group.complex.get("values", []))
        if not values:
            raise ValueError(f"Liberty: table {group.kind} without values")
        width = len(indices[1]) if len(indices) == 2 else 1
        self.rows = [values[start:start + width] for start in range(0, len(values), width)]
        expected = (len(indices[0]) if indices else 1) * width
        if len(values) != expected:
            raise ValueError(f"Liberty: table {group.kind} has {len(values)} values, not {expected}")

    # Linear inside the table and beyond its first or last two points
    @staticmethod
    def between(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        position = 0
        while position < len(index) - 2 and value > index[position + 1]:
            position += 1
        share = (value - index[position]) / (index[position + 1] - index[position])
        return position, position + 1, share

    def at(self, point):
        if not self.indices:
            return self.rows[0][0]
        coordinates = [point[variable] for variable in self.variables]
        low, high, share = self.between(self.indices[0], coordinates[0])
        if len(self.indices) == 1:
            column = [row[0] for row in self.rows]
            return column[low] + share * (column[high] - column[low])
        left, right, across = self.between(self.indices[1], coordinates[1])

        def row(index):
            return self.rows[index][left] + across * (self.rows[index][right] - self.rows[index][left])
        return row(low) + share * (row(high) - row(low))


def model_pins(path):
    library = read_liberty(path)
    templates = {group.names[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    pins = {}

    def collect(group, direction):
        for child in group.groups:
            if child.kind == "bus":
                collect(child, child.attributes.get("direction", direction))
            elif child.kind == "pin":
                arcs = []
                for timing in child.find("timing"):
                    tables = {table.kind: Table(table, templates) for table in timing.groups}
                    arcs.append((timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational"),
                                 "sdf_cond" in timing.attributes, tables))
                pins[child.names[0]] = {
                    "direction": child.attributes.get("direction", direction),
                    "capacitance": float(child.attributes.get("capacitance", 0.0)),
                    "arcs": arcs,
                }
    collect(cells[0], None)
    return pins


# ==============================================================================
# Constraints
# ==============================================================================

def glob_pattern(text):
    return re.compile("^" + "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text) + "$")


def braced(text):
    match = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", text.strip())
    if not match:
        return None
    return (match.group(1) or match.group(2)).split()


# Clocks, derates and the delay of each port pattern, in ps, from the
# flat statements of one SDC file
def read_sdc(path):
    clocks = {}
    uncertainty = {}
    derates = {}
    clock_variables = {}
    port_variables = {}
    delays = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path}:{number}"
        match = re.match(r"set (\w+)\s+\[at_mean_arrival (\w+)\]$", text)
        if match:
            clock_variables[match.group(1)] = match.group(2)
            continue
        match = re.match(r"set (\w+)\s+(\[get_ports .*\])$", text)
        if match:
            port_variables[match.group(1)] = braced(match.group(2))
            continue
        match = re.match(r"create_clock -name (\w+)\s+-period ([0-9.]+)", text)
        if match:
            clocks[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"set_clock_uncertainty -(setup|hold)\s+([0-9.]+)\s+(.*)$", text)
        if match:
            target = match.group(3)
            names = list(clocks) if target == "[all_clocks]" else re.findall(r"\[get_clocks (\w+)\]", target)
            if not names:
                raise ValueError(f"{where}: unparsed uncertainty: {text}")
            for name in names:
                uncertainty[(name, match.group(1))] = float(match.group(2))
            continue
        match = re.match(r"set_timing_derate -(early|late)\s+-cell_delay\s+([0-9.]+)$", text)
        if match:
            derates[match.group(1)] = float(match.group(2))
            continue
        if text.startswith(("set_input_delay", "set_output_delay")):
            match = re.match(r"set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+([0-9.]+)\s+(.*)$", text)
            if not match or match.group(2) not in clock_variables:
                raise ValueError(f"{where}: unparsed port delay: {text}")
            target = match.group(5).strip()
            patterns = port_variables.get(target[1:]) if target.startswith("$") else braced(target)
            if not patterns:
                raise ValueError(f"{where}: unparsed ports: {target}")
            for pattern in patterns:
                delays.append((match.group(1), clock_variables[match.group(2)], match.group(3), float(match.group(4)), pattern))
    if not clocks or not delays:
        raise ValueError(f"{path}: no clocks or no port delays")
    for name in clocks:
        for kind in ("setup", "hold"):
            if (name, kind) not in uncertainty:
                raise ValueError(f"{path}: no {kind} uncertainty on {name}")
    if set(derates) != {"early", "late"}:
        raise ValueError(f"{path}: cell delay derates {derates}, not early and late")
    return {"clocks": clocks, "uncertainty": uncertainty, "derates": derates, "delays": delays}


def port_delays(sdc, name, direction):
    found = {}
    for kind, clock, bound, value, pattern in sdc["delays"]:
        if kind == direction and glob_pattern(pattern).match(name):
            found.setdefault("clock", clock)
            if found["clock"] != clock:
                raise ValueError(f"{name}: delays on {found['clock']} and {clock}")
            found[bound] = value
    return found if "max" in found and "min" in found else None


# ==============================================================================
# Sign-off configuration
# ==============================================================================

def read_configuration(path, mode):
    data = tomllib.load(open(path, "rb"))
    entries = list(data.get("timing", {}).get("port", []))
    for include in ([data["include"]] if isinstance(data.get("include"), str) else data.get("include", [])):
        entries += tomllib.load(open(include, "rb")).get("timing", {}).get("port", [])
    entries = [entry for entry in entries if mode in entry.get("modes", [mode])]
    load = next((entry["load_ff"] for entry in entries if entry["name"] == "*" and "load_ff" in entry), None)
    if load is None:
        raise ValueError(f"{path}: no load_ff on the '*' port entry")
    budgets = [entry for entry in entries if "input_ns" in entry or "output_ns" in entry]
    return budgets, load


def read_clock_report(path):
    means = {}
    for line in open(path):
        match = re.match(r"(\w+)\s+\S+\s+registers\s+\d+\s+mean\s+(-?[0-9.]+) ps", line)
        if match:
            if match.group(1) in means:
                raise ValueError(f"{path}: {match.group(1)} twice")
            means[match.group(1)] = float(match.group(2))
    if not means:
        raise ValueError(f"{path}: no clock arrivals")
    return means


# ==============================================================================
# Port timing
# ==============================================================================

def worst(tables, names, point, pick):
    values = [tables[name].at(point) for name in names if name in tables]
    if not values:
        raise ValueError(f"no {' or '.join(names)} table")
    return pick(values)


# Setup and hold figures of one port, in ps, from the mean register arrival
def port_timing(pin, clock, delays, sdc, mean, transition, load):
    period = sdc["clocks"][clock]
    setup_uncertainty = sdc["uncertainty"][(clock, "setup")]
    hold_uncertainty = sdc["uncertainty"][(clock, "hold")]
    point = {"related_pin_transition": transition, "constrained_pin_transition": transition,
             "input_net_transition": transition, "total_output_net_capacitance": pin["capacitance"] + load}
    arcs = [arc for arc in pin["arcs"] if arc[0] == clock]
    budget = period - setup_uncertainty - delays["max"]
    if pin["direction"] == "input":
        setup = [arc[3] for arc in arcs if arc[1] == "setup_rising"]
        hold = [arc[3] for arc in arcs if arc[1] == "hold_rising"]
        if len(setup) != 1 or len(hold) != 1:
            raise ValueError(f"{len(setup)} setup and {len(hold)} hold arcs to {clock}")
        take = worst(setup[0], ("rise_constraint", "fall_constraint"), point, max) + mean
        need = worst(hold[0], ("rise_constraint", "fall_constraint"), point, max) - mean + hold_uncertainty
        hold_margin = delays["min"] - need
    else:
        late = [arc[3] for arc in arcs if arc[1] == "rising_edge" and not arc[2]]
        early = [arc[3] for arc in arcs if arc[1] == "rising_edge" and arc[2]]
        if len(late) != 1 or len(early) != 1:
            raise ValueError(f"{len(late)} late and {len(early)} early clock-to-output arcs from {clock}")
        take = worst(late[0], ("cell_rise", "cell_fall"), point, max) * sdc["derates"]["late"] - mean
        earliest = worst(early[0], ("cell_rise", "cell_fall"), point, min) * sdc["derates"]["early"] - mean
        hold_margin = earliest - hold_uncertainty + delays["min"]
    return {"period": period, "budget": budget, "take": take, "setup": budget - take, "hold": hold_margin}


def group_of(name, budgets):
    for entry in budgets:
        if entry["name"] != "*" and glob_pattern(entry["name"]).match(name):
            return entry["name"]
    return None


# The SDC's port delays against the configuration: -max at least its
# second figure, -min at most its first
def check_configuration(name, direction, delays, budgets):
    faults = []
    key = direction + "_ns"
    for entry in budgets:
        if key in entry and glob_pattern(entry["name"]).match(name):
            least, most = (1000.0 * value for value in entry[key])
            if delays["max"] < most - 1e-6:
                faults.append(f"{name}: {direction} delay {delays['max']:.0f} ps, under the budget's {most:.0f} ps ({entry['name']})")
            if delays["min"] > least + 1e-6:
                faults.append(f"{name}: minimum {direction} delay {delays['min']:.0f} ps, over {least:.0f} ps ({entry['name']})")
    return faults


# ==============================================================================
# Report
# ==============================================================================

HEADINGS = ("Ports", "Dir", "Clock", "Corner", "Period", "Budget", "Takes", "Setup margin", "Hold margin", "Worst port")


def write_rst(path, rows, arguments):
    lines = [
        ".. " + "=" * 76,
        ".. " + os.path.basename(path),
        ".. Port budgets against the timing models",
        ".. " + "=" * 76,
        "",
        ".. Generated by make views-commit (scripts/views_budget.py) from the",
        ".. timing models and constraints/func.sdc; not to be edited.",
        "",
        arguments.title,
        "-" * len(arguments.title),
        "",
        "Each group of ports of the functional mode is timed at each corner against",
        "the budget that ``constraints/func.sdc`` leaves the block. The figures were",
        f"made by ``make views-commit`` from the views of commit {arguments.commit}.",
        "All times are in ps and count from the mean clock arrival at the block's",
        "registers, as the port delays do in sign-off.",
        "",
        "The budget is the period less the setup uncertainty and the outside delay.",
        "An input takes its setup constraint plus the mean arrival, and an output",
        "takes its clock-to-output less the mean arrival. The model's delay arcs",
        "carry no derate, so its clock-to-output figures are scaled by the cell",
        f"derates of the constraints ({arguments.late:.2f} late, {arguments.early:.2f} early), as a top with",
        "the same derates will time them. The hold margin of an input is the outside",
        "minimum delay less the hold uncertainty and the hold constraint seen from",
        "the mean arrival. For an output it is the earliest change after the mean",
        "arrival less the hold uncertainty. The tables are read at",
        f"{arguments.transition:g} ps on clock and data pins and at each output's own capacitance plus",
        f"the {arguments.load:g} fF load. A group passes where both margins are 0 or more at every",
        "corner.",
        "",
        "The table below gives the worst port of each group, with the group's port",
        "count beside its name.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    lines.append("   * - " + "\n     - ".join(HEADINGS))
    for row in rows:
        lines.append("   * - " + "\n     - ".join(str(value) for value in row))
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the timing models and clock reports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--clocks", help="folder of the clock reports, if not the views folder")
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition, ps")
    parser.add_argument("--rst", help="write the table as reStructuredText")
    parser.add_argument("--title", default="5.1 Port timing of the models", help="section title of the table")
    arguments = parser.parse_args()

    sdc = read_sdc(arguments.sdc)
    arguments.commit = "unknown"
    manifest = os.path.join(arguments.clocks or arguments.views, "manifest.tsv")
    if os.path.exists(manifest):
        for line in open(manifest):
            match = re.match(r"# commit ([0-9a-f]{12})[0-9a-f]*( with uncommitted changes)?", line)
            if match:
                arguments.commit = match.group(1) + (match.group(2) or "")
    budgets, arguments.load = read_configuration(arguments.config, "func")
    arguments.early = sdc["derates"]["early"]
    arguments.late = sdc["derates"]["late"]

    faults = []
    checks = 0
    groups = {}
    unread = {}
    for corner in CORNERS:
        model = os.path.join(arguments.views, f"{arguments.top}_{corner}.lib")
        report = os.path.join(arguments.clocks or arguments.views, f"{arguments.top}_{corner}_clocks.rpt")
        pins = model_pins(model)
        means = read_clock_report(report)
        checked = 0
        for name, pin in sorted(pins.items()):
            if pin["direction"] not in ("input", "output"):
                continue
            group = group_of(name, budgets)
            delays = port_delays(sdc, name, pin["direction"])
            if group is None or delays is None:
                continue
            if corner == CORNERS[0]:
                faults += check_configuration(name, pin["direction"], delays, budgets)
                checks += 1
            clock = delays["clock"]
            if not pin["arcs"]:
                unread.setdefault(corner, []).append(name)
                continue
            try:
                timing = port_timing(pin, clock, delays, sdc, means[clock], arguments.transition, arguments.load)
            except (KeyError, ValueError) as error:
                raise ValueError(f"{model}: {name}: {error}")
            checked += 1
            key = (group, pin["direction"], clock, corner)
            entry = groups.setdefault(key, {"ports": 0, "timing": timing, "worst": name, "hold": timing["hold"]})
            entry["ports"] += 1
            if timing["setup"] < entry["timing"]["setup"]:
                entry["timing"] = timing
                entry["worst"] = name
            entry["hold"] = min(entry["hold"], timing["hold"])
        if not checked:
            raise ValueError(f"{model}: no port with a budget")

    rows = []
    order = {corner: index for index, corner in enumerate(CORNERS)}
    for (group, direction, clock, corner), entry in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], item[0][2], order[item[0][3]])):
        timing = entry["timing"]
        rows.append((f"``{group}`` ({entry['ports']})", "in" if direction == "input" else "out", clock, corner,
                     f"{timing['period']:.0f}", f"{timing['budget']:.1f}", f"{timing['take']:.1f}",
                     f"{timing['setup']:.1f}", f"{entry['hold']:.1f}", f"``{entry['worst']}``"))
        if timing["setup"] < 0:
            faults.append(f"{group} {direction} at {corner}: takes {timing['take']:.1f} ps of a {timing['budget']:.1f} ps budget ({entry['worst']})")
        if entry["hold"] < 0:
            faults.append(f"{group} {direction} at {corner}: hold margin {entry['hold']:.1f} ps")

    widths = [max(len(HEADINGS[column]), *(len(str(row[column]).strip("`")) for row in rows)) for column in range(len(HEADINGS))]
    print("  ".join(heading.ljust(width) for heading, width in zip(HEADINGS, widths)))
    for row in rows:
        print("  ".join(str(value).replace("``", "").ljust(width) for value, width in zip(row, widths)))
    if arguments.rst:
        write_rst(arguments.rst, rows, arguments)

    for corner, names in unread.items():
        print(f"note: {corner}: {len(names)} ports without arcs: {' '.join(names)}")
    for fault in faults:
        print("FAIL " + fault)
    checks += 2 * len(rows)
    print("%d passed, %d failed" % (checks - len(faults), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
        print(f"FAIL views budget check cannot run: {error}")
        sys.exit(2)
