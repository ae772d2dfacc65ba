#!/usr/bin/env python3
# ==============================================================================
# eco_nets.py
# Rerouted nets of an ECO by cause
# ==============================================================================

import argparse
import re
import sys


# ==============================================================================
# DEF reading
# ==============================================================================

def statements(text, section):
    """Statements of one DEF section, split at their semicolons"""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    body = match.group(1)
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def read_def(path):
    """Cells with master and place, and nets with their pins and wiring"""
    text = open(path).read()
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[1]] = (words[2], place.groups()[1:] if place else None)
    nets = {}
    for statement in statements(text, "NETS"):
        words = statement.split(None, 2)
        name = words[1]
        rest = words[2] if len(words) > 2 else ""
        head, _, routing = rest.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
        routing = " ".join(routing.split())
        nets[name] = (pins, routing)
    return cells, nets


def pin_state(cells, pins):
    """Pins of a net with the masters and places of their cells"""
    state = []
    for cell, pin in pins:
        if cell == "PIN":
            state.append((cell, pin))
        else:
            state.append((cell, pin) + (cells.get(cell, ("missing", None)),))
    return tuple(state)


# ==============================================================================
# Comparison
# ==============================================================================

def changed_pins(before, after):
    """Nets whose pins, or their cells' masters or places, differ"""
    cells_before, nets_before = before
    cells_after, nets_after = after
    names = set()
    for name, (pins, _) in nets_after.items():
        if name not in nets_before:
            names.add(name)
        elif pin_state(cells_before, nets_before[name][0]) != pin_state(cells_after, pins):
            names.add(name)
    for name in nets_before:
        if name not in nets_after:
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF after each ECO stage that may change pins, in order")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--output", help="table of rerouted nets and their cause")
    parser.add_argument("--allow-unchanged", action="store_true",
                        help="list nets rerouted with no pin change without failing")
    arguments = parser.parse_args()

    start = read_def(arguments.start)
    final = read_def(arguments.final)
    stages = []
    for entry in arguments.stage:
        name, _, path = entry.partition("=")
        stages.append((name, read_def(path)))

    # Cause of a pin change: the first stage that made it, and every stage
    # that made one
    cause = {}
    by_stage = {}
    previous = start
    for name, layout in stages + [("final", final)]:
        by_stage[name] = changed_pins(previous, layout)
        for net in by_stage[name]:
            cause.setdefault(net, name)
        previous = layout

    rerouted = {}
    for name, (_, routing) in final[1].items():
        if name not in start[1]:
            if routing:
                rerouted[name] = cause.get(name, "new net")
        elif routing != start[1][name][1]:
            rerouted[name] = cause.get(name, "no pin change")
    unrouted = sorted(name for name, (pins, routing) in final[1].items() if len(pins) > 1 and not routing
                      and start[1].get(name, ((), ""))[1])

    counts = {}
    for reason in rerouted.values():
        counts[reason] = counts.get(reason, 0) + 1
    pins_changed = sum(1 for net in cause if net in final[1])
    print(f"eco nets: {len(rerouted)} nets rerouted of {len(final[1])}, {pins_changed} with changed pins")
    for reason in [name for name, _ in stages] + ["final", "new net", "no pin change"]:
        if reason in counts:
            print(f"eco nets: {counts[reason]:6d} rerouted, pins first changed by {reason}"
                  if reason not in ("new net", "no pin change") else
                  f"eco nets: {counts[reason]:6d} rerouted, {reason}")
    for name, nets in by_stage.items():
        if nets:
            again = sum(1 for net in nets if net in rerouted and cause[net] != name)
            print(f"eco nets: {sum(1 for net in nets if net in rerouted):6d} rerouted nets had pins changed by {name}, "
                  f"{again} of them also by an earlier stage")
    if arguments.output:
        with open(arguments.output, "w") as table:
            for name in sorted(rerouted):
                table.write(f"{name}\t{rerouted[name]}\n")

    failures = []
    if counts.get("no pin change") and not arguments.allow_unchanged:
        examples = sorted(name for name, reason in rerouted.items() if reason == "no pin change")[:5]
        failures.append(f"{counts['no pin change']} nets rerouted with no pin change, such as {examples}")
    if unrouted:
        failures.append(f"{len(unrouted)} released nets lost their wires, such as {unrouted[:5]}")
    if failures:
        for failure in failures:
            print(f"eco nets: FAIL {failure}")
        return 1
    print("eco nets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
