# Hold slack at the top's hold buffers

set tag top_hold_slack
set run $::env(HOLD_RUN)
set table $::env(HOLD_TABLE)

# read the routed top with one corner's views and parasitics
puts "$tag: $run reading $::env(HOLD_DB)"
read_db $::env(HOLD_DB)
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
puts "$tag: $run reading $::env(HOLD_SPEF)"
read_spef $::env(HOLD_SPEF)

# Port budgets count from the mean register arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s: %s setup %.1f ps, hold %.1f ps" $tag $run $setup $hold]

# Write each hold buffer's worst hold slack, its delay on the early path and the hold buffer
# that drives it, if any.
set block [ord::get_db_block]
set channel [open $table w]
set buffers 0
set untimed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  set input [get_pins -quiet $name/A]
  set output [get_pins -quiet $name/Y]
  if {$input eq "" || $output eq ""} {
    puts "$tag: FAIL $name has no A or Y pin"
    exit 1
  }
  set slack [get_property $output slack_min]
  set delay [expr {$slack eq "" || [get_property $input arrival_min] eq "" ? "" :
    [get_property $output arrival_min] - [get_property $input arrival_min]}]
  if {$slack eq "" || $delay eq "" || $slack > 1e6} {
    incr untimed
    set slack untimed
    set delay 0
  }
  set driver -
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^hold\d+$} [[$iterm getInst] getName]]} {
      set driver [[$iterm getInst] getName]
    }
  }
  puts $channel "$name $slack $delay $driver"
  incr buffers
}
close $channel
puts "$tag: $run wrote $buffers hold buffers to $table, $untimed of them untimed"
if {$buffers == 0} {
  puts "$tag: FAIL no hold buffer in $::env(HOLD_DB)"
  exit 1
}

# worst hold paths of the run
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > [file rootname $table].paths.rpt
