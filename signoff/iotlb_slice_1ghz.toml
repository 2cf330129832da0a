# Auckland-IOTLB translation slice, 1 GHz grade: the implementation's side of sign-off
include = ["signoff/iotlb_slice_1ghz.limits.toml", "signoff/iotlb_slice.shared.toml"]
design = "designs/iotlb_slice_1ghz.json"

[files]
synth = "build/1ghz/iotlb_slice/synth.v"
def = "build/1ghz/iotlb_slice/7_eco.def"
gds = "build/1ghz/iotlb_slice/views/iotlb_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/iotlb_slice_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iotlb_slice.shift.sdc"]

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
