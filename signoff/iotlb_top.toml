# Auckland-IOTLB top level
include = ["signoff/iotlb_top.limits.toml", "signoff/iotlb_top.shared.toml", "signoff/iotlb_top.bumps.toml"]
design = "design.json"

# The two grades' top runs go side by side on one machine, where the top's DRC alone took 94
# minutes running by itself, so every tool gets twice its time.
patience = 2

[vars]
slice = "build/iotlb_slice/views"

[files]
synth = "build/iotlb_top/synth.v"
def = "build/iotlb_top/7_eco.def"
gds = "build/iotlb_top/views/iotlb_top.gds"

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

# Power and drop are taken over the workload's full-load window, which the bench prints. The bump
# points stand in signoff/iotlb_top.bumps.toml, which make bump-sources writes from the grid's settings.
[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"
