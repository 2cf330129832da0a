# Damaged copies of the placed top

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set copies $::env(DAMAGED_DIR)
file mkdir $copies

# Write one copy with a single fault, then undo the fault before the next one.
proc write_copy {fault} {
  global copies
  write_def $copies/$fault.def
  puts "damage: wrote $copies/$fault.def"
}

proc find_slice {index} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "g_slice\\\[$index\\\]*" [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "damage: no slice $index"
}

# A firm slice must be released to be moved or turned, and is fixed again after.
proc place_slice {inst orient x y} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc pin_box {name} {
  global block
  lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0
}

# move a pin's shape to a new place and layer; returns what puts it back
proc move_pin {name layer x y} {
  global block
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set old [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  return [list $pin $old]
}

proc restore_pin {saved} {
  lassign $saved pin old
  odb::dbBox_destroy [lindex [$pin getBoxes] 0]
  odb::dbBox_create $pin {*}$old
}

# first scan flop input behind a scan input port, through its buffers
proc first_scan_input {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set next [[$iterm getInst] findITerm Y]
    }
    if {$next eq ""} {
      error "damage: chain $chain has no scan flop"
    }
    set net [$next getNet]
  }
}

# pin edge: tr2_req_valid from the south edge to the north edge, over slice 0
set tech [ord::get_db_tech]
set box [pin_box tr2_req_valid]
set saved [move_pin tr2_req_valid [$box getTechLayer] 20016 [expr {[$die yMax] - [$box getDY]}]]
write_copy pin_edge
restore_pin $saved

# clock pin: clk along the north edge, away from the middle channel
set box [pin_box clk]
set saved [move_pin clk [$box getTechLayer] 100016 [$box yMin]]
write_copy clock_pin
restore_pin $saved

# slice row: slices 1 and 5 change places, each in the other's orientation
set north [find_slice 1]
set south [find_slice 5]
set north_place [list [$north getOrient] {*}[$north getLocation]]
set south_place [list [$south getOrient] {*}[$south getLocation]]
place_slice $north {*}$south_place
place_slice $south {*}$north_place
write_copy slice_row
place_slice $north {*}$north_place
place_slice $south {*}$south_place

# slice orientation: slice 6 turned to R0 in its own outline
set inst [find_slice 6]
lassign [$inst getLocation] x y
place_slice $inst R0 $x $y
write_copy slice_orient
place_slice $inst MX $x $y

# channel: slice 1 moved 3 um west, which widens its east channel to about 13 um
set inst [find_slice 1]
lassign [$inst getLocation] x y
place_slice $inst R0 [expr {$x - 3 * $units}] $y
write_copy channel
place_slice $inst R0 $x $y

# signal layer: an APB pin on M8
set name [lindex [lsort [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] apb_p*]] 0]
set box [pin_box $name]
set saved [move_pin $name [$tech findLayer M8] [$box xMin] [$box yMin]]
write_copy pin_layer
restore_pin $saved

# signal wire: a strip of M9 on tr0_req_valid
set net [[$block findBTerm tr0_req_valid] getNet]
$net setSpecial
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [$tech findLayer M9] 300000 200000 310000 202000 STRIPE
write_copy signal_wire
odb::dbSWire_destroy $swire
$net clearSpecial

# chain length: chain 1 hung behind the last flop of chain 0, which cuts scan_out[0] off
set chain_start [first_scan_input 1]
set start_net [$chain_start getNet]
set net [[$block findBTerm "scan_out\[0\]"] getNet]
while 1 {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[[$driver getMaster] findMTerm SI] ne "NULL"} break
  set out_input [$driver findITerm A]
  set net [$out_input getNet]
}
$out_input disconnect
$chain_start disconnect
$chain_start connect $net
write_copy chain_length
$chain_start disconnect
$chain_start connect $start_net
$out_input connect $net

# chain clock: the first flop of chain 3 clocked from apb_pclk
set clock_pin [[[first_scan_input 3] getInst] findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm apb_pclk] getNet]
write_copy chain_clock
$clock_pin disconnect
$clock_pin connect $clock_net
