#!/usr/bin/env python3
# Supply drop of slice and top together

import argparse
import json
import re
import sys

TAG = "check_ir_sum"
DROP = re.compile(r"^([0-9.]+) % ")

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="report.json of the slice's whole sign-off run")
parser.add_argument("--top", required=True, help="report.json of the top's whole sign-off run")
parser.add_argument("--rails", default="VDD VSS")
parser.add_argument("--limit", type=float, default=3.0, help="largest drop of a rail in percent")
args = parser.parse_args()


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


# Read each rail's drop from the ir check of one run; any rail that is missing or unread fails.
def drops(path):
    print(f"{TAG}: reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"{path} has no ir check")
    if check.get("status") != "pass":
        print(f"{TAG}: note: the ir check of {path} says {check.get('status')}")
    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{path}: can't read the drop of {name} from '{item.get('text')}'")
        found[name[len("drop/"):]] = float(match.group(1))
    for rail in args.rails.split():
        if rail not in found:
            fail(f"{path} gives no drop for {rail}")
    return found, check.get("notes", [])


slice_drops, slice_notes = drops(args.slice)
top_drops, top_notes = drops(args.top)
for note in slice_notes + top_notes:
    print(f"{TAG}: sign-off note: {note}")

# add the slice's own drop to the top's at each rail
over = []
print(f"{TAG}: {'rail':<6} {'slice %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}")
for rail in args.rails.split():
    total = slice_drops[rail] + top_drops[rail]
    print(f"{TAG}: {rail:<6} {slice_drops[rail]:8.3f} {top_drops[rail]:8.3f} {total:8.3f} {args.limit:8.3f}")
    print(f"FIGURE ir_drop_sum_pct_{rail} {total:.3f}")
    if total > args.limit:
        over.append(f"{rail} {total:.3f}%")

if over:
    fail(f"drop over {args.limit}% on {', '.join(over)}")
print(f"{TAG}: PASS every rail within {args.limit}%")
