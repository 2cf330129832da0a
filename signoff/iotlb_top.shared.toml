# Auckland-IOTLB top level: sign-off settings that both speed grades share

# SRAM inside every slice
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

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

# Both resets assert asynchronously and reach only two-stage synchronizers: each its own, and the
# APB reset also the APB bridge's, whose second stage has no clear.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside resets, released through iotlb_reset_sync, and the APB reset also through iotlb_reset_clocked"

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
