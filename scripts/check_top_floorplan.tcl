# Top floorplan and scan check

set tag check_top_floorplan
set failures 0

proc check {ok message} {
  global tag failures
  if {$ok} {
    puts "$tag: pass  $message"
  } else {
    puts "$tag: FAIL  $message"
    incr failures
  }
}

# Text of one section of a document, up to the next title of any level.
proc section_text {file title} {
  global tag
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines $title]
  if {$start < 0} {
    error "$tag: cannot read section '$title' in $file"
  }
  set body {}
  for {set line [expr {$start + 2}]} {$line < [llength $lines]} {incr line} {
    set text [lindex $lines $line]
    set next [lindex $lines [expr {$line + 1}]]
    if {$text ne "" && [regexp {^([=~^-])\1+$} $next] && [string length $next] >= [string length $text]} break
    lappend body $text
  }
  return $body
}

# The figures of a sentence, matched across line breaks. A sentence that no longer reads this way
# stops the check.
proc read_rule {file title pattern} {
  global tag
  set text [regsub -all {\s+} [join [section_text $file $title] " "] " "]
  set found [regexp -inline -- $pattern $text]
  if {![llength $found]} {
    error "$tag: cannot read '$pattern' in section '$title' of $file"
  }
  return [lrange $found 1 end]
}

proc level {layer} {
  global tag
  if {![regexp {^M(\d+)$} $layer -> number]} {
    error "$tag: cannot read the metal level of '$layer'"
  }
  return $number
}

# highest metal level of a range (M2-M7) or a list of layers
proc highest {layers} {
  set top 0
  foreach layer [split [string map {- " "} $layers]] {
    if {$layer ne ""} {
      set top [expr {max($top, [level $layer])}]
    }
  }
  return $top
}

# rules of the specification: Floorplan (Top), Clocking, Power and Scan
set specification $::env(DOCS)/specification.rst
set integration $::env(DOCS)/integration.rst
lassign [read_rule $specification Top \
  {Slices (\d+) to (\d+) stand in the north row in (\w+), west to east, and slices (\d+) to (\d+) in the south row in (\w+)}] \
  north_first north_last north_orient south_first south_last south_orient
lassign [read_rule $specification Top {within the ([\d.]+) um limit on channels}] channel_limit
read_rule $specification Top {each row is flush with its die edge}
lassign [read_rule $specification Clocking {The core clock enters at the middle of the (\w+) edge}] clock_edge
lassign [read_rule $specification Power {the top on M1 to (M\d+)\. (M\d+) and (M\d+) carry power only}] \
  signal_top supply_low supply_top
lassign [read_rule $specification Scan {chains of at most (\d+) flops, with one clock domain per chain}] chain_limit
puts "$tag: specification: slices $north_first-$north_last north in $north_orient, $south_first-$south_last south in\
  $south_orient, channels up to $channel_limit um, clock on the $clock_edge edge, signals up to $signal_top,\
  $supply_low and $supply_top supplies only, chains up to $chain_limit flops"

# pin edges and counts from the table in the integration notes (Floorplan and pin edges)
set edges {}
set rows [section_text $integration "Floorplan and pin edges"]
for {set line 0} {$line < [llength $rows]} {incr line} {
  if {[regexp {^\s*\* - (North|South|East|West)\s*$} [lindex $rows $line] -> edge]} {
    if {![regexp {^\s*- (.*)$} [lindex $rows [expr {$line + 1}]] -> ports] ||
        ![regexp {^\s*- (\d+) \((\d+) in, (\d+) out\)\s*$} [lindex $rows [expr {$line + 2}]] -> count inputs outputs]} {
      error "$tag: cannot read the ports and pin count of the $edge edge in $integration"
    }
    if {$inputs + $outputs != $count} {
      error "$tag: the $edge edge's $inputs inputs and $outputs outputs do not add up to $count in $integration"
    }
    dict set edges [string tolower $edge] [dict create patterns [regexp -all -inline {[\w*]+} $ports] count $count \
      INPUT $inputs OUTPUT $outputs]
  }
}
if {[dict size $edges] != 4} {
  error "$tag: cannot read four edges from the pin table in $integration"
}
dict for {edge entry} $edges {
  puts "$tag: pin table: [dict get $entry count] pins ([dict get $entry INPUT] in, [dict get $entry OUTPUT] out)\
    on the $edge edge: [dict get $entry patterns]"
}

# settings against the specification
source $::env(SETTINGS)
foreach name {signal_layers clock_layers top_routing_layer edge_pin_layer side_pin_layers} {
  set reach [highest [set $name]]
  check [expr {$reach <= [level $signal_top]}] "settings: $name [set $name] reaches M$reach, signals stop at $signal_top"
}
check [expr {$slice_channel <= $channel_limit}] "settings: slice_channel $slice_channel um, the limit is $channel_limit um"
check [expr {$scan_chain_limit <= $chain_limit}] "settings: scan_chain_limit $scan_chain_limit, the limit is $chain_limit"

# placed top
if {![file readable $::env(PLACED_DEF)]} {
  error "$tag: cannot read $::env(PLACED_DEF)"
}
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$tag: no design in $::env(PLACED_DEF)"
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts [format "$tag: read %s, die %.3f x %.3f um" $::env(PLACED_DEF) [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]

# slices by their master, numbered from the instance name
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getName] ne $slice_master || ![regexp {g_slice\[(\d+)\]} $name -> index]} {
    check 0 "block $name of [$master getName] is not a numbered $slice_master"
    continue
  }
  dict set slices $index $inst
}
set expected [expr {$north_last - $north_first + $south_last - $south_first + 2}]
check [expr {[dict size $slices] == $expected}] "[dict size $slices] slices placed, $expected expected"
if {[dict size $slices] != $expected} {
  error "$tag: cannot check rows and channels without all $expected slices"
}

# rows: orientation, the die edge that each row is flush with, west to east by number
set rows [dict create north {} south {}]
foreach row {north south} {
  set first [set ${row}_first]
  set last [set ${row}_last]
  set orient [set ${row}_orient]
  set west_edge 0
  for {set index $first} {$index <= $last} {incr index} {
    set inst [dict get $slices $index]
    set box [$inst getBBox]
    set flush [expr {$row eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    check [expr {$flush && [$box xMin] >= $west_edge && [$inst getOrient] eq $orient}] \
      [format "slice %d at (%.3f, %.3f) um in %s, the %s row west to east in %s" $index [expr {[$box xMin] / $units}] \
      [expr {[$box yMin] / $units}] [$inst getOrient] $row $orient]
    set west_edge [$box xMax]
    dict lappend rows $row $box
  }
}

# channels between neighbours in each row
set widest 0.0
dict for {row boxes} $rows {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set gap [expr {([$east xMin] - [$west xMax]) / $units}]
    set widest [expr {max($widest, $gap)}]
    check [expr {$gap >= 0 && $gap <= $channel_limit}] [format "%s channel at x %.3f um is %.3f um wide" $row \
      [expr {[$west xMax] / $units}] $gap]
  }
}
puts [format "FIGURE top_channel_width_max_um %.3f" $widest]

# the central channel of the clock's row, between its two middle slices
set clock_row [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $clock_edge]]
set middle [expr {[llength $clock_row] / 2}]
set centre_west [[lindex $clock_row [expr {$middle - 1}]] xMax]
set centre_east [[lindex $clock_row $middle] xMin]

# signal pins: edge by location, the table's edge by name, layer
set counts [dict create north 0 south 0 east 0 west 0]
set directions [dict create]
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set planned {}
  dict for {edge entry} $edges {
    foreach pattern [dict get $entry patterns] {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$side ne $planned} {
    lappend misplaced "$name is on the $side edge, the table puts it [expr {$planned eq "" ? "nowhere" : $planned}]"
  }
  if {$side in [dict keys $counts]} {
    dict incr counts $side
    dict incr directions "$side [$bterm getIoType]"
  }
  set layer [[$box getTechLayer] getName]
  if {[level $layer] > [level $signal_top]} {
    lappend high_pins "$name on $layer"
  }
  if {$name eq "clk"} {
    set clock_pin [list $side $x]
  }
}
check [expr {![llength $misplaced]}] [string trim "every signal pin on its edge [join [lrange $misplaced 0 9] {, }]"]
check [expr {![llength $high_pins]}] [string trim "every signal pin at most on $signal_top [join [lrange $high_pins 0 9] {, }]"]
dict for {edge count} $counts {
  set planned [dict get $edges $edge count]
  check [expr {$count == $planned}] "$count pins on the $edge edge, the table gives $planned"
  foreach direction {INPUT OUTPUT} {
    set found [expr {[dict exists $directions "$edge $direction"] ? [dict get $directions "$edge $direction"] : 0}]
    set planned [dict get $edges $edge $direction]
    check [expr {$found == $planned}] "$found [string tolower $direction] pins on the $edge edge, the table gives $planned"
  }
}
check [expr {[info exists clock_pin] && [lindex $clock_pin 0] eq $clock_edge && [lindex $clock_pin 1] > $centre_west \
  && [lindex $clock_pin 1] < $centre_east}] [format "clk at x %s um on the %s edge, the middle channel spans %.3f to %.3f um" \
  [expr {[info exists clock_pin] ? [lindex $clock_pin 1] / $units : "none"}] \
  [expr {[info exists clock_pin] ? [lindex $clock_pin 0] : "no"}] [expr {$centre_west / $units}] [expr {$centre_east / $units}]]

# Layers of every wire and via: supplies may reach the supply layers, every other net stops at the
# signal layer. The placed top has no signal wires yet, but a routed one is read the same way.
set over {}
set reach [dict create supply 0 signal 0]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        lappend layers [[$via getTopLayer] getName]
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$code == $odb::dbWireDecoder_VIA} {
        lappend layers [[[$decoder getVia] getTopLayer] getName]
      } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        lappend layers [[$decoder getLayer] getName]
      }
    }
  }
  set limit [level [expr {$kind eq "supply" ? $supply_top : $signal_top}]]
  foreach layer [lsort -unique $layers] {
    if {![regexp {^M\d+$} $layer]} continue
    dict set reach $kind [expr {max([dict get $reach $kind], [level $layer])}]
    if {[level $layer] > $limit} {
      lappend over "[$net getName] on $layer"
    }
  }
}
set signal_reach [expr {[dict get $reach signal] ? "M[dict get $reach signal]" : "no layer"}]
check [expr {![llength $over]}] [string trim "signal wires reach $signal_reach, supplies M[dict get $reach supply],\
  only supplies on $supply_low and $supply_top [join [lrange $over 0 9] {, }]"]

# Scan chains. A chain runs from scan_in[k] through the SI pins of scan flops, or through a slice,
# to scan_out[k]; buffers and inverters on the way are looked through.
proc repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc scan_flop {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# chain ends on a net: scan inputs of flops, scan inputs of slices, scan output ports
proc chain_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[repeater $inst]} {
      lappend loads {*}[chain_loads [output_net $inst]]
    } elseif {([scan_flop $inst] && $pin eq "SI") || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

proc describe {load} {
  lassign $load kind object
  if {$kind eq "port"} {
    return [$object getName]
  }
  return "[string map {\\ {}} [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

# clock port behind a clock pin, through clock gates and repeaters
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} {
    return unclocked
  }
  if {[dict exists $clock_roots $net]} {
    return [dict get $clock_roots $net]
  }
  set root "an unknown driver"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set root [clock_root [$input getNet]]
        }
      }
    } else {
      set root [string map {\\ {}} [$inst getName]]
    }
  }
  dict set clock_roots $net $root
  return $root
}

# count the scan flops, then trace every chain from its input port
set scan_flops 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    incr scan_flops
  }
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    dict set chain_ports $chain $bterm
  }
}

set chained {}
set top_chains 0
set slice_chains {}
set slice_breaks {}
set longest 0
foreach chain [lsort -integer [dict keys $chain_ports]] {
  set loads [chain_loads [[dict get $chain_ports $chain] getNet]]
  set flops {}
  set clocks {}
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "pin" && [scan_flop [[lindex $loads 0 1] getInst]]} {
    set flop [[lindex $loads 0 1] getInst]
    if {[dict exists $chained $flop]} break
    dict set chained $flop $chain
    lappend flops $flop
    dict set clocks [clock_root [[$flop findITerm CLK] getNet]] 1
    set loads [chain_loads [output_net $flop]]
  }
  set end [expr {[llength $loads] == 1 ? [describe [lindex $loads 0]] : "[llength $loads] loads"}]

  # a chain that enters a slice must leave it for the matching scan output
  if {![llength $flops] && [llength $loads] == 1 && [lindex $loads 0 0] eq "pin"} {
    set slice_pin [lindex $loads 0 1]
    set inside [string map {scan_in scan_out} [[$slice_pin getMTerm] getName]]
    set back [chain_loads [[[$slice_pin getInst] findITerm $inside] getNet]]
    set out [expr {[llength $back] == 1 ? [describe [lindex $back 0]] : "[llength $back] loads"}]
    lappend slice_chains $chain
    if {$out ne "scan_out\[$chain\]"} {
      lappend slice_breaks "chain $chain enters $end and leaves at $out"
    }
    continue
  }

  incr top_chains
  set longest [expr {max($longest, [llength $flops])}]
  check [expr {$end eq "scan_out\[$chain\]" && [llength $flops] <= $chain_limit && [dict size $clocks] == 1}] \
    "chain $chain holds [llength $flops] flops clocked from [expr {[dict size $clocks] ? [join [dict keys $clocks] { and }] : "nothing"}],\
    ends at $end"
}
check [expr {$top_chains > 0 && [dict size $chained] == $scan_flops}] \
  "$top_chains top chains hold [dict size $chained] of $scan_flops scan flops"
check [expr {![llength $slice_breaks]}] \
  [string trim "[llength $slice_chains] chains run through slices to their own outputs [join [lrange $slice_breaks 0 9] {, }]"]
puts "FIGURE top_scan_chain_length_max $longest"

if {$failures} {
  puts "$tag: FAIL $failures checks"
  exit 1
}
puts "$tag: PASS pins, slices, channels, layers and chains as the specification gives them"
exit 0
