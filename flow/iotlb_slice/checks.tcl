# Checks after global placement

set failures {}

# every endpoint constrained
set report $::env(STAGE_DIR)/reports/check_setup.rpt
check_setup -verbose > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  lappend failures "constraints leave gaps, see $report"
}

# every constraint matches something
foreach query $unmatched_constraints {
  lappend failures "constraint matches nothing: $query"
}

# macros legal: placed, on the site grid, inside the core, R0 or MY, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [lsearch -all -inline -exact -index 0 [lmap inst [$block getInsts] {
  list [[$inst getMaster] isBlock] $inst
}] 1]
foreach entry $macros {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro $name is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    set other [lindex $other 1]
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Every supply pin is on its net and the grid is whole. Cells are not on their rows before
# legalization, so the grid is checked with its macros alone.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net is not whole: $message"
  }
}

foreach failure $failures {
  puts "checks: FAIL $failure"
}
if {[llength $failures]} {
  error "checks: [llength $failures] failures after global placement"
}
puts "checks: constraints, macros and supplies pass after global placement"
