# Hand-off abstracts against their timing models

set tag handoff_read
set handoff $::env(HANDOFF)
set levels {iotlb_slice iotlb_top}

# read the technology and the two abstracts
read_lef [lindex $::env(HANDOFF_KIT_LEFS) 0]
foreach level $levels {
  read_lef $handoff/$level.lef
}

# Bus names stand beside their bits in a Liberty view, so only the bits are compared.
proc bit_names {names} {
  set bits {}
  foreach name $names {
    if {[lsearch -glob $names "${name}\\\[*"] < 0} {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

# Each abstract must carry exactly the signal pins of its Liberty view at every corner.
set failures 0
foreach level $levels {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    puts "$tag: FAIL $level.lef holds no macro $level"
    exit 1
  }
  set lef_pins {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      lappend lef_pins [$term getName]
    }
  }
  set lef_pins [bit_names $lef_pins]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  puts [format "$tag: %s.lef %.3f x %.3f um, %d signal pins, supplies %s" $level $width $height \
    [llength $lef_pins] [join [lsort $supplies] " "]]
  foreach corner {SS TT FF} {
    read_liberty $handoff/${level}_$corner.lib
    set lib_pins [bit_names [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_property $pin name}]]
    if {$lib_pins ne $lef_pins} {
      puts "$tag: FAIL $level.lef and ${level}_$corner.lib differ in their pins"
      incr failures
    } else {
      puts "$tag: ${level}_$corner.lib has the same [llength $lib_pins] pins"
    }
  }
}
if {$failures > 0} {
  puts "$tag: FAIL abstracts"
  exit 1
}
puts "$tag: PASS abstracts"
