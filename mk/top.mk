# Top level: synthesis with the slices as blocks, floorplan and placement

TOP := iotlb_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_CONFIG := $(TOP)$(GRADE_SUFFIX)
TOP_SDC := constraints/$(TOP_CONFIG).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP_CONFIG).shift.sdc
TOP_RTL := rtl/iotlb_pkg.sv rtl/iotlb_top.sv rtl/iotlb_port_in.sv rtl/iotlb_ctx.sv rtl/iotlb_req_xbar.sv \
  rtl/iotlb_rsp_xbar.sv rtl/iotlb_ptw_if.sv rtl/iotlb_inv.sv rtl/iotlb_apb.sv rtl/iotlb_cdc.sv rtl/iotlb_regs.sv \
  rtl/iotlb_reset_sync.sv rtl/iotlb_reset_clocked.sv rtl/iotlb_sync.sv rtl/iotlb_clock_gate.sv
TOP_COMMON := $(TOP_FLOW)/settings.tcl flow/kit.tcl flow/extract.tcl $(LAYOUT_HOOKS)

# the slice by its placed abstract; SLICE_VIEW_DIR may point elsewhere while the slice is rebuilt
SLICE_VIEW_DIR ?= $(SLICE_DIR)/views
SLICE_VIEW_LEF := $(SLICE_VIEW_DIR)/$(SLICE).lef
SLICE_VIEW_LIB_SS := $(SLICE_VIEW_DIR)/$(SLICE)_SS.lib
SLICE_VIEW_GDS := $(SLICE_VIEW_DIR)/$(SLICE).gds
TOP_LEFS := $(KIT_LEFS) $(SLICE_VIEW_LEF)
TOP_LIBS_SS := $(KIT_LIBS_SS) $(SLICE_VIEW_LIB_SS)
TOP_LIBS_FF := $(KIT_LIBS_FF) $(SLICE_VIEW_DIR)/$(SLICE)_FF.lib
TOP_LIBS_TT := $(KIT_LIBS_TT) $(SLICE_VIEW_DIR)/$(SLICE)_TT.lib

# synthesis, the slices kept as cells of their Liberty view
$(eval $(call content_stamp,$(TOP_DIR)/stamps/synth.md5,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(call kit_libs,SS) $(MACRO_LIB) $(SLICE_VIEW_LIB_SS)))
$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth.md5
$(TOP_DIR)/synth.v: SYNTH_TOP := $(TOP)
$(TOP_DIR)/synth.v: SYNTH_FILES := $(TOP_RTL)
$(TOP_DIR)/synth.v: SYNTH_SDC := $(TOP_SDC)
$(TOP_DIR)/synth.v: SYNTH_LIBS := $(call kit_libs,SS)
$(TOP_DIR)/synth.v: SYNTH_MACRO_LIBS := $(MACRO_LIB) $(SLICE_VIEW_LIB_SS)
$(TOP_DIR)/synth.v: SYNTH_ALLOW := DFFASRHQNx1_*

# layout stages at the slow corner, on up to eight threads
$(TOP_DIR)/%.odb: SDC := $(TOP_SDC)
$(TOP_DIR)/%.odb: KIT_LEFS := $(TOP_LEFS)
$(TOP_DIR)/%.odb: KIT_LIBS := $(TOP_LIBS_SS)
$(TOP_DIR)/%: THREADS := 8

$(eval $(call layout_stage,$(TOP_DIR),1_floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/synth.v, \
  $(TOP_COMMON) $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/grid.tcl $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS_SS)))
$(eval $(call layout_stage,$(TOP_DIR),2_scan,$(TOP_FLOW)/scan.tcl,$(TOP_DIR)/1_floorplan.odb,$(TOP_COMMON)))
$(eval $(call layout_stage,$(TOP_DIR),3_place,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/2_scan.odb, \
  $(TOP_COMMON) $(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/spine.tcl $(TOP_FLOW)/drop.tcl))
$(eval $(call layout_stage,$(TOP_DIR),4_cts,$(TOP_FLOW)/cts.tcl,$(TOP_DIR)/3_place.odb, \
  $(TOP_COMMON) $(TOP_SDC) $(TOP_FLOW)/tree_report.tcl $(TOP_LIBS_FF)))
$(eval $(call layout_stage,$(TOP_DIR),5_global_route,$(TOP_FLOW)/global_route.tcl,$(TOP_DIR)/4_cts.odb, \
  $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP_DIR),6_route,$(TOP_FLOW)/route.tcl,$(TOP_DIR)/5_global_route.odb, \
  $(TOP_COMMON) $(TOP_SDC) $(TOP_FLOW)/tree_report.tcl))

$(eval $(call layout_stage,$(TOP_DIR),7_eco,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/6_route.odb, \
  $(TOP_COMMON) flow/eco.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_LIBS_FF)))

# the tree, routing and change stages repair hold at the fast corner too, and the change stage
# times the shift mode as well
$(TOP_DIR)/4_cts.odb $(TOP_DIR)/5_global_route.odb $(TOP_DIR)/6_route.odb $(TOP_DIR)/7_eco.odb: \
  private export KIT_LIBS_FAST := $(TOP_LIBS_FF)
$(TOP_DIR)/7_eco.odb: private export SHIFT_SDC := $(TOP_SHIFT_SDC)

# Hand-off views of the routed block. Their constraints leave out the drivers, which the model
# would count into every arc, and the block-wide derates, which the parent applies itself.
TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_VIEW_SDC := $(TOP_VIEW_DIR)/$(TOP).views.sdc
TOP_VIEWS := $(TOP_VIEW_DIR)/$(TOP).lef $(foreach corner,SS FF TT,$(TOP_VIEW_DIR)/$(TOP)_$(corner).lib) \
  $(addprefix $(TOP_VIEW_DIR)/$(TOP),.v .lvs.v .spef .func.sdc .shift.sdc)
$(TOP_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v -E -e set_driving_cell -e '^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$$' $< > $@

$(TOP_VIEWS): $(TOP_DIR)/7_eco.odb $(TOP_VIEW_SDC) $(TOP_FLOW)/views.tcl flow/kit.tcl flow/extract.tcl
$(TOP_VIEWS): STAGE_SCRIPT := $(TOP_FLOW)/views.tcl
$(TOP_VIEWS): STAGE_INPUT := $(TOP_DIR)/7_eco.odb
$(TOP_VIEWS): SDC := $(TOP_VIEW_SDC)
$(TOP_VIEWS): KIT_LEFS := $(TOP_LEFS)
$(TOP_VIEWS): KIT_LIBS := $(TOP_LIBS_SS)
$(TOP_VIEWS): export KIT_LIBS_FAST :=
$(TOP_VIEW_DIR)/$(TOP)_FF.lib: KIT_LIBS := $(TOP_LIBS_FF)
$(TOP_VIEW_DIR)/$(TOP)_TT.lib: KIT_LIBS := $(TOP_LIBS_TT)
$(TOP_VIEW_DIR)/$(TOP)_FF.lib: $(SLICE_VIEW_DIR)/$(SLICE)_FF.lib
$(TOP_VIEW_DIR)/$(TOP)_TT.lib: $(SLICE_VIEW_DIR)/$(SLICE)_TT.lib

# the constraints handed off are each mode's own in full, with the tree's port budgets
$(TOP_VIEW_DIR)/$(TOP).func.sdc: $(TOP_SDC)
$(TOP_VIEW_DIR)/$(TOP).func.sdc: SDC := $(TOP_SDC)
$(TOP_VIEW_DIR)/$(TOP).shift.sdc: $(TOP_SHIFT_SDC)
$(TOP_VIEW_DIR)/$(TOP).shift.sdc: SDC := $(TOP_SHIFT_SDC)

$(addprefix $(TOP_VIEW_DIR)/$(TOP),.v .lvs.v .spef .func.sdc .shift.sdc):
	$(layout_session)

# GDS of the routed top with the slice's GDS inside; the SRAM stays an empty cell
$(TOP_VIEW_DIR)/$(TOP).gds: $(TOP_DIR)/7_eco.odb flow/stream_gds.py $(SLICE_VIEW_GDS)
	@mkdir -p $(@D)
	@python3 flow/stream_gds.py --def $(TOP_DIR)/7_eco.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --gds $(KIT_GDS) $(SLICE_VIEW_GDS) --black-box fakeram_256x64 --top $(TOP) --out $@ \
	  > $(TOP_DIR)/logs/gds.log 2>&1 || { tail $(TOP_DIR)/logs/gds.log; exit 1; }
	@grep -E "^stream: .*(written|empty)" $(TOP_DIR)/logs/gds.log

# layout pictures
$(TOP_DIR)/placed.png: $(TOP_DIR)/3_place.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/3_place.def PICTURE=$@ \
	  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

$(TOP_DIR)/routed.png: $(TOP_DIR)/7_eco.odb $(TOP_FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen KIT_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/7_eco.def PICTURE=$@ \
	  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/routed_picture.log 2>&1

# The picture for the README is small enough to commit and is made by this rule alone.
runs/top_routed.png: $(TOP_DIR)/7_eco.odb $(TOP_FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen KIT_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/7_eco.def PICTURE=$@ \
	  PICTURE_RESOLUTION=0.75 openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/readme_picture.log 2>&1

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-views top-early top-signoff
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/placed.png
top-cts: $(TOP_DIR)/4_cts.odb
top-global-route: $(TOP_DIR)/5_global_route.odb
top-route: $(TOP_DIR)/6_route.odb
top-eco: $(TOP_DIR)/7_eco.odb $(TOP_DIR)/routed.png
top-views: $(TOP_VIEWS) $(TOP_VIEW_DIR)/$(TOP).gds

# constraints and taps of the placed top against the specification's limits; sign-off times
# every corner, so the slice's view of each corner is made first
TOP_EARLY_INPUTS := $(TOP_DIR)/3_place.odb $(foreach corner,SS FF TT,$(SLICE_VIEW_DIR)/$(SLICE)_$(corner).lib)

.PHONY: top-early-inputs
top-early-inputs: $(TOP_EARLY_INPUTS)

top-early: $(TOP_EARLY_INPUTS)
	signoff run signoff/$(TOP_CONFIG).toml --early $(TOP_DIR)/3_place.def --out $(BUILD)/signoff/$(TOP_CONFIG).early

# floorplan and scan targets on the placed top, from the specification's figures
TOP_FLOORPLAN_DEF ?= $(TOP_DIR)/3_place.def
TOP_FLOORPLAN_CASES := tests/cases/check_top_floorplan
TOP_DAMAGED := $(TOP_DIR)/damaged
check_top_floorplan = KIT_LEFS="$(TOP_LEFS)" DOCS=$(3) SETTINGS=$(1) PLACED_DEF=$(2) \
  openroad -no_splash -exit scripts/check_top_floorplan.tcl

.PHONY: check-top-floorplan check-top-floorplan-routed check-top-floorplan-fails
check-top-floorplan: $(TOP_DIR)/3_place.odb
	@set -o pipefail; $(call check_top_floorplan,$(TOP_FLOW)/settings.tcl,$(TOP_FLOORPLAN_DEF),doc) 2>&1 \
	  | grep -E "^(check_top_floorplan|FIGURE|Error)"

# the same on the latest routed layout, where the signal wires exist
check-top-floorplan-routed:
	@$(MAKE) --no-print-directory check-top-floorplan TOP_FLOORPLAN_DEF=$(TOP_LAYOUT_DEF)

# The check must fail on each copy of the placed top, its settings or the documents that holds one fault,
# with the message given, and pass on the real layout.
# $(call expect_top_fault,CASE,SETTINGS,LAYOUT,DOCUMENTS,MESSAGE)
define expect_top_fault
	@$(call check_top_floorplan,$(2),$(3),$(4)) > $(TOP_DAMAGED)/$(1).log 2>&1; status=$$?; \
	  grep -E "FAIL  |^Error" $(TOP_DAMAGED)/$(1).log | sed "s/^/$(1): /"; \
	  if [ $$status -eq 0 ]; then echo "check-top-floorplan-fails: FAIL $(1) passed"; exit 1; fi; \
	  grep -q -- "$(5)" $(TOP_DAMAGED)/$(1).log \
	    || { echo "check-top-floorplan-fails: FAIL $(1) failed without '$(5)'"; exit 1; }
endef

check-top-floorplan-fails: $(TOP_DIR)/3_place.odb
	@mkdir -p $(TOP_DAMAGED)/doc
	@$(call check_top_floorplan,$(TOP_FLOW)/settings.tcl,$(TOP_DIR)/3_place.def,doc) > $(TOP_DAMAGED)/real.log 2>&1 \
	  || { grep -E "FAIL|^Error" $(TOP_DAMAGED)/real.log; echo "check-top-floorplan-fails: FAIL on the real layout"; exit 1; }
	@echo "real: $$(grep -E "PASS" $(TOP_DAMAGED)/real.log)"
	@set -o pipefail; KIT_LEFS="$(TOP_LEFS)" PLACED_DEF=$(TOP_DIR)/3_place.def DAMAGED_DIR=$(TOP_DAMAGED) \
	  openroad -no_splash -exit $(TOP_FLOORPLAN_CASES)/damage.tcl 2>&1 | grep -E "^damage:|^Error"
	@sed "s/chains of at most/chains of up to/" doc/specification.rst > $(TOP_DAMAGED)/doc/specification.rst
	@cp doc/integration.rst $(TOP_DAMAGED)/doc/
	@mkdir -p $(TOP_DAMAGED)/doc_directions $(TOP_DAMAGED)/doc_sum
	@cp doc/specification.rst $(TOP_DAMAGED)/doc_directions/ && cp doc/specification.rst $(TOP_DAMAGED)/doc_sum/
	@sed "s/- 274 (150 in, 124 out)/- 274 (151 in, 123 out)/" doc/integration.rst > $(TOP_DAMAGED)/doc_directions/integration.rst
	@sed "s/- 187 (117 in, 70 out)/- 187 (117 in, 71 out)/" doc/integration.rst > $(TOP_DAMAGED)/doc_sum/integration.rst
	@! cmp -s doc/integration.rst $(TOP_DAMAGED)/doc_directions/integration.rst \
	  && ! cmp -s doc/integration.rst $(TOP_DAMAGED)/doc_sum/integration.rst \
	  || { echo "check-top-floorplan-fails: FAIL the pin table's figures were not found to damage"; exit 1; }
	$(call expect_top_fault,pin_edge,$(TOP_FLOW)/settings.tcl,$(TOP_DAMAGED)/pin_edge.def,doc,tr2_req_valid is on the north edge)
	$(call expect_top_fault,clock_pin,$(TOP_FLOW)/settings.tcl,$(TOP_DAMAGED)/clock_pin.def,doc,FAIL  clk at x)
	$(call expect_top_fault,slice_row,$(TOP_FLOW)/settings.tcl,$(TOP_DAMAGED)/slice_row.def,doc,FAIL  slice 1 at)
	$(call expect_top_fault,slice_orient,$(TOP_FLOW)/settings.tcl,$(TOP_DAMAGED)/slice_orient.def,doc,FAIL  slice 6 at)
	$(call expect_top_fault,channel,$(TOP_FLOW)/settings.tcl,$(TOP_DAMAGED)/channel.def,doc,FAIL  north channel)
	$(call expect_top_fault,pin_layer,$(TOP_FLOW)/settings.tcl,$(TOP_DAMAGED)/pin_layer.def,doc,at most on M7 apb_)
	$(call expect_top_fault,signal_wire,$(TOP_FLOW)/settings.tcl,$(TOP_DAMAGED)/signal_wire.def,doc,tr0_req_valid on M9)
	$(call expect_top_fault,chain_length,$(TOP_FLOW)/settings.tcl,$(TOP_DAMAGED)/chain_length.def,doc,FAIL  chain 0 holds)
	$(call expect_top_fault,chain_clock,$(TOP_FLOW)/settings.tcl,$(TOP_DAMAGED)/chain_clock.def,doc,FAIL  chain 3 holds)
	$(call expect_top_fault,settings_layers,$(TOP_FLOORPLAN_CASES)/signal_m8.tcl,$(TOP_DIR)/3_place.def,doc,FAIL  settings: signal_layers)
	$(call expect_top_fault,settings_channel,$(TOP_FLOORPLAN_CASES)/wide_channel.tcl,$(TOP_DIR)/3_place.def,doc,FAIL  settings: slice_channel)
	$(call expect_top_fault,settings_chains,$(TOP_FLOORPLAN_CASES)/long_chains.tcl,$(TOP_DIR)/3_place.def,doc,FAIL  settings: scan_chain_limit)
	$(call expect_top_fault,missing_layout,$(TOP_FLOW)/settings.tcl,$(TOP_DAMAGED)/missing.def,doc,cannot read)
	$(call expect_top_fault,reworded_specification,$(TOP_FLOW)/settings.tcl,$(TOP_DIR)/3_place.def,$(TOP_DAMAGED)/doc,cannot read)
	$(call expect_top_fault,pin_directions,$(TOP_FLOW)/settings.tcl,$(TOP_DIR)/3_place.def,$(TOP_DAMAGED)/doc_directions,FAIL  150 input pins on the north edge)
	$(call expect_top_fault,pin_sum,$(TOP_FLOW)/settings.tcl,$(TOP_DIR)/3_place.def,$(TOP_DAMAGED)/doc_sum,do not add up to 187)
	@echo "check-top-floorplan-fails: PASS on the real layout, FAIL on each of 16 faults"

# Full sign-off of the routed top at every corner. It needs the slice's own run on the same GDS and RTL.
top-signoff: $(TOP_DIR)/7_eco.odb $(TOP_VIEW_DIR)/$(TOP).gds $(foreach corner,SS FF TT,$(SLICE_VIEW_DIR)/$(SLICE)_$(corner).lib)
	signoff run signoff/$(TOP_CONFIG).toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP_CONFIG)

# Cells of the top by class at every stage, and the hold slack that its hold buffers leave. The
# slack is read on sign-off's own parasitics of the routed top, so a sign-off run comes first.
TOP_STAGES := 1_floorplan 2_scan 3_place 4_cts 5_global_route 6_route 7_eco
TOP_CLASS_DIR := $(TOP_DIR)/classes
TOP_SIGNOFF_SPEF := $(BUILD)/signoff/$(TOP_CONFIG)/parasitics

.PHONY: top-cell-classes top-hold-slack
top-cell-classes: $(foreach stage,$(TOP_STAGES),$(TOP_DIR)/$(stage).odb)
	@rm -rf $(TOP_CLASS_DIR) && mkdir -p $(TOP_CLASS_DIR)
	@for stage in $(TOP_STAGES); do \
	  CLASS_DB=$(TOP_DIR)/$$stage.odb CLASS_REFERENCE=$(TOP_CLASS_DIR)/synthesized.txt \
	  CLASS_LIST=$(TOP_CLASS_DIR)/$$stage.classes $(LAYOUT) -threads 1 -no_splash -exit scripts/top_cell_classes.tcl \
	    > $(TOP_CLASS_DIR)/$$stage.log 2>&1 || { tail $(TOP_CLASS_DIR)/$$stage.log; exit 1; }; \
	  grep "^top_cell_classes:" $(TOP_CLASS_DIR)/$$stage.log; \
	done

# $(call hold_run,CORNER,MODE)
define hold_run
	@HOLD_RUN=$(2).$(1) HOLD_TABLE=$(TOP_CLASS_DIR)/$(2).$(1).txt HOLD_DB=$(TOP_DIR)/7_eco.odb \
	  HOLD_LIBS="$(TOP_LIBS_$(1))" HOLD_SPEF=$(TOP_SIGNOFF_SPEF)/$(1).spef HOLD_SDC=constraints/$(TOP_CONFIG).$(2).sdc \
	  $(LAYOUT) -threads 2 -no_splash -exit scripts/top_hold_slack.tcl > $(TOP_CLASS_DIR)/$(2).$(1).log 2>&1 \
	  || { tail $(TOP_CLASS_DIR)/$(2).$(1).log; exit 1; }
	@grep "^top_hold_slack: .* setup" $(TOP_CLASS_DIR)/$(2).$(1).log

endef

top-hold-slack: top-cell-classes $(TOP_SIGNOFF_SPEF)/SS.spef $(TOP_SIGNOFF_SPEF)/FF.spef
	$(foreach corner,SS FF,$(foreach mode,func shift,$(call hold_run,$(corner),$(mode))))
	@HOLD_CLASSES=$(TOP_CLASS_DIR)/7_eco.classes HOLD_REMOVABLE=$(TOP_CLASS_DIR)/removable.txt \
	  HOLD_TABLES="$(foreach run,func.SS func.FF shift.SS shift.FF,$(TOP_CLASS_DIR)/$(run).txt)" \
	  $(LAYOUT) -threads 1 -no_splash -exit scripts/top_hold_removal.tcl | grep "^top_hold_removal:"

# Bump points of both grades' top configurations, written from the grid's bump settings and the die.
# The check writes them again and fails where the committed list differs, and must fail on settings
# whose bumps lie 5 um off.
BUMP_SOURCES := signoff/iotlb_top.bumps.toml
BUMP_DIE_DEF := $(TOP_DIR)/1_floorplan.def
BUMP_FAULTS := $(BUILD)/checks/faults/bump_sources
write_bump_sources = $(PYTHON) scripts/bump_sources.py --settings $(1) --def $(BUMP_DIE_DEF) --out $(2)
define compare_bump_sources
$(call write_bump_sources,$(1),$(2)) && if cmp -s $(2) $(BUMP_SOURCES); then \
  echo "bump_sources: PASS $(BUMP_SOURCES) holds the bumps of $(1)"; else diff $(BUMP_SOURCES) $(2) | sed -n 2,3p; \
  echo "bump_sources: FAIL $(BUMP_SOURCES) differs from the bumps of $(1)"; exit 1; fi
endef

.PHONY: bump-sources check-bump-sources check-bump-sources-fails
bump-sources: $(TOP_DIR)/1_floorplan.odb
	@$(call write_bump_sources,$(TOP_FLOW)/settings.tcl,$(BUMP_SOURCES))

check-bump-sources: $(TOP_DIR)/1_floorplan.odb
	@mkdir -p $(BUILD)/checks
	@$(call compare_bump_sources,$(TOP_FLOW)/settings.tcl,$(BUILD)/checks/bump_sources.toml)

check-bump-sources-fails: $(TOP_DIR)/1_floorplan.odb
	@mkdir -p $(BUMP_FAULTS)
	@sed "s/^set bump_origin {14.0 19.0}$$/set bump_origin {19.0 19.0}/" $(TOP_FLOW)/settings.tcl > $(BUMP_FAULTS)/settings.tcl
	@! cmp -s $(TOP_FLOW)/settings.tcl $(BUMP_FAULTS)/settings.tcl \
	  || { echo "check-bump-sources-fails: FAIL the bump origin was not found to move"; exit 1; }
	@if ( $(call compare_bump_sources,$(BUMP_FAULTS)/settings.tcl,$(BUMP_FAULTS)/bumps.toml) ) > $(BUMP_FAULTS)/check.log 2>&1; then \
	  cat $(BUMP_FAULTS)/check.log; echo "check-bump-sources-fails: FAIL the moved bumps passed"; exit 1; fi
	@grep FAIL $(BUMP_FAULTS)/check.log
	@echo "check-bump-sources-fails: the moved bumps failed"
