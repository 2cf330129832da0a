#!/usr/bin/env python3
# Channel widths between slices

import argparse

from def_components import fail, read_def, read_lef_sizes

TAG = "check_channels"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="top DEF")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files that hold the slice master")
parser.add_argument("--slice-master", default="iotlb_slice")
parser.add_argument("--slices", type=int, default=8, help="slices the top must hold")
parser.add_argument("--limit", type=float, default=12.0, help="widest channel in um")
args = parser.parse_args()

print(f"{TAG}: reading {args.def_path}")
units, _, components = read_def(args.def_path, TAG)
sizes = read_lef_sizes(args.lef, TAG)
if args.slice_master not in sizes:
    fail(TAG, f"no LEF gives the size of {args.slice_master}")
width, height, _ = sizes[args.slice_master]

# outline every slice, turned ones too
boxes = []
for name, master, position, orient in components:
    if master != args.slice_master:
        continue
    if position is None:
        fail(TAG, f"{name} is not placed")
    dx, dy = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
    x, y = position[0] / units, position[1] / units
    boxes.append((x, y, x + dx, y + dy, name.replace("\\", "")))
print(f"{TAG}: {len(boxes)} instances of {args.slice_master}, {width:.3f} x {height:.3f} um")
if len(boxes) != args.slices:
    fail(TAG, f"found {len(boxes)} slices, expected {args.slices}")

# group slices that overlap in y into rows
rows = []
for box in sorted(boxes, key=lambda box: box[1]):
    if rows and box[1] < max(other[3] for other in rows[-1]):
        rows[-1].append(box)
    else:
        rows.append([box])

# measure the gap from each slice to its east neighbour
widest = None
over = []
for number, row in enumerate(rows):
    row.sort()
    print(f"{TAG}: row {number} at y {row[0][1]:.3f} um: {', '.join(box[4] for box in row)}")
    for west, east in zip(row, row[1:]):
        gap = east[0] - west[2]
        print(f"{TAG}:   {west[4]} to {east[4]}: {gap:.3f} um")
        widest = gap if widest is None else max(widest, gap)
        if gap > args.limit or gap < 0:
            over.append(f"{west[4]} to {east[4]} {gap:.3f} um")
if widest is None:
    fail(TAG, "no row holds two slices")
print(f"FIGURE channel_width_max_um {widest:.3f}")

if over:
    fail(TAG, f"channel wider than {args.limit:g} um or overlapping: {'; '.join(over)}")
print(f"{TAG}: PASS every channel at most {args.limit:g} um")
