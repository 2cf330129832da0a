# Slice settings that route on M7
source flow/iotlb_slice/settings.tcl
set signal_layers M2-M7
