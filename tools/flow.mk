# Synthesis, layout and equivalence commands

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

# options of the router's own that the layout stages take, by command
LAYOUT_HOOKS := tools/layout_hooks.tcl

# synthesis of one level, with tools/synth.tcl
$(BUILD)/%/synth.v:
	@mkdir -p $(@D)/logs
	@echo "synthesis: $* from $(SYNTH_FILES)"
	@SYNTH_TOP=$(SYNTH_TOP) SYNTH_FILES="$(SYNTH_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_ALLOW="$(SYNTH_ALLOW)" SYNTH_THREADS=$(THREADS) \
	SYNTH_OUT=$(@D)/synth $(SYNTHESIS) tools/synth.tcl > $(@D)/logs/synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|^cells|^registers|^area|^worst slack" $(@D)/logs/synth.log
	@cp $(@D)/synth/$(SYNTH_TOP).v $@

# one layout stage or view in a session of its own
define layout_session
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "layout: $@ from $(STAGE_INPUT)"
	@PLATFORM_DIR=$(PLATFORM_DIR) KIT_LEFS="$(KIT_LEFS)" KIT_LIBS="$(KIT_LIBS)" SDC=$(SDC) \
	STAGE_INPUT=$(STAGE_INPUT) NETLIST=$(STAGE_INPUT) STAGE_DIR=$(@D) STAGE_OUTPUT=$@ LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(@D)/logs/$(@F).log $(STAGE_SCRIPT) > /dev/null \
	  || { tail -30 $(@D)/logs/$(@F).log; exit 1; }
	@grep -E "^(floorplan|macros|pins|scan|checks|timing|eco):" $(@D)/logs/$(@F).log || true
endef

$(BUILD)/%.odb:
	$(layout_session)

$(BUILD)/%.lib:
	$(layout_session)

$(BUILD)/%.lef:
	$(layout_session)

# Equivalence of a layout netlist with the RTL, scan held off. The checker refuses paths through
# links and inputs in its working folder, so it runs in the real build folder with inputs in in/.
# Scan outputs are taken off both sides, since the RTL ties them low.
$(BUILD)/%/equivalence/result.txt:
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "equivalence: $(EQ_NETLIST) against the RTL of $(EQ_TOP)"
	@$(SYNTHESIS) ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(@D)/in/reference.v $(EQ_RTL) > $(@D)/reference.log 2>&1 || { tail $(@D)/reference.log; exit 1; }
	@sed -e '/^ *scan_out,$$/d' -e '/^ *output \[[0-9]*:0\] scan_out;$$/d' -e 's/(scan_out\[[0-9]*\])/()/' \
	  $(EQ_NETLIST) > $(@D)/in/netlist.v
	@cp -r $(EQ_STAGES) $(@D)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQ_TOP)'"; \
	  echo "verilog_design2_top: '$(EQ_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [$(EQ_IGNORED)]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; } > $(@D)/job.yaml
	@cd "$$(readlink -f $(@D))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "equivalence: exit $$status" | tee result.txt.new; \
	  [ $$status -eq 0 ] && mv result.txt.new result.txt
