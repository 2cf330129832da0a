# Scan chains by location

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "chains: no clock port behind [[$iterm getInst] getName]"
}

# sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    error "chains: falling-edge flop [$inst getName] would need a lockup"
  }
  if {[string match SDFH* $master]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}
dict for {port flops} $domains {
  puts "chains: [llength $flops] scan flops clocked from $port"
}

# Order the flops of a domain as a snake through narrow columns, west to east. A synchronizer's
# first stage is always followed by its second, so that no chain ends on a first stage and the
# first stage feeds nothing outside its synchronizer.
proc snake {flops} {
  global units scan_column_width
  set width [expr {round($scan_column_width * $units)}]
  set placed {}
  set first_stages {}
  foreach flop $flops {
    set name [string map {\\ {}} [$flop getName]]
    if {[regexp {^(.*_sync)\.q(.*)\$} $name -> sync bit]} {
      continue
    }
    lassign [$flop getLocation] x y
    set column [expr {$x / $width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend placed [list $column $key $flop]
    if {[regexp {^(.*_sync)\.first_stage(.*)\$} $name]} {
      lappend first_stages $flop
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    set flop [lindex $entry 2]
    lappend order $flop
    if {$flop in $first_stages} {
      lappend order [second_stage $flop]
    }
  }
  return $order
}

# The second stage of a synchronizer bit is the flop that the first stage drives, directly or
# through the inverter that keeps the register polarity.
proc second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *_sync.q* [$inst getName]]} {
        return $inst
      }
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "chains: no second stage behind [$flop getName]"
}

# Cut an order into a number of chains of nearly equal length, never right after a first stage.
proc cut_chains {order count} {
  global scan_chain_limit
  set length [expr {int(ceil(double([llength $order]) / $count))}]
  if {$length > $scan_chain_limit} {
    error "chains: [llength $order] flops in $count chains need $length a chain, over $scan_chain_limit"
  }
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {min([llength $order], $start + $length) - 1}]
    if {[string match *_sync.first_stage* [[lindex $order $end] getName]]} {
      incr end
    }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

# core chains first, then the APB chain
set core_flops [dict get $domains clk]
set apb_flops [dict get $domains apb_pclk]
if {[dict size $domains] != 2} {
  error "chains: expected two clock domains, found [dict keys $domains]"
}
set chains [cut_chains [snake $core_flops] $core_scan_chains]
lappend chains {*}[cut_chains [snake $apb_flops] 1]
set top_chains [llength $chains]

# stitch: scan_in, flops through SI and QN, then a buffer to scan_out in place of its tie
set buffer [$db findMaster $scan_out_buffer]
set ties {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tied [$iterm getInst]
      foreach pin [$tied getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend ties [$pin getNet]
        }
      }
      odb::dbInst_destroy $tied
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $port_net
  lassign [[lindex $members end] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  lassign [[lindex $members 0] getLocation] first_x
  puts [format "chains: chain %d holds %d flops of %s, x %.0f to %.0f um" $chain [llength $members] \
    [clock_port [[lindex $members 0] findITerm CLK]] [expr {double($first_x) / $units}] [expr {double($x) / $units}]]
}

# remove the tie cells that held scan_out low, once nothing else reads them
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# every scan flop must now have its SI driven
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "chains: [$inst getName] has no scan input"
  }
}
global_connect
