#!/usr/bin/env python3
# ==============================================================================
# wire_rc.py
# Wire values fitted to extraction, and their check
# ==============================================================================

import argparse
import os
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LONG_NET_UM = 20.0
CAP_TOLERANCE = 0.10
CAP_SHARE = 0.90
DELAY_TOLERANCE = 0.05


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Total capacitance in fF and summed resistance in ohm of every net
def read_spef(path):
    cap_units = {"FF": 1.0, "PF": 1000.0}
    res_units = {"OHM": 1.0, "KOHM": 1000.0}
    names = {}
    nets = {}
    cap_unit = None
    res_unit = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                if section == "map":
                    parts = line.split(None, 1)
                    if len(parts) == 2 and parts[0][1:].isdigit():
                        names[parts[0]] = parts[1].strip()
                        continue
                    section = None
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    if cap_unit is None or res_unit is None:
                        raise ValueError(f"{path}: no units ahead of the nets")
                    parts = line.split()
                    current = names.get(parts[1], parts[1])
                    nets[current] = [float(parts[2]) * cap_unit, 0.0]
                    section = None
                elif word == "*RES":
                    section = "res"
                elif word in ("*CONN", "*CAP", "*END"):
                    section = None
                elif word == "*NAME_MAP":
                    section = "map"
                elif word == "*C_UNIT":
                    parts = line.split()
                    cap_unit = float(parts[1]) * cap_units[parts[2].upper()]
                elif word == "*R_UNIT":
                    parts = line.split()
                    res_unit = float(parts[1]) * res_units[parts[2].upper()]
                continue
            if section == "res" and current is not None:
                parts = line.split()
                if len(parts) != 4:
                    raise ValueError(f"{path}: unparsed resistor: {line.strip()}")
                nets[current][1] += float(parts[3]) * res_unit
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


# Name, type, routed length in um and pin capacitance in fF of every net
def read_nets(path):
    nets = {}
    for line in open(path):
        parts = line.split()
        if len(parts) != 4:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        nets[parts[0]] = (parts[1], float(parts[2]), float(parts[3]))
    return nets


# Layer values of a Tcl file of set_layer_rc and set_wire_rc lines
def read_values(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


def share(values, tolerance):
    return float(numpy.mean(numpy.abs(values - 1.0) <= tolerance)) if len(values) else 0.0


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

# Layer values that bring the most long nets within the tolerance, from a
# least-squares start on the relative error, one layer at a time
def fit_capacitance(lengths, extracted):
    rows = lengths / extracted[:, None]
    values, *_ = numpy.linalg.lstsq(rows, numpy.ones(len(extracted)), rcond=None)
    best = share(rows @ values, CAP_TOLERANCE)
    steps = numpy.linspace(0.85, 1.15, 61)
    for _ in range(4):
        for layer in range(len(values)):
            for step in steps:
                trial = values.copy()
                trial[layer] *= step
                score = share(rows @ trial, CAP_TOLERANCE)
                if score > best:
                    best = score
                    values = trial
    return values


def fit_resistance(lengths, vias, extracted):
    rows = lengths / extracted[:, None]
    values, *_ = numpy.linalg.lstsq(rows, 1.0 - vias / extracted, rcond=None)
    return values / 1000.0


def fit(arguments):
    folder = arguments.estimates
    nets = read_nets(os.path.join(folder, "nets.txt"))
    extracted = read_spef(os.path.join(folder, "extracted.spef"))
    per_layer = {layer: read_spef(os.path.join(folder, f"layer_{layer}.spef")) for layer in LAYERS}
    vias = read_spef(os.path.join(folder, "vias.spef"))
    placement = read_spef(os.path.join(folder, "placement.spef"))
    kit = read_values(arguments.kit)
    missing = [layer for layer in LAYERS if layer not in kit]
    if missing:
        raise ValueError(f"{arguments.kit}: no values for {missing}")

    names = [name for name in nets if name in extracted and name in vias
             and all(name in per_layer[layer] for layer in LAYERS)]
    clock = numpy.array([nets[name][0] == "CLOCK" for name in names])
    routed = numpy.array([nets[name][1] for name in names])
    cap = numpy.array([extracted[name][0] for name in names])
    res = numpy.array([extracted[name][1] for name in names])
    cap_lengths = numpy.array([[per_layer[layer][name][0] for layer in LAYERS] for name in names])
    res_lengths = numpy.array([[per_layer[layer][name][1] / 1000.0 for layer in LAYERS] for name in names])
    via_res = numpy.array([vias[name][1] for name in names])

    # M1 carries pin access alone, which no global route reaches, so it
    # keeps the kit's values. Clock nets run on a wider rule and are left
    # to the clock setting.
    long_nets = routed > LONG_NET_UM
    signal = long_nets & ~clock
    if signal.sum() < 1000:
        raise ValueError(f"only {signal.sum()} long signal nets to fit on")
    fitted_cap = fit_capacitance(cap_lengths[signal][:, 1:], cap[signal])
    fitted_res = fit_resistance(res_lengths[signal][:, 1:], via_res[signal], res[signal])
    if (fitted_cap <= 0).any() or (fitted_res <= 0).any():
        raise ValueError("a layer value came out at zero or below")
    cap_values = numpy.concatenate([[kit["M1"][1]], fitted_cap])
    res_values = numpy.concatenate([[kit["M1"][0]], fitted_res])

    # Placement estimates take one value for signal nets and one for clocks
    wire = {}
    for kind, selected in (("signal", signal), ("clock", long_nets & clock)):
        chosen = [name for name, keep in zip(names, selected) if keep and name in placement]
        steiner_cap = numpy.array([placement[name][0] for name in chosen])
        steiner_res = numpy.array([placement[name][1] / 1000.0 for name in chosen])
        cap_chosen = numpy.array([extracted[name][0] for name in chosen])
        res_chosen = numpy.array([extracted[name][1] for name in chosen])
        wire[kind] = (float(numpy.median(res_chosen / steiner_res) / 1000.0),
                      float(numpy.median(cap_chosen / steiner_cap)), len(chosen))

    # Before and after on every long net
    kit_cap = numpy.array([kit[layer][1] for layer in LAYERS])
    kit_res = numpy.array([kit[layer][0] for layer in LAYERS])
    figures = {}
    for label, cap_set, res_set in (("kit", kit_cap, kit_res), ("fitted", cap_values, res_values)):
        estimate_cap = cap_lengths @ cap_set
        estimate_res = res_lengths @ res_set * 1000.0 + via_res
        figures[label] = (share(estimate_cap[long_nets] / cap[long_nets], CAP_TOLERANCE),
                          share(estimate_res[long_nets] / res[long_nets], CAP_TOLERANCE))

    lines = [
        "# " + "=" * 78,
        "# layer_rc.tcl",
        "# Wire values fitted to the routed block",
        "# " + "=" * 78,
        "",
        "# Generated by scripts/wire_rc.py (make layer-rc), which overwrites it,",
        f"# from the estimates and the extraction of {arguments.layout}.",
        f"# Long nets (over {LONG_NET_UM:.0f} um) with capacitance within {CAP_TOLERANCE:.0%}: "
        f"{figures['kit'][0]:.1%} with the kit's values, {figures['fitted'][0]:.1%} with these.",
        "",
        "# Layers, in kohm/um and fF/um. M1 keeps the kit's values because no",
        "# global route uses it.",
    ]
    for index, layer in enumerate(LAYERS):
        lines.append(f"set_layer_rc -layer {layer} -resistance {res_values[index]:.5e} -capacitance {cap_values[index]:.5e}")
    lines += ["", "# Placement estimates"]
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind:<6} -resistance {wire[kind][0]:.5e} -capacitance {wire[kind][1]:.5e}")
    lines += ["", "# Vias, M8 and M9 as the kit gives them"]
    for line in open(arguments.kit):
        if re.match(r"\s*set_layer_rc\s+-(via\s|layer\s+M[89]\b)", line):
            lines.append(line.rstrip())
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"wire rc: fitted on {signal.sum()} long signal nets of {len(names)}")
    print(f"wire rc: {'layer':<6} {'kit R':>10} {'fitted R':>10} {'kit C':>10} {'fitted C':>10}")
    for index, layer in enumerate(LAYERS):
        print(f"wire rc: {layer:<6} {kit_res[index]:10.5f} {res_values[index]:10.5f} "
              f"{kit_cap[index]:10.5f} {cap_values[index]:10.5f}")
    for kind in ("signal", "clock"):
        print(f"wire rc: placement {kind:<6} R {wire[kind][0]:.5f}  C {wire[kind][1]:.5f}  ({wire[kind][2]} nets)")
    for label in ("kit", "fitted"):
        print(f"wire rc: {label:<6} values: long nets within {CAP_TOLERANCE:.0%}, "
              f"capacitance {figures[label][0]:.1%}, resistance {figures[label][1]:.1%}")
    print(f"wire rc: written {arguments.output}")


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Routed length in um of every net on each layer
def read_layers(path):
    layers = {}
    for line in open(path):
        parts = line.split()
        if len(parts) != len(LAYERS) + 1:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        layers[parts[0]] = [float(value) for value in parts[1:]]
    if not layers:
        raise ValueError(f"{path}: no nets")
    return layers


# The best that any per-layer estimate could reach: values fitted to the
# routed lengths on each layer, which no estimate before routing knows, so
# that what is left is the spread of capacitance per um within a layer
# (neighbours and coupling). Printed, not judged.
def ceiling(folder, nets, extracted, long_names):
    layers = read_layers(os.path.join(folder, "layers.txt"))
    for kind in ("SIGNAL", "CLOCK"):
        names = [name for name in long_names if nets[name][0] == kind and name in layers
                 and name in extracted and extracted[name][0] > 0]
        if len(names) < 50:
            print(f"wire rc: {kind.lower()} nets: {len(names)} long nets, too few to fit a ceiling on")
            continue
        lengths = numpy.array([layers[name] for name in names])
        cap = numpy.array([extracted[name][0] for name in names])
        used = lengths.sum(axis=0) > 0
        values = fit_capacitance(lengths[:, used], cap)
        best = share((lengths[:, used] / cap[:, None]) @ values, CAP_TOLERANCE)
        per_um = ", ".join(f"{layer} {value:.4f}" for layer, value in zip(numpy.array(LAYERS)[used], values))
        print(f"wire rc: {kind.lower()} nets: per-layer values fitted to the routed lengths bring "
              f"{best:.1%} of {len(names)} long nets within {CAP_TOLERANCE:.0%} (ceiling, not judged; "
              f"fF/um {per_um})")


def check(arguments):
    folder = arguments.estimates
    nets = read_nets(os.path.join(folder, "nets.txt"))
    estimated = read_spef(os.path.join(folder, "estimated.spef"))
    extracted = read_spef(os.path.join(folder, "extracted.spef"))
    failures = []

    long_names = [name for name, (_, length, _) in nets.items() if length > LONG_NET_UM]
    if not long_names:
        raise ValueError("no net is longer than the limit")
    unmatched = [name for name in long_names if name not in estimated or name not in extracted]
    ratios = numpy.array([estimated[name][0] / extracted[name][0] for name in long_names
                          if name in estimated and name in extracted and extracted[name][0] > 0])
    within = int(numpy.sum(numpy.abs(ratios - 1.0) <= CAP_TOLERANCE))
    cap_share = within / len(long_names)
    print(f"wire rc: {len(long_names)} nets over {LONG_NET_UM:.0f} um, {within} ({cap_share:.1%}) with "
          f"estimated capacitance within {CAP_TOLERANCE:.0%}, {len(unmatched)} without both values")
    print("wire rc: estimate over extraction, percentiles 5 25 50 75 95: "
          + " ".join(f"{value:.3f}" for value in numpy.percentile(ratios, [5, 25, 50, 75, 95])))
    for kind in ("SIGNAL", "CLOCK"):
        kind_ratios = numpy.array([estimated[name][0] / extracted[name][0] for name in long_names
                                   if nets[name][0] == kind and name in estimated and name in extracted
                                   and extracted[name][0] > 0])
        if len(kind_ratios):
            print(f"wire rc: {kind.lower()} nets over {LONG_NET_UM:.0f} um: {len(kind_ratios)}, median estimate "
                  f"over extraction {numpy.median(kind_ratios):.3f}, {share(kind_ratios, CAP_TOLERANCE):.1%} within")
    ceiling(folder, nets, extracted, long_names)
    loaded = numpy.array([(estimated[name][0] + nets[name][2]) / (extracted[name][0] + nets[name][2])
                          for name in long_names if name in estimated and name in extracted])
    print(f"wire rc: with the pin capacitance on both sides, {share(loaded, CAP_TOLERANCE):.1%} within "
          f"{CAP_TOLERANCE:.0%} (not judged)")
    if cap_share < CAP_SHARE:
        failures.append(f"capacitance within {CAP_TOLERANCE:.0%} on {cap_share:.1%} of long nets, "
                        f"{CAP_SHARE:.0%} needed")

    rows = [line.split() for line in open(os.path.join(folder, "paths.txt")) if line.strip()]
    if len(rows) != arguments.paths:
        failures.append(f"{len(rows)} paths timed, {arguments.paths} expected")
    errors = []
    unmatched_paths = 0
    for row in rows:
        if len(row) != 6:
            raise ValueError(f"paths.txt: unparsed line: {' '.join(row)}")
        if row[4] == "none":
            unmatched_paths += 1
            continue
        estimate, extraction = float(row[2]), float(row[4])
        errors.append((abs(estimate - extraction) / abs(extraction), row[0], row[1], estimate, extraction))
    errors.sort(reverse=True)
    outside = [error for error in errors if error[0] > DELAY_TOLERANCE]
    if errors:
        worst = errors[0]
        print(f"wire rc: {len(rows)} worst paths, {len(outside)} with estimated arrival off by more than "
              f"{DELAY_TOLERANCE:.0%}, {unmatched_paths} not found again; worst {worst[0]:.1%} "
              f"({worst[3]:.1f} ps against {worst[4]:.1f} ps to {worst[2]})")
    if outside or unmatched_paths or not errors:
        failures.append(f"{len(outside) + unmatched_paths} of {len(rows)} worst paths off by more than "
                        f"{DELAY_TOLERANCE:.0%}")

    for failure in failures:
        print(f"wire rc: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("wire rc: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fit_parser = commands.add_parser("fit")
    fit_parser.add_argument("--estimates", required=True, help="folder of the unit estimates")
    fit_parser.add_argument("--kit", required=True, help="the kit's layer values")
    fit_parser.add_argument("--layout", required=True, help="name of the routed layout, for the file")
    fit_parser.add_argument("--output", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--estimates", required=True, help="folder of the estimate and extraction")
    check_parser.add_argument("--paths", type=int, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "fit":
            fit(arguments)
        else:
            check(arguments)
    except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
        sys.exit(f"wire rc: {error}")


if __name__ == "__main__":
    main()
