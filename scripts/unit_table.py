#!/usr/bin/env python3
# ==============================================================================
# unit_table.py
# Cells, registers and area of each unit
# ==============================================================================

import argparse
import collections
import re
import sys
import textwrap

HEADER = re.compile(r"^=== (.+) ===$")
COUNT = re.compile(r"^(\d+)\s+(-|[\d.]+)\s+(\S.*)$")
CHIP_AREA = re.compile(r"^Chip area for (top )?module '\\?(.+)': ([\d.]+)$")
SEQUENTIAL = re.compile(r"^of which used for sequential elements: ")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
TOTALS = "design hierarchy"
BANNER_RULE = ".. " + "=" * 76


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = None
        self.area = None
        self.types = {}
        self.submodules = collections.Counter()

    def cell_count(self):
        return sum(count for name, (count, _) in self.types.items() if STANDARD_CELL.search(name))

    def cell_area(self):
        return sum(area for name, (_, area) in self.types.items() if STANDARD_CELL.search(name))

    def macros(self):
        return {name: value for name, value in self.types.items() if not STANDARD_CELL.search(name)}


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def read_report(path):
    modules = {}
    module = None
    in_submodules = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        header = HEADER.match(text)
        if header:
            module = Module(header.group(1))
            modules[module.name] = module
            in_submodules = False
            continue
        if module is None:
            raise ValueError(f"{path}:{number}: line before the first module")
        chip_area = CHIP_AREA.match(text)
        if chip_area:
            owner = TOTALS if chip_area.group(1) else chip_area.group(2)
            if owner != module.name:
                raise ValueError(f"{path}:{number}: area of {chip_area.group(2)} under {module.name}")
            module.area = float(chip_area.group(3))
            continue
        if SEQUENTIAL.match(text):
            continue
        count = COUNT.match(text)
        if count is None:
            raise ValueError(f"{path}:{number}: unparsed line: {text}")
        number_of, area, name = int(count.group(1)), count.group(2), count.group(3)
        if name in ("ports", "port bits"):
            continue
        if name == "cells":
            module.cells = number_of
        elif name == "submodules":
            in_submodules = True
        elif in_submodules and area == "-":
            module.submodules[name] += number_of
        elif area != "-":
            module.types[name] = (number_of, float(area))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {text}")
    for module in modules.values():
        if module.cells is None:
            raise ValueError(f"{path}: module {module.name} has no cell count")
        if module.name != TOTALS and module.cells != sum(count for count, _ in module.types.values()):
            raise ValueError(f"{path}: cells of {module.name} do not add up to {module.cells}")
    return modules


def read_instances(path, top, names):
    text = open(path).read()
    start = re.search(rf"^module {re.escape(top)}\(", text, re.M)
    if start is None:
        raise ValueError(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = {}
    for module, instance in re.findall(r"^\s+(\S+)\s+\\?(\S+)\s*\($", body, re.M):
        if module in names:
            instances[instance] = module
    return instances


def read_registers(path):
    registers = collections.Counter()
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            if fields[1] == "kept":
                registers[fields[0].split(".")[0] if "." in fields[0] else ""] += 1
            elif fields[1] != "removed":
                raise ValueError(f"{path}:{number}: unknown fate {fields[1]}")
    return registers


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def base_name(module):
    return module.split("$")[0]


def build_rows(modules, instances, registers, top):
    groups = collections.defaultdict(list)
    for instance, module in sorted(instances.items()):
        groups[base_name(module)].append(instance)

    rows = []
    for base, members in groups.items():
        cells = sum(modules[instances[name]].cell_count() for name in members)
        area = sum(modules[instances[name]].cell_area() for name in members)
        macros = collections.Counter()
        for name in members:
            for macro, (count, _) in modules[instances[name]].macros().items():
                macros[macro] += count
        flops = sum(registers.pop(name, 0) for name in members)
        rows.append((members, base, cells, flops, area, macros))
    rows.sort(key=lambda row: (-row[2], row[1]))

    top_module = modules[top]
    if top_module.macros():
        raise ValueError(f"macros at the top level: {', '.join(top_module.macros())}")
    rows.append(([], top, top_module.cell_count(), registers.pop("", 0), top_module.cell_area(), {}))
    if registers:
        raise ValueError(f"registers outside every unit: {dict(registers)}")
    return rows


def unit_label(members):
    if not members:
        return "Top level"
    return ", ".join(f"``{name}``" for name in members)


def write_table(output, arguments, flat, units, rows):
    flat_top = flat[arguments.top]
    totals = units[TOTALS]
    kept_cells = sum(row[2] for row in rows)
    kept_area = sum(row[4] for row in rows)
    flat_registers = sum(row[3] for row in rows)
    macros = collections.Counter()
    macro_area = 0.0
    for name, (count, area) in flat_top.macros().items():
        macros[name] += count
        macro_area += area
    if kept_cells + sum(macros.values()) != totals.cells:
        raise ValueError(f"units add up to {kept_cells} cells and {sum(macros.values())} macros, "
                         f"against {totals.cells} in the kept build")

    difference = kept_cells - flat_top.cell_count()
    method = (
        "The sizes of the units are given in the table below. Registers are counted by instance "
        "name in the register record of the flat build, whose netlist goes to the layout. Its "
        "report by module holds the top alone, because the design is flattened, so the cells and "
        "area of each unit come from a second synthesis of the same RTL and constraints that keeps "
        f"every unit as a module. That build counts {kept_cells:,} cells, {abs(difference):,} "
        f"{'more' if difference >= 0 else 'fewer'} than the flat one, because no logic is shared "
        "across a unit's border. Areas are those of the slow-corner Liberty views, in um2."
    )
    lines = [
        BANNER_RULE,
        ".. plan_units.rst",
        ".. Unit sizes, generated by scripts/unit_table.py",
        BANNER_RULE,
        "",
        ".. Written by make unit-table from the synthesis reports. Do not edit.",
        "",
        textwrap.fill(method, 78),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Units",
        "     - Module",
        "     - Cells",
        "     - Registers",
        "     - Area",
        "     - Macros",
    ]
    for members, module, cells, flops, area, unit_macros in rows:
        macro_text = ", ".join(f"{count} ``{name}``" for name, count in sorted(unit_macros.items())) or "\\-"
        lines += [
            f"   * - {unit_label(members)}",
            f"     - ``{module}``",
            f"     - {cells:,}",
            f"     - {flops:,}",
            f"     - {area:,.1f}",
            f"     - {macro_text}",
        ]
    lines += [
        "   * - All units, kept build",
        "     - \\-",
        f"     - {kept_cells:,}",
        f"     - {flat_registers:,}",
        f"     - {kept_area:,.1f}",
        f"     - {sum(macros.values())}",
        "   * - Flat build",
        "     - \\-",
        f"     - {flat_top.cell_count():,}",
        f"     - {flat_registers:,}",
        f"     - {flat_top.cell_area():,.1f}",
        f"     - {sum(macros.values())}",
        "",
        textwrap.fill(f"The macros add {macro_area:,.1f} um2 in their Liberty "
                      f"views, so the flat build counts {flat_top.cells:,} cells and "
                      f"{flat_top.area:,.1f} um2 with them.", 78),
        "",
    ]
    output.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="report by module of the flat build")
    parser.add_argument("--units", required=True, help="report by module of the build with units kept")
    parser.add_argument("--netlist", required=True, help="netlist of the build with units kept")
    parser.add_argument("--registers", required=True, help="register record of the flat build")
    parser.add_argument("--top", default="chonburi_sch")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        flat = read_report(arguments.flat)
        if list(flat) != [arguments.top]:
            raise ValueError(f"{arguments.flat}: expected {arguments.top} alone, found {', '.join(flat)}")
        units = read_report(arguments.units)
        for name in (arguments.top, TOTALS):
            if name not in units:
                raise ValueError(f"{arguments.units}: no section {name}")
        instances = read_instances(arguments.netlist, arguments.top, set(units))
        missing = set(units[arguments.top].submodules) - set(instances.values())
        if missing or len(instances) != sum(units[arguments.top].submodules.values()):
            raise ValueError(f"{arguments.netlist}: instances do not match the report's submodules")
        rows = build_rows(units, instances, read_registers(arguments.registers), arguments.top)
        with open(arguments.output, "w") as output:
            write_table(output, arguments, flat, units, rows)
    except (OSError, ValueError) as error:
        sys.exit(f"unit table: {error}")
    print(f"unit table: {len(rows)} rows written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
