#!/usr/bin/env python3
# SLVT share of standard cells

import argparse
import re
import sys

from def_components import fail, read_def

TAG = "check_vt_share"
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="slice DEF")
parser.add_argument("--top", required=True, help="top DEF")
parser.add_argument("--slice-master", default="iotlb_slice")
parser.add_argument("--blocks", default="fakeram_256x64", help="macro masters, space separated")
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
args = parser.parse_args()
blocks = set(args.blocks.split()) | {args.slice_master}


# Count cells by threshold flavour. Taps, fill and decap hold no logic and are left out.
def count(path):
    print(f"{TAG}: reading {path}")
    _, _, components = read_def(path, TAG)
    flavours = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    copies = 0
    for _, master, _, _ in components:
        if master == args.slice_master:
            copies += 1
            continue
        if master in blocks or PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if not match:
            fail(TAG, f"{path}: master {master} is neither a kit cell nor a listed macro")
        flavours[match.group(1)] += 1
    if sum(flavours.values()) == 0:
        fail(TAG, f"{path} has no standard cells")
    return flavours, copies


def share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


slice_cells, _ = count(args.slice)
top_cells, copies = count(args.top)
if copies == 0:
    fail(TAG, f"{args.top} holds no {args.slice_master}")
block_cells = {key: top_cells[key] + copies * slice_cells[key] for key in top_cells}

# report each level and the whole block
over = False
print(f"{TAG}: {'level':<24} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'share':>7}")
for level, flavours in (("slice", slice_cells), ("top own", top_cells),
                        (f"block (top + {copies} slices)", block_cells)):
    value = share(flavours)
    over |= value > args.limit
    print(f"{TAG}: {level:<24} {sum(flavours.values()):>8} {flavours['R']:>8} {flavours['L']:>8} "
          f"{flavours['SL']:>8} {value:>6.1f}%")
print(f"FIGURE slvt_share_pct {share(block_cells):.1f}")

if over:
    fail(TAG, f"SLVT share over {args.limit:g}% of standard cells")
print(f"{TAG}: PASS every level at most {args.limit:g}% SLVT")
