# Macro row

# find each way's tag and data macros
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {![regexp {\[(\d+)\]\.u_(tag|data)\.} [string map {\\ {}} [$inst getName]] -> way role]} {
    error "macros: cannot tell the way and role of [$inst getName]"
  }
  dict set ways $way $role $inst
}
set way_count [dict size $ways]
puts "macros: $way_count ways of $macro_master"

# The rows stand at the north core edge, the first flush with it. Each way is a pair whose pins face
# a shared channel: the tag macro is mirrored (MY) so its pins sit on its right edge, the data macro
# stays R0.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set sample [dict get $ways 0 tag]
set macro_width [expr {[[$sample getMaster] getWidth] / double($units)}]
set macro_height [expr {[[$sample getMaster] getHeight] / double($units)}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set rows [expr {($way_count + $max_pairs_in_row - 1) / $max_pairs_in_row}]
set pairs_in_row [expr {($way_count + $rows - 1) / $rows}]
if {$pairs_in_row * $pair_width > $core_right - $core_left + 0.001} {
  error "macros: $pairs_in_row pairs of [format %.2f $pair_width] um do not fit the core"
}

# Neighbouring pairs stand back to back, and their M4 obstructions must keep that layer's
# spacing. Where the row fills the core, each channel gives up whole sites to make the room.
set channel $macro_channel
set spare [expr {$core_right - $core_left - $pairs_in_row * $pair_width}]
if {$pairs_in_row > 1 && $spare < ($pairs_in_row - 1) * $macro_gap} {
  set channel [expr {$macro_channel - 0.054 * ceil((($pairs_in_row - 1) * $macro_gap - $spare) / $pairs_in_row / 0.054)}]
  set pair_width [expr {2 * $macro_width + $channel}]
  puts [format "macros: channels narrowed to %.3f um to keep pairs %.3f um apart" $channel $macro_gap]
}

proc on_site {x} {
  global core_left
  expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}
}

# Spread each row's pairs over the core width, the outer macros flush with its side edges.
foreach way [lsort -integer [dict keys $ways]] {
  set row [expr {$way / $pairs_in_row}]
  set slot [expr {$way % $pairs_in_row}]
  set row_pairs [expr {min($pairs_in_row, $way_count - $row * $pairs_in_row)}]
  set pair_gap [expr {$row_pairs > 1 ? ($core_right - $core_left - $row_pairs * $pair_width) / ($row_pairs - 1) : 0}]
  set pair_left [expr {$core_left + $slot * ($pair_width + $pair_gap)}]
  set macro_y [expr {$core_top - ($row + 1) * $macro_height}]
  set tag [dict get $ways $way tag]
  set data [dict get $ways $way data]
  place_macro -macro_name [$tag getName] -location [list [on_site $pair_left] $macro_y] -orientation MY -exact
  place_macro -macro_name [$data getName] \
    -location [list [on_site [expr {$pair_left + $macro_width + $channel}]] $macro_y] -orientation R0 -exact
  foreach inst [list $tag $data] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: way %d %-4s %s at %.3f %.3f" $way [$inst getOrient] [$inst getName] \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  }
}
