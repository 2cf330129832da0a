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
sdc = ["constraints/iotlb_slice_1ghz.shift.sdc"]

# Budgets derived from the top's spine timing at 1 GHz (the specification's slice port budgets)
[[timing.port]]
name = ["req_valid"]
input_ns = [0.02, 0.56]

[[timing.port]]
name = ["req_data*"]
input_ns = [0.02, 0.82]

[[timing.port]]
name = ["rst_n", "rsp_credit", "walk_credit", "fill_valid", "clear_req", "range_req", "flush_mask*", "scan_in*"]
input_ns = [0.02, 0.38]

[[timing.port]]
name = ["fill_data*", "range_ctx*", "range_vpn*", "range_size*"]
input_ns = [0.02, 0.7]

[[timing.port]]
name = ["rsp_valid", "rsp_data*"]
output_ns = [0.0, 0.74]

[[timing.port]]
name = ["req_credit", "walk_valid", "walk_data*", "clear_ack", "range_ack", "flush_done*", "inv_done", "scan_out*"]
output_ns = [0.0, 0.58]
