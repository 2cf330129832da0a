# Auckland-IOTLB top level, 1 GHz grade, release 1.3: the fault log change made on the routed top of release 1.2
include = ["signoff/iotlb_top_1ghz.limits.toml", "signoff/iotlb_top.shared.toml", "signoff/iotlb_top.bumps.toml"]
design = "designs/iotlb_top_1ghz_eco.json"

# The two grades' top runs go side by side on one machine, where the top's DRC alone took 94
# minutes running by itself, so every tool gets twice its time.
patience = 2

[vars]
slice = "build/1ghz/iotlb_slice/views"

# The final netlist is proved against the patched RTL's own synthesis.
[files]
synth = "build/1ghz/iotlb_top_eco/synth.v"
def = "build/1ghz/iotlb_top_eco/8_fault_log.def"
gds = "build/1ghz/iotlb_top_eco/views/iotlb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/iotlb_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iotlb_top_1ghz.shift.sdc"]

# hardened slice, eight copies
[[macro]]
name = "iotlb_slice"
lef = "$slice/iotlb_slice.lef"
gds = "$slice/iotlb_slice.gds"
lib = { slow = "$slice/iotlb_slice_SS.lib", typical = "$slice/iotlb_slice_TT.lib", fast = "$slice/iotlb_slice_FF.lib" }
# the slice's own run of this grade
report = "build/1ghz/signoff/iotlb_slice_1ghz/report.json"

# Power and drop are taken over the workload's full-load window, which the bench prints. The bump
# points stand in signoff/iotlb_top.bumps.toml, which make bump-sources writes from the grid's settings.
[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Release 1.2 has no spare cells, so the patch places new cells in free sites of the base layers.
[frozen]
start = "build/1ghz/iotlb_top/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The power layers above the signal routing stay as they were, wires and vias alike; M1 and V1 take
# the new cells' pin vias.
layers = ["M8", "V8", "M9"]
# The patch stage removes the 49 cells that built the old next state of the changed registers and
# now drive nothing (build/1ghz/iotlb_top_eco/reports/8_fault_log.removed.txt), and adds the
# register of the new More bit, which is a new sink of the core clock tree.
except = [
  "_40150_", "_40151_", "_40152_", "_40153_", "_40741_", "_40742_", "_40744_", "_40746_",
  "_40747_", "_40748_", "_40749_", "_40750_", "_40751_", "_40752_", "_40753_", "_40754_",
  "_40755_", "_40756_", "_40757_", "_40758_", "_40759_", "_40760_", "_40761_", "_40762_",
  "_40763_", "_40764_", "_40765_", "_40766_", "_40767_", "_40768_", "_40769_", "_40770_",
  "_40771_", "_40772_", "_40773_", "_40774_", "_40775_", "_40776_", "_40777_", "_40778_",
  "_40779_", "_40780_", "_40781_", "_40782_", "_40784_", "_40785_", "_40786_", "_40787_",
  "rebuffer8493",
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
