#!/usr/bin/env python3
# ==============================================================================
# abstract_cover.py
# Abstract LEF with whole-layer covers cut open at pins
# ==============================================================================

import argparse
import re
import sys


def read_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer and layer not in pitches:
            pitches[layer] = float(words[1])
    return pitches


# Lines of the macro with its OBS section taken out, the die size and the
# pin shapes by layer
def read_abstract(path):
    lines = []
    size = None
    pins = {}
    in_obs = False
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
            continue
        if in_obs:
            if words[:1] == ["END"] and len(words) == 1:
                in_obs = False
            continue
        lines.append(line)
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise ValueError(f"{path}: origin {words[1]} {words[2]} is not 0 0")
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return lines, size, pins


# The die less the cut rectangles, as slabs between the cuts' y bounds,
# with slabs of equal x intervals joined upward
def cover(size, cuts):
    width, height = size
    ys = sorted({0.0, height} | {y for cut in cuts for y in (cut[1], cut[3])})
    rects = []
    open_rects = {}
    for bottom, top in zip(ys, ys[1:]):
        spans = sorted((cut[0], cut[2]) for cut in cuts if cut[1] <= bottom and cut[3] >= top)
        free = []
        x = 0.0
        for left, right in spans:
            if left > x:
                free.append((x, left))
            x = max(x, right)
        if x < width:
            free.append((x, width))
        joined = {}
        for span in free:
            if span in open_rects and abs(open_rects[span][3] - bottom) < 1e-9:
                left, low, right, _ = open_rects.pop(span)
                joined[span] = (left, low, right, top)
            else:
                joined[span] = (span[0], bottom, span[1], top)
        rects.extend(open_rects.values())
        open_rects = joined
    rects.extend(open_rects.values())
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="abstract with a cover on each occupied layer")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer pitches")
    parser.add_argument("--cover", nargs="+", required=True, help="layers to cover")
    parser.add_argument("--header", required=True, help="first comment line of the written LEF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    pitches = read_pitches(arguments.tech)
    lines, size, pins = read_abstract(arguments.abstract)

    # Each pin is cleared by one pitch of its layer around it, so that a
    # wire of the top can reach it from outside the block.
    obstructions = []
    for layer in arguments.cover:
        if layer not in pitches:
            raise ValueError(f"{arguments.tech}: no pitch of {layer}")
        clear = pitches[layer]
        cuts = [(max(0.0, r[0] - clear), max(0.0, r[1] - clear), min(size[0], r[2] + clear), min(size[1], r[3] + clear))
                for r in pins.get(layer, [])]
        obstructions.append((layer, cover(size, cuts)))

    end = max(index for index, line in enumerate(lines) if re.match(r"END \S+\s*$", line) and line.split()[1] != "LIBRARY")
    body = [line for line in lines[:end] if not line.startswith("# generated-by")]
    with open(arguments.output, "w") as handle:
        handle.write(f"# {arguments.header}\n")
        handle.writelines(body)
        handle.write("  OBS\n")
        for layer, rects in obstructions:
            handle.write(f"    LAYER {layer} ;\n")
            for rect in rects:
                handle.write("      RECT %s ;\n" % " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in rect))
        handle.write("  END\n")
        handle.writelines(lines[end:])
    print("abstract: %s, covers on %s, %d rectangles" % (arguments.output, " ".join(arguments.cover),
                                                         sum(len(rects) for _, rects in obstructions)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
