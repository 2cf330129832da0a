# Auckland-IOTLB translation slice: sign-off settings that both speed grades share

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

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Power and drop over the workload's full-load window, which the bench prints
[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"
