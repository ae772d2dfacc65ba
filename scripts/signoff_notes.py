#!/usr/bin/env python3
# ==============================================================================
# signoff_notes.py
# Every note of a sign-off report, as a table
# ==============================================================================

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--run", required=True, help="run name for the table's introduction")
args = parser.parse_args()

try:
    with open(args.report) as stream:
        report = json.load(stream)
    checks = report["checks"]
    verdict = report["verdict"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"signoff notes: cannot read {args.report}: {error}")

rows = []
for name, check in checks.items():
    if "notes" not in check or "status" not in check:
        sys.exit(f"signoff notes: check {name} has no notes or status in {args.report}")
    for note in check["notes"]:
        rows.append((name, check["status"], note))


# Paths that lead out of the checkout are given from the checkout, or from
# the kit's and the flow's roots, so that no folder of the machine that ran
# it shows
BUILD = os.path.realpath("build")


def relative(match):
    path = match.group(0)
    real = os.path.realpath(path)
    if real == BUILD or real.startswith(BUILD + os.sep):
        return "build" + real[len(BUILD):]
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        root = os.path.realpath(os.environ.get(variable, "/nonexistent"))
        if real.startswith(root + os.sep):
            return f"${variable}" + real[len(root):]
    sys.exit(f"signoff notes: a note names a path outside the checkout: {path}")


def cell(text):
    text = re.sub(r"(?<![\w./-])(?:\.\./|/)[^\s:'\",]+", relative, text)
    return text.replace("\n", " ").replace("`", "'")


print(f"The sign-off command's notes in {args.run} ({report.get('name', '?')}, verdict {verdict}) "
      f"are listed below, {len(rows)} in {len(checks)} checks.")
print()
print(".. list-table::")
print("   :header-rows: 1")
print("   :widths: 12 8 80")
print()
print("   * - Check")
print("     - Status")
print("     - Note")
for name, status, note in rows:
    print(f"   * - {name}")
    print(f"     - {status}")
    print(f"     - {cell(note)}")
