# Pins on the die edges

set die_box [$block getDieArea]
set die_width [expr {double([$die_box dx]) / $units}]
set die_height [expr {double([$die_box dy]) / $units}]
set centre [expr {$die_width / 2}]
set spine_bottom $slice_height
set spine_top [expr {$die_height - $slice_height}]

# port names of a pattern, bus bits in ascending order
proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

# supply straps on the edge pin layer, which the pins keep clear of
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $edge_pin_layer} {
        lappend strap_spans [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
      }
    }
  }
}

# A pin centre too close to a strap. The clearance also shuts the gap between the two straps of a
# pair, whose few tracks carry the vias down to the slices' supply straps.
proc under_strap {x} {
  global strap_spans edge_pin_clearance
  foreach span $strap_spans {
    if {$x > [lindex $span 0] - $edge_pin_clearance && $x < [lindex $span 1] + $edge_pin_clearance} {
      return 1
    }
  }
  return 0
}

# Pins on the north and south edges lie over the slices, where the pin placer finds no slot. They go on
# M7 by hand, from a start point away from the centre line, skipping the straps. Each pin's wire runs
# down M7 over the slice, so two tracks apart left the columns next to a strap short of tracks.
set m7_pitch 0.064
set m7_offset 0.016
proc place_edge_pins {names edge start direction} {
  global m7_pitch m7_offset die_height edge_pin_layer edge_pin_tracks
  set y [expr {$edge eq "top" ? $die_height : 0.0}]
  set track [expr {round(($start - $m7_offset) / $m7_pitch)}]
  foreach name $names {
    set x [expr {$m7_offset + $track * $m7_pitch}]
    while {[under_strap $x]} {
      incr track $direction
      set x [expr {$m7_offset + $track * $m7_pitch}]
    }
    place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] -force_to_die_boundary
    incr track [expr {$edge_pin_tracks * $direction}]
  }
}

# translation port pins, handshakes first
proc translation_pins {port} {
  concat [list ${port}_req_valid ${port}_req_ready ${port}_rsp_valid ${port}_rsp_ready] \
    [port_names ${port}_req_data*] [port_names ${port}_rsp_data*]
}

# clock and reset at the north centre line, over the central channel
place_edge_pins {clk rst_n} top [expr {$centre - 0.1}] 1

# tr0 and tr1 north, tr2 and tr3 south, each on its own side of the centre line
place_edge_pins [translation_pins tr0] top [expr {$centre - $translation_field_gap}] -1
place_edge_pins [translation_pins tr1] top [expr {$centre + $translation_field_gap}] 1
place_edge_pins [translation_pins tr2] bottom [expr {$centre - $translation_field_gap}] -1
place_edge_pins [translation_pins tr3] bottom [expr {$centre + $translation_field_gap}] 1

# walker and invalidation east, APB and scan west, within the spine
set_io_pin_constraint -pin_names [port_names {ptw_* inv_*}] \
  -region right:[expr {$spine_bottom + 2.0}]-[expr {$spine_top - 2.0}]
set_io_pin_constraint -pin_names [port_names {apb_* scan_*}] \
  -region left:[expr {$spine_bottom + 2.0}]-[expr {$spine_top - 2.0}]
place_pins -hor_layers $side_pin_layers -ver_layers $edge_pin_layer -min_distance 2 -min_distance_in_tracks

# every pin on its planned edge
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set name [$bterm getName]
  set side [expr {$y > $die_height - 1 ? "north" : $y < 1 ? "south" : $x < 1 ? "west" : "east"}]
  dict lappend sides $side $name
}
set planned {north {clk rst_n tr0_* tr1_*} south {tr2_* tr3_*} east {ptw_* inv_*} west {apb_* scan_*}}
dict for {side names} $sides {
  foreach name $names {
    set allowed 0
    foreach pattern [dict get $planned $side] {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      error "pins: $name is on the $side edge"
    }
  }
  puts "pins: [llength $names] on the $side edge"
}
