#!/usr/bin/env python3
# ==============================================================================
# eco_rc_groups.py
# Wire RC capacitance figure of several layouts on net groups of two ECOs
# ==============================================================================

# Two ECO layouts of the same change divide the nets into four groups: kept
# by both, rerouted by the first only, by the second only, and by both (the
# rerouted nets by cause of make eco1-check-nets on each). For every layout
# given (the released one, and each ECO run, such as runs with other router
# seeds) the script prints how many long nets (over 20 um) of each group
# have an estimated capacitance within the tolerance of extraction (the
# folders of make check-rc and make eco1-check-rc), and how far each group
# lies above or below the share of a reference layout. It judges nothing,
# and stops on any file that it cannot read in full.
#
# Usage:
#   eco_rc_groups.py --first NAME=RER.tsv --second NAME=RER.tsv
#                    --layout LABEL=RC_FOLDER [--layout ...] --reference LABEL

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_rc_split import read_check, read_rerouted  # noqa: E402
from wire_rc import CAP_TOLERANCE, LONG_NET_UM  # noqa: E402


def pair(text, what):
    if "=" not in text:
        raise ValueError(f"{what} {text!r}: NAME=PATH expected")
    name, path = text.split("=", 1)
    if not name or not path:
        raise ValueError(f"{what} {text!r}: NAME=PATH expected")
    return name, path


def counts(check, names):
    nets, estimated, extracted, _ = check
    long_names = [name for name in names if name in nets and nets[name][1] > LONG_NET_UM]
    missing = [name for name in long_names if name not in estimated or name not in extracted
               or extracted[name][0] <= 0]
    if missing:
        raise ValueError(f"{len(missing)} long nets without both values, such as {missing[:3]}")
    within = sum(1 for name in long_names if abs(estimated[name][0] / extracted[name][0] - 1.0) <= CAP_TOLERANCE)
    return within, len(long_names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True, help="NAME=rerouted nets of the first ECO")
    parser.add_argument("--second", required=True, help="NAME=rerouted nets of the second ECO")
    parser.add_argument("--layout", action="append", required=True, help="LABEL=wire RC check folder")
    parser.add_argument("--reference", required=True, help="label of the layout whose share sets the line")
    arguments = parser.parse_args()

    first_name, first_path = pair(arguments.first, "--first")
    second_name, second_path = pair(arguments.second, "--second")
    first = read_rerouted(first_path)
    second = read_rerouted(second_path)
    layouts = [pair(text, "--layout") for text in arguments.layout]
    labels = [label for label, _ in layouts]
    if len(set(labels)) != len(labels):
        raise ValueError("a layout label is given twice")
    if arguments.reference not in labels:
        raise ValueError(f"reference {arguments.reference!r} is not among the layouts")
    checks = {label: read_check(folder) for label, folder in layouts}

    names = set()
    for check in checks.values():
        names.update(check[0])
    groups = [
        (f"kept by both", lambda name: name not in first and name not in second),
        (f"rerouted by {first_name} only", lambda name: name in first and name not in second),
        (f"rerouted by {second_name} only", lambda name: name not in first and name in second),
        (f"rerouted by both", lambda name: name in first and name in second),
    ]

    totals = {label: counts(check, names) for label, check in checks.items()}
    within, count = totals[arguments.reference]
    line = within / count
    print(f"eco rc groups: line {line:.4%}, the share of {arguments.reference}; "
          f"excess is the count within less the line times the long nets")
    width = max(len(label) for label in labels)
    for title, member in groups + [("all nets", lambda name: True)]:
        group = sorted(name for name in names if member(name))
        print(f"eco rc groups: {title} ({len(group)} nets in any layout)")
        for label in labels:
            within, count = counts(checks[label], group) if title != "all nets" else totals[label]
            share = f"{within / count:7.2%}" if count else "    -  "
            print(f"eco rc groups:   {label:<{width}}  {within:6d} of {count:6d}  {share}  "
                  f"excess {within - line * count:+7.1f}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"eco rc groups: FAIL {error}", file=sys.stderr)
        sys.exit(1)
