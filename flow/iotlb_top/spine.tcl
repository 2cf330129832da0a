# Wires across the spine

# Count the global-route guides that cross the spine's centre line on each horizontal layer, against
# the tracks that the spine offers there.
set guides $::env(STAGE_DIR)/reports/3_place.guides
write_guides $guides

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set slice_height [[[ord::get_db] findMaster $slice_master] getHeight]
set spine_bottom [expr {[$die yMin] + $slice_height}]
set spine_top [expr {[$die yMax] - $slice_height}]

set crossing {}
set channel [open $guides]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $line] == 5} {
    lassign $line x1 y1 x2 y2 layer
    if {$x1 < $centre && $x2 > $centre && $y2 > $spine_bottom && $y1 < $spine_top} {
      dict set crossing $layer $net 1
    }
  }
}
close $channel

foreach layer {M2 M4 M6} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitchY]
  set tracks [expr {($spine_top - $spine_bottom) / $pitch}]
  set wires [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
  puts [format "spine: %s carries %d nets across the centre on %d tracks (%.0f%%)" $layer $wires $tracks \
    [expr {100.0 * $wires / $tracks}]]
}
