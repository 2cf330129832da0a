# Auckland-IOTLB top level
include = "signoff/iotlb_top.limits.toml"
design = "design.json"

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

# SRAM inside every slice
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# hardened slice, eight copies
[[macro]]
name = "iotlb_slice"
lef = "$slice/iotlb_slice.lef"
gds = "$slice/iotlb_slice.gds"
lib = { slow = "$slice/iotlb_slice_SS.lib", typical = "$slice/iotlb_slice_TT.lib", fast = "$slice/iotlb_slice_FF.lib" }

# APB pins that the bridge leaves unread
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access counts from its setup phase and ends on the cycle that has apb_pready high, so penable adds nothing"

[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "CTRL is the only writable register and holds bits 2 to 0, so the upper write data bits are never read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL ties the top's scan outputs low"

# Both resets assert asynchronously and reach only their two-stage synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside resets, released through iotlb_reset_sync"

# APB to core: the request level, then the access word that it qualifies
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cdc.request"]
reason = "four-phase request level into u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.request_write", "u_apb.u_cdc.request_address", "u_apb.u_cdc.request_wdata"]
reason = "held from the request's rise until its acknowledge is seen, and read only once the synchronized request is high"

# core to APB: the acknowledge level, the response it qualifies and the core reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cdc.acknowledge"]
reason = "four-phase acknowledge level into u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.response_rdata", "u_apb.u_cdc.response_error"]
reason = "written before the acknowledge rises and read only once the synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cdc.ready"]
reason = "core-side ready level, low while the core is in reset, into u_ready_sync, so that APB accesses fail while the core is in reset"

# Scan data is unused while scan_en is held low.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the chains carry data only in shift mode"

# Power and drop are taken over the workload's full-load window, which the bench prints.
# Bumps: VSS at (14 + 50i, 19 + 50j) um, VDD 25 um further in x and y, as flow/iotlb_top/settings.tcl
# places the M8 and M9 straps. Each is three points on the M9 strap under its 16 um pad, one line a bump.
[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"
sources.VDD = [
  ["M9", 39.0, 38.0], ["M9", 39.0, 44.0], ["M9", 39.0, 50.0],
  ["M9", 39.0, 88.0], ["M9", 39.0, 94.0], ["M9", 39.0, 100.0],
  ["M9", 39.0, 138.0], ["M9", 39.0, 144.0], ["M9", 39.0, 150.0],
  ["M9", 39.0, 188.0], ["M9", 39.0, 194.0], ["M9", 39.0, 200.0],
  ["M9", 39.0, 238.0], ["M9", 39.0, 244.0], ["M9", 39.0, 250.0],
  ["M9", 89.0, 38.0], ["M9", 89.0, 44.0], ["M9", 89.0, 50.0],
  ["M9", 89.0, 88.0], ["M9", 89.0, 94.0], ["M9", 89.0, 100.0],
  ["M9", 89.0, 138.0], ["M9", 89.0, 144.0], ["M9", 89.0, 150.0],
  ["M9", 89.0, 188.0], ["M9", 89.0, 194.0], ["M9", 89.0, 200.0],
  ["M9", 89.0, 238.0], ["M9", 89.0, 244.0], ["M9", 89.0, 250.0],
  ["M9", 139.0, 38.0], ["M9", 139.0, 44.0], ["M9", 139.0, 50.0],
  ["M9", 139.0, 88.0], ["M9", 139.0, 94.0], ["M9", 139.0, 100.0],
  ["M9", 139.0, 138.0], ["M9", 139.0, 144.0], ["M9", 139.0, 150.0],
  ["M9", 139.0, 188.0], ["M9", 139.0, 194.0], ["M9", 139.0, 200.0],
  ["M9", 139.0, 238.0], ["M9", 139.0, 244.0], ["M9", 139.0, 250.0],
  ["M9", 189.0, 38.0], ["M9", 189.0, 44.0], ["M9", 189.0, 50.0],
  ["M9", 189.0, 88.0], ["M9", 189.0, 94.0], ["M9", 189.0, 100.0],
  ["M9", 189.0, 138.0], ["M9", 189.0, 144.0], ["M9", 189.0, 150.0],
  ["M9", 189.0, 188.0], ["M9", 189.0, 194.0], ["M9", 189.0, 200.0],
  ["M9", 189.0, 238.0], ["M9", 189.0, 244.0], ["M9", 189.0, 250.0],
  ["M9", 239.0, 38.0], ["M9", 239.0, 44.0], ["M9", 239.0, 50.0],
  ["M9", 239.0, 88.0], ["M9", 239.0, 94.0], ["M9", 239.0, 100.0],
  ["M9", 239.0, 138.0], ["M9", 239.0, 144.0], ["M9", 239.0, 150.0],
  ["M9", 239.0, 188.0], ["M9", 239.0, 194.0], ["M9", 239.0, 200.0],
  ["M9", 239.0, 238.0], ["M9", 239.0, 244.0], ["M9", 239.0, 250.0],
  ["M9", 289.0, 38.0], ["M9", 289.0, 44.0], ["M9", 289.0, 50.0],
  ["M9", 289.0, 88.0], ["M9", 289.0, 94.0], ["M9", 289.0, 100.0],
  ["M9", 289.0, 138.0], ["M9", 289.0, 144.0], ["M9", 289.0, 150.0],
  ["M9", 289.0, 188.0], ["M9", 289.0, 194.0], ["M9", 289.0, 200.0],
  ["M9", 289.0, 238.0], ["M9", 289.0, 244.0], ["M9", 289.0, 250.0],
  ["M9", 339.0, 38.0], ["M9", 339.0, 44.0], ["M9", 339.0, 50.0],
  ["M9", 339.0, 88.0], ["M9", 339.0, 94.0], ["M9", 339.0, 100.0],
  ["M9", 339.0, 138.0], ["M9", 339.0, 144.0], ["M9", 339.0, 150.0],
  ["M9", 339.0, 188.0], ["M9", 339.0, 194.0], ["M9", 339.0, 200.0],
  ["M9", 339.0, 238.0], ["M9", 339.0, 244.0], ["M9", 339.0, 250.0],
  ["M9", 389.0, 38.0], ["M9", 389.0, 44.0], ["M9", 389.0, 50.0],
  ["M9", 389.0, 88.0], ["M9", 389.0, 94.0], ["M9", 389.0, 100.0],
  ["M9", 389.0, 138.0], ["M9", 389.0, 144.0], ["M9", 389.0, 150.0],
  ["M9", 389.0, 188.0], ["M9", 389.0, 194.0], ["M9", 389.0, 200.0],
  ["M9", 389.0, 238.0], ["M9", 389.0, 244.0], ["M9", 389.0, 250.0],
  ["M9", 439.0, 38.0], ["M9", 439.0, 44.0], ["M9", 439.0, 50.0],
  ["M9", 439.0, 88.0], ["M9", 439.0, 94.0], ["M9", 439.0, 100.0],
  ["M9", 439.0, 138.0], ["M9", 439.0, 144.0], ["M9", 439.0, 150.0],
  ["M9", 439.0, 188.0], ["M9", 439.0, 194.0], ["M9", 439.0, 200.0],
  ["M9", 439.0, 238.0], ["M9", 439.0, 244.0], ["M9", 439.0, 250.0],
  ["M9", 489.0, 38.0], ["M9", 489.0, 44.0], ["M9", 489.0, 50.0],
  ["M9", 489.0, 88.0], ["M9", 489.0, 94.0], ["M9", 489.0, 100.0],
  ["M9", 489.0, 138.0], ["M9", 489.0, 144.0], ["M9", 489.0, 150.0],
  ["M9", 489.0, 188.0], ["M9", 489.0, 194.0], ["M9", 489.0, 200.0],
  ["M9", 489.0, 238.0], ["M9", 489.0, 244.0], ["M9", 489.0, 250.0],
  ["M9", 539.0, 38.0], ["M9", 539.0, 44.0], ["M9", 539.0, 50.0],
  ["M9", 539.0, 88.0], ["M9", 539.0, 94.0], ["M9", 539.0, 100.0],
  ["M9", 539.0, 138.0], ["M9", 539.0, 144.0], ["M9", 539.0, 150.0],
  ["M9", 539.0, 188.0], ["M9", 539.0, 194.0], ["M9", 539.0, 200.0],
  ["M9", 539.0, 238.0], ["M9", 539.0, 244.0], ["M9", 539.0, 250.0],
  ["M9", 589.0, 38.0], ["M9", 589.0, 44.0], ["M9", 589.0, 50.0],
  ["M9", 589.0, 88.0], ["M9", 589.0, 94.0], ["M9", 589.0, 100.0],
  ["M9", 589.0, 138.0], ["M9", 589.0, 144.0], ["M9", 589.0, 150.0],
  ["M9", 589.0, 188.0], ["M9", 589.0, 194.0], ["M9", 589.0, 200.0],
  ["M9", 589.0, 238.0], ["M9", 589.0, 244.0], ["M9", 589.0, 250.0],
  ["M9", 639.0, 38.0], ["M9", 639.0, 44.0], ["M9", 639.0, 50.0],
  ["M9", 639.0, 88.0], ["M9", 639.0, 94.0], ["M9", 639.0, 100.0],
  ["M9", 639.0, 138.0], ["M9", 639.0, 144.0], ["M9", 639.0, 150.0],
  ["M9", 639.0, 188.0], ["M9", 639.0, 194.0], ["M9", 639.0, 200.0],
  ["M9", 639.0, 238.0], ["M9", 639.0, 244.0], ["M9", 639.0, 250.0],
]
sources.VSS = [
  ["M9", 14.0, 13.0], ["M9", 14.0, 19.0], ["M9", 14.0, 25.0],
  ["M9", 14.0, 63.0], ["M9", 14.0, 69.0], ["M9", 14.0, 75.0],
  ["M9", 14.0, 113.0], ["M9", 14.0, 119.0], ["M9", 14.0, 125.0],
  ["M9", 14.0, 163.0], ["M9", 14.0, 169.0], ["M9", 14.0, 175.0],
  ["M9", 14.0, 213.0], ["M9", 14.0, 219.0], ["M9", 14.0, 225.0],
  ["M9", 64.0, 13.0], ["M9", 64.0, 19.0], ["M9", 64.0, 25.0],
  ["M9", 64.0, 63.0], ["M9", 64.0, 69.0], ["M9", 64.0, 75.0],
  ["M9", 64.0, 113.0], ["M9", 64.0, 119.0], ["M9", 64.0, 125.0],
  ["M9", 64.0, 163.0], ["M9", 64.0, 169.0], ["M9", 64.0, 175.0],
  ["M9", 64.0, 213.0], ["M9", 64.0, 219.0], ["M9", 64.0, 225.0],
  ["M9", 114.0, 13.0], ["M9", 114.0, 19.0], ["M9", 114.0, 25.0],
  ["M9", 114.0, 63.0], ["M9", 114.0, 69.0], ["M9", 114.0, 75.0],
  ["M9", 114.0, 113.0], ["M9", 114.0, 119.0], ["M9", 114.0, 125.0],
  ["M9", 114.0, 163.0], ["M9", 114.0, 169.0], ["M9", 114.0, 175.0],
  ["M9", 114.0, 213.0], ["M9", 114.0, 219.0], ["M9", 114.0, 225.0],
  ["M9", 164.0, 13.0], ["M9", 164.0, 19.0], ["M9", 164.0, 25.0],
  ["M9", 164.0, 63.0], ["M9", 164.0, 69.0], ["M9", 164.0, 75.0],
  ["M9", 164.0, 113.0], ["M9", 164.0, 119.0], ["M9", 164.0, 125.0],
  ["M9", 164.0, 163.0], ["M9", 164.0, 169.0], ["M9", 164.0, 175.0],
  ["M9", 164.0, 213.0], ["M9", 164.0, 219.0], ["M9", 164.0, 225.0],
  ["M9", 214.0, 13.0], ["M9", 214.0, 19.0], ["M9", 214.0, 25.0],
  ["M9", 214.0, 63.0], ["M9", 214.0, 69.0], ["M9", 214.0, 75.0],
  ["M9", 214.0, 113.0], ["M9", 214.0, 119.0], ["M9", 214.0, 125.0],
  ["M9", 214.0, 163.0], ["M9", 214.0, 169.0], ["M9", 214.0, 175.0],
  ["M9", 214.0, 213.0], ["M9", 214.0, 219.0], ["M9", 214.0, 225.0],
  ["M9", 264.0, 13.0], ["M9", 264.0, 19.0], ["M9", 264.0, 25.0],
  ["M9", 264.0, 63.0], ["M9", 264.0, 69.0], ["M9", 264.0, 75.0],
  ["M9", 264.0, 113.0], ["M9", 264.0, 119.0], ["M9", 264.0, 125.0],
  ["M9", 264.0, 163.0], ["M9", 264.0, 169.0], ["M9", 264.0, 175.0],
  ["M9", 264.0, 213.0], ["M9", 264.0, 219.0], ["M9", 264.0, 225.0],
  ["M9", 314.0, 13.0], ["M9", 314.0, 19.0], ["M9", 314.0, 25.0],
  ["M9", 314.0, 63.0], ["M9", 314.0, 69.0], ["M9", 314.0, 75.0],
  ["M9", 314.0, 113.0], ["M9", 314.0, 119.0], ["M9", 314.0, 125.0],
  ["M9", 314.0, 163.0], ["M9", 314.0, 169.0], ["M9", 314.0, 175.0],
  ["M9", 314.0, 213.0], ["M9", 314.0, 219.0], ["M9", 314.0, 225.0],
  ["M9", 364.0, 13.0], ["M9", 364.0, 19.0], ["M9", 364.0, 25.0],
  ["M9", 364.0, 63.0], ["M9", 364.0, 69.0], ["M9", 364.0, 75.0],
  ["M9", 364.0, 113.0], ["M9", 364.0, 119.0], ["M9", 364.0, 125.0],
  ["M9", 364.0, 163.0], ["M9", 364.0, 169.0], ["M9", 364.0, 175.0],
  ["M9", 364.0, 213.0], ["M9", 364.0, 219.0], ["M9", 364.0, 225.0],
  ["M9", 414.0, 13.0], ["M9", 414.0, 19.0], ["M9", 414.0, 25.0],
  ["M9", 414.0, 63.0], ["M9", 414.0, 69.0], ["M9", 414.0, 75.0],
  ["M9", 414.0, 113.0], ["M9", 414.0, 119.0], ["M9", 414.0, 125.0],
  ["M9", 414.0, 163.0], ["M9", 414.0, 169.0], ["M9", 414.0, 175.0],
  ["M9", 414.0, 213.0], ["M9", 414.0, 219.0], ["M9", 414.0, 225.0],
  ["M9", 464.0, 13.0], ["M9", 464.0, 19.0], ["M9", 464.0, 25.0],
  ["M9", 464.0, 63.0], ["M9", 464.0, 69.0], ["M9", 464.0, 75.0],
  ["M9", 464.0, 113.0], ["M9", 464.0, 119.0], ["M9", 464.0, 125.0],
  ["M9", 464.0, 163.0], ["M9", 464.0, 169.0], ["M9", 464.0, 175.0],
  ["M9", 464.0, 213.0], ["M9", 464.0, 219.0], ["M9", 464.0, 225.0],
  ["M9", 514.0, 13.0], ["M9", 514.0, 19.0], ["M9", 514.0, 25.0],
  ["M9", 514.0, 63.0], ["M9", 514.0, 69.0], ["M9", 514.0, 75.0],
  ["M9", 514.0, 113.0], ["M9", 514.0, 119.0], ["M9", 514.0, 125.0],
  ["M9", 514.0, 163.0], ["M9", 514.0, 169.0], ["M9", 514.0, 175.0],
  ["M9", 514.0, 213.0], ["M9", 514.0, 219.0], ["M9", 514.0, 225.0],
  ["M9", 564.0, 13.0], ["M9", 564.0, 19.0], ["M9", 564.0, 25.0],
  ["M9", 564.0, 63.0], ["M9", 564.0, 69.0], ["M9", 564.0, 75.0],
  ["M9", 564.0, 113.0], ["M9", 564.0, 119.0], ["M9", 564.0, 125.0],
  ["M9", 564.0, 163.0], ["M9", 564.0, 169.0], ["M9", 564.0, 175.0],
  ["M9", 564.0, 213.0], ["M9", 564.0, 219.0], ["M9", 564.0, 225.0],
  ["M9", 614.0, 13.0], ["M9", 614.0, 19.0], ["M9", 614.0, 25.0],
  ["M9", 614.0, 63.0], ["M9", 614.0, 69.0], ["M9", 614.0, 75.0],
  ["M9", 614.0, 113.0], ["M9", 614.0, 119.0], ["M9", 614.0, 125.0],
  ["M9", 614.0, 163.0], ["M9", 614.0, 169.0], ["M9", 614.0, 175.0],
  ["M9", 614.0, 213.0], ["M9", 614.0, 219.0], ["M9", 614.0, 225.0],
  ["M9", 664.0, 13.0], ["M9", 664.0, 19.0], ["M9", 664.0, 25.0],
  ["M9", 664.0, 63.0], ["M9", 664.0, 69.0], ["M9", 664.0, 75.0],
  ["M9", 664.0, 113.0], ["M9", 664.0, 119.0], ["M9", 664.0, 125.0],
  ["M9", 664.0, 163.0], ["M9", 664.0, 169.0], ["M9", 664.0, 175.0],
  ["M9", 664.0, 213.0], ["M9", 664.0, 219.0], ["M9", 664.0, 225.0],
]
