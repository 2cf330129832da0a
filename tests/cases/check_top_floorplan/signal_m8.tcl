# Top settings that route signals on M8
source flow/iotlb_top/settings.tcl
set signal_layers M2-M8
