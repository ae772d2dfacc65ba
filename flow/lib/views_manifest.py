#!/usr/bin/env python3
# ==============================================================================
# views_manifest.py
# Manifest of the hand-off views
# ==============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

# View of each file name, after the block's name
VIEWS = [
    (r"\.gds$", "layout", "all"),
    (r"\.lef$", "abstract", "all"),
    (r"_physical\.v$", "netlist with tap and fill cells and supplies", "all"),
    (r"\.v$", "netlist", "all"),
    (r"_(slow|typical|fast)\.lib$", "timing model", None),
    (r"_(slow|typical|fast)\.spef$", "parasitics", None),
    (r"_(slow|typical|fast)_clocks\.rpt$", "mean register clock arrival", None),
    (r"_(func|shift)\.sdc$", "constraints", None),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rules", required=True, help="extraction rule file of the kit")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = []
    for name in sorted(os.listdir(arguments.views)):
        path = os.path.join(arguments.views, name)
        if name == os.path.basename(arguments.output) or not name.startswith(arguments.top):
            continue
        for pattern, view, scope in VIEWS:
            match = re.search(pattern, name[len(arguments.top):])
            if match:
                rows.append((name, view, scope or match.group(1), os.path.getsize(path), digest(path)))
                break
        else:
            raise ValueError(f"{path}: not a known view")

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    models = len(re.findall(r"^DensityModel \d+", open(arguments.rules).read(), re.M))

    with open(arguments.output, "w") as handle:
        handle.write(f"# Views of {arguments.top}, written by make views from the final layout\n")
        handle.write(f"# commit {commit}{' with uncommitted changes' if changed else ''}\n")
        handle.write(f"# The kit has one extraction rule file ({os.path.basename(arguments.rules)}, "
                     f"{models} model), so every corner's SPEF is the same extraction.\n")
        handle.write("view\tkind\tcorner or mode\tbytes\tsha256\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"manifest: {len(rows)} views, commit {commit[:12]}{' (modified)' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
