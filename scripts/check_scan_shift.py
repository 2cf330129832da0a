#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys

import cell_models

TAG = "check_scan_shift"

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="four-state simulator command, top scan_shift_tb included")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--top", required=True, help="netlist's top module")
parser.add_argument("--clocks", default="clk apb_pclk", help="clock ports, all shifted at the period")
parser.add_argument("--high", default="rst_n apb_presetn scan_en scan_mode", help="inputs held at 1")
parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period, 100 MHz in shift mode")
parser.add_argument("--limit", type=int, default=400, help="longest chain in flops")
parser.add_argument("--cell-models", help="kit cell models folder")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800, help="seconds")
parser.add_argument("netlists", nargs="+", help="top netlist first, then blocks and models")
args = parser.parse_args()


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for path in args.netlists:
    if not pathlib.Path(path).is_file():
        fail(f"missing input {path}")

# read the top's ports
text = pathlib.Path(args.netlists[0]).read_text()
module = re.search(rf"^\s*module\s+{re.escape(args.top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
if not module:
    fail(f"{args.netlists[0]} has no module {args.top}")
ports = {}
for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                              module.group(1), re.M):
    width = abs(int(high) - int(low)) + 1 if high else 1
    for name in names.split(","):
        ports[name.strip()] = (direction, width)
if "scan_in" not in ports or "scan_out" not in ports:
    fail(f"{args.top} has no scan_in or scan_out port")
chains = ports["scan_in"][1]
if ports["scan_out"][1] != chains:
    fail(f"scan_in has {chains} bits and scan_out {ports['scan_out'][1]}")
clocks = args.clocks.split()
high = set(args.high.split())
for name in clocks + sorted(high):
    if name not in ports:
        fail(f"{args.top} has no port {name}")
print(f"{TAG}: {args.top} has {chains} chains")

# write a random pattern that fills the longest chain twice
cycles = 3 * args.limit
generator = random.Random(args.seed)
pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
(out / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in pattern))

# Write the bench. Every clock runs at the shift period, scan is enabled and other inputs are low.
half = args.period_ns / 2
lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
for name, (direction, width) in ports.items():
    lines.append(f"  logic [{width - 1}:0] {name};")
lines += ["", f"  logic [{chains - 1}:0] pattern [{cycles}];", "  int samples;", ""]
for name in clocks:
    lines += [f"  initial {name} = 1'b0;", f"  always #{half} {name} = ~{name};"]
for name, (direction, width) in ports.items():
    if direction == "input" and name not in clocks and name != "scan_in":
        lines.append(f"  initial {name} = '{'1' if name in high else '0'};")
lines += ["", f"  {args.top} dut ("]
lines.append(",\n".join(f"    .{name}({name})" for name in ports))
lines += ["  );", "",
          "  initial begin",
          f"    $readmemb(\"{(out / 'pattern.txt').resolve()}\", pattern);",
          f"    samples = $fopen(\"{(out / 'samples.txt').resolve()}\", \"w\");",
          f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
          f"      @(negedge {clocks[0]});",
          "      $fdisplay(samples, \"%b\", scan_out);",
          "      scan_in = pattern[cycle];",
          "    end",
          "    $fclose(samples);",
          "    $display(\"scan_shift: done\");",
          "    $finish;",
          "  end", "", "endmodule", ""]
bench = out / "scan_shift_tb.sv"
bench.write_text("\n".join(lines))

# prepare the kit's cell models
models = []
if args.cell_models:
    try:
        models = cell_models.prepare(args.cell_models, args.netlists, out)
    except FileNotFoundError as error:
        fail(str(error))

# shift
command = shlex.split(args.simulator) + models + args.netlists + [str(bench)]
print(f"{TAG}: shifting {cycles} cycles at {args.period_ns:g} ns, log in {out / 'simulation.log'}")
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran past {args.timeout} s")
except OSError as error:
    fail(f"cannot start the simulator: {error.strerror}")
(out / "simulation.log").write_text(result.stdout)
if result.returncode != 0 or "scan_shift: done" not in result.stdout:
    print("\n".join(result.stdout.splitlines()[-10:]))
    fail(f"the simulation did not finish (exit {result.returncode})")
samples = [line.strip() for line in (out / "samples.txt").read_text().splitlines()]
if len(samples) != cycles or any(len(line) != chains for line in samples):
    fail("the sample file is short or malformed")

# Find each chain's length and polarity. The output must repeat the input, delayed by the
# length and complemented where the chain inverts, in every cycle after the fill.
broken = []
lengths = []
for chain in range(chains):
    column = [line[chains - 1 - chain] for line in samples]
    found = None
    for length in range(1, args.limit + 1):
        for inversion in (0, 1):
            if all(column[cycle] == str(pattern[cycle - length][chain] ^ inversion)
                   for cycle in range(length, cycles)):
                found = (length, inversion)
                break
        if found:
            break
    if found:
        lengths.append(found[0])
        print(f"{TAG}: chain {chain:3d} returns the pattern after {found[0]:3d} flops"
              f"{', inverted' if found[1] else ''}")
    else:
        unknown = sum(bit not in "01" for bit in column[args.limit:])
        broken.append(chain)
        print(f"{TAG}: chain {chain:3d} FAIL does not return the pattern within {args.limit} flops"
              f"{f' ({unknown} unknown samples)' if unknown else ''}")

print(f"FIGURE scan_chains_broken {len(broken)}")
if lengths:
    print(f"FIGURE scan_chain_longest {max(lengths)}")
if broken:
    fail(f"{len(broken)} of {chains} chains do not shift: {' '.join(str(chain) for chain in broken)}")
print(f"{TAG}: PASS all {chains} chains shift")
