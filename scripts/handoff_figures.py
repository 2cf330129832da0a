#!/usr/bin/env python3
"""Figures of the hand-off set that chip integration reads: the pin map of each abstract by edge
and layer, its supply pins, and the clock insertion delay that each Liberty view carries.

Reads LEF and Liberty from the hand-off folder and writes a reST page. Any file, pin or arc that
it cannot read or place is an error: the page is then not written and the exit status is 1.
"""

import argparse
import collections
import os
import re
import sys

TAG = "handoff_figures"
CORNERS = ("SS", "TT", "FF")
EDGES = ("north", "south", "east", "west")


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


def read_lef(path, macro):
    """Return the macro's size and its pins: name -> (direction, use, [(layer, x0, y0, x1, y1)])."""
    if not os.path.isfile(path):
        fail(f"no {path}")
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                fail(f"{path}:{number}: unreadable RECT")
            pins[pin]["shapes"].append((layer,) + box)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if size is None:
        fail(f"{path}: no SIZE for macro {macro}")
    if not pins:
        fail(f"{path}: no pins for macro {macro}")
    return size, pins


def edge_of(box, size):
    """The edge that a pin shape touches, or None."""
    _, x0, y0, x1, y1 = box
    width, height = size
    touches = []
    if abs(y1 - height) < 1e-3:
        touches.append("north")
    if abs(y0) < 1e-3:
        touches.append("south")
    if abs(x1 - width) < 1e-3:
        touches.append("east")
    if abs(x0) < 1e-3:
        touches.append("west")
    return touches[0] if len(touches) == 1 else None


def port_family(name):
    """The port's prefix (tr0_, apb_, ...) or its bus name."""
    base = name.split("[")[0]
    match = re.match(r"([a-z]+[0-9]*_)", base)
    return match.group(1) + "*" if match else base


def pin_map(size, pins, source):
    rows = collections.OrderedDict((edge, {"families": {}, "layers": collections.Counter(),
                                           "inputs": 0, "outputs": 0}) for edge in EDGES)
    supplies = {}
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            fail(f"{source}: pin {name} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin
            continue
        if len(pin["shapes"]) != 1:
            fail(f"{source}: signal pin {name} has {len(pin['shapes'])} shapes, one expected")
        edge = edge_of(pin["shapes"][0], size)
        if edge is None:
            fail(f"{source}: signal pin {name} does not lie on exactly one edge")
        row = rows[edge]
        row["families"].setdefault(port_family(name), set()).add(name.split("[")[0])
        row["layers"][pin["shapes"][0][0]] += 1
        if pin["direction"] == "INPUT":
            row["inputs"] += 1
        elif pin["direction"] == "OUTPUT":
            row["outputs"] += 1
        else:
            fail(f"{source}: signal pin {name} has direction {pin['direction']}")
    if not supplies:
        fail(f"{source}: no supply pins")
    return rows, supplies


def clock_tree_arcs(path, cell):
    """Return {clock pin: (min of min_clock_tree_path, max of max_clock_tree_path)} in the view's
    time unit, over the first (smallest) input slew of each table."""
    if not os.path.isfile(path):
        fail(f"no {path}")
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit:
        fail(f"{path}: no time_unit")
    if f"cell ({cell})" not in text.replace('"', "") and f"cell({cell})" not in text.replace('"', ""):
        fail(f"{path}: no cell {cell}")
    arcs = {}
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 0
        end = match.end() - 1
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    end = position
                    break
        body = text[match.end():end]
        for arc in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;(.*?)\n\s*\}\s*\n\s*\}",
                               body, re.S):
            kind = arc.group(1)
            firsts = []
            for values in re.findall(r'values\s*\(\s*"([^"]+)"', arc.group(2)):
                try:
                    firsts.append(float(values.split(",")[0]))
                except ValueError:
                    fail(f"{path}: unreadable {kind}_clock_tree_path table on pin {name}")
            if not firsts:
                fail(f"{path}: {kind}_clock_tree_path on pin {name} has no table")
            low, high = arcs.get(name, (None, None))
            if kind == "min":
                low = min(firsts) if low is None else min(low, min(firsts))
            else:
                high = max(firsts) if high is None else max(high, max(firsts))
            arcs[name] = (low, high)
    if not arcs:
        fail(f"{path}: no clock tree arcs")
    for name, (low, high) in arcs.items():
        if low is None or high is None:
            fail(f"{path}: clock pin {name} lacks a min or a max clock tree arc")
    return unit.group(1), arcs


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--levels", nargs="+", default=["iotlb_top", "iotlb_slice"])
    parser.add_argument("--commit", default="unknown", help="commit that the set was built from")
    parser.add_argument("--out", required=True, help="reST page to write")
    args = parser.parse_args()

    page = ["Hand-off figures", "================", "",
            f"Written by ``scripts/handoff_figures.py`` from the hand-off set of commit {args.commit}. "
            "Coordinates are in the LEFs, which remain their only source.", ""]
    for level in args.levels:
        lef = os.path.join(args.dir, f"{level}.lef")
        size, pins = read_lef(lef, level)
        rows, supplies = pin_map(size, pins, lef)
        page += [level, "-" * len(level), "",
                 f"Outline {size[0]:.3f} x {size[1]:.3f} um, {sum(r['inputs'] + r['outputs'] for r in rows.values())} "
                 f"signal pins and {len(supplies)} supply pins.", ""]
        body = []
        for edge, row in rows.items():
            layers = ", ".join(f"{layer} {count}" for layer, count in sorted(row["layers"].items()))
            # a prefix that only one port carries is shown as that port
            families = ", ".join(f"``{family if len(names) > 1 else next(iter(names))}``"
                                 for family, names in sorted(row["families"].items())) or "none"
            body.append([edge.capitalize(), families, str(row["inputs"]), str(row["outputs"]), layers or "none"])
        page += table(["Edge", "Ports", "Inputs", "Outputs", "Pins by layer"], body, [10, 46, 10, 10, 24])
        body = []
        for name, pin in sorted(supplies.items()):
            layers = collections.Counter(shape[0] for shape in pin["shapes"])
            body.append([f"``{name}``", pin["use"].lower(),
                         ", ".join(f"{layer}: {count} shapes" for layer, count in sorted(layers.items()))])
        page += table(["Supply", "Use", "Pin shapes"], body, [16, 14, 70])
        body = []
        clocks = None
        for corner in CORNERS:
            lib = os.path.join(args.dir, f"{level}_{corner}.lib")
            unit, arcs = clock_tree_arcs(lib, level)
            if clocks is None:
                clocks = sorted(arcs)
            elif sorted(arcs) != clocks:
                fail(f"{lib}: clock pins {sorted(arcs)} differ from {clocks}")
            for clock in clocks:
                low, high = arcs[clock]
                body.append([corner, f"``{clock}``", f"{low:.1f}", f"{high:.1f}", f"{high - low:.1f}"])
        page += [f"Clock insertion delay that the Liberty views carry, from the clock pin to the block's "
                 f"registers, at the smallest input slew of each table, in {unit.lstrip('1')}:", ""]
        page += table(["Corner", "Clock pin", "Shortest", "Longest", "Spread"], body, [14, 22, 20, 20, 24])
    with open(args.out, "w") as out:
        out.write("\n".join(page))
    print(f"{TAG}: PASS {args.out} written for {', '.join(args.levels)}")


if __name__ == "__main__":
    main()
