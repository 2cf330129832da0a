# Release 1.3: the fault log change, made as an ECO on each grade's routed top

# The frozen design keeps its RTL and bench. The change stands as patches in eco/, applied here to a
# copy of rtl/ and tb/ that both grades share.
ECO_NAME := fault_log
ECO_SRC := $(BUILD_ROOT)/eco/src
ECO_PATCHES := eco/fault_log_rtl.patch eco/fault_log_bench.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh))
ECO_APPLIED := $(ECO_SRC)/applied

$(eval $(call content_stamp,$(BUILD_ROOT)/eco/source.md5,$(ECO_SOURCES) $(ECO_PATCHES)))

$(ECO_APPLIED): $(BUILD_ROOT)/eco/source.md5
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: $$patch applied to $(ECO_SRC)"; \
	done
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_APPLIED)

# synthesis of the patched top, with the base's script, constraints and slice view
ECO_DIR := $(BUILD)/iotlb_top_eco
ECO_TOP_CONFIG := $(TOP_CONFIG)_eco
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(ECO_RTL): $(ECO_APPLIED) ;

$(eval $(call content_stamp,$(ECO_DIR)/stamps/synth.md5,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl $(call kit_libs,SS) $(MACRO_LIB) $(SLICE_VIEW_LIB_SS)))
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth.md5
$(ECO_DIR)/synth.v: SYNTH_TOP := $(TOP)
$(ECO_DIR)/synth.v: SYNTH_FILES := $(ECO_RTL)
$(ECO_DIR)/synth.v: SYNTH_SDC := $(TOP_SDC)
$(ECO_DIR)/synth.v: SYNTH_LIBS := $(call kit_libs,SS)
$(ECO_DIR)/synth.v: SYNTH_MACRO_LIBS := $(MACRO_LIB) $(SLICE_VIEW_LIB_SS)
$(ECO_DIR)/synth.v: SYNTH_ALLOW := DFFASRHQNx1_*
$(ECO_DIR)/synth.v: THREADS := 8

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth.v

# Sign-off's own extraction of the released top, which the patch stage times the release on
ECO_BASE_SIGNOFF := $(BUILD)/signoff/$(TOP_CONFIG).parasitics
ECO_BASE_SPEF := $(ECO_BASE_SIGNOFF)/parasitics/SS.spef
$(ECO_BASE_SPEF): $(TOP_DIR)/7_eco.odb $(TOP_VIEW_DIR)/$(TOP).gds $(foreach corner,SS FF TT,$(SLICE_VIEW_DIR)/$(SLICE)_$(corner).lib)
	signoff run signoff/$(TOP_CONFIG).toml -j 4 --only parasitics --out $(ECO_BASE_SIGNOFF)

# The changed registers' cones, found by comparing the two syntheses, and the nets of the routed top
# that carry their shared values
ECO_PATCH_TCL := $(ECO_DIR)/$(ECO_NAME)_patch.tcl
$(ECO_PATCH_TCL): $(TOP_DIR)/synth.v $(ECO_DIR)/synth.v $(TOP_DIR)/7_eco.odb flow/eco_patch.py
	@mkdir -p $(@D)/logs
	@$(PYTHON) flow/eco_patch.py --base $(TOP_DIR)/synth.v --new $(ECO_DIR)/synth.v --layout $(TOP_DIR)/7_eco.v \
	  --top $(TOP) --liberty $(call kit_libs,SS) $(MACRO_LIB) $(SLICE_VIEW_LIB_SS) --prefix eco_$(ECO_NAME)_ \
	  --expect 'u_regs\.log_more.*' 'u_regs\.log_tag.*' 'u_regs\.log_port.*' --out $@ > $(@D)/logs/patch.log 2>&1 \
	  || { tail $(@D)/logs/patch.log; exit 1; }
	@grep -v -e ": read " -e ":   " $(@D)/logs/patch.log

# the patch on the change stage's routed top, which keeps that stage's routing and placement rules
$(eval $(call layout_stage,$(ECO_DIR),8_$(ECO_NAME),$(TOP_FLOW)/$(ECO_NAME).tcl,$(TOP_DIR)/7_eco.odb, \
  $(TOP_COMMON) $(ECO_PATCH_TCL) $(ECO_BASE_SPEF) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_LIBS_FF)))
$(ECO_DIR)/8_$(ECO_NAME).odb: SDC := $(TOP_SDC)
$(ECO_DIR)/8_$(ECO_NAME).odb: KIT_LEFS := $(TOP_LEFS)
$(ECO_DIR)/8_$(ECO_NAME).odb: KIT_LIBS := $(TOP_LIBS_SS)
$(ECO_DIR)/8_$(ECO_NAME).odb: THREADS := 8
$(ECO_DIR)/8_$(ECO_NAME).odb: private export KIT_LIBS_FAST := $(TOP_LIBS_FF)
$(ECO_DIR)/8_$(ECO_NAME).odb: private export SHIFT_SDC := $(TOP_SHIFT_SDC)
$(ECO_DIR)/8_$(ECO_NAME).odb: private export PATCH := $(ECO_PATCH_TCL)
$(ECO_DIR)/8_$(ECO_NAME).odb: private export SIGNOFF_SPEF := $(ECO_BASE_SPEF)
$(ECO_DIR)/8_$(ECO_NAME).def $(ECO_DIR)/8_$(ECO_NAME).v: $(ECO_DIR)/8_$(ECO_NAME).odb ;

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_PATCH_TCL)
eco-layout: $(ECO_DIR)/8_$(ECO_NAME).odb
