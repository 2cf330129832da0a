# Flow plumbing

THREADS := 4
comma := ,
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD_ROOT)/platform/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Stages hand their routed wires to OpenROAD's extractor, the one that sign-off runs, since the
# router's own extraction read them with 8.7% more capacitance.
export EXTRACTOR := openroad -threads 1 -no_splash -exit

.PHONY: FORCE
FORCE:

# Stamps hold the md5 sums of a stage's inputs and are rewritten only when a sum changes,
# so that a stage is redone when the content of an input changes, never for a date alone. Each
# call writes its own temporary file, because both grades read the platform's stamp at once.
# $(call content_stamp,STAMP,INPUTS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sums=$$$$(mktemp $$@.XXXXXX); md5sum $(2) > $$$$sums; \
	  if cmp -s $$$$sums $$@; then rm $$$$sums; else chmod 644 $$$$sums; mv $$$$sums $$@; echo "stamp: $$@ changed"; fi
endef

# platform copy without the withdrawn SRAM shape
SETUP_DONE := $(BUILD_ROOT)/platform/asap7.done
$(eval $(call content_stamp,$(BUILD_ROOT)/platform/setup.md5,scripts/setup_platform.sh))

$(SETUP_DONE): $(BUILD_ROOT)/platform/setup.md5
	scripts/setup_platform.sh $(KIT_SOURCE) $(PLATFORM_DIR)
	touch $@

$(PLATFORM_DIR)/%: | $(SETUP_DONE) ;

.PHONY: setup
setup: $(SETUP_DONE)

# kit views by corner, in the threshold flavours that synthesis and repair may use
VT_FLAVOURS := RVT LVT
kit_libs = $(foreach vt,$(VT_FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
MACRO_LIB := $(LIB_DIR)/fakeram_256x64.lib
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(MACRO_LEF)
KIT_LIBS_SS := $(call kit_libs,SS) $(MACRO_LIB)
KIT_LIBS_FF := $(call kit_libs,FF) $(MACRO_LIB)
KIT_LIBS_TT := $(call kit_libs,TT) $(MACRO_LIB)

# The slice's own LEFs, also where the top's stages ask for the slice's views, since the
# extraction reads them.
$(BUILD)/iotlb_slice/%: KIT_LEFS := $(KIT_LEFS)

# slice partition
SLICE := iotlb_slice
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_FLOW := flow/$(SLICE)
SLICE_CONFIG := $(SLICE)$(GRADE_SUFFIX)
SLICE_SDC := constraints/$(SLICE_CONFIG).func.sdc
SLICE_SHIFT_SDC := constraints/$(SLICE_CONFIG).shift.sdc
SLICE_RTL := rtl/iotlb_pkg.sv rtl/iotlb_slice.sv rtl/iotlb_slice_in.sv rtl/iotlb_slice_pipe.sv \
  rtl/iotlb_slice_state.sv rtl/iotlb_missq.sv rtl/iotlb_sweep.sv rtl/iotlb_range_match.sv \
  rtl/iotlb_sram_256x64.sv rtl/iotlb_clock_gate.sv
SLICE_COMMON := $(SLICE_FLOW)/settings.tcl flow/kit.tcl flow/extract.tcl $(SLICE_SDC) $(LAYOUT_HOOKS)

# slice synthesis
$(eval $(call content_stamp,$(SLICE_DIR)/stamps/synth.md5,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(call kit_libs,SS) $(MACRO_LIB)))
$(SLICE_DIR)/synth.v: $(SLICE_DIR)/stamps/synth.md5
$(SLICE_DIR)/synth.v: SYNTH_TOP := $(SLICE)
$(SLICE_DIR)/synth.v: SYNTH_FILES := $(SLICE_RTL)
$(SLICE_DIR)/synth.v: SYNTH_SDC := $(SLICE_SDC)
$(SLICE_DIR)/synth.v: SYNTH_LIBS := $(call kit_libs,SS)
$(SLICE_DIR)/synth.v: SYNTH_MACRO_LIBS := $(MACRO_LIB)

# A layout stage starts from the database of the stage before it.
# $(call layout_stage,LEVEL_DIR,STAGE,SCRIPT,INPUT,MORE_INPUTS)
define layout_stage
$(call content_stamp,$(1)/stamps/$(2).md5,$(3) $(4) $(5))
$(1)/$(2).odb: $(1)/stamps/$(2).md5
$(1)/$(2).odb: STAGE_SCRIPT := $(3)
$(1)/$(2).odb: STAGE_INPUT := $(4)
endef

$(SLICE_DIR)/%.odb: SDC := $(SLICE_SDC)
$(SLICE_DIR)/%.odb: KIT_LIBS := $(KIT_LIBS_SS)

$(eval $(call layout_stage,$(SLICE_DIR),1_floorplan,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_DIR)/synth.v, \
  $(SLICE_COMMON) $(SLICE_FLOW)/macros.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/pdn.tcl $(KIT_LEFS) $(KIT_LIBS_SS)))
$(eval $(call layout_stage,$(SLICE_DIR),2_scan,$(SLICE_FLOW)/scan.tcl,$(SLICE_DIR)/1_floorplan.odb,$(SLICE_COMMON)))
$(eval $(call layout_stage,$(SLICE_DIR),3_global_place,$(SLICE_FLOW)/global_place.tcl,$(SLICE_DIR)/2_scan.odb, \
  $(SLICE_COMMON) $(SLICE_FLOW)/stitch.tcl $(SLICE_FLOW)/checks.tcl))
$(eval $(call layout_stage,$(SLICE_DIR),4_place,$(SLICE_FLOW)/place.tcl,$(SLICE_DIR)/3_global_place.odb,$(SLICE_COMMON)))
$(eval $(call layout_stage,$(SLICE_DIR),5_cts,$(SLICE_FLOW)/cts.tcl,$(SLICE_DIR)/4_place.odb,$(SLICE_COMMON) $(KIT_LIBS_FF)))
$(eval $(call layout_stage,$(SLICE_DIR),6_route,$(SLICE_FLOW)/route.tcl,$(SLICE_DIR)/5_cts.odb,$(SLICE_COMMON) $(KIT_LIBS_FF)))
$(eval $(call layout_stage,$(SLICE_DIR),7_eco,$(SLICE_FLOW)/eco.tcl,$(SLICE_DIR)/6_route.odb, \
  $(SLICE_COMMON) flow/eco.tcl $(SLICE_SHIFT_SDC) $(KIT_LIBS_FF)))

# the tree, routing and change stages repair hold at the fast corner too, and the change stage
# times the shift mode as well
$(SLICE_DIR)/5_cts.odb $(SLICE_DIR)/6_route.odb $(SLICE_DIR)/7_eco.odb: private export KIT_LIBS_FAST := $(KIT_LIBS_FF)
$(SLICE_DIR)/7_eco.odb: private export SHIFT_SDC := $(SLICE_SHIFT_SDC)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco
slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/1_floorplan.odb
slice-place: $(SLICE_DIR)/4_place.odb $(SLICE_DIR)/placed.png
slice-cts: $(SLICE_DIR)/5_cts.odb
slice-eco: $(SLICE_DIR)/7_eco.odb
slice-route: $(SLICE_DIR)/7_eco.odb $(SLICE_DIR)/views/$(SLICE).gds $(SLICE_DIR)/routed.png

# Views for the top from the routed slice. Their constraints leave out the drivers, which the model
# would count into every arc, and the derates, which the top applies itself.
SLICE_VIEWS := $(SLICE_DIR)/views/$(SLICE).lef $(foreach corner,SS FF TT,$(SLICE_DIR)/views/$(SLICE)_$(corner).lib)
$(SLICE_DIR)/views/$(SLICE).views.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	@grep -v -e set_driving_cell -e set_timing_derate $< > $@

$(SLICE_VIEWS): $(SLICE_DIR)/7_eco.odb $(SLICE_DIR)/views/$(SLICE).views.sdc $(SLICE_FLOW)/views.tcl flow/kit.tcl flow/extract.tcl
$(SLICE_VIEWS): STAGE_SCRIPT := $(SLICE_FLOW)/views.tcl
$(SLICE_VIEWS): STAGE_INPUT := $(SLICE_DIR)/7_eco.odb
$(SLICE_VIEWS): SDC := $(SLICE_DIR)/views/$(SLICE).views.sdc
$(SLICE_VIEWS): export KIT_LIBS_FAST :=
$(SLICE_DIR)/views/$(SLICE).lef $(SLICE_DIR)/views/$(SLICE)_SS.lib: KIT_LIBS := $(KIT_LIBS_SS)
$(SLICE_DIR)/views/$(SLICE)_FF.lib: KIT_LIBS := $(KIT_LIBS_FF)
$(SLICE_DIR)/views/$(SLICE)_TT.lib: KIT_LIBS := $(KIT_LIBS_TT)

# Netlists, parasitics and constraints of the routed slice for the hand-off. The timing netlist
# leaves out taps and fill, and the LVS netlist keeps them with the supply pins.
SLICE_HANDOFF_VIEWS := $(addprefix $(SLICE_DIR)/views/$(SLICE),.v .lvs.v .spef .func.sdc .shift.sdc)
$(SLICE_HANDOFF_VIEWS): $(SLICE_DIR)/7_eco.odb $(SLICE_FLOW)/views.tcl flow/kit.tcl flow/extract.tcl
$(SLICE_HANDOFF_VIEWS): STAGE_SCRIPT := $(SLICE_FLOW)/views.tcl
$(SLICE_HANDOFF_VIEWS): STAGE_INPUT := $(SLICE_DIR)/7_eco.odb
$(SLICE_HANDOFF_VIEWS): KIT_LIBS := $(KIT_LIBS_SS)
$(SLICE_HANDOFF_VIEWS): SDC := $(SLICE_SDC)
$(SLICE_HANDOFF_VIEWS): export KIT_LIBS_FAST :=
$(SLICE_DIR)/views/$(SLICE).shift.sdc: $(SLICE_SHIFT_SDC)
$(SLICE_DIR)/views/$(SLICE).shift.sdc: SDC := $(SLICE_SHIFT_SDC)
$(SLICE_DIR)/views/$(SLICE).func.sdc: $(SLICE_SDC)

$(SLICE_HANDOFF_VIEWS):
	$(layout_session)

.PHONY: slice-views
slice-views: $(SLICE_VIEWS) $(SLICE_DIR)/views/$(SLICE).gds $(SLICE_HANDOFF_VIEWS)

# GDS of the routed slice. The SRAM has no layout, so it stays an empty cell that the checks
# take as a black box.
KIT_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
$(SLICE_DIR)/views/$(SLICE).gds: $(SLICE_DIR)/7_eco.odb flow/stream_gds.py
	@mkdir -p $(@D)
	@python3 flow/stream_gds.py --def $(SLICE_DIR)/7_eco.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --black-box fakeram_256x64 --top $(SLICE) --out $@

# layout pictures; runs/slice_routed.png is a copy of the routed one
$(SLICE_DIR)/routed.png: $(SLICE_DIR)/7_eco.odb $(SLICE_FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen KIT_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(SLICE_DIR)/7_eco.def PICTURE=$@ PICTURE_RESOLUTION=0.3 \
	  openroad -no_splash -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_DIR)/logs/routed_picture.log 2>&1

$(SLICE_DIR)/placed.png: $(SLICE_DIR)/4_place.odb $(SLICE_FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen KIT_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(SLICE_DIR)/4_place.def PICTURE=$@ \
	  openroad -no_splash -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

# equivalence of the globally placed, scan-stitched slice with its RTL
$(SLICE_DIR)/equivalence/result.txt: $(SLICE_DIR)/3_global_place.odb $(SLICE_DIR)/synth.v
$(SLICE_DIR)/equivalence/result.txt: EQ_TOP := $(SLICE)
$(SLICE_DIR)/equivalence/result.txt: EQ_RTL := $(SLICE_RTL)
$(SLICE_DIR)/equivalence/result.txt: EQ_NETLIST := $(SLICE_DIR)/3_global_place.v
$(SLICE_DIR)/equivalence/result.txt: EQ_STAGES := $(SLICE_DIR)/synth/stages
$(SLICE_DIR)/equivalence/result.txt: EQ_LIBS := $(KIT_LIBS_SS)
$(SLICE_DIR)/equivalence/result.txt: EQ_IGNORED := TAPCELL_ASAP7_75t_R

.PHONY: slice-equivalence
slice-equivalence: $(SLICE_DIR)/equivalence/result.txt

# floorplan and scan targets on the placed slice
CHECK_FLOORPLAN = (KIT_LEFS="$(KIT_LEFS)" SETTINGS=$(1) PLACED_DEF=$(2) LIMITS=signoff/$(SLICE_CONFIG).limits.toml \
  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E "^check:|Error"; exit $${PIPESTATUS[0]})

.PHONY: check-floorplan
check-floorplan: $(SLICE_DIR)/4_place.odb
	@$(call CHECK_FLOORPLAN,$(SLICE_FLOW)/settings.tcl,$(SLICE_DIR)/4_place.def)

# The check must fail on a damaged copy of the placed slice: a mirrored macro, a pin off the south
# edge, a cut chain and settings that route on M7.
FLOORPLAN_CASES := tests/cases/check_floorplan
.PHONY: check-floorplan-fails
check-floorplan-fails: $(SLICE_DIR)/4_place.odb
	@mkdir -p $(SLICE_DIR)/damaged
	@KIT_LEFS="$(KIT_LEFS)" PLACED_DEF=$(SLICE_DIR)/4_place.def DAMAGED_DEF=$(SLICE_DIR)/damaged/placed.def \
	  openroad -no_splash -exit $(FLOORPLAN_CASES)/damage.tcl 2>&1 | grep -E "^damage:|Error"
	@$(call CHECK_FLOORPLAN,$(FLOORPLAN_CASES)/settings.tcl,$(SLICE_DIR)/damaged/placed.def) \
	  > $(SLICE_DIR)/damaged/check.log; status=$$?; cat $(SLICE_DIR)/damaged/check.log | grep FAIL; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-fails: the check passed a damaged slice"; exit 1; fi; \
	  for fault in "is MX" "south edge" "chain" "reach M7"; do \
	    grep -q "FAIL.*$$fault" $(SLICE_DIR)/damaged/check.log \
	      || { echo "check-floorplan-fails: no failure for '$$fault'"; exit 1; }; \
	  done; echo "check-floorplan-fails: every planted fault was found"

# continuous integration: the slice through global placement, its checks, equivalence and the early sign-off
.PHONY: ci-flow slice-early
ci-flow: $(SLICE_DIR)/3_global_place.odb

slice-early: $(SLICE_DIR)/4_place.odb
	@signoff run signoff/$(SLICE_CONFIG).toml --early $(SLICE_DIR)/4_place.def --out $(BUILD)/signoff/$(SLICE_CONFIG).early -j $(THREADS)

.PHONY: slice-clean
slice-clean:
	rm -rf $(SLICE_DIR)

# The setup check must fail where a view still names the withdrawn shape after the removal.
.PHONY: setup-fails
setup-fails:
	@if scripts/setup_platform.sh tests/cases/setup_platform $(BUILD)/setup_case > $(BUILD)/setup_case.log 2>&1; then \
	  echo "setup-fails: the setup check passed a view that names the withdrawn shape"; exit 1; fi
	@grep "FAIL" -A2 $(BUILD)/setup_case.log
	@echo "setup-fails: the setup check found the leftover"
