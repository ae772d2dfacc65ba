#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# Kit cell models for every Vt of the netlists
# ==============================================================================

import argparse
import os
import re
import sys

# The kit ships models of the RVT cells only. LVT and SLVT cells share their
# function, so each gets a copy of the RVT model under its own name, without
# the primitives that the RVT files already define.
VT_SUFFIXES = ("L", "SL")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the copies and the file list")
    arguments = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("cell models: FLOW_HOME is not set")
    source = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(arguments.out, exist_ok=True)

    files = []
    module_count = 0
    for name in MODEL_FILES:
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            sys.exit(f"cell models: {path} is missing")
        files.append(path)
        text = open(path).read()
        module_count += len(re.findall(r"^module\s", text, re.M))
        if name == "empty.v":
            continue
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
        for suffix in VT_SUFFIXES:
            copy = os.path.join(arguments.out, name.replace("_RVT_", f"_{suffix}VT_"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            files.append(copy)

    if module_count < 200:
        sys.exit(f"cell models: only {module_count} modules found in {source}")
    with open(os.path.join(arguments.out, "cells.f"), "w") as handle:
        for path in files:
            handle.write(f"-v {path}\n")
    print(f"cell models: {module_count} kit modules, {len(files)} files")


if __name__ == "__main__":
    main()
