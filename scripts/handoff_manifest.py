#!/usr/bin/env python3
"""Manifest of the hand-off views, with the run and commit that made them."""
import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

VIEWS = [
    (r"(\w+)\.gds", "GDS"),
    (r"(\w+)\.lef", "abstract LEF"),
    (r"(\w+)\.v", "netlist"),
    (r"(\w+)\.spef", "parasitics"),
    (r"(\w+)_(func|shift)\.sdc", "constraints"),
    (r"(\w+)_(SS|TT|FF)\.lib", "timing model"),
    (r"(\w+)_vs_flat\.rpt", "model comparison"),
    (r"(\w+)_scan_chains\.rpt", "scan chain order"),
]
LEVELS = ("ramona_mac", "mac_tile")


def describe(name):
    for pattern, view in VIEWS:
        match = re.fullmatch(pattern, name)
        if match and match.group(1) in LEVELS:
            return match.group(1), view, match.group(2) if match.lastindex > 1 else ""
    raise ValueError(f"{name} is no hand-off view")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    # Commit of the repository this script belongs to
    repository = Path(__file__).resolve().parent.parent
    try:
        commit = subprocess.run(["git", "-C", str(repository), "rev-parse", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(repository), "status", "--porcelain"],
                                 check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL manifest: no commit from {repository}: {error}")
        return 1
    tree = "modified" if changes.strip() else "clean"

    rows = []
    for path in arguments.files:
        name = os.path.basename(path)
        try:
            level, view, corner_or_mode = describe(name)
            rows.append([name, level, view, corner_or_mode, os.path.getsize(path), sha256(path),
                         arguments.run, commit, tree])
        except (ValueError, OSError) as error:
            print(f"FAIL manifest: {error}")
            return 1

    with open(arguments.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "view", "corner_or_mode", "bytes", "sha256", "run", "commit", "tree"])
        writer.writerows(sorted(rows, key=lambda row: (row[1] != "ramona_mac", row[0])))
    print(f"PASS manifest: {len(rows)} files, run {arguments.run}, commit {commit[:12]} ({tree} tree)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
