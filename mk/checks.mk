# The project's own checks: targets that sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
PYTHON := python3 -u -B
OPENROAD := openroad -no_splash -exit

# The latest layout of a level is sign-off's export once a full run exists, and the flow's
# last stage before that. Either can be named on the command line.
latest_layout = $(firstword $(wildcard $(BUILD)/signoff/$(1)$(GRADE_SUFFIX)/layout/final.$(2)) \
  $(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.$(2)))) $(BUILD)/$(1)/no-layout.$(2))
SLICE_LAYOUT_DEF ?= $(call latest_layout,iotlb_slice,def)
TOP_LAYOUT_DEF ?= $(call latest_layout,iotlb_top,def)
SLICE_NETLIST ?= $(call latest_layout,iotlb_slice,v)
TOP_NETLIST ?= $(call latest_layout,iotlb_top,v)
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# The RTL instantiates a few kit cells, which sim/ models. A netlist takes the kit's own models
# for all cells but the SRAM and the clock gate.
RTL_MODELS = $(sort $(wildcard sim/*.v sim/*.sv))
SIM_MODELS := sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.sv

# keep the lines that a check prints about itself, and its exit status
# $(call run_check,NAME,COMMAND)
define run_check
	@mkdir -p $(CHECKS_DIR)
	@echo "$(1): started"
	@set -o pipefail; $(2) 2>&1 | tee $(CHECKS_DIR)/$(1).log | grep --line-buffered -E "^($(1)|FIGURE)"
endef

# outputs after reset from an unknown state, on the RTL and on the latest netlists
RESET_RTL = rtl/iotlb_pkg.sv $(filter-out rtl/iotlb_pkg.sv,$(sort $(TOP_RTL) $(SLICE_RTL)))
RESET_BENCH := tests/reset_xstate_tb.sv

.PHONY: check-reset-xstate check-reset-xstate-netlist
check-reset-xstate:
	$(call run_check,check_reset_xstate,$(PYTHON) scripts/check_reset_xstate.py \
	  --simulator "$(call simulate_four_state,reset_xstate_tb)" --out $(CHECKS_DIR)/reset_xstate_rtl \
	  $(RESET_RTL) $(RTL_MODELS) $(RESET_BENCH))

check-reset-xstate-netlist:
	@echo "check_reset_xstate: netlists $(TOP_NETLIST) $(SLICE_NETLIST)"
	$(call run_check,check_reset_xstate,$(PYTHON) scripts/check_reset_xstate.py \
	  --simulator "$(call simulate_netlist,reset_xstate_tb)" --out $(CHECKS_DIR)/reset_xstate_netlist \
	  --cell-models $(CELL_MODELS) rtl/iotlb_pkg.sv $(TOP_NETLIST) $(SLICE_NETLIST) $(SIM_MODELS) $(RESET_BENCH))

# An APB reset that falls just before the edge ending an access's setup phase, modelled with a
# second copy of the top whose reset falls just after it, and the APB access lengths
RACE_BENCH := tests/apb_reset_race_tb.sv
# $(call check_apb_reset_race,SOURCES,FOLDER)
check_apb_reset_race = $(PYTHON) scripts/check_apb_reset_race.py \
  --simulator "$(call simulate_four_state,apb_reset_race_tb)" --out $(2) $(1) $(RTL_MODELS) $(RACE_BENCH)

# the bridge's start as it was before the mend of the race, on the committed RTL otherwise
RACE_UNMENDED_RTL = rtl/iotlb_pkg.sv $(filter-out rtl/iotlb_pkg.sv rtl/iotlb_apb.sv,$(sort $(TOP_RTL) $(SLICE_RTL))) \
  tests/cases/apb_reset_race/iotlb_apb_unmended.sv

.PHONY: check-apb-reset-race
check-apb-reset-race:
	$(call run_check,check_apb_reset_race,$(call check_apb_reset_race,$(RESET_RTL),$(CHECKS_DIR)/apb_reset_race))

# SLVT share of each level and of the whole block
.PHONY: check-vt-share
check-vt-share:
	$(call run_check,check_vt_share,$(PYTHON) scripts/check_vt_share.py --slice $(SLICE_LAYOUT_DEF) --top $(TOP_LAYOUT_DEF))

# slice utilization
.PHONY: check-utilization
check-utilization:
	$(call run_check,check_utilization,KIT_LEFS="$(KIT_LEFS)" UTILIZATION_DEF=$(SLICE_LAYOUT_DEF) \
	  $(OPENROAD) scripts/check_utilization.tcl)

# channels between the slices of each row
.PHONY: check-channels
check-channels:
	$(call run_check,check_channels,$(PYTHON) scripts/check_channels.py --def $(TOP_LAYOUT_DEF) --lef $(SLICE_VIEW_LEF))

# Flat timing of the top with every slice copy, one session for each mode and corner. It needs
# sign-off's final netlists and extractions at both levels; the estimate target times the latest
# placed netlists without parasitics and with ideal clocks.
STA = sta -no_splash -threads $(FLAT_THREADS) -exit
FLAT_THREADS ?= 2
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
# The configuration names are set in flow.mk and top.mk, which are read after this file.
SLICE_SIGNOFF_OUT = $(BUILD)/signoff/$(SLICE_CONFIG)
TOP_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP_CONFIG)
FLAT_FINAL = $(SLICE_SIGNOFF_OUT)/layout/final.v $(TOP_SIGNOFF_OUT)/layout/final.v \
  $(foreach corner,$(FLAT_CORNERS),$(SLICE_SIGNOFF_OUT)/parasitics/$(corner).spef $(TOP_SIGNOFF_OUT)/parasitics/$(corner).spef)

# One session for each mode and corner of a flat script, all four side by side. An empty SPEF
# switch leaves out parasitics. A session that leaves no exit status counts as failed.
# $(call flat_sessions,NAME,SCRIPT,SLICE_NETLIST,TOP_NETLIST,SPEF_SWITCH,REPORT_FOLDER)
define flat_sessions
	@mkdir -p $(6)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "$(1): session $$mode $$corner started, log in $(6)/$$mode.$$corner.log"; \
	  rm -f $(6)/$$mode.$$corner.status; \
	  libs="$(KIT_LIBS_SS)"; [ $$corner = FF ] && libs="$(KIT_LIBS_FF)"; \
	  ( FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=constraints/$(TOP_CONFIG).$$mode.sdc \
	    FLAT_SLICE_NETLIST=$(3) FLAT_TOP_NETLIST=$(4) FLAT_REPORT=$(6)/$$mode.$$corner.paths.rpt \
	    FLAT_TOP_SPEF=$(if $(5),$(TOP_SIGNOFF_OUT)/parasitics/$$corner.spef) \
	    FLAT_SLICE_SPEF=$(if $(5),$(SLICE_SIGNOFF_OUT)/parasitics/$$corner.spef) \
	    $(STA) $(2) > $(6)/$$mode.$$corner.log 2>&1; echo $$? > $(6)/$$mode.$$corner.status ) & \
	done; done; wait; \
	failed=""; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  grep -E "^($(1)|FIGURE|Error)" $(6)/$$mode.$$corner.log | grep -v ": reading"; \
	  [ "$$(cat $(6)/$$mode.$$corner.status 2>/dev/null)" = 0 ] || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL in$$failed"; exit 1; fi; echo "$(1): PASS"
endef

# refuse to run where sign-off has not yet written the final netlists and extractions
define need_final
	@missing="$(filter-out $(wildcard $(FLAT_FINAL)),$(FLAT_FINAL))"; if [ -n "$$missing" ]; then \
	  echo "$(1): FAIL sign-off has not written $$missing"; exit 1; fi
endef

.PHONY: check-flat-timing check-flat-timing-estimate
check-flat-timing:
	$(call need_final,check_flat_timing)
	$(call flat_sessions,check_flat_timing,scripts/check_flat_timing.tcl,$(SLICE_SIGNOFF_OUT)/layout/final.v,$(TOP_SIGNOFF_OUT)/layout/final.v,final,$(CHECKS_DIR)/flat_timing)

check-flat-timing-estimate:
	@echo "check_flat_timing: ESTIMATE from $(SLICE_NETLIST) and $(TOP_NETLIST)"
	$(call flat_sessions,check_flat_timing,scripts/check_flat_timing.tcl,$(SLICE_NETLIST),$(TOP_NETLIST),,$(CHECKS_DIR)/flat_timing_estimate)

# skew, insertion delay and clock-path slew of the core clock on the routed block, flat
.PHONY: check-clock-tree
check-clock-tree:
	$(call need_final,check_clock_tree)
	$(call flat_sessions,check_clock_tree,scripts/check_clock_tree.tcl,$(SLICE_SIGNOFF_OUT)/layout/final.v,$(TOP_SIGNOFF_OUT)/layout/final.v,final,$(CHECKS_DIR)/clock_tree)

# Idle standard-cell power against full load, from the workload's windows on the latest netlists,
# at the typical corner, with parasitics once sign-off has extracted them.
BENCH_FILES := tb/iotlb_page_table.sv tb/iotlb_tb.sv
POWER_SPEF_SWITCH = $(wildcard $(TOP_SIGNOFF_OUT)/parasitics/TT.spef)

.PHONY: check-idle-power
check-idle-power:
	@echo "check_idle_power: netlists $(TOP_NETLIST) $(SLICE_NETLIST)$(if $(POWER_SPEF_SWITCH),, without parasitics, an estimate)"
	$(call run_check,check_idle_power,POWER_LIBS="$(KIT_LIBS_TT)" POWER_SLICE_NETLIST=$(SLICE_NETLIST) \
	  POWER_TOP_NETLIST=$(TOP_NETLIST) POWER_SDC=$(TOP_SDC) POWER_MACRO=fakeram_256x64 \
	  POWER_TOP_SPEF=$(if $(POWER_SPEF_SWITCH),$(TOP_SIGNOFF_OUT)/parasitics/TT.spef) \
	  POWER_SLICE_SPEF=$(if $(POWER_SPEF_SWITCH),$(SLICE_SIGNOFF_OUT)/parasitics/TT.spef) \
	  $(PYTHON) scripts/check_idle_power.py --out $(CHECKS_DIR)/idle_power --plusargs "+test=workload $(BENCH_PERIOD)" \
	  --rtl-simulator "$(call simulate_four_state,iotlb_tb)" --netlist-simulator "$(call simulate_netlist,iotlb_tb)" \
	  --activity "$(call SIMULATE_ACTIVITY,iotlb_tb.dut)" --stop "$(SIMULATE_STOP)" \
	  --rtl "$(RESET_RTL) $(RTL_MODELS) $(BENCH_FILES)" \
	  --netlist "rtl/iotlb_pkg.sv $(TOP_NETLIST) $(SLICE_NETLIST) $(SIM_MODELS) $(BENCH_FILES)" \
	  --cell-models $(CELL_MODELS) --timer "$(STA)" --scope iotlb_tb/dut)

# a pattern through every scan chain of the latest netlists at the shift clock
.PHONY: check-scan-shift
check-scan-shift:
	@echo "check_scan_shift: netlists $(TOP_NETLIST) $(SLICE_NETLIST)"
	$(call run_check,check_scan_shift,$(PYTHON) scripts/check_scan_shift.py --out $(CHECKS_DIR)/scan_shift \
	  --simulator "$(call simulate_netlist,scan_shift_tb)" --top iotlb_top --cell-models $(CELL_MODELS) \
	  $(TOP_NETLIST) $(SLICE_NETLIST) $(SIM_MODELS))

# supply drop of the slice and the top together, from their whole sign-off runs
.PHONY: check-ir-sum
check-ir-sum:
	$(call run_check,check_ir_sum,$(PYTHON) scripts/check_ir_sum.py \
	  --slice $(SLICE_SIGNOFF_OUT)/report.json --top $(TOP_SIGNOFF_OUT)/report.json)

# current of each bump, from sign-off's drop analysis of the top at the power corner's voltage
BUMP_LIBERTY = $(firstword $(KIT_LIBS_TT))
BUMP_CASES := tests/cases/bump_current
check_bump_current = $(PYTHON) scripts/check_bump_current.py --config $(1) --ir $(2) --report $(3) \
  --liberty $(BUMP_LIBERTY) --out $(4)

.PHONY: check-bump-current
check-bump-current:
	$(call run_check,check_bump_current,$(call check_bump_current,$(BUMP_SOURCES),$(TOP_SIGNOFF_OUT)/ir,\
	  $(TOP_SIGNOFF_OUT)/report.json,$(CHECKS_DIR)/bump_current.txt))

# Hit latency and lookup rate of the bench's own runs against the reference model
MODEL_RUN_SUFFIX := $(if $(BENCH_PERIOD),_$(subst +,,$(BENCH_PERIOD)))
MODEL_LATENCY_LOG ?= $(POPPY_DIR)/runs/test=hit_latency_seed=1$(MODEL_RUN_SUFFIX).log
MODEL_WORKLOAD_LOG ?= $(POPPY_DIR)/runs/test=workload_seed=1$(MODEL_RUN_SUFFIX).log
MODEL_FIGURE_CASES := tests/cases/model_figures

.PHONY: check-model-figures check-model-figures-fails
check-model-figures:
	$(call run_check,check_model_figures,$(PYTHON) scripts/check_model_figures.py \
	  --latency-log "$(MODEL_LATENCY_LOG)" --workload-log "$(MODEL_WORKLOAD_LOG)")

# The check must fail on a hit one cycle slower, on a rate one lookup per 1000 cycles beyond its
# tolerance, and on a log without the rate.
check-model-figures-fails:
	@mkdir -p $(CHECKS_DIR)/faults
	@for case in "hit_latency_slow.txt workload_slow.txt" "hit_latency_slow.txt workload_no_rate.txt"; do \
	  set -- $$case; log=$(CHECKS_DIR)/faults/model_figures.$${2%.txt}.log; \
	  if $(PYTHON) scripts/check_model_figures.py --latency-log $(MODEL_FIGURE_CASES)/$$1 \
	      --workload-log $(MODEL_FIGURE_CASES)/$$2 > $$log 2>&1; then \
	    echo "check-model-figures-fails: FAIL $$2 passed"; exit 1; fi; \
	  grep "FAIL" $$log; \
	done
	@for message in "hit latency 8 cycles differs" "by -43 per 1000 cycles, more than" "no FIGURE lookups_per_kcycle"; do \
	  cat $(CHECKS_DIR)/faults/model_figures.*.log | grep -q -- "$$message" \
	    || { echo "check-model-figures-fails: FAIL no failure for '$$message'"; exit 1; }; \
	done; echo "check-model-figures-fails: every damaged log failed"

OWN_CHECKS := sim check-model-figures check-reset-xstate check-reset-xstate-netlist check-apb-reset-race check-vt-share check-utilization check-channels \
  check-flat-timing check-clock-tree check-idle-power check-scan-shift check-ir-sum check-bump-current \
  check-bump-sources check-top-floorplan check-top-floorplan-routed check-top-floorplan-fails

# Run every check, even after one fails, and fail at the end.
.PHONY: own-checks
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; echo "own-checks: PASS"

# Each check must fail on its bad input in tests/cases with the message given.
# $(call expect_failure,NAME,MESSAGE,COMMAND)
FAULTS_DIR := $(CHECKS_DIR)/faults
define expect_failure
	@mkdir -p $(FAULTS_DIR)
	@if $(3) > $(FAULTS_DIR)/$(1).log 2>&1; then \
	  echo "own-checks-faults: FAIL $(1) passed its bad input"; exit 1; fi; \
	if ! grep -q -- "$(2)" $(FAULTS_DIR)/$(1).log; then \
	  tail -5 $(FAULTS_DIR)/$(1).log; echo "own-checks-faults: FAIL $(1) failed without '$(2)'"; exit 1; fi; \
	echo "own-checks-faults: $(1) failed as expected: $$(grep -m1 -- "$(2)" $(FAULTS_DIR)/$(1).log)"
endef

.PHONY: own-checks-faults
own-checks-faults:
	$(call expect_failure,check_reset_xstate,FAIL tr0_rsp_valid unknown,$(PYTHON) scripts/check_reset_xstate.py \
	  --simulator "$(call simulate_four_state,reset_xstate_tb)" --out $(FAULTS_DIR)/reset_xstate \
	  rtl/iotlb_pkg.sv tests/cases/reset_xstate/unreset_top.sv $(RESET_BENCH))
	$(call expect_failure,check_apb_reset_race,served a mixed CTRL write,$(call check_apb_reset_race,\
	  $(RACE_UNMENDED_RTL),$(FAULTS_DIR)/apb_reset_race))
	$(call expect_failure,check_vt_share,SLVT share over 25%,$(PYTHON) scripts/check_vt_share.py \
	  --slice tests/cases/vt_share/slice.def --top tests/cases/vt_share/top.def)
	$(call expect_failure,check_utilization,is outside 53%,KIT_LEFS="$(KIT_LEFS)" \
	  UTILIZATION_DEF=tests/cases/utilization/slice.def $(OPENROAD) scripts/check_utilization.tcl)
	$(call expect_failure,check_channels,channel wider than 12 um,$(PYTHON) scripts/check_channels.py \
	  --def tests/cases/channels/top.def --lef tests/cases/channels/slice.lef --slices 4)
	$(call expect_failure,check_flat_timing,FAIL negative slack in func at SS,FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_LIBS="$(KIT_LIBS_SS)" FLAT_SDC=tests/cases/flat_timing/tight.sdc FLAT_SLICE_NETLIST=tests/cases/flat_timing/slice.v \
	  FLAT_TOP_NETLIST=tests/cases/flat_timing/top.v FLAT_TOP_SPEF= FLAT_SLICE_SPEF= \
	  FLAT_REPORT=$(FAULTS_DIR)/flat_timing.paths.rpt $(STA) scripts/check_flat_timing.tcl)
	$(call expect_failure,check_clock_tree,FAIL skew,FLAT_MODE=func FLAT_CORNER=SS FLAT_LIBS="$(KIT_LIBS_SS)" \
	  FLAT_SDC=tests/cases/clock_tree/top.sdc FLAT_SLICE_NETLIST= FLAT_TOP_NETLIST=tests/cases/clock_tree/top.v \
	  FLAT_TOP_SPEF=tests/cases/clock_tree/top.spef FLAT_SLICE_SPEF= $(STA) scripts/check_clock_tree.tcl)
	@grep -q "FAIL.*slew limit" $(FAULTS_DIR)/check_clock_tree.log \
	  || { echo "own-checks-faults: FAIL check_clock_tree did not fail the clock-path slew"; exit 1; }
	$(call expect_failure,check_idle_power,of full load$(comma) over 15%,POWER_LIBS="$(KIT_LIBS_TT)" \
	  POWER_SLICE_NETLIST= POWER_TOP_NETLIST=tests/cases/idle_power/counter.v POWER_TOP=busy_counter \
	  POWER_SDC=tests/cases/idle_power/counter.sdc POWER_TOP_SPEF= POWER_SLICE_SPEF= POWER_MACRO= \
	  $(PYTHON) scripts/check_idle_power.py --out $(FAULTS_DIR)/idle_power \
	  --rtl-simulator "$(call simulate_four_state,busy_tb)" --netlist-simulator "$(call simulate_netlist,busy_tb)" \
	  --activity "$(call SIMULATE_ACTIVITY,busy_tb.dut)" --stop "$(SIMULATE_STOP)" \
	  --rtl "tests/cases/idle_power/counter_rtl.sv tests/cases/idle_power/busy_tb.sv" \
	  --netlist "tests/cases/idle_power/counter.v tests/cases/idle_power/busy_tb.sv" \
	  --cell-models $(CELL_MODELS) --timer "$(STA)" --scope busy_tb/dut)
	$(call expect_failure,check_scan_shift,chain   1 FAIL,$(PYTHON) scripts/check_scan_shift.py \
	  --out $(FAULTS_DIR)/scan_shift --simulator "$(call simulate_netlist,scan_shift_tb)" --top tiny_scan \
	  --clocks clk --high "rst_n scan_en scan_mode" --cell-models $(CELL_MODELS) \
	  tests/cases/scan_shift/cut_chain.v sim/ICGx1_ASAP7_75t_R.sv)
	$(call expect_failure,check_ir_sum,drop over 3.0% on VDD,$(PYTHON) scripts/check_ir_sum.py \
	  --slice tests/cases/ir_sum/slice.json --top tests/cases/ir_sum/top.json)
	$(call expect_failure,check_bump_current_strap,bump at (60.0$(comma) 10.0) um carries no current,$(call check_bump_current,\
	  $(BUMP_CASES)/config.toml,$(BUMP_CASES)/ir,$(BUMP_CASES)/report.json,$(FAULTS_DIR)/bump_current.txt))
	$(call expect_failure,check_bump_current_sum,bumps carry 1.5 mA$(comma) the power gives 3.0 mA,$(call check_bump_current,\
	  $(BUMP_CASES)/config.toml,$(BUMP_CASES)/ir,$(BUMP_CASES)/report_high.json,$(FAULTS_DIR)/bump_current.txt))
	$(call expect_failure,check_bump_current_line,line 5 cannot be read,$(call check_bump_current,\
	  $(BUMP_CASES)/config.toml,$(BUMP_CASES)/cut,$(BUMP_CASES)/report.json,$(FAULTS_DIR)/bump_current.txt))
	@echo "own-checks-faults: PASS every check failed on its bad input"

# Ten worst setup and hold ends of each level, mode and corner, on sign-off's layout and extraction.
# A report for the sign-off record, not a check. WORST_SIGNOFF and WORST_SUFFIX may name the
# sign-off folders of another build, such as an earlier release's.
WORST_DIR := $(CHECKS_DIR)/worst_paths
WORST_LEVELS ?= iotlb_slice iotlb_top
WORST_SIGNOFF ?= $(BUILD)/signoff
WORST_SUFFIX ?= $(GRADE_SUFFIX)
worst_libs = $(if $(filter iotlb_top,$(1)),$(TOP_LIBS_$(2)),$(KIT_LIBS_$(2)))
worst_sdc = $(if $(filter iotlb_top,$(1)),$(if $(filter func,$(2)),$(TOP_SDC),$(TOP_SHIFT_SDC)),$(if $(filter func,$(2)),$(SLICE_SDC),$(SLICE_SHIFT_SDC)))
worst_out = $(WORST_SIGNOFF)/$(1)$(WORST_SUFFIX)

# $(call worst_session,LEVEL,MODE,CORNER)
define worst_session
	@REPORT_ODB=$(call worst_out,$(1))/layout/final.odb REPORT_LIBS="$(call worst_libs,$(1),$(3))" \
	  REPORT_SPEF=$(call worst_out,$(1))/parasitics/$(3).spef REPORT_MODE=$(2) REPORT_SDC=$(call worst_sdc,$(1),$(2)) \
	  REPORT_OUT=$(WORST_DIR)/$(1).$(2).$(3).rpt $(OPENROAD) -threads 1 scripts/report_worst_paths.tcl \
	  > $(WORST_DIR)/$(1).$(2).$(3).log 2>&1 || { tail -5 $(WORST_DIR)/$(1).$(2).$(3).log; exit 1; }
	@echo "worst paths: $(1) $(2) $(3) in $(WORST_DIR)/$(1).$(2).$(3).rpt"

endef

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_DIR)
	$(foreach level,$(WORST_LEVELS),$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call worst_session,$(level),$(mode),$(corner)))))

# Spine timing at the slice pins of the routed top at the slow corner, from which the slice's port
# budgets are derived. A report for the specification, not a check. SPINE_SIGNOFF may name
# another build's sign-off folder of the top, and SPINE_FLOW=1 reads the change stage's database.
SPINE_SIGNOFF ?= $(TOP_SIGNOFF_OUT)
spine_odb = $(if $(SPINE_FLOW),$(TOP_DIR)/7_eco.odb,$(SPINE_SIGNOFF)/layout/final.odb)
spine_spef = $(if $(SPINE_FLOW),$(TOP_DIR)/7_eco.spef,$(SPINE_SIGNOFF)/parasitics/SS.spef)

.PHONY: spine-budgets
spine-budgets:
	@mkdir -p $(CHECKS_DIR)
	@REPORT_ODB=$(spine_odb) REPORT_LIBS="$(TOP_LIBS_SS)" REPORT_SPEF=$(spine_spef) REPORT_SDC=$(TOP_SDC) \
	  REPORT_OUT=$(CHECKS_DIR)/spine_budgets.txt $(if $(SPINE_FLOW),$(LAYOUT) -no_splash -exit,$(OPENROAD)) -threads 2 \
	  scripts/report_spine_budgets.tcl > $(CHECKS_DIR)/spine_budgets.log 2>&1 || { tail -5 $(CHECKS_DIR)/spine_budgets.log; exit 1; }
	@grep "^spine_budgets:" $(CHECKS_DIR)/spine_budgets.log
	@cat $(CHECKS_DIR)/spine_budgets.txt

# Worst slack of the routed slice at each group of its port budgets, at the slow corner, on
# sign-off's layout with the grade's constraints; BUDGET_TRY="group=ps ..." times the same layout
# again with other budgets, to judge a new derivation. A report for the records, not a check.
.PHONY: budget-groups
budget-groups:
	@mkdir -p $(CHECKS_DIR)
	@REPORT_ODB=$(SLICE_SIGNOFF_OUT)/layout/final.odb REPORT_LIBS="$(KIT_LIBS_SS)" \
	  REPORT_SPEF=$(SLICE_SIGNOFF_OUT)/parasitics/SS.spef REPORT_SDC=$(SLICE_SDC) REPORT_OUT=$(CHECKS_DIR)/budget_groups.txt \
	  BUDGET_TRY="$(BUDGET_TRY)" $(OPENROAD) -threads 1 scripts/report_budget_groups.tcl > $(CHECKS_DIR)/budget_groups.log 2>&1 \
	  || { grep "^budget_groups:" $(CHECKS_DIR)/budget_groups.log; \
	       grep -q "^budget_groups: FAIL" $(CHECKS_DIR)/budget_groups.log || tail -5 $(CHECKS_DIR)/budget_groups.log; exit 1; }
	@grep "^budget_groups:" $(CHECKS_DIR)/budget_groups.log

# Every failing setup end of each level and of the whole block flat, in the functional mode at the
# slow corner, sorted by cause. A report for the run records, not a check. It reads sign-off's
# layouts, or with FAILING_FLOW=1 the change stage's own database, netlist and extraction, which
# only the router reads.
FAILING_DIR := $(CHECKS_DIR)/failing_ends
failing_odb = $(if $(FAILING_FLOW),$(BUILD)/$(1)/7_eco.odb,$(call worst_out,$(1))/layout/final.odb)
failing_netlist = $(if $(FAILING_FLOW),$(BUILD)/$(1)/7_eco.v,$(call worst_out,$(1))/layout/final.v)
failing_spef = $(if $(FAILING_FLOW),$(BUILD)/$(1)/7_eco.spef,$(call worst_out,$(1))/parasitics/SS.spef)

.PHONY: failing-ends
failing-ends:
	@mkdir -p $(FAILING_DIR)
	@$(foreach level,iotlb_slice iotlb_top,REPORT_ODB=$(call failing_odb,$(level)) \
	  REPORT_LIBS="$(call worst_libs,$(level),SS)" REPORT_SPEF=$(call failing_spef,$(level)) \
	  REPORT_SDC=$(call worst_sdc,$(level),func) REPORT_OUT=$(FAILING_DIR)/$(level).txt \
	  $(if $(FAILING_FLOW),$(LAYOUT) -no_splash -exit,$(OPENROAD)) -threads 2 scripts/report_failing_ends.tcl \
	  > $(FAILING_DIR)/$(level).log 2>&1 & ) \
	FLAT_MODE=func FLAT_CORNER=SS FLAT_LIBS="$(KIT_LIBS_SS)" FLAT_SDC=$(TOP_SDC) \
	  FLAT_SLICE_NETLIST=$(call failing_netlist,iotlb_slice) FLAT_TOP_NETLIST=$(call failing_netlist,iotlb_top) \
	  FLAT_TOP_SPEF=$(call failing_spef,iotlb_top) FLAT_SLICE_SPEF=$(call failing_spef,iotlb_slice) \
	  REPORT_OUT=$(FAILING_DIR)/flat.txt $(STA) scripts/report_failing_ends.tcl > $(FAILING_DIR)/flat.log 2>&1; wait
	@for part in iotlb_slice iotlb_top flat; do echo "failing ends: $$part"; \
	  grep "^failing_ends: [0-9a-z_]* *[0-9]" $(FAILING_DIR)/$$part.log || { tail -3 $(FAILING_DIR)/$$part.log; exit 1; }; done
