#!/usr/bin/env python3
# APB reset race on the register crossing

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import threading

TAG = "check_apb_reset_race"
FIGURES = ["race_trials", "race_trials_differing", "race_mixed_words", "race_outcomes_none",
           "race_outcomes_issued", "race_outcomes_wrong", "access_length_errors"]

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="four-state simulator command, top included")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--timeout", type=int, default=600, help="seconds")
parser.add_argument("files", nargs="+", help="design sources, models and the bench")
args = parser.parse_args()


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for path in args.files:
    if not pathlib.Path(path).is_file():
        fail(f"missing input {path}")

# run the bench and pass its progress lines on as they come
command = shlex.split(args.simulator) + args.files
log_path = out / "simulation.log"
print(f"{TAG}: running the bench, log in {log_path}")
try:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
except OSError as error:
    fail(f"cannot start the simulator: {error.strerror}")
timer = threading.Timer(args.timeout, process.kill)
timer.start()
lines = []
with open(log_path, "w") as log:
    for line in process.stdout:
        log.write(line)
        lines.append(line.rstrip("\n"))
        # The verdict comes last, from this script.
        if "apb_reset_race: " in line and "apb_reset_race: PASS" not in line and not line.startswith("ERROR"):
            print(f"{TAG}: {line.rstrip().split('apb_reset_race: ', 1)[1]}", flush=True)
        elif line.startswith("FIGURE"):
            print(line.rstrip(), flush=True)
status = process.wait()
timed_out = not timer.is_alive()
timer.cancel()

# read the verdict
text = "\n".join(lines)
if timed_out:
    fail(f"the simulation ran past {args.timeout} s; see {log_path}")
figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M)}
missing = [name for name in FIGURES if name not in figures]
verdicts = re.findall(r"apb_reset_race: (PASS|FAIL) (.*)$", text, re.M)
if status != 0 or missing or not verdicts or verdicts[-1][0] != "PASS":
    if not any("apb_reset_race: " in line for line in lines):
        print("\n".join(lines[-15:]))
    if verdicts and verdicts[-1][0] == "FAIL":
        fail(f"{verdicts[-1][1]} (exit {status}); see {log_path}")
    reason = f"no FIGURE {' '.join(missing)}, " if missing else ""
    errors = [line for line in lines if re.search(r"\berror\b", line, re.I)]
    first_error = f": {errors[0].strip()}" if errors else ""
    fail(f"the bench did not pass ({reason}exit {status}){first_error}; see {log_path}")
print(f"{TAG}: PASS {figures['race_trials']} trials, {figures['race_trials_differing']} with differing flops, "
      f"{figures['race_mixed_words']} took a mixed word, {figures['race_outcomes_none']} did not write and "
      f"{figures['race_outcomes_issued']} wrote as issued; every access length as specified")
