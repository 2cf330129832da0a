# Top level: synthesis with the slices as blocks, floorplan and placement

TOP := iotlb_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_SDC := constraints/$(TOP).func.sdc
TOP_RTL := rtl/iotlb_pkg.sv rtl/iotlb_top.sv rtl/iotlb_port_in.sv rtl/iotlb_ctx.sv rtl/iotlb_req_xbar.sv \
  rtl/iotlb_rsp_xbar.sv rtl/iotlb_ptw_if.sv rtl/iotlb_inv.sv rtl/iotlb_apb.sv rtl/iotlb_cdc.sv rtl/iotlb_regs.sv \
  rtl/iotlb_reset_sync.sv rtl/iotlb_sync.sv rtl/iotlb_clock_gate.sv
TOP_COMMON := $(TOP_FLOW)/settings.tcl flow/kit.tcl

# the slice by its placed abstract; SLICE_VIEW_DIR may point elsewhere while the slice is rebuilt
SLICE_VIEW_DIR ?= $(SLICE_DIR)/views
SLICE_VIEW_LEF := $(SLICE_VIEW_DIR)/$(SLICE).lef
SLICE_VIEW_LIB_SS := $(SLICE_VIEW_DIR)/$(SLICE)_SS.lib
TOP_LEFS := $(KIT_LEFS) $(SLICE_VIEW_LEF)
TOP_LIBS_SS := $(KIT_LIBS_SS) $(SLICE_VIEW_LIB_SS)

# synthesis, the slices kept as cells of their Liberty view
$(eval $(call content_stamp,$(TOP_DIR)/stamps/synth.md5,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(call kit_libs,SS) $(MACRO_LIB) $(SLICE_VIEW_LIB_SS)))
$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth.md5
$(TOP_DIR)/synth.v: SYNTH_TOP := $(TOP)
$(TOP_DIR)/synth.v: SYNTH_FILES := $(TOP_RTL)
$(TOP_DIR)/synth.v: SYNTH_SDC := $(TOP_SDC)
$(TOP_DIR)/synth.v: SYNTH_LIBS := $(call kit_libs,SS)
$(TOP_DIR)/synth.v: SYNTH_MACRO_LIBS := $(MACRO_LIB) $(SLICE_VIEW_LIB_SS)
$(TOP_DIR)/synth.v: SYNTH_ALLOW := DFFASRHQNx1_*

# layout stages at the slow corner
$(TOP_DIR)/%.odb: SDC := $(TOP_SDC)
$(TOP_DIR)/%.odb: KIT_LEFS := $(TOP_LEFS)
$(TOP_DIR)/%.odb: KIT_LIBS := $(TOP_LIBS_SS)

$(eval $(call layout_stage,$(TOP_DIR),1_floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/synth.v, \
  $(TOP_COMMON) $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/grid.tcl $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS_SS)))
$(eval $(call layout_stage,$(TOP_DIR),2_scan,$(TOP_FLOW)/scan.tcl,$(TOP_DIR)/1_floorplan.odb,$(TOP_COMMON)))
$(eval $(call layout_stage,$(TOP_DIR),3_place,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/2_scan.odb, \
  $(TOP_COMMON) $(TOP_FLOW)/spine.tcl $(TOP_FLOW)/drop.tcl))

# layout picture
$(TOP_DIR)/placed.png: $(TOP_DIR)/3_place.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/3_place.def PICTURE=$@ \
	  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

.PHONY: top-synth top-floorplan top-place top-early
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/placed.png

# constraints and taps of the placed top against the specification's limits
top-early: $(TOP_DIR)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/3_place.def
