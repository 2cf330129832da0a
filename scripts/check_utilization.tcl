# Slice utilization

set target 53.0
set tolerance 1.0

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
puts "check_utilization: reading $::env(UTILIZATION_DEF)"
read_def $::env(UTILIZATION_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
if {$core_area <= 0} {
  puts "check_utilization: FAIL the DEF has no rows, so no core"
  exit 1
}

# add up cells, taps and macros; fill and decap are spacers
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  puts "check_utilization: FAIL the DEF has no standard cells"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_utilization: core %.3f x %.3f um, %.1f um2" \
  [expr {[$core dx] / $units}] [expr {[$core dy] / $units}] $core_area]
puts [format "check_utilization: %d cells and taps %.1f um2, %d macros %.1f um2" $cells $cell_area $macros $macro_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]

if {abs($utilization - $target) > $tolerance} {
  puts [format "check_utilization: FAIL utilization %.2f%% is outside %.0f%% +-%.0f" $utilization $target $tolerance]
  exit 1
}
puts [format "check_utilization: PASS utilization %.2f%% within %.0f%% +-%.0f" $utilization $target $tolerance]
