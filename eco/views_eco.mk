# Views and sign-off of the ECO'd top

# The views are made from the ECO stage's database as the routed top's are from its change stage,
# with the same scripts and view constraints.
ECO_STAGE := $(ECO_DIR)/8_$(ECO_NAME)
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEWS := $(ECO_VIEW_DIR)/$(TOP).lef $(foreach corner,SS FF TT,$(ECO_VIEW_DIR)/$(TOP)_$(corner).lib) \
  $(addprefix $(ECO_VIEW_DIR)/$(TOP),.v .lvs.v .spef .func.sdc .shift.sdc)

$(ECO_VIEWS): $(ECO_STAGE).odb $(TOP_VIEW_SDC) $(TOP_FLOW)/views.tcl flow/kit.tcl flow/extract.tcl
$(ECO_VIEWS): STAGE_SCRIPT := $(TOP_FLOW)/views.tcl
$(ECO_VIEWS): STAGE_INPUT := $(ECO_STAGE).odb
$(ECO_VIEWS): SDC := $(TOP_VIEW_SDC)
$(ECO_VIEWS): KIT_LEFS := $(TOP_LEFS)
$(ECO_VIEWS): KIT_LIBS := $(TOP_LIBS_SS)
$(ECO_VIEWS): export KIT_LIBS_FAST :=
$(ECO_VIEW_DIR)/%: THREADS := 8
$(ECO_VIEW_DIR)/$(TOP)_FF.lib: KIT_LIBS := $(TOP_LIBS_FF)
$(ECO_VIEW_DIR)/$(TOP)_TT.lib: KIT_LIBS := $(TOP_LIBS_TT)
$(ECO_VIEW_DIR)/$(TOP)_FF.lib: $(SLICE_VIEW_DIR)/$(SLICE)_FF.lib
$(ECO_VIEW_DIR)/$(TOP)_TT.lib: $(SLICE_VIEW_DIR)/$(SLICE)_TT.lib

# each mode's own constraints in full
$(ECO_VIEW_DIR)/$(TOP).func.sdc: $(TOP_SDC)
$(ECO_VIEW_DIR)/$(TOP).func.sdc: SDC := $(TOP_SDC)
$(ECO_VIEW_DIR)/$(TOP).shift.sdc: $(TOP_SHIFT_SDC)
$(ECO_VIEW_DIR)/$(TOP).shift.sdc: SDC := $(TOP_SHIFT_SDC)

$(addprefix $(ECO_VIEW_DIR)/$(TOP),.v .lvs.v .spef .func.sdc .shift.sdc):
	$(layout_session)

# GDS with the slice's GDS inside
$(ECO_VIEW_DIR)/$(TOP).gds: $(ECO_STAGE).odb flow/stream_gds.py $(SLICE_VIEW_GDS)
	@mkdir -p $(@D) $(ECO_DIR)/logs
	@python3 flow/stream_gds.py --def $(ECO_STAGE).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --gds $(KIT_GDS) $(SLICE_VIEW_GDS) --black-box fakeram_256x64 --top $(TOP) --out $@ \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail $(ECO_DIR)/logs/gds.log; exit 1; }
	@grep -E "^stream: .*(written|empty)" $(ECO_DIR)/logs/gds.log

# layout pictures; the small one for the README is made by its own rule alone
$(ECO_DIR)/routed.png: $(ECO_STAGE).odb $(TOP_FLOW)/picture.tcl
	@echo "picture: $@"
	@mkdir -p $(ECO_DIR)/logs
	@QT_QPA_PLATFORM=offscreen KIT_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO_STAGE).def PICTURE=$@ \
	  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(ECO_DIR)/logs/routed_picture.log 2>&1

runs/top_eco_routed.png: $(ECO_STAGE).odb $(TOP_FLOW)/picture.tcl
	@echo "picture: $@"
	@mkdir -p $(ECO_DIR)/logs
	@QT_QPA_PLATFORM=offscreen KIT_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO_STAGE).def PICTURE=$@ \
	  PICTURE_RESOLUTION=0.75 openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(ECO_DIR)/logs/readme_picture.log 2>&1

.PHONY: eco-top-views eco-top-signoff
eco-top-views: $(ECO_VIEWS) $(ECO_VIEW_DIR)/$(TOP).gds

# Full sign-off of the ECO'd top at every corner. Besides the slice's own run, it reads the
# patched sources and their synthesis, against which the final netlist is proved.
eco-top-signoff: $(ECO_APPLIED) $(ECO_DIR)/synth.v $(ECO_STAGE).odb $(ECO_VIEW_DIR)/$(TOP).gds \
  $(foreach corner,SS FF TT,$(SLICE_VIEW_DIR)/$(SLICE)_$(corner).lib)
	signoff run signoff/$(ECO_TOP_CONFIG).toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(ECO_TOP_CONFIG)
