# Damaged copy of the placed slice

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# mirror one data macro about the x axis
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_data* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    puts "damage: [$inst getName] mirrored to MX"
    break
  }
}

# move req_valid to the west edge
set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 50000 84 50024
puts "damage: req_valid moved to the west edge"

# cut chain 3 after its first flop, past the port's buffer
proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
set iterm [first_load [[$block findBTerm "scan_in\[3\]"] getNet]]
while {[[$iterm getMTerm] getName] ne "SI"} {
  set iterm [first_load [[[$iterm getInst] findITerm Y] getNet]]
}
foreach iterm [[[[$iterm getInst] findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    puts "damage: chain 3 cut at [[$iterm getInst] getName]"
  }
}

write_def $::env(DAMAGED_DEF)
