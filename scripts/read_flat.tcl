# Flat design of the top and every slice copy

set slice_master iotlb_slice
set top_module [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "iotlb_top"}]
set estimate [expr {$::env(FLAT_TOP_SPEF) eq ""}]

# read the corner's libraries and both levels' netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {$netlist ne ""} {
    puts "$tag: reading $netlist"
    read_verilog $netlist
  }
}
link_design $top_module

# find every copy of the slice
set copies {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $slice_master} {
    lappend copies [get_full_name $inst]
  }
}
puts "$tag: [llength $copies] copies of $slice_master, [llength [get_cells -hierarchical *]] instances in all"
if {$::env(FLAT_SLICE_NETLIST) ne "" && [llength $copies] == 0} {
  puts "$tag: FAIL the top holds no $slice_master"
  exit 1
}

# Annotate the top and every slice copy from their own extractions before the constraints, whose
# port budgets count from the mean clock arrival once the tree is built.
if {!$estimate} {
  puts "$tag: reading $::env(FLAT_TOP_SPEF)"
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    puts "$tag: reading $::env(FLAT_SLICE_SPEF) for $copy"
    read_spef -path $copy $::env(FLAT_SLICE_SPEF)
  }
  set ::clock_tree_built 1
}

# The top's derates that name the slice's Liberty view match nothing here, since the slice is flat.
puts "$tag: reading $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)

# Read the top's extraction again, because the loads that the constraints set on the ports are
# timed wrongly until it is.
if {!$estimate} {
  read_spef $::env(FLAT_TOP_SPEF)
  set_propagated_clock [all_clocks]
}
