# Static drop estimate

# The slices' timing views carry no power, so each slice gets the power that its SRAMs and cells are
# expected to draw. The kit gives M8 and M9 no resistance, and sign-off reads M7 to M9 at about
# 0.4 ohm a square, so the upper layers and their vias take those values here. With the extraction
# rules' M8 and M9 values the estimate read 14.4 mV where sign-off read 19.2.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set tech [ord::get_db_tech]
foreach {layer ohms} {V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
foreach inst [get_cells -filter "ref_name == $slice_master"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $slice_power
}

# each rail fed at its bumps, VSS at the bump origin and VDD 25 um further
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach {net volts shift} {VSS 0.0 0.0 VDD 0.7 0.5} {
  set sources $::env(STAGE_DIR)/reports/$net.sources
  set channel [open $sources w]
  for {set x [expr {[lindex $bump_origin 0] + $shift * $bump_pitch}]} {$x < [$die xMax] / $units} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {[lindex $bump_origin 1] + $shift * $bump_pitch}]} {$y < [$die yMax] / $units} {set y [expr {$y + $bump_pitch}]} {
      puts $channel "$x, $y, $bump_pad, $volts"
    }
  }
  close $channel
  analyze_power_grid -net $net -vsrc $sources
}
