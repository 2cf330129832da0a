# Top cells by class

set tag top_cell_classes
set database $::env(CLASS_DB)
set reference_file $::env(CLASS_REFERENCE)
set slice_master iotlb_slice
set scan_enable_port scan_en

puts "$tag: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "$tag: FAIL $database holds no block"
  exit 1
}

# Write the synthesized cells once, from the floorplan, which adds only taps and end caps.
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
proc is_physical {inst} {
  set master [$inst getMaster]
  expr {[$master getType] in $::physical_types || [string match TAPCELL* [$master getName]]}
}
if {![file exists $reference_file]} {
  set channel [open $reference_file w]
  set written 0
  foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
    incr written
  }
  close $channel
  puts "$tag: wrote $written synthesized cells to $reference_file"
}

set channel [open $reference_file]
set synthesized [dict create]
while {[gets $channel line] >= 0} {
  # Split by regexp, since the names carry backslashes that a list read would take as escapes.
  if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
    puts "$tag: FAIL unreadable line in $reference_file: $line"
    exit 1
  }
  dict set synthesized $name $master
}
close $channel
if {[dict size $synthesized] == 0} {
  puts "$tag: FAIL $reference_file lists no cells"
  exit 1
}

# Cells that layout added under its own names. Repeaters are followed through to the logic
# that they serve.
proc added_by_layout {inst} {
  expr {![dict exists $::synthesized [$inst getName]] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

# Describe the driver of a net: a port, a slice, a flop, a clock gate or a gate.
proc driver_kind {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [expr {[$bterm getName] eq $::scan_enable_port ? "scan_en" : "input port"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[added_by_layout $inst]} {
      set input [input_net $inst]
      return [expr {$input eq "NULL" ? "open" : [driver_kind $input]}]
    }
    return [pin_kind $iterm]
  }
  return "open"
}

proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] eq $::slice_master} {
    return "slice"
  }
  if {[regexp {^ICG} [$master getName]]} {
    return [expr {$pin eq "SE" ? "clock gate SE" : "clock gate"}]
  }
  if {[$master isSequential] || [regexp {^(SDF|DFF)} [$master getName]]} {
    if {$pin in {SI SE}} {
      return "flop $pin"
    }
    return [expr {[$iterm isOutputSignal] ? "flop" : "flop D"}]
  }
  return "gate"
}

# Collect the kinds of the loads that a cell's output reaches through added repeaters.
proc load_kinds {inst {depth 0}} {
  set kinds {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend kinds "output port"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[added_by_layout $load] && $depth < 64} {
        lappend kinds {*}[load_kinds $load [expr {$depth + 1}]]
      } else {
        lappend kinds [pin_kind $iterm]
      }
    }
  }
  lsort -unique $kinds
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Name the path that a hold buffer pads, from its source to its loads.
proc hold_path {inst} {
  set net [input_net $inst]
  set source [expr {$net eq "NULL" ? "open" : [driver_kind $net]}]
  set loads [load_kinds $inst]
  if {"slice" in $loads} {
    return [expr {$source eq "slice" ? "hold, slice to slice pins" : "hold, into slice pins"}]
  }
  if {[llength $loads] && [lsearch -not -exact $loads "flop SI"] < 0} {
    return [expr {$source eq "input port" ? "hold, scan input to scan flops" : "hold, scan shift path"}]
  }
  if {$source eq "input port"} {
    return "hold, from input ports"
  }
  if {$source eq "slice"} {
    return "hold, from slice pins"
  }
  if {"output port" in $loads} {
    return "hold, to output ports"
  }
  return "hold, between top flops"
}

# Name the wire that a design repair buffer drives.
proc repair_net {inst} {
  set net [input_net $inst]
  set source [expr {$net eq "NULL" ? "open" : [driver_kind $net]}]
  set loads [load_kinds $inst]
  if {$source eq "scan_en" || [lsearch -glob $loads "*SE"] >= 0} {
    return "scan_en tree"
  }
  if {$source eq "slice" || "slice" in $loads} {
    return "spine wires to and from slices"
  }
  if {$source eq "input port" || "output port" in $loads} {
    return "port nets"
  }
  return "top logic nets"
}

# classify every cell, listing each added cell's class where asked
set classes [dict create]
set names [dict create]
set listing [expr {[info exists ::env(CLASS_LIST)] ? [open $::env(CLASS_LIST) w] : ""}]
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set names $name 1
  if {$master eq $slice_master} {
    set class "slice partitions"
  } elseif {[dict exists $synthesized $name]} {
    set before [dict get $synthesized $name]
    if {$before eq $master} {
      set class "synthesized, kept"
    } elseif {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $before -> edge size flavour] &&
              $master eq "SDF${edge}x${size}_ASAP7_75t_$flavour"} {
      set class "synthesized, scan flop"
    } elseif {[regexp {^SDF} $master] && [regexp {^DFF} $before]} {
      set class "synthesized, scan flop resized"
    } else {
      set class "synthesized, resized"
    }
  } elseif {[string match clkbuf* $name]} {
    set class "clock tree buffers"
  } elseif {[string match port_buffer* $name]} {
    set class "input port buffers"
  } elseif {[string match scan_out_buffer* $name]} {
    set class "scan output buffers"
  } elseif {[regexp {^hold\d+$} $name]} {
    set class [hold_path $inst]
  } elseif {[regexp {^(load_slew|max_length|wire)\d+$} $name]} {
    set class "repair, [repair_net $inst]"
  } elseif {[regexp {^rebuffer\d+$} $name]} {
    set class "timing buffers, [repair_net $inst]"
  } elseif {[regexp {^remap\d+$} $name]} {
    set class "setup repair, rebuilt logic"
  } elseif {[string match TIE* $master]} {
    set class "tie cells split per load"
  } else {
    set class "other added cells"
    puts "$tag: other $name $master"
  }
  dict incr classes $class
  if {$listing ne "" && ![string match synthesized* $class]} {
    puts $listing "$name {$class}"
  }
}
if {$listing ne ""} {
  close $listing
}

# synthesized cells that are gone
set removed 0
foreach name [dict keys $synthesized] {
  if {![dict exists $names $name]} {
    incr removed
  }
}

# report by class
set total 0
foreach class [lsort [dict keys $classes]] {
  set count [dict get $classes $class]
  puts [format "%s: %-40s %6d" $tag $class $count]
  incr total $count
}
puts [format "%s: %-40s %6d" $tag "synthesized, removed" $removed]
puts [format "%s: %-40s %6d" $tag "cells in all" $total]
puts [format "%s: %-40s %6d" $tag "synthesized cells" [dict size $synthesized]]

# count the repair buffers by the name that each stage gives them
set prefixes [dict create]
foreach name [dict keys $names] {
  if {[regexp {^(load_slew|max_length|wire|rebuffer|remap|hold|clkbuf|port_buffer|scan_out_buffer)} $name -> prefix]} {
    dict incr prefixes $prefix
  }
}
dict for {prefix count} $prefixes {
  puts [format "%s: named %-32s %6d" $tag $prefix $count]
}
