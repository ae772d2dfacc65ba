#!/usr/bin/env python3
# ==============================================================================
# stage_margins.py
# Final setup slack against each stage's slack and margin
# ==============================================================================

import argparse
import json
import os
import re
import sys

CLOCKS = ("clk_core", "clk_fabric", "clk_apb")


def read_margins(path):
    margins = {}
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"set\s+::margins\((\w+)\)\s+(-?[0-9.]+)$", text)
        if match is None:
            raise ValueError(f"{path}: unparsed line: {text}")
        margins[match.group(1)] = float(match.group(2))
    if not margins:
        raise ValueError(f"{path}: no margins")
    return margins


# Worst setup slack in ps over the clocks at the head of a stage report
def stage_slack(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(clk_\w+)\s+WNS\s+(-?[0-9.]+)\s+ps\b", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            elif found:
                break
    missing = [clock for clock in CLOCKS if clock not in found]
    if missing:
        raise ValueError(f"{path}: no setup slack of {', '.join(missing)}")
    return min(found.values())


# Sign-off's setup slack in ps, or that of a stage report
def final_slack(path):
    if not path.endswith(".json"):
        return stage_slack(path)
    figures = json.load(open(path)).get("figures", {})
    if "setup_slack_ns" not in figures:
        raise ValueError(f"{path}: no setup_slack_ns figure, so sign-off has not timed the layout")
    value = figures["setup_slack_ns"]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise ValueError(f"{path}: setup_slack_ns is not a number")
    return 1000.0 * value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", required=True)
    parser.add_argument("--reports", required=True, help="folder of the stage reports")
    parser.add_argument("--final", required=True, help="sign-off report.json or the last stage report")
    arguments = parser.parse_args()

    try:
        margins = read_margins(arguments.margins)
        final = final_slack(arguments.final)
        stages = []
        for stage, margin in margins.items():
            report = os.path.join(arguments.reports, f"{stage}.rpt")
            if os.path.abspath(report) == os.path.abspath(arguments.final):
                continue
            stages.append((stage, stage_slack(report), margin))
    except (OSError, ValueError) as error:
        sys.exit(f"margins: {error}")

    print(f"margins: final setup slack {final:.1f} ps from {arguments.final}")
    print(f"margins: {'stage':<10} {'slack':>8} {'margin':>8} {'floor':>8}")
    failures = 0
    for stage, slack, margin in stages:
        floor = slack - margin
        verdict = "ok" if final >= floor else "FAIL"
        failures += verdict == "FAIL"
        print(f"margins: {stage:<10} {slack:8.1f} {margin:8.1f} {floor:8.1f}  {verdict}")

    # A final report older than a stage report times an earlier layout
    final_time = os.path.getmtime(arguments.final)
    newer = [stage for stage, _, _ in stages
             if os.path.getmtime(os.path.join(arguments.reports, f"{stage}.rpt")) > final_time]
    if newer:
        print(f"margins: FAIL {arguments.final} is older than the reports of {', '.join(newer)}")
        failures += 1
    if failures:
        sys.exit("margins: FAIL")
    print(f"margins: PASS over {len(stages)} stages")


if __name__ == "__main__":
    main()
