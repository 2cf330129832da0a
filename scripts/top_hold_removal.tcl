# Hold buffers that timing does not need

set tag top_hold_removal
set margin 10.0

# read the class of every added cell
set classes [dict create]
set channel [open $::env(HOLD_CLASSES)]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+) \{(.*)\}$} $line -> name class]} {
    puts "$tag: FAIL unreadable line in $::env(HOLD_CLASSES): $line"
    exit 1
  }
  dict set classes $name $class
}
close $channel

# read each run's slack, delay and driving hold buffer
set runs {}
foreach table $::env(HOLD_TABLES) {
  set run [file rootname [file tail $table]]
  lappend runs $run
  set channel [open $table]
  while {[gets $channel line] >= 0} {
    lassign [split $line] name slack delay driver
    if {$slack eq "untimed"} {
      set slack 1e9
    }
    dict set slack_of $name $run $slack
    dict set delay_of $name $run $delay
    dict set driver_of $name $driver
  }
  close $channel
  puts "$tag: read $table"
}
set buffers [dict keys $driver_of]
if {![llength $buffers]} {
  puts "$tag: FAIL no hold buffer in the tables"
  exit 1
}

# Join hold buffers in series into one group, since they pad the same paths.
proc group_of {name} {
  while {[dict exists $::driver_of $name] && [dict get $::driver_of $name] ne "-"} {
    set name [dict get $::driver_of $name]
  }
  return $name
}
foreach name $buffers {
  set group [group_of $name]
  dict set group_of $name $group
  dict lappend members $group $name
}

# the worst run and slack of every buffer
foreach name $buffers {
  set worst 1e9
  foreach run $runs {
    set slack [dict get $slack_of $name $run]
    if {$slack < $worst} {
      set worst $slack
      dict set worst_run $name $run
    }
  }
  dict set worst_slack $name $worst
}

# A group keeps, in each run, the least slack of any of its members, less what was taken out.
proc removable {threshold} {
  set taken [dict create]
  set order [lsort -real -decreasing -index 1 [lmap name $::buffers {
    list $name [expr {[dict get $::worst_slack $name] - [tcl::mathfunc::max {*}[dict values [dict get $::delay_of $name]]]}]
  }]]
  set removed {}
  foreach entry $order {
    set name [lindex $entry 0]
    set group [dict get $::group_of $name]
    set fits 1
    foreach run $::runs {
      set least 1e9
      foreach member [dict get $::members $group] {
        set least [expr {min($least, [dict get $::slack_of $member $run])}]
      }
      set used [expr {[dict exists $taken $group $run] ? [dict get $taken $group $run] : 0.0}]
      if {$least - $used - [dict get $::delay_of $name $run] < $threshold} {
        set fits 0
        break
      }
    }
    if {!$fits} continue
    foreach run $::runs {
      dict set taken $group $run [expr {([dict exists $taken $group $run] ? [dict get $taken $group $run] : 0.0) +
        [dict get $::delay_of $name $run]}]
    }
    lappend removed $name
  }
  return $removed
}
set without_violation [removable 0.0]
set keeping_margin [removable $margin]
foreach name $without_violation {
  dict set free $name 1
}
foreach name $keeping_margin {
  dict set spare $name 1
}

# report by class
puts [format "%s: %-34s %6s %9s %9s %9s %9s" $tag class buffers "worst" "median" "no viol." "margin"]
foreach class [lsort -unique [lmap name $buffers {dict get $classes $name}]] {
  set names [lmap name $buffers {expr {[dict get $classes $name] eq $class ? $name : [continue]}}]
  set slacks [lsort -real [lmap name $names {dict get $worst_slack $name}]]
  set count [llength $names]
  set free_count [llength [lmap name $names {expr {[dict exists $free $name] ? $name : [continue]}}]]
  set spare_count [llength [lmap name $names {expr {[dict exists $spare $name] ? $name : [continue]}}]]
  puts [format "%s: %-34s %6d %9.1f %9.1f %9d %9d" $tag $class $count [lindex $slacks 0] \
    [lindex $slacks [expr {$count / 2}]] $free_count $spare_count]
  foreach run $runs {
    set deciding [llength [lmap name $names {expr {[dict get $worst_run $name] eq $run ? $name : [continue]}}]]
    if {$deciding} {
      puts [format "%s:   %-32s decided by %s for %d" $tag "" $run $deciding]
    }
  }
}
puts [format "%s: %d hold buffers, %d removable without a hold violation, %d keeping the %.0f ps margin" \
  $tag [llength $buffers] [llength $without_violation] [llength $keeping_margin] $margin]

if {[info exists ::env(HOLD_REMOVABLE)]} {
  set channel [open $::env(HOLD_REMOVABLE) w]
  foreach name $keeping_margin {
    puts $channel $name
  }
  close $channel
  puts "$tag: wrote $::env(HOLD_REMOVABLE)"
}
