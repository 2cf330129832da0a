# Auckland-IOTLB top level, release 1.3: the fault log change made on the routed top of release 1.2
include = ["signoff/iotlb_top.limits.toml", "signoff/iotlb_top.shared.toml", "signoff/iotlb_top.bumps.toml"]
design = "designs/iotlb_top_eco.json"

# The two grades' top runs go side by side on one machine, where the top's DRC alone took 94
# minutes running by itself, so every tool gets twice its time.
patience = 2

[vars]
slice = "build/iotlb_slice/views"

# The final netlist is proved against the patched RTL's own synthesis.
[files]
synth = "build/iotlb_top_eco/synth.v"
def = "build/iotlb_top_eco/8_fault_log.def"
gds = "build/iotlb_top_eco/views/iotlb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/iotlb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iotlb_top.shift.sdc"]

# hardened slice, eight copies
[[macro]]
name = "iotlb_slice"
lef = "$slice/iotlb_slice.lef"
gds = "$slice/iotlb_slice.gds"
lib = { slow = "$slice/iotlb_slice_SS.lib", typical = "$slice/iotlb_slice_TT.lib", fast = "$slice/iotlb_slice_FF.lib" }
# the slice's own run of this grade
report = "build/signoff/iotlb_slice/report.json"

# Power and drop are taken over the workload's full-load window, which the bench prints. The bump
# points stand in signoff/iotlb_top.bumps.toml, which make bump-sources writes from the grid's settings.
[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Release 1.2 has no spare cells, so the patch places new cells in free sites of the base layers.
[frozen]
start = "build/iotlb_top/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The power layers above the signal routing stay as they were, wires and vias alike; M1 and V1 take
# the new cells' pin vias.
layers = ["M8", "V8", "M9"]
# The patch stage removes the 52 cells that built the old next state of the changed registers and
# now drive nothing (build/iotlb_top_eco/reports/8_fault_log.removed.txt), and adds the register
# of the new More bit, which is a new sink of the core clock tree.
except = [
  "_39297_", "_39298_", "_39299_", "_39300_", "_39811_", "_39812_", "_39814_", "_39815_",
  "_39817_", "_39819_", "_39820_", "_39821_", "_39822_", "_39823_", "_39824_", "_39825_",
  "_39826_", "_39827_", "_39828_", "_39829_", "_39830_", "_39831_", "_39832_", "_39833_",
  "_39834_", "_39835_", "_39836_", "_39837_", "_39838_", "_39839_", "_39840_", "_39841_",
  "_39842_", "_39843_", "_39844_", "_39845_", "_39846_", "_39847_", "_39848_", "_39849_",
  "_39850_", "_39851_", "_39852_", "_39853_", "_39854_", "_39855_", "_39856_", "_39857_",
  "_39858_", "_39859_", "rebuffer8827", "rebuffer8925",
  "u_regs.log_more$_DFFE_PP_",
]
reason = "the fault log's old next-state logic is swept after the patch, and the More bit is a new register on the core clock"

# The patch copies 61 gates and one register from the patched RTL's synthesis, and the stage may
# add buffers where the copy breaks a slew or load limit: at most a quarter more cells.
[[goal]]
figure = "cells_added"
max = 78

[[goal]]
figure = "cells_moved"
max = 0
