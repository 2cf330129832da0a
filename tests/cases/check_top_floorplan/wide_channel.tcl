# Top settings with 14 um channels
source flow/iotlb_top/settings.tcl
set slice_channel 14.0
