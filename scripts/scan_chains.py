#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Scan chain map traced from a gate-level netlist
# ==============================================================================

import argparse
import re
import sys

CHAIN_COUNT = 16
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_GATE = re.compile(r"^scan_out_gate_\d+$")
SCAN_FLOP = re.compile(r"^SDF")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cell = {}
        self.pins = {}
        self.loads = {}
        self.aliases = {}
        text = open(path).read()
        body = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S)
        if body is None:
            raise ValueError(f"{path}: no module found")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            if statement.startswith("assign"):
                match = re.match(rf"assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|\d+'b[01])$", statement, re.S)
                if match is None:
                    raise ValueError(f"unparsed statement: {statement[:120]}")
                self.aliases.setdefault(clean(match.group(2)), []).append(clean(match.group(1)))
                continue
            match = re.match(rf"(\w+)\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
            if match is None:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            master, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({IDENTIFIER}|\d+'b[01]|\{{[^}}]*\}})?\s*\)", connections):
                pins[pin] = clean(net) if net and not net.startswith("{") else None
            if len(re.findall(r"\.\w+\s*\(", connections)) != len(pins):
                raise ValueError(f"unparsed connections of {instance}")
            self.cell[instance] = master
            self.pins[instance] = pins
            for pin, net in pins.items():
                if net is not None and pin in ("A", "SI"):
                    self.loads.setdefault(net, []).append((instance, pin))

    # Scan inputs and chain outputs behind a net, through repeaters and
    # assignments, each with the number of inversions on the way
    def reach(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.match(r"scan_out\[(\d+)\]$", current)
            if port:
                found.append(("port", int(port.group(1)), inversions))
            for alias in self.aliases.get(current, []):
                stack.append((alias, inversions))
            for instance, pin in self.loads.get(current, []):
                master = self.cell[instance]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, inversions))
                elif pin == "A" and (REPEATER.match(master) or OUTPUT_GATE.match(instance)):
                    output = self.pins[instance].get("Y")
                    if output is not None:
                        stack.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def trace(netlist, chain):
    net = f"scan_in[{chain}]"
    inversions = 0
    flops = []
    visited = set()
    while True:
        found = netlist.reach(net)
        flops_found = [item for item in found if item[0] == "flop"]
        ports_found = [item for item in found if item[0] == "port"]
        if len(flops_found) == 1 and not ports_found:
            _, instance, count = flops_found[0]
            if instance in visited:
                return flops, inversions, f"loops back to {instance}"
            visited.add(instance)
            flops.append(instance)
            inversions += count + 1
            net = netlist.pins[instance].get("QN")
            if net is None:
                return flops, inversions, f"{instance} has no QN net"
            continue
        if len(ports_found) == 1 and not flops_found:
            _, index, count = ports_found[0]
            if index != chain:
                return flops, inversions, f"ends at scan_out[{index}]"
            return flops, inversions + count, None
        if not found:
            return flops, inversions, f"stops at net {net} after {len(flops)} flops"
        return flops, inversions, f"forks at net {net} after {len(flops)} flops"


def read_report(path):
    chains = {}
    for line in open(path):
        if not line.strip():
            continue
        match = re.match(r"^(\w+)\s+chain\s+(\d+)\s+(\d+)\s+flops\s*$", line)
        if match is None:
            raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
        chains[int(match.group(2))] = (match.group(1), int(match.group(3)))
    missing = sorted(set(range(CHAIN_COUNT)) - set(chains))
    if missing:
        raise ValueError(f"{path}: no entry for chains {missing}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitching step")
    parser.add_argument("--map", required=True, help="chain map to write")
    parser.add_argument("--plusargs", required=True, help="simulator arguments to write")
    arguments = parser.parse_args()

    try:
        planned = read_report(arguments.report)
        netlist = Netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"scan chains: {error}")

    # A chain that cannot be traced keeps the length of the report and the
    # inversion of its flops alone, so that the simulation still runs on it.
    failures = 0
    rows = []
    plusargs = []
    for chain in range(CHAIN_COUNT):
        clock, length = planned[chain]
        flops, inversions, problem = trace(netlist, chain)
        if problem is None and len(flops) != length:
            problem = f"holds {len(flops)} flops, the report {length}"
        if problem is None:
            invert = inversions % 2
            state = "traced"
        else:
            invert = length % 2
            state = "broken"
            failures += 1
            print(f"scan chains: chain {chain} {problem}")
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        rows.append(f"{chain:5d}  {clock:<10} {length:6d} {invert:6d}  {state:<7} {first}  {last}")
        plusargs.append(f"+chain_length_{chain}={length} +chain_invert_{chain}={invert}")

    with open(arguments.map, "w") as handle:
        handle.write("chain  clock      length invert  state   first  last\n")
        handle.write("\n".join(rows) + "\n")
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print(f"scan chains: {CHAIN_COUNT - failures} of {CHAIN_COUNT} chains traced, "
          f"{sum(planned[chain][1] for chain in planned)} flops")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
