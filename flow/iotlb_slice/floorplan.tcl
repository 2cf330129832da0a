# iotlb_slice floorplan

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl

# netlist and constraints
read_kit
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# sum the netlist's area, counting each flop at its scan twin's size
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}x${size}_$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# size the core for the utilization after the tree and repair, taps included
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $units / $units}]
set row_height 0.27
set margins [expr {2.0 * $die_margin}]
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  # solve (ratio * h - margins) * (h - margins) = core area for the die height h
  set b [expr {($aspect_ratio + 1.0) * $margins}]
  set c [expr {$margins * $margins - $core_area}]
  set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
  set core_height [expr {$die_height - $margins}]
  set core_width [expr {$aspect_ratio * $die_height - $margins}]
  set taps [expr {($core_height / $row_height) * (2 + $core_width / $tap_distance)}]
  set core_area [expr {($cell_area * $cell_growth + $macro_area + $taps * $tap_area) / $utilization}]
}

# Widen the core where the macro row needs more room than the utilization gives. More than
# four ways take two rows of pairs.
set pairs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    set pair_width [expr {2.0 * [$master getWidth] / $units + $macro_channel}]
    incr pairs
  }
}
set pairs [expr {$pairs / 2}]
set macro_rows [expr {($pairs + $max_pairs_in_row - 1) / $max_pairs_in_row}]
set macro_row_width [expr {(($pairs + $macro_rows - 1) / $macro_rows) * $pair_width}]
if {$core_width < $macro_row_width} {
  puts [format "floorplan: core widened from %.3f um for the macro row" $core_width]
  set core_width $macro_row_width
  set core_height [expr {($core_width + $margins) / $aspect_ratio - $margins}]
}

# Snap the height to 8 rows (2.16 um) so that the core's top edge, and the macros' M4 pins below it, fall on M4 tracks.
set core_height [expr {round($core_height / 2.16) * 2.16}]
# Take the width from the die's aspect ratio, so the utilization lands near its target.
set core_width [expr {$aspect_ratio * ($core_height + $margins) - $margins}]
set core_width [expr {max(round($core_width / 0.054), ceil($macro_row_width / 0.054)) * 0.054}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.0f" $cell_area $macro_area $taps]
puts [format "floorplan: core %.3f x %.3f um, die %.2f:1" $core_width $core_height [expr {($core_width + $margins) / ($core_height + $margins)}]]

# outline and rows
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros, pins, taps and grid
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl

save_stage 1_floorplan
