# Simulator commands for the project's own checks

SIMULATOR := poppy

# four-state run of a bench, compiled and run at once; exit 1 on $error
# $(call simulate_four_state,TOP)
simulate_four_state = $(SIMULATOR) sim --top $(1) --timescale 1ns/1ps --seed 1 --threads 4

# gate-level run with the kit's cell models, delays and timing checks off
# $(call simulate_netlist,TOP)
simulate_netlist = $(SIMULATOR) sim --top $(1) --timescale 1ns/1ps --seed 1 --threads 4 -nospecify

# options that record switching activity as SAIF from a time on, and that end a run, in ps
SIMULATE_ACTIVITY = --activity {file} --activity-from {start} --activity-scope $(1)
SIMULATE_STOP = -timeout {end}
