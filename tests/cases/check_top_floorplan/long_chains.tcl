# Top settings with chains of 450 flops
source flow/iotlb_top/settings.tcl
set scan_chain_limit 450
