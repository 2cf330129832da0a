# Pins on the south edge

# Groups run west to east in the order that the spine uses. The clock pin is at the middle,
# with the request group on its west side and the response group on its east side.
set west_groups {
  {scan_in scan_en rst_n scan_out}
  {clear_req clear_ack range_req range_ctx range_vpn range_size range_ack inv_done flush_mask flush_done}
  {req_valid req_data req_credit}
}
set east_groups {
  {rsp_valid rsp_data rsp_credit}
  {fill_valid fill_data}
  {walk_valid walk_data walk_credit}
}

# collect each group's ports, bus bits in ascending order
proc group_ports {block names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $port -> index]} {
        lappend bits [list $index $port]
      }
    }
    if {![llength $bits]} {
      error "pins: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

set west_ports [lmap group $west_groups {group_ports $block $group}]
set east_ports [lmap group $east_groups {group_ports $block $group}]
set placed [expr {1 + [llength [concat {*}$west_ports {*}$east_ports]]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: the groups hold $placed of [llength [$block getBTerms]] ports"
}

# pitch on the pin layer's tracks, from the longer side
set track 0.048
set track_offset 0.012
set group_gap 2.0
set die_box [$block getDieArea]
set die_width [expr {[$die_box xMax] / double($units)}]
set middle [expr {$die_width / 2}]
set side_ports [expr {max([llength [concat {*}$west_ports]], [llength [concat {*}$east_ports]])}]
set side_room [expr {$middle - $die_margin - 3 * $group_gap}]
set pitch [expr {floor($side_room / $side_ports / $track) * $track}]
puts [format "pins: %d ports, pitch %.3f um on %s" $placed $pitch $pin_layer]

proc on_track {x} {
  global track track_offset
  expr {$track_offset + round(($x - $track_offset) / $track) * $track}
}

proc place_on_edge {port x} {
  global pin_layer
  place_pin -pin_name $port -layer $pin_layer -location [list [on_track $x] 0] -force_to_die_boundary
}

place_on_edge clk $middle

# west side, laid out from the clock pin outwards
set x [expr {$middle - $group_gap}]
foreach group [lreverse $west_ports] {
  foreach port [lreverse $group] {
    set x [expr {$x - $pitch}]
    place_on_edge $port $x
  }
  set x [expr {$x - $group_gap}]
}

# east side
set x [expr {$middle + $group_gap}]
foreach group $east_ports {
  foreach port $group {
    set x [expr {$x + $pitch}]
    place_on_edge $port $x
  }
  set x [expr {$x + $group_gap}]
}
