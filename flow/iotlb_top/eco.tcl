# iotlb_top change on the routed layout

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
source $flow_dir/../eco.tcl
