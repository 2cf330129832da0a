# Scan chains by location

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# collect the scan flops, one clock edge only
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    error "chains: falling-edge flop [$inst getName] would need a lockup"
  }
  if {[string match SDFH* $master]} {
    lappend flops $inst
  }
}
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]
if {$length > $scan_chain_limit} {
  error "chains: [llength $flops] flops in $chains chains need $length a chain, over $scan_chain_limit"
}

# Order the flops as a snake through horizontal bands, one band a chain, and cut the snake into equal chains.
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $chains}]
set placed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set band [expr {min($chains - 1, int(($y - [$core yMin]) / $band_height))}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend placed [list $band $key $flop]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $entry 2}]

# stitch: scan_in, flops through SI and QN, then a buffer to scan_out in place of its tie
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $port_net
  lassign [[lindex $members end] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  puts "chains: chain $chain holds [llength $members] flops"
}
global_connect
