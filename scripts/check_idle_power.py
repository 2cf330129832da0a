#!/usr/bin/env python3
# Idle standard-cell power against full load

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

import cell_models

TAG = "check_idle_power"
WINDOWS = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")

parser = argparse.ArgumentParser()
parser.add_argument("--rtl-simulator", required=True, help="RTL simulator command, bench top included")
parser.add_argument("--netlist-simulator", required=True, help="netlist simulator command, bench top included")
parser.add_argument("--activity", required=True, help="options that write activity, with {file} and {start} in ps")
parser.add_argument("--stop", required=True, help="option that ends the run, with {end} in ps")
parser.add_argument("--rtl", required=True, help="RTL sources, models and bench, space separated")
parser.add_argument("--netlist", required=True, help="netlists, models and bench, space separated")
parser.add_argument("--cell-models", required=True, help="kit cell models folder")
parser.add_argument("--plusargs", default="+test=workload")
parser.add_argument("--timer", required=True, help="timer command that runs a Tcl file")
parser.add_argument("--scope", default="iotlb_tb/dut", help="design instance in the SAIF")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--timeout", type=int, default=7200, help="seconds a run")
args = parser.parse_args()


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


def run(name, command):
    log = out / f"{name}.log"
    print(f"{TAG}: {name} run, log in {log}", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the {name} run went past {args.timeout} s")
    except OSError as error:
        fail(f"cannot start the {name} run: {error.strerror}")
    log.write_text(result.stdout)
    return result


def windows(text, name):
    found = dict(re.findall(r"^FIGURE (\w+_ns) (\d+)", text, re.M))
    missing = [key for key in WINDOWS if key not in found]
    if missing:
        fail(f"the {name} run printed no {' '.join(missing)}")
    return {key: int(found[key]) for key in WINDOWS}


# Turn the SAIF's net records below the design's scope into Tcl calls that set the activity of
# every pin on each net. The timer's own SAIF reader looks for pins named like the records, and
# the simulator writes no records for kit cells, so it would see little beyond the ports.
def saif_to_tcl(saif_path, tcl_path):
    text = saif_path.read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration or int(duration.group(1)) == 0:
        fail(f"{saif_path} has no duration")
    duration = int(duration.group(1))
    scope = []
    nets = 0
    wanted = args.scope.split("/")
    with open(tcl_path, "w") as tcl:
        for line in text.splitlines():
            instance = re.match(r"^\(INSTANCE\s+(.+)$", line)
            if instance:
                scope.append(instance.group(1).replace("\\", ""))
            elif line.startswith("(NET"):
                scope.append(None)
            elif line.strip() == ")" and scope:
                scope.pop()
            record = re.match(r"^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)\)", line)
            if record and None in scope and scope[:len(wanted)] == wanted:
                name, high, toggles = record.group(1).replace("\\", ""), int(record.group(3)), int(record.group(5))
                path = "/".join([part for part in scope[len(wanted):] if part] + [name])
                tcl.write(f"annotate {{{path}}} {toggles / duration:.6e} {high / duration:.4f}\n")
                nets += 1
    if nets == 0:
        fail(f"{saif_path} holds no net below {args.scope}")
    return nets


out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
rtl = args.rtl.split()
netlist = args.netlist.split()
for path in rtl + netlist:
    if not pathlib.Path(path).is_file():
        fail(f"missing input {path}")

# find the windows from the workload on the RTL
result = run("rtl", shlex.split(args.rtl_simulator) + rtl + shlex.split(args.plusargs))
times = windows(result.stdout, "RTL")
print(f"{TAG}: full load {times['full_start_ns']} to {times['full_end_ns']} ns, "
      f"idle {times['idle_start_ns']} to {times['idle_end_ns']} ns")
if "BENCH PASS" not in result.stdout:
    print(f"{TAG}: note: the workload's own checks did not pass on the RTL")

# Record the idle window on the netlist to the end of the run, which follows the window at
# once, and hold the run's windows to the RTL's, so that the cut full-load run below covers
# the same cycles.
models = cell_models.prepare(args.cell_models, netlist, out)
saif = {window: out / f"{window}.saif" for window in ("full", "idle")}
activity = args.activity.format(file=saif["idle"], start=1000 * times["idle_start_ns"])
result = run("netlist_idle", shlex.split(args.netlist_simulator) + shlex.split(activity) + models + netlist
             + shlex.split(args.plusargs))
if windows(result.stdout, "netlist") != times:
    fail("the netlist's workload runs on other cycles than the RTL's")
if "BENCH PASS" not in result.stdout:
    print(f"{TAG}: note: the workload's own checks did not pass on the netlist")

# record the full-load window on the netlist
activity = args.activity.format(file=saif["full"], start=1000 * times["full_start_ns"])
stop = args.stop.format(end=1000 * times["full_end_ns"])
run("netlist_full", shlex.split(args.netlist_simulator) + shlex.split(activity) + shlex.split(stop) + models
    + netlist + shlex.split(args.plusargs))
for window, path in saif.items():
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no activity written for the {window} window")

# compute the power of both windows
activity = {}
for window, path in saif.items():
    activity[window] = out / f"{window}.activity.tcl"
    print(f"{TAG}: {saif_to_tcl(path, activity[window])} nets of the {window} window in {activity[window]}")
environment = dict(os.environ, POWER_ACTIVITY_FULL=str(activity["full"]), POWER_ACTIVITY_IDLE=str(activity["idle"]))
log = out / "power.log"
print(f"{TAG}: power, log in {log}")
timer = subprocess.Popen(shlex.split(args.timer) + [str(pathlib.Path(__file__).with_suffix(".tcl"))],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
lines = []
with open(log, "w") as handle:
    for line in timer.stdout:
        handle.write(line)
        lines.append(line)
        if line.startswith((TAG, "FIGURE", "Annotated", "Error")):
            print(line.rstrip() if line.startswith((TAG, "FIGURE")) else f"{TAG}: {line.rstrip()}", flush=True)
timer.wait()
result = subprocess.CompletedProcess(timer.args, timer.returncode, "".join(lines))
if result.returncode != 0 or not re.search(rf"^{TAG}: PASS", result.stdout, re.M):
    fail(f"see {log}")
