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

    if arguments.scale_output:
        fit_forecast(folder, names, extracted, long_nets, clock, arguments.scale_output, arguments.layout)


# ------------------------------------------------------------------------------
# Extraction rules scaled for the forecast
# ------------------------------------------------------------------------------

# Factor of each layer from a Tcl file of ::estimate_scale lines
def read_scale(path):
    factors = {}
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"set\s+::estimate_scale\((M[0-9])\)\s+([0-9.eE+-]+)$", text)
        if match is None:
            raise ValueError(f"{path}: unparsed line: {text}")
        factors[match.group(1)] = float(match.group(2))
    missing = [layer for layer in LAYERS[1:] if layer not in factors]
    if missing:
        raise ValueError(f"{path}: no factor for {missing}")
    return factors


# The coupling and fringe columns of every capacitance table of a layer
# are multiplied by its factor. Resistance tables stay as they are.
def scale_rules(kit, factors, output):
    lines = open(kit).read().split("\n")
    factor = 1.0
    tables = 0
    scaled = []
    for line in lines:
        header = re.match(r"Metal\s+([0-9]+)\s+(\w+)", line)
        if header:
            layer = f"M{header.group(1)}"
            factor = 1.0 if header.group(2) == "RESOVER" else factors.get(layer, 1.0)
            scaled.append(line)
            continue
        parts = line.split()
        if factor != 1.0 and len(parts) == 4 and re.match(r"^[0-9.eE+-]+$", parts[0]):
            values = [float(value) for value in parts]
            parts = [parts[0], f"{values[1] * factor:g}", f"{values[2] * factor:g}", parts[3]]
            line = " ".join(parts)
            tables += 1
        scaled.append(line)
    if not any(re.match(r"Metal\s+[0-9]+\s+OVER", line) for line in lines):
        raise ValueError(f"{kit}: no capacitance tables")
    with open(output, "w") as handle:
        handle.write("\n".join(scaled))
    return tables


def rules(arguments):
    if arguments.scale:
        factors = read_scale(arguments.scale)
    else:
        factors = {layer: 1.0 for layer in LAYERS}
    if arguments.double:
        factors = {layer: 1.0 for layer in LAYERS}
        factors[arguments.double] = 2.0
    count = scale_rules(arguments.kit, factors, arguments.output)
    print(f"wire rc: {arguments.output}: {count} table lines scaled")


# Layer factors of the forecast that bring the most long nets within the
# tolerance. Each forecast with one layer doubled, less the base forecast,
# is that layer's share of a net, so the forecast is linear in the factors.
def fit_forecast(folder, names, extracted, long_nets, clock, output, layout):
    base = read_spef(os.path.join(folder, "forecast_base.spef"))
    doubled = {layer: read_spef(os.path.join(folder, f"forecast_{layer}.spef")) for layer in LAYERS[1:]}
    chosen = [index for index, name in enumerate(names)
              if long_nets[index] and name in base and all(name in doubled[layer] for layer in doubled)]
    cap = numpy.array([extracted[names[index]][0] for index in chosen])
    rest = numpy.array([base[names[index]][0] for index in chosen])
    parts = numpy.array([[doubled[layer][names[index]][0] - base[names[index]][0] for layer in LAYERS[1:]]
                         for index in chosen])
    rest = rest - parts.sum(axis=1)
    before = share((rest + parts.sum(axis=1)) / cap, CAP_TOLERANCE)
    factors, *_ = numpy.linalg.lstsq(parts / cap[:, None], 1.0 - rest / cap, rcond=None)
    after = share((rest + parts @ factors) / cap, CAP_TOLERANCE)
    steps = numpy.linspace(0.85, 1.15, 61)
    for _ in range(4):
        for layer in range(len(factors)):
            for step in steps:
                trial = factors.copy()
                trial[layer] *= step
                score = share((rest + parts @ trial) / cap, CAP_TOLERANCE)
                if score > after:
                    after = score
                    factors = trial
    if (factors <= 0).any():
        raise ValueError("a forecast factor came out at zero or below")
    lines = [
        "# " + "=" * 78,
        "# estimate_scale.tcl",
        "# Forecast factors fitted to the routed block",
        "# " + "=" * 78,
        "",
        "# Generated by scripts/wire_rc.py (make layer-rc), which overwrites it,",
        f"# from the forecasts and the extraction of {layout}.",
        f"# Long nets (over {LONG_NET_UM:.0f} um) with capacitance within {CAP_TOLERANCE:.0%}: "
        f"{before:.1%} with the rules as the kit gives them, {after:.1%} with these.",
        "",
        "# Factor on the capacitance tables of each layer's extraction rules",
    ]
    for layer, factor in zip(LAYERS[1:], factors):
        lines.append(f"set ::estimate_scale({layer})   {factor:.4f}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wire rc: forecast factors " + " ".join(f"{layer} {factor:.4f}" for layer, factor in zip(LAYERS[1:], factors)))
    print(f"wire rc: forecast: long nets within {CAP_TOLERANCE:.0%}, {before:.1%} with the kit's rules, "
          f"{after:.1%} with the factors")
    print(f"wire rc: written {output}")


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


# Values fitted to the routed lengths on each layer, which show the spread
# of capacitance per um within a layer. This is no bound on an estimate:
# the global route's extra length in crowded tiles follows the coupling
# there, which routed lengths lose. Printed, not judged.
def routed_fit(folder, nets, extracted, long_names):
    layers = read_layers(os.path.join(folder, "layers.txt"))
    for kind in ("SIGNAL", "CLOCK"):
        names = [name for name in long_names if nets[name][0] == kind and name in layers
                 and name in extracted and extracted[name][0] > 0]
        if len(names) < 50:
            print(f"wire rc: {kind.lower()} nets: {len(names)} long nets, too few to fit on")
            continue
        lengths = numpy.array([layers[name] for name in names])
        cap = numpy.array([extracted[name][0] for name in names])
        used = lengths.sum(axis=0) > 0
        values = fit_capacitance(lengths[:, used], cap)
        best = share((lengths[:, used] / cap[:, None]) @ values, CAP_TOLERANCE)
        per_um = ", ".join(f"{layer} {value:.4f}" for layer, value in zip(numpy.array(LAYERS)[used], values))
        print(f"wire rc: {kind.lower()} nets: per-layer values fitted to the routed lengths bring "
              f"{best:.1%} of {len(names)} long nets within {CAP_TOLERANCE:.0%} (not judged; "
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
    edges = numpy.concatenate([[0.0], numpy.arange(0.70, 1.301, 0.05), [numpy.inf]])
    counts, _ = numpy.histogram(ratios, bins=edges)
    print("wire rc: estimate over extraction, histogram:")
    for low, high, count in zip(edges[:-1], edges[1:], counts):
        label = f"{low:.2f} to {high:.2f}" if numpy.isfinite(high) else f"{low:.2f} and over"
        if low == 0.0:
            label = f"under {high:.2f}"
        print(f"wire rc:   {label:<16} {count:6d}  {'#' * int(round(60 * count / len(ratios)))}")
    for kind in ("SIGNAL", "CLOCK"):
        kind_ratios = numpy.array([estimated[name][0] / extracted[name][0] for name in long_names
                                   if nets[name][0] == kind and name in estimated and name in extracted
                                   and extracted[name][0] > 0])
        if len(kind_ratios):
            print(f"wire rc: {kind.lower()} nets over {LONG_NET_UM:.0f} um: {len(kind_ratios)}, median estimate "
                  f"over extraction {numpy.median(kind_ratios):.3f}, {share(kind_ratios, CAP_TOLERANCE):.1%} within")
    routed_fit(folder, nets, extracted, long_names)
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


# ------------------------------------------------------------------------------
# Analysis of the spread
# ------------------------------------------------------------------------------

PITCH_UM = numpy.array([0.036, 0.036, 0.036, 0.048, 0.048, 0.064, 0.064])
TILE_UM = 5.0
HALO_UM = 5.0
CHANNEL_UM = 40.0


# Total, coupling and ground capacitance in fF and pin count of every net
def read_spef_parts(path):
    names = {}
    nets = {}
    cap_unit = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                parts = line.split()
                word = parts[0]
                if section == "map" and len(parts) == 2 and word[1:].isdigit():
                    names[word] = parts[1]
                    continue
                section = None
                if word == "*D_NET":
                    if cap_unit is None:
                        raise ValueError(f"{path}: no units ahead of the nets")
                    current = [float(parts[2]) * cap_unit, 0.0, 0.0, 0]
                    nets[names.get(parts[1], parts[1])] = current
                elif word == "*CONN":
                    section = "conn"
                elif word == "*CAP":
                    section = "cap"
                elif word == "*NAME_MAP":
                    section = "map"
                elif word == "*C_UNIT":
                    cap_unit = float(parts[1]) * {"FF": 1.0, "PF": 1000.0}[parts[2].upper()]
                elif word in ("*I", "*P") and section is None and current is not None:
                    current[3] += 1
                continue
            if section == "cap":
                parts = line.split()
                if len(parts) == 4:
                    current[1] += float(parts[3]) * cap_unit
                elif len(parts) == 3:
                    current[2] += float(parts[2]) * cap_unit
                elif parts:
                    raise ValueError(f"{path}: unparsed capacitor: {line.strip()}")
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


# Rule, pin count and via count per cut layer of every net, in shape order
def read_netinfo(path):
    info = []
    for line in open(path):
        parts = line.split()
        if len(parts) != 3 + len(LAYERS):
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        info.append((parts[0], parts[1], int(parts[2]), [int(value) for value in parts[3:]]))
    if not info:
        raise ValueError(f"{path}: no nets")
    return info


def read_boxes(path, dbu):
    boxes = {"die": [], "region": [], "macro": []}
    for line in open(path):
        parts = line.split()
        if len(parts) != 6 or parts[0] not in boxes:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        boxes[parts[0]].append([float(value) / dbu for value in parts[2:]])
    if not boxes["die"] or not boxes["macro"]:
        raise ValueError(f"{path}: no die or no macros")
    return {kind: numpy.array(values).reshape(-1, 4) for kind, values in boxes.items()}


def inside(x, y, boxes, margin=0.0):
    hit = numpy.zeros(len(x), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        hit |= (x >= x0 - margin) & (x <= x1 + margin) & (y >= y0 - margin) & (y <= y1 + margin)
    return hit


# A point lies in a channel when macros face it on both sides, less than
# CHANNEL_UM apart, within their common height
def in_channel(x, y, macros):
    hit = numpy.zeros(len(x), dtype=bool)
    for left in macros:
        for right in macros:
            gap = right[0] - left[2]
            if gap <= 0 or gap > CHANNEL_UM:
                continue
            low, high = max(left[1], right[1]), min(left[3], right[3])
            hit |= (x > left[2]) & (x < right[0]) & (y >= low) & (y <= high)
    return hit


REGIONS = ["bus band", "over macro", "channel", "beside macro", "open rows"]


# Region of most of each net's wire, and the mean track use of the tiles
# that its wire crosses on its own layers
def place_nets(shapes, count, boxes):
    index = shapes[:, 0].astype(int)
    layer = shapes[:, 1].astype(int)
    dx = shapes[:, 4] - shapes[:, 2]
    dy = shapes[:, 5] - shapes[:, 3]
    length = numpy.maximum(dx, dy) - numpy.minimum(dx, dy)
    x = (shapes[:, 2] + shapes[:, 4]) / 2
    y = (shapes[:, 3] + shapes[:, 5]) / 2

    region = numpy.full(len(x), len(REGIONS) - 1)
    rules = [inside(x, y, boxes["region"]), inside(x, y, boxes["macro"]),
             in_channel(x, y, boxes["macro"]), inside(x, y, boxes["macro"], HALO_UM)]
    for order in reversed(range(len(rules))):
        region[rules[order]] = order
    by_region = numpy.zeros((count, len(REGIONS)))
    numpy.add.at(by_region, (index, region), length)

    die = boxes["die"][0]
    columns = int(numpy.ceil((die[2] - die[0]) / TILE_UM))
    rows = int(numpy.ceil((die[3] - die[1]) / TILE_UM))
    column = numpy.clip(((x - die[0]) / TILE_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((y - die[1]) / TILE_UM).astype(int), 0, rows - 1)
    use = numpy.zeros((len(LAYERS), columns, rows))
    numpy.add.at(use, (layer, column, row), length)
    use *= PITCH_UM[:, None, None] / TILE_UM ** 2
    seen = use[layer, column, row]
    weighted = numpy.zeros(count)
    total = numpy.zeros(count)
    numpy.add.at(weighted, index, seen * length)
    numpy.add.at(total, index, length)
    density = numpy.divide(weighted, total, out=numpy.zeros(count), where=total > 0)
    return numpy.argmax(by_region, axis=1), density


def spread(ratio):
    return float(numpy.std(numpy.log(ratio)))


# Least squares on the relative error, all features kept positive
def fit_relative(features, extracted):
    rows = features / extracted[:, None]
    values, *_ = numpy.linalg.lstsq(rows, numpy.ones(len(extracted)), rcond=None)
    return rows @ values, values


def class_line(label, ratio):
    if len(ratio) == 0:
        return f"  {label:<24} {0:>6}"
    return (f"  {label:<24} {len(ratio):>6} {numpy.median(ratio):>7.3f} "
            f"{share(ratio, CAP_TOLERANCE):>7.1%}")


def class_table(title, labels, ratio):
    print(f"{title}")
    print(f"  {'class':<24} {'nets':>6} {'median':>7} {'within':>7}")
    for label, selected in labels:
        print(class_line(label, ratio[selected]))
    print()


def analyse(arguments):
    folder = arguments.estimates
    nets = read_nets(os.path.join(folder, "nets.txt"))
    layers = read_layers(os.path.join(folder, "layers.txt"))
    info = read_netinfo(os.path.join(folder, "netinfo.txt"))
    estimated = read_spef(os.path.join(folder, "estimated.spef"))
    no_rule = read_spef(os.path.join(folder, "estimated_no_rule.spef"))
    extracted = read_spef_parts(os.path.join(folder, "extracted.spef"))
    per_layer = {layer: read_spef(os.path.join(folder, f"layer_{layer}.spef")) for layer in LAYERS}
    boxes = read_boxes(os.path.join(folder, "boxes.txt"), arguments.dbu)
    shapes = numpy.loadtxt(os.path.join(folder, "shapes.txt"), ndmin=2) / [1, 1, *[arguments.dbu] * 4]
    if shapes.shape[1] != 6:
        raise ValueError("shapes.txt: six columns expected")
    region_of, density_of = place_nets(shapes, len(info), boxes)
    position = {name: order for order, (name, *_) in enumerate(info)}

    names = [name for name, (_, length, _) in nets.items() if length > LONG_NET_UM]
    missing = [name for name in names if name not in estimated or name not in extracted
               or name not in position or name not in layers or extracted[name][0] <= 0]
    if missing:
        raise ValueError(f"{len(missing)} long nets lack an estimate, extraction or shapes ({missing[0]})")
    order = numpy.array([position[name] for name in names])
    kind = numpy.array(["bus" if "fab_" in name else nets[name][0].lower() for name in names])
    clock = kind == "clock"
    signal = ~clock
    ruled = numpy.array([info[position[name]][1] != "none" for name in names])
    routed = numpy.array([nets[name][1] for name in names])
    pins = numpy.array([info[position[name]][2] for name in names])
    cuts = numpy.array([info[position[name]][3] for name in names], dtype=float)
    detailed = numpy.array([layers[name] for name in names])
    global_lengths = numpy.array([[per_layer[layer][name][0] for layer in LAYERS] for name in names])
    estimate = numpy.array([estimated[name][0] for name in names])
    extraction = numpy.array([extracted[name][0] for name in names])
    coupling = numpy.array([extracted[name][1] for name in names]) / extraction
    region = region_of[order]
    density = density_of[order]
    ratio = estimate / extraction

    print(f"wire rc: {len(names)} nets over {LONG_NET_UM:.0f} um, estimate over extraction median "
          f"{numpy.median(ratio):.3f}, {share(ratio, CAP_TOLERANCE):.1%} within {CAP_TOLERANCE:.0%}")
    print()

    # Classes
    top = numpy.argmax(detailed, axis=1)
    class_table("By layer with most routed length", [(LAYERS[i], top == i) for i in range(len(LAYERS))], ratio)
    edges = [20, 40, 80, 160, 320, numpy.inf]
    class_table("By routed length (um)", [(f"{low:.0f} to {high:.0f}" if high < numpy.inf else f"over {low:.0f}",
                                           (routed > low) & (routed <= high)) for low, high in zip(edges, edges[1:])],
                ratio)
    bins = [(2, 2), (3, 4), (5, 8), (9, 16), (17, 10 ** 6)]
    class_table("By pins", [(f"{low}" if low == high else (f"{low} to {high}" if high < 10 ** 6 else f"over {low - 1}"),
                             (pins >= low) & (pins <= high)) for low, high in bins], ratio)
    class_table("By type", [("signal", kind == "signal"), ("bus (fab_)", kind == "bus"),
                            ("clock, with rule", clock & ruled), ("clock, default rule", clock & ~ruled)], ratio)
    class_table("By region of most wire", [(label, region == i) for i, label in enumerate(REGIONS)], ratio)
    quartiles = numpy.percentile(coupling, [25, 50, 75])
    class_table("By coupling share of extracted capacitance",
                [(f"under {quartiles[0]:.2f}", coupling < quartiles[0]),
                 (f"{quartiles[0]:.2f} to {quartiles[1]:.2f}", (coupling >= quartiles[0]) & (coupling < quartiles[1])),
                 (f"{quartiles[1]:.2f} to {quartiles[2]:.2f}", (coupling >= quartiles[1]) & (coupling < quartiles[2])),
                 (f"over {quartiles[2]:.2f}", coupling >= quartiles[2])], ratio)
    quartiles = numpy.percentile(density, [25, 50, 75])
    class_table("By track use around the net",
                [(f"under {quartiles[0]:.2f}", density < quartiles[0]),
                 (f"{quartiles[0]:.2f} to {quartiles[1]:.2f}", (density >= quartiles[0]) & (density < quartiles[1])),
                 (f"{quartiles[1]:.2f} to {quartiles[2]:.2f}", (density >= quartiles[1]) & (density < quartiles[2])),
                 (f"over {quartiles[2]:.2f}", density >= quartiles[2])], ratio)
    per_um = extraction / detailed.sum(axis=1)
    print(f"Extracted fF per routed um against track use: correlation "
          f"{numpy.corrcoef(per_um[signal], density[signal])[0, 1]:.2f} on signal nets, coupling share median "
          f"{numpy.median(coupling):.2f}")
    print()

    # Global route against detailed route
    global_total = global_lengths.sum(axis=1)
    detailed_total = detailed.sum(axis=1)
    length_ratio = global_total / detailed_total
    print("Global-route length over routed length, percentiles 5 25 50 75 95: "
          + " ".join(f"{value:.3f}" for value in numpy.percentile(length_ratio, [5, 25, 50, 75, 95])))
    print(f"  {'layer':<6} {'global um':>10} {'routed um':>10} {'ratio':>6}")
    for i, layer in enumerate(LAYERS):
        routed_sum = detailed[:, i].sum()
        print(f"  {layer:<6} {global_lengths[:, i].sum():>10.0f} {routed_sum:>10.0f} "
              f"{global_lengths[:, i].sum() / routed_sum if routed_sum else 0:>6.2f}")
    moved = 0.5 * numpy.abs(global_lengths / global_total[:, None] - detailed / detailed_total[:, None]).sum(axis=1)
    print(f"  share of length on another layer than routed: median {numpy.median(moved):.2f}")
    print(f"  nets with global-route length on M1: {(global_lengths[:, 0] > 0).sum()} "
          f"({global_lengths[:, 0].sum():.0f} um); routed M1 {detailed[:, 0].sum():.0f} um")
    print()

    # Spread by cause. The log ratio is split into steps from the estimate
    # to the extraction: global-route length to routed length, global-route
    # layers to routed layers, then the via and pin capacitance and the
    # track use that the estimate lacks, each fitted on long signal nets.
    # A step's share is its covariance with the whole, so that the shares
    # add up to one and a step that offsets another comes out negative.
    values = numpy.array([read_values(arguments.values)[layer][1] for layer in LAYERS])
    step_length = (global_lengths @ values) * detailed_total / global_total
    step_layers = detailed @ values
    extra = numpy.hstack([cuts, pins[:, None]])
    weights, *_ = numpy.linalg.lstsq(extra[signal] / extraction[signal, None],
                                     1.0 - step_layers[signal] / extraction[signal], rcond=None)
    step_vias = step_layers + extra @ weights
    slope = numpy.polyfit(density[signal], extraction[signal] / step_vias[signal], 1)
    step_use = step_vias * numpy.polyval(slope, density)
    parts = [("length", estimate / step_length), ("layers", step_length / step_layers),
             ("vias and pins", step_layers / step_vias), ("track use", step_vias / step_use),
             ("left", step_use / extraction)]
    print("Spread of the log ratio by cause (share of its variance)")
    print(f"  {'cause':<16} {'signal':>7} {'all':>7} {'spread':>7}")
    for label, part in parts:
        line = f"  {label:<16}"
        for selected in (signal, numpy.ones(len(names), dtype=bool)):
            whole = numpy.log(ratio[selected])
            line += f" {numpy.cov(numpy.log(part[selected]), whole)[0, 1] / numpy.var(whole, ddof=1):>7.0%}"
        print(line + f" {spread(part[signal]):>7.3f}")
    print(f"  {'whole':<16} {'':>7} {'':>7} {spread(ratio[signal]):>7.3f}")
    length_part = numpy.log(parts[0][1][signal])
    left_part = numpy.log(parts[-1][1][signal])
    print(f"  length against left: correlation {numpy.corrcoef(length_part, left_part)[0, 1]:+.2f}; "
          f"left against coupling share {numpy.corrcoef(left_part, coupling[signal])[0, 1]:+.2f}; "
          f"length against track use {numpy.corrcoef(length_part, density[signal])[0, 1]:+.2f}")
    print(f"  fitted: {weights[0] * 1000:.0f} aF a V1 cut, {weights[-1] * 1000:.0f} aF a pin, track use "
          f"{slope[0]:+.2f} a unit; global-route M2 over routed M2: "
          f"{numpy.median((global_lengths[:, 1] - detailed[:, 1]) / pins):.2f} um a pin (median)")
    for label, features in (("routed lengths", detailed),
                            ("routed lengths, vias, pins", numpy.hstack([detailed, extra])),
                            ("as above and track use", numpy.hstack([detailed, extra, detailed * density[:, None]])),
                            ("global route", global_lengths[:, 1:]),
                            ("global route and track use", numpy.hstack([global_lengths[:, 1:],
                                                                         global_lengths[:, 1:] * density[:, None]]))):
        fitted, _ = fit_relative(features[signal], extraction[signal])
        print(f"  refitted on {label:<28} spread {spread(numpy.clip(fitted, 0.05, None)):.3f}, "
              f"{share(fitted, CAP_TOLERANCE):.1%} of signal nets within")
    print()

    # Clock nets and their rule
    changed = numpy.array([abs(no_rule[name][0] - estimated[name][0]) > 1e-6 for name in names])
    print(f"Clock nets over {LONG_NET_UM:.0f} um: {clock.sum()}, {(clock & ruled).sum()} with a rule; "
          f"estimates that change when the rule is cleared: {(changed & clock).sum()}")
    for label, selected in (("clock", clock), ("signal", signal)):
        mix = detailed[selected].sum(axis=0) / detailed[selected].sum()
        print(f"  {label:<6} global over routed length {numpy.median(length_ratio[selected]):.3f}, "
              f"coupling share {numpy.median(coupling[selected]):.2f}, track use {numpy.median(density[selected]):.2f}, "
              f"fF per routed um {numpy.median(per_um[selected]):.3f}, routed on "
              + " ".join(f"{layer} {value:.0%}" for layer, value in zip(LAYERS, mix) if value >= 0.05))
    print()

    # Best shares that layer values can reach
    print("Best share within 10% of per-layer values (offline)")
    print(f"  {'values':<40} {'all':>7} {'signal':>7} {'clock':>7}")
    cases = []
    values = fit_capacitance(global_lengths[signal][:, 1:], extraction[signal])
    cases.append(("(a) global M2-M7, fitted on signal", global_lengths[:, 1:] @ values))
    with_pins = numpy.hstack([global_lengths, pins[:, None]])
    values = fit_capacitance(with_pins[signal], extraction[signal])
    cases.append(("(b) global M1-M7 and a value a pin", with_pins @ values))
    values = fit_capacitance(global_lengths[signal][:, 1:], extraction[signal])
    clock_values = fit_capacitance(global_lengths[clock][:, 1:], extraction[clock])
    apart = numpy.where(clock, global_lengths[:, 1:] @ clock_values, global_lengths[:, 1:] @ values)
    cases.append(("(c) as (a), clock nets apart", apart))
    used = detailed.sum(axis=0) > 0
    values = fit_capacitance(detailed[signal][:, used], extraction[signal])
    clock_values = fit_capacitance(detailed[clock][:, used], extraction[clock])
    cases.append(("(d) routed lengths, clock apart",
                  numpy.where(clock, detailed[:, used] @ clock_values, detailed[:, used] @ values)))
    with_cuts = numpy.hstack([detailed[:, used], cuts, pins[:, None]])
    values = fit_capacitance(with_cuts[signal], extraction[signal])
    clock_values = fit_capacitance(with_cuts[clock], extraction[clock])
    cases.append(("(e) as (d), with vias and pins",
                  numpy.where(clock, with_cuts @ clock_values, with_cuts @ values)))
    for label, fitted_cap in cases:
        fitted_ratio = fitted_cap / extraction
        print(f"  {label:<40} {share(fitted_ratio, CAP_TOLERANCE):>7.1%} "
              f"{share(fitted_ratio[signal], CAP_TOLERANCE):>7.1%} {share(fitted_ratio[clock], CAP_TOLERANCE):>7.1%}")
    print()

    # Worst paths with the clock scaled to its extraction
    retimed = os.path.join(folder, "retimed.txt")
    paths = {tuple(row[:2]): row for row in (line.split() for line in open(os.path.join(folder, "paths.txt")))}
    rows = [line.split() for line in open(retimed) if line.strip()]
    if len(rows) != len(paths):
        raise ValueError(f"retimed.txt: {len(rows)} paths, {len(paths)} expected")
    labels = ["estimate", "estimate read back", "clock scaled by net", "clock scaled by median"]
    print("Worst paths off by more than 5% of the extracted arrival")
    print(f"  {'estimate':<26} {'paths':>6} {'off':>5} {'worst':>7} {'mean':>7}")
    columns = [[float(paths[tuple(row[:2])][2]) for row in rows]] + \
        [[float(value) if value != "none" else numpy.nan for value in column] for column in zip(*[row[2:] for row in rows])]
    reference = numpy.array([float(paths[tuple(row[:2])][4]) for row in rows])
    for label, column in zip(labels, columns):
        error = (numpy.array(column) - reference) / reference
        print(f"  {label:<26} {len(error):>6} {int(numpy.sum(~(numpy.abs(error) <= DELAY_TOLERANCE))):>5} "
              f"{numpy.nanmax(numpy.abs(error)):>7.1%} {numpy.nanmean(error):>+7.1%}")
    print()


# ------------------------------------------------------------------------------
# Scaled clock estimate
# ------------------------------------------------------------------------------

# Copy of the estimate with each clock net brought to its extraction, by its
# own ratios or by the median ratios of all clock nets
def scale(arguments):
    folder = arguments.estimates
    nets = read_nets(os.path.join(folder, "nets.txt"))
    estimated = read_spef(os.path.join(folder, "estimated.spef"))
    extracted = read_spef(os.path.join(folder, "extracted.spef"))
    clocks = [name for name, (kind, _, _) in nets.items() if kind == "CLOCK"
              and name in estimated and name in extracted and estimated[name][0] > 0 and estimated[name][1] > 0]
    if not clocks:
        raise ValueError("no clock net with both values")
    factors = {name: (extracted[name][0] / estimated[name][0], extracted[name][1] / estimated[name][1])
               for name in clocks}
    median = (float(numpy.median([value[0] for value in factors.values()])),
              float(numpy.median([value[1] for value in factors.values()])))
    for suffix, chosen in (("clock", factors), ("median", {name: median for name in clocks})):
        names = {}
        section = None
        factor = None
        with open(os.path.join(folder, "estimated.spef")) as source, \
                open(os.path.join(folder, f"estimated_{suffix}.spef"), "w") as target:
            for line in source:
                if line.startswith("*"):
                    parts = line.split()
                    if section == "map" and len(parts) == 2 and parts[0][1:].isdigit():
                        names[parts[0]] = parts[1]
                        target.write(line)
                        continue
                    section = {"*CAP": "cap", "*RES": "res", "*NAME_MAP": "map"}.get(parts[0])
                    if parts[0] == "*D_NET":
                        factor = chosen.get(names.get(parts[1], parts[1]))
                        if factor:
                            line = f"*D_NET {parts[1]} {float(parts[2]) * factor[0]:.6g}\n"
                    target.write(line)
                    continue
                parts = line.split()
                if factor and section in ("cap", "res") and parts:
                    value = float(parts[-1]) * factor[0 if section == "cap" else 1]
                    line = " ".join(parts[:-1] + [f"{value:.6g}"]) + "\n"
                target.write(line)
    print(f"wire rc: {len(clocks)} clock nets scaled, median capacitance factor {median[0]:.3f}, "
          f"resistance {median[1]:.3f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fit_parser = commands.add_parser("fit")
    fit_parser.add_argument("--estimates", required=True, help="folder of the unit estimates")
    fit_parser.add_argument("--kit", required=True, help="the kit's layer values")
    fit_parser.add_argument("--layout", required=True, help="name of the routed layout, for the file")
    fit_parser.add_argument("--output", required=True)
    fit_parser.add_argument("--scale-output", help="forecast factors to write, from forecast_*.spef")
    rules_parser = commands.add_parser("rules")
    rules_parser.add_argument("--kit", required=True, help="the kit's extraction rules")
    rules_parser.add_argument("--scale", help="layer factors; none for the kit's rules")
    rules_parser.add_argument("--double", choices=LAYERS[1:], help="double one layer alone")
    rules_parser.add_argument("--output", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--estimates", required=True, help="folder of the estimate and extraction")
    check_parser.add_argument("--paths", type=int, required=True)
    analyse_parser = commands.add_parser("analyse")
    analyse_parser.add_argument("--estimates", required=True, help="folder of a split run")
    analyse_parser.add_argument("--values", required=True, help="layer values of the estimate")
    analyse_parser.add_argument("--dbu", type=float, default=1000.0, help="database units a micron")
    scale_parser = commands.add_parser("scale")
    scale_parser.add_argument("--estimates", required=True, help="folder of a split run")
    arguments = parser.parse_args()
    commands = {"fit": fit, "rules": rules, "check": check, "analyse": analyse, "scale": scale}
    try:
        commands[arguments.command](arguments)
    except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
        sys.exit(f"wire rc: {error}")


if __name__ == "__main__":
    main()
