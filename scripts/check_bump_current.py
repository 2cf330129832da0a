#!/usr/bin/env python3
# Current per bump

import argparse
import csv
import gzip
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TAG = "check_bump_current"

# A source point stands for the bump that lies over it, and its current is what crosses the
# edge of a small square around it. The square must hold no other source point.
SQUARE_UM = 2.0
# points of one bump lie on one strap under its pad
PAD_UM = 16.0


def fail(message):
    print(f"{TAG}: FAIL {message}", flush=True)
    sys.exit(1)


def bumps_of(points):
    """Group the source points of a rail into bumps, by strap and pad."""
    bumps = []
    for layer, x, y in sorted(points, key=lambda point: (point[1], point[2])):
        last = bumps[-1] if bumps else None
        if last and last["layer"] == layer and last["x"] == x and y - last["points"][-1][1] <= PAD_UM / 2:
            last["points"].append((x, y))
        else:
            bumps.append({"layer": layer, "x": x, "points": [(x, y)]})
    return bumps


def inside(square, layer, x, y):
    return layer == square[0] and square[1] <= x <= square[3] and square[2] <= y <= square[4]


def read_segments(path, layers):
    """Grid segments with an end on one of the layers, and the largest current of any segment."""
    if not path.is_file():
        fail(f"cannot read {path}")
    segments = []
    largest = 0.0
    with path.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1].strip() != "Current":
            fail(f"{path} has no Current column")
        for number, row in enumerate(rows, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                segment = (layer0, float(x0), float(y0), layer1, float(x1), float(y1), float(amperes))
            except ValueError:
                fail(f"{path} line {number} cannot be read: {','.join(row)}")
            if not all(math.isfinite(value) for value in segment[1:3] + segment[4:]):
                fail(f"{path} line {number} holds a value that is not a number")
            largest = max(largest, abs(segment[6]))
            if layer0 in layers or layer1 in layers:
                segments.append(segment)
    if not segments:
        fail(f"{path} has no segment on {', '.join(sorted(layers))}")
    return segments, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--report", required=True, help="sign-off's report.json with power_mw")
    parser.add_argument("--liberty", required=True, help="a cell library of the power corner, for its voltage")
    parser.add_argument("--tolerance", type=float, default=0.01, help="share by which the bumps' sum may differ")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # read the sources and the power
    try:
        config = tomllib.loads(Path(arguments.config).read_text())
        sources = config["power"]["sources"]
        power_mw = json.loads(Path(arguments.report).read_text())["figures"]["power_mw"]
        opener = gzip.open if arguments.liberty.endswith(".gz") else open
        with opener(arguments.liberty, "rt") as handle:
            voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", handle.read(), re.M)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the sources, the power or the library: {error}")
    if not voltage:
        fail(f"no nom_voltage in {arguments.liberty}")
    volts = float(voltage.group(1))
    expected_ma = power_mw / volts
    print(f"{TAG}: {power_mw:.1f} mW at {volts} V, {expected_ma:.1f} mA on each rail", flush=True)

    lines = ["Rail  Bumps  Sum (mA)  Largest (mA)  Median (mA)  Smallest (mA)  Largest at (um)  Largest segment (mA)"]
    failures = []
    for net, points in sorted(sources.items()):
        bumps = bumps_of(points)
        layers = {bump["layer"] for bump in bumps}
        segments, segment_largest = read_segments(Path(arguments.ir) / f"{net}.current.csv", layers)
        print(f"{TAG}: {net} has {len(points)} source points in {len(bumps)} bumps, "
              f"{len(segments)} segments on {', '.join(sorted(layers))}", flush=True)

        # sum the current leaving each square
        half = SQUARE_UM / 2
        for bump in bumps:
            bump["amperes"] = 0.0
            for x, y in bump["points"]:
                square = (bump["layer"], x - half, y - half, x + half, y + half)
                for layer0, x0, y0, layer1, x1, y1, amperes in segments:
                    if inside(square, layer0, x0, y0) != inside(square, layer1, x1, y1):
                        bump["amperes"] += abs(amperes)

        # check the sum and every bump
        currents = sorted(bump["amperes"] * 1e3 for bump in bumps)
        total = sum(currents)
        if abs(total - expected_ma) > arguments.tolerance * expected_ma:
            failures.append(f"{net} bumps carry {total:.1f} mA, the power gives {expected_ma:.1f} mA")
        for bump in bumps:
            if bump["amperes"] <= 0.0:
                x, y = bump["points"][len(bump["points"]) // 2]
                failures.append(f"{net} bump at ({x}, {y}) um carries no current")
        largest = max(bumps, key=lambda bump: bump["amperes"])
        where = largest["points"][len(largest["points"]) // 2]
        median = currents[len(currents) // 2]
        lines.append(f"{net:<5} {len(bumps):>5} {total:>9.1f} {currents[-1]:>13.2f} {median:>12.2f} "
                     f"{currents[0]:>14.2f}  ({where[0]}, {where[1]})  {segment_largest * 1e3:.2f}")
        print(f"FIGURE bump_current_max_ma_{net} {currents[-1]:.2f}")
        print(f"FIGURE bump_current_median_ma_{net} {median:.2f}")
        print(f"FIGURE bump_current_sum_ma_{net} {total:.1f}")
        print(f"FIGURE grid_segment_current_max_ma_{net} {segment_largest * 1e3:.2f}")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"{TAG}: {line}")
    for failure in failures:
        print(f"{TAG}: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"{TAG}: PASS every bump carries current, and their sum equals the power on each rail")


if __name__ == "__main__":
    main()
