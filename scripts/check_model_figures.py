#!/usr/bin/env python3
# Bench figures against the reference model

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import pipeline  # noqa: E402

TAG = "check_model_figures"
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)$")
HEADER = re.compile(r"^\[\d+\] (\w+): seed (\d+),")

parser = argparse.ArgumentParser()
parser.add_argument("--latency-log", required=True, help="log of the bench's hit_latency run")
parser.add_argument("--workload-log", required=True, help="log of the bench's workload run")
parser.add_argument("--tolerance", type=int, default=42,
                    help="largest difference of lookups_per_kcycle from the model")
parser.add_argument("--least-window", type=int, default=10000, help="shortest measuring window in cycles")
args = parser.parse_args()


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


# Read the FIGURE lines and the seed of one bench run that passed.
def read_run(path, test):
    print(f"{TAG}: reading {path}")
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    figures = {}
    seed = None
    for line in lines:
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if match is None:
                fail(f"{path}: FIGURE line not understood: {line}")
            figures[match.group(1)] = int(match.group(2))
        header = HEADER.match(line)
        if header and seed is None:
            if header.group(1) != test:
                fail(f"{path} is a log of the {header.group(1)} run, not of {test}")
            seed = int(header.group(2))
    if seed is None:
        fail(f"{path}: no header line with the run's seed")
    if "BENCH PASS" not in lines:
        fail(f"{path}: the bench run did not pass")
    return seed, figures


def figure(figures, name, path):
    if name not in figures:
        fail(f"{path}: no FIGURE {name}")
    return figures[name]


# read both runs
_, latency_figures = read_run(args.latency_log, "hit_latency")
bench_latency = figure(latency_figures, "hit_latency_cycles", args.latency_log)
seed, workload_figures = read_run(args.workload_log, "workload")
bench_rate = figure(workload_figures, "lookups_per_kcycle", args.workload_log)
window = figure(workload_figures, "window_cycles", args.workload_log)
churn_interval = figure(workload_figures, "churn_interval_cycles", args.workload_log)
if window < args.least_window:
    fail(f"the bench measured over {window} cycles, fewer than {args.least_window}")

# predict the same workload: the bench's seed and churn interval
print(f"{TAG}: model workload with seed {seed}, a new PASID every {churn_interval} cycles")
model_latency = pipeline.hit_latency()
model_rate, _ = pipeline.workload_rate(seed=seed, churn_interval=churn_interval)

# compare
failures = 0
print(f"{TAG}: {'figure':<22} {'bench':>6} {'model':>6}")
print(f"{TAG}: {'hit_latency_cycles':<22} {bench_latency:>6} {model_latency:>6}")
print(f"{TAG}: {'lookups_per_kcycle':<22} {bench_rate:>6} {model_rate:>6}")
print(f"FIGURE model_hit_latency_cycles {model_latency}")
print(f"FIGURE model_lookups_per_kcycle {model_rate}")
if bench_latency != model_latency:
    print(f"{TAG}: FAIL hit latency {bench_latency} cycles differs from the model's {model_latency}")
    failures += 1
difference = bench_rate - model_rate
if abs(difference) > args.tolerance:
    print(f"{TAG}: FAIL lookup rate differs from the model's by {difference:+d} per 1000 cycles, "
          f"more than {args.tolerance}")
    failures += 1
else:
    print(f"{TAG}: lookup rate differs from the model's by {difference:+d} per 1000 cycles, "
          f"within {args.tolerance}")
if failures:
    sys.exit(1)
print(f"{TAG}: PASS")
