#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import os
import subprocess
import sys

NOTES = [
    "The SRAM cells (fakeram_256x64) are empty in both GDS files, because the PDK gives the",
    "SRAM an abstract and a timing view but no layout.",
    "The PDK has one extraction rule set, so each level's SPEF file serves the SS, TT and FF",
    "corners alike.",
    "NAME.v is the netlist for timing, without tap and fill cells. NAME.lvs.v keeps them, with",
    "the supply connections, for LVS and power.",
    "iotlb_top.gds holds iotlb_slice.gds as its slice cell.",
]


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("git %s: %s" % (" ".join(args), result.stderr.strip()))
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--grade", required=True, help="speed grade, as the core clock's frequency")
    parser.add_argument("--eco", help="name of the ECO that the top's views carry")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # find the commit and any uncommitted change
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=normal").splitlines() if line]

    # check that every expected view is there and not empty
    missing = [name for name in args.files if not os.path.isfile(os.path.join(args.dir, name))
               or os.path.getsize(os.path.join(args.dir, name)) == 0]
    if missing:
        print("handoff: FAIL missing or empty: %s" % " ".join(missing))
        return 1

    title = "Auckland-IOTLB hand-off views, %s grade" % args.grade
    if args.eco:
        title += ", top level with the %s ECO" % args.eco
    lines = [title, "", "commit %s" % commit]
    if changes:
        lines.append("built with uncommitted changes in %d files:" % len(changes))
        lines += ["  " + change for change in changes]
    else:
        lines.append("built from a clean tree")
    lines.append("")
    lines += NOTES
    if args.eco:
        lines.append("The top-level views come from the routed top after the %s ECO. The slice" % args.eco)
        lines.append("views are unchanged, because the ECO changes the top level only.")
    lines.append("")
    lines.append("%-28s %12s  %s" % ("file", "bytes", "sha256"))
    for name in sorted(args.files):
        path = os.path.join(args.dir, name)
        lines.append("%-28s %12d  %s" % (name, os.path.getsize(path), sha256(path)))
        print("handoff: %s %d bytes" % (name, os.path.getsize(path)))

    with open(os.path.join(args.dir, "MANIFEST"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print("handoff: MANIFEST of %d files from commit %s%s%s" % (
        len(args.files), commit[:7], ", with the %s ECO" % args.eco if args.eco else "",
        ", with uncommitted changes" if changes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
