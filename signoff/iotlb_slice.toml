# Auckland-IOTLB translation slice: the implementation's side of sign-off
include = "signoff/iotlb_slice.limits.toml"
design = "designs/iotlb_slice.json"

[files]
synth = "build/iotlb_slice/synth.v"
def = "build/iotlb_slice/7_eco.def"
gds = "build/iotlb_slice/views/iotlb_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/iotlb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iotlb_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Scan chains are stitched in the layout; the scan ports stand in the RTL with their outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# Scan chains from and to the top's west edge during shift
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.02, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

# Requests from the spine's grant logic, up to 350 um away
[[timing.port]]
name = ["req_valid", "req_data*"]
input_ns = [0.02, 0.45]

# Inputs from spine registers opposite the pin field
[[timing.port]]
name = ["rst_n", "rsp_credit", "walk_credit", "fill_valid", "fill_data*", "clear_req", "range_req", "range_ctx*",
        "range_vpn*", "range_size*", "flush_mask*", "scan_in*"]
input_ns = [0.02, 0.2]

# Outputs from slice flops to spine registers
[[timing.port]]
name = ["req_credit", "rsp_valid", "rsp_data*", "walk_valid", "walk_data*", "clear_ack", "range_ack",
        "flush_done*", "inv_done", "scan_out*"]
output_ns = [0.0, 0.3]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Power and drop over the workload's full-load window, which the bench prints
[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"
