# Testbench runs in the simulators

SIM_DIR := $(BUILD)/sim
SIM_THREADS := 4

# sources and runs, as the grade's design file lists them; its runs carry the grade's period
design_list = $(shell python3 -c 'import json; d = json.load(open("$(TOP_DESIGN)")); print(" ".join($(1)))')
SIM_RTL := $(call design_list,d["files"])
SIM_BENCH := $(call design_list,d["bench"]["files"])
SIM_INCLUDE := $(call design_list,d["bench"]["inc"])
SIM_MODELS_BENCH := $(sort $(wildcard sim/*.v sim/*.sv))

# The slice watch looks inside the design, which the sign-off bench may not, so only these runs bind it.
SIM_WATCH := tb/iotlb_slice_watch.sv
SIM_FILES := $(SIM_RTL) $(SIM_MODELS_BENCH) $(SIM_BENCH) $(SIM_WATCH)
SIM_RUNS := $(shell python3 -c 'import json; [print(r.replace(" ", ",")) for r in json.load(open("$(TOP_DESIGN)"))["bench"]["plusargs"]]')

VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_BENCH := $(VERILATOR_DIR)/Viotlb_tb
POPPY_DIR := $(SIM_DIR)/poppy

# Rewrite the list only when it changes, because the base and ECO design files of a grade share this folder.
$(SIM_DIR)/files.f: $(TOP_DESIGN) tools/sim.mk FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) | cmp -s - $@ || printf '%s\n' $(SIM_FILES) > $@

$(VERILATOR_BENCH): $(SIM_DIR)/files.f $(SIM_FILES) $(firstword $(SIM_INCLUDE))/iotlb_tb_tests.svh
	@echo "sim: building the testbench in Verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY \
	  --top-module iotlb_tb $(addprefix -I,$(SIM_INCLUDE)) --timescale 1ns/1ps -j $(SIM_THREADS) \
	  -Mdir $(VERILATOR_DIR) -f $(SIM_DIR)/files.f > $(VERILATOR_DIR).build.log 2>&1 \
	  || { tail -30 $(VERILATOR_DIR).build.log; exit 1; }

# Run every entry of the bench in Verilator, as sign-off does, and count the passes.
.PHONY: sim-verilator
sim-verilator: $(VERILATOR_BENCH)
	@mkdir -p $(VERILATOR_DIR)/runs
	@passed=0; failed=0; start=$$SECONDS; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  echo "sim: $$args"; \
	  $(VERILATOR_BENCH) $$args > $(VERILATOR_DIR)/runs/$$name.log 2>&1; \
	  grep -E "^(FIGURE|ERROR)" $(VERILATOR_DIR)/runs/$$name.log | head -12; \
	  grep "^slice watch:" $(VERILATOR_DIR)/runs/$$name.log; \
	  if [ "$$(grep -v -e '^- ' -e '^slice watch:' $(VERILATOR_DIR)/runs/$$name.log | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "sim: $$args passed"; \
	  else failed=$$((failed + 1)); echo "sim: $$args FAILED"; fi; \
	done; \
	echo "sim: $$((SECONDS - start)) s for all runs"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Run every entry in Poppy, four-state. A run that asks Verilator for random
# register values gets the same from Poppy.
.PHONY: sim
sim: $(SIM_DIR)/files.f
	@mkdir -p $(POPPY_DIR)/runs
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  seed=$$(echo $$args | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  start=""; case "$$args" in *rand+reset*) start="-initreg random:$$seed";; esac; \
	  echo "sim: $$args"; \
	  poppy sim -f $(SIM_DIR)/files.f $(addprefix -I,$(SIM_INCLUDE)) --top iotlb_tb --timescale 1ns/1ps --seed $${seed:-1} \
	    --threads $(SIM_THREADS) --cache $(POPPY_DIR)/cache $$start $$args \
	    > $(POPPY_DIR)/runs/$$name.log 2>&1; status=$$?; \
	  grep -E "^(FIGURE|ERROR|slice watch:)" $(POPPY_DIR)/runs/$$name.log | head -14; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(POPPY_DIR)/runs/$$name.log; then \
	    passed=$$((passed + 1)); echo "sim: $$args passed"; \
	  else failed=$$((failed + 1)); echo "sim: $$args FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# One run: make sim-one TEST=review SEED=9 [ENGINE=verilator] [EXTRA=+trace]
TEST ?= hit_latency
SEED ?= 1
ENGINE ?= poppy

.PHONY: sim-one
sim-one: $(SIM_DIR)/files.f $(if $(filter verilator,$(ENGINE)),$(VERILATOR_BENCH))
	@mkdir -p $(SIM_DIR)/one
ifeq ($(ENGINE),verilator)
	$(VERILATOR_BENCH) +test=$(TEST) +seed=$(SEED) $(BENCH_PERIOD) $(EXTRA) | tee $(SIM_DIR)/one/$(TEST)_$(SEED).log
else
	poppy sim -f $(SIM_DIR)/files.f $(addprefix -I,$(SIM_INCLUDE)) --top iotlb_tb --timescale 1ns/1ps --seed $(SEED) \
	  --threads $(SIM_THREADS) --cache $(POPPY_DIR)/cache +test=$(TEST) +seed=$(SEED) $(BENCH_PERIOD) $(EXTRA) \
	  | tee $(SIM_DIR)/one/$(TEST)_$(SEED).log
endif
	@grep -qx "BENCH PASS" $(SIM_DIR)/one/$(TEST)_$(SEED).log
