# iotlb_top floorplan

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl

# netlist and constraints
read_kit
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height 0.27

# slice outline from its abstract
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice getWidth]) / $units}]
set slice_height [expr {double([$slice getHeight]) / $units}]
puts [format "floorplan: slice abstract %.3f x %.3f um" $slice_width $slice_height]

# Slices step by a whole number of M5 tracks, so the pins of every copy stay on the top's tracks.
set m5_pitch 0.048
set slice_step [expr {ceil(($slice_width + $slice_channel) / $m5_pitch - 1e-6) * $m5_pitch}]
set slice_channel [expr {$slice_step - $slice_width}]

# die from two rows of four slices around the spine, in whole rows
if {[info exists ::env(SPINE_UM)]} {
  set spine_height $::env(SPINE_UM)
}
set die_width [expr {3 * $slice_step + $slice_width}]
set die_height [expr {ceil((2 * $slice_height + $spine_height) / $row_height - 1e-6) * $row_height}]
set spine_height [expr {$die_height - 2 * $slice_height}]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, channels %.3f um" \
  $die_width $die_height $spine_height $slice_channel]

# Rows run from the die edge, because both slice rows are flush with it.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# find the slices by master and read each index from its name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: no slice index in [$inst getName]"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "floorplan: found [dict size $slices] slices, expected 8"
}

# slices 0-3 north in R0 and 4-7 south in MX, west to east, so every port edge faces the spine
dict for {index inst} $slices {
  set x [expr {($index % 4) * $slice_step}]
  if {$index < 4} {
    set y [expr {$die_height - $slice_height}]
    set orientation R0
  } else {
    set y 0.0
    set orientation MX
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: slice %d at (%.3f, %.3f) %s" $index $x $y $orientation]
}

# Place the taps and drop the row pieces in the channels. A cell there could reach a pin over the
# slices only by way of the spine, because the slices block every horizontal layer up to M6.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo -row_min_width [expr {2 * $slice_channel}]

# grid first, so that the pins keep clear of its M7 straps
source $flow_dir/grid.tcl
source $flow_dir/pins.tcl

save_stage 1_floorplan
