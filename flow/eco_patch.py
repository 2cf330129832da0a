#!/usr/bin/env python3
# Functional patch from two synthesized netlists

import argparse
import gzip
import hashlib
import re
import sys

TAG = "eco_patch"

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="synthesized netlist of the frozen design")
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--top", required=True, help="top module of both")
parser.add_argument("--liberty", nargs="+", required=True, help="views of every cell and macro")
parser.add_argument("--layout", required=True, help="netlist of the layout that the patch goes into")
parser.add_argument("--prefix", required=True, help="name prefix of the copied cells and nets")
parser.add_argument("--expect", nargs="*", default=[], help="register name patterns that must change")
parser.add_argument("--out", required=True, help="Tcl patch for the layout")
args = parser.parse_args()


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


# pin directions, output functions and sequential cells from the views
directions = {}
functions = {}
sequential = set()
macros = set()
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                if "fakeram" in path or "iotlb_slice" in path:
                    macros.add(cell)
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and cell:
                directions[cell][pin] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell:
                functions.setdefault(cell, {})[pin] = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line) and cell:
                sequential.add(cell)
    print(f"{TAG}: read {path}")


def read_netlist(path):
    text = open(path).read()
    module = re.search(rf"^module\s+{re.escape(args.top)}\b.*?^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path} has no module {args.top}")
    body = module.group(0)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this reader does not take")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "reg"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit[1:] if bit.startswith("\\") else bit
                continue
            if net.startswith("\\"):
                net = net[1:]
            if net:
                connections[pin] = net
        if master not in directions:
            fail(f"{path}: no view of {master} ({name})")
        cells[name] = (master, connections)
    return ports, cells


def drivers_of(cells, ports):
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if directions[master].get(pin) == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = ("cell", name, pin)
    return drivers


def is_boundary(master):
    return master in sequential or master not in combinational_masters


# Combinational cells are those of the kit's views without a register or a clock gate; macros and
# registers bound every cone.
combinational_masters = set(cell for cell in directions if cell not in sequential and cell not in macros)

base_ports, base_cells = read_netlist(args.base)
new_ports, new_cells = read_netlist(args.new)
print(f"{TAG}: base {len(base_cells)} cells, new {len(new_cells)} cells")
if base_ports != new_ports:
    fail("the two netlists have different ports")
base_drivers = drivers_of(base_cells, base_ports)
new_drivers = drivers_of(new_cells, new_ports)


# Each cell's output as a Python expression over its input pins. A signal is one integer whose bits
# are the patterns, and the result is cut to the patterns' width.
compiled = {}


def evaluator(master, pin):
    key = (master, pin)
    if key not in compiled:
        text = functions.get(master, {}).get(pin)
        if text is None:
            fail(f"no function for {master}/{pin}")
        if re.search(r"[\^']", text):
            fail(f"function of {master}/{pin} has an operator that this reader does not take: {text}")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", text)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"^\s*1\s*$", "MASK", expression)
        compiled[key] = compile(expression, f"{master}/{pin}", "eval")
    return compiled[key]


def boundary_key(net, drivers, cells):
    if re.fullmatch(r"\d+'[bh]0+", net):
        return "const:0"
    if re.fullmatch(r"\d+'[bh]0*1", net):
        return "const:1"
    if net not in drivers:
        return "undriven:" + net
    kind, name, pin = drivers[net]
    if kind == "port":
        return "port:" + name
    if is_boundary(cells[name][0]):
        return f"reg:{name}/{pin}"
    return None


# Registers compare by their next state on 256 random patterns given to every boundary signal,
# keyed by the register or port that drives it, so that restructured but equal cones match.
WIDTH = 256
MASK = (1 << WIDTH) - 1


def random_word(key):
    return int.from_bytes(hashlib.sha256(key.encode()).digest(), "little")


def value(net, cells, drivers, memo, word=random_word, mask=MASK):
    if net in memo:
        if memo[net] is None:
            fail(f"combinational loop at {net}")
        return memo[net]
    key = boundary_key(net, drivers, cells)
    if key is not None:
        return 0 if key == "const:0" else mask if key == "const:1" else word(key)
    kind, name, pin = drivers[net]
    master, connections = cells[name]
    memo[net] = None
    inputs = {input_pin: value(input_net, cells, drivers, memo, word, mask) for input_pin, input_net in connections.items()
              if directions[master].get(input_pin) == "input"}
    result = eval(evaluator(master, pin), {"MASK": mask}, {"values": inputs}) & mask
    memo[net] = result
    return result


def support(net, cells, drivers, memo):
    if net in memo:
        return memo[net]
    key = boundary_key(net, drivers, cells)
    if key is not None:
        return frozenset() if key.startswith("const:") else frozenset([key])
    kind, name, pin = drivers[net]
    master, connections = cells[name]
    memo[net] = frozenset()
    result = frozenset().union(*[support(input_net, cells, drivers, memo) for input_pin, input_net in connections.items()
                                 if directions[master].get(input_pin) == "input"])
    memo[net] = result
    return result


# Two nets are the same function only if they read the same boundary signals and agree on every
# assignment of them. Up to 20 signals are enumerated; nets with more are never taken as equal.
def exhaustively_equal(first, first_cells, first_drivers, second, second_cells, second_drivers):
    names = support(first, first_cells, first_drivers, {})
    if names != support(second, second_cells, second_drivers, {}) or len(names) > 20:
        return False
    size = 1 << len(names)
    mask = (1 << size) - 1
    words = {}
    for index, name in enumerate(sorted(names)):
        block = ((1 << (1 << index)) - 1) << (1 << index)
        period = 1 << (index + 1)
        pattern = 0
        for start in range(0, size, period):
            pattern |= block << start
        words[name] = pattern & mask
    return value(first, first_cells, first_drivers, {}, words.get, mask) == \
        value(second, second_cells, second_drivers, {}, words.get, mask)


def register_inputs(master, connections):
    return {pin: net for pin, net in connections.items()
            if directions[master].get(pin) == "input" and not re.match(r"CLK|CK|GCLK", pin)}


def agreement(first, second):
    return bin(MASK ^ (first ^ second)).count("1") / WIDTH


# A register whose next state is the base's exact complement would need its readers inverted,
# which this patch does not do.
base_memo = {}
new_memo = {}
changed = []
added = []
for name, (master, connections) in sorted(new_cells.items()):
    if not is_boundary(master):
        continue
    if name not in base_cells:
        added.append(name)
        continue
    base_master, base_connections = base_cells[name]
    new_inputs = register_inputs(master, connections)
    base_inputs = register_inputs(base_master, base_connections)
    if sorted(new_inputs) != sorted(base_inputs):
        fail(f"register {name} has other input pins than in the base")
    same = [agreement(value(new_inputs[pin], new_cells, new_drivers, new_memo),
                      value(base_inputs[pin], base_cells, base_drivers, base_memo)) for pin in new_inputs]
    if master in sequential and same == [0.0]:
        fail(f"register {name} keeps the complement of the base's")
    if any(share != 1.0 for share in same):
        changed.append(name)
removed = sorted(name for name, (master, _) in base_cells.items() if is_boundary(master) and name not in new_cells)
changed_outputs = sorted(port for port, direction in new_ports.items() if direction == "output" and
                         value(port, new_cells, new_drivers, new_memo) != value(port, base_cells, base_drivers, base_memo))
print(f"{TAG}: {len(changed)} registers change, {len(added)} are new, {len(removed)} are gone, "
      f"{len(changed_outputs)} outputs change")
for name in changed + added:
    print(f"{TAG}:   {'new' if name in added else 'changed'} {name}")
if removed:
    fail(f"registers of the base are gone: {' '.join(removed)}")
if changed_outputs:
    fail(f"output cones change, which this patch does not copy: {' '.join(changed_outputs)}")
for pattern in args.expect:
    if not any(re.fullmatch(pattern, name) for name in changed + added):
        fail(f"no register matching {pattern} changed")


# Copy each changed or new register's fan-in cone down to registers, macros and ports.
# A net of the cone whose function equals that of a net of the base that the layout still holds is
# taken from the layout, so that only the changed logic is copied. The random patterns propose the
# pairs, and only pairs proved equal on every assignment of their inputs are taken: an address
# decode, for one, is 0 on every random pattern.
layout_text = open(args.layout).read()
layout_nets = set(net.strip().lstrip("\\") for net in re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[^(){},]*?)\s*\)", layout_text))
shared_nets = {}
for net, word in base_memo.items():
    if word is not None and net in layout_nets and base_drivers.get(net, ("port",))[0] == "cell":
        shared_nets.setdefault(word, []).append(net)
print(f"{TAG}: {len(shared_nets)} values of the base can be taken from the layout")
proposed = 0
refused = 0


def shared_net(net):
    global proposed, refused
    for candidate in shared_nets.get(new_memo.get(net), []):
        proposed += 1
        if exhaustively_equal(net, new_cells, new_drivers, candidate, base_cells, base_drivers):
            return candidate
        refused += 1
    return None


cone = set()
boundary = {}


def collect(net, root=False):
    if re.fullmatch(r"\d+'[bh][0-9a-f]+", net):
        fail(f"constant {net} in a cone, which this patch does not take")
    match = None if root else shared_net(net)
    if match is not None:
        boundary[net] = ("layout", match, "")
        return
    kind, name, pin = new_drivers[net]
    if kind == "port":
        boundary[net] = ("port", name, "")
        return
    master, connections = new_cells[name]
    if is_boundary(master):
        if name not in base_cells:
            boundary[net] = ("new", name, pin)
        else:
            boundary[net] = ("register", name, pin)
        return
    if name in cone:
        return
    cone.add(name)
    for input_pin, input_net in connections.items():
        if directions[master].get(input_pin) == "input":
            collect(input_net)


for name in changed + added:
    master, connections = new_cells[name]
    for pin, net in register_inputs(master, connections).items():
        collect(net, root=True)
print(f"{TAG}: {proposed - refused} nets of the layout taken after proof, {refused} proposed by the patterns refused")
print(f"{TAG}: the cones hold {len(cone)} cells and reach {len(boundary)} boundary signals")

# write the patch
cell_names = {name: args.prefix + re.sub(r"[^\w]", "_", name).strip("_") for name in sorted(cone)}
net_names = {}


def net_reference(net):
    if net in boundary:
        kind, name, pin = boundary[net]
        return f"{{{kind} {{{name}}} {pin}}}"
    if net not in net_names:
        net_names[net] = args.prefix + "net" + str(len(net_names))
    return f"{{net {net_names[net]} {{}}}}"


lines = []
for name in added:
    master, connections = new_cells[name]
    clock = [net for pin, net in connections.items() if re.match(r"CLK|CK", pin)]
    sibling = sorted(other for other, (other_master, other_connections) in new_cells.items()
                     if other in base_cells and other_master in sequential and
                     [net for pin, net in other_connections.items() if re.match(r"CLK|CK", pin)] == clock)
    if not sibling:
        fail(f"new register {name} has no register of the base on its clock")

    # The register of the base whose name shares the longest start with the new one gives the
    # new register its clock, scan enable and place in the chain.
    def shared(other):
        length = 0
        while length < min(len(name), len(other)) and name[length] == other[length]:
            length += 1
        return length
    nearest = max(sibling, key=lambda other: (shared(other), other))
    lines.append(f"patch_register {{{name}}} {master} {{{nearest}}}")
for name in sorted(cone):
    master, connections = new_cells[name]
    lines.append(f"patch_cell {cell_names[name]} {master}")
for name in sorted(cone):
    master, connections = new_cells[name]
    for pin, net in sorted(connections.items()):
        lines.append(f"patch_connect {cell_names[name]} {pin} {net_reference(net)}")
for name in changed + added:
    master, connections = new_cells[name]
    for pin, net in sorted(register_inputs(master, connections).items()):
        lines.append(f"patch_drive {{{name}}} {pin} {net_reference(net)}")
with open(args.out, "w") as handle:
    handle.write("# generated by flow/eco_patch.py from the two synthesized netlists\n")
    handle.write("\n".join(lines) + "\n")
print(f"{TAG}: {len(cone)} cells, {len(net_names)} nets and {len(added)} registers written to {args.out}")
