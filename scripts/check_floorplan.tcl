# Floorplan and scan check

source $::env(SETTINGS)
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  global units
  expr {$value / $units}
}

proc check {ok message} {
  global failures
  if {$ok} {
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    incr failures
  }
}

# utilization of cells, taps and macros over the core, as planned after the tree and repair
set cells_used 0.0
set macros_used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macros_used [expr {$macros_used + $area}]
    lappend macros $inst
  } else {
    set cells_used [expr {$cells_used + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set measured [expr {($cells_used + $macros_used) / $core_area}]
set planned [expr {($cells_used * $cell_growth + $macros_used) / $core_area}]
puts [format "check: utilization %.1f%% as placed, %.1f%% with %.0f%% cell growth" [expr {100 * $measured}] [expr {100 * $planned}] [expr {100 * ($cell_growth - 1)}]]
check [expr {abs($planned - 0.53) <= 0.01}] [format "planned utilization %.1f%% within 53%% +-1" [expr {100 * $planned}]]
check [expr {$utilization == 0.53 && $aspect_ratio == 1.6}] "settings ask for $utilization and $aspect_ratio:1"
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect - 1.6) <= 0.01}] [format "die %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

# macro row: tags MY, data R0, flush with the north core edge, halos empty
set halo [expr {round($macro_halo * $units)}]
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  set box [$macro getBBox]
  set role [expr {[regexp {\.u_tag\.} $name] ? "tag" : "data"}]
  set wanted [expr {$role eq "tag" ? "MY" : "R0"}]
  check [expr {[$macro getOrient] eq $wanted}] "$name is [$macro getOrient], $role wants $wanted"
  set depth [expr {double([$core yMax] - [$box yMax]) / [$box getDY]}]
  check [expr {$depth == round($depth) && $depth < 2}] "$name stands in row [expr {int($depth)}] from the north core edge"
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
        [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] "$name keeps its [format %.1f $macro_halo] um halo clear ($intruders cells inside)"
}

# pins: signals on the south edge on the pin layer, supplies on the M6 straps
set off_edge {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          lappend off_edge "[$bterm getName] on $layer"
        }
      } elseif {[$shape yMin] != [$die yMin] || $layer ne $pin_layer} {
        lappend off_edge "[$bterm getName] at [um [$shape xMin]] [um [$shape yMin]] on $layer"
      }
    }
  }
}
check [expr {![llength $off_edge]}] "signal pins on the south edge on $pin_layer, supplies on M6 [lrange $off_edge 0 4]"

# routing layers up to the specification's top layer
set limits [open $::env(LIMITS)]
regexp {top_layer\s*=\s*"M(\d+)"} [read $limits] -> top_level
close $limits
set highest 0
foreach range [list $signal_layers $clock_layers] {
  regexp {M(\d+)$} $range -> level
  set highest [expr {max($highest, $level)}]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      regexp {M(\d+)} [[$shape getTechLayer] getName] -> level
      set highest [expr {max($highest, $level)}]
    }
  }
}
check [expr {$highest <= $top_level}] "routing and grid reach M$highest, the limit is M$top_level"

# scan chains: trace each from scan_in through buffers to scan_out
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend loads $inst
    } elseif {[string match BUF* $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  list [[$inst getMaster] getName] $inst
}] {SDF*}]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set stitched [llength [lmap entry $flops {
  expr {[[[lindex $entry 1] findITerm SI] getNet] ne "NULL" ? 1 : [continue]}
}]]
if {!$stitched} {
  set planned [expr {int(ceil(double([llength $flops]) / $chains))}]
  check [expr {$planned <= $scan_chain_limit}] "chains not stitched; [llength $flops] flops make $chains chains of $planned"
} else {
  set covered 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length 0
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]]} {
      incr length
      set loads [scan_loads [[[lindex $loads 0] findITerm QN] getNet]]
    }
    incr covered $length
    check [expr {[lindex $loads 0] eq "scan_out\[$chain\]" && $length <= $scan_chain_limit}] \
      "chain $chain holds $length flops and ends at [lindex $loads 0]"
  }
  check [expr {$covered == [llength $flops]}] "chains hold $covered of [llength $flops] scan flops"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan targets met"
exit 0
