#!/usr/bin/env python3
# Outputs after reset from an unknown state

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

import cell_models

TAG = "check_reset_xstate"

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="four-state simulator command, top included")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--cell-models", help="kit cell models folder, for a netlist")
parser.add_argument("--timeout", type=int, default=1800, help="seconds")
parser.add_argument("files", nargs="+", help="design sources or netlists, then models and the bench")
args = parser.parse_args()


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for path in args.files:
    if not pathlib.Path(path).is_file():
        fail(f"missing input {path}")

# prepare the kit's cell models for a netlist
models = []
if args.cell_models:
    try:
        models = cell_models.prepare(args.cell_models, args.files, out)
    except FileNotFoundError as error:
        fail(str(error))
    print(f"{TAG}: {len(models)} cell model files in {out / 'cells'}")

# run the bench
command = shlex.split(args.simulator) + models + args.files
log_path = out / "simulation.log"
print(f"{TAG}: running the bench, log in {log_path}")
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran past {args.timeout} s")
except OSError as error:
    fail(f"cannot start the simulator: {error.strerror}")
log_path.write_text(result.stdout)

# read the verdict
lines = [line for line in result.stdout.splitlines() if "reset_xstate:" in line or line.startswith("FIGURE")]
for line in lines:
    print(f"{TAG}: {line.split('reset_xstate: ')[-1]}")
figure = re.search(r"^FIGURE unknown_outputs (\d+)", result.stdout, re.M)
passed = re.search(r"reset_xstate: PASS", result.stdout)
if result.returncode != 0 or not figure or not passed:
    tail = "\n".join(result.stdout.splitlines()[-15:])
    if not lines:
        print(tail)
    fail(f"the bench did not pass (exit {result.returncode}); see {log_path}")
print(f"{TAG}: PASS")
